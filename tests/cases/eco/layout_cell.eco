# ============================================================================
# layout_cell.eco  A net named through a clock tree buffer
# ============================================================================
spare_00_buf/A      @clkbuf_0_clk/Y
spare_00_buf/Y      eco_test_clock
