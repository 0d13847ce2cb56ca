// ============================================================================
// dispatch.sv  Unit selection, output slots and output credit
// ============================================================================

module dispatch
  import qrd_pkg::*;
#(
  parameter int NUM_UNITS = 6
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic                                clock_gate_disable,

  input  logic                                dispatch_enable,
  input  logic                                read_available,
  output logic                                read_take,

  input  logic [NUM_UNITS-1:0]                unit_idle,
  output logic [NUM_UNITS-1:0]                unit_start,
  output logic [NUM_UNITS-1:0][SLOT_BITS-1:0] unit_slot,

  input  logic                                credit_return,
  output logic [SLOT_BITS:0]                  output_fill
);

  logic [NUM_UNITS-1:0] free_units;
  logic [NUM_UNITS-1:0] chosen;
  logic [SLOT_BITS-1:0] next_slot;
  logic [SLOT_BITS:0]   in_flight;
  logic                 credit_available;
  logic                 awake;
  logic                 gated_clk;

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  assign awake = rst | read_take | credit_return | (|unit_start) | clock_gate_disable;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (awake),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Decision
  // ==========================================================================
  // A unit started in this cycle still reports idle, so it is masked here
  assign free_units       = unit_idle & ~unit_start;
  assign chosen           = free_units & (~free_units + NUM_UNITS'(1));
  assign credit_available = ~in_flight[SLOT_BITS];
  assign read_take        = dispatch_enable & read_available & credit_available & (|free_units);

  // ==========================================================================
  // Start pulse, slot and credit
  // ==========================================================================
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      unit_start <= '0;
      next_slot  <= '0;
      in_flight  <= '0;
    end else begin
      unit_start <= read_take ? chosen : '0;
      next_slot  <= next_slot + SLOT_BITS'(read_take);
      in_flight  <= in_flight + (SLOT_BITS+1)'(read_take) - (SLOT_BITS+1)'(credit_return);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int u = 0; u < NUM_UNITS; u++) begin
      if (read_take & chosen[u]) begin
        unit_slot[u] <= next_slot;
      end
    end
  end

  assign output_fill = in_flight;

endmodule
