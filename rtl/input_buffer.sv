// ============================================================================
// input_buffer.sv  Channel capture register and three input SRAMs
// ============================================================================

module input_buffer
  import qrd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   clock_gate_disable,

  input  logic                   ch_valid,
  output logic                   ch_ready,
  input  logic [BEAT_BITS-1:0]   ch_data,

  input  logic                   read_take,
  output logic                   read_available,
  output logic [MATRIX_BITS-1:0] read_data,

  output logic [8:0]             input_fill,
  output logic                   input_partial,
  output logic                   input_event
);

  localparam logic [8:0] DEPTH = 9'd256;

  logic                 ready_q;
  logic                 accepted;
  logic [BEAT_BITS-1:0] capture_data;
  logic                 capture_valid;
  logic [1:0]           capture_beat;
  logic [1:0]           accept_beat;
  logic [1:0]           accept_beat_next;
  logic [7:0]           write_pointer;
  logic [7:0]           read_pointer;
  logic                 read_now;
  logic [8:0]           occupied;
  logic [8:0]           occupied_kept;
  logic [8:0]           whole;
  logic [8:0]           whole_next;
  logic                 write_go;
  logic                 whole_written;
  logic                 beat_has_slot;
  logic                 room;
  logic                 awake;
  logic                 gated_clk;

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  // Open for a beat offered, a subcarrier held or read, and reset. Every
  // register below keeps its value while all of these are low, so the gate
  // opens in the cycle that needs it and adds no latency.
  assign awake = rst | ch_valid | read_take | read_now | capture_valid | input_event | ~ready_q |
                 (occupied != 9'd0) | (whole != 9'd0) | read_available | clock_gate_disable;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (awake),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Channel handshake
  // ==========================================================================
  assign ch_ready = ready_q & ~rst;
  assign accepted = ch_valid & ch_ready;

  assign accept_beat_next = (accept_beat == 2'd2) ? 2'd0 : accept_beat + 2'd1;

  // Room for the beat after this cycle's. Beats 1 and 2 always have a slot,
  // because beat 0 reserved it, and this cycle's read frees one.
  assign beat_has_slot = accepted ? (accept_beat != 2'd2) : (accept_beat != 2'd0);
  assign room          = beat_has_slot | (occupied != DEPTH) | read_now;

  // The input SRAMs are single ported, so ready drops in a dispatch read cycle
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= room & ~read_take;
    end
  end

  // ==========================================================================
  // Capture register
  // ==========================================================================
  always_ff @(posedge gated_clk) begin
    if (accepted) begin
      capture_data <= ch_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      capture_beat  <= 2'd0;
      accept_beat   <= 2'd0;
      input_event   <= 1'b0;
    end else begin
      capture_valid <= accepted | (capture_valid & read_now);
      input_event   <= accepted & (accept_beat == 2'd2);
      if (accepted) begin
        capture_beat <= accept_beat;
        accept_beat  <= accept_beat_next;
      end
    end
  end

  // ==========================================================================
  // Pointers and fill
  // ==========================================================================
  assign write_go      = capture_valid & ~read_now;
  assign whole_written = write_go & (capture_beat == 2'd2);
  assign whole_next    = whole + {8'd0, whole_written} - {8'd0, read_take};

  // ch_valid arrives late, so it only selects between precomputed counts
  assign occupied_kept = occupied - {8'd0, read_now};

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_pointer  <= 8'd0;
      read_pointer   <= 8'd0;
      read_now       <= 1'b0;
      occupied       <= 9'd0;
      whole          <= 9'd0;
      read_available <= 1'b0;
    end else begin
      read_now       <= read_take;
      occupied       <= (accepted & (accept_beat == 2'd0)) ? occupied_kept + 9'd1 : occupied_kept;
      whole          <= whole_next;
      read_available <= (whole_next != 9'd0);
      if (whole_written) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_now) begin
        read_pointer <= read_pointer + 8'd1;
      end
    end
  end

  assign input_fill    = whole;
  assign input_partial = (accept_beat != 2'd0) | capture_valid;

  // ==========================================================================
  // Input SRAMs
  // ==========================================================================
  logic [2:0]           beat_write;
  logic [2:0]           beat_enable;
  logic [7:0]           sram_address;
  logic [BEAT_BITS-1:0] beat_data [3];

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      beat_write[b]  = write_go & (capture_beat == 2'(b));
      beat_enable[b] = read_now | beat_write[b];
    end
  end

  assign sram_address = read_now ? read_pointer : write_pointer;

  sram_256x128 IB0 (
    .clk          (clk),
    .chip_enable  (beat_enable[0]),
    .write_enable (beat_write[0]),
    .address      (sram_address),
    .write_data   (capture_data),
    .read_data    (beat_data[0])
  );

  sram_256x128 IB1 (
    .clk          (clk),
    .chip_enable  (beat_enable[1]),
    .write_enable (beat_write[1]),
    .address      (sram_address),
    .write_data   (capture_data),
    .read_data    (beat_data[1])
  );

  sram_256x128 IB2 (
    .clk          (clk),
    .chip_enable  (beat_enable[2]),
    .write_enable (beat_write[2]),
    .address      (sram_address),
    .write_data   (capture_data),
    .read_data    (beat_data[2])
  );

  assign read_data = {beat_data[2], beat_data[1], beat_data[0]};

endmodule
