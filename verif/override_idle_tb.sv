// ============================================================================
// override_idle_tb.sv  Idle power run with CG_DISABLE at 1
// ============================================================================

`timescale 1ns / 1ps

// The module takes the name of the sign-off bench, so that the activity
// window recorder and the power scope of the idle power check apply to it
// unchanged. It is never compiled together with that bench.
module katabatic_qrd_tb;

  // ==========================================================================
  // Register map and limits
  // ==========================================================================
  localparam logic [7:0] ADDR_CTRL       = 8'h04;
  localparam logic [7:0] ADDR_STATUS     = 8'h08;
  localparam logic [7:0] ADDR_CONFIG     = 8'h0C;
  localparam logic [7:0] ADDR_IN_COUNT   = 8'h10;
  localparam logic [7:0] ADDR_OUT_COUNT  = 8'h14;
  localparam logic [7:0] ADDR_CLOCK_CTRL = 8'h1C;

  localparam int ACK_LIMIT     = 12;
  localparam int SETTLE_CYCLES = 100;
  localparam int IDLE_CYCLES   = 3000;
  localparam int MAX_ERRORS    = 20;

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
  // Failures and the end of a run
  // ==========================================================================
  string test_name = "override_idle";
  int    errors    = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR [%s] %0.3f ns: %s", test_name, $realtime, message);
    if (errors == MAX_ERRORS)
      finish_run();
  endtask

  task automatic finish_run();
    $display("[%s] %0d errors, %0.1f ns", test_name, errors, $realtime);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d bench errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Compute side
  // ==========================================================================
  // The bench takes the compute domain out of reset at the second
  // consecutive high sample of rst_n. It releases the pin once and holds it
  // high, so this is the edge after the first high sample, as the
  // Katabatic-QRD interface, section 5, gives it.
  int rst_high_run   = 0;
  bit compute_active = 1'b0;
  bit sink_ready     = 1'b0;

  initial begin : compute_side
    forever begin
      @(posedge clk);
      rst_high_run = rst_n === 1'b1 ? rst_high_run + 1 : 0;
      if (rst_high_run == 2)
        compute_active = 1'b1;

      #(0.25 * period_ns);
      det_ready = sink_ready;

      #(0.5 * period_ns);
      if (compute_active) begin
        if ($isunknown(ch_ready) || $isunknown(det_valid))
          fail($sformatf("ch_ready %b or det_valid %b unknown", ch_ready, det_valid));
        if (det_valid === 1'b1)
          fail("det_valid high with no subcarrier sent");
      end
    end
  end

  // ==========================================================================
  // Control side and the register port monitor
  // ==========================================================================
  longint ctl_edge           = 0;
  int     ctl_high_run       = 0;
  bit     control_active     = 1'b0;
  bit     access_outstanding = 1'b0;
  bit     ack_last_sample    = 1'b0;

  initial begin : control_side
    forever begin
      @(posedge ctl_clk);
      ctl_edge++;
      ctl_high_run = ctl_rst_n === 1'b1 ? ctl_high_run + 1 : 0;
      if (ctl_high_run == 2)
        control_active = 1'b1;

      #(0.7 * ctl_period_ns);
      if (control_active) begin
        if ($isunknown(reg_ack))
          fail("reg_ack unknown");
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
  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    longint start_edge;
    @(posedge ctl_clk);
    #(0.25 * ctl_period_ns);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = wdata;
    access_outstanding = 1'b1;
    start_edge = ctl_edge + 1;
    forever begin
      #(0.5 * ctl_period_ns);
      if (reg_ack === 1'b1)
        break;
      if (ctl_edge + 1 - start_edge > ACK_LIMIT) begin
        fail($sformatf("no reg_ack within %0d ctl_clk cycles (%s address %h)", ACK_LIMIT,
                       write ? "write" : "read", address));
        rdata = 'x;
        access_outstanding = 1'b0;
        reg_req = 1'b0;
        return;
      end
      @(posedge ctl_clk);
      #(0.25 * ctl_period_ns);
    end
    rdata = reg_rdata;
    access_outstanding = 1'b0;
    @(posedge ctl_clk);
    #(0.25 * ctl_period_ns);
    reg_req = 1'b0;
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] want, string what);
    logic [31:0] got;
    reg_read(address, got);
    if (got !== want)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, got, want));
  endtask

  // ==========================================================================
  // Run: idle power with every covered gate held open
  // ==========================================================================
  // The sequence is that of the sign-off bench's idle run, with CLOCK_CTRL
  // written and read back ahead of the STATUS read. That read stays the last
  // access, so the port pins hold the same values through both windows.
  task automatic run_override_idle();
    logic [31:0] value;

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
    while (!compute_active || !control_active)
      @(posedge clk);

    reg_read(ADDR_CONFIG, value);
    if ($isunknown(value) || value[31:4] != 0 || value[3:0] < 5 || value[3:0] > 8)
      fail($sformatf("CONFIG reads %h, expected NUM_UNITS from 5 to 8", value));
    reg_write(ADDR_CTRL, 32'h1);

    // CG_DISABLE at 1 (Katabatic-QRD interface, section 4.2)
    reg_write(ADDR_CLOCK_CTRL, 32'h1);
    reg_read(ADDR_CLOCK_CTRL, value);
    if (value !== 32'h1)
      fail($sformatf("CLOCK_CTRL reads %h after a write of 1", value));
    $display("FIGURE clock_ctrl_readback %0d", value);

    reg_expect(ADDR_STATUS, 32'h0, "idle STATUS");
    sink_ready = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("FIGURE idle_end_ns %0.1f", $realtime);

    if (ch_ready !== 1'b1)
      fail("ch_ready low in an idle block");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after idling");
    reg_expect(ADDR_IN_COUNT, 32'h0, "IN_COUNT after idling");
    reg_expect(ADDR_OUT_COUNT, 32'h0, "OUT_COUNT after idling");
    reg_expect(ADDR_CLOCK_CTRL, 32'h1, "CLOCK_CTRL after idling");
  endtask

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================
  // The power rules pass +test=idle, which is the only run defined here.
  initial begin : run_sequence
    string requested;
    if ($value$plusargs("test=%s", requested) && requested != "idle") begin
      fail($sformatf("unknown run %s, only idle is defined", requested));
      finish_run();
    end
    fork
      begin
        #(20.0 * 1000.0);
        fail("watchdog: run not finished after 20.0 us");
        finish_run();
      end
    join_none
    run_override_idle();
    finish_run();
  end

endmodule
