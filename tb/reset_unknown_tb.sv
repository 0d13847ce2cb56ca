// ============================================================================
// reset_unknown_tb.sv  Control outputs known after minimum resets from X
// ============================================================================

`timescale 1ns / 1ps

module reset_unknown_tb;

  localparam int RESET_MIN_CLK = 16;
  localparam int RESET_MIN_CTL = 4;
  localparam int UNKNOWN_CLK   = 8;
  localparam int QUIET_CLK     = 500;
  localparam int READY_CLK     = 16;

  localparam logic [7:0]  ADDR_ID  = 8'h00;
  localparam logic [31:0] ID_VALUE = 32'h4B51_5244;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Both clocks run from time zero, ctl_clk at a phase where no two edges meet.
  real  period_ns     = 1.0;
  real  ctl_period_ns = 4.0;
  real  ctl_phase_ns  = 1.3;
  logic clk           = 1'b0;
  logic ctl_clk       = 1'b0;

  initial begin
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
  // Every input but the clocks and the mode pin starts unknown.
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

  // ==========================================================================
  // Reset sequence
  // ==========================================================================
  // ctl_offset_ns places the start of the ctl_rst_n pulse against that of
  // rst_n. Both pulses have exactly their minimum length.
  real rst_start   = -1.0;
  real rst_end     = -1.0;
  real ctl_start   = -1.0;
  real ctl_end     = -1.0;
  real ctl_offset  = 0.0;
  bit  reading     = 1'b0;
  bit  start_unknown;
  int  errors      = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("[%0.1f ns] FAIL %s", $realtime, message);
  endtask

  initial begin : sequence_run
    real base;
    if (!$value$plusargs("ctl_offset_ns=%f", ctl_offset))
      ctl_offset = 0.0;

    #(UNKNOWN_CLK * period_ns + 0.4);
    start_unknown = $isunknown({ch_ready, det_valid, reg_ack});
    ch_valid  = 1'b0;
    ch_data   = '0;
    det_ready = 1'b0;
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    scan_in   = '0;
    base = $realtime + (ctl_offset < 0.0 ? -ctl_offset : 0.0);

    fork
      begin
        #(base - $realtime);
        rst_n     = 1'b0;
        rst_start = $realtime;
        #(RESET_MIN_CLK * period_ns);
        rst_n   = 1'b1;
        rst_end = $realtime;
      end
      begin
        #(base + ctl_offset - $realtime);
        ctl_rst_n = 1'b0;
        ctl_start = $realtime;
        #(RESET_MIN_CTL * ctl_period_ns);
        ctl_rst_n = 1'b1;
        ctl_end   = $realtime;
      end
    join
    $display("rst_n low %0.1f to %0.1f ns, ctl_rst_n low %0.1f to %0.1f ns",
             rst_start, rst_end, ctl_start, ctl_end);

    repeat (QUIET_CLK) @(posedge clk);
    read_id();
    repeat (20) @(posedge clk);

    // A run whose outputs were known before any reset did not start from X.
    if (!start_unknown)
      fail("control outputs known before reset, so the start state was not unknown");

    $display("RESETX errors %0d", errors);
    if (errors != 0)
      $error("%0d unknown or wrong control outputs after reset", errors);
    else
      $display("RESETX PASS");
    $finish;
  end

  // One read once the quiet window is over shows that the port answers.
  task automatic read_id();
    int waited;
    @(posedge ctl_clk);
    #(0.25 * ctl_period_ns);
    reading  = 1'b1;
    reg_addr = ADDR_ID;
    reg_we   = 1'b0;
    reg_req  = 1'b1;
    waited   = 0;
    do begin
      @(posedge ctl_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 20);
    if (reg_ack !== 1'b1)
      fail("no acknowledge of the ID read");
    else if (reg_rdata !== ID_VALUE)
      fail($sformatf("ID reads %h", reg_rdata));
    #(0.25 * ctl_period_ns);
    reg_req = 1'b0;
    @(posedge ctl_clk);
    #(0.25 * ctl_period_ns);
    reading = 1'b0;
  endtask

  // ==========================================================================
  // Compute outputs
  // ==========================================================================
  // Sampled half a cycle after each edge. From the third edge after rst_n
  // falls both outputs are low, and once the reset has ended they stay
  // known, det_valid low and ch_ready high from READY_CLK cycles on.
  int clk_edges_in_reset;
  int clk_edges_after;

  initial begin
    clk_edges_in_reset = 0;
    clk_edges_after    = 0;
    forever begin
      @(negedge clk);
      if (rst_start >= 0.0 && rst_end < 0.0) begin
        clk_edges_in_reset++;
        if (clk_edges_in_reset >= 3 && (ch_ready !== 1'b0 || det_valid !== 1'b0))
          fail($sformatf("in compute reset ch_ready %b det_valid %b", ch_ready, det_valid));
      end else if (rst_end >= 0.0) begin
        clk_edges_after++;
        if ($isunknown({ch_ready, det_valid}))
          fail($sformatf("after compute reset ch_ready %b det_valid %b", ch_ready, det_valid));
        else if (det_valid !== 1'b0)
          fail("det_valid high in an empty block");
        else if (clk_edges_after >= READY_CLK && ch_ready !== 1'b1)
          fail("ch_ready low in an empty block");
      end
    end
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  int ctl_edges_in_reset;

  initial begin
    ctl_edges_in_reset = 0;
    forever begin
      @(negedge ctl_clk);
      if (ctl_start >= 0.0 && ctl_end < 0.0) begin
        ctl_edges_in_reset++;
        if (ctl_edges_in_reset >= 3 && reg_ack !== 1'b0)
          fail($sformatf("in control reset reg_ack %b", reg_ack));
      end else if (ctl_end >= 0.0) begin
        if ($isunknown(reg_ack))
          fail($sformatf("after control reset reg_ack %b", reg_ack));
        else if (!reading && reg_ack !== 1'b0)
          fail("reg_ack high with no request");
      end
    end
  end

endmodule
