// ============================================================================
// scan_idle_tb.sv  Scan shift from functional idle
// ============================================================================

`timescale 1ns / 1ps

module scan_idle_tb;

  localparam int CHAINS        = 12;
  localparam int RESET_CLK     = 20;
  localparam int RESET_CTL     = 5;
  localparam int IDLE_CYCLES   = 1200;
  localparam int CHECKED_BITS  = 600;
  localparam int MAX_CYCLES    = 4096;
  localparam int ALTERNATE     = 16;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Functional clocks run until the shift starts, then stop low. Both clocks
  // then take the same tester edge at the shift period.
  real  period_ns       = 1.0;
  real  ctl_period_ns   = 4.0;
  real  ctl_phase_ns    = 1.3;
  real  shift_period_ns = 10.0;
  bit   functional      = 1'b1;
  logic clk             = 1'b0;
  logic ctl_clk         = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    while (functional) begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    #(ctl_phase_ns);
    while (functional) begin
      ctl_clk = 1'b1;
      #(ctl_period_ns / 2.0);
      ctl_clk = 1'b0;
      #(ctl_period_ns / 2.0);
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic         rst_n     = 1'b0;
  logic         ctl_rst_n = 1'b0;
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
    .ch_valid  (1'b0),
    .ch_ready  (ch_ready),
    .ch_data   (128'b0),
    .det_valid (det_valid),
    .det_ready (1'b1),
    .det_data  (det_data),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (8'b0),
    .reg_wdata (32'b0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_chain_table chains ();

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // Alternating bits, then a pseudo-random sequence seeded by the chain
  // number, so a swapped chain cannot match.
  logic pattern [CHAINS][MAX_CYCLES];
  logic sample  [CHAINS][MAX_CYCLES];
  int   cycles;
  int   errors = 0;

  task automatic make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'h5EED ^ (16'(chain + 1) * 16'h2F1);
      for (int k = 0; k < cycles; k++) begin
        if (k < ALTERNATE) begin
          pattern[chain][k] = k[0];
        end else begin
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
          pattern[chain][k] = lfsr[0];
        end
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin : sequence_run
    int longest;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (chains.length(chain) > longest)
        longest = chains.length(chain);
    cycles = longest + CHECKED_BITS;
    if (chains.COUNT != CHAINS || longest <= 0 || cycles > MAX_CYCLES) begin
      $display("SCANIDLE chain table unusable: %0d chains, longest %0d", chains.COUNT, longest);
      $error("chain table");
      $finish;
    end
    make_patterns();

    // Reset, then functional idle
    #(0.4 * period_ns + 2.0 * period_ns);
    fork
      begin
        #(RESET_CLK * period_ns);
        rst_n = 1'b1;
      end
      begin
        #(RESET_CTL * ctl_period_ns);
        ctl_rst_n = 1'b1;
      end
    join
    repeat (IDLE_CYCLES) @(posedge clk);
    #(0.25 * period_ns);
    if (ch_ready !== 1'b1 || det_valid !== 1'b0 || reg_ack !== 1'b0) begin
      $display("SCANIDLE not idle before the shift: ch_ready %b det_valid %b reg_ack %b", ch_ready,
               det_valid, reg_ack);
      errors++;
    end
    $display("SCANIDLE functional idle for %0d clk cycles, shift of %0d cycles from %0.1f ns",
             IDLE_CYCLES, cycles, $realtime);

    // Clocks stopped low, then scan_en, then the shift
    functional = 1'b0;
    #(2.0 * ctl_period_ns);
    scan_en = 1'b1;
    #(shift_period_ns / 2.0);
    for (int k = 0; k < cycles; k++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][k];
      #(shift_period_ns / 2.0);
      clk     = 1'b1;
      ctl_clk = 1'b1;
      #(shift_period_ns / 2.0);
      clk     = 1'b0;
      ctl_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++)
        sample[chain][k] = scan_out[chain];
    end
    judge();
    $finish;
  end

  // ==========================================================================
  // Judgement
  // ==========================================================================
  // After rising edge k a chain of L flops shows the bit shifted in at edge
  // k - L + 1, inverted or not as the table says.
  task automatic judge();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = chains.length(chain);
      logic inverted = chains.inverted(chain);
      int checked = 0;
      int mismatches = 0;
      int first = -1;
      for (int k = length - 1; k < cycles; k++) begin
        checked++;
        if (sample[chain][k] !== (pattern[chain][k - length + 1] ^ inverted)) begin
          mismatches++;
          if (first < 0)
            first = k - length + 1;
        end
      end
      $display("SCANIDLE chain %0d length %0d inverted %0d checked %0d mismatches %0d first %0d",
               chain, length, inverted, checked, mismatches, first);
      if (mismatches != 0 || checked < CHECKED_BITS)
        errors++;
    end
    if (errors != 0) begin
      $display("SCANIDLE FAIL");
      $error("%0d failures in the shift from functional idle", errors);
    end else begin
      $display("SCANIDLE PASS");
    end
  endtask

endmodule
