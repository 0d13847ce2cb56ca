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
    operation_t    entry;
    unit_control_t control;
    unit_control_t control_next;
    logic          operate_next;

    assign kind = control.result_kind;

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
    always_comb begin
      entry = '0;
      if (operation_next < 5'(OPERATIONS)) begin
        entry = OPERATION_TABLE[operation_next];
      end
    end

    assign operate_next = phase_next == PHASE_OPERATE;

    always_comb begin
      control_next.clock_enable  = phase_next != PHASE_IDLE;
      control_next.load_matrix   = phase_next == PHASE_MATRIX;
      control_next.load          = operate_next && step_next == LOAD_STEP;
      control_next.rotate        = operate_next && step_next != LOAD_STEP && step_next != WRITE_BACK_STEP;
      control_next.shift         = step_next - 4'd1;
      control_next.write_back    = operate_next && step_next == WRITE_BACK_STEP;
      control_next.move          = phase_next == PHASE_MOVE;
      control_next.move_position = MOVE_POSITION[factor_next];
      control_next.kind          = entry.kind;
      control_next.position      = entry.position;
      control_next.upper_row     = entry.upper_row;
      control_next.lower_row     = entry.lower_row;
      control_next.word          = entry.word;
      control_next.result_kind   = kind_next;
    end

    // ========================================================================
    // State registers
    // ========================================================================
    always_ff @(posedge clk) begin
      if (rst) begin
        phase     <= PHASE_IDLE;
        operation <= 5'd0;
        step      <= LOAD_STEP;
        factor    <= 2'd0;
        control   <= '0;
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
