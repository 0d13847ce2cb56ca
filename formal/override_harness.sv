// ============================================================================
// override_harness.sv  Gated block against its always-open copy
// ============================================================================

`define SAME(path) assert (u_gated.path == u_open.path);

module override_harness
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

  // ==========================================================================
  // Two copies of the block
  // ==========================================================================
  // Both copies take the same inputs in every step, and ctl_clk is free. The
  // proof script drives every awake net of u_open to 1, so u_open is the
  // block without clock gating. In u_gated, CG_DISABLE is reached only by
  // register writes from the free port inputs, so it may rise and fall at any
  // access. Both start from all zeros, in which both resets are asserted.
  logic clk;

  proof_clock u_clock (
    .clk (clk)
  );

  katabatic_qrd #(
    .NUM_UNITS (NUM_UNITS)
  ) u_gated (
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

  katabatic_qrd #(
    .NUM_UNITS (NUM_UNITS)
  ) u_open (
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
  // Units and SRAMs
  // ==========================================================================
  // Their outputs are free, and equal in both copies. Each is a function of
  // its own inputs, which are asserted equal below, and of its state, which
  // starts equal.
  for (genvar u = 0; u < NUM_UNITS; u++) begin : g_unit
    always_comb begin
      assume (u_gated.gen_unit[u].u_unit.result_word == u_open.gen_unit[u].u_unit.result_word);
      assume (u_gated.gen_unit[u].u_unit.result_saturated == u_open.gen_unit[u].u_unit.result_saturated);
    end
  end

  always_comb begin
    assume (u_gated.u_input_buffer.IB0.u_macro.rd_out == u_open.u_input_buffer.IB0.u_macro.rd_out);
    assume (u_gated.u_input_buffer.IB1.u_macro.rd_out == u_open.u_input_buffer.IB1.u_macro.rd_out);
    assume (u_gated.u_input_buffer.IB2.u_macro.rd_out == u_open.u_input_buffer.IB2.u_macro.rd_out);
    assume (u_gated.u_output_banks.RB0.u_macro.rd_out == u_open.u_output_banks.RB0.u_macro.rd_out);
    assume (u_gated.u_output_banks.RB1.u_macro.rd_out == u_open.u_output_banks.RB1.u_macro.rd_out);
    assume (u_gated.u_output_banks.RB2.u_macro.rd_out == u_open.u_output_banks.RB2.u_macro.rd_out);
    assume (u_gated.u_output_banks.RB3.u_macro.rd_out == u_open.u_output_banks.RB3.u_macro.rd_out);
    assume (u_gated.u_output_banks.DB0.u_macro.rd_out == u_open.u_output_banks.DB0.u_macro.rd_out);
    assume (u_gated.u_output_banks.DB1.u_macro.rd_out == u_open.u_output_banks.DB1.u_macro.rd_out);
  end

  // ==========================================================================
  // End of the first compute reset
  // ==========================================================================
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    if (u_gated.compute_reset) begin
      reset_done <= 1'b1;
    end
  end

  always_comb begin
    assert (reset_done || u_gated.compute_reset);
  end

  // ==========================================================================
  // Sequencer lanes
  // ==========================================================================
  // An idle lane that is not started must compute its own control word, or
  // its closed gate would hold a word that the open copy replaces. Reset and
  // every move into idle set that word.
  for (genvar u = 0; u < NUM_UNITS; u++) begin : g_lane
    always_comb begin
      assert (u_open.u_sequencer.g_unit[u].u_clock_gate.enable);
      if (reset_done && u_gated.u_sequencer.g_unit[u].phase == PHASE_IDLE && !u_gated.unit_start[u])
        assert (u_gated.u_sequencer.g_unit[u].control == u_gated.u_sequencer.g_unit[u].control_next);

      `SAME(u_sequencer.g_unit[u].phase)
      `SAME(u_sequencer.g_unit[u].operation)
      `SAME(u_sequencer.g_unit[u].step)
      `SAME(u_sequencer.g_unit[u].factor)
      `SAME(u_sequencer.g_unit[u].control)
      `SAME(gen_unit[u].u_unit.control)
    end
  end

  // ==========================================================================
  // Registers, SRAM pins and outputs
  // ==========================================================================
  always_comb begin
    // Gates of u_open, as the proof script sets them
    assert (u_open.u_input_buffer.u_clock_gate.enable);
    assert (u_open.u_dispatch.u_clock_gate.enable);
    assert (u_open.u_result_bus.u_clock_gate.enable);
    assert (u_open.u_output_banks.u_clock_gate.enable);
    assert (u_open.u_output_reader.u_clock_gate.enable);
    assert (u_open.u_reg_file.u_clock_gate.enable);
    assert (u_open.u_reg_port.u_clock_gate.enable);

    // Resets
    `SAME(u_compute_reset.u_sync.first_stage)
    `SAME(u_compute_reset.u_sync.second_stage)
    `SAME(u_control_reset.u_sync.first_stage)
    `SAME(u_control_reset.u_sync.second_stage)

    // Input buffer
    `SAME(u_input_buffer.ready_q)
    `SAME(u_input_buffer.capture_data)
    `SAME(u_input_buffer.capture_valid)
    `SAME(u_input_buffer.capture_beat)
    `SAME(u_input_buffer.accept_beat)
    `SAME(u_input_buffer.input_event)
    `SAME(u_input_buffer.write_pointer)
    `SAME(u_input_buffer.read_pointer)
    `SAME(u_input_buffer.read_now)
    `SAME(u_input_buffer.occupied)
    `SAME(u_input_buffer.whole)
    `SAME(u_input_buffer.read_available)

    // Input SRAM pins
    `SAME(u_input_buffer.IB0.chip_enable)
    `SAME(u_input_buffer.IB0.write_enable)
    `SAME(u_input_buffer.IB0.address)
    `SAME(u_input_buffer.IB0.write_data)
    `SAME(u_input_buffer.IB1.chip_enable)
    `SAME(u_input_buffer.IB1.write_enable)
    `SAME(u_input_buffer.IB1.address)
    `SAME(u_input_buffer.IB1.write_data)
    `SAME(u_input_buffer.IB2.chip_enable)
    `SAME(u_input_buffer.IB2.write_enable)
    `SAME(u_input_buffer.IB2.address)
    `SAME(u_input_buffer.IB2.write_data)

    // Dispatch
    `SAME(u_dispatch.unit_start)
    `SAME(u_dispatch.next_slot)
    `SAME(u_dispatch.in_flight)
    `SAME(u_dispatch.unit_slot)

    // Result bus
    `SAME(u_result_bus.unit_grant)
    `SAME(u_result_bus.priority_mask)
    `SAME(u_result_bus.write_valid)
    `SAME(u_result_bus.write_kind)
    `SAME(u_result_bus.write_slot)
    `SAME(u_result_bus.write_data)
    `SAME(u_result_bus.write_saturated)

    // Output banks
    `SAME(u_output_banks.read_select)
    `SAME(u_output_banks.slot_complete)

    // Bank SRAM pins
    `SAME(u_output_banks.RB0.chip_enable)
    `SAME(u_output_banks.RB0.write_enable)
    `SAME(u_output_banks.RB0.address)
    `SAME(u_output_banks.RB0.write_data)
    `SAME(u_output_banks.RB1.chip_enable)
    `SAME(u_output_banks.RB1.write_enable)
    `SAME(u_output_banks.RB1.address)
    `SAME(u_output_banks.RB1.write_data)
    `SAME(u_output_banks.RB2.chip_enable)
    `SAME(u_output_banks.RB2.write_enable)
    `SAME(u_output_banks.RB2.address)
    `SAME(u_output_banks.RB2.write_data)
    `SAME(u_output_banks.RB3.chip_enable)
    `SAME(u_output_banks.RB3.write_enable)
    `SAME(u_output_banks.RB3.address)
    `SAME(u_output_banks.RB3.write_data)
    `SAME(u_output_banks.DB0.chip_enable)
    `SAME(u_output_banks.DB0.write_enable)
    `SAME(u_output_banks.DB0.address)
    `SAME(u_output_banks.DB0.write_data)
    `SAME(u_output_banks.DB1.chip_enable)
    `SAME(u_output_banks.DB1.write_enable)
    `SAME(u_output_banks.DB1.address)
    `SAME(u_output_banks.DB1.write_data)

    // Output reader
    `SAME(u_output_reader.head_slot)
    `SAME(u_output_reader.word)
    `SAME(u_output_reader.in_flight)
    `SAME(u_output_reader.credit_return)
    `SAME(u_output_reader.out_valid)
    `SAME(u_output_reader.out_data)
    `SAME(u_output_reader.skid_valid)
    `SAME(u_output_reader.skid_data)
    `SAME(u_output_reader.beat_count)
    `SAME(u_output_reader.output_event)

    // Register file
    `SAME(u_reg_file.u_request_sync.first_stage)
    `SAME(u_reg_file.u_request_sync.second_stage)
    `SAME(u_reg_file.acknowledge_level)
    `SAME(u_reg_file.dispatch_enable)
    `SAME(u_reg_file.clock_gate_disable)
    `SAME(u_reg_file.in_count)
    `SAME(u_reg_file.out_count)
    `SAME(u_reg_file.sat_count)
    `SAME(u_reg_file.hold_rdata)

    // Register port
    `SAME(u_reg_port.u_acknowledge_sync.first_stage)
    `SAME(u_reg_port.u_acknowledge_sync.second_stage)
    `SAME(u_reg_port.u_compute_reset_sync.first_stage)
    `SAME(u_reg_port.u_compute_reset_sync.second_stage)
    `SAME(u_reg_port.request_level)
    `SAME(u_reg_port.acknowledge_pulse)
    `SAME(u_reg_port.hold_write)
    `SAME(u_reg_port.hold_address)
    `SAME(u_reg_port.hold_wdata)
    `SAME(u_reg_port.reg_rdata)

    // Outputs
    `SAME(ch_ready)
    `SAME(det_valid)
    `SAME(det_data)
    `SAME(reg_ack)
    `SAME(reg_rdata)
    `SAME(scan_out)
  end

  // ==========================================================================
  // Override in u_gated
  // ==========================================================================
  // While CG_DISABLE is 1, every covered gate of u_gated has its enable
  // high. The break that closes a gate leaves this check out, so that it can
  // fail on the comparison alone.
  if (BREAK != "override_closes") begin : g_override
    for (genvar u = 0; u < NUM_UNITS; u++) begin : g_lane
      always_comb begin
        if (u_gated.u_reg_file.clock_gate_disable)
          assert (u_gated.u_sequencer.g_unit[u].u_clock_gate.enable);
      end
    end

    always_comb begin
      if (u_gated.u_reg_file.clock_gate_disable) begin
        assert (u_gated.u_input_buffer.u_clock_gate.enable);
        assert (u_gated.u_dispatch.u_clock_gate.enable);
        assert (u_gated.u_result_bus.u_clock_gate.enable);
        assert (u_gated.u_output_banks.u_clock_gate.enable);
        assert (u_gated.u_output_reader.u_clock_gate.enable);
        assert (u_gated.u_reg_file.u_clock_gate.enable);
      end
    end
  end

  // ==========================================================================
  // Planted breaks
  // ==========================================================================
  // An override that closes the input buffer gate where it must open: the
  // enable of release 1.1 exclusive-ORed with CG_DISABLE instead of ORed.
  // The proof script drives the awake net of u_gated from it, and any
  // counterexample must first write CLOCK_CTRL through the port.
  if (BREAK == "override_closes") begin : g_break
    logic awake;

    assign awake = (u_gated.u_input_buffer.rst | u_gated.u_input_buffer.ch_valid |
                    u_gated.u_input_buffer.read_take | u_gated.u_input_buffer.read_now |
                    u_gated.u_input_buffer.capture_valid | u_gated.u_input_buffer.input_event |
                    ~u_gated.u_input_buffer.ready_q | (u_gated.u_input_buffer.occupied != 9'd0) |
                    (u_gated.u_input_buffer.whole != 9'd0) | u_gated.u_input_buffer.read_available) ^
                   u_gated.u_input_buffer.clock_gate_disable;
  end else if (BREAK == "override_missing") begin : g_break
    logic awake;

    // The result bus gate left on its release 1.1 enable, which is still
    // transparent, so only the override check above can fail
    assign awake = u_gated.u_result_bus.rst | (|u_gated.u_result_bus.unit_request) |
                   (|u_gated.u_result_bus.unit_grant) | u_gated.u_result_bus.write_valid;
  end

endmodule

`undef SAME
