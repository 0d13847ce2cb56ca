# ============================================================================
# spare_flop.eco  Spare flop and inverters of the register port group
# ============================================================================
# The flop joins the clock net at DISPATCH_EN's clock pin, which the tree
# builder named, and samples DISPATCH_EN through the two inverters. Nothing
# reads the flop's output, so the function stays as it is.
spare_00_inv0/A     @u_reg_file.dispatch_enable$_DFFE_PP_/QN
spare_00_inv0/Y     eco_test_enable
spare_00_inv1/A     eco_test_enable
spare_00_inv1/Y     eco_test_enable_n
spare_00_sdfh/D     eco_test_enable_n
spare_00_sdfh/CLK   @u_reg_file.dispatch_enable$_DFFE_PP_/CLK
spare_00_sdfh/QN    eco_test_sample_n
