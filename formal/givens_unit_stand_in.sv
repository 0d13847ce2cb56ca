// ============================================================================
// givens_unit_stand_in.sv  Givens unit with free outputs for proofs
// ============================================================================

// The outputs are left undriven, and the proof script makes them free in
// every step. A harness that compares two copies assumes them equal.
module givens_unit
  import qrd_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  unit_control_t          control,
  input  logic [MATRIX_BITS-1:0] load_data,
  output logic [WORD_BITS-1:0]   result_word,
  output logic                   result_saturated
);

endmodule
