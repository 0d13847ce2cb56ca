// ============================================================================
// unit_harness.sv  One unit and its sequencer under the mutant proofs
// ============================================================================

module unit_harness
  import qrd_pkg::*;
#(
  parameter string PROOF = "column_move"
) (
  input  logic                   rst,
  input  logic                   start,
  input  logic                   grant,
  input  logic                   scan_en,
  input  logic [MATRIX_BITS-1:0] load_data
);

  typedef logic signed [DATAPATH_BITS-1:0] value_t;

  localparam logic [2:0] PHASE_IDLE    = 3'd0;
  localparam logic [2:0] PHASE_MATRIX  = 3'd1;
  localparam logic [2:0] PHASE_OPERATE = 3'd2;
  localparam logic [2:0] PHASE_REQUEST = 3'd3;
  localparam logic [2:0] PHASE_MOVE    = 3'd4;

  // ==========================================================================
  // Design
  // ==========================================================================
  // Start, grant, reset, scan enable and load data are free in every step,
  // which covers every order in which dispatch and the result bus drive them.
  logic          clk;
  logic          idle;
  logic          request;
  word_kind_t    kind;
  unit_control_t control;

  proof_clock u_clock (
    .clk (clk)
  );

  op_sequencer #(
    .NUM_UNITS (1)
  ) u_sequencer (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .unit_start   (start),
    .unit_idle    (idle),
    .unit_request (request),
    .unit_kind    (kind),
    .unit_grant   (grant),
    .unit_control (control)
  );

  givens_unit u_unit (
    .clk              (clk),
    .scan_en          (scan_en),
    .control          (control),
    .load_data        (load_data),
    .result_word      (),
    .result_saturated ()
  );

  // ==========================================================================
  // Start from reset
  // ==========================================================================
  // The proofs start at the end of a reset, with the design and the mutant in
  // one state. Later resets are free.
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_done <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_done)
      assume (rst);
  end

  // ==========================================================================
  // Sequencer state and control word
  // ==========================================================================
  logic [2:0] phase;
  logic [4:0] operation;
  logic [3:0] step;
  logic [1:0] factor;
  operation_t entry;

  assign phase     = u_sequencer.g_unit[0].phase;
  assign operation = u_sequencer.g_unit[0].operation;
  assign step      = u_sequencer.g_unit[0].step;
  assign factor    = u_sequencer.g_unit[0].factor;
  assign entry     = OPERATION_TABLE[operation];

  // Set once operation n of R0 has written back, up to the move ahead of R1
  function automatic logic after_r0_operation(int n);
    return (phase == PHASE_OPERATE && factor == 2'd0 && operation > 5'(n)) ||
           (phase == PHASE_REQUEST && factor == 2'd0) ||
           (phase == PHASE_MOVE && factor == 2'd1);
  endfunction

  always_comb begin
    if (reset_done) begin
      assert (phase <= PHASE_MOVE);
      assert (operation < 5'(OPERATIONS));

      // Operation within its factor
      if (phase == PHASE_OPERATE) begin
        assert (operation <= FACTOR_LAST_OPERATION[factor]);
        assert (factor == 2'd0 || operation > FACTOR_LAST_OPERATION[factor - 2'd1]);
      end
      if (phase == PHASE_REQUEST) begin
        assert (operation == FACTOR_LAST_OPERATION[factor]);
        assert (kind == word_kind_t'(factor) || (factor == 2'd0 && kind == KIND_D0) ||
                (factor == 2'd3 && kind == KIND_D1));
      end
      if (phase == PHASE_MOVE) begin
        assert (factor != 2'd0);
        assert (operation == FACTOR_LAST_OPERATION[factor - 2'd1]);
      end

      // Registered control word
      assert (control.clock_enable == (phase != PHASE_IDLE));
      assert (control.load_matrix  == (phase == PHASE_MATRIX));
      assert (control.load         == (phase == PHASE_OPERATE && step == 4'd0));
      assert (control.rotate       == (phase == PHASE_OPERATE && step != 4'd0 && step != 4'd15));
      assert (control.write_back   == (phase == PHASE_OPERATE && step == 4'd15));
      assert (control.move         == (phase == PHASE_MOVE));
      if (phase != PHASE_IDLE) begin
        assert (control.move_position == MOVE_POSITION[factor]);
        assert (control.kind          == entry.kind);
        assert (control.position      == entry.position);
        assert (control.upper_row     == entry.upper_row);
        assert (control.lower_row     == entry.lower_row);
        assert (control.word          == entry.word);
      end
    end
  end

  // ==========================================================================
  // Move enable of E(3,1) stuck at 1
  // ==========================================================================
  // The copy below is E(3,1) as the mutant holds it, written with the
  // mutant's enable and the unit's own next value. It must equal E(3,1) in
  // every state, so the mutant's registers and outputs equal the design's.
  if (PROOF == "column_move") begin : g_column_move
    logic   tracking = 1'b0;
    logic   mutant_write_re;
    logic   mutant_write_im;
    value_t shadow_re;
    value_t shadow_im;
    value_t mutant_re;
    value_t mutant_im;

    assign mutant_write_re = u_unit.g_row[3].g_position[1].write_re | control.move;
    assign mutant_write_im = u_unit.g_row[3].g_position[1].write_im | control.move;
    assign mutant_re       = tracking ? shadow_re : u_unit.entry_re[3][1];
    assign mutant_im       = tracking ? shadow_im : u_unit.entry_im[3][1];

    always_ff @(posedge u_unit.unit_clk) begin
      tracking  <= reset_done;
      shadow_re <= mutant_write_re ? u_unit.g_row[3].g_position[1].next_re : mutant_re;
      shadow_im <= mutant_write_im ? u_unit.g_row[3].g_position[1].next_im : mutant_im;
    end

    always_comb begin
      if (reset_done) begin
        assert (mutant_re == u_unit.entry_re[3][1]);
        assert (mutant_im == u_unit.entry_im[3][1]);

        // Zeros below the diagonal of R0
        if (after_r0_operation(9))
          assert (u_unit.entry_im[3][1] == '0);
        if (after_r0_operation(10))
          assert (u_unit.entry_re[3][1] == '0);
        if (after_r0_operation(13))
          assert (u_unit.entry_im[3][2] == '0);
        if (after_r0_operation(14))
          assert (u_unit.entry_re[3][2] == '0);
      end
    end
  end

  // ==========================================================================
  // Imaginary write of E(3,0) on Givens instead of phase operations
  // ==========================================================================
  // The copy below is Im E(3,0) as the mutant holds it. It may differ from
  // the design's, but never where the unit reads Im E(3,0). That is as the
  // vectoring y of a phase operation on row 3 at position 0, and as the
  // source of E(3,3) in the move ahead of R3, and nowhere else.
  if (PROOF == "phase_imaginary") begin : g_phase_imaginary
    logic   tracking = 1'b0;
    logic   upper;
    logic   lower;
    logic   pivot;
    logic   rotated;
    logic   mutant_write;
    logic   read;
    value_t shadow_im;
    value_t mutant_im;

    assign upper        = u_unit.g_row[3].g_position[0].upper;
    assign lower        = u_unit.g_row[3].g_position[0].lower;
    assign pivot        = u_unit.g_row[3].g_position[0].pivot;
    assign rotated      = u_unit.g_row[3].g_position[0].rotated;
    assign mutant_write = control.load_matrix ? 1'b1 :
                          control.move        ? u_unit.g_row[3].g_position[0].moved :
                          control.write_back && (upper || lower) && (rotated || (pivot && u_unit.givens));
    assign mutant_im    = tracking ? shadow_im : u_unit.entry_im[3][0];

    always_ff @(posedge u_unit.unit_clk) begin
      tracking  <= reset_done;
      shadow_im <= mutant_write ? u_unit.g_row[3].g_position[0].next_im : mutant_im;
    end

    assign read = (control.load && !u_unit.givens && control.upper_row == 2'd3 &&
                   control.position == 2'd0) ||
                  (control.move && !control.load_matrix && control.move_position == 2'd0);

    always_comb begin
      if (reset_done) begin
        if (read)
          assert (mutant_im == u_unit.entry_im[3][0]);

        // A difference lasts only through the Givens operation after the
        // phase operation on E(3,0), or until the matrix load after a reset
        if (mutant_im != u_unit.entry_im[3][0])
          assert (phase == PHASE_IDLE || phase == PHASE_MATRIX ||
                  (phase == PHASE_OPERATE && factor == 2'd0 && operation == 5'd4));
        if (phase == PHASE_OPERATE && factor == 2'd0 && operation == 5'd4)
          assert (u_unit.entry_im[3][0] == '0);
      end
    end
  end

  // ==========================================================================
  // Sign bit of the Givens y operand stuck at 0
  // ==========================================================================
  // The mutant is equivalent if the y of every Givens operation is not
  // negative when it is loaded. This needs the datapath, which is not cut.
  if (PROOF == "givens_sign") begin : g_givens_sign
    always_comb begin
      if (reset_done) begin
        if (control.load && u_unit.givens)
          assert (!u_unit.lower_re[control.position][DATAPATH_BITS-1]);
      end
    end
  end

endmodule
