// ============================================================================
// givens_unit.sv  Working registers and datapaths of one unit
// ============================================================================

module givens_unit
  import qrd_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  unit_control_t          control,
  input  logic [MATRIX_BITS-1:0] load_data,
  output logic [WORD_BITS-1:0]   result_word,
  output logic                   result_saturated
);

  typedef logic signed [DATAPATH_BITS-1:0] value_t;

  localparam int SIZE = MATRIX_SIZE;

  // ==========================================================================
  // Unit clock
  // ==========================================================================
  logic unit_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (control.clock_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ==========================================================================
  // Working registers, E(row, position)
  // ==========================================================================
  value_t entry_re [SIZE][SIZE];
  value_t entry_im [SIZE][SIZE];

  // ==========================================================================
  // Operand selection and pre-rotation
  // ==========================================================================
  logic   givens;
  value_t upper_re [SIZE];
  value_t upper_im [SIZE];
  value_t lower_re [SIZE];
  value_t lower_im [SIZE];
  value_t x_select;
  value_t y_select;
  value_t real_a_select [1:SIZE-1];
  value_t real_b_select [1:SIZE-1];
  logic   prerotate;

  assign givens = control.kind == OP_GIVENS;

  always_comb begin
    for (int p = 0; p < SIZE; p++) begin
      upper_re[p] = entry_re[control.upper_row][p];
      upper_im[p] = entry_im[control.upper_row][p];
      lower_re[p] = entry_re[control.lower_row][p];
      lower_im[p] = entry_im[control.lower_row][p];
    end
  end

  assign x_select  = upper_re[control.position];
  assign y_select  = givens ? lower_re[control.position] : upper_im[control.position];
  assign prerotate = !givens && x_select[DATAPATH_BITS-1];

  // Vectoring datapath
  value_t x_operand;
  value_t y_operand;
  value_t x;
  logic   direction;

  assign x_operand = prerotate ? -x_select : x_select;
  assign y_operand = prerotate ? -y_select : y_select;

  cordic_vector u_vector (
    .clk       (unit_clk),
    .load      (control.load),
    .shift     (control.shift),
    .x_operand (x_operand),
    .y_operand (y_operand),
    .x         (x),
    .direction (direction)
  );

  // Rotation datapaths, a real and an imaginary pair for each position
  value_t real_a [1:SIZE-1];
  value_t real_b [1:SIZE-1];
  value_t imag_a [1:SIZE-1];
  value_t imag_b [1:SIZE-1];

  for (genvar j = 1; j < SIZE; j++) begin : g_rotate
    value_t real_a_operand;
    value_t real_b_operand;

    assign real_a_select[j] = upper_re[j];
    assign real_b_select[j] = givens ? lower_re[j] : upper_im[j];
    assign real_a_operand   = prerotate ? -real_a_select[j] : real_a_select[j];
    assign real_b_operand   = prerotate ? -real_b_select[j] : real_b_select[j];

    cordic_rotate u_real (
      .clk       (unit_clk),
      .load      (control.load),
      .shift     (control.shift),
      .direction (direction),
      .a_operand (real_a_operand),
      .b_operand (real_b_operand),
      .a         (real_a[j]),
      .b         (real_b[j])
    );

    cordic_rotate u_imag (
      .clk       (unit_clk),
      .load      (control.load),
      .shift     (control.shift),
      .direction (direction),
      .a_operand (upper_im[j]),
      .b_operand (lower_im[j]),
      .a         (imag_a[j]),
      .b         (imag_b[j])
    );
  end

  // ==========================================================================
  // Gain correction
  // ==========================================================================
  value_t x_corrected;
  value_t real_a_corrected [1:SIZE-1];
  value_t real_b_corrected [1:SIZE-1];
  value_t imag_a_corrected [1:SIZE-1];
  value_t imag_b_corrected [1:SIZE-1];

  gain_correct u_gain_x (
    .value  (x),
    .result (x_corrected)
  );

  for (genvar j = 1; j < SIZE; j++) begin : g_gain
    gain_correct u_real_a (.value(real_a[j]), .result(real_a_corrected[j]));
    gain_correct u_real_b (.value(real_b[j]), .result(real_b_corrected[j]));
    gain_correct u_imag_a (.value(imag_a[j]), .result(imag_a_corrected[j]));
    gain_correct u_imag_b (.value(imag_b[j]), .result(imag_b_corrected[j]));
  end

  // ==========================================================================
  // Working register update
  // ==========================================================================
  for (genvar r = 0; r < SIZE; r++) begin : g_row
    for (genvar j = 0; j < SIZE; j++) begin : g_position
      localparam int ENTRY = SIZE * j + r;

      logic   upper;
      logic   lower;
      logic   pivot;
      logic   rotated;
      logic   moved;
      logic   write_re;
      logic   write_im;
      value_t matrix_re;
      value_t matrix_im;
      value_t moved_re;
      value_t moved_im;
      value_t result_re;
      value_t result_im;
      value_t next_re;
      value_t next_im;

      // Channel components, Q0.11 to Q3.14
      logic [COMPONENT_BITS-1:0] component_re;
      logic [COMPONENT_BITS-1:0] component_im;

      assign component_re = load_data[2 * ENTRY * COMPONENT_BITS +: COMPONENT_BITS];
      assign component_im = load_data[(2 * ENTRY + 1) * COMPONENT_BITS +: COMPONENT_BITS];
      assign matrix_re    = {{3{component_re[COMPONENT_BITS-1]}}, component_re, 3'b000};
      assign matrix_im    = {{3{component_im[COMPONENT_BITS-1]}}, component_im, 3'b000};

      // Column move
      if (j < SIZE - 1) begin : g_shift_down
        assign moved    = control.move_position <= 2'(j);
        assign moved_re = entry_re[r][j+1];
        assign moved_im = entry_im[r][j+1];
      end else begin : g_last
        assign moved    = 1'b1;
        assign moved_re = entry_re[r][control.move_position];
        assign moved_im = entry_im[r][control.move_position];
      end

      // Write-back targets
      assign upper    = control.upper_row == 2'(r);
      assign lower    = givens && control.lower_row == 2'(r);
      assign pivot    = control.position == 2'(j);

      if (j == 0) begin : g_vector_only
        assign rotated   = 1'b0;
        assign result_re = lower ? '0 : x_corrected;
        assign result_im = '0;
      end else begin : g_rotated
        assign rotated = control.position < 2'(j);

        always_comb begin
          if (pivot) begin
            result_re = lower ? '0 : x_corrected;
            result_im = '0;
          end else if (lower) begin
            result_re = real_b_corrected[j];
            result_im = imag_b_corrected[j];
          end else if (givens) begin
            result_re = real_a_corrected[j];
            result_im = imag_a_corrected[j];
          end else begin
            result_re = real_a_corrected[j];
            result_im = real_b_corrected[j];
          end
        end
      end

      always_comb begin
        if (control.load_matrix) begin
          write_re = 1'b1;
          write_im = 1'b1;
          next_re  = matrix_re;
          next_im  = matrix_im;
        end else if (control.move) begin
          write_re = moved;
          write_im = moved;
          next_re  = moved_re;
          next_im  = moved_im;
        end else begin
          write_re = control.write_back && (upper || lower) && (pivot || rotated);
          write_im = control.write_back && (upper || lower) && (rotated || (pivot && !givens));
          next_re  = result_re;
          next_im  = result_im;
        end
      end

      always_ff @(posedge unit_clk) begin
        if (write_re) begin
          entry_re[r][j] <= next_re;
        end
        if (write_im) begin
          entry_im[r][j] <= next_im;
        end
      end
    end
  end

  // ==========================================================================
  // Direction register
  // ==========================================================================
  logic [STEPS-1:0]      direction_slot [BANK_WORDS];
  logic [BANK_WORDS-1:0] slot_prerotated;

  for (genvar k = 0; k < BANK_WORDS; k++) begin : g_slot
    logic selected;

    assign selected = control.word == 4'(k);

    // Signs enter at the top, so s(i) ends in bit i after step 13
    always_ff @(posedge unit_clk) begin
      if (control.rotate && selected) begin
        direction_slot[k] <= {direction, direction_slot[k][STEPS-1:1]};
      end
    end

    if (PHASE_WORDS[k]) begin : g_prerotation
      logic prerotated;

      always_ff @(posedge unit_clk) begin
        if (control.load && selected) begin
          prerotated <= prerotate;
        end
      end

      assign slot_prerotated[k] = prerotated;
    end else begin : g_givens_only
      assign slot_prerotated[k] = 1'b0;
    end
  end

  // ==========================================================================
  // Result word
  // ==========================================================================
  value_t                  r_value   [BANK_WORDS];
  logic [OUTPUT_BITS-1:0]  r_clipped [BANK_WORDS];
  logic [BANK_WORDS-1:0]   clipped;
  logic [WORD_BITS-1:0]    r_word;
  logic [WORD_BITS-1:0]    d_word;
  logic                    direction_kind;

  assign r_value[0]  = entry_re[0][0];
  assign r_value[1]  = entry_re[0][1];
  assign r_value[2]  = entry_im[0][1];
  assign r_value[3]  = entry_re[1][1];
  assign r_value[4]  = entry_re[0][2];
  assign r_value[5]  = entry_im[0][2];
  assign r_value[6]  = entry_re[1][2];
  assign r_value[7]  = entry_im[1][2];
  assign r_value[8]  = entry_re[2][2];
  assign r_value[9]  = entry_re[0][3];
  assign r_value[10] = entry_im[0][3];
  assign r_value[11] = entry_re[1][3];
  assign r_value[12] = entry_im[1][3];
  assign r_value[13] = entry_re[2][3];
  assign r_value[14] = entry_im[2][3];
  assign r_value[15] = entry_re[3][3];

  // Q3.14 to Q1.14, clipped without rounding
  for (genvar k = 0; k < BANK_WORDS; k++) begin : g_clip
    logic [2:0] top;

    assign top          = r_value[k][DATAPATH_BITS-1:OUTPUT_BITS-1];
    assign clipped[k]   = top != 3'b000 && top != 3'b111;
    assign r_clipped[k] = clipped[k] ? {top[2], {(OUTPUT_BITS-1){!top[2]}}} : r_value[k][OUTPUT_BITS-1:0];
    assign r_word[OUTPUT_BITS*k +: OUTPUT_BITS] = r_clipped[k];
  end

  // Word 15 of bank D1 belongs to no operation and is sent as zero
  for (genvar k = 0; k < BANK_WORDS; k++) begin : g_direction_word
    logic                   blank;
    logic [OUTPUT_BITS-1:0] stored;

    if (k == BANK_WORDS - 1) begin : g_last_word
      assign blank = control.result_kind == KIND_D1;
    end else begin : g_word
      assign blank = 1'b0;
    end

    assign stored = {slot_prerotated[k], 1'b0, direction_slot[k]};
    assign d_word[OUTPUT_BITS*k +: OUTPUT_BITS] = blank ? '0 : stored;
  end

  assign direction_kind   = control.result_kind == KIND_D0 || control.result_kind == KIND_D1;
  assign result_word      = direction_kind ? d_word : r_word;
  assign result_saturated = !direction_kind && |clipped;

endmodule
