# ============================================================================
# clock_ctrl.eco  Spare cells and connections of CLOCK_CTRL.CG_DISABLE
# ============================================================================
# One connection a line: a pin, then the net that it moves to. @INST/PIN is
# the net that pin is on in the base; other names are new nets. Names keep
# the database's escapes.
# Address 0x1C: bits 7, 6, 5, 1 and 0 low, bits 4, 3 and 2 high
spare_00_nand0/A                                         @u_reg_port.hold_address\[7\]$_DFFE_PP_/QN
spare_00_nand0/B                                         @u_reg_port.hold_address\[6\]$_DFFE_PP_/QN
spare_00_nand0/Y                                         eco_address_7_6
spare_00_nand1/A                                         @u_reg_port.hold_address\[5\]$_DFFE_PP_/QN
spare_00_nand1/B                                         @u_reg_port.hold_address\[1\]$_DFFE_PP_/QN
spare_00_nand1/Y                                         eco_address_5_1
spare_00_nor0/A                                          @u_reg_port.hold_address\[4\]$_DFFE_PP_/QN
spare_00_nor0/B                                          @u_reg_port.hold_address\[3\]$_DFFE_PP_/QN
spare_00_nor0/Y                                          eco_address_4_3
spare_00_nor1/A                                          eco_address_7_6
spare_00_nor1/B                                          eco_address_5_1
spare_00_nor1/Y                                          eco_address_low
spare_41_nand0/A                                         eco_address_low
spare_41_nand0/B                                         eco_address_4_3
spare_41_nand0/Y                                         eco_address_upper_n
spare_41_nor0/A                                          eco_address_upper_n
spare_41_nor0/B                                          @u_reg_port.hold_address\[2\]$_DFFE_PP_/QN
spare_41_nor0/Y                                          eco_address_upper
spare_41_nand1/A                                         eco_address_upper
spare_41_nand1/B                                         @u_reg_port.hold_address\[0\]$_DFFE_PP_/QN
spare_41_nand1/Y                                         eco_select_n

# Write strobe: an access performed, a write, and the address
spare_41_nor1/A                                          eco_select_n
spare_41_nor1/B                                          @u_reg_port.hold_write$_DFFE_PP_/QN
spare_41_nor1/Y                                          eco_select_write
spare_40_nand0/A                                         eco_select_write
spare_40_nand0/B                                         @_081742_/Y
spare_40_nand0/Y                                         eco_write_n
spare_40_inv0/A                                          eco_write_n
spare_40_inv0/Y                                          eco_write

# Held write data delayed for hold in shift, where both clocks are timed together
spare_00_buf/A                                           @u_reg_port.hold_wdata\[0\]$_DFFE_PP_/QN
spare_00_buf/Y                                           eco_write_data_delay_0
spare_00_inv0/A                                          eco_write_data_delay_0
spare_00_inv0/Y                                          eco_write_data_delay_1
spare_00_inv1/A                                          eco_write_data_delay_1
spare_00_inv1/Y                                          eco_write_data_delay_2
spare_41_buf/A                                           eco_write_data_delay_2
spare_41_buf/Y                                           eco_write_data_n

# Next state, inverted by the AND-OR: the written bit or the held one, cleared in reset
spare_40_ao22/A1                                         eco_write
spare_40_ao22/A2                                         eco_write_data_n
spare_40_ao22/B1                                         eco_write_n
spare_40_ao22/B2                                         eco_override_local
spare_40_ao22/Y                                          eco_next_n
spare_40_nor0/A                                          eco_next_n
spare_40_nor0/B                                          @_081741_/C
spare_40_nor0/Y                                          eco_next

# CG_DISABLE flop on the register file's gated clock, on the chain ahead of DISPATCH_EN
spare_40_sdfh/D                                          eco_next
spare_40_sdfh/CLK                                        @u_reg_file.dispatch_enable$_DFFE_PP_/CLK
spare_40_sdfh/SE                                         @u_reg_file.dispatch_enable$_DFFE_PP_/SE
spare_40_sdfh/SI                                         @u_reg_file.dispatch_enable$_DFFE_PP_/SI
spare_40_sdfh/QN                                         eco_clock_gate_disable_n
u_reg_file.dispatch_enable$_DFFE_PP_/SI                  eco_override_local

# Read data bit 0: CG_DISABLE joins the value read at 0x1C, with a buffer for hold in shift
spare_02_buf/A                                           eco_select_n
spare_02_buf/Y                                           eco_select_delayed_n
spare_02_nor0/A                                          eco_select_delayed_n
spare_02_nor0/B                                          eco_override_local
spare_02_nor0/Y                                          eco_read_select
spare_02_nor1/A                                          @u_reg_file.hold_rdata\[0\]$_DFFE_PP_/D
spare_02_nor1/B                                          eco_read_select
spare_02_nor1/Y                                          eco_read_data_n
spare_02_inv0/A                                          eco_read_data_n
spare_02_inv0/Y                                          eco_read_data
u_reg_file.hold_rdata\[0\]$_DFFE_PP_/D                   eco_read_data

# Override to the gates: a spine of buffers about 50 um apart north along the
# unit array, each driving the next and the gates beside it. The flop drives
# only the spine and a local buffer, which takes the flop's own loads and the
# branch to the east edge.
spare_03_buf/A                                           eco_clock_gate_disable_n
spare_03_buf/Y                                           eco_override_spine_1
spare_11_buf/A                                           eco_override_spine_1
spare_11_buf/Y                                           eco_override_spine_2
spare_19_buf/A                                           eco_override_spine_2
spare_19_buf/Y                                           eco_override_spine_3
spare_23_buf/A                                           eco_override_spine_3
spare_23_buf/Y                                           eco_override_spine_4
spare_10_buf/A                                           eco_override_spine_2
spare_10_buf/Y                                           eco_override_west
spare_40_buf/A                                           eco_clock_gate_disable_n
spare_40_buf/Y                                           eco_override_local
spare_04_buf/A                                           eco_override_local
spare_04_buf/Y                                           eco_override_east_1
spare_12_buf/A                                           eco_override_east_1
spare_12_buf/Y                                           eco_override_east_2

# Each covered gate: enable or CG_DISABLE, by an inverter and a NAND beside the gate
spare_40_inv1/A                                          @u_reg_file.u_clock_gate.u_cell/ENA
spare_40_inv1/Y                                          eco_register_file_enable_n
spare_40_nand1/A                                         eco_register_file_enable_n
spare_40_nand1/B                                         eco_override_local
spare_40_nand1/Y                                         eco_register_file_enable
u_reg_file.u_clock_gate.u_cell/ENA                       eco_register_file_enable
spare_43_inv0/A                                          @u_sequencer.g_unit\[0\].u_clock_gate.u_cell/ENA
spare_43_inv0/Y                                          eco_lane_0_enable_n
spare_43_nand0/A                                         eco_lane_0_enable_n
spare_43_nand0/B                                         eco_override_spine_1
spare_43_nand0/Y                                         eco_lane_0_enable
u_sequencer.g_unit\[0\].u_clock_gate.u_cell/ENA          eco_lane_0_enable
spare_38_inv0/A                                          @u_output_banks.u_clock_gate.u_cell/ENA
spare_38_inv0/Y                                          eco_output_banks_enable_n
spare_38_nand0/A                                         eco_output_banks_enable_n
spare_38_nand0/B                                         eco_override_spine_1
spare_38_nand0/Y                                         eco_output_banks_enable
u_output_banks.u_clock_gate.u_cell/ENA                   eco_output_banks_enable
spare_36_inv0/A                                          @u_dispatch.u_clock_gate.u_cell/ENA
spare_36_inv0/Y                                          eco_dispatch_enable_n
spare_36_nand0/A                                         eco_dispatch_enable_n
spare_36_nand0/B                                         eco_override_spine_2
spare_36_nand0/Y                                         eco_dispatch_enable
u_dispatch.u_clock_gate.u_cell/ENA                       eco_dispatch_enable
spare_44_inv0/A                                          @u_sequencer.g_unit\[1\].u_clock_gate.u_cell/ENA
spare_44_inv0/Y                                          eco_lane_1_enable_n
spare_44_nand0/A                                         eco_lane_1_enable_n
spare_44_nand0/B                                         eco_override_spine_2
spare_44_nand0/Y                                         eco_lane_1_enable
u_sequencer.g_unit\[1\].u_clock_gate.u_cell/ENA          eco_lane_1_enable
spare_37_inv0/A                                          @u_input_buffer.u_clock_gate.u_cell/ENA
spare_37_inv0/Y                                          eco_input_buffer_enable_n
spare_37_nand0/A                                         eco_input_buffer_enable_n
spare_37_nand0/B                                         eco_override_west
spare_37_nand0/Y                                         eco_input_buffer_enable
u_input_buffer.u_clock_gate.u_cell/ENA                   eco_input_buffer_enable
spare_39_inv0/A                                          @u_output_reader.u_clock_gate.u_cell/ENA
spare_39_inv0/Y                                          eco_output_reader_enable_n
spare_39_nand0/A                                         eco_output_reader_enable_n
spare_39_nand0/B                                         eco_override_east_2
spare_39_nand0/Y                                         eco_output_reader_enable
u_output_reader.u_clock_gate.u_cell/ENA                  eco_output_reader_enable
spare_45_inv0/A                                          @u_sequencer.g_unit\[2\].u_clock_gate.u_cell/ENA
spare_45_inv0/Y                                          eco_lane_2_enable_n
spare_45_nand0/A                                         eco_lane_2_enable_n
spare_45_nand0/B                                         eco_override_spine_3
spare_45_nand0/Y                                         eco_lane_2_enable
u_sequencer.g_unit\[2\].u_clock_gate.u_cell/ENA          eco_lane_2_enable
spare_42_inv0/A                                          @u_result_bus.u_clock_gate.u_cell/ENA
spare_42_inv0/Y                                          eco_result_bus_enable_n
spare_42_nand0/A                                         eco_result_bus_enable_n
spare_42_nand0/B                                         eco_override_spine_3
spare_42_nand0/Y                                         eco_result_bus_enable
u_result_bus.u_clock_gate.u_cell/ENA                     eco_result_bus_enable
spare_46_inv0/A                                          @u_sequencer.g_unit\[3\].u_clock_gate.u_cell/ENA
spare_46_inv0/Y                                          eco_lane_3_enable_n
spare_46_nand0/A                                         eco_lane_3_enable_n
spare_46_nand0/B                                         eco_override_spine_4
spare_46_nand0/Y                                         eco_lane_3_enable
u_sequencer.g_unit\[3\].u_clock_gate.u_cell/ENA          eco_lane_3_enable
spare_47_inv0/A                                          @u_sequencer.g_unit\[4\].u_clock_gate.u_cell/ENA
spare_47_inv0/Y                                          eco_lane_4_enable_n
spare_47_nand0/A                                         eco_lane_4_enable_n
spare_47_nand0/B                                         eco_override_spine_4
spare_47_nand0/Y                                         eco_lane_4_enable
u_sequencer.g_unit\[4\].u_clock_gate.u_cell/ENA          eco_lane_4_enable
