// ============================================================================
// proof_clock.v  Free-running clock of the unit proofs
// ============================================================================

// One clk edge in every solver step, so that each cycle is two steps.
module proof_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
