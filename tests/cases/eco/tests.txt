# ============================================================================
# tests.txt  Change lists of the metal ECO stage and their outcomes
# ============================================================================
# name           outcome  message of a list that must fail
spare_flop       pass
layout_cell      fail     is on a cell inserted by the layout
missing_pin      fail     no net on u_reg_file.missing_register
existing_net     fail     already exists in the base
