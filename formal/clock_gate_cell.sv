// ============================================================================
// clock_gate_cell.sv  Behavioural clock gate cell for the unit proofs
// ============================================================================

// Latch open while CLK is low, then an AND with CLK, as the kit's cell.
module ICGx4_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
