// ============================================================================
// reset_idle_tb.sv  Compute reset with every clock gate closed
// ============================================================================

`timescale 1ns / 1ps

module reset_idle_tb;

  localparam int RESET_MIN_CLK = 16;
  localparam int RESET_MIN_CTL = 4;
  localparam int UNKNOWN_CLK   = 8;
  localparam int SETTLE_CLK    = 40;
  localparam int IDLE_CYCLES   = 1000;
  localparam int OUTPUT_LIMIT  = 1280;
  localparam int MAX_FLOPS     = 16384;
  localparam int MAX_LISTED    = 20;
  localparam int SET_SIZE      = 1024;
  localparam int CASE_INDEX    = 8;

  localparam logic [7:0] ADDR_CTRL      = 8'h04;
  localparam logic [7:0] ADDR_IN_COUNT  = 8'h10;
  localparam logic [7:0] ADDR_OUT_COUNT = 8'h14;
  localparam logic [7:0] ADDR_SAT_COUNT = 8'h18;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real  period_ns     = 1.0;
  real  ctl_period_ns = 4.0;
  real  ctl_phase_ns  = 1.3;
  logic clk           = 1'b0;
  logic ctl_clk       = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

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
  // Every input but the clocks and the mode pin starts unknown
  logic         rst_n     = 1'bx;
  logic         ctl_rst_n = 1'bx;
  logic         ch_valid  = 1'bx;
  logic [127:0] ch_data   = 'x;
  logic         det_ready = 1'bx;
  logic         reg_req   = 1'bx;
  logic         reg_we    = 1'bx;
  logic [7:0]   reg_addr  = 'x;
  logic [31:0]  reg_wdata = 'x;
  logic         scan_en   = 1'b0;
  logic [11:0]  scan_in   = 'x;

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

  flop_probe probe ();

  // ==========================================================================
  // Case files and failures
  // ==========================================================================
  logic [127:0] case_in  [0:3*SET_SIZE-1];
  logic [255:0] case_out [0:6*SET_SIZE-1];
  logic [15:0]  case_sat [0:SET_SIZE];
  int           errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= MAX_LISTED)
      $display("[%0.1f ns] FAIL %s", $realtime, message);
  endtask

  function automatic int saturated_words(int index);
    logic [15:0] mask = case_sat[index + 1];
    return int'(mask[0]) + int'(mask[1]) + int'(mask[2]) + int'(mask[3]);
  endfunction

  // ==========================================================================
  // Port tasks
  // ==========================================================================
  // Inputs change a quarter period after an edge, outputs are sampled at
  // three quarters.
  task automatic send_subcarrier(int index);
    for (int beat = 0; beat < 3; beat++) begin
      @(posedge clk);
      #(0.25 * period_ns);
      ch_valid = 1'b1;
      ch_data  = case_in[3*index + beat];
      #(0.5 * period_ns);
      while (ch_ready !== 1'b1) begin
        @(posedge clk);
        #(0.75 * period_ns);
      end
    end
    @(posedge clk);
    #(0.25 * period_ns);
    ch_valid = 1'b0;
    ch_data  = '0;
  endtask

  task automatic receive_subcarrier(int index);
    int beat = 0;
    int waited = 0;
    while (beat < 6 && waited < OUTPUT_LIMIT) begin
      @(posedge clk);
      #(0.75 * period_ns);
      waited++;
      if (det_valid === 1'b1) begin
        if (det_data !== case_out[6*index + beat])
          fail($sformatf("output beat %0d of case %0d: %h", beat, index, det_data));
        beat++;
      end
    end
    if (beat < 6)
      fail($sformatf("%0d of 6 output beats within %0d cycles", beat, OUTPUT_LIMIT));
  endtask

  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] rdata);
    int waited = 0;
    @(posedge ctl_clk);
    #(0.25 * ctl_period_ns);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    do begin
      @(posedge ctl_clk);
      #(0.7 * ctl_period_ns);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 40);
    rdata = reg_rdata;
    if (reg_ack !== 1'b1)
      fail($sformatf("no acknowledge of the access to %h", address));
    @(posedge ctl_clk);
    #(0.25 * ctl_period_ns);
    reg_req = 1'b0;
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] want);
    logic [31:0] value;
    reg_access(1'b0, address, '0, value);
    if (value !== want)
      fail($sformatf("register %h reads %h, expected %h", address, value, want));
  endtask

  // Resets start away from every clock edge
  task automatic pulse_resets(bit control);
    @(posedge clk);
    #(0.9 * period_ns);
    rst_n = 1'b0;
    if (control)
      ctl_rst_n = 1'b0;
    fork
      begin
        #(RESET_MIN_CLK * period_ns);
        rst_n = 1'b1;
      end
      begin
        #(RESET_MIN_CTL * ctl_period_ns);
        if (control)
          ctl_rst_n = 1'b1;
      end
    join
    repeat (SETTLE_CLK) @(posedge clk);
    #(0.5 * period_ns);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  logic [MAX_FLOPS-1:0] first_snapshot;
  logic [MAX_FLOPS-1:0] second_snapshot;

  initial begin : sequence_run
    logic [31:0] ignored;
    int known;
    int mismatches;

    $readmemh("tests/cases/directed_in.hex", case_in);
    $readmemh("tests/cases/directed_out.hex", case_out);
    $readmemh("tests/cases/directed_sat.hex", case_sat);
    if ($isunknown(case_sat[0]) || int'(case_sat[0]) <= CASE_INDEX || probe.COUNT <= 0 ||
        probe.COUNT > MAX_FLOPS) begin
      $display("RESETIDLE unusable inputs: %0d cases, %0d flops", case_sat[0], probe.COUNT);
      $error("inputs");
      $finish;
    end

    // First reset from an unknown state, both resets at minimum length
    #(UNKNOWN_CLK * period_ns + 0.4);
    ch_valid  = 1'b0;
    ch_data   = '0;
    det_ready = 1'b1;
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    scan_in   = '0;
    pulse_resets(1'b1);
    first_snapshot = MAX_FLOPS'(probe.values());

    // Traffic: DISPATCH_EN, one subcarrier through, counters moved
    reg_access(1'b1, ADDR_CTRL, 32'h1, ignored);
    fork
      send_subcarrier(CASE_INDEX);
      receive_subcarrier(CASE_INDEX);
    join
    reg_expect(ADDR_IN_COUNT, 32'd1);
    reg_expect(ADDR_OUT_COUNT, 32'd1);
    reg_expect(ADDR_SAT_COUNT, saturated_words(CASE_INDEX));
    reg_expect(ADDR_CTRL, 32'h1);

    // Idle until every gate is closed, then rst_n alone
    repeat (IDLE_CYCLES) @(posedge clk);
    pulse_resets(1'b0);
    second_snapshot = MAX_FLOPS'(probe.values());

    // Every flop that the first reset left known holds that value again
    known = 0;
    mismatches = 0;
    for (int index = 0; index < probe.COUNT; index++)
      if (!$isunknown(first_snapshot[index])) begin
        known++;
        if (second_snapshot[index] !== first_snapshot[index]) begin
          mismatches++;
          if (mismatches <= MAX_LISTED)
            $display("RESETIDLE differs %s: output %b after the first reset, %b after the second",
                     probe.name(index), first_snapshot[index], second_snapshot[index]);
        end
      end
    $display("RESETIDLE flops %0d compared %0d mismatches %0d", probe.COUNT, known, mismatches);
    if (known == 0)
      fail("no flop known after the first reset");
    if (mismatches != 0)
      fail($sformatf("%0d flops differ after the reset in idle", mismatches));

    // Ports after the second reset
    if (ch_ready !== 1'b1 || det_valid !== 1'b0)
      fail($sformatf("after the reset in idle ch_ready %b det_valid %b", ch_ready, det_valid));
    reg_expect(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_IN_COUNT, 32'h0);

    if (errors != 0) begin
      $display("RESETIDLE FAIL");
      $error("%0d failures of the reset in idle", errors);
    end else begin
      $display("RESETIDLE PASS");
    end
    $finish;
  end

endmodule
