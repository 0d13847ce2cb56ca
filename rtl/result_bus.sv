// ============================================================================
// result_bus.sv  Round-robin arbiter and registered bank-write bus
// ============================================================================

module result_bus
  import qrd_pkg::*;
#(
  parameter int NUM_UNITS = 6
) (
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      scan_en,
  input  logic                                      clock_gate_disable,

  input  logic       [NUM_UNITS-1:0]                unit_request,
  input  word_kind_t [NUM_UNITS-1:0]                unit_kind,
  input  logic       [NUM_UNITS-1:0][WORD_BITS-1:0] unit_result,
  input  logic       [NUM_UNITS-1:0]                unit_saturated,
  input  logic       [NUM_UNITS-1:0][SLOT_BITS-1:0] unit_slot,
  output logic       [NUM_UNITS-1:0]                unit_grant,

  output logic                                      write_valid,
  output word_kind_t                                write_kind,
  output logic       [SLOT_BITS-1:0]                write_slot,
  output logic       [WORD_BITS-1:0]                write_data,
  output logic                                      write_saturated
);

  logic [NUM_UNITS-1:1] priority_mask;
  logic [NUM_UNITS-1:0] eligible;
  logic [NUM_UNITS-1:0] ahead;
  logic [NUM_UNITS-1:0] candidates;
  logic [NUM_UNITS-1:0] next_grant;
  logic [NUM_UNITS-1:1] above_grant;
  logic                 any_grant;
  logic                 awake;
  logic                 gated_clk;

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  assign awake = rst | (|unit_request) | (|unit_grant) | write_valid | clock_gate_disable;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (awake),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Arbiter
  // ==========================================================================
  // The grant is registered, so the bus multiplexer selects straight from
  // flip-flops. A unit granted in this cycle may present its next word in the
  // next one, so it takes no part in this cycle's arbitration.
  assign eligible    = unit_request & ~unit_grant;
  assign ahead       = eligible & {priority_mask, 1'b0};
  assign candidates  = (|ahead) ? ahead : eligible;
  assign next_grant  = candidates & (~candidates + NUM_UNITS'(1));
  assign any_grant   = |unit_grant;

  // Units above the new grant go first next time
  always_comb begin
    for (int u = 1; u < NUM_UNITS; u++) begin
      above_grant[u] = |(next_grant & NUM_UNITS'((1 << u) - 1));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      unit_grant    <= '0;
      priority_mask <= '0;
    end else begin
      unit_grant <= next_grant;
      if (|eligible) begin
        priority_mask <= above_grant;
      end
    end
  end

  // ==========================================================================
  // Bus multiplexer
  // ==========================================================================
  word_kind_t           bus_kind;
  logic [SLOT_BITS-1:0] bus_slot;
  logic [WORD_BITS-1:0] bus_data;
  logic                 bus_saturated;

  always_comb begin
    bus_kind      = '0;
    bus_slot      = '0;
    bus_data      = '0;
    bus_saturated = 1'b0;
    for (int u = 0; u < NUM_UNITS; u++) begin
      bus_kind      = bus_kind      | (unit_kind[u]   & {$bits(word_kind_t){unit_grant[u]}});
      bus_slot      = bus_slot      | (unit_slot[u]   & {SLOT_BITS{unit_grant[u]}});
      bus_data      = bus_data      | (unit_result[u] & {WORD_BITS{unit_grant[u]}});
      bus_saturated = bus_saturated | (unit_saturated[u] & unit_grant[u]);
    end
  end

  // ==========================================================================
  // Bank-write register
  // ==========================================================================
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= any_grant;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (any_grant) begin
      write_kind      <= bus_kind;
      write_slot      <= bus_slot;
      write_data      <= bus_data;
      write_saturated <= bus_saturated;
    end
  end

endmodule
