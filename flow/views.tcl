# Hand-off views of the final layout, one corner or one mode a session

source flow/settings.tcl
set views $::env(VIEWS_DIR)
set step $::env(VIEW_STEP)
set session [expr {$step eq "model" ? "model_$::env(VIEW_CORNER)" : $step}]
set work $build/views_run/[file tail $views]/$session
file mkdir $views $work

# Liberty of each corner
set corner_libs(slow) [list $slow_lib]
set corner_libs(typ) [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set corner_libs(fast) [list $fast_lib]
foreach master $macro_masters {
    set typical $platform/lib/${master}_typ_1p20V_25C.lib
    if {![file exists $typical]} { set typical $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib }
    lappend corner_libs(slow) $macro_lib($master)
    lappend corner_libs(typ) $typical
    lappend corner_libs(fast) $macro_fast_lib($master)
}

# The 256x64 and 512x64 views give the output capacitance limit in farads in a library counted in pF,
# at every corner. The session reads copies with 64 fF, as the other stages and sign-off do.
proc liberty_copy {path folder} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![string match {*max_capacitance  : "6.4e-14"*} $text]} { return $path }
    set copy $folder/[file tail $path]
    set channel [open $copy w]
    puts -nonewline $channel [string map {{max_capacitance  : "6.4e-14"} {max_capacitance  : 0.064}} $text]
    close $channel
    return $copy
}

# Corners of the session
# A model session loads its own corner alone. With others loaded, the model takes their worst figures in
# places (the minimum period of clk in a fast view came out near the slow corner's). VIEW_LOADED, which
# loads more, serves only the bad input of the check.
if {$step eq "model"} {
    set corner $::env(VIEW_CORNER)
    set loaded [expr {[info exists ::env(VIEW_LOADED)] ? $::env(VIEW_LOADED) : $corner}]
} else {
    set loaded {slow typ fast}
}
define_corners {*}$loaded
foreach name $loaded {
    foreach path $corner_libs($name) {
        read_liberty -corner $name [liberty_copy $path $work]
    }
}
read_db $build/final/lsm_final.odb
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $threads}]

# Wires
# The rules hold one nominal model (DensityModel 0), and the extractor can't scale it. Sign-off takes
# the slow and fast corners' wires as the nominal capacitance times 1.12 and 0.88, so each model's
# parasitics are the nominal extraction with its corner's factor.
set view_cap_scale {slow 1.12 typ 1.0 fast 0.88}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $work/lsm_nominal.spef
if {$step eq "model"} {
    set spef $views/lsm_$corner.spef
    exec python3 flow/scale_spef.py [dict get $view_cap_scale $corner] $work/lsm_nominal.spef $spef >@ stdout
} else {
    set spef $work/lsm_nominal.spef
}
read_spef $spef

# Constraints
# The port budgets take their reference register from the extracted tree, so the SPEF comes first. It
# is read again after the constraints, because a load set after it is timed wrongly until then.
# A model is written from the functional constraints without set_driving_cell, because a driving cell
# adds its delay into every arc of the model.
set ::clock_tree_built 1
if {$step eq "model"} {
    set sdc $work/lsm_func.sdc
    set source [open $func_sdc]
    set copy [open $sdc w]
    foreach line [split [read $source] \n] {
        if {![regexp {^\s*set_driving_cell\M} $line]} { puts $copy $line }
    }
    close $source
    close $copy
} else {
    set sdc constraints/lsm_$step.sdc
}
read_sdc $sdc
read_spef $spef
set_propagated_clock [all_clocks]

# Timing model
if {$step eq "model"} {
    report_checks -to [get_ports {code_valid[0]}] -scene $corner -digits 3 -format end
    source flow/port_clocks.tcl
    write_timing_model -corner $corner -library_name lsm_$corner -cell_name lsm $views/lsm_$corner.lib

    # The model's area is the sum of its instances. The chip budgets the block by its outline, which is
    # what the abstract gives, so the cell takes the die's area.
    set die [[ord::get_db_block] getDieArea]
    set die_area [expr {[$die dx] * [$die dy] / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
    set channel [open $views/lsm_$corner.lib]
    set text [read $channel]
    close $channel
    if {![regsub {(cell \("lsm"\) \{\s*area : )[0-9.]+;} $text "\\1[format %.3f $die_area];" text]} {
        error "lsm_$corner.lib has no area for cell lsm"
    }
    set channel [open $views/lsm_$corner.lib w]
    puts -nonewline $channel $text
    close $channel
    exit
}

# Constraints for integration
# write_sdc names the slow library on every driving cell, and a session of another corner then stops
# at the first one. The name is dropped, so that the file reads at every corner.
write_sdc -digits 4 $work/lsm_$step.sdc
set channel [open $work/lsm_$step.sdc]
set text [read $channel]
close $channel
regsub -all -line {^(set_driving_cell )-library \S+ } $text {\1} text
set channel [open $views/lsm_$step.sdc w]
puts -nonewline $channel $text
close $channel

# Abstract
if {$step eq "func"} {
    write_abstract_lef $views/lsm.lef
}
