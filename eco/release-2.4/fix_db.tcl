# Database of the fixed layout: the spliced DEF with the flags of the layout it starts from

source flow/settings.tcl
set fix $build/fix
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $macro_lef($master)
}
read_def $fix/lsm_fix.def
set block [ord::get_db_block]

set channel [open $fix/base_flags.tsv]
set count 0
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "inst"} {
        lassign $fields kind name keep status
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "fix: cell $name of the starting layout is missing" }
        $inst setDoNotTouch $keep
        $inst setPlacementStatus $status
    } else {
        set net [$block findNet [lindex $fields 1]]
        if {$net eq "NULL"} { error "fix: net [lindex $fields 1] of the starting layout is missing" }
        $net setDoNotTouch 1
    }
    incr count
}
close $channel
puts "fix: $count flags of the starting layout set"
write_db $fix/lsm_fix.odb
