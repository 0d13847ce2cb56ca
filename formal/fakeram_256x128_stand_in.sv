// ============================================================================
// fakeram_256x128_stand_in.sv  Input SRAM macro with free read data
// ============================================================================

// The read data is left undriven, and the proof script makes it free in
// every step.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

endmodule
