// ============================================================================
// output_reader.sv  In-order bank reads and the two-entry output FIFO
// ============================================================================

module output_reader
  import qrd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          clock_gate_disable,

  input  logic       [2**SLOT_BITS-1:0] slot_complete,
  output logic                          read_request,
  output word_kind_t                    read_kind,
  output logic       [SLOT_BITS-1:0]    read_slot,
  input  logic                          read_ready,
  input  logic       [WORD_BITS-1:0]    read_data,
  output logic                          credit_return,

  output logic                          det_valid,
  input  logic                          det_ready,
  output logic       [WORD_BITS-1:0]    det_data,

  output logic                          output_event,
  output logic                          output_pending
);

  logic [SLOT_BITS-1:0] head_slot;
  word_kind_t           word;
  logic                 issue;
  logic                 last_word;
  logic                 in_flight;
  logic                 out_valid;
  logic [WORD_BITS-1:0] out_data;
  logic                 skid_valid;
  logic [WORD_BITS-1:0] skid_data;
  logic                 pop;
  logic                 load_out;
  logic [2:0]           beat_count;
  logic                 awake;
  logic                 gated_clk;

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  assign awake = rst | read_request | in_flight | credit_return | out_valid | skid_valid | output_event |
                 clock_gate_disable;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (awake),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Bank reads
  // ==========================================================================
  // A read is issued only when the FIFO has room for it without counting
  // this cycle's pop, so det_ready reaches no SRAM pin.
  assign read_request = slot_complete[head_slot] & ~skid_valid & ~(out_valid & in_flight);
  assign read_kind    = word;
  assign read_slot    = head_slot;
  assign issue        = read_request & read_ready;
  assign last_word    = (word == KIND_D1);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      head_slot     <= '0;
      word          <= KIND_R0;
      in_flight     <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      in_flight     <= issue;
      credit_return <= issue & last_word;
      if (issue) begin
        if (last_word) begin
          word      <= KIND_R0;
          head_slot <= head_slot + SLOT_BITS'(1);
        end else begin
          word <= word + word_kind_t'(1);
        end
      end
    end
  end

  // ==========================================================================
  // Output FIFO
  // ==========================================================================
  // out_data drives det_data directly. skid_data takes a word that arrives
  // while out_data waits. A word in flight implies an empty skid entry.
  assign det_valid = out_valid & ~rst;
  assign det_data  = out_data;
  assign pop       = det_valid & det_ready;
  assign load_out  = ~out_valid | det_ready;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (load_out) begin
      out_valid  <= skid_valid | in_flight;
      skid_valid <= 1'b0;
    end else begin
      out_valid  <= 1'b1;
      skid_valid <= skid_valid | in_flight;
    end
  end

  // out_data loads only with a word, so that it holds still in idle
  always_ff @(posedge gated_clk) begin
    if (load_out & (skid_valid | in_flight)) begin
      out_data <= skid_valid ? skid_data : read_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (in_flight) begin
      skid_data <= read_data;
    end
  end

  // ==========================================================================
  // Delivered subcarriers
  // ==========================================================================
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      beat_count   <= 3'd0;
      output_event <= 1'b0;
    end else begin
      output_event <= pop & (beat_count == 3'd5);
      if (pop) begin
        beat_count <= (beat_count == 3'd5) ? 3'd0 : beat_count + 3'd1;
      end
    end
  end

  assign output_pending = out_valid | skid_valid | in_flight;

endmodule
