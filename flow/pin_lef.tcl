# ============================================================================
# pin_lef.tcl  Abstract of one layout stage for pin checks
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage    [setting_from_env LEF_STAGE placed]
set lef_file $pnr_dir/$stage.lef

read_stage $stage

# The hand-off view is written with the same options, so that both
# abstracts carry the same pin shapes.
write_abstract_lef -bloat_occupied_layers $lef_file.new
file rename -force $lef_file.new $lef_file
puts "wrote $lef_file with [llength [[ord::get_db_block] getBTerms]] pins"
