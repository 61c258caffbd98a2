# Picture of the placed layout

source flow/settings.tcl
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
set def $build/$stage/lsm_[expr {$stage eq "place" ? "placed" : $stage}].def

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $macro_lef($master)
}
read_def $def

# Macros and cell density, without the metal
set options [list -display_option [list "Heat Maps/Placement Density" true]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 4 {*}$options [file rootname $def].png
