# ============================================================================
# image.tcl  Picture of a layout stage for the documents
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage       [setting_from_env IMAGE_STAGE placed]
set image_file  [file normalize [setting_from_env IMAGE_FILE $root_dir/doc/images/layout.png]]
set image_width 360

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $pnr_dir/$stage.def

# Macros, pins and either the placement density or the signal routing. At
# this size single cells take under a pixel, and the power grid would hide
# the rest.
set display {}
foreach {control value} {
    Nets/Power                     false
    Nets/Ground                    false
    Instances/Physical/*           false
    Tracks/*                       false
    Misc/Regions                   false
} {
    lappend display -display_option [list $control $value]
}
if {$stage eq "placed"} {
    lappend display -display_option [list "Heat Maps/Placement Density" true]
} else {
    lappend display -display_option [list Instances/StdCells/* false]
}

file mkdir [file dirname $image_file]
save_image -width $image_width {*}$display $image_file
puts "wrote $image_file"
