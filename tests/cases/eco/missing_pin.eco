# ============================================================================
# missing_pin.eco  A net named through a register that does not exist
# ============================================================================
spare_00_buf/A      @u_reg_file.missing_register$_DFF_P_/QN
spare_00_buf/Y      eco_test_missing
