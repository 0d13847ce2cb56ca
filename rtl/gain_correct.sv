// ============================================================================
// gain_correct.sv  Constant gain multiply with round half up
// ============================================================================

module gain_correct
  import qrd_pkg::*;
(
  input  logic signed [DATAPATH_BITS-1:0] value,
  output logic signed [DATAPATH_BITS-1:0] result
);

  localparam int PRODUCT_BITS = 34;

  localparam logic signed [PRODUCT_BITS-1:0] GAIN     = 34'sd39797;
  localparam logic signed [PRODUCT_BITS-1:0] ROUNDING = 34'sd32768;

  logic signed [PRODUCT_BITS-1:0] product;

  // The product is exact in 34 bits, so the shift is the only rounding
  assign product = value * GAIN + ROUNDING;
  assign result  = DATAPATH_BITS'(product >>> 16);

endmodule
