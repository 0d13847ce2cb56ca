// ============================================================================
// katabatic_qrd_tb.sv  Self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module katabatic_qrd_tb;

  // ==========================================================================
  // Register map and limits
  // ==========================================================================
  localparam logic [7:0]  ADDR_ID         = 8'h00;
  localparam logic [7:0]  ADDR_CTRL       = 8'h04;
  localparam logic [7:0]  ADDR_STATUS     = 8'h08;
  localparam logic [7:0]  ADDR_CONFIG     = 8'h0C;
  localparam logic [7:0]  ADDR_IN_COUNT   = 8'h10;
  localparam logic [7:0]  ADDR_OUT_COUNT  = 8'h14;
  localparam logic [7:0]  ADDR_SAT_COUNT  = 8'h18;
  // CLOCK_CTRL of the release 1.2 ECO (Katabatic-QRD interface, section 4.2)
  localparam logic [7:0]  ADDR_CLOCK_CTRL = 8'h1C;
  localparam logic [31:0] ID_VALUE        = 32'h4B51_5244;

  localparam int LATENCY_LIMIT     = 640;
  localparam real INTERVAL_LIMIT   = 107.0;
  localparam int ACK_LIMIT         = 12;
  localparam int INPUT_DEPTH       = 256;
  localparam int OUTPUT_SLOTS      = 64;
  localparam int SUSTAINED_COUNT   = 400;
  localparam int RESET_MIN_CLK     = 16;
  localparam int RESET_MIN_CTL     = 4;

  localparam int SET_SIZE          = 1024;
  localparam int DIRECTED_SET      = 0;
  localparam int WORKLOAD_SET      = 1;

  localparam int MAX_ERRORS        = 20;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real period_ns      = 1.0;
  real ctl_period_ns  = 4.0;
  real ctl_phase_ns   = 1.3;
  real ctl_stretch_ns = 0.0;

  logic clk     = 1'b0;
  logic ctl_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The control clock keeps a fixed phase to clk at which no two edges meet. A run may
  // stretch one of its phases by whole clk periods, which moves it against clk and keeps
  // the edges apart.
  initial begin : control_clock
    real half_ns;
    #(ctl_phase_ns);
    forever begin
      ctl_clk = ~ctl_clk;
      half_ns = ctl_period_ns / 2.0 + ctl_stretch_ns;
      ctl_stretch_ns = 0.0;
      #(half_ns);
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic         rst_n     = 1'b0;
  logic         ctl_rst_n = 1'b0;
  logic         ch_valid  = 1'b0;
  logic [127:0] ch_data   = '0;
  logic         det_ready = 1'b0;
  logic         reg_req   = 1'b0;
  logic         reg_we    = 1'b0;
  logic [7:0]   reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en   = 1'b0;
  logic [11:0]  scan_in   = '0;

  logic         ch_ready;
  logic         det_valid;
  logic [255:0] det_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [11:0]  scan_out;

  katabatic_qrd dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ctl_clk   (ctl_clk),
    .ctl_rst_n (ctl_rst_n),
    .ch_valid  (ch_valid),
    .ch_ready  (ch_ready),
    .ch_data   (ch_data),
    .det_valid (det_valid),
    .det_ready (det_ready),
    .det_data  (det_data),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Case files
  // ==========================================================================
  logic [127:0] directed_in  [0:3*SET_SIZE-1];
  logic [255:0] directed_out [0:6*SET_SIZE-1];
  logic [15:0]  directed_sat [0:SET_SIZE];
  logic [127:0] workload_in  [0:3*SET_SIZE-1];
  logic [255:0] workload_out [0:6*SET_SIZE-1];
  logic [15:0]  workload_sat [0:SET_SIZE];
  int           directed_count;
  int           workload_count;

  task automatic load_cases();
    $readmemh("tests/cases/directed_in.hex", directed_in);
    $readmemh("tests/cases/directed_out.hex", directed_out);
    $readmemh("tests/cases/directed_sat.hex", directed_sat);
    $readmemh("tests/cases/workload_in.hex", workload_in);
    $readmemh("tests/cases/workload_out.hex", workload_out);
    $readmemh("tests/cases/workload_sat.hex", workload_sat);
    directed_count = int'(directed_sat[0]);
    workload_count = int'(workload_sat[0]);
    if (directed_count < 100 || directed_count > SET_SIZE || workload_count != SUSTAINED_COUNT) begin
      $display("case files missing or malformed (directed %0d, workload %0d)", directed_count,
               workload_count);
      $display("BENCH FAIL");
      $fatal(1, "no case files");
    end
  endtask

  // A subcarrier is named by an id: its set times SET_SIZE plus its index in the set.
  function automatic logic [127:0] input_beat(int id, int beat);
    int index = id % SET_SIZE;
    return (id / SET_SIZE == WORKLOAD_SET) ? workload_in[3*index + beat] : directed_in[3*index + beat];
  endfunction

  function automatic logic [255:0] output_beat(int id, int beat);
    int index = id % SET_SIZE;
    return (id / SET_SIZE == WORKLOAD_SET) ? workload_out[6*index + beat] : directed_out[6*index + beat];
  endfunction

  function automatic int saturated_words(int id);
    int index = id % SET_SIZE;
    logic [15:0] mask = (id / SET_SIZE == WORKLOAD_SET) ? workload_sat[index + 1] : directed_sat[index + 1];
    return int'(mask[0]) + int'(mask[1]) + int'(mask[2]) + int'(mask[3]);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  // A private generator keeps every simulator on the same sequence for a seed.
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (random_next() % 100) < percent;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Bench state
  // ==========================================================================
  string  test_name;
  int     errors = 0;
  int     num_units = 6;

  longint clk_edge          = 0;
  int     rst_low_run       = 0;
  int     rst_high_run      = 0;
  bit     compute_in_reset  = 1'b0;
  bit     compute_quiet     = 1'b0;
  bit     compute_reset_ran = 1'b0;
  bit     discarding        = 1'b0;
  realtime compute_exit_time = -1000.0;

  longint ctl_edge          = 0;
  int     ctl_low_run       = 0;
  int     ctl_high_run      = 0;
  bit     control_in_reset  = 1'b0;
  bit     control_quiet     = 1'b0;
  bit     control_reset_ran = 1'b0;
  realtime control_exit_time = -1000.0;
  longint control_exit_edge = 0;

  int     send_queue[$];
  int     source_id         = -1;
  int     source_beat       = 0;
  longint source_first      = 0;
  int     expect_queue[$];
  longint expect_first[$];
  int     output_beat_index = 0;
  int     in_total          = 0;
  int     out_total         = 0;
  int     sat_total         = 0;
  int     lost_subcarriers  = 0;
  longint done_edge[$];
  longint done_latency[$];

  int     in_base_low       = 0;
  int     in_base_high      = 0;
  int     out_base_low      = 0;
  int     out_base_high     = 0;
  int     sat_base          = 0;
  bit     sat_base_known    = 1'b1;

  int     sweep_outcomes [4];

  // ==========================================================================
  // Failures and the end of a run
  // ==========================================================================
  task automatic fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR [%s] %0.3f ns, clk cycle %0d: %s", test_name, $realtime, clk_edge, message);
    if (errors == MAX_ERRORS) begin
      $display("ERROR [%s] too many errors, run stopped", test_name);
      finish_run();
    end
  endtask

  task automatic finish_run();
    $display("[%s] %0d subcarriers in, %0d out, %0d errors, %0.1f ns", test_name, in_total,
             out_total, errors, $realtime);
    // The fatal exit gives a failing run a non-zero status in every simulator.
    // Nothing follows $finish, because a simulator may go on running the
    // rest of the process until the time step ends.
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d bench errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Compute reset tracking
  // ==========================================================================
  // A domain is in reset from the second edge at which its pin is sampled low to the
  // second at which it is sampled high. The reset acts at the third edge, so a port may
  // still transfer at edges one to three, and the bench discards what they carry.
  task automatic track_compute_reset();
    if (rst_n !== 1'b1) begin
      rst_high_run = 0;
      rst_low_run++;
      if (rst_low_run == 1) begin
        discarding = 1'b1;
        flush_streams();
      end
      if (rst_low_run == 2)
        compute_in_reset = 1'b1;
      if (rst_low_run == 3) begin
        compute_quiet = 1'b1;
        compute_reset_ran = 1'b1;
      end
    end else begin
      rst_low_run = 0;
      rst_high_run++;
      if (rst_high_run == 2 && discarding) begin
        compute_in_reset  = 1'b0;
        compute_quiet     = 1'b0;
        discarding        = 1'b0;
        compute_exit_time = $realtime;
      end
    end
  endtask

  // ==========================================================================
  // Streams
  // ==========================================================================
  typedef enum int {SOURCE_OFF, SOURCE_ALWAYS, SOURCE_RANDOM} source_mode_t;
  typedef enum int {SINK_LOW, SINK_HIGH, SINK_RANDOM} sink_mode_t;

  // Idle beats carry random data, except in the power runs, which keep the pins still.
  bit           scramble_idle_data = 1'b1;
  int           source_budget  = -1;
  int           sink_budget    = -1;
  source_mode_t source_mode    = SOURCE_OFF;
  int           source_percent = 100;
  sink_mode_t   sink_mode      = SINK_LOW;
  int           sink_percent   = 100;

  bit     ch_transfer  = 1'b0;
  bit     det_transfer = 1'b0;
  bit     det_waiting  = 1'b0;
  logic [255:0] det_held;
  logic [255:0] det_sampled;
  bit     no_output_expected = 1'b0;
  int     ch_ready_low_run = 0;

  task automatic send(int id);
    send_queue.push_back(id);
  endtask

  task automatic send_range(int set, int first, int count);
    for (int n = 0; n < count; n++)
      send_queue.push_back(set * SET_SIZE + first + n);
  endtask

  task automatic flush_streams();
    if (source_beat > 0) begin
      source_id = -1;
      source_beat = 0;
    end
    lost_subcarriers += expect_queue.size();
    expect_queue.delete();
    expect_first.delete();
    output_beat_index = 0;
    det_waiting = 1'b0;
    counters_restart();
  endtask

  function automatic string beat_name(int beat);
    case (beat)
      0: return "R0";
      1: return "R1";
      2: return "R2";
      3: return "R3";
      4: return "D0";
      default: return "D1";
    endcase
  endfunction

  task automatic report_mismatch(int id, int beat, logic [255:0] got, logic [255:0] want);
    string text;
    int shown = 0;
    text = $sformatf("output subcarrier %0d (%s case %0d) beat %s: ", out_total,
                     id / SET_SIZE == WORKLOAD_SET ? "workload" : "directed", id % SET_SIZE,
                     beat_name(beat));
    for (int k = 0; k < 16; k++)
      if (got[16*k +: 16] !== want[16*k +: 16] && shown < 4) begin
        text = {text, $sformatf("value %0d got %h expected %h; ", k, got[16*k +: 16], want[16*k +: 16])};
        shown++;
      end
    fail(text);
  endtask

  task automatic accept_input_beat();
    if (source_id < 0) begin
      fail("ch_ transfer with no beat offered");
      return;
    end
    if (source_budget > 0)
      source_budget--;
    if (source_beat == 0)
      source_first = clk_edge;
    source_beat++;
    if (source_beat == 3) begin
      expect_queue.push_back(source_id);
      expect_first.push_back(source_first);
      in_total++;
      source_id = -1;
      source_beat = 0;
    end
  endtask

  task automatic accept_output_beat();
    int id;
    logic [255:0] want;
    if (expect_queue.size() == 0) begin
      fail($sformatf("det_ transfer with no subcarrier outstanding, data %h", det_sampled));
      return;
    end
    if (sink_budget > 0)
      sink_budget--;
    id = expect_queue[0];
    want = output_beat(id, output_beat_index);
    if (det_sampled !== want)
      report_mismatch(id, output_beat_index, det_sampled, want);
    output_beat_index++;
    if (output_beat_index == 6) begin
      void'(expect_queue.pop_front());
      done_latency.push_back(clk_edge - expect_first.pop_front());
      done_edge.push_back(clk_edge);
      out_total++;
      sat_total += saturated_words(id);
      output_beat_index = 0;
    end
  endtask

  task automatic drive_source();
    bit holding = ch_valid && !ch_transfer && !discarding && source_id >= 0;
    if (holding)
      return;
    if (source_id < 0 && send_queue.size() > 0 && source_mode != SOURCE_OFF) begin
      source_id = send_queue.pop_front();
      source_beat = 0;
    end
    if (source_id >= 0 && source_mode != SOURCE_OFF && source_budget != 0) begin
      ch_data  = input_beat(source_id, source_beat);
      ch_valid = (source_mode == SOURCE_ALWAYS) || chance(source_percent);
    end else begin
      ch_valid = 1'b0;
    end
    if (!ch_valid && scramble_idle_data)
      ch_data = {random_next(), random_next(), random_next(), random_next()};
  endtask

  task automatic drive_sink();
    if (sink_budget == 0) begin
      det_ready = 1'b0;
      return;
    end
    case (sink_mode)
      SINK_LOW:  det_ready = 1'b0;
      SINK_HIGH: det_ready = 1'b1;
      default:   det_ready = chance(sink_percent);
    endcase
  endtask

  // ==========================================================================
  // Compute-side process
  // ==========================================================================
  // Inputs change a quarter period after each edge and outputs are sampled at three
  // quarters, so an output that follows an input within the cycle is seen.
  logic         early_ch_ready;
  logic         early_det_valid;
  logic [255:0] early_det_data;

  initial begin : compute_side
    forever begin
      @(posedge clk);
      clk_edge++;
      track_compute_reset();
      if (!discarding) begin
        if (ch_transfer)
          accept_input_beat();
        if (det_transfer)
          accept_output_beat();
      end

      #(0.2 * period_ns);
      early_ch_ready  = ch_ready;
      early_det_valid = det_valid;
      early_det_data  = det_data;

      #(0.05 * period_ns);
      drive_source();
      drive_sink();

      #(0.5 * period_ns);
      check_compute_outputs();
      ch_transfer  = ch_valid === 1'b1 && ch_ready === 1'b1;
      det_transfer = det_valid === 1'b1 && det_ready === 1'b1;
      det_sampled  = det_data;
    end
  end

  task automatic check_compute_outputs();
    if (compute_reset_ran && !(rst_low_run > 0 && rst_low_run < 3)) begin
      if ($isunknown(ch_ready) || $isunknown(det_valid))
        fail($sformatf("ch_ready %b or det_valid %b unknown", ch_ready, det_valid));
      if (ch_ready !== early_ch_ready)
        fail("ch_ready changed within a cycle, after ch_valid was driven");
      if (det_valid !== early_det_valid || (det_valid === 1'b1 && det_data !== early_det_data))
        fail("det_valid or det_data changed within a cycle, after det_ready was driven");
    end

    if (compute_quiet && (ch_ready !== 1'b0 || det_valid !== 1'b0))
      fail($sformatf("port active in compute reset: ch_ready %b det_valid %b", ch_ready, det_valid));

    if (!discarding && compute_reset_ran) begin
      if (det_waiting && (det_valid !== 1'b1 || det_data !== det_held))
        fail("det_valid fell or det_data changed before the beat was transferred");
      if (det_valid === 1'b1 && expect_queue.size() == 0)
        fail("det_valid high with no subcarrier outstanding");
      if (det_valid === 1'b1 && no_output_expected)
        fail("det_valid high while no subcarrier may have been dispatched");
      if (det_valid === 1'b1 && $isunknown(det_data))
        fail("det_data unknown while det_valid is high");
    end
    det_waiting = det_valid === 1'b1 && det_ready !== 1'b1 && !discarding;
    det_held    = det_data;

    if (ch_valid && ch_ready !== 1'b1)
      ch_ready_low_run++;
    else
      ch_ready_low_run = 0;
  endtask

  // ==========================================================================
  // Control reset tracking and the register port monitor
  // ==========================================================================
  bit     access_outstanding = 1'b0;
  bit     ack_last_sample   = 1'b0;

  initial begin : control_side
    forever begin
      @(posedge ctl_clk);
      ctl_edge++;
      if (ctl_rst_n !== 1'b1) begin
        ctl_high_run = 0;
        ctl_low_run++;
        if (ctl_low_run == 2)
          control_in_reset = 1'b1;
        if (ctl_low_run == 3) begin
          control_quiet = 1'b1;
          control_reset_ran = 1'b1;
        end
      end else begin
        ctl_low_run = 0;
        ctl_high_run++;
        if (ctl_high_run == 2 && control_in_reset) begin
          control_in_reset  = 1'b0;
          control_quiet     = 1'b0;
          control_exit_time = $realtime;
          control_exit_edge = ctl_edge;
        end
      end

      // The monitor samples just ahead of the requester, which clears its outstanding
      // flag when it sees the acknowledge.
      #(0.7 * ctl_period_ns);
      if (control_reset_ran && !(ctl_low_run > 0 && ctl_low_run < 3)) begin
        if ($isunknown(reg_ack))
          fail("reg_ack unknown");
        if (control_quiet && reg_ack !== 1'b0)
          fail("reg_ack high in control reset");
        if (reg_ack === 1'b1 && ack_last_sample)
          fail("reg_ack high for more than one ctl_clk cycle");
        if (reg_ack === 1'b1 && !access_outstanding)
          fail("reg_ack with no access outstanding");
        if (reg_ack === 1'b1 && $isunknown(reg_rdata))
          fail("reg_rdata unknown with reg_ack");
      end
      ack_last_sample = reg_ack === 1'b1;
    end
  end

  // ==========================================================================
  // Register accesses
  // ==========================================================================
  longint  access_start_edge;
  longint  access_ack_edge;
  realtime access_ack_time;
  realtime access_start_time;
  int      access_cycles;
  bit      access_reset_seen;
  int      last_ack_cycles = 0;

  task automatic ctl_align();
    @(posedge ctl_clk);
    #(0.25 * ctl_period_ns);
  endtask

  // Called at a drive point. The access starts at the next edge.
  task automatic reg_issue(bit write, logic [7:0] address, logic [31:0] data);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    access_outstanding = 1'b1;
    access_start_edge  = ctl_edge + 1;
    access_start_time  = $realtime;
    access_reset_seen  = rst_n !== 1'b1 || compute_in_reset ||
                         ($realtime - compute_exit_time < 4.0 * ctl_period_ns);
  endtask

  // Waits for the acknowledge and returns at the drive point after it, request still high.
  task automatic reg_wait(output logic [31:0] data, input int limit = 40);
    forever begin
      #(0.5 * ctl_period_ns);
      if (rst_n !== 1'b1 || compute_in_reset)
        access_reset_seen = 1'b1;
      if (reg_ack === 1'b1)
        break;
      if (ctl_edge + 1 - access_start_edge > limit) begin
        fail($sformatf("no reg_ack within %0d ctl_clk cycles (%s address %h)", limit,
                       reg_we ? "write" : "read", reg_addr));
        data = 'x;
        access_outstanding = 1'b0;
        reg_req = 1'b0;
        return;
      end
      @(posedge ctl_clk);
      #(0.25 * ctl_period_ns);
    end
    data = reg_rdata;
    access_outstanding = 1'b0;
    access_ack_edge = ctl_edge + 1;
    access_cycles   = int'(access_ack_edge - access_start_edge);
    @(posedge ctl_clk);
    access_ack_time = $realtime;
    #(0.25 * ctl_period_ns);
    // An access that meets a compute reset is bounded from the later of its start and the
    // reset's end, with three ctl_clk cycles for the control side to see that end.
    if (!access_reset_seen && access_cycles > ACK_LIMIT)
      fail($sformatf("reg_ack %0d ctl_clk cycles after the start, limit %0d", access_cycles, ACK_LIMIT));
    if (access_reset_seen && access_ack_time - (compute_exit_time > access_start_time ? compute_exit_time
                                                  : access_start_time) > (ACK_LIMIT + 4) * ctl_period_ns)
      fail($sformatf("reg_ack %0.1f ns after the compute reset ended", access_ack_time - compute_exit_time));
    last_ack_cycles = access_cycles;
  endtask

  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    ctl_align();
    reg_issue(write, address, wdata);
    reg_wait(rdata);
    reg_req = 1'b0;
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] want, string what);
    logic [31:0] got;
    reg_read(address, got);
    if (got !== want)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, got, want));
  endtask

  // ==========================================================================
  // Counter bounds
  // ==========================================================================
  // A counter read lands at some clk cycle between the request and the acknowledge, and a
  // clear lands between its own, so a value is checked against the range of both.
  task automatic counters_restart();
    in_base_low = 0;
    in_base_high = 0;
    out_base_low = 0;
    out_base_high = 0;
    sat_base = 0;
    sat_base_known = 1'b1;
    in_total = 0;
    out_total = 0;
    sat_total = 0;
  endtask

  task automatic clear_counters(bit dispatch_enable);
    int in_before = in_total;
    int out_before = out_total;
    int sat_before = sat_total;
    reg_write(ADDR_CTRL, {30'b0, 1'b1, dispatch_enable});
    in_base_low   = in_before;
    in_base_high  = in_total;
    out_base_low  = out_before;
    out_base_high = out_total;
    sat_base      = sat_total;
    sat_base_known = in_before == in_total && out_before == out_total && quiescent() && sat_before == sat_total;
  endtask

  task automatic check_counter_reads(string what);
    logic [31:0] value;
    int low;
    int high;

    low = in_total - in_base_high;
    reg_read(ADDR_IN_COUNT, value);
    high = in_total - in_base_low;
    if ($isunknown(value) || int'(value) < low || int'(value) > high)
      fail($sformatf("%s: IN_COUNT %0d outside %0d to %0d", what, value, low, high));

    low = out_total - out_base_high;
    reg_read(ADDR_OUT_COUNT, value);
    high = out_total - out_base_low;
    if ($isunknown(value) || int'(value) < low || int'(value) > high)
      fail($sformatf("%s: OUT_COUNT %0d outside %0d to %0d", what, value, low, high));
  endtask

  function automatic bit quiescent();
    return send_queue.size() == 0 && source_id < 0 && expect_queue.size() == 0;
  endfunction

  // Exact values once every subcarrier sent has been delivered.
  task automatic check_counters_exact(string what);
    if (!quiescent())
      fail($sformatf("%s: counters checked while traffic is pending", what));
    repeat (20) @(posedge clk);
    check_counter_reads(what);
    if (sat_base_known)
      reg_expect(ADDR_SAT_COUNT, sat_total - sat_base, {what, ", SAT_COUNT"});
    reg_expect(ADDR_STATUS, 32'h0, {what, ", STATUS when drained"});
  endtask

  // ==========================================================================
  // Waits
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_delivered(int count, int limit, string what);
    int waited = 0;
    while (out_total < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (out_total < count)
      fail($sformatf("%s: %0d of %0d subcarriers delivered after %0d cycles", what, out_total,
                     count, limit));
  endtask

  task automatic wait_quiescent(int limit, string what);
    int waited = 0;
    while (!quiescent() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!quiescent())
      fail($sformatf("%s: %0d subcarriers still outstanding after %0d cycles", what,
                     expect_queue.size() + send_queue.size() + (source_id >= 0), limit));
  endtask

  // Both return at a drive point, after the monitors have seen the edge.
  task automatic wait_compute_exit();
    while (rst_n !== 1'b1 || discarding) begin
      @(posedge clk);
      #(0.25 * period_ns);
    end
  endtask

  task automatic wait_control_exit();
    while (ctl_rst_n !== 1'b1 || control_in_reset) begin
      @(posedge ctl_clk);
      #(0.25 * ctl_period_ns);
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Resets change away from every clock edge. The gate-level runs of sign-off start each
  // run from random flip-flop and memory states, which is the random start state of these
  // reset tests. In RTL simulation the start state is the simulator's.
  task automatic pulse_rst_n(int cycles);
    @(posedge clk);
    #(0.9 * period_ns);
    rst_n = 1'b0;
    #(cycles * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ctl_rst_n(int cycles);
    @(posedge ctl_clk);
    #(0.4 * ctl_period_ns);
    ctl_rst_n = 1'b0;
    #(cycles * ctl_period_ns);
    ctl_rst_n = 1'b1;
  endtask

  task automatic power_on(int clk_cycles, int ctl_cycles);
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    #(0.4 * period_ns + 2.0 * period_ns);
    fork
      begin
        #(clk_cycles * period_ns);
        rst_n = 1'b1;
      end
      begin
        #(ctl_cycles * ctl_period_ns);
        ctl_rst_n = 1'b1;
      end
    join
    wait_compute_exit();
    wait_control_exit();
  endtask

  task automatic read_config();
    logic [31:0] value;
    reg_read(ADDR_CONFIG, value);
    if ($isunknown(value) || value[31:4] != 0 || value[3:0] < 5 || value[3:0] > 8)
      fail($sformatf("CONFIG reads %h, expected NUM_UNITS from 5 to 8", value));
    else
      num_units = int'(value[3:0]);
    $display("[%s] NUM_UNITS %0d", test_name, num_units);
  endtask

  task automatic enable_dispatch(bit enable);
    reg_write(ADDR_CTRL, {31'b0, enable});
  endtask

  // ==========================================================================
  // Run: sustained workload
  // ==========================================================================
  task automatic run_workload();
    longint latency;
    real interval;
    scramble_idle_data = 1'b0;
    power_on(20, 5);
    read_config();
    enable_dispatch(1'b1);
    source_mode = SOURCE_ALWAYS;
    sink_mode = SINK_HIGH;

    // One subcarrier into an empty block
    send(WORKLOAD_SET * SET_SIZE + 0);
    wait_delivered(1, 2 * LATENCY_LIMIT, "isolated subcarrier");
    latency = done_latency[0];
    wait_cycles(50);

    // Sustained input
    $display("FIGURE sustained_start_ns %0.1f", $realtime);
    send_range(WORKLOAD_SET, 0, SUSTAINED_COUNT);
    wait_delivered(1 + SUSTAINED_COUNT, 200 * SUSTAINED_COUNT, "sustained workload");
    $display("FIGURE sustained_end_ns %0.1f", $realtime);
    if (done_edge.size() == 1 + SUSTAINED_COUNT) begin
      interval = real'(done_edge[SUSTAINED_COUNT] - done_edge[num_units]) / real'(SUSTAINED_COUNT - num_units);
      $display("FIGURE latency_cycles %0d", latency);
      $display("FIGURE cycles_per_subcarrier %0.1f", interval);
      if (latency > LATENCY_LIMIT)
        fail($sformatf("latency_cycles %0d over %0d", latency, LATENCY_LIMIT));
      if (interval > INTERVAL_LIMIT)
        fail($sformatf("cycles_per_subcarrier %0.1f over %0.1f", interval, INTERVAL_LIMIT));
    end
    check_counters_exact("after the workload");
  endtask

  // ==========================================================================
  // Run: idle power
  // ==========================================================================
  task automatic run_idle();
    scramble_idle_data = 1'b0;
    power_on(20, 5);
    read_config();
    enable_dispatch(1'b1);
    reg_expect(ADDR_STATUS, 32'h0, "idle STATUS");
    sink_mode = SINK_HIGH;
    wait_cycles(100);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_cycles(3000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (ch_ready !== 1'b1)
      fail("ch_ready low in an idle block");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after idling");
    reg_expect(ADDR_IN_COUNT, 32'h0, "IN_COUNT after idling");
    reg_expect(ADDR_OUT_COUNT, 32'h0, "OUT_COUNT after idling");
  endtask

  // ==========================================================================
  // Run: directed cases
  // ==========================================================================
  task automatic run_directed();
    power_on(20, 5);
    read_config();
    enable_dispatch(1'b1);
    source_mode = SOURCE_RANDOM;
    source_percent = 85;
    sink_mode = SINK_RANDOM;
    sink_percent = 90;
    send_range(DIRECTED_SET, 0, directed_count);
    wait_quiescent(200 * directed_count, "directed cases");
    check_counters_exact("after the directed cases");
    if (sat_total == 0)
      fail("directed cases gave no saturated R word");
  endtask

  // ==========================================================================
  // Run: back-pressure and full buffers
  // ==========================================================================
  task automatic poll_fills(int max_input, int max_output, output int input_fill, output int output_fill,
                            output bit busy);
    logic [31:0] value;
    reg_read(ADDR_STATUS, value);
    input_fill  = int'(value[8:0]);
    output_fill = int'(value[22:16]);
    busy        = value[31];
    if ($isunknown(value) || value[15:9] != 0 || value[30:23] != 0)
      fail($sformatf("STATUS %h has unknown or unlisted bits", value));
    if (input_fill > max_input || output_fill > max_output)
      fail($sformatf("STATUS fills %0d and %0d over %0d and %0d", input_fill, output_fill,
                     max_input, max_output));
    if (!busy && (input_fill != 0 || output_fill != 0))
      fail($sformatf("STATUS %h has a fill that is not zero without BUSY", value));
  endtask

  task automatic run_backpressure();
    int input_fill;
    int output_fill;
    bit busy;
    int polls = 0;
    int phase_end;
    power_on(20, 5);
    read_config();
    enable_dispatch(1'b1);

    // Output slots, then input buffer
    sink_mode = SINK_LOW;
    source_mode = SOURCE_ALWAYS;
    send_range(WORKLOAD_SET, 0, SUSTAINED_COUNT);
    do begin
      wait_cycles(250);
      poll_fills(INPUT_DEPTH, OUTPUT_SLOTS, input_fill, output_fill, busy);
      polls++;
    end while (!(input_fill == INPUT_DEPTH && output_fill == OUTPUT_SLOTS) && polls < 80);
    if (input_fill != INPUT_DEPTH || output_fill != OUTPUT_SLOTS)
      fail($sformatf("buffers did not fill: INPUT_FILL %0d OUTPUT_FILL %0d", input_fill, output_fill));
    if (!busy)
      fail("BUSY low with full buffers");
    wait_cycles(300);
    if (ch_ready_low_run < 300)
      fail($sformatf("ch_ready high within 300 cycles with a full input buffer (low for %0d)",
                     ch_ready_low_run));
    if (in_total != INPUT_DEPTH + OUTPUT_SLOTS)
      fail($sformatf("%0d subcarriers accepted with full buffers, expected %0d", in_total,
                     INPUT_DEPTH + OUTPUT_SLOTS));
    reg_expect(ADDR_IN_COUNT, INPUT_DEPTH + OUTPUT_SLOTS, "IN_COUNT with full buffers");
    reg_expect(ADDR_OUT_COUNT, 0, "OUT_COUNT with full buffers");
    poll_fills(INPUT_DEPTH, OUTPUT_SLOTS, input_fill, output_fill, busy);
    if (input_fill != INPUT_DEPTH || output_fill != OUTPUT_SLOTS)
      fail($sformatf("fills changed without traffic: %0d and %0d", input_fill, output_fill));

    // Random handshakes in phases
    source_mode = SOURCE_RANDOM;
    sink_mode = SINK_RANDOM;
    while (!quiescent() && clk_edge < 400000) begin
      source_percent = random_range(0, 4) * 25;
      sink_percent = (random_range(0, 5) == 0) ? 100 : random_range(1, 9) * 10;
      phase_end = random_range(200, 1500);
      for (int n = 0; n < phase_end && !quiescent(); n += 100) begin
        wait_cycles(100);
      end
      poll_fills(INPUT_DEPTH, OUTPUT_SLOTS, input_fill, output_fill, busy);
      if (!busy && !quiescent())
        fail("BUSY low with subcarriers outstanding");
    end
    wait_quiescent(20000, "back-pressure drain");
    check_counters_exact("after back-pressure");
  endtask

  // ==========================================================================
  // Run: STATUS in every cycle of a subcarrier pair
  // ==========================================================================
  // A pair of subcarriers is buffered with dispatch off and starts when DISPATCH_EN is
  // written. STATUS is then read back to back until both are delivered. Each pass starts
  // the reads one clk cycle later against that start, by whole ctl_clk cycles and one
  // stretched ctl_clk phase, so the passes together read STATUS as it stands in every
  // clk cycle from shortly after the start until the pair is delivered.
  function automatic bit pair_in_block();
    return source_beat > 0 || expect_queue.size() > 0;
  endfunction

  task automatic run_status_sweep();
    logic [31:0] value;
    longint first_start;
    int spacing;
    int passes;
    int reads = 0;
    int input_fill;
    int output_fill;
    bit busy;
    bit held_before;
    bit held_after;
    int id;

    power_on(20, 5);
    read_config();
    source_mode = SOURCE_ALWAYS;
    sink_mode = SINK_HIGH;

    // Spacing of back-to-back reads, in ctl_clk cycles
    ctl_align();
    reg_issue(1'b0, ADDR_STATUS, '0);
    first_start = access_start_edge;
    reg_wait(value);
    reg_issue(1'b0, ADDR_STATUS, '0);
    spacing = int'(access_start_edge - first_start);
    reg_wait(value);
    reg_req = 1'b0;
    passes = 4 * spacing;
    $display("[%s] back-to-back reads every %0d ctl_clk cycles, %0d passes", test_name, spacing,
             passes);

    for (int pass = 0; pass < passes; pass++) begin
      // Pair buffered with dispatch off
      no_output_expected = 1'b1;
      id = DIRECTED_SET * SET_SIZE + (2 * pass) % (directed_count - 1);
      send(id);
      send(id + 1);
      while (in_total < out_total + 2)
        wait_cycles(1);
      wait_cycles(10);
      reg_expect(ADDR_STATUS, 32'h8000_0002, "STATUS with a pair buffered and dispatch off");

      // Start, then the first read moved by the pass number in clk cycles
      no_output_expected = 1'b0;
      enable_dispatch(1'b1);
      ctl_stretch_ns = (pass % 4) * period_ns;
      repeat (pass / 4 + 1) @(posedge ctl_clk);
      #(0.25 * ctl_period_ns);

      // Reads until both are delivered
      do begin
        held_before = pair_in_block();
        reg_issue(1'b0, ADDR_STATUS, '0);
        reg_wait(value);
        held_after = pair_in_block();
        reads++;
        input_fill  = int'(value[8:0]);
        output_fill = int'(value[22:16]);
        busy        = value[31];
        if ($isunknown(value) || value[15:9] != 0 || value[30:23] != 0 || input_fill > 2 ||
            output_fill > 2)
          fail($sformatf("STATUS %h in pass %0d has unknown or unlisted bits, or a fill over 2",
                         value, pass));
        else if (!busy && (input_fill != 0 || output_fill != 0))
          fail($sformatf("STATUS %h in pass %0d has a fill that is not zero without BUSY", value,
                         pass));
        else if (!busy && held_before && held_after)
          fail($sformatf("STATUS %h in pass %0d without BUSY while a subcarrier was in the block",
                         value, pass));
      end while (held_after && reads < 1000 * passes);
      reg_req = 1'b0;
      wait_quiescent(2000, "subcarrier pair");
      reg_expect(ADDR_STATUS, 32'h0, "STATUS after the pair");
      enable_dispatch(1'b0);
    end
    $display("[%s] %0d STATUS reads in %0d passes", test_name, reads, passes);
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================
  function automatic logic [31:0] reset_value(logic [7:0] address);
    case (address)
      ADDR_ID:     return ID_VALUE;
      ADDR_CONFIG: return num_units;
      default:     return 32'h0;
    endcase
  endfunction

  // 0x1C holds CLOCK_CTRL, 0 after reset (Katabatic-QRD interface, section 4.2)
  function automatic bit mapped(logic [7:0] address);
    return address inside {ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_CONFIG, ADDR_IN_COUNT,
                           ADDR_OUT_COUNT, ADDR_SAT_COUNT, ADDR_CLOCK_CTRL};
  endfunction

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] ack_data [4];
    int sent;
    int input_fill;
    int output_fill;
    bit busy;
    int delivered_at_disable;

    power_on(20, 5);
    read_config();

    // Reset values at every address
    for (int address = 0; address < 256; address++)
      reg_expect(8'(address), reset_value(8'(address)), "reset value");

    // Read-only registers ignore writes. CLOCK_CTRL is read/write
    // (Katabatic-QRD interface, section 4.2).
    for (int address = 0; address < 32; address += 4)
      if (mapped(8'(address)) && address != ADDR_CTRL && address != ADDR_CLOCK_CTRL) begin
        reg_write(8'(address), 32'hFFFF_FFFF);
        reg_write(8'(address), 32'h0000_0000);
      end
    for (int address = 0; address < 32; address += 4)
      reg_expect(8'(address), reset_value(8'(address)), "after writes to read-only registers");

    // CTRL fields
    reg_write(ADDR_CTRL, 32'hFFFF_FFFC);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after writing unlisted bits");
    reg_write(ADDR_CTRL, 32'h0000_0002);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after CLEAR_COUNTERS alone");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after writing all bits but DISPATCH_EN");

    // Input with dispatch off
    no_output_expected = 1'b1;
    source_mode = SOURCE_ALWAYS;
    sink_mode = SINK_HIGH;
    send_range(DIRECTED_SET, 0, 10);
    wait_cycles(40);
    reg_expect(ADDR_IN_COUNT, 10, "IN_COUNT with dispatch off");
    reg_expect(ADDR_STATUS, 32'h8000_000A, "STATUS with ten buffered subcarriers");

    // Unmapped addresses, and CLOCK_CTRL, which keeps only CG_DISABLE of an
    // all-ones write (Katabatic-QRD interface, section 4.2)
    for (int address = 0; address < 256; address++)
      if (!mapped(8'(address)) || address == ADDR_CLOCK_CTRL)
        reg_write(8'(address), 32'hFFFF_FFFF);
    wait_cycles(1000);
    for (int address = 0; address < 256; address++)
      case (8'(address))
        ADDR_STATUS:     reg_expect(ADDR_STATUS, 32'h8000_000A, "STATUS after writes to unmapped addresses");
        ADDR_IN_COUNT:   reg_expect(ADDR_IN_COUNT, 10, "IN_COUNT after writes to unmapped addresses");
        ADDR_CLOCK_CTRL: reg_expect(ADDR_CLOCK_CTRL, 32'h1, "CLOCK_CTRL after writing all ones");
        default:         reg_expect(8'(address), reset_value(8'(address)), "after writes to unmapped addresses");
      endcase

    // CG_DISABLE back to 0, so that the rest of the run has every gate on its
    // own enable (Katabatic-QRD interface, section 4.2)
    reg_write(ADDR_CLOCK_CTRL, 32'h0);

    // Clear, then dispatch
    clear_counters(1'b0);
    reg_expect(ADDR_IN_COUNT, 0, "IN_COUNT after CLEAR_COUNTERS");
    reg_expect(ADDR_STATUS, 32'h8000_000A, "STATUS after CLEAR_COUNTERS");
    no_output_expected = 1'b0;
    reg_write(ADDR_CTRL, 32'h0000_0001);
    reg_expect(ADDR_CTRL, 32'h1, "CTRL with DISPATCH_EN");
    wait_quiescent(6000, "ten buffered subcarriers");
    reg_expect(ADDR_IN_COUNT, 0, "IN_COUNT after delivery");
    reg_expect(ADDR_OUT_COUNT, 10, "OUT_COUNT after delivery");
    check_counters_exact("ten buffered subcarriers");

    // Counters in traffic
    source_mode = SOURCE_RANDOM;
    source_percent = 70;
    sink_mode = SINK_RANDOM;
    sink_percent = 60;
    send_range(WORKLOAD_SET, 0, 60);
    for (int n = 0; n < 30; n++) begin
      check_counter_reads("counters in traffic");
      poll_fills(INPUT_DEPTH, OUTPUT_SLOTS, input_fill, output_fill, busy);
      if (!busy && !quiescent() && (in_total > out_total))
        fail("BUSY low with subcarriers outstanding");
      if (n % 7 == 3)
        clear_counters(1'b1);
    end
    wait_quiescent(20000, "traffic with clears");
    check_counter_reads("counters after traffic");

    // DISPATCH_EN cleared in traffic
    clear_counters(1'b1);
    source_mode = SOURCE_ALWAYS;
    sink_mode = SINK_HIGH;
    send_range(WORKLOAD_SET, 100, 40);
    wait_cycles(700);
    enable_dispatch(1'b0);
    wait_cycles(1500);
    delivered_at_disable = out_total;
    no_output_expected = 1'b1;
    wait_cycles(1500);
    if (expect_queue.size() == 0 || out_total != delivered_at_disable)
      fail("dispatch continued after DISPATCH_EN was cleared");
    poll_fills(INPUT_DEPTH, OUTPUT_SLOTS, input_fill, output_fill, busy);
    if (input_fill != in_total - out_total || output_fill != 0 || !busy)
      fail($sformatf("STATUS with dispatch off reads fills %0d and %0d, busy %0d, expected %0d, 0, 1",
                     input_fill, output_fill, busy, in_total - out_total));
    no_output_expected = 1'b0;
    enable_dispatch(1'b1);
    wait_quiescent(20000, "dispatch enabled again");
    check_counters_exact("after DISPATCH_EN was cleared and set");

    // Saturating cases
    clear_counters(1'b1);
    for (int index = 0; index < directed_count; index++)
      if (saturated_words(DIRECTED_SET * SET_SIZE + index) > 0)
        send(DIRECTED_SET * SET_SIZE + index);
    sent = send_queue.size();
    wait_quiescent(200 * sent + 2000, "saturating cases");
    if (sat_total - sat_base == 0)
      fail("no saturating case was sent");
    check_counters_exact("saturating cases");

    // BUSY without fills
    source_mode = SOURCE_ALWAYS;
    sink_mode = SINK_HIGH;
    source_budget = 2;
    send(DIRECTED_SET * SET_SIZE + 5);
    wait_cycles(50);
    reg_expect(ADDR_STATUS, 32'h8000_0000, "STATUS with two beats of a subcarrier received");
    check_counter_reads("counters with two beats received");
    sink_budget = 4;
    source_budget = -1;
    wait_cycles(1500);
    reg_expect(ADDR_STATUS, 32'h8000_0000, "STATUS with two output beats waiting");
    sink_budget = -1;
    wait_quiescent(200, "waiting output beats");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after the waiting beats");

    // Back-to-back accesses
    ctl_align();
    reg_issue(1'b0, ADDR_ID, '0);
    reg_wait(ack_data[0]);
    reg_issue(1'b0, ADDR_CONFIG, '0);
    reg_wait(ack_data[1]);
    reg_issue(1'b1, ADDR_CTRL, 32'h0);
    reg_wait(ack_data[2]);
    reg_issue(1'b0, ADDR_CTRL, '0);
    reg_wait(ack_data[3]);
    reg_req = 1'b0;
    if (ack_data[0] !== ID_VALUE || ack_data[1] !== num_units || ack_data[3] !== 32'h0)
      fail($sformatf("back-to-back reads gave %h %h %h", ack_data[0], ack_data[1], ack_data[3]));
    reg_expect(ADDR_STATUS, 32'h0, "STATUS at the end");
  endtask

  // ==========================================================================
  // Run: each reset alone in traffic
  // ==========================================================================
  // The read is requested in the first ctl_clk cycle after the compute reset ends.
  task automatic read_right_after_compute_reset(logic [7:0] address, logic [31:0] want, string what);
    logic [31:0] value;
    wait_compute_exit();
    ctl_align();
    reg_issue(1'b0, address, '0);
    reg_wait(value);
    reg_req = 1'b0;
    if (value !== want)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, want));
  endtask

  task automatic run_reset_traffic();
    logic [31:0] value;
    int in_before;
    int out_before;
    power_on(20, 5);
    read_config();
    enable_dispatch(1'b1);

    // rst_n alone in traffic
    source_mode = SOURCE_ALWAYS;
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    send_range(WORKLOAD_SET, 0, 200);
    wait_cycles(1700);
    if (out_total == 0)
      fail("no output before the reset in traffic");
    pulse_rst_n(30);
    no_output_expected = 1'b1;
    send_range(WORKLOAD_SET, 200, 100);
    read_right_after_compute_reset(ADDR_CTRL, 32'h0, "CTRL after rst_n");
    check_counter_reads("counters after rst_n");
    wait_cycles(300);
    if (in_total == 0)
      fail("no input accepted after rst_n");
    reg_expect(ADDR_OUT_COUNT, 0, "OUT_COUNT with dispatch off after rst_n");
    no_output_expected = 1'b0;
    enable_dispatch(1'b1);
    wait_cycles(2000);
    if (out_total == 0)
      fail("no output after rst_n and DISPATCH_EN");

    // ctl_rst_n alone in traffic
    send_range(WORKLOAD_SET, 300, 100);
    wait_cycles(200);
    in_before = in_total;
    out_before = out_total;
    pulse_ctl_rst_n(6);
    wait_control_exit();
    reg_issue(1'b0, ADDR_CTRL, '0);
    reg_wait(value);
    reg_req = 1'b0;
    if (value !== 32'h1)
      fail($sformatf("CTRL reads %h after ctl_rst_n, expected 1", value));
    check_counter_reads("counters after ctl_rst_n");
    wait_cycles(1500);
    if (in_total == in_before || out_total == out_before)
      fail("traffic stopped after ctl_rst_n");

    // rst_n with outputs backed up
    sink_mode = SINK_LOW;
    wait_cycles(1200);
    pulse_rst_n(24);
    send_range(DIRECTED_SET, 0, 60);
    sink_mode = SINK_HIGH;
    no_output_expected = 1'b1;
    read_right_after_compute_reset(ADDR_OUT_COUNT, 32'h0, "OUT_COUNT right after rst_n");
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after the second rst_n");
    wait_cycles(200);
    no_output_expected = 1'b0;
    enable_dispatch(1'b1);
    wait_quiescent(40000, "traffic after the resets");
    check_counters_exact("after the resets in traffic");
    if (lost_subcarriers == 0)
      fail("the resets discarded no subcarrier");
  endtask

  // ==========================================================================
  // Run: resets at their minimum length
  // ==========================================================================
  task automatic run_reset_minimum();
    logic [31:0] value;

    // Both from the start state
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    #(3.0 * ctl_period_ns + 0.1);
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    #(RESET_MIN_CLK * period_ns);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    wait_compute_exit();
    wait_control_exit();
    read_config();
    for (int address = 0; address < 32; address += 4)
      reg_expect(8'(address), reset_value(8'(address)), "after both resets at minimum length");
    // A beat about every 20 cycles keeps both ports busy at each reset.
    enable_dispatch(1'b1);
    source_mode = SOURCE_RANDOM;
    source_percent = 5;
    sink_mode = SINK_RANDOM;
    sink_percent = 80;
    send_range(DIRECTED_SET, 0, 150);
    wait_cycles(1500);

    // rst_n alone at minimum length
    pulse_rst_n(RESET_MIN_CLK);
    no_output_expected = 1'b1;
    read_right_after_compute_reset(ADDR_CTRL, 32'h0, "CTRL after rst_n at minimum length");
    check_counter_reads("counters after rst_n at minimum length");
    no_output_expected = 1'b0;
    enable_dispatch(1'b1);
    wait_cycles(1500);

    // ctl_rst_n alone at minimum length
    pulse_ctl_rst_n(RESET_MIN_CTL);
    wait_control_exit();
    reg_issue(1'b0, ADDR_CTRL, '0);
    reg_wait(value);
    reg_req = 1'b0;
    if (value !== 32'h1)
      fail($sformatf("CTRL reads %h after ctl_rst_n at minimum length, expected 1", value));
    wait_cycles(1000);

    // Both, control released first
    fork
      pulse_rst_n(RESET_MIN_CLK + 3);
      begin
        #(0.6 * period_ns);
        pulse_ctl_rst_n(RESET_MIN_CTL);
      end
    join
    wait_compute_exit();
    wait_control_exit();
    no_output_expected = 1'b1;
    ctl_align();
    reg_issue(1'b0, ADDR_CTRL, '0);
    reg_wait(value);
    reg_req = 1'b0;
    if (value !== 32'h0)
      fail($sformatf("CTRL reads %h after both resets, expected 0", value));
    reg_expect(ADDR_ID, ID_VALUE, "ID after both resets");
    no_output_expected = 1'b0;
    enable_dispatch(1'b1);
    wait_cycles(800);

    // Both, compute released first
    fork
      pulse_rst_n(RESET_MIN_CLK);
      begin
        #(1.7 * period_ns);
        pulse_ctl_rst_n(RESET_MIN_CTL + 1);
      end
    join
    wait_compute_exit();
    wait_control_exit();
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after both resets, compute released first");
    enable_dispatch(1'b1);
    source_mode = SOURCE_ALWAYS;
    send_range(WORKLOAD_SET, 0, 20);
    wait_quiescent(20000, "traffic after the minimum resets");
    check_counters_exact("after the minimum resets");
  endtask

  // ==========================================================================
  // Run: rst_n in each ctl_clk cycle of a register transfer
  // ==========================================================================
  // An access performed before the reset is acknowledged with its pre-reset data, and its
  // write is not repeated. One not yet performed waits and is performed once after it, so
  // an acknowledge that comes before the reset has ended belongs to an access performed
  // before it.
  task automatic sweep_point(bit write, int reset_cycles, int cycle, int offset);
    logic [31:0] value;
    logic [31:0] after;
    bit before_exit;

    if (write)
      reg_write(ADDR_CTRL, 32'h0);
    else
      reg_write(ADDR_CTRL, 32'h1);

    // A negative cycle asserts the reset that many ctl_clk cycles ahead of the start.
    @(posedge ctl_clk);
    fork
      begin
        if (cycle >= 0)
          repeat (cycle + 1) @(posedge ctl_clk);
        #(0.1 + offset * period_ns);
        rst_n = 1'b0;
        #(reset_cycles * period_ns);
        rst_n = 1'b1;
      end
      begin
        if (cycle < 0)
          repeat (-cycle) @(posedge ctl_clk);
        #(0.25 * ctl_period_ns);
        reg_issue(write, ADDR_CTRL, write ? 32'h1 : 32'h0);
        reg_wait(value, 60);
      end
    join
    reg_req = 1'b0;
    wait_compute_exit();
    before_exit = access_ack_time < compute_exit_time;
    reg_read(ADDR_CTRL, after);

    if (!write) begin
      if (value !== 32'h1 && value !== 32'h0)
        fail($sformatf("read in reset sweep (cycle %0d, offset %0d, %0d cycles) returned %h",
                       cycle, offset, reset_cycles, value));
      if (value === 32'h0 && before_exit)
        fail($sformatf("read acknowledged %0.1f ns before the compute reset ended with reset data (cycle %0d, offset %0d)",
                       compute_exit_time - access_ack_time, cycle, offset));
      if (reset_cycles > 40 && !before_exit && value !== 32'h0)
        fail($sformatf("read acknowledged after a long compute reset with pre-reset data (cycle %0d, offset %0d)",
                       cycle, offset));
    end else begin
      if (before_exit && after !== 32'h0)
        fail($sformatf("write acknowledged before the reset ended was performed again after it (cycle %0d, offset %0d)",
                       cycle, offset));
      if (reset_cycles > 40 && !before_exit && after !== 32'h1)
        fail($sformatf("write acknowledged after a long compute reset did not take effect (cycle %0d, offset %0d)",
                       cycle, offset));
    end
    sweep_outcomes[{write, before_exit}]++;
  endtask

  task automatic run_reset_during_access();
    logic [31:0] value;
    int cycles;
    power_on(20, 5);
    read_config();
    reg_read(ADDR_CTRL, value);
    cycles = last_ack_cycles;
    foreach (sweep_outcomes[k]) sweep_outcomes[k] = 0;
    for (int write = 0; write < 2; write++)
      for (int length = 0; length < 2; length++)
        for (int cycle = -2; cycle <= cycles + 1; cycle++)
          for (int offset = 0; offset < 4; offset += (length == 0 ? 1 : 2))
            sweep_point(write[0], length == 0 ? RESET_MIN_CLK : 48, cycle, offset);
    $display("[%s] access length %0d ctl_clk cycles; read acknowledged before/after the reset end %0d/%0d, write %0d/%0d",
             test_name, cycles, sweep_outcomes[1], sweep_outcomes[0], sweep_outcomes[3], sweep_outcomes[2]);
    if (sweep_outcomes[1] == 0 || sweep_outcomes[0] == 0 || sweep_outcomes[3] == 0 || sweep_outcomes[2] == 0)
      fail("the sweep did not reach both outcomes for reads and writes");

    // Traffic after the sweep
    enable_dispatch(1'b1);
    source_mode = SOURCE_ALWAYS;
    sink_mode = SINK_HIGH;
    send_range(DIRECTED_SET, 0, 12);
    wait_quiescent(6000, "traffic after the reset sweep");
    check_counters_exact("after the reset sweep");
  endtask

  // ==========================================================================
  // Run: ctl_rst_n with the request held high
  // ==========================================================================
  // The request stays high through the reset. An acknowledge before the reset acts ends
  // one access and the held request starts the next, and exactly one acknowledge must
  // follow the reset. Four subcarriers enter while the control side is in reset, so an
  // acknowledge left over from the access that the reset cut off shows as a stale
  // IN_COUNT, or as a clear that did not happen.
  task automatic hold_point(bit write, int cycle, int offset);
    logic [31:0] value;
    longint exit_before;
    longint ack_edge;
    int in_low;
    int in_high;
    int out_low;
    int out_high;
    int acks = 0;

    exit_before = control_exit_edge;
    ctl_align();
    reg_issue(write, write ? ADDR_CTRL : ADDR_IN_COUNT, write ? 32'h3 : 32'h0);
    fork
      begin
        repeat (cycle + 1) @(posedge ctl_clk);
        #(0.1 + offset * period_ns);
        ctl_rst_n = 1'b0;
        send_range(DIRECTED_SET, 4 * cycle + offset, 4);
        #(RESET_MIN_CTL * ctl_period_ns);
        ctl_rst_n = 1'b1;
      end
    join_none

    // Until the control reset ends
    while (control_exit_edge == exit_before) begin
      @(posedge ctl_clk);
      #(0.25 * ctl_period_ns);
    end
    in_low = in_total;
    out_low = out_total;

    // Held request as a new access
    forever begin
      #(0.5 * ctl_period_ns);
      if (reg_ack === 1'b1) begin
        acks++;
        value = reg_rdata;
        break;
      end
      if (ctl_edge + 1 - control_exit_edge > ACK_LIMIT + 1)
        break;
      @(posedge ctl_clk);
      #(0.25 * ctl_period_ns);
    end
    ack_edge = ctl_edge + 1;
    in_high = in_total;
    out_high = out_total;
    access_outstanding = 1'b0;
    @(posedge ctl_clk);
    #(0.25 * ctl_period_ns);
    reg_req = 1'b0;

    if (acks == 0) begin
      fail($sformatf("held request not acknowledged within %0d ctl_clk cycles of the control reset end (cycle %0d, offset %0d)",
                     ACK_LIMIT, cycle, offset));
      return;
    end
    if (!write) begin
      if ($isunknown(value) || int'(value) < in_low - in_base_high || int'(value) > in_high - in_base_low)
        fail($sformatf("held read of IN_COUNT after the control reset returned %0d, expected %0d to %0d (cycle %0d, offset %0d)",
                       value, in_low - in_base_high, in_high - in_base_low, cycle, offset));
    end else begin
      in_base_low  = in_low;
      in_base_high = in_high;
      out_base_low  = out_low;
      out_base_high = out_high;
      sat_base_known = 1'b0;
      reg_expect(ADDR_CTRL, 32'h1, "CTRL after the held write");
      check_counter_reads($sformatf("counters after the held clear (cycle %0d, offset %0d)", cycle, offset));
    end
  endtask

  task automatic run_control_reset_request();
    logic [31:0] value;
    int cycles;
    power_on(20, 5);
    read_config();
    reg_read(ADDR_IN_COUNT, value);
    cycles = last_ack_cycles;

    // Traffic through the resets
    enable_dispatch(1'b1);
    source_mode = SOURCE_ALWAYS;
    sink_mode = SINK_HIGH;
    for (int write = 0; write < 2; write++)
      for (int cycle = 0; cycle <= cycles + 1; cycle++)
        for (int offset = 0; offset < 4; offset += 2)
          hold_point(write[0], cycle, offset);
    if (out_total == 0)
      fail("no output during the control resets");
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after the control resets");
    wait_quiescent(20000, "traffic through the control resets");
    check_counter_reads("after the control resets");
  endtask

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================
  initial begin : run_sequence
    int unsigned seed;
    real limit_us;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    void'(random_next());
    load_cases();

    case (test_name)
      "workload":              limit_us = 80.0;
      "backpressure":          limit_us = 120.0;
      "directed":              limit_us = 60.0;
      "registers":             limit_us = 120.0;
      "reset_traffic":         limit_us = 80.0;
      "reset_minimum":         limit_us = 60.0;
      "reset_during_access":   limit_us = 80.0;
      "control_reset_request": limit_us = 60.0;
      "idle":                  limit_us = 20.0;
      "status_sweep":          limit_us = 40.0;
      default:                 limit_us = 1.0;
    endcase
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run not finished after %0.1f us", limit_us));
        finish_run();
      end
    join_none

    case (test_name)
      "workload":              run_workload();
      "backpressure":          run_backpressure();
      "directed":              run_directed();
      "registers":             run_registers();
      "reset_traffic":         run_reset_traffic();
      "reset_minimum":         run_reset_minimum();
      "reset_during_access":   run_reset_during_access();
      "control_reset_request": run_control_reset_request();
      "idle":                  run_idle();
      "status_sweep":          run_status_sweep();
      default:                 fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
