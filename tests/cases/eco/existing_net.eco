# ============================================================================
# existing_net.eco  A new net that has the name of a port
# ============================================================================
spare_00_buf/A      @u_reg_file.dispatch_enable$_DFFE_PP_/QN
spare_00_buf/Y      rst_n
