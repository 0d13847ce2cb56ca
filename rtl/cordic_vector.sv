// ============================================================================
// cordic_vector.sv  Vectoring datapath of one unit
// ============================================================================

module cordic_vector
  import qrd_pkg::*;
(
  input  logic                            clk,
  input  logic                            load,
  input  logic                      [3:0] shift,
  input  logic signed [DATAPATH_BITS-1:0] x_operand,
  input  logic signed [DATAPATH_BITS-1:0] y_operand,
  output logic signed [DATAPATH_BITS-1:0] x,
  output logic                            direction
);

  logic signed [DATAPATH_BITS-1:0] y;
  logic signed [DATAPATH_BITS-1:0] x_shifted;
  logic signed [DATAPATH_BITS-1:0] y_shifted;
  logic signed [DATAPATH_BITS-1:0] x_step;
  logic signed [DATAPATH_BITS-1:0] y_step;

  // Step direction, set for s(i) = +1
  assign direction = y[DATAPATH_BITS-1];

  // Micro-rotation step
  assign x_shifted = x >>> shift;
  assign y_shifted = y >>> shift;
  assign x_step    = direction ? x - y_shifted : x + y_shifted;
  assign y_step    = direction ? y + x_shifted : y - x_shifted;

  always_ff @(posedge clk) begin
    x <= load ? x_operand : x_step;
    y <= load ? y_operand : y_step;
  end

endmodule
