// ============================================================================
// fakeram7_64x256_stand_in.sv  Bank SRAM macro with free read data
// ============================================================================

// The read data is left undriven, and the proof script makes it free in
// every step.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

endmodule
