// ============================================================================
// op_sequencer.sv  Step counters and control words of all units
// ============================================================================

module op_sequencer
  import qrd_pkg::*;
#(
  parameter int NUM_UNITS = 6
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          clock_gate_disable,
  input  logic          [NUM_UNITS-1:0] unit_start,
  output logic          [NUM_UNITS-1:0] unit_idle,
  output logic          [NUM_UNITS-1:0] unit_request,
  output word_kind_t    [NUM_UNITS-1:0] unit_kind,
  input  logic          [NUM_UNITS-1:0] unit_grant,
  output unit_control_t [NUM_UNITS-1:0] unit_control
);

  typedef enum logic [2:0] {
    PHASE_IDLE    = 3'd0,
    PHASE_MATRIX  = 3'd1,
    PHASE_OPERATE = 3'd2,
    PHASE_REQUEST = 3'd3,
    PHASE_MOVE    = 3'd4
  } phase_t;

  localparam logic [3:0] LOAD_STEP       = 4'd0;
  localparam logic [3:0] WRITE_BACK_STEP = 4'd15;

  // ==========================================================================
  // Control word of a state
  // ==========================================================================
  function automatic unit_control_t control_word(phase_t     phase,
                                                 logic [4:0] operation,
                                                 logic [3:0] step,
                                                 logic [1:0] factor,
                                                 word_kind_t kind);
    operation_t    entry;
    logic          operate;
    unit_control_t value;

    entry = '0;
    if (operation < 5'(OPERATIONS)) begin
      entry = OPERATION_TABLE[operation];
    end

    operate             = phase == PHASE_OPERATE;
    value.clock_enable  = phase != PHASE_IDLE;
    value.load_matrix   = phase == PHASE_MATRIX;
    value.load          = operate && step == LOAD_STEP;
    value.rotate        = operate && step != LOAD_STEP && step != WRITE_BACK_STEP;
    value.shift         = step - 4'd1;
    value.write_back    = operate && step == WRITE_BACK_STEP;
    value.move          = phase == PHASE_MOVE;
    value.move_position = MOVE_POSITION[factor];
    value.kind          = entry.kind;
    value.position      = entry.position;
    value.upper_row     = entry.upper_row;
    value.lower_row     = entry.lower_row;
    value.word          = entry.word;
    value.result_kind   = kind;
    return value;
  endfunction

  // The reset word is the one that an idle lane computes for itself, so a
  // lane whose clock stops after reset holds the same word as one that runs.
  localparam unit_control_t RESET_CONTROL = control_word(PHASE_IDLE, 5'd0, LOAD_STEP, 2'd0, KIND_R0);

  for (genvar u = 0; u < NUM_UNITS; u++) begin : g_unit

    phase_t        phase;
    phase_t        phase_next;
    logic [4:0]    operation;
    logic [4:0]    operation_next;
    logic [3:0]    step;
    logic [3:0]    step_next;
    logic [1:0]    factor;
    logic [1:0]    factor_next;
    word_kind_t    kind;
    word_kind_t    kind_next;
    unit_control_t control;
    unit_control_t control_next;
    logic          awake;
    logic          gated_clk;

    assign kind = control.result_kind;

    // ========================================================================
    // Clock gate
    // ========================================================================
    // An idle lane holds its state and its control word until it is started
    assign awake = rst | unit_start[u] | (phase != PHASE_IDLE) | clock_gate_disable;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (awake),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // ========================================================================
    // Step counter
    // ========================================================================
    always_comb begin
      phase_next     = phase;
      operation_next = operation;
      step_next      = step;
      factor_next    = factor;
      kind_next      = kind;

      case (phase)
        PHASE_IDLE: begin
          if (unit_start[u]) begin
            phase_next = PHASE_MATRIX;
          end
        end

        PHASE_MATRIX: begin
          phase_next     = PHASE_OPERATE;
          operation_next = 5'd0;
          step_next      = LOAD_STEP;
          factor_next    = 2'd0;
          kind_next      = KIND_R0;
        end

        PHASE_OPERATE: begin
          if (step != WRITE_BACK_STEP) begin
            step_next = step + 4'd1;
          end else if (operation == FACTOR_LAST_OPERATION[factor]) begin
            phase_next = PHASE_REQUEST;
            kind_next  = word_kind_t'(factor);
          end else begin
            operation_next = operation + 5'd1;
            step_next      = LOAD_STEP;
          end
        end

        PHASE_REQUEST: begin
          if (unit_grant[u]) begin
            case (kind)
              KIND_R0: kind_next = KIND_D0;
              KIND_R3: kind_next = KIND_D1;
              KIND_D1: phase_next = PHASE_IDLE;
              default: begin
                phase_next  = PHASE_MOVE;
                factor_next = factor + 2'd1;
              end
            endcase
          end
        end

        PHASE_MOVE: begin
          phase_next     = PHASE_OPERATE;
          operation_next = operation + 5'd1;
          step_next      = LOAD_STEP;
        end

        default: begin
          phase_next = PHASE_IDLE;
        end
      endcase
    end

    // ========================================================================
    // Control word for the next cycle
    // ========================================================================
    assign control_next = control_word(phase_next, operation_next, step_next, factor_next, kind_next);

    // ========================================================================
    // State registers
    // ========================================================================
    always_ff @(posedge gated_clk) begin
      if (rst) begin
        phase     <= PHASE_IDLE;
        operation <= 5'd0;
        step      <= LOAD_STEP;
        factor    <= 2'd0;
        control   <= RESET_CONTROL;
      end else begin
        phase     <= phase_next;
        operation <= operation_next;
        step      <= step_next;
        factor    <= factor_next;
        control   <= control_next;
      end
    end

    assign unit_idle[u]    = phase == PHASE_IDLE;
    assign unit_request[u] = phase == PHASE_REQUEST;
    assign unit_kind[u]    = kind;
    assign unit_control[u] = control;

  end

endmodule
