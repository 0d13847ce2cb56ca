// ============================================================================
// clock_ctrl_tb.sv  CLOCK_CTRL register and clock gate override
// ============================================================================

`timescale 1ns / 1ps

module katabatic_qrd_clock_ctrl_tb #(
  parameter int LANES = 5
);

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
  localparam logic [7:0]  ADDR_CLOCK_CTRL = 8'h1C;
  localparam logic [31:0] ID_VALUE        = 32'h4B51_5244;

  localparam int  LATENCY_LIMIT  = 640;
  localparam real INTERVAL_LIMIT = 107.0;
  localparam int  ACK_LIMIT      = 12;
  localparam int  RESET_MIN_CLK  = 16;
  localparam int  RESET_MIN_CTL  = 4;

  localparam int QUIET_CYCLES  = 200;
  localparam int WINDOW_CYCLES = 400;
  localparam int SCAN_CYCLES   = 64;
  localparam int BATCH_COUNT   = 30;
  localparam int TOGGLE_CYCLES = 280;
  localparam int SET_SIZE      = 1024;
  localparam int DIRECTED_SET  = 0;
  localparam int WORKLOAD_SET  = 1;
  localparam int MAX_ERRORS    = 20;

  // Directed cases: two random matrices, one with four saturated R words
  localparam int CASE_PLAIN     = 150;
  localparam int CASE_OTHER     = 157;
  localparam int CASE_SATURATED = 8;

  // ==========================================================================
  // Clock gates
  // ==========================================================================
  // The override covers the sequencer lanes and the next six. The register
  // port gate runs on ctl_clk, and the unit gates follow their sequencer
  // lanes. LANES is the unit count of the configuration under test.
  localparam int GATE_INPUT    = LANES;
  localparam int GATE_DISPATCH = LANES + 1;
  localparam int GATE_BUS      = LANES + 2;
  localparam int GATE_BANKS    = LANES + 3;
  localparam int GATE_READER   = LANES + 4;
  localparam int GATE_REGISTER = LANES + 5;
  localparam int COVERED       = LANES + 6;
  localparam int GATE_PORT     = LANES + 6;
  localparam int GATE_UNIT     = LANES + 7;
  localparam int GATES         = 2 * LANES + 7;

  function automatic string gate_name(int gate);
    if (gate < LANES)
      return $sformatf("sequencer lane %0d", gate);
    if (gate >= GATE_UNIT)
      return $sformatf("unit %0d", gate - GATE_UNIT);
    case (gate)
      GATE_INPUT:    return "input buffer";
      GATE_DISPATCH: return "dispatch";
      GATE_BUS:      return "result bus";
      GATE_BANKS:    return "output banks";
      GATE_READER:   return "output reader";
      GATE_REGISTER: return "register file";
      GATE_PORT:     return "register port";
      default:       return "unknown gate";
    endcase
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real period_ns     = 1.0;
  real ctl_period_ns = 4.0;
  real ctl_phase_ns  = 1.3;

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

  // ctl_clk keeps a phase at which no edge meets one of clk
  initial begin
    #(ctl_phase_ns);
    forever begin
      ctl_clk = ~ctl_clk;
      #(ctl_period_ns / 2.0);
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

  task automatic load_cases();
    int directed_count;
    int workload_count;
    $readmemh("tests/cases/directed_in.hex", directed_in);
    $readmemh("tests/cases/directed_out.hex", directed_out);
    $readmemh("tests/cases/directed_sat.hex", directed_sat);
    $readmemh("tests/cases/workload_in.hex", workload_in);
    $readmemh("tests/cases/workload_out.hex", workload_out);
    $readmemh("tests/cases/workload_sat.hex", workload_sat);
    directed_count = int'(directed_sat[0]);
    workload_count = int'(workload_sat[0]);
    if ($isunknown(directed_sat[0]) || $isunknown(workload_sat[0]) || directed_count <= CASE_OTHER ||
        directed_count > SET_SIZE || workload_count < BATCH_COUNT || workload_count > SET_SIZE) begin
      $display("case files missing or malformed (directed %0d, workload %0d)", directed_count,
               workload_count);
      $display("BENCH FAIL");
      $fatal(1, "no case files");
    end
  endtask

  // A case is named by its set and its index in the set
  function automatic logic [127:0] case_input(int id, int beat);
    int index = id % SET_SIZE;
    return (id / SET_SIZE == WORKLOAD_SET) ? workload_in[3*index + beat] : directed_in[3*index + beat];
  endfunction

  function automatic logic [255:0] case_output(int id, int beat);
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
  int unsigned random_state = 32'h6C1D_42A7;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // ==========================================================================
  // Failures and the end of a run
  // ==========================================================================
  string test_name;
  int    errors = 0;

  longint clk_edge = 0;
  longint ctl_edge = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR [%s] %0.3f ns, clk cycle %0d: %s", test_name, $realtime, clk_edge, message);
    if (errors == MAX_ERRORS) begin
      $display("ERROR [%s] too many errors, run stopped", test_name);
      finish_run();
    end
  endtask

  int in_total  = 0;
  int out_total = 0;

  int override_misses = 0;

  task automatic finish_run();
    if (override_misses != 0)
      $display("[%s] %0d covered gate edges missed with CG_DISABLE at 1", test_name, override_misses);
    $display("[%s] %0d subcarriers in, %0d out, %0d errors, %0.1f ns", test_name, in_total,
             out_total, errors, $realtime);
    // The fatal exit gives a failing run a non-zero status in every simulator
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d bench errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Bench state
  // ==========================================================================
  // Resets
  int      rst_low_run        = 0;
  int      rst_high_run       = 0;
  bit      compute_in_reset   = 1'b0;
  bit      compute_reset_ran  = 1'b0;
  int      compute_exits      = 0;
  realtime compute_exit_time  = -1000.0;
  int      ctl_low_run        = 0;
  int      ctl_high_run       = 0;
  bit      control_in_reset   = 1'b0;
  bit      control_reset_ran  = 1'b0;
  int      control_exits      = 0;

  // Channel source
  int      send_queue[$];
  int      source_id          = -1;
  int      source_beat        = 0;
  longint  source_first       = 0;
  bit      ch_transfer        = 1'b0;

  // Detector sink
  int      expect_queue[$];
  longint  expect_first[$];
  int      output_beat_index  = 0;
  bit      sink_ready         = 1'b0;
  bit      det_transfer       = 1'b0;
  bit      det_waiting        = 1'b0;
  logic [255:0] det_held;
  logic [255:0] det_sampled;
  longint  last_latency       = 0;
  bit      no_output_expected = 1'b0;

  // Port timing of one workload phase
  longint  input_edges[$];
  longint  output_edges[$];
  longint  done_edges[$];

  // ==========================================================================
  // CLOCK_CTRL as the bench knows it
  // ==========================================================================
  // The value is known from an acknowledged write or read and from a compute
  // reset. It is unknown while a write to it is outstanding, and after a
  // reset that met such a write, until it is read.
  bit override_known = 1'b0;
  bit override_value = 1'b0;
  bit override_write = 1'b0;

  task automatic override_set(bit value);
    override_known = 1'b1;
    override_value = value;
  endtask

  // ==========================================================================
  // Gate probes
  // ==========================================================================
  // Every rising edge of each gated clock is counted, with the time of the
  // first edge since the last arm and of the latest edge.
  longint  gate_count [GATES];
  realtime gate_first [GATES];
  realtime gate_last  [GATES];
  realtime clk_rise_time = 0.0;

  initial begin
    for (int gate = 0; gate < GATES; gate++) begin
      gate_count[gate] = 0;
      gate_first[gate] = -1.0;
      gate_last[gate]  = -1.0;
    end
  end

  function automatic void gate_edge(int gate);
    gate_count[gate]++;
    gate_last[gate] = $realtime;
    if (gate_first[gate] < 0.0)
      gate_first[gate] = $realtime;
  endfunction

  task automatic arm_first_edges();
    for (int gate = 0; gate < GATES; gate++)
      gate_first[gate] = -1.0;
  endtask

  // clk rises at (k + 0.5) periods, so an edge time maps to its index k
  function automatic longint edge_index(realtime time_ns);
    return longint'($rtoi(time_ns / period_ns));
  endfunction

  for (genvar u = 0; u < LANES; u++) begin : g_probe
    always @(posedge dut.u_sequencer.g_unit[u].u_clock_gate.gated_clk)
      gate_edge(u);
    always @(posedge dut.gen_unit[u].u_unit.u_clock_gate.gated_clk)
      gate_edge(GATE_UNIT + u);
  end

  always @(posedge dut.u_input_buffer.u_clock_gate.gated_clk)
    gate_edge(GATE_INPUT);
  always @(posedge dut.u_dispatch.u_clock_gate.gated_clk)
    gate_edge(GATE_DISPATCH);
  always @(posedge dut.u_result_bus.u_clock_gate.gated_clk)
    gate_edge(GATE_BUS);
  always @(posedge dut.u_output_banks.u_clock_gate.gated_clk)
    gate_edge(GATE_BANKS);
  always @(posedge dut.u_output_reader.u_clock_gate.gated_clk)
    gate_edge(GATE_READER);
  always @(posedge dut.u_reg_file.u_clock_gate.gated_clk)
    gate_edge(GATE_REGISTER);
  always @(posedge dut.u_reg_port.u_clock_gate.gated_clk)
    gate_edge(GATE_PORT);

  // ==========================================================================
  // Reset tracking
  // ==========================================================================
  // The tracker counts consecutive samples of rst_n: the domain is taken to
  // be in reset from the second consecutive low sample to the second
  // consecutive high sample. For a pin held low and then high for two or
  // more edges these are the edges of the rule in the Katabatic-QRD
  // interface, section 5; a single high sample between two low times, which
  // ends the design's reset for one cycle, is tracked as reset throughout.
  task automatic track_compute_reset();
    if (rst_n !== 1'b1) begin
      rst_high_run = 0;
      rst_low_run++;
      if (rst_low_run == 1)
        flush_streams();
      if (rst_low_run == 2) begin
        compute_in_reset  = 1'b1;
        compute_reset_ran = 1'b1;
        if (override_write)
          override_known = 1'b0;
        else
          override_set(1'b0);
      end
    end else begin
      rst_low_run = 0;
      rst_high_run++;
      if (rst_high_run == 2 && compute_in_reset) begin
        compute_in_reset  = 1'b0;
        compute_exit_time = $realtime;
        compute_exits++;
      end
    end
  endtask

  task automatic track_control_reset();
    if (ctl_rst_n !== 1'b1) begin
      ctl_high_run = 0;
      ctl_low_run++;
      if (ctl_low_run == 2) begin
        control_in_reset  = 1'b1;
        control_reset_ran = 1'b1;
      end
    end else begin
      ctl_low_run = 0;
      ctl_high_run++;
      if (ctl_high_run == 2 && control_in_reset) begin
        control_in_reset = 1'b0;
        control_exits++;
      end
    end
  endtask

  // ==========================================================================
  // Streams
  // ==========================================================================
  task automatic send(int id);
    send_queue.push_back(id);
  endtask

  // A compute reset discards a partial subcarrier and every result in flight
  task automatic flush_streams();
    if (expect_queue.size() != 0 || source_beat != 0)
      $display("[%s] compute reset discards %0d subcarriers and %0d input beats", test_name,
               expect_queue.size(), source_beat);
    if (source_beat != 0) begin
      source_id   = -1;
      source_beat = 0;
    end
    expect_queue.delete();
    expect_first.delete();
    output_beat_index = 0;
    det_waiting = 1'b0;
  endtask

  task automatic accept_input_beat();
    if (source_id < 0) begin
      fail("ch_ transfer with no beat offered");
      return;
    end
    input_edges.push_back(clk_edge);
    if (source_beat == 0)
      source_first = clk_edge;
    source_beat++;
    if (source_beat == 3) begin
      expect_queue.push_back(source_id);
      expect_first.push_back(source_first);
      in_total++;
      source_id   = -1;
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
    output_edges.push_back(clk_edge);
    id   = expect_queue[0];
    want = case_output(id, output_beat_index);
    if (det_sampled !== want)
      fail($sformatf("case %0d of set %0d beat %0d: det_data %h, expected %h", id % SET_SIZE,
                     id / SET_SIZE, output_beat_index, det_sampled, want));
    output_beat_index++;
    if (output_beat_index == 6) begin
      void'(expect_queue.pop_front());
      last_latency = clk_edge - expect_first.pop_front();
      done_edges.push_back(clk_edge);
      out_total++;
      output_beat_index = 0;
    end
  endtask

  task automatic drive_source();
    bit holding = ch_valid === 1'b1 && !ch_transfer && source_id >= 0;
    if (holding)
      return;
    if (source_id < 0 && send_queue.size() > 0) begin
      source_id   = send_queue.pop_front();
      source_beat = 0;
    end
    if (source_id >= 0) begin
      ch_data  = case_input(source_id, source_beat);
      ch_valid = 1'b1;
    end else begin
      ch_valid = 1'b0;
      ch_data  = {random_next(), random_next(), random_next(), random_next()};
    end
  endtask

  // ==========================================================================
  // Compute-side process
  // ==========================================================================
  // Inputs change a quarter period after each edge and outputs are sampled
  // at three quarters.
  initial begin : compute_side
    forever begin
      @(posedge clk);
      clk_rise_time = $realtime;
      clk_edge++;
      track_compute_reset();
      if (ch_transfer)
        accept_input_beat();
      if (det_transfer)
        accept_output_beat();

      #(0.25 * period_ns);
      drive_source();
      det_ready = sink_ready;

      #(0.5 * period_ns);
      check_compute_outputs();
      check_override_edge();
      ch_transfer  = ch_valid === 1'b1 && ch_ready === 1'b1;
      det_transfer = det_valid === 1'b1 && det_ready === 1'b1;
      det_sampled  = det_data;
    end
  end

  task automatic check_compute_outputs();
    if (!compute_reset_ran)
      return;
    if ($isunknown(ch_ready) || $isunknown(det_valid))
      fail($sformatf("ch_ready %b or det_valid %b unknown", ch_ready, det_valid));
    if (compute_in_reset && (ch_ready !== 1'b0 || det_valid !== 1'b0))
      fail($sformatf("port active in compute reset: ch_ready %b det_valid %b", ch_ready, det_valid));
    if (!compute_in_reset) begin
      if (det_waiting && (det_valid !== 1'b1 || det_data !== det_held))
        fail("det_valid fell or det_data changed before the beat was transferred");
      if (det_valid === 1'b1 && expect_queue.size() == 0)
        fail("det_valid high with no subcarrier outstanding");
      if (det_valid === 1'b1 && no_output_expected)
        fail("det_valid high while no subcarrier may have been dispatched");
      if (det_valid === 1'b1 && $isunknown(det_data))
        fail("det_data unknown while det_valid is high");
    end
    det_waiting = det_valid === 1'b1 && det_ready !== 1'b1 && !compute_in_reset;
    det_held    = det_data;
  endtask

  // While CG_DISABLE is known to be 1, every covered gate passes every edge

  task automatic check_override_edge();
    if (!override_known || !override_value || compute_in_reset)
      return;
    for (int gate = 0; gate < COVERED; gate++)
      if (gate_last[gate] != clk_rise_time) begin
        override_misses++;
        if (override_misses <= 3)
          fail($sformatf("%s gate did not pass clk edge %0d with CG_DISABLE at 1", gate_name(gate),
                         edge_index(clk_rise_time)));
      end
  endtask

  // ==========================================================================
  // Control-side process
  // ==========================================================================
  bit access_outstanding = 1'b0;
  bit ack_last_sample    = 1'b0;

  initial begin : control_side
    forever begin
      @(posedge ctl_clk);
      ctl_edge++;
      track_control_reset();

      #(0.7 * ctl_period_ns);
      if (control_reset_ran) begin
        if ($isunknown(reg_ack))
          fail("reg_ack unknown");
        if (control_in_reset && reg_ack !== 1'b0)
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
  realtime access_start_time;
  realtime access_ack_time;

  // The access starts at the next ctl_clk edge. A write to CLOCK_CTRL makes
  // its value unknown until the acknowledge.
  task automatic reg_issue(bit write, logic [7:0] address, logic [31:0] data);
    if (write && address == ADDR_CLOCK_CTRL) begin
      override_write = 1'b1;
      override_known = 1'b0;
    end
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    access_outstanding = 1'b1;
    access_start_edge  = ctl_edge + 1;
    access_start_time  = $realtime;
  endtask

  // reg_ack is sampled late in each cycle. The request falls just after the
  // edge at which the requester sees the acknowledge. A CLOCK_CTRL write
  // with no compute reset in flight sets the known value.
  task automatic reg_wait(output logic [31:0] data);
    longint  ack_edge;
    realtime later_start;
    bit      clock_write;
    forever begin
      @(posedge ctl_clk);
      #(0.7 * ctl_period_ns);
      if (reg_ack === 1'b1)
        break;
      if (ctl_edge - access_start_edge > 3 * ACK_LIMIT) begin
        fail($sformatf("no reg_ack within %0d ctl_clk cycles (%s address %h)", 3 * ACK_LIMIT,
                       reg_we ? "write" : "read", reg_addr));
        data = 'x;
        access_outstanding = 1'b0;
        override_write = 1'b0;
        reg_req = 1'b0;
        return;
      end
    end
    data            = reg_rdata;
    ack_edge        = ctl_edge + 1;
    access_ack_time = $realtime;
    clock_write     = reg_we && reg_addr == ADDR_CLOCK_CTRL;
    @(posedge ctl_clk);
    access_outstanding = 1'b0;
    #(0.25 * ctl_period_ns);
    reg_req = 1'b0;

    // An access that meets a compute reset counts from that reset's end, with
    // three ctl_clk cycles for the control side to see the end.
    later_start = compute_exit_time > access_start_time ? compute_exit_time : access_start_time;
    if (compute_exit_time > access_start_time - 4.0 * ctl_period_ns) begin
      if ($realtime - later_start > (ACK_LIMIT + 4) * ctl_period_ns)
        fail($sformatf("reg_ack %0.1f ns after the compute reset ended", $realtime - later_start));
    end else if (ack_edge - access_start_edge > ACK_LIMIT) begin
      fail($sformatf("reg_ack %0d ctl_clk cycles after the start, limit %0d",
                     ack_edge - access_start_edge, ACK_LIMIT));
    end

    if (clock_write) begin
      override_write = 1'b0;
      if (compute_exit_time < access_start_time && !compute_in_reset)
        override_set(reg_wdata[0]);
    end
  endtask

  task automatic ctl_align();
    @(posedge ctl_clk);
    #(0.25 * ctl_period_ns);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    ctl_align();
    reg_issue(1'b0, address, '0);
    reg_wait(data);
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    ctl_align();
    reg_issue(1'b1, address, data);
    reg_wait(ignored);
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] want, string what);
    logic [31:0] got;
    reg_read(address, got);
    if (got !== want)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, got, want));
  endtask

  // A read of CLOCK_CTRL that gives 0 or 1 sets the known value
  task automatic clock_ctrl_read(output logic [31:0] value, input string what);
    reg_read(ADDR_CLOCK_CTRL, value);
    if ($isunknown(value) || value[31:1] != 0) begin
      fail($sformatf("%s: CLOCK_CTRL reads %h", what, value));
      override_known = 1'b0;
    end else if (!override_write) begin
      override_set(value[0]);
    end
  endtask

  task automatic counters_expect(int in_count, int out_count, int sat_count, string what);
    reg_expect(ADDR_IN_COUNT, in_count, {what, ", IN_COUNT"});
    reg_expect(ADDR_OUT_COUNT, out_count, {what, ", OUT_COUNT"});
    reg_expect(ADDR_SAT_COUNT, sat_count, {what, ", SAT_COUNT"});
  endtask

  // ==========================================================================
  // Waits and resets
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

  // No output beat may follow the last one expected
  task automatic expect_quiet(string what);
    wait_cycles(QUIET_CYCLES);
    if (expect_queue.size() != 0 || send_queue.size() != 0 || source_id >= 0)
      fail($sformatf("%s: traffic still outstanding", what));
  endtask

  // Both resets start away from every clock edge
  task automatic power_on();
    #(0.4 * period_ns + 2.0 * period_ns);
    fork
      begin
        #(20 * period_ns);
        rst_n = 1'b1;
      end
      begin
        #(5 * ctl_period_ns);
        ctl_rst_n = 1'b1;
      end
    join
    while (compute_in_reset || !compute_reset_ran || control_in_reset || !control_reset_ran)
      @(posedge clk);
    wait_cycles(4);
  endtask

  // Each pulse has the minimum length of the interface. The call returns once
  // the domain is out of reset, just after the edge that ends it.
  task automatic pulse_resets(bit compute, bit control);
    int compute_before = compute_exits;
    int control_before = control_exits;
    @(posedge clk);
    #(0.9 * period_ns);
    if (compute)
      rst_n = 1'b0;
    if (control)
      ctl_rst_n = 1'b0;
    fork
      begin
        #(RESET_MIN_CLK * period_ns);
        if (compute)
          rst_n = 1'b1;
      end
      begin
        #(RESET_MIN_CTL * ctl_period_ns);
        if (control)
          ctl_rst_n = 1'b1;
      end
    join
    fork
      while (compute && compute_exits == compute_before) begin
        @(posedge clk);
        #(0.1 * period_ns);
      end
      while (control && control_exits == control_before) begin
        @(posedge ctl_clk);
        #(0.1 * period_ns);
      end
    join
  endtask

  // ==========================================================================
  // Gate windows
  // ==========================================================================
  // A window starts a quarter period after a clk edge and holds the next
  // count edges of clk. It waits four ctl_clk cycles first, so that the
  // register port gate has closed after the last access.
  localparam int PORT_SETTLE_CYCLES = 16;

  longint window_gates [GATES];
  longint window_ctl_edges;

  task automatic window_run(int count);
    wait_cycles(PORT_SETTLE_CYCLES);
    @(posedge clk);
    #(0.25 * period_ns);
    for (int gate = 0; gate < GATES; gate++)
      window_gates[gate] = gate_count[gate];
    window_ctl_edges = ctl_edge;
    wait_cycles(count);
    #(0.25 * period_ns);
    for (int gate = 0; gate < GATES; gate++)
      window_gates[gate] = gate_count[gate] - window_gates[gate];
    window_ctl_edges = ctl_edge - window_ctl_edges;
  endtask

  // Expected edges in the window: every edge or none
  typedef enum int { GATE_OPEN, GATE_CLOSED } gate_state_t;

  task automatic window_expect(int count, gate_state_t covered, gate_state_t port,
                               gate_state_t units, string what);
    gate_state_t want;
    longint full;
    window_run(count);
    for (int gate = 0; gate < GATES; gate++) begin
      want = gate < COVERED ? covered : (gate == GATE_PORT ? port : units);
      full = gate == GATE_PORT ? window_ctl_edges : longint'(count);
      if (want == GATE_OPEN && window_gates[gate] != full)
        fail($sformatf("%s: %s gate passed %0d of %0d edges, expected all", what, gate_name(gate),
                       window_gates[gate], full));
      if (want == GATE_CLOSED && window_gates[gate] != 0)
        fail($sformatf("%s: %s gate passed %0d of %0d edges, expected none", what, gate_name(gate),
                       window_gates[gate], full));
    end
    $display("[%s] %s: %0d clk cycles, covered gates %0d to %0d edges, register port %0d, units %0d to %0d",
             test_name, what, count, min_edges(0, COVERED), max_edges(0, COVERED), window_gates[GATE_PORT],
             min_edges(GATE_UNIT, GATES), max_edges(GATE_UNIT, GATES));
  endtask

  function automatic longint min_edges(int first, int last);
    longint value = window_gates[first];
    for (int gate = first; gate < last; gate++)
      if (window_gates[gate] < value)
        value = window_gates[gate];
    return value;
  endfunction

  function automatic longint max_edges(int first, int last);
    longint value = window_gates[first];
    for (int gate = first; gate < last; gate++)
      if (window_gates[gate] > value)
        value = window_gates[gate];
    return value;
  endfunction

  // ==========================================================================
  // Run: register access
  // ==========================================================================
  function automatic bit listed(logic [7:0] address);
    return address inside {ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_CONFIG, ADDR_IN_COUNT,
                           ADDR_OUT_COUNT, ADDR_SAT_COUNT, ADDR_CLOCK_CTRL};
  endfunction

  task automatic run_clock_ctrl_access();
    logic [31:0] value;
    power_on();
    reg_expect(ADDR_CLOCK_CTRL, 32'h0, "CLOCK_CTRL after reset");

    // CG_DISABLE and the unlisted bits
    reg_write(ADDR_CLOCK_CTRL, 32'h1);
    reg_expect(ADDR_CLOCK_CTRL, 32'h1, "CLOCK_CTRL after writing 1");
    reg_write(ADDR_CLOCK_CTRL, 32'h0);
    reg_expect(ADDR_CLOCK_CTRL, 32'h0, "CLOCK_CTRL after writing 0");
    reg_write(ADDR_CLOCK_CTRL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CLOCK_CTRL, 32'h1, "CLOCK_CTRL after writing FFFFFFFF");
    reg_write(ADDR_CLOCK_CTRL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CLOCK_CTRL, 32'h0, "CLOCK_CTRL after writing FFFFFFFE");
    reg_write(ADDR_CLOCK_CTRL, 32'h8000_0001);
    reg_expect(ADDR_CLOCK_CTRL, 32'h1, "CLOCK_CTRL after writing 80000001");

    // CTRL writes with CLOCK_CTRL at 1, then at 0
    reg_write(ADDR_CTRL, 32'h1);
    reg_expect(ADDR_CLOCK_CTRL, 32'h1, "CLOCK_CTRL 1 after CTRL is written 1");
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after its write with CLOCK_CTRL at 1");
    reg_write(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_CLOCK_CTRL, 32'h1, "CLOCK_CTRL 1 after CTRL is written 0");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CLOCK_CTRL, 32'h1, "CLOCK_CTRL 1 after CTRL is written FFFFFFFE");
    reg_write(ADDR_CLOCK_CTRL, 32'h0);
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CLOCK_CTRL, 32'h0, "CLOCK_CTRL 0 after CTRL is written FFFFFFFF");
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after its write with CLOCK_CTRL at 0");

    // CLOCK_CTRL writes with DISPATCH_EN at 1, then at 0
    reg_write(ADDR_CLOCK_CTRL, 32'h1);
    reg_expect(ADDR_CTRL, 32'h1, "CTRL 1 after CLOCK_CTRL is written 1");
    reg_write(ADDR_CLOCK_CTRL, 32'h0);
    reg_expect(ADDR_CTRL, 32'h1, "CTRL 1 after CLOCK_CTRL is written 0");
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_CLOCK_CTRL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL 0 after CLOCK_CTRL is written FFFFFFFF");
    reg_write(ADDR_CLOCK_CTRL, 32'h0);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL 0 after CLOCK_CTRL is written 0");

    // Bit 1 of CLOCK_CTRL is not CLEAR_COUNTERS
    reg_write(ADDR_CTRL, 32'h1);
    sink_ready = 1'b1;
    send(DIRECTED_SET * SET_SIZE + CASE_SATURATED);
    wait_delivered(1, 2 * LATENCY_LIMIT, "subcarrier before the counter check");
    expect_quiet("after the subcarrier");
    reg_write(ADDR_CLOCK_CTRL, 32'hFFFF_FFFF);
    counters_expect(1, 1, saturated_words(CASE_SATURATED), "after CLOCK_CTRL is written FFFFFFFF");
    reg_write(ADDR_CLOCK_CTRL, 32'h0000_0002);
    counters_expect(1, 1, saturated_words(CASE_SATURATED), "after CLOCK_CTRL is written 2");
    reg_expect(ADDR_CLOCK_CTRL, 32'h0, "CLOCK_CTRL after writing 2");
    reg_expect(ADDR_ID, ID_VALUE, "ID after the CLOCK_CTRL writes");
    reg_read(ADDR_CONFIG, value);
    if ($isunknown(value) || value != LANES)
      fail($sformatf("CONFIG reads %h, expected %0d units", value, LANES));
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after the CLOCK_CTRL writes");

    // Every other address neither reaches nor aliases CLOCK_CTRL
    for (int address = 0; address < 256; address++)
      if (!listed(8'(address)))
        reg_write(8'(address), 32'hFFFF_FFFF);
    reg_expect(ADDR_CLOCK_CTRL, 32'h0, "CLOCK_CTRL after writes to every unlisted address");
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after writes to every unlisted address");
    reg_write(ADDR_CLOCK_CTRL, 32'h1);
    for (int address = 0; address < 256; address++)
      if (!listed(8'(address)))
        reg_expect(8'(address), 32'h0, "unlisted address with CLOCK_CTRL at 1");
    reg_expect(ADDR_CLOCK_CTRL, 32'h1, "CLOCK_CTRL at the end");
    counters_expect(1, 1, saturated_words(CASE_SATURATED), "at the end");
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================
  // The access starts at the first ctl_clk edge after the reset ends, as
  // the port allows.
  task automatic first_access_expect(logic [7:0] address, logic [31:0] want, string what);
    logic [31:0] value;
    reg_issue(1'b0, address, '0);
    reg_wait(value);
    if (value !== want)
      fail($sformatf("%s: register %h read in the first cycle reads %h, expected %h", what, address,
                     value, want));
    if (address == ADDR_CLOCK_CTRL && !$isunknown(value) && value[31:1] == 0)
      override_set(value[0]);
  endtask

  // A control reset in each ctl_clk cycle of a write of 1. reg_req stays
  // high, so the write is performed once more after the reset if its first
  // attempt was lost, and CLOCK_CTRL must read 1 in every case.
  task automatic control_reset_in_write(int offset, ref int acknowledged_first, ref int repeated);
    logic [31:0] value;
    bit acknowledged = 1'b0;
    int control_before;
    reg_write(ADDR_CLOCK_CTRL, 32'h0);
    ctl_align();
    reg_issue(1'b1, ADDR_CLOCK_CTRL, 32'h1);
    control_before = control_exits;
    fork
      begin
        repeat (offset) @(posedge ctl_clk);
        #(0.5 * ctl_period_ns);
        ctl_rst_n = 1'b0;
        #(RESET_MIN_CTL * ctl_period_ns);
        ctl_rst_n = 1'b1;
      end
      begin
        // Acknowledge before the reset, or else the end of the reset
        forever begin
          @(posedge ctl_clk);
          #(0.7 * ctl_period_ns);
          if (reg_ack === 1'b1 && ctl_rst_n === 1'b1 && !control_in_reset) begin
            acknowledged = 1'b1;
            break;
          end
          if (control_exits != control_before)
            break;
        end
        if (acknowledged) begin
          @(posedge ctl_clk);
          access_outstanding = 1'b0;
          #(0.25 * ctl_period_ns);
          reg_req = 1'b0;
        end
      end
    join

    // reg_req still high at the end of the reset is a new access
    if (acknowledged)
      acknowledged_first++;
    else
      repeated++;
    if (!acknowledged) begin
      access_start_edge = ctl_edge;
      access_start_time = $realtime;
      reg_wait(value);
    end
    override_write = 1'b0;
    override_known = 1'b0;
    clock_ctrl_read(value, $sformatf("control reset %0d ctl_clk cycles into a write", offset));
    if (value !== 32'h1)
      fail($sformatf("control reset %0d ctl_clk cycles into a write of 1: CLOCK_CTRL reads %h",
                     offset, value));
  endtask

  // A compute reset in each clk cycle of a write of 1. The write is performed
  // before the reset, which clears it, or waits until the reset ends.
  // Either way the gates must follow the value read afterwards.
  task automatic compute_reset_in_write(int offset, ref int cleared, ref int kept);
    logic [31:0] value;
    bit early_ack;
    realtime reset_start = 0.0;
    reg_write(ADDR_CLOCK_CTRL, 32'h0);
    ctl_align();
    reg_issue(1'b1, ADDR_CLOCK_CTRL, 32'h1);
    fork
      begin
        @(posedge clk);
        repeat (offset) @(posedge clk);
        #(0.9 * period_ns);
        reset_start = $realtime;
        rst_n = 1'b0;
        #(RESET_MIN_CLK * period_ns);
        rst_n = 1'b1;
      end
      reg_wait(value);
    join
    early_ack = access_ack_time < reset_start;
    while (compute_in_reset || rst_n !== 1'b1)
      @(posedge clk);
    wait_cycles(4);
    clock_ctrl_read(value, $sformatf("compute reset %0d clk cycles into a write", offset));
    if (early_ack && value !== 32'h0)
      fail($sformatf("write acknowledged before the compute reset at %0d cycles, CLOCK_CTRL reads %h",
                     offset, value));
    if (value === 32'h0)
      cleared++;
    else if (value === 32'h1)
      kept++;
    window_expect(64, value === 32'h1 ? GATE_OPEN : GATE_CLOSED, GATE_CLOSED, GATE_CLOSED,
                  $sformatf("after a compute reset %0d clk cycles into a write", offset));
  endtask

  task automatic run_clock_ctrl_reset();
    logic [31:0] value;
    int cleared = 0;
    int kept = 0;
    int acknowledged_first = 0;
    int repeated = 0;
    power_on();
    reg_write(ADDR_CTRL, 32'h1);
    sink_ready = 1'b1;
    reg_write(ADDR_CLOCK_CTRL, 32'h1);
    reg_expect(ADDR_CLOCK_CTRL, 32'h1, "CLOCK_CTRL before the resets");

    // ctl_rst_n alone leaves it, and the gates stay open through it
    pulse_resets(1'b0, 1'b1);
    first_access_expect(ADDR_CLOCK_CTRL, 32'h1, "ctl_rst_n alone");
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after ctl_rst_n alone");
    window_expect(WINDOW_CYCLES, GATE_OPEN, GATE_CLOSED, GATE_CLOSED, "after ctl_rst_n alone");

    // rst_n alone clears it, and the gates close in idle
    pulse_resets(1'b1, 1'b0);
    first_access_expect(ADDR_CLOCK_CTRL, 32'h0, "rst_n alone");
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after rst_n alone");
    window_expect(WINDOW_CYCLES, GATE_CLOSED, GATE_CLOSED, GATE_CLOSED, "after rst_n alone");

    // Both together
    reg_write(ADDR_CLOCK_CTRL, 32'h1);
    reg_expect(ADDR_CLOCK_CTRL, 32'h1, "CLOCK_CTRL before both resets");
    pulse_resets(1'b1, 1'b1);
    first_access_expect(ADDR_CLOCK_CTRL, 32'h0, "both resets");

    // A write in the first cycle after rst_n, then one raised in the reset
    reg_write(ADDR_CLOCK_CTRL, 32'h1);
    pulse_resets(1'b1, 1'b0);
    reg_issue(1'b1, ADDR_CLOCK_CTRL, 32'h1);
    reg_wait(value);
    reg_expect(ADDR_CLOCK_CTRL, 32'h1, "CLOCK_CTRL written in the first cycle after rst_n");
    fork
      pulse_resets(1'b1, 1'b0);
      begin
        wait (compute_in_reset);
        ctl_align();
        reg_issue(1'b1, ADDR_CLOCK_CTRL, 32'h1);
        reg_wait(value);
      end
    join
    clock_ctrl_read(value, "CLOCK_CTRL written while rst_n was low");
    if (value !== 32'h1)
      fail($sformatf("CLOCK_CTRL written while rst_n was low reads %h", value));
    window_expect(WINDOW_CYCLES, GATE_OPEN, GATE_CLOSED, GATE_CLOSED, "after the write in reset");

    // Mid-traffic: ctl_rst_n keeps CG_DISABLE and the stream
    reg_write(ADDR_CTRL, 32'h1);
    send(DIRECTED_SET * SET_SIZE + CASE_PLAIN);
    send(DIRECTED_SET * SET_SIZE + CASE_OTHER);
    send(DIRECTED_SET * SET_SIZE + CASE_SATURATED);
    wait_cycles(300);
    pulse_resets(1'b0, 1'b1);
    first_access_expect(ADDR_CLOCK_CTRL, 32'h1, "ctl_rst_n in traffic");
    wait_delivered(3, 4 * LATENCY_LIMIT, "traffic through ctl_rst_n");
    expect_quiet("after the traffic through ctl_rst_n");

    // Mid-traffic: rst_n clears it, and traffic after it runs with the gates
    send(DIRECTED_SET * SET_SIZE + CASE_PLAIN);
    send(DIRECTED_SET * SET_SIZE + CASE_OTHER);
    wait_cycles(250);
    pulse_resets(1'b1, 1'b0);
    first_access_expect(ADDR_CLOCK_CTRL, 32'h0, "rst_n in traffic");
    reg_write(ADDR_CTRL, 32'h1);
    send(DIRECTED_SET * SET_SIZE + CASE_SATURATED);
    wait_delivered(out_total + 1, 2 * LATENCY_LIMIT, "subcarrier after rst_n in traffic");
    expect_quiet("after rst_n in traffic");
    counters_expect(1, 1, saturated_words(CASE_SATURATED), "after rst_n in traffic");

    // Each ctl_clk cycle of a write, for both resets
    for (int offset = 0; offset <= ACK_LIMIT; offset++)
      control_reset_in_write(offset, acknowledged_first, repeated);
    $display("[%s] control reset in a write of 1: acknowledged before it in %0d cases, after it in %0d",
             test_name, acknowledged_first, repeated);
    if (acknowledged_first == 0 || repeated == 0)
      fail("the control reset sweep never met one of the two outcomes");
    for (int offset = 0; offset <= 4 * ACK_LIMIT; offset++)
      compute_reset_in_write(offset, cleared, kept);
    $display("[%s] compute reset in a write of 1: cleared in %0d cases, kept in %0d", test_name,
             cleared, kept);
    if (cleared == 0 || kept == 0)
      fail("the compute reset sweep never met one of the two outcomes");
  endtask

  // ==========================================================================
  // Run: workload with the override
  // ==========================================================================
  // One subcarrier alone gives the latency, then a back-to-back batch gives
  // the interval as the sign-off bench defines it. The port timing of each
  // phase is kept relative to its first input beat.
  localparam int PHASES        = 3;
  localparam int PHASE_INPUTS  = 3 * (1 + BATCH_COUNT);
  localparam int PHASE_OUTPUTS = 6 * (1 + BATCH_COUNT);

  longint phase_latency  [PHASES];
  real    phase_interval [PHASES];
  longint phase_inputs   [PHASES][PHASE_INPUTS];
  longint phase_outputs  [PHASES][PHASE_OUTPUTS];

  bit toggling     = 1'b0;
  bit toggler_done = 1'b1;

  task automatic workload_phase(int phase, bit toggle, string label);
    longint origin;
    int sat_total = 0;
    input_edges.delete();
    output_edges.delete();
    done_edges.delete();
    reg_write(ADDR_CTRL, 32'h1);
    sink_ready = 1'b1;

    send(WORKLOAD_SET * SET_SIZE + 0);
    sat_total += saturated_words(WORKLOAD_SET * SET_SIZE + 0);
    wait_delivered(out_total + 1, 2 * LATENCY_LIMIT, {label, ", isolated subcarrier"});
    phase_latency[phase] = last_latency;
    wait_cycles(50);

    // Writes of CLOCK_CTRL all through the batch, for the toggled phase
    toggling     = toggle;
    toggler_done = !toggle;
    fork
      if (toggle) begin
        while (toggling) begin
          reg_write(ADDR_CLOCK_CTRL, 32'h1);
          wait_cycles(TOGGLE_CYCLES);
          reg_write(ADDR_CLOCK_CTRL, 32'h0);
          wait_cycles(TOGGLE_CYCLES / 3);
        end
        toggler_done = 1'b1;
      end
    join_none
    for (int index = 0; index < BATCH_COUNT; index++) begin
      send(WORKLOAD_SET * SET_SIZE + index);
      sat_total += saturated_words(WORKLOAD_SET * SET_SIZE + index);
    end
    wait_delivered(out_total + BATCH_COUNT, 200 * BATCH_COUNT, {label, ", batch"});
    toggling = 1'b0;
    wait (toggler_done);
    expect_quiet({label, ", after the batch"});

    phase_interval[phase] = 0.0;
    if (done_edges.size() == 1 + BATCH_COUNT && input_edges.size() == PHASE_INPUTS &&
        output_edges.size() == PHASE_OUTPUTS) begin
      phase_interval[phase] = real'(done_edges[BATCH_COUNT] - done_edges[LANES]) /
                              real'(BATCH_COUNT - LANES);
      origin = input_edges[0];
      for (int beat = 0; beat < PHASE_INPUTS; beat++)
        phase_inputs[phase][beat] = input_edges[beat] - origin;
      for (int beat = 0; beat < PHASE_OUTPUTS; beat++)
        phase_outputs[phase][beat] = output_edges[beat] - origin;
    end else begin
      fail($sformatf("%s: %0d subcarriers, %0d input and %0d output beats, expected %0d, %0d and %0d",
                     label, done_edges.size(), input_edges.size(), output_edges.size(),
                     1 + BATCH_COUNT, PHASE_INPUTS, PHASE_OUTPUTS));
    end
    $display("[%s] %s: latency_cycles %0d, cycles_per_subcarrier %0.1f over %0d subcarriers",
             test_name, label, phase_latency[phase], phase_interval[phase], BATCH_COUNT);
    if (phase_latency[phase] > LATENCY_LIMIT)
      fail($sformatf("%s: latency %0d cycles over %0d", label, phase_latency[phase], LATENCY_LIMIT));
    if (phase_interval[phase] > INTERVAL_LIMIT)
      fail($sformatf("%s: %0.1f cycles per subcarrier over %0.1f", label, phase_interval[phase],
                     INTERVAL_LIMIT));
    counters_expect(1 + BATCH_COUNT, 1 + BATCH_COUNT, sat_total, label);
    reg_expect(ADDR_STATUS, 32'h0, {label, ", STATUS"});
  endtask

  // Phase 0 runs with CG_DISABLE at 0 and is the reference
  task automatic phase_compare(int phase, string label);
    if (phase_latency[phase] != phase_latency[0])
      fail($sformatf("%s: latency %0d cycles, %0d with CG_DISABLE at 0", label, phase_latency[phase],
                     phase_latency[0]));
    if (phase_interval[phase] != phase_interval[0])
      fail($sformatf("%s: %0.2f cycles per subcarrier, %0.2f with CG_DISABLE at 0", label,
                     phase_interval[phase], phase_interval[0]));
    for (int beat = 0; beat < PHASE_INPUTS; beat++)
      if (phase_inputs[phase][beat] != phase_inputs[0][beat]) begin
        fail($sformatf("%s: input beat %0d taken at cycle %0d, at %0d with CG_DISABLE at 0", label,
                       beat, phase_inputs[phase][beat], phase_inputs[0][beat]));
        break;
      end
    for (int beat = 0; beat < PHASE_OUTPUTS; beat++)
      if (phase_outputs[phase][beat] != phase_outputs[0][beat]) begin
        fail($sformatf("%s: output beat %0d taken at cycle %0d, at %0d with CG_DISABLE at 0", label,
                       beat, phase_outputs[phase][beat], phase_outputs[0][beat]));
        break;
      end
    $display("[%s] %s: %0d input and %0d output beats compared with the phase at CG_DISABLE 0",
             test_name, label, PHASE_INPUTS, PHASE_OUTPUTS);
  endtask

  task automatic run_override_workload();
    logic [31:0] value;
    power_on();
    reg_expect(ADDR_CLOCK_CTRL, 32'h0, "CLOCK_CTRL after reset");
    workload_phase(0, 1'b0, "CG_DISABLE 0");

    // Each phase starts from a compute reset, so that all three start alike
    pulse_resets(1'b1, 1'b0);
    reg_write(ADDR_CLOCK_CTRL, 32'h1);
    reg_expect(ADDR_CLOCK_CTRL, 32'h1, "CLOCK_CTRL before the phase at 1");
    workload_phase(1, 1'b0, "CG_DISABLE 1");
    reg_expect(ADDR_CLOCK_CTRL, 32'h1, "CLOCK_CTRL after the phase at 1");
    phase_compare(1, "CG_DISABLE 1");

    pulse_resets(1'b1, 1'b0);
    workload_phase(2, 1'b1, "CG_DISABLE toggled");
    clock_ctrl_read(value, "CLOCK_CTRL after the toggled phase");
    phase_compare(2, "CG_DISABLE toggled");
  endtask

  // ==========================================================================
  // Run: gates in idle
  // ==========================================================================
  task automatic scan_enable(bit value);
    @(posedge clk);
    #(0.25 * period_ns);
    scan_en = value;
  endtask

  task automatic run_override_idle();
    logic [31:0] value;
    longint opened_at;
    longint closed_at;
    realtime issued;
    power_on();
    reg_write(ADDR_CTRL, 32'h1);
    sink_ready = 1'b1;
    no_output_expected = 1'b1;

    // CG_DISABLE at 0: every gate closes in idle
    wait_cycles(QUIET_CYCLES);
    window_expect(WINDOW_CYCLES, GATE_CLOSED, GATE_CLOSED, GATE_CLOSED, "idle with CG_DISABLE 0");

    // Write 1, performed in cycle N: the register file gate passes the edge
    // that ends cycle N for the access, and every other covered gate first
    // passes the edge that ends cycle N+1 (Katabatic-QRD multi-permutation
    // QR block, section 9)
    arm_first_edges();
    reg_write(ADDR_CLOCK_CTRL, 32'h1);
    wait_cycles(QUIET_CYCLES);
    opened_at = edge_index(gate_first[GATE_REGISTER]);
    for (int gate = 0; gate < COVERED; gate++)
      if (gate != GATE_REGISTER && edge_index(gate_first[gate]) != opened_at + 1)
        fail($sformatf("%s gate first passed edge %0d, the write took effect at edge %0d",
                       gate_name(gate), edge_index(gate_first[gate]), opened_at));
    for (int gate = GATE_UNIT; gate < GATES; gate++)
      if (gate_first[gate] >= 0.0)
        fail($sformatf("%s gate passed an edge after CG_DISABLE was written 1", gate_name(gate)));
    $display("[%s] CG_DISABLE written 1 at clk edge %0d", test_name, opened_at);
    window_expect(WINDOW_CYCLES, GATE_OPEN, GATE_CLOSED, GATE_CLOSED, "idle with CG_DISABLE 1");
    reg_expect(ADDR_CLOCK_CTRL, 32'h1, "CLOCK_CTRL in idle");
    window_expect(WINDOW_CYCLES, GATE_OPEN, GATE_CLOSED, GATE_CLOSED, "idle after a read of CLOCK_CTRL");

    // Write 0, performed in cycle M: every covered gate passes edges up to the
    // one that ends cycle M, the register file gate for the access, and none
    // after it
    issued = $realtime;
    reg_write(ADDR_CLOCK_CTRL, 32'h0);
    wait_cycles(QUIET_CYCLES);
    closed_at = edge_index(gate_last[GATE_REGISTER]);
    if (gate_last[GATE_REGISTER] < issued || gate_last[GATE_REGISTER] > access_ack_time)
      fail($sformatf("register file gate last passed edge %0d, outside the access", closed_at));
    for (int gate = 0; gate < COVERED; gate++)
      if (edge_index(gate_last[gate]) != closed_at)
        fail($sformatf("%s gate last passed edge %0d, the write took effect at edge %0d",
                       gate_name(gate), edge_index(gate_last[gate]), closed_at));
    $display("[%s] CG_DISABLE written 0 at clk edge %0d, last covered edges %0d to %0d", test_name,
             closed_at, last_edge_min(), last_edge_max());
    window_expect(WINDOW_CYCLES, GATE_CLOSED, GATE_CLOSED, GATE_CLOSED, "idle after CG_DISABLE 0");

    // scan_en opens every gate, with CG_DISABLE at 0 and at 1
    scan_enable(1'b1);
    window_expect(SCAN_CYCLES, GATE_OPEN, GATE_OPEN, GATE_OPEN, "scan_en with CG_DISABLE 0");
    scan_enable(1'b0);
    window_expect(WINDOW_CYCLES, GATE_CLOSED, GATE_CLOSED, GATE_CLOSED, "after scan_en with CG_DISABLE 0");
    reg_write(ADDR_CLOCK_CTRL, 32'h1);
    scan_enable(1'b1);
    window_expect(SCAN_CYCLES, GATE_OPEN, GATE_OPEN, GATE_OPEN, "scan_en with CG_DISABLE 1");
    scan_enable(1'b0);
    window_expect(WINDOW_CYCLES, GATE_OPEN, GATE_CLOSED, GATE_CLOSED, "after scan_en with CG_DISABLE 1");

    // One subcarrier with the override, then idle again
    no_output_expected = 1'b0;
    send(DIRECTED_SET * SET_SIZE + CASE_PLAIN);
    wait_delivered(1, 2 * LATENCY_LIMIT, "subcarrier with CG_DISABLE 1");
    expect_quiet("after the subcarrier");
    window_expect(WINDOW_CYCLES, GATE_OPEN, GATE_CLOSED, GATE_CLOSED, "idle after the subcarrier");
    reg_write(ADDR_CLOCK_CTRL, 32'h0);
    window_expect(WINDOW_CYCLES, GATE_CLOSED, GATE_CLOSED, GATE_CLOSED, "idle at the end");
    counters_expect(1, 1, saturated_words(CASE_PLAIN), "at the end");
    clock_ctrl_read(value, "CLOCK_CTRL at the end");
    if (value !== 32'h0)
      fail($sformatf("CLOCK_CTRL reads %h at the end", value));
  endtask

  function automatic longint last_edge_min();
    longint value = edge_index(gate_last[0]);
    for (int gate = 1; gate < COVERED; gate++)
      if (edge_index(gate_last[gate]) < value)
        value = edge_index(gate_last[gate]);
    return value;
  endfunction

  function automatic longint last_edge_max();
    longint value = edge_index(gate_last[0]);
    for (int gate = 1; gate < COVERED; gate++)
      if (edge_index(gate_last[gate]) > value)
        value = edge_index(gate_last[gate]);
    return value;
  endfunction

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================
  initial begin : run_sequence
    real limit_us;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "clock_ctrl_access";
    load_cases();

    case (test_name)
      "clock_ctrl_access": limit_us = 40.0;
      "clock_ctrl_reset":  limit_us = 60.0;
      "override_workload": limit_us = 60.0;
      "override_idle":     limit_us = 30.0;
      default:             limit_us = 1.0;
    endcase
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run not finished after %0.1f us", limit_us));
        finish_run();
      end
    join_none

    case (test_name)
      "clock_ctrl_access": run_clock_ctrl_access();
      "clock_ctrl_reset":  run_clock_ctrl_reset();
      "override_workload": run_override_workload();
      "override_idle":     run_override_idle();
      default:             fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
