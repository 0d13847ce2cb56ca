// ============================================================================
// reset_sync.sv  Active-low reset pin to synchronous reset
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  logic reset_n_sync;

  sync_2ff u_sync (
    .clk      (clk),
    .async_in (reset_n_in),
    .sync_out (reset_n_sync)
  );

  assign reset = ~reset_n_sync;

endmodule
