# Reports of the stages after placement

# The rising edge of clk at a pin, midway between early and late, which is how the port budgets count it.
proc mid_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

proc register_lane {name} {
    if {[regexp {^g_lane\[(\d+)\]\.u_lane\.} $name -> lane]} { return $lane }
    return ""
}

# Mean register arrival of the whole clock and of each lane, macros and clock gates left out
proc register_means {corner} {
    set sums [dict create all {0.0 0}]
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {[get_property [lindex [get_lib_cells -of_objects $cell] 0] is_clock_gate]} continue
        set time [mid_arrival $pin $corner]
        if {$time eq ""} continue
        foreach key [list all [register_lane [get_full_name $cell]]] {
            if {$key eq ""} continue
            if {![dict exists $sums $key]} { dict set sums $key {0.0 0} }
            lassign [dict get $sums $key] sum count
            dict set sums $key [list [expr {$sum + $time}] [expr {$count + 1}]]
        }
    }
    set means {}
    dict for {key total} $sums {
        lassign $total sum count
        dict set means $key [expr {$count ? $sum / $count : 0.0}]
    }
    return $means
}

proc lane_macros {lane} {
    set found {}
    foreach inst [lsm_macros] {
        if {[macro_lane $inst] == $lane} { lappend found $inst }
    }
    return $found
}

# Advance of each macro's clock on its lane's registers: {instance {corner advance}}
proc macro_advances {lanes} {
    set advances {}
    foreach corner {slow fast} {
        set means [register_means $corner]
        foreach lane $lanes {
            foreach inst [lane_macros $lane] {
                set time [mid_arrival [get_pins [$inst getName]/A_CLK] $corner]
                dict set advances [$inst getName] $corner [expr {[dict get $means $lane] - $time}]
            }
        }
    }
    return $advances
}

# Registers behind the canceller and code ports
proc port_registers {} {
    set pins {}
    foreach port [get_ports {can_* code_*}] {
        if {[get_property $port direction] eq "input"} {
            set ends [get_fanout -from $port -endpoints_only]
        } else {
            set ends [get_fanin -to $port -startpoints_only]
        }
        foreach end $ends {
            if {[get_property $end is_port]} continue
            set cell [get_full_name [$end instance]]
            set clock [get_pins -quiet $cell/CLK]
            if {$clock eq ""} continue
            dict set pins $cell [list [get_full_name $port] $clock]
        }
    }
    return $pins
}

# Report of the macro advance and the port skew; returns the count of figures outside their limits.
proc clock_report {file} {
    global lane_ids macro_advance port_skew
    lassign $macro_advance least most
    set faults 0
    set out [open $file w]

    puts $out "Macro clock advance on the lane's mean register arrival (ns), limit $least to $most at slow"
    puts $out [format "%-40s %5s %8s %8s" macro role slow fast]
    dict for {name times} [macro_advances $lane_ids] {
        set inst [[ord::get_db_block] findInst $name]
        set slow [dict get $times slow]
        set mark [expr {$slow < $least || $slow > $most ? "outside" : ""}]
        if {$mark ne ""} { incr faults }
        puts $out [format "%-40s %5s %8.3f %8.3f %s" $name [macro_role $inst] $slow [dict get $times fast] $mark]
    }

    puts $out ""
    puts $out "Port registers against the mean register arrival of clk (ns), limit $port_skew"
    set means(slow) [dict get [register_means slow] all]
    set means(fast) [dict get [register_means fast] all]
    puts $out [format "mean arrival: slow %.3f fast %.3f" $means(slow) $means(fast)]
    puts $out [format "%-56s %-16s %8s %8s" register port slow fast]
    set worst 0.0
    dict for {cell entry} [port_registers] {
        lassign $entry port pin
        set line [format "%-56s %-16s" $cell $port]
        set mark ""
        foreach corner {slow fast} {
            set offset [expr {[mid_arrival $pin $corner] - $means($corner)}]
            set worst [expr {max($worst, abs($offset))}]
            if {abs($offset) > $port_skew} { set mark outside }
            append line [format " %8.3f" $offset]
        }
        if {$mark ne ""} { incr faults }
        puts $out "$line $mark"
    }
    puts $out [format "largest port register offset %.3f" $worst]
    close $out
    return $faults
}

# Timing of both corners, clocks, limits and area, into one folder
proc stage_reports {reports} {
    global paths_reported
    file mkdir $reports
    report_design_area
    report_wns -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
    report_design_area > $reports/area.txt
    report_wns -digits 3 > $reports/slack.txt
    report_tns -digits 3 >> $reports/slack.txt
    report_worst_slack -min -digits 3 >> $reports/slack.txt
    set out [open $reports/slack.txt a]
    foreach corner {slow fast} {
        foreach side {max min} {
            set worst [lindex [find_timing_paths -path_delay $side -scene $corner -sort_by_slack] 0]
            puts $out [format "%s %s worst slack %.3f" $corner $side [expr {[$worst slack] * 1e9}]]
        }
    }
    close $out
    report_checks -path_delay max -group_path_count $paths_reported -sort_by_slack -format end -digits 3 > $reports/endpoints.txt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/paths.txt
    report_checks -path_delay min -group_path_count $paths_reported -sort_by_slack -format end -digits 3 > $reports/hold.txt
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/hold_paths.txt
    # Limits hold on the nets of scan_en and test_mode too, which case analysis would hide.
    unset_case_analysis [get_ports {test_mode scan_en}]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    report_clock_skew -digits 3 > $reports/skew.txt
    report_clock_latency -digits 3 >> $reports/skew.txt
    set faults [clock_report $reports/clock.txt]
    puts "clock report: $faults figures outside their limits"
    return $faults
}
