# Scan chain check on the placed layout

source flow/settings.tcl
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build/place/lsm_placed.def"}]
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $macro_lef($master)
}
read_def $def
source flow/regions.tcl

set chain_count 20
set chain_limit 1400

# First stages are the meta registers of lsm_sync and lsm_reset_sync
set first_stage {\.meta(\\?\[[0-9]+\\?\])?($|\$)}

set failures 0
proc fail {text} {
    global failures
    if {$failures < 40} { puts "FAIL $text" }
    incr failures
}

# Source of a net
# Buffers and inverters are looked through, so repair and hold buffers on the chain count as wire. The
# result is {port NAME inversions}, {flop INST inversions}, or {open|cell ...} where the chain is cut.
proc source_of {net} {
    set inversions 0
    while {1} {
        if {$net eq "NULL"} { return [list open "" $inversions] }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return [list port [$port getName] $inversions] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [list open [$net getName] $inversions] }
        set cell [$driver getInst]
        if {[$cell findITerm SCD] ne "NULL"} { return [list flop $cell $inversions] }
        set master [[$cell getMaster] getName]
        set inputs {}
        foreach term [$cell getITerms] {
            if {[$term isInputSignal]} { lappend inputs $term }
        }
        if {[llength $inputs] != 1 || ![regexp {_(inv|buf|dlygate)} $master]} { return [list cell $cell $inversions] }
        if {[string match *_inv* $master]} { incr inversions }
        set net [[lindex $inputs 0] getNet]
    }
}

proc describe {source} {
    lassign $source kind object
    switch $kind {
        port { return "port $object" }
        flop - cell { return "[$object getName] ([[$object getMaster] getName])" }
        default { return [expr {$object eq "" ? "no net" : "net $object, which has no driver"}] }
    }
}

# Spare flops that the metal fixes put on a chain, from the used-spare list: those whose SCD is listed on a
# net as the last release leaves it
set fix_flops {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    set channel [open $::env(SPARE_USED)]
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] release name cell pin net
        if {[string match spare_* $name] && $pin eq "SCD"} { dict set fix_flops $name [expr {$net ne "-"}] }
    }
    close $channel
}
proc fix_flop {inst} {
    global fix_flops
    set name [$inst getName]
    return [expr {[dict exists $fix_flops $name] && [dict get $fix_flops $name]}]
}

# Scan enables
set flops {}
set gates 0
set enables 0
foreach inst [$block getInsts] {
    set sce [$inst findITerm SCE]
    if {$sce eq "NULL" || ([string match spare_* [$inst getName]] && ![fix_flop $inst])} continue
    if {[$inst findITerm SCD] ne "NULL"} { lappend flops $inst } else { incr gates }
    lassign [source_of [$sce getNet]] kind object inversions
    if {$kind ne "port" || $object ne "scan_en" || $inversions % 2} {
        fail "SCE of [$inst getName] comes from [describe [list $kind $object]]"
    } else {
        incr enables
    }
}
puts "enables: $enables of [llength $flops] scan flops and $gates clock gates on scan_en"

# Buffer tree of scan_en
# The Liberty fanout limit of 8 also bounds each net of the tree.
set tree_fanout 8
set nets [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set levels 0
set widest 0
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set loads 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            incr loads
            set cell [$term getInst]
            if {![regexp {_(inv|buf|dlygate)} [[$cell getMaster] getName]]} continue
            incr buffers
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set nets $next
    incr levels
}
puts "scan_en: $buffers buffers in $levels levels, at most $widest loads a net"
if {$widest > $tree_fanout} { fail "a net of the scan_en tree has $widest loads" }

# Links from each SCD back to the flop or port before it
foreach inst $flops {
    lassign [source_of [[$inst findITerm SCD] getNet]] kind object inversions
    if {$kind eq "flop" && $object eq $inst} {
        fail "[$inst getName] shifts into itself"
    } elseif {$kind eq "flop"} {
        if {[info exists successor($object)]} { fail "[$object getName] feeds both [$successor($object) getName] and [$inst getName]" }
        set successor($object) $inst
        set before($inst) [list $object $inversions]
    } elseif {$kind eq "port" && [regexp {^scan_in\[(\d+)\]$} $object -> index]} {
        set before($inst) [list $object $inversions]
    } else {
        fail "SCD of [$inst getName] comes from [describe [list $kind $object]]"
    }
}

# Chains, traced from each scan_out back to its scan_in
file mkdir $build/scan
set table [open $build/scan/[file rootname [file tail $def]].chains w]
set complete 0
puts [format "%-5s %-5s %-6s %-4s %s" chain clock flops inv "first ... last"]
for {set index 0} {$index < $chain_count} {incr index} {
    set port [$block findBTerm "scan_out\[$index\]"]
    if {$port eq "NULL"} {
        fail "there is no port scan_out\[$index\]"
        continue
    }
    lassign [source_of [$port getNet]] kind tail inversions
    if {$kind ne "flop"} {
        fail "scan_out\[$index\] comes from [describe [list $kind $tail]]"
        continue
    }
    if {[regexp $first_stage [$tail getName]]} { fail "chain $index ends on the synchronizer stage [$tail getName]" }
    set clock [clock_port [$tail findITerm CLK]]
    set length 0
    set foreign {}
    set inst $tail
    set head ""
    while {1} {
        if {[info exists on_chain($inst)]} { fail "chain $index runs into [$inst getName] a second time"; break }
        set on_chain($inst) $index
        incr length
        if {[clock_port [$inst findITerm CLK]] ne $clock} { lappend foreign [$inst getName] }
        if {![info exists before($inst)]} break
        lassign $before($inst) previous hop
        incr inversions $hop
        if {[string match scan_in* $previous]} { set head $previous; break }
        set inst $previous
    }
    if {[llength $foreign]} {
        fail "chain $index on $clock holds [llength $foreign] flops of another clock, such as [lindex $foreign 0]"
    }
    if {$head eq ""} {
        fail "chain $index is cut at [$inst getName], $length flops before scan_out\[$index\]"
        continue
    }
    if {$length > $chain_limit} { fail "chain $index has $length flops" }
    if {$head ne "scan_in\[$index\]"} {
        fail "chain $index runs from $head to scan_out\[$index\]"
        continue
    }
    puts [format "%-5d %-5s %-6d %-4d %s ... %s" $index $clock $length $inversions [$inst getName] [$tail getName]]
    puts $table "$index $length [expr {$inversions % 2}]"
    incr complete
}
close $table
if {$complete != $chain_count} { fail "$complete whole chains, not $chain_count" }

# Flops left over
set missed {}
foreach inst $flops {
    if {![info exists on_chain($inst)]} { lappend missed [$inst getName] }
}
if {[llength $missed]} { fail "[llength $missed] scan flops on no chain, such as [lrange $missed 0 2]" }
puts "chains: $complete whole, [array size on_chain] of [llength $flops] scan flops on them"

# Spares
# Spare flops are scan flops with their scan pins tied low, on no chain, but for those that a fix lists on a
# chain, which were checked above as every other scan flop; no flop is left plain.
set spares 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} { fail "[$inst getName] is a plain flop" }
    if {![string match spare_* [$inst getName]] || [$inst findITerm SCD] eq "NULL" || [fix_flop $inst]} continue
    incr spares
    if {[info exists on_chain($inst)]} { fail "spare [$inst getName] is on chain $on_chain($inst)" }
    foreach pin {SCE SCD} {
        lassign [source_of [[$inst findITerm $pin] getNet]] kind object
        if {$kind ne "cell" || ![string match spare_* [$object getName]]} {
            fail "$pin of spare [$inst getName] comes from [describe [list $kind $object]]"
        }
    }
}
puts "spares: $spares spare scan flops, none on a chain, and [llength [lsearch -all [dict values $fix_flops] 1]] on chains by the fixes"

if {$failures} {
    puts "scan check: $failures failures in $def"
    exit 1
}
puts "scan check: pass ($def)"
