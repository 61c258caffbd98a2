# Reads the hand-off views back: abstract, models and GDS, or a netlist with the constraints of one mode

source flow/settings.tcl
set views $::env(VIEWS_DIR)
set step $::env(VIEW_CHECK)
set corners {slow typ fast}
set work $build/views_run/check/[file tail $views]
file mkdir $work

proc fail {message} {
    puts "views-check: FAIL $message"
    exit 1
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Parasitics of each corner
# The slow and fast files scale the nominal extraction, so the wire capacitance of the port nets must
# stand at 1.12 and 0.88 times the typical figure, and the files must say that they are estimates. Each
# corner is read into its own scene, so that a net missing from one file shows there with no wire.
if {$step eq "parasitics"} {
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $slow_lib
        foreach master $macro_masters {
            read_liberty -corner $corner $macro_lib($master)
        }
    }
    if {[catch {read_verilog $views/lsm.v} message]} { fail "lsm.v unreadable: $message" }
    if {[catch {link_design lsm} message]} { fail "lsm.v does not link: $message" }
    set nets [lsort -unique [lmap port [get_ports *] { get_full_name [get_nets -of_objects $port] }]]
    foreach corner $corners {
        set spef $views/lsm_$corner.spef
        if {[catch {read_spef -corner $corner $spef} message]} { fail "lsm_$corner.spef unreadable: $message" }
        dict set counts $corner [exec grep -c {^\*D_NET} $spef]
        set channel [open $spef]
        set head [read $channel 400]
        close $channel
        set marked [string match "*\n// Estimate:*" $head]
        if {$marked != ($corner ne "typ")} {
            fail "lsm_$corner.spef [expr {$marked ? {is} : {is not}}] marked as an estimate"
        }
        set wire 0.0
        foreach net $nets {
            with_output_to_variable report [list report_net -corner $corner -digits 7 $net]
            if {![regexp {Wire capacitance: ([-0-9.eE]+)} $report -> capacitance] || $capacitance <= 0} {
                fail "net $net has no wire in lsm_$corner.spef"
            }
            set wire [expr {$wire + $capacitance}]
        }
        dict set wires $corner $wire
    }
    if {[llength [lsort -unique [dict values $counts]]] != 1} { fail "the SPEF files differ in their nets: $counts" }
    with_output_to_variable report {report_parasitic_annotation -report_unannotated}
    # Spare outputs are open and have no net to annotate.
    foreach {all driver} [regexp -all -inline -line {^ (\S+)$} $report] {
        set net [get_nets -quiet -of_objects [get_pins $driver]]
        if {$net in {"" NULL}} continue
        with_output_to_variable net_report [list report_net -digits 7 $net]
        if {![regexp {Number of loads: 0} $net_report]} { fail "driver $driver has loads but no parasitics" }
    }
    foreach corner {slow fast} scale {1.12 0.88} {
        set ratio [expr {[dict get $wires $corner] / [dict get $wires typ]}]
        if {abs($ratio - $scale) > 0.002} {
            fail "wire capacitance of lsm_$corner.spef is [format %.3f $ratio] times the typical, not $scale"
        }
    }
    puts "views-check: [dict get $counts typ] nets in each SPEF, port wires [join [lmap corner $corners { format "%s %.4f" $corner [dict get $wires $corner] }] {, }] pF"
    exit
}

# Netlist and constraints
# The plain netlist goes with the functional constraints at the fast corner, and the one with supplies
# with the shift constraints at the slow corner, so that each file is read once and no constraint
# file leans on the slow library alone.
if {$step ne "models"} {
    set netlist [expr {$step eq "func" ? "lsm.v" : "lsm_pg.v"}]
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $macro_masters {
        read_lef $macro_lef($master)
    }
    read_liberty [expr {$step eq "func" ? $fast_lib : $slow_lib}]
    foreach master $macro_masters {
        read_liberty [expr {$step eq "func" ? $macro_fast_lib($master) : $macro_lib($master)}]
    }
    if {[catch {read_verilog $views/$netlist} message]} { fail "$netlist unreadable: $message" }
    if {[catch {link_design lsm} message]} { fail "$netlist does not link: $message" }
    set cells [llength [get_cells *]]
    if {$cells == 0} { fail "$netlist has no cells" }
    if {$step eq "shift"} {
        set block [ord::get_db_block]
        foreach supply {VDD VSS} {
            set net [$block findNet $supply]
            if {$net eq "NULL"} { fail "$netlist has no net $supply" }
            set fed [llength [lsort -unique [lmap term [$net getITerms] { [$term getInst] getName }]]]
            if {$fed != [llength [$block getInsts]]} { fail "$supply reaches $fed of [llength [$block getInsts]] cells in $netlist" }
        }
    }
    if {[catch {read_sdc $views/lsm_$step.sdc} message]} { fail "lsm_$step.sdc unreadable: $message" }

    # The written file must keep the clocks and case analysis of its own mode
    foreach path [list constraints/lsm_$step.sdc $views/lsm_$step.sdc] {
        set text [read_text $path]
        set mode {}
        foreach {all clock period} [regexp -all -inline {create_clock -name (\w+) -period ([0-9.]+)} $text] {
            dict set mode $clock [expr {double($period)}]
        }
        foreach {all value port} [regexp -all -inline {set_case_analysis (\d) \[get_ports \{?(\w+)\}?\]} $text] {
            dict set mode $port $value
        }
        lappend modes [lsort -stride 2 $mode]
    }
    if {[lindex $modes 0] ne [lindex $modes 1]} {
        fail "lsm_$step.sdc gives [lindex $modes 1], the $step constraints [lindex $modes 0]"
    }
    foreach clock {clk hclk} {
        if {![llength [get_clocks -quiet $clock]]} { fail "lsm_$step.sdc defines no clock $clock" }
    }
    set references [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} [read_text $views/lsm_$step.sdc]]]
    foreach reference $references {
        regexp {\{([^\}]+)\}} $reference -> pin
        if {![llength [get_pins -quiet $pin]]} { fail "lsm_$step.sdc names $pin, which $netlist lacks" }
    }
    puts "views-check: $netlist links with $cells cells, lsm_$step.sdc reads with [llength $references] reference registers"
    if {$step eq "shift"} { puts "views-check: VDD and VSS reach every cell of $netlist" }
    exit
}

# Abstract
read_lef $tech_lef
if {[catch {read_lef $views/lsm.lef} message]} { fail "lsm.lef unreadable: $message" }
set master [[ord::get_db] findMaster lsm]
if {$master eq "NULL"} { fail "lsm.lef has no macro lsm" }
set signals {}
set supplies {}
foreach term [$master getMTerms] {
    set layers {}
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    set name [$term getName]
    if {![llength $layers]} { fail "pin $name of lsm.lef has no shape" }
    set type [$term getSigType]
    if {$type in {POWER GROUND}} {
        dict set supplies $type $name
        continue
    }
    foreach layer [lsort -unique $layers] {
        if {$layer ni [list $pin_hor_layer $pin_ver_layer]} { fail "pin $name of lsm.lef lies on $layer" }
    }
    lappend signals $name
}
if {![dict exists $supplies POWER] || ![dict exists $supplies GROUND]} { fail "lsm.lef lacks a supply or a ground pin" }
puts "views-check: lsm.lef has [llength $signals] signal pins and supplies [dict values $supplies]"

# Timing models
define_corners {*}$corners
foreach corner $corners {
    if {[catch {read_liberty -corner $corner $views/lsm_$corner.lib} message]} { fail "lsm_$corner.lib unreadable: $message" }
    if {![llength [get_lib_cells -quiet lsm_$corner/lsm]]} { fail "lsm_$corner.lib has no cell lsm in library lsm_$corner" }
    set ports [lmap pin [get_lib_pins lsm_$corner/lsm/*] { get_name $pin }]
    if {[lsort $ports] ne [lsort $signals]} { fail "the ports of lsm_$corner.lib differ from the pins of lsm.lef" }
    set outline [expr {[$master getWidth] * [$master getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron]) ** 2}]
    set area [get_property [get_lib_cells lsm_$corner/lsm] area]
    if {abs($area - $outline) > 1.0} { fail "lsm_$corner.lib gives an area of $area um2, the abstract $outline um2" }
}

# Minimum period of each clock, from the model's text
foreach corner $corners {
    set text [read_text $views/lsm_$corner.lib]
    foreach clock {clk hclk} {
        set start [string first "pin(\"$clock\")" $text]
        set group [string range $text $start [string first "pin(" $text $start+4]]
        if {$start < 0 || ![regexp {minimum_period.*?values\("([-0-9.eE]+)"\)} $group -> period]} {
            fail "lsm_$corner.lib gives $clock no minimum period"
        }
        dict set periods $clock $corner $period
    }
}

# Top of one lsm
set widths {}
foreach pin [get_lib_pins lsm_slow/lsm/*] {
    set name [get_name $pin]
    set bit -1
    regexp {^(\w+)\[(\d+)\]$} $name -> name bit
    if {![dict exists $widths $name] || $bit > [dict get $widths $name]} { dict set widths $name $bit }
    dict set directions $name [get_property $pin direction]
}
set top $work/lsm_views_top.v
set channel [open $top w]
puts $channel "module lsm_views_top ([join [dict keys $widths] {, }]);"
dict for {name bit} $widths {
    puts $channel "  [dict get $directions $name] [expr {$bit < 0 ? {} : "\[$bit:0\] "}]$name;"
}
puts $channel "  lsm u_lsm ([join [lmap name [dict keys $widths] { string cat .$name ($name) }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $top
if {[catch {link_design lsm_views_top} message]} { fail "the top of one lsm does not link: $message" }

create_clock -name clk -period 7.692 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_propagated_clock [all_clocks]
set_input_delay 1.0 -clock clk [get_ports {can_valid[0]}]
set_output_delay 0.0 -clock clk [get_ports {code_valid[0]}]

# A path into and one out of the slow model
foreach direction {-from -to} port {can_valid[0] code_valid[0]} {
    with_output_to_variable report [list report_checks $direction [get_ports $port] -scene slow -digits 3]
    if {![regexp {slack \((MET|VIOLATED)\)} $report]} { fail "no timed path $direction $port through lsm_slow.lib" }
    puts $report
}

# Clock-to-output of every output, latest edge
set outputs {}
foreach port [get_ports *] {
    if {[get_property $port direction] eq "output"} { lappend outputs [get_name $port] }
}
foreach port $outputs {
    foreach corner $corners {
        with_output_to_variable report [list report_arrival -scene $corner -digits 4 [get_ports $port]]
        set latest ""
        foreach {all early late} [regexp -all -inline {[rf] ([-0-9.]+):([-0-9.]+)} $report] {
            if {$latest eq "" || $late > $latest} { set latest $late }
        }
        if {$latest eq ""} { fail "$port has no clock-to-output in lsm_$corner.lib" }
        dict set arrivals $port $corner $latest
    }
}

# Each figure must fall from slow over typical to fast
set faults 0
foreach {kind figures} [list "clock-to-output" $arrivals "minimum period" $periods] {
    dict for {name times} $figures {
        lassign [lmap corner $corners { dict get $times $corner }] slow typ fast
        if {$fast < $typ && $typ < $slow} continue
        if {$faults < 10} { puts "views-check: $kind of $name is $slow slow, $typ typical, $fast fast" }
        incr faults
    }
}

puts "views-check: clock-to-output of code_valid\[0\] [join [lmap corner $corners { string cat $corner " " [dict get $arrivals {code_valid[0]} $corner] }] {, }] ns"
puts "views-check: minimum period of clk [join [lmap corner $corners { string cat $corner " " [dict get $periods clk $corner] }] {, }] ns"
if {$faults} { fail "$faults figures do not fall from slow to fast" }
puts "views-check: [llength $outputs] outputs and both clocks fall from slow to fast"

# GDS
# The copy must open with a HEADER record, end with ENDLIB (the stream may be padded after it) and hold a
# structure named lsm.
set channel [open $views/lsm.gds rb]
set text [read $channel]
close $channel
set ending [string trimright $text "\x00"]
if {[string range $text 0 3] ne "\x00\x06\x00\x02" || [string range $ending end-2 end] ne "\x00\x04\x04"} {
    fail "lsm.gds is no complete GDS stream"
}
if {[string first "\x00\x08\x06\x06lsm\x00" $text] < 0} { fail "lsm.gds has no structure lsm" }
puts "views-check: lsm.gds holds the structure lsm"
