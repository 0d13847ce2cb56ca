// ============================================================================
// scan_shift_tb.sv  Shift of known patterns through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS    = 12;
  localparam int CYCLES    = 1400;
  localparam int ALTERNATE = 64;
  localparam int WALK      = 48;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Both clocks take the same tester edge, as in the shift mode constraints.
  // clk_delay_ns and ctl_delay_ns skew them against each other, within the
  // half period that the lockup latch covers.
  real  period_ns    = 10.0;
  real  clk_delay    = 0.0;
  real  ctl_delay    = 0.0;
  logic tester_clock = 1'b0;
  logic clk          = 1'b0;
  logic ctl_clk      = 1'b0;

  initial begin
    if (!$value$plusargs("clk_delay_ns=%f", clk_delay))
      clk_delay = 0.0;
    if (!$value$plusargs("ctl_delay_ns=%f", ctl_delay))
      ctl_delay = 0.0;
    if (clk_delay < 0.0 || ctl_delay < 0.0 || clk_delay >= period_ns / 2.0 || ctl_delay >= period_ns / 2.0)
      $fatal(1, "clock delays must lie in [0, %0.1f) ns", period_ns / 2.0);
  end

  always @(tester_clock) begin
    clk     <= #(clk_delay) tester_clock;
    ctl_clk <= #(ctl_delay) tester_clock;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;
  logic         ch_ready;
  logic         det_valid;
  logic [255:0] det_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  katabatic_qrd dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .ctl_clk   (ctl_clk),
    .ctl_rst_n (1'b1),
    .ch_valid  (1'b0),
    .ch_ready  (ch_ready),
    .ch_data   (128'b0),
    .det_valid (det_valid),
    .det_ready (1'b0),
    .det_data  (det_data),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (8'b0),
    .reg_wdata (32'b0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // Each chain gets alternating bits, a walking one, a walking zero, its own
  // number and then a pseudo-random tail that differs between chains, so a
  // swapped or shortened chain cannot match.
  logic pattern [CHAINS][CYCLES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hACE1 ^ (16'(chain) * 16'h3B5);
      for (int k = 0; k < CYCLES; k++) begin
        int offset;
        if (k < ALTERNATE) begin
          pattern[chain][k] = ~k[0];
        end else if (k < ALTERNATE + WALK) begin
          offset = k - ALTERNATE;
          pattern[chain][k] = (offset == WALK / 2);
        end else if (k < ALTERNATE + 2 * WALK) begin
          offset = k - ALTERNATE - WALK;
          pattern[chain][k] = (offset != WALK / 2);
        end else if (k < ALTERNATE + 2 * WALK + 8) begin
          offset = k - ALTERNATE - 2 * WALK;
          pattern[chain][k] = chain[offset % 4] ^ (offset >= 4);
        end else begin
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
          pattern[chain][k] = lfsr[0];
        end
      end
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================
  // scan_in changes and scan_out is sampled at the falling tester edge, so
  // sample k follows rising edge k. A chain of L flops shows bit k - L + 1
  // there.
  logic sample [CHAINS][CYCLES];

  initial begin
    #(period_ns / 2.0);
    for (int k = 0; k < CYCLES; k++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][k];
      #(period_ns / 2.0);
      tester_clock = 1'b1;
      #(period_ns / 2.0);
      tester_clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++)
        sample[chain][k] = scan_out[chain];
    end
    judge();
    $finish;
  end

  // ==========================================================================
  // Judgement
  // ==========================================================================
  // The length is the shortest delay at which every later sample equals the
  // pattern, with one polarity per chain. From an unknown start no sample
  // before it may be known.
  function automatic int mismatches_at(int chain, int delay, logic inverted);
    int count;
    count = 0;
    for (int k = delay; k < CYCLES; k++)
      if (sample[chain][k] !== (pattern[chain][k - delay] ^ inverted))
        count++;
    return count;
  endfunction

  task automatic judge();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      int inverted;
      int checked;
      int mismatches;
      int early;
      delay      = -1;
      inverted   = -1;
      checked    = 0;
      mismatches = 0;
      early      = 0;
      for (int candidate = 0; candidate < CYCLES / 2 && delay < 0; candidate++)
        for (int polarity = 0; polarity < 2 && delay < 0; polarity++)
          if (mismatches_at(chain, candidate, polarity[0]) == 0) begin
            delay    = candidate;
            inverted = polarity;
          end
      if (delay >= 0) begin
        checked = CYCLES - delay;
        for (int k = 0; k < delay; k++)
          if (!$isunknown(sample[chain][k]))
            early++;
      end else begin
        // No delay fits: the first known sample gives the nearest guess.
        for (int k = 0; k < CYCLES && delay < 0; k++)
          if (!$isunknown(sample[chain][k])) begin
            delay    = k;
            inverted = (sample[chain][k] !== pattern[chain][0]);
          end
        if (delay >= 0) begin
          checked    = CYCLES - delay;
          mismatches = mismatches_at(chain, delay, inverted[0]);
        end else begin
          mismatches = CYCLES;
        end
        failed++;
      end
      if (early != 0)
        failed++;
      $display("SCANCHAIN %0d length %0d inverted %0d checked %0d mismatches %0d early %0d",
               chain, delay < 0 ? -1 : delay + 1, inverted, checked, mismatches, early);
    end
    $display("SCANSHIFT DONE");
    if (failed != 0)
      $error("%0d of %0d chains failed the shift", failed, CHAINS);
  endtask

endmodule
