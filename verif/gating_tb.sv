// ============================================================================
// gating_tb.sv  Port behaviour after long idle periods
// ============================================================================

`timescale 1ns / 1ps

module katabatic_qrd_gating_tb;

  // ==========================================================================
  // Register map and limits
  // ==========================================================================
  localparam logic [7:0]  ADDR_ID        = 8'h00;
  localparam logic [7:0]  ADDR_CTRL      = 8'h04;
  localparam logic [7:0]  ADDR_STATUS    = 8'h08;
  localparam logic [7:0]  ADDR_CONFIG    = 8'h0C;
  localparam logic [7:0]  ADDR_IN_COUNT  = 8'h10;
  localparam logic [7:0]  ADDR_OUT_COUNT = 8'h14;
  localparam logic [7:0]  ADDR_SAT_COUNT = 8'h18;
  localparam logic [31:0] ID_VALUE       = 32'h4B51_5244;

  localparam int LATENCY_LIMIT = 640;
  localparam int ACK_LIMIT     = 12;
  localparam int RESET_MIN_CLK = 16;
  localparam int RESET_MIN_CTL = 4;

  localparam int IDLE_CYCLES   = 10000;
  localparam int SETTLE_CYCLES = 1000;
  localparam int QUIET_CYCLES  = 200;
  localparam int SET_SIZE      = 1024;
  localparam int MAX_ERRORS    = 20;

  // Directed cases: two random matrices, one with four saturated R words
  localparam int CASE_PLAIN     = 150;
  localparam int CASE_OTHER     = 157;
  localparam int CASE_SATURATED = 8;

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
  logic [127:0] case_in  [0:3*SET_SIZE-1];
  logic [255:0] case_out [0:6*SET_SIZE-1];
  logic [15:0]  case_sat [0:SET_SIZE];
  int           case_count;

  task automatic load_cases();
    $readmemh("tests/cases/directed_in.hex", case_in);
    $readmemh("tests/cases/directed_out.hex", case_out);
    $readmemh("tests/cases/directed_sat.hex", case_sat);
    case_count = int'(case_sat[0]);
    if ($isunknown(case_sat[0]) || case_count <= CASE_OTHER || case_count > SET_SIZE) begin
      $display("directed case files missing or malformed (%0d cases)", case_count);
      $display("BENCH FAIL");
      $fatal(1, "no case files");
    end
  endtask

  function automatic int saturated_words(int index);
    logic [15:0] mask = case_sat[index + 1];
    return int'(mask[0]) + int'(mask[1]) + int'(mask[2]) + int'(mask[3]);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  int unsigned random_state = 32'h1B87_3593;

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

  task automatic finish_run();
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
  int     rst_low_run        = 0;
  int     rst_high_run       = 0;
  bit     compute_in_reset   = 1'b0;
  bit     compute_reset_ran  = 1'b0;
  int     compute_exits      = 0;
  realtime compute_exit_time = -1000.0;
  int     ctl_low_run        = 0;
  int     ctl_high_run       = 0;
  bit     control_in_reset   = 1'b0;
  bit     control_reset_ran  = 1'b0;
  int     control_exits      = 0;

  // Channel source
  int     send_queue[$];
  int     source_index       = -1;
  int     source_beat        = 0;
  bit     source_hold        = 1'b0;
  bit     release_at_exit    = 1'b0;
  bit     fresh_offer        = 1'b0;
  longint source_first       = 0;
  bit     ch_transfer        = 1'b0;

  // Detector sink
  int     expect_queue[$];
  longint expect_first[$];
  int     output_beat_index  = 0;
  bit     sink_ready         = 1'b0;
  int     sink_budget        = -1;
  bit     det_transfer       = 1'b0;
  bit     det_waiting        = 1'b0;
  logic [255:0] det_held;
  logic [255:0] det_sampled;
  longint last_latency       = 0;

  // Checks switched by the runs
  bit     watch_ready        = 1'b0;
  bit     accept_first_offer = 1'b0;
  bit     no_output_expected = 1'b0;
  bit     watch_hold         = 1'b0;
  bit     det_seen           = 1'b0;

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
      end
    end else begin
      rst_low_run = 0;
      rst_high_run++;
      if (rst_high_run == 2 && compute_in_reset) begin
        compute_in_reset  = 1'b0;
        compute_exit_time = $realtime;
        compute_exits++;
        if (release_at_exit) begin
          source_hold     = 1'b0;
          release_at_exit = 1'b0;
        end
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
  task automatic send(int index);
    send_queue.push_back(index);
  endtask

  // A compute reset discards a partial subcarrier and every result in flight
  task automatic flush_streams();
    if (expect_queue.size() != 0 || source_beat != 0)
      $display("[%s] compute reset discards %0d subcarriers and %0d input beats", test_name,
               expect_queue.size(), source_beat);
    if (source_beat != 0) begin
      source_index = -1;
      source_beat  = 0;
    end
    expect_queue.delete();
    expect_first.delete();
    output_beat_index = 0;
    det_waiting = 1'b0;
  endtask

  task automatic accept_input_beat();
    if (source_index < 0) begin
      fail("ch_ transfer with no beat offered");
      return;
    end
    if (source_beat == 0)
      source_first = clk_edge;
    source_beat++;
    if (source_beat == 3) begin
      expect_queue.push_back(source_index);
      expect_first.push_back(source_first);
      in_total++;
      source_index = -1;
      source_beat  = 0;
    end
  endtask

  task automatic accept_output_beat();
    int index;
    logic [255:0] want;
    if (expect_queue.size() == 0) begin
      fail($sformatf("det_ transfer with no subcarrier outstanding, data %h", det_sampled));
      return;
    end
    if (sink_budget > 0)
      sink_budget--;
    index = expect_queue[0];
    want  = case_out[6*index + output_beat_index];
    if (det_sampled !== want)
      fail($sformatf("case %0d beat %0d: det_data %h, expected %h", index, output_beat_index,
                     det_sampled, want));
    output_beat_index++;
    if (output_beat_index == 6) begin
      void'(expect_queue.pop_front());
      last_latency = clk_edge - expect_first.pop_front();
      out_total++;
      output_beat_index = 0;
    end
  endtask

  task automatic drive_source();
    bit holding = ch_valid === 1'b1 && !ch_transfer && source_index >= 0;
    fresh_offer = 1'b0;
    if (holding)
      return;
    if (source_index < 0 && send_queue.size() > 0 && !source_hold) begin
      source_index = send_queue.pop_front();
      source_beat  = 0;
    end
    if (source_index >= 0 && !source_hold) begin
      fresh_offer = source_beat == 0;
      ch_data  = case_in[3*source_index + source_beat];
      ch_valid = 1'b1;
    end else begin
      ch_valid = 1'b0;
      ch_data  = {random_next(), random_next(), random_next(), random_next()};
    end
  endtask

  task automatic drive_sink();
    det_ready = sink_ready && sink_budget != 0;
  endtask

  // ==========================================================================
  // Compute-side process
  // ==========================================================================
  // Inputs change a quarter period after each edge and outputs are sampled
  // at three quarters.
  initial begin : compute_side
    forever begin
      @(posedge clk);
      clk_edge++;
      track_compute_reset();
      if (ch_transfer)
        accept_input_beat();
      if (det_transfer)
        accept_output_beat();

      #(0.25 * period_ns);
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
    if (!compute_reset_ran)
      return;
    if ($isunknown(ch_ready) || $isunknown(det_valid))
      fail($sformatf("ch_ready %b or det_valid %b unknown", ch_ready, det_valid));

    // Compute reset
    if (compute_in_reset && (ch_ready !== 1'b0 || det_valid !== 1'b0))
      fail($sformatf("port active in compute reset: ch_ready %b det_valid %b", ch_ready, det_valid));

    // Channel input
    if (watch_ready && ch_ready !== 1'b1)
      fail("ch_ready low in an idle cycle");
    if (accept_first_offer && fresh_offer) begin
      if (ch_ready !== 1'b1)
        fail("first beat of a subcarrier not accepted in the cycle in which it was offered");
      accept_first_offer = 1'b0;
    end

    // Detector output
    if (!compute_in_reset) begin
      if (det_waiting && (det_valid !== 1'b1 || det_data !== det_held))
        fail("det_valid fell or det_data changed before the beat was transferred");
      if (det_valid === 1'b1 && expect_queue.size() == 0)
        fail("det_valid high with no subcarrier outstanding");
      if (det_valid === 1'b1 && no_output_expected)
        fail("det_valid high while no subcarrier may have been dispatched");
      if (det_valid === 1'b1 && $isunknown(det_data))
        fail("det_data unknown while det_valid is high");
      if (watch_hold && expect_queue.size() > 0 &&
          (det_valid !== 1'b1 || det_data !== case_out[6*expect_queue[0] + output_beat_index]))
        fail($sformatf("held beat %0d lost: det_valid %b", output_beat_index, det_valid));
    end
    det_seen    = det_seen | (det_valid === 1'b1);
    det_waiting = det_valid === 1'b1 && det_ready !== 1'b1 && !compute_in_reset;
    det_held    = det_data;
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

  // The access starts at the next ctl_clk edge
  task automatic reg_issue(bit write, logic [7:0] address, logic [31:0] data);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    access_outstanding = 1'b1;
    access_start_edge  = ctl_edge + 1;
    access_start_time  = $realtime;
  endtask

  // reg_ack is sampled late in each cycle. The request falls just after the
  // edge at which the requester sees the acknowledge.
  task automatic reg_wait(output logic [31:0] data);
    longint  ack_edge;
    realtime later_start;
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
        reg_req = 1'b0;
        return;
      end
    end
    data     = reg_rdata;
    ack_edge = ctl_edge + 1;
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

  task automatic wait_det_valid(int limit, string what);
    int waited = 0;
    det_seen = 1'b0;
    while (!det_seen && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!det_seen)
      fail($sformatf("%s: no det_valid within %0d cycles", what, limit));
  endtask

  // No output beat may follow the last one expected
  task automatic expect_quiet(string what);
    wait_cycles(QUIET_CYCLES);
    if (expect_queue.size() != 0 || send_queue.size() != 0 || source_index >= 0)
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

  // Each pulse has the minimum length of the interface. The calls return once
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
  // Run: wake after idle
  // ==========================================================================
  task automatic run_wake_after_idle();
    power_on();
    reg_write(ADDR_CTRL, 32'h1);
    reg_expect(ADDR_CTRL, 32'h1, "CTRL with DISPATCH_EN");
    sink_ready = 1'b1;

    // Idle with both clocks running and the port quiet
    no_output_expected = 1'b1;
    @(posedge clk);
    watch_ready = 1'b1;
    wait_cycles(IDLE_CYCLES);

    // One subcarrier, its first beat taken in the cycle offered
    no_output_expected = 1'b0;
    watch_ready = 1'b0;
    accept_first_offer = 1'b1;
    send(CASE_PLAIN);
    wait_delivered(1, 2 * LATENCY_LIMIT, "subcarrier after idle");
    if (accept_first_offer)
      fail("the subcarrier after idle was never offered");
    $display("[%s] latency after %0d idle cycles: %0d cycles", test_name, IDLE_CYCLES, last_latency);
    if (last_latency > LATENCY_LIMIT)
      fail($sformatf("latency %0d cycles over %0d", last_latency, LATENCY_LIMIT));
    expect_quiet("after the subcarrier");
    counters_expect(1, 1, saturated_words(CASE_PLAIN), "after the subcarrier");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after the subcarrier");
  endtask

  // ==========================================================================
  // Run: register accesses after idle
  // ==========================================================================
  task automatic run_register_idle();
    logic [31:0] value;
    power_on();
    sink_ready = 1'b1;
    no_output_expected = 1'b1;
    wait_cycles(IDLE_CYCLES);

    // Each access after an idle gap
    reg_write(ADDR_CTRL, 32'h1);
    wait_cycles(QUIET_CYCLES);
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after the write");
    wait_cycles(QUIET_CYCLES);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS in idle");
    wait_cycles(QUIET_CYCLES);
    counters_expect(0, 0, 0, "counters in idle");
    wait_cycles(QUIET_CYCLES);
    reg_expect(ADDR_ID, ID_VALUE, "ID in idle");
    wait_cycles(QUIET_CYCLES);
    reg_read(ADDR_CONFIG, value);
    if ($isunknown(value) || value[31:4] != 0 || value[3:0] < 5 || value[3:0] > 8)
      fail($sformatf("CONFIG reads %h, expected NUM_UNITS from 5 to 8", value));

    // Counters moved by one subcarrier, read after idle
    no_output_expected = 1'b0;
    send(CASE_SATURATED);
    wait_delivered(1, 2 * LATENCY_LIMIT, "saturated subcarrier");
    expect_quiet("after the saturated subcarrier");
    wait_cycles(SETTLE_CYCLES);
    counters_expect(1, 1, saturated_words(CASE_SATURATED), "after the saturated subcarrier");
    wait_cycles(QUIET_CYCLES);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after the saturated subcarrier");

    // DISPATCH_EN cleared in idle holds a subcarrier in the buffer
    wait_cycles(SETTLE_CYCLES);
    reg_write(ADDR_CTRL, 32'h0);
    wait_cycles(QUIET_CYCLES);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after clearing DISPATCH_EN");
    no_output_expected = 1'b1;
    send(CASE_PLAIN);
    wait_cycles(SETTLE_CYCLES);
    if (expect_queue.size() != 1)
      fail("subcarrier not taken with DISPATCH_EN cleared");
    reg_expect(ADDR_STATUS, 32'h8000_0001, "STATUS with one subcarrier buffered");
    wait_cycles(SETTLE_CYCLES);
    counters_expect(2, 1, saturated_words(CASE_SATURATED), "with one subcarrier buffered");
    reg_expect(ADDR_STATUS, 32'h8000_0001, "STATUS with one subcarrier buffered, later");

    // DISPATCH_EN set again
    no_output_expected = 1'b0;
    reg_write(ADDR_CTRL, 32'h1);
    wait_delivered(2, 2 * LATENCY_LIMIT, "buffered subcarrier");
    expect_quiet("after the buffered subcarrier");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after the buffered subcarrier");
    reg_expect(ADDR_OUT_COUNT, 32'd2, "OUT_COUNT after the buffered subcarrier");

    // CLEAR_COUNTERS in idle
    wait_cycles(SETTLE_CYCLES);
    reg_write(ADDR_CTRL, 32'h3);
    wait_cycles(QUIET_CYCLES);
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after CLEAR_COUNTERS");
    counters_expect(0, 0, 0, "after CLEAR_COUNTERS");
  endtask

  // ==========================================================================
  // Run: output held by the detector
  // ==========================================================================
  task automatic run_output_hold();
    logic [31:0] value;
    power_on();
    reg_write(ADDR_CTRL, 32'h1);
    sink_ready = 1'b0;

    // First beat held for the whole idle length
    send(CASE_PLAIN);
    wait_det_valid(2 * LATENCY_LIMIT, "held subcarrier");
    watch_hold = 1'b1;
    wait_cycles(IDLE_CYCLES / 2);
    reg_expect(ADDR_STATUS, 32'h8001_0000, "STATUS with the output held");
    wait_cycles(IDLE_CYCLES / 2);
    watch_hold = 1'b0;
    sink_ready = 1'b1;
    wait_delivered(1, 100, "held subcarrier");
    expect_quiet("after the held subcarrier");

    // Fourth beat held, with the FIFO holding the fifth
    sink_budget = 3;
    send(CASE_OTHER);
    wait_cycles(2 * LATENCY_LIMIT);
    if (output_beat_index != 3)
      fail($sformatf("%0d beats taken before the hold, expected 3", output_beat_index));
    watch_hold = 1'b1;
    wait_cycles(SETTLE_CYCLES);
    watch_hold = 1'b0;
    sink_budget = -1;
    wait_delivered(2, 100, "subcarrier held at its fourth beat");
    expect_quiet("after the second held subcarrier");
    reg_read(ADDR_OUT_COUNT, value);
    if (value !== 32'd2)
      fail($sformatf("OUT_COUNT reads %0d after two held subcarriers", value));
  endtask

  // ==========================================================================
  // Run: resets after idle
  // ==========================================================================
  // The beat is held back until the reset ends, then offered in the first
  // clk cycle after it. The access to CTRL starts at the first ctl_clk edge
  // after the end. data is the value written, or the value a read must give.
  task automatic reset_after_idle(bit compute, bit control, int index, bit write,
                                  logic [31:0] data, string what);
    logic [31:0] value;
    source_hold = 1'b1;
    release_at_exit = compute;
    accept_first_offer = 1'b1;
    send(index);

    // The compute side must stay ready through a control reset alone
    watch_ready = !compute;
    pulse_resets(compute, control);
    if (!compute) begin
      @(posedge clk);
      source_hold = 1'b0;
    end
    watch_ready = 1'b0;

    reg_issue(write, ADDR_CTRL, write ? data : '0);
    reg_wait(value);
    if (!write && value !== data)
      fail($sformatf("%s: CTRL read in the first cycle reads %h, expected %h", what, value, data));
    wait_delivered(out_total + 1, 2 * LATENCY_LIMIT, what);
    if (accept_first_offer)
      fail($sformatf("%s: the beat was never offered", what));
  endtask

  task automatic run_reset_idle();
    power_on();
    reg_write(ADDR_CTRL, 32'h1);
    sink_ready = 1'b1;

    // State to clear: DISPATCH_EN and counters that have moved
    send(CASE_SATURATED);
    send(CASE_PLAIN);
    wait_delivered(2, 4 * LATENCY_LIMIT, "traffic before the resets");
    expect_quiet("traffic before the resets");
    no_output_expected = 1'b1;
    watch_ready = 1'b1;
    wait_cycles(IDLE_CYCLES);
    no_output_expected = 1'b0;

    // rst_n alone, then a write of DISPATCH_EN in the first cycle
    reset_after_idle(1'b1, 1'b0, CASE_OTHER, 1'b1, 32'h1, "rst_n alone");
    expect_quiet("after rst_n alone");
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after rst_n alone");
    counters_expect(1, 1, saturated_words(CASE_OTHER), "after rst_n alone");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after rst_n alone");

    // ctl_rst_n alone, then a read of CTRL in the first cycle
    watch_ready = 1'b1;
    wait_cycles(SETTLE_CYCLES);
    reset_after_idle(1'b0, 1'b1, CASE_PLAIN, 1'b0, 32'h1, "ctl_rst_n alone");
    expect_quiet("after ctl_rst_n alone");
    counters_expect(2, 2, saturated_words(CASE_OTHER) + saturated_words(CASE_PLAIN),
                    "after ctl_rst_n alone");
    reg_expect(ADDR_ID, ID_VALUE, "ID after ctl_rst_n alone");

    // Both, then a write of DISPATCH_EN in the first cycle after the later end
    watch_ready = 1'b1;
    wait_cycles(SETTLE_CYCLES);
    reset_after_idle(1'b1, 1'b1, CASE_SATURATED, 1'b1, 32'h1, "both resets");
    expect_quiet("after both resets");
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after both resets");
    counters_expect(1, 1, saturated_words(CASE_SATURATED), "after both resets");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after both resets");
  endtask

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================
  initial begin : run_sequence
    real limit_us;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "wake_after_idle";
    load_cases();

    case (test_name)
      "wake_after_idle": limit_us = 30.0;
      "register_idle":   limit_us = 40.0;
      "output_hold":     limit_us = 30.0;
      "reset_idle":      limit_us = 40.0;
      default:           limit_us = 1.0;
    endcase
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run not finished after %0.1f us", limit_us));
        finish_run();
      end
    join_none

    case (test_name)
      "wake_after_idle": run_wake_after_idle();
      "register_idle":   run_register_idle();
      "output_hold":     run_output_hold();
      "reset_idle":      run_reset_idle();
      default:           fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
