// ============================================================================
// qrd_pkg.sv  Types, formats and the operation table
// ============================================================================

package qrd_pkg;

  // ==========================================================================
  // Formats
  // ==========================================================================
  localparam int COMPONENT_BITS = 12;
  localparam int DATAPATH_BITS  = 18;
  localparam int OUTPUT_BITS    = 16;
  localparam int MATRIX_BITS    = 384;
  localparam int BEAT_BITS      = 128;
  localparam int WORD_BITS      = 256;
  localparam int SLOT_BITS      = 6;

  localparam int MATRIX_SIZE    = 4;
  localparam int STEPS          = 14;
  localparam int DIRECTION_BITS = 15;
  localparam int BANK_WORDS     = 16;

  // ==========================================================================
  // Result words
  // ==========================================================================
  typedef logic [2:0] word_kind_t;

  localparam word_kind_t KIND_R0 = 3'd0;
  localparam word_kind_t KIND_R1 = 3'd1;
  localparam word_kind_t KIND_R2 = 3'd2;
  localparam word_kind_t KIND_R3 = 3'd3;
  localparam word_kind_t KIND_D0 = 3'd4;
  localparam word_kind_t KIND_D1 = 3'd5;

  // ==========================================================================
  // Operation table
  // ==========================================================================
  localparam int OPERATIONS = 31;

  typedef enum logic {
    OP_PHASE  = 1'b0,
    OP_GIVENS = 1'b1
  } op_kind_t;

  // A phase operation on row r carries r in both row fields.
  typedef struct packed {
    op_kind_t   kind;
    logic [1:0] position;
    logic [1:0] upper_row;
    logic [1:0] lower_row;
    logic       bank;
    logic [3:0] word;
  } operation_t;

  localparam operation_t OPERATION_TABLE [OPERATIONS] = '{
    //         kind       position upper  lower  bank  word
    operation_t'{OP_PHASE,  2'd0,    2'd0,  2'd0,  1'b0, 4'd0 },
    operation_t'{OP_PHASE,  2'd0,    2'd1,  2'd1,  1'b0, 4'd1 },
    operation_t'{OP_PHASE,  2'd0,    2'd2,  2'd2,  1'b0, 4'd2 },
    operation_t'{OP_PHASE,  2'd0,    2'd3,  2'd3,  1'b0, 4'd3 },
    operation_t'{OP_GIVENS, 2'd0,    2'd2,  2'd3,  1'b0, 4'd4 },
    operation_t'{OP_GIVENS, 2'd0,    2'd1,  2'd2,  1'b0, 4'd5 },
    operation_t'{OP_GIVENS, 2'd0,    2'd0,  2'd1,  1'b0, 4'd6 },
    operation_t'{OP_PHASE,  2'd1,    2'd1,  2'd1,  1'b0, 4'd7 },
    operation_t'{OP_PHASE,  2'd1,    2'd2,  2'd2,  1'b0, 4'd8 },
    operation_t'{OP_PHASE,  2'd1,    2'd3,  2'd3,  1'b0, 4'd9 },
    operation_t'{OP_GIVENS, 2'd1,    2'd2,  2'd3,  1'b0, 4'd10},
    operation_t'{OP_GIVENS, 2'd1,    2'd1,  2'd2,  1'b0, 4'd11},
    operation_t'{OP_PHASE,  2'd2,    2'd2,  2'd2,  1'b0, 4'd12},
    operation_t'{OP_PHASE,  2'd2,    2'd3,  2'd3,  1'b0, 4'd13},
    operation_t'{OP_GIVENS, 2'd2,    2'd2,  2'd3,  1'b0, 4'd14},
    operation_t'{OP_PHASE,  2'd3,    2'd3,  2'd3,  1'b0, 4'd15},
    operation_t'{OP_PHASE,  2'd2,    2'd2,  2'd2,  1'b1, 4'd0 },
    operation_t'{OP_GIVENS, 2'd2,    2'd2,  2'd3,  1'b1, 4'd1 },
    operation_t'{OP_PHASE,  2'd3,    2'd3,  2'd3,  1'b1, 4'd2 },
    operation_t'{OP_PHASE,  2'd1,    2'd1,  2'd1,  1'b1, 4'd3 },
    operation_t'{OP_GIVENS, 2'd1,    2'd1,  2'd2,  1'b1, 4'd4 },
    operation_t'{OP_PHASE,  2'd2,    2'd2,  2'd2,  1'b1, 4'd5 },
    operation_t'{OP_GIVENS, 2'd2,    2'd2,  2'd3,  1'b1, 4'd6 },
    operation_t'{OP_PHASE,  2'd3,    2'd3,  2'd3,  1'b1, 4'd7 },
    operation_t'{OP_PHASE,  2'd0,    2'd0,  2'd0,  1'b1, 4'd8 },
    operation_t'{OP_GIVENS, 2'd0,    2'd0,  2'd1,  1'b1, 4'd9 },
    operation_t'{OP_PHASE,  2'd1,    2'd1,  2'd1,  1'b1, 4'd10},
    operation_t'{OP_GIVENS, 2'd1,    2'd1,  2'd2,  1'b1, 4'd11},
    operation_t'{OP_PHASE,  2'd2,    2'd2,  2'd2,  1'b1, 4'd12},
    operation_t'{OP_GIVENS, 2'd2,    2'd2,  2'd3,  1'b1, 4'd13},
    operation_t'{OP_PHASE,  2'd3,    2'd3,  2'd3,  1'b1, 4'd14}
  };

  // Words of a direction bank that a phase operation writes. Only a phase
  // operation pre-rotates, so the other words carry a pre-rotation bit of 0.
  function automatic logic [BANK_WORDS-1:0] phase_words();
    phase_words = '0;
    for (int i = 0; i < OPERATIONS; i++) begin
      if (OPERATION_TABLE[i].kind == OP_PHASE) begin
        phase_words[OPERATION_TABLE[i].word] = 1'b1;
      end
    end
  endfunction

  localparam logic [BANK_WORDS-1:0] PHASE_WORDS = phase_words();

  // ==========================================================================
  // Factors and column moves
  // ==========================================================================
  localparam int FACTORS = 4;

  localparam logic [4:0] FACTOR_LAST_OPERATION [FACTORS] = '{5'd15, 5'd18, 5'd23, 5'd30};

  // The move ahead of factor f takes position MOVE_POSITION[f] to position 3.
  // R0 has no move, and its entry of 3 would leave the order unchanged.
  localparam logic [1:0] MOVE_POSITION         [FACTORS] = '{2'd3,  2'd2,  2'd1,  2'd0 };

  // ==========================================================================
  // Unit control word
  // ==========================================================================
  typedef struct packed {
    logic       clock_enable;
    logic       load_matrix;
    logic       load;
    logic       rotate;
    logic [3:0] shift;
    logic       write_back;
    logic       move;
    logic [1:0] move_position;
    op_kind_t   kind;
    logic [1:0] position;
    logic [1:0] upper_row;
    logic [1:0] lower_row;
    logic [3:0] word;
    word_kind_t result_kind;
  } unit_control_t;

endpackage
