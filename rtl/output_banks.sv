// ============================================================================
// output_banks.sv  Six result bank SRAMs and slot completion flags
// ============================================================================

module output_banks
  import qrd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          clock_gate_disable,

  input  logic                          write_valid,
  input  word_kind_t                    write_kind,
  input  logic       [SLOT_BITS-1:0]    write_slot,
  input  logic       [WORD_BITS-1:0]    write_data,

  input  logic                          read_request,
  input  word_kind_t                    read_kind,
  input  logic       [SLOT_BITS-1:0]    read_slot,
  output logic                          read_ready,
  output logic       [WORD_BITS-1:0]    read_data,

  output logic       [2**SLOT_BITS-1:0] slot_complete
);

  localparam int BANKS = 6;

  logic                 read_go;
  logic [BANKS-1:0]     bank_write;
  logic [BANKS-1:0]     bank_read;
  logic [BANKS-1:0]     bank_enable;
  logic [SLOT_BITS-1:0] bank_address [BANKS];
  logic [WORD_BITS-1:0] bank_data [BANKS];
  logic [BANKS-1:0]     read_select;
  logic                 awake;
  logic                 gated_clk;

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  // The bank SRAMs stay on the free clock, and only the flags and the read
  // select are gated.
  assign awake = rst | write_valid | read_request | (|read_select) | clock_gate_disable;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (awake),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Arbitration
  // ==========================================================================
  // A bank write wins, and the reader retries the same word next cycle
  assign read_ready = ~(write_valid & (write_kind == read_kind));
  assign read_go    = read_request & read_ready;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      bank_write[k]   = write_valid & (write_kind == word_kind_t'(k));
      bank_read[k]    = read_go & (read_kind == word_kind_t'(k));
      bank_enable[k]  = bank_write[k] | bank_read[k];
      bank_address[k] = bank_write[k] ? write_slot : read_slot;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_select <= '0;
    end else begin
      read_select <= bank_read;
    end
  end

  // Direction words hold 0 in bit 14 of every value, in bit 15 where no phase
  // operation writes the word, and in all of word 15 of D1. Those bits of
  // the direction banks are left out of the read multiplexer.
  function automatic logic [WORD_BITS-1:0] read_bits(word_kind_t kind);
    logic [OUTPUT_BITS-1:0] lane;

    read_bits = '1;
    if (kind == KIND_D0 || kind == KIND_D1) begin
      for (int k = 0; k < BANK_WORDS; k++) begin
        lane     = '1;
        lane[14] = 1'b0;
        if (!PHASE_WORDS[k]) begin
          lane[15] = 1'b0;
        end
        if (kind == KIND_D1 && k == BANK_WORDS - 1) begin
          lane = '0;
        end
        read_bits[OUTPUT_BITS*k +: OUTPUT_BITS] = lane;
      end
    end
  endfunction

  always_comb begin
    read_data = '0;
    for (int k = 0; k < BANKS; k++) begin
      read_data = read_data | (bank_data[k] & read_bits(word_kind_t'(k)) & {WORD_BITS{read_select[k]}});
    end
  end

  // ==========================================================================
  // Completion flags
  // ==========================================================================
  // A unit's D1 word is its last, so its write completes the slot
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      slot_complete <= '0;
    end else begin
      for (int s = 0; s < 2**SLOT_BITS; s++) begin
        if (bank_write[KIND_D1] & (write_slot == SLOT_BITS'(s))) begin
          slot_complete[s] <= 1'b1;
        end else if (bank_read[KIND_D1] & (read_slot == SLOT_BITS'(s))) begin
          slot_complete[s] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Bank SRAMs
  // ==========================================================================
  sram_64x256 RB0 (
    .clk          (clk),
    .chip_enable  (bank_enable[KIND_R0]),
    .write_enable (bank_write[KIND_R0]),
    .address      (bank_address[KIND_R0]),
    .write_data   (write_data),
    .read_data    (bank_data[KIND_R0])
  );

  sram_64x256 RB1 (
    .clk          (clk),
    .chip_enable  (bank_enable[KIND_R1]),
    .write_enable (bank_write[KIND_R1]),
    .address      (bank_address[KIND_R1]),
    .write_data   (write_data),
    .read_data    (bank_data[KIND_R1])
  );

  sram_64x256 RB2 (
    .clk          (clk),
    .chip_enable  (bank_enable[KIND_R2]),
    .write_enable (bank_write[KIND_R2]),
    .address      (bank_address[KIND_R2]),
    .write_data   (write_data),
    .read_data    (bank_data[KIND_R2])
  );

  sram_64x256 RB3 (
    .clk          (clk),
    .chip_enable  (bank_enable[KIND_R3]),
    .write_enable (bank_write[KIND_R3]),
    .address      (bank_address[KIND_R3]),
    .write_data   (write_data),
    .read_data    (bank_data[KIND_R3])
  );

  sram_64x256 DB0 (
    .clk          (clk),
    .chip_enable  (bank_enable[KIND_D0]),
    .write_enable (bank_write[KIND_D0]),
    .address      (bank_address[KIND_D0]),
    .write_data   (write_data),
    .read_data    (bank_data[KIND_D0])
  );

  sram_64x256 DB1 (
    .clk          (clk),
    .chip_enable  (bank_enable[KIND_D1]),
    .write_enable (bank_write[KIND_D1]),
    .address      (bank_address[KIND_D1]),
    .write_data   (write_data),
    .read_data    (bank_data[KIND_D1])
  );

endmodule
