// ============================================================================
// katabatic_qrd.sv  Top level of the multi-permutation QR block
// ============================================================================

module katabatic_qrd
  import qrd_pkg::*;
#(
  parameter int NUM_UNITS = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctl_clk,
  input  logic         ctl_rst_n,

  input  logic         ch_valid,
  output logic         ch_ready,
  input  logic [127:0] ch_data,

  output logic         det_valid,
  input  logic         det_ready,
  output logic [255:0] det_data,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic compute_reset;
  logic control_reset;

  reset_sync u_compute_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (compute_reset)
  );

  reset_sync u_control_reset (
    .clk        (ctl_clk),
    .reset_n_in (ctl_rst_n),
    .reset      (control_reset)
  );

  // ==========================================================================
  // Input buffer and dispatch
  // ==========================================================================
  logic                   read_take;
  logic                   read_available;
  logic [MATRIX_BITS-1:0] input_read_data;
  logic [8:0]             input_fill;
  logic                   input_partial;
  logic                   input_event;
  logic                   dispatch_enable;
  logic                   clock_gate_disable;
  logic                   credit_return;
  logic [SLOT_BITS:0]     output_fill;

  logic          [NUM_UNITS-1:0]                unit_start;
  logic          [NUM_UNITS-1:0]                unit_idle;
  logic          [NUM_UNITS-1:0]                unit_request;
  word_kind_t    [NUM_UNITS-1:0]                unit_kind;
  logic          [NUM_UNITS-1:0]                unit_grant;
  unit_control_t [NUM_UNITS-1:0]                unit_control;
  logic          [NUM_UNITS-1:0][WORD_BITS-1:0] unit_result;
  logic          [NUM_UNITS-1:0]                unit_saturated;
  logic          [NUM_UNITS-1:0][SLOT_BITS-1:0] unit_slot;

  input_buffer u_input_buffer (
    .clk                (clk),
    .rst                (compute_reset),
    .scan_en            (scan_en),
    .clock_gate_disable (clock_gate_disable),
    .ch_valid           (ch_valid),
    .ch_ready           (ch_ready),
    .ch_data            (ch_data),
    .read_take          (read_take),
    .read_available     (read_available),
    .read_data          (input_read_data),
    .input_fill         (input_fill),
    .input_partial      (input_partial),
    .input_event        (input_event)
  );

  dispatch #(
    .NUM_UNITS (NUM_UNITS)
  ) u_dispatch (
    .clk                (clk),
    .rst                (compute_reset),
    .scan_en            (scan_en),
    .clock_gate_disable (clock_gate_disable),
    .dispatch_enable    (dispatch_enable),
    .read_available     (read_available),
    .read_take          (read_take),
    .unit_idle          (unit_idle),
    .unit_start         (unit_start),
    .unit_slot          (unit_slot),
    .credit_return      (credit_return),
    .output_fill        (output_fill)
  );

  // ==========================================================================
  // Sequencer and units
  // ==========================================================================
  op_sequencer #(
    .NUM_UNITS (NUM_UNITS)
  ) u_sequencer (
    .clk                (clk),
    .rst                (compute_reset),
    .scan_en            (scan_en),
    .clock_gate_disable (clock_gate_disable),
    .unit_start         (unit_start),
    .unit_idle          (unit_idle),
    .unit_request       (unit_request),
    .unit_kind          (unit_kind),
    .unit_grant         (unit_grant),
    .unit_control       (unit_control)
  );

  for (genvar u = 0; u < NUM_UNITS; u++) begin : gen_unit
    givens_unit u_unit (
      .clk              (clk),
      .scan_en          (scan_en),
      .control          (unit_control[u]),
      .load_data        (input_read_data),
      .result_word      (unit_result[u]),
      .result_saturated (unit_saturated[u])
    );
  end

  // ==========================================================================
  // Result bus and output path
  // ==========================================================================
  logic                    write_valid;
  word_kind_t              write_kind;
  logic [SLOT_BITS-1:0]    write_slot;
  logic [WORD_BITS-1:0]    write_data;
  logic                    write_saturated;
  logic                    bank_read_request;
  word_kind_t              bank_read_kind;
  logic [SLOT_BITS-1:0]    bank_read_slot;
  logic                    bank_read_ready;
  logic [WORD_BITS-1:0]    bank_read_data;
  logic [2**SLOT_BITS-1:0] slot_complete;
  logic                    output_event;
  logic                    output_pending;

  result_bus #(
    .NUM_UNITS (NUM_UNITS)
  ) u_result_bus (
    .clk                (clk),
    .rst                (compute_reset),
    .scan_en            (scan_en),
    .clock_gate_disable (clock_gate_disable),
    .unit_request       (unit_request),
    .unit_kind          (unit_kind),
    .unit_result        (unit_result),
    .unit_saturated     (unit_saturated),
    .unit_slot          (unit_slot),
    .unit_grant         (unit_grant),
    .write_valid        (write_valid),
    .write_kind         (write_kind),
    .write_slot         (write_slot),
    .write_data         (write_data),
    .write_saturated    (write_saturated)
  );

  output_banks u_output_banks (
    .clk                (clk),
    .rst                (compute_reset),
    .scan_en            (scan_en),
    .clock_gate_disable (clock_gate_disable),
    .write_valid        (write_valid),
    .write_kind         (write_kind),
    .write_slot         (write_slot),
    .write_data         (write_data),
    .read_request       (bank_read_request),
    .read_kind          (bank_read_kind),
    .read_slot          (bank_read_slot),
    .read_ready         (bank_read_ready),
    .read_data          (bank_read_data),
    .slot_complete      (slot_complete)
  );

  output_reader u_output_reader (
    .clk                (clk),
    .rst                (compute_reset),
    .scan_en            (scan_en),
    .clock_gate_disable (clock_gate_disable),
    .slot_complete      (slot_complete),
    .read_request       (bank_read_request),
    .read_kind          (bank_read_kind),
    .read_slot          (bank_read_slot),
    .read_ready         (bank_read_ready),
    .read_data          (bank_read_data),
    .credit_return      (credit_return),
    .det_valid          (det_valid),
    .det_ready          (det_ready),
    .det_data           (det_data),
    .output_event       (output_event),
    .output_pending     (output_pending)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================
  logic        request_level;
  logic        hold_write;
  logic [7:0]  hold_address;
  logic [31:0] hold_wdata;
  logic        acknowledge_level;
  logic [31:0] hold_rdata;

  reg_port u_reg_port (
    .ctl_clk           (ctl_clk),
    .control_reset     (control_reset),
    .compute_reset     (compute_reset),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .request_level     (request_level),
    .hold_write        (hold_write),
    .hold_address      (hold_address),
    .hold_wdata        (hold_wdata),
    .acknowledge_level (acknowledge_level),
    .hold_rdata        (hold_rdata)
  );

  reg_file #(
    .NUM_UNITS (NUM_UNITS)
  ) u_reg_file (
    .clk                (clk),
    .rst                (compute_reset),
    .scan_en            (scan_en),
    .request_level      (request_level),
    .hold_write         (hold_write),
    .hold_address       (hold_address),
    .hold_wdata         (hold_wdata),
    .acknowledge_level  (acknowledge_level),
    .hold_rdata         (hold_rdata),
    .dispatch_enable    (dispatch_enable),
    .clock_gate_disable (clock_gate_disable),
    .input_fill         (input_fill),
    .input_partial      (input_partial),
    .output_fill        (output_fill),
    .output_pending     (output_pending),
    .units_busy         (~&unit_idle),
    .input_event        (input_event),
    .output_event       (output_event),
    .saturation_event   (write_valid & write_saturated)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================
  // Chains are stitched in the layout flow, which drives scan_out and reads
  // scan_in there.
  assign scan_out = 12'd0;

endmodule
