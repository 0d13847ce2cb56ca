# ============================================================================
# override.sby  Transparency of the CG_DISABLE override
# ============================================================================

[tasks]
override                 proof
override_closes_break    break
override_missing_break   break

[options]
multiclock on
proof: mode prove
proof: depth 6
break: mode bmc
break: depth 120

[engines]
proof: smtbmc z3
break: abc bmc3

[script]
read_verilog -formal proof_clock.v
override:               read_slang -G BREAK="none" --top override_harness qrd_pkg.sv clock_gate.sv clock_gate_cell.sv sync_2ff.sv reset_sync.sv sram_256x128.sv sram_64x256.sv fakeram_256x128_stand_in.sv fakeram7_64x256_stand_in.sv givens_unit_stand_in.sv input_buffer.sv dispatch.sv op_sequencer.sv result_bus.sv output_banks.sv output_reader.sv reg_file.sv reg_port.sv katabatic_qrd.sv override_harness.sv
override_closes_break:  read_slang -G BREAK="override_closes" --top override_harness qrd_pkg.sv clock_gate.sv clock_gate_cell.sv sync_2ff.sv reset_sync.sv sram_256x128.sv sram_64x256.sv fakeram_256x128_stand_in.sv fakeram7_64x256_stand_in.sv givens_unit_stand_in.sv input_buffer.sv dispatch.sv op_sequencer.sv result_bus.sv output_banks.sv output_reader.sv reg_file.sv reg_port.sv katabatic_qrd.sv override_harness.sv
override_missing_break: read_slang -G BREAK="override_missing" --top override_harness qrd_pkg.sv clock_gate.sv clock_gate_cell.sv sync_2ff.sv reset_sync.sv sram_256x128.sv sram_64x256.sv fakeram_256x128_stand_in.sv fakeram7_64x256_stand_in.sv givens_unit_stand_in.sv input_buffer.sv dispatch.sv op_sequencer.sv result_bus.sv output_banks.sv output_reader.sv reg_file.sv reg_port.sv katabatic_qrd.sv override_harness.sv
cd override_harness

# Every gate of u_open always open. The count stops the proof if a group
# or lane is added without its line here.
select -assert-count 12 w:u_open.*.awake
connect -set \u_open.u_input_buffer.awake 1'b1
connect -set \u_open.u_dispatch.awake 1'b1
connect -set \u_open.u_sequencer.g_unit[0].awake 1'b1
connect -set \u_open.u_sequencer.g_unit[1].awake 1'b1
connect -set \u_open.u_sequencer.g_unit[2].awake 1'b1
connect -set \u_open.u_sequencer.g_unit[3].awake 1'b1
connect -set \u_open.u_sequencer.g_unit[4].awake 1'b1
connect -set \u_open.u_result_bus.awake 1'b1
connect -set \u_open.u_output_banks.awake 1'b1
connect -set \u_open.u_output_reader.awake 1'b1
connect -set \u_open.u_reg_file.awake 1'b1
connect -set \u_open.u_reg_port.awake 1'b1

# Planted breaks
override_closes_break:  connect -set \u_gated.u_input_buffer.awake \g_break.awake
override_missing_break: connect -set \u_gated.u_result_bus.awake \g_break.awake

cd ..
prep -top override_harness

# Stand-in outputs free in every step. The two copies then start from zero.
setundef -undriven -anyseq w:*.u_unit.result_word w:*.u_unit.result_saturated w:*.u_macro.rd_out
setundef -zero -init
memory_map
opt -fast

[files]
formal/proof_clock.v
formal/clock_gate_cell.sv
formal/fakeram_256x128_stand_in.sv
formal/fakeram7_64x256_stand_in.sv
formal/givens_unit_stand_in.sv
eco/formal/override_harness.sv
build/eco/src/rtl/qrd_pkg.sv
build/eco/src/rtl/clock_gate.sv
build/eco/src/rtl/sync_2ff.sv
build/eco/src/rtl/reset_sync.sv
build/eco/src/rtl/sram_256x128.sv
build/eco/src/rtl/sram_64x256.sv
build/eco/src/rtl/input_buffer.sv
build/eco/src/rtl/dispatch.sv
build/eco/src/rtl/op_sequencer.sv
build/eco/src/rtl/result_bus.sv
build/eco/src/rtl/output_banks.sv
build/eco/src/rtl/output_reader.sv
build/eco/src/rtl/reg_file.sv
build/eco/src/rtl/reg_port.sv
build/eco/src/rtl/katabatic_qrd.sv
