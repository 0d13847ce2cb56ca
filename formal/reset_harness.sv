// ============================================================================
// reset_harness.sv  Reset values after minimum reset from any state
// ============================================================================

module reset_harness
  import qrd_pkg::*;
#(
  parameter int    NUM_UNITS = 5,
  parameter string BREAK     = "none"
) (
  input  logic         rst_n,
  input  logic         ctl_clk,
  input  logic         ctl_rst_n,
  input  logic         ch_valid,
  input  logic [127:0] ch_data,
  input  logic         det_ready,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  input  logic         scan_en,
  input  logic [11:0]  scan_in
);

  localparam logic [2:0] PHASE_IDLE = 3'd0;

  // Minimum reset lengths of the specification, in cycles of each clock
  localparam int COMPUTE_RESET_CYCLES = 16;
  localparam int CONTROL_RESET_CYCLES = 4;

  // Control word of an idle lane at operation 0, step 0 and factor 0
  localparam unit_control_t IDLE_CONTROL = '{shift: 4'd15, move_position: 2'd3, kind: OP_PHASE, default: '0};

  // ==========================================================================
  // Design
  // ==========================================================================
  // Every register, latch and synchronizer starts in any state, and scan_en
  // is free, so each gate starts open or closed.
  logic clk;

  proof_clock u_clock (
    .clk (clk)
  );

  katabatic_qrd #(
    .NUM_UNITS (NUM_UNITS)
  ) u_design (
    .clk       (clk),
    .rst_n     (rst_n),
    .ctl_clk   (ctl_clk),
    .ctl_rst_n (ctl_rst_n),
    .ch_valid  (ch_valid),
    .ch_ready  (),
    .ch_data   (ch_data),
    .det_valid (),
    .det_ready (det_ready),
    .det_data  (),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (),
    .reg_rdata (),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  ()
  );

  // ==========================================================================
  // Reset pins low for the minimum length
  // ==========================================================================
  // Each count is the number of rising edges of its clock at which its reset
  // pin was sampled low. ctl_clk starts low, so its first edge samples a pin
  // value that the proof has seen.
  logic       started       = 1'b0;
  logic [4:0] compute_edges = 5'd0;
  logic [2:0] control_edges = 3'd0;
  logic       compute_check;
  logic       control_check;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (compute_edges <= 5'(COMPUTE_RESET_CYCLES)) begin
      compute_edges <= compute_edges + 5'd1;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (control_edges <= 3'(CONTROL_RESET_CYCLES)) begin
      control_edges <= control_edges + 3'd1;
    end
  end

  always_comb begin
    if (!started)
      assume (!ctl_clk);
    if (compute_edges < 5'(COMPUTE_RESET_CYCLES))
      assume (!rst_n);
    if (control_edges < 3'(CONTROL_RESET_CYCLES))
      assume (!ctl_rst_n);
  end

  // Each reset acts at the third edge and holds through the last edge of its
  // minimum length
  assign compute_check = compute_edges >= 5'd3 && compute_edges <= 5'(COMPUTE_RESET_CYCLES);
  assign control_check = control_edges >= 3'd3 && control_edges <= 3'(CONTROL_RESET_CYCLES);

  // ==========================================================================
  // Compute domain
  // ==========================================================================
  for (genvar u = 0; u < NUM_UNITS; u++) begin : g_lane
    always_comb begin
      if (compute_check) begin
        assert (u_design.u_sequencer.g_unit[u].phase == PHASE_IDLE);
        assert (u_design.u_sequencer.g_unit[u].operation == 5'd0);
        assert (u_design.u_sequencer.g_unit[u].step == 4'd0);
        assert (u_design.u_sequencer.g_unit[u].factor == 2'd0);
        assert (u_design.u_sequencer.g_unit[u].control == IDLE_CONTROL);
      end
    end
  end

  always_comb begin
    if (compute_check) begin
      // Input buffer
      assert (u_design.u_input_buffer.ready_q == 1'b1);
      assert (u_design.u_input_buffer.capture_valid == 1'b0);
      assert (u_design.u_input_buffer.capture_beat == 2'd0);
      assert (u_design.u_input_buffer.accept_beat == 2'd0);
      assert (u_design.u_input_buffer.input_event == 1'b0);
      assert (u_design.u_input_buffer.write_pointer == 8'd0);
      assert (u_design.u_input_buffer.read_pointer == 8'd0);
      assert (u_design.u_input_buffer.read_now == 1'b0);
      assert (u_design.u_input_buffer.occupied == 9'd0);
      assert (u_design.u_input_buffer.whole == 9'd0);
      assert (u_design.u_input_buffer.read_available == 1'b0);

      // Dispatch
      assert (u_design.u_dispatch.unit_start == '0);
      assert (u_design.u_dispatch.next_slot == '0);
      assert (u_design.u_dispatch.in_flight == '0);

      // Result bus
      assert (u_design.u_result_bus.unit_grant == '0);
      assert (u_design.u_result_bus.priority_mask == '0);
      assert (u_design.u_result_bus.write_valid == 1'b0);

      // Output banks
      assert (u_design.u_output_banks.read_select == '0);
      assert (u_design.u_output_banks.slot_complete == '0);

      // Output reader
      assert (u_design.u_output_reader.head_slot == '0);
      assert (u_design.u_output_reader.word == KIND_R0);
      assert (u_design.u_output_reader.in_flight == 1'b0);
      assert (u_design.u_output_reader.credit_return == 1'b0);
      assert (u_design.u_output_reader.out_valid == 1'b0);
      assert (u_design.u_output_reader.skid_valid == 1'b0);
      assert (u_design.u_output_reader.beat_count == 3'd0);
      assert (u_design.u_output_reader.output_event == 1'b0);

      // Register file
      assert (u_design.u_reg_file.dispatch_enable == 1'b0);
      assert (u_design.u_reg_file.in_count == 32'd0);
      assert (u_design.u_reg_file.out_count == 32'd0);
      assert (u_design.u_reg_file.sat_count == 32'd0);

      // Ports
      assert (!u_design.ch_ready);
      assert (!u_design.det_valid);
    end
  end

  // ==========================================================================
  // Control domain
  // ==========================================================================
  always_comb begin
    if (control_check) begin
      assert (u_design.u_reg_port.request_level == 1'b0);
      assert (u_design.u_reg_port.acknowledge_pulse == 1'b0);
      assert (!u_design.reg_ack);
    end
  end

  // ==========================================================================
  // Planted breaks
  // ==========================================================================
  // Each is one gate's enable without its reset term. The proof script drives
  // the awake net from it.
  if (BREAK == "dispatch") begin : g_break
    logic awake;

    assign awake = u_design.u_dispatch.read_take | u_design.u_dispatch.credit_return |
                   (|u_design.u_dispatch.unit_start);
  end else if (BREAK == "unit") begin : g_break
    logic awake;

    assign awake = u_design.u_sequencer.unit_start[0] | (u_design.u_sequencer.g_unit[0].phase != PHASE_IDLE);
  end

endmodule
