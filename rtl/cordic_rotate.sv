// ============================================================================
// cordic_rotate.sv  One rotation datapath of a unit
// ============================================================================

module cordic_rotate
  import qrd_pkg::*;
(
  input  logic                            clk,
  input  logic                            load,
  input  logic                      [3:0] shift,
  input  logic                            direction,
  input  logic signed [DATAPATH_BITS-1:0] a_operand,
  input  logic signed [DATAPATH_BITS-1:0] b_operand,
  output logic signed [DATAPATH_BITS-1:0] a,
  output logic signed [DATAPATH_BITS-1:0] b
);

  logic signed [DATAPATH_BITS-1:0] a_shifted;
  logic signed [DATAPATH_BITS-1:0] b_shifted;
  logic signed [DATAPATH_BITS-1:0] a_step;
  logic signed [DATAPATH_BITS-1:0] b_step;

  // Micro-rotation step
  assign a_shifted = a >>> shift;
  assign b_shifted = b >>> shift;
  assign a_step    = direction ? a - b_shifted : a + b_shifted;
  assign b_step    = direction ? b + a_shifted : b - a_shifted;

  always_ff @(posedge clk) begin
    a <= load ? a_operand : a_step;
    b <= load ? b_operand : b_step;
  end

endmodule
