# Clock tree stage: delay pads, tree, macro branches, trunk rule and repair at both corners

source flow/settings.tcl
set layout $build/place/lsm_placed.odb
source flow/read_layout.tcl
source flow/regions.tcl
source flow/stage_report.tcl

proc um {value} {
    global units
    expr {$value / double($units)}
}

proc pin_of {term} {
    get_pins [[$term getInst] getName]/[[$term getMTerm] getName]
}

set db [ord::get_db]

proc root_gate {lane} {
    [ord::get_db_block] findInst "g_lane\[$lane\].u_lane.u_root_gate.u_cell"
}

# Constant nets
# Placement buffered the tie nets (unused resets, tied selects) like any other, and timing repair then
# shrinks those buffers freely, since the router's timer reads no edge on a constant. Sign-off still holds
# them to the slew limit. Each buffer or inverter with a constant input becomes a tie cell of its output
# value, and the repairs below share and place the ties. Spares and the metal revision's ties are kept as
# they are.
unset_case_analysis [get_ports {test_mode scan_en}]
set constants {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} continue
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    set lib [lindex [get_lib_cells -of_objects [get_cells [$inst getName]]] 0]
    set inverter [get_property $lib is_inverter]
    if {!$inverter && ![get_property $lib is_buffer]} continue
    with_output_to_variable value {report_constant [pin_of $input]}
    if {[regexp {A ([01])} $value -> level]} {
        lappend constants $inst [expr {$inverter ? 1 - $level : $level}]
    }
}
set tie(0) [list [$db findMaster [lindex $tie_low 0]] [lindex $tie_low 1]]
set tie(1) [list [$db findMaster [lindex $tie_high 0]] [lindex $tie_high 1]]
set count 0
foreach {inst level} $constants {
    lassign $tie($level) master pin
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { set output [$term getNet] }
    }
    set box [$inst getBBox]
    set cell [odb::dbInst_create $block $master constant_tie_[incr count]]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    odb::dbInst_destroy $inst
    [$cell findITerm $pin] connect $output
}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} continue
    if {[[$inst getMaster] getName] ni [list [lindex $tie_low 0] [lindex $tie_high 0]]} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || ![$term isOutputSignal]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
        break
    }
}
global_connect
puts "constant nets: [expr {[llength $constants] / 2}] buffers and inverters became tie cells"

# Port buffers
# Every switching port gets its own buffer; scan_en and test_mode are still free here, so they get one too.
buffer_ports
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement

# Read registers at the macro pins
# Every macro output goes straight into its read register, which placement had left up to 200 um away.
# The register moves to its pin, just outside the halo, so that the output stays under the macro's load
# limit of 64 fF.
set moved 0
foreach inst [lsm_macros] {
    set middle [[$inst getBBox] yCenter]
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        set loads {}
        foreach load [[$term getNet] getITerms] {
            if {![$load isOutputSignal]} { lappend loads $load }
        }
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
        set register [[lindex $loads 0] getInst]
        set box [$term getBBox]
        set offset [expr {int(($halo + $row_height) * $units)}]
        set y [expr {[$box yCenter] < $middle ? [$box yCenter] - $offset - [[$register getMaster] getHeight] : [$box yCenter] + $offset}]
        $register setLocation [$box xCenter] $y
        incr moved
    }
}
detailed_placement
puts "read registers moved to their macro pins: $moved"

# Macro clock pins
# They are taken off their lane's clock until the tree stands, so that the tree builder does not balance
# them with the registers. Each lane gets its own short branch afterwards.
foreach inst [lsm_macros] {
    foreach pin {A_CLK A_BIST_CLK} {
        [$inst findITerm $pin] disconnect
    }
}

# Root gates at the macros
# Each lane's root gate moves to the middle of its macro clock pins, which keeps the macro branch short.
foreach lane $lane_ids {
    set xs {}
    set ys {}
    foreach inst [lane_macros $lane] {
        set box [[$inst findITerm A_CLK] getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    [root_gate $lane] setLocation [expr {int($x)}] [expr {int($y)}]
}
detailed_placement

# Delay pads
# Every lane's registers and the rest of clk sit behind equal pads, and the macro branch taps the gate
# ahead of its lane's pad, so the macros come early by about the pad's delay. The tree builder does not
# count the pads, so equal pads leave its balance alone.
set pads {}
set gates {}
foreach lane $lane_ids {
    set gate [root_gate $lane]
    lappend gates $gate
    set box [$gate getBBox]
    set pad [insert_buffer -buffer_cell $clock_pad -net [get_nets [[[$gate findITerm GCLK] getNet] getName]] \
        -location [list [expr {[um [$box xMax]] + 4}] [um [$box yMin]]] \
        -buffer_name lane${lane}_register_clock_pad -net_name lane${lane}_register_clock]
    lappend pads [get_full_name $pad]
}
set loads {}
set x 0.0
set y 0.0
foreach term [[[$block findBTerm clk] getNet] getITerms] {
    if {[$term isOutputSignal] || [$term getInst] in $gates} continue
    lappend loads [pin_of $term]
    set box [[$term getInst] getBBox]
    set x [expr {$x + [um [$box xMin]]}]
    set y [expr {$y + [um [$box yMin]]}]
}
set pad [insert_buffer -buffer_cell $clock_pad -load_pins $loads \
    -location [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]] \
    -buffer_name centre_clock_pad -net_name centre_clock]
lappend pads [get_full_name $pad]
detailed_placement

# Tree
clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $tree_skew -apply_ndr none -no_gate_clones
set_propagated_clock [all_clocks]

# Small clocks
# A gate with ten registers or fewer can be left without a tree, which sign-off refuses.
foreach inst [$block getInsts] {
    if {![get_property [lindex [get_lib_cells -of_objects [get_cells [$inst getName]]] 0] is_clock_gate]} continue
    set net [[$inst findITerm GCLK] getNet]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] || [[[$term getInst] getMaster] isBlock]} continue
        if {[get_property [lindex [get_lib_cells -of_objects [get_cells [[$term getInst] getName]]] 0] is_buffer]} continue
        if {[get_property [lindex [get_lib_cells -of_objects [get_cells [[$term getInst] getName]]] 0] is_inverter]} continue
        insert_buffer -buffer_cell $leaf_buffer -net [get_nets [$net getName]] \
            -buffer_name [$inst getName]_tree -net_name [$inst getName]_tree
        puts "small clock behind [$inst getName] buffered"
        break
    }
}

# Macro branches
# Gate, root buffer, one node for the two macros of a channel, and one leaf at each macro's clock pin.
set branch {}
foreach lane $lane_ids {
    set gate [root_gate $lane]
    set gate_net [[$gate findITerm GCLK] getNet]
    set leaves {}
    foreach inst [lane_macros $lane] {
        set pins {}
        foreach pin {A_CLK A_BIST_CLK} {
            [$inst findITerm $pin] connect $gate_net
            lappend pins [get_pins [$inst getName]/$pin]
        }
        set box [[$inst findITerm A_CLK] getBBox]
        set x [um [$box xCenter]]
        set y [um [$box yCenter]]
        set side [expr {$y < [um [[$inst getBBox] yCenter]] ? -1 : 1}]
        set role [macro_role $inst]
        set leaf [insert_buffer -buffer_cell $leaf_buffer -load_pins $pins \
            -location [list $x [expr {$y + $side * ($halo + 5)}]] \
            -buffer_name lane${lane}_[string tolower $role]_clock -net_name lane${lane}_[string tolower $role]_clock]
        lappend branch [get_full_name $leaf]
        dict set leaves $role [list [get_full_name $leaf] $x [expr {$y + $side * ($halo + 5)}]]
    }
    set nodes {}
    foreach group {{REF0 REF1} {RES0 RES1} {S_XY S_XX}} {
        set pins {}
        set xs {}
        set ys {}
        foreach role $group {
            lassign [dict get $leaves $role] name x y
            lappend pins [get_pins $name/A]
            lappend xs $x
            lappend ys $y
        }
        set name lane${lane}_[string tolower [lindex $group 0]]_node
        set node [insert_buffer -buffer_cell $branch_buffer -load_pins $pins \
            -location [list [expr {[tcl::mathop::+ {*}$xs] / 2}] [expr {[tcl::mathop::+ {*}$ys] / 2}]] \
            -buffer_name $name -net_name $name]
        lappend branch [get_full_name $node]
        lappend nodes [get_pins [get_full_name $node]/A]
        set group_node($lane,[lindex $group 0]) [get_full_name $node]
    }
    set box [$gate getBBox]
    set root [insert_buffer -buffer_cell $branch_buffer -load_pins $nodes \
        -location [list [um [$box xMin]] [expr {[um [$box yMin]] + $row_height}]] \
        -buffer_name lane${lane}_macro_clock -net_name lane${lane}_macro_clock]
    lappend branch [get_full_name $root]
    set branch_root($lane) [get_full_name $root]
}
detailed_placement
estimate_parasitics -placement

# Branch delay
# A lane whose gate the tree feeds early gets too much advance. Delay cells go in ahead of its branch root,
# the largest first that keeps every macro of the lane within 0.05 ns of the aim or above it, because the
# routed wires later take up to 0.09 ns of the advance.
lassign $macro_advance least most
foreach lane $lane_ids {
    foreach cell [lreverse $branch_delays] {
        set before [dict values [macro_advances [list $lane]]]
        set mean [expr {[tcl::mathop::+ {*}[lmap times $before {dict get $times slow}]] / [llength $before]}]
        if {$mean <= $macro_advance_aim + 0.05} break
        set box [[$block findInst $branch_root($lane)] getBBox]
        set delay [insert_buffer -buffer_cell $cell -load_pins [get_pins $branch_root($lane)/A] \
            -location [list [um [$box xMin]] [um [$box yMin]]] \
            -buffer_name lane${lane}_macro_delay -net_name lane${lane}_macro_delay]
        set after [dict values [macro_advances [list $lane]]]
        set low [tcl::mathfunc::min {*}[lmap times $after {dict get $times slow}]]
        if {$low < $macro_advance_aim - 0.05} {
            remove_buffers [get_cells [get_full_name $delay]]
        } else {
            lappend branch [get_full_name $delay]
            puts [format "lane %d: %s ahead of the macro branch, advance %.3f to %.3f ns" $lane $cell $mean \
                [expr {[tcl::mathop::+ {*}[lmap times $after {dict get $times slow}]] / [llength $after]}]]
        }
    }
}
# Channel delay
# The node of the middle channel stands nearest the root and sees the clock about 0.18 ns ahead of the
# other two. Delay cells go in ahead of a node whose macros are over the aim by more than 0.1 ns, the
# largest first that keeps them at the aim or above it less 0.05 ns.
proc group_advance {lane first} {
    global macro_advance_aim
    set roles [dict get {REF0 {REF0 REF1} RES0 {RES0 RES1} S_XY {S_XY S_XX}} $first]
    set times {}
    dict for {name corners} [macro_advances [list $lane]] {
        if {[macro_role [[ord::get_db_block] findInst $name]] in $roles} { lappend times [dict get $corners slow] }
    }
    tcl::mathfunc::min {*}$times
}
foreach lane $lane_ids {
    foreach first {REF0 RES0 S_XY} {
        foreach cell [lreverse $branch_delays] {
            set before [group_advance $lane $first]
            if {$before <= $macro_advance_aim + 0.1} break
            set node $group_node($lane,$first)
            set box [[$block findInst $node] getBBox]
            set delay [insert_buffer -buffer_cell $cell -load_pins [get_pins $node/A] \
                -location [list [um [$box xMin]] [um [$box yMin]]] \
                -buffer_name ${node}_delay -net_name ${node}_delay]
            set after [group_advance $lane $first]
            if {$after < $macro_advance_aim - 0.05} {
                remove_buffers [get_cells [get_full_name $delay]]
            } else {
                lappend branch [get_full_name $delay]
                puts [format "lane %d: %s ahead of the %s node, advance %.3f to %.3f ns" $lane $cell $first $before $after]
            }
        }
    }
}

detailed_placement
set_dont_touch [get_cells [concat $pads $branch]]

# Trunk rule
# clk and hclk run from the west pins along the strip. Every net of their trees up to the gates, the pads
# and the last buffers before registers gets double width and spacing.
create_ndr -name $trunk_rule -width *2 -spacing *2
set trunk {}
foreach port {clk hclk} {
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set next {}
        set leaf 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set cell [get_cells [[$term getInst] getName]]
            set lib [lindex [get_lib_cells -of_objects $cell] 0]
            if {[get_full_name $cell] in $pads || [get_property $lib is_clock_gate]} continue
            if {[get_property $lib is_buffer] || [get_property $lib is_inverter]} {
                foreach out [[$term getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            } else {
                set leaf 1
            }
        }
        if {$leaf} continue
        lappend trunk [$net getName]
        lappend queue {*}$next
    }
}
foreach net $trunk {
    assign_ndr -ndr $trunk_rule -net $net
}
puts "trunk rule on [llength $trunk] nets"

# Port budgets from the tree
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair at both corners
# scan_en and test_mode are freed, so that their own nets keep their buffers and slew limits, the reset
# bypass of the shift mode stays within its bound and the shift paths get hold repair.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Legalization
detailed_placement
check_placement

# Save
file mkdir $build/cts
write_db $build/cts/lsm_cts.odb
write_def $build/cts/lsm_cts.def

estimate_parasitics -placement
stage_reports $build/cts/reports
