# Placed timing and congestion at the slow corner

set reports $build/place/reports
file mkdir $reports
estimate_parasitics -placement

report_design_area
report_wns -digits 3
report_tns -digits 3
report_design_area > $reports/area.txt
report_wns -digits 3 > $reports/slack.txt
report_tns -digits 3 >> $reports/slack.txt
report_worst_slack -min -digits 3 >> $reports/slack.txt
report_checks -path_delay max -group_path_count $paths_reported -sort_by_slack -format end -digits 3 > $reports/endpoints.txt
report_checks -path_delay max -group_path_count $paths_reported -sort_by_slack -fields {slew cap fanout} -digits 3 > $reports/paths.txt
report_checks -path_delay min -group_path_count $paths_reported -sort_by_slack -format end -digits 3 > $reports/hold.txt

# Worst setup paths over all groups
set worst [open $reports/worst.txt w]
puts $worst [format "%-9s %-14s %-60s %s" slack group startpoint endpoint]
foreach path [lrange [find_timing_paths -path_delay max -group_path_count $paths_reported -sort_by_slack] 0 [expr {$paths_reported - 1}]] {
    puts $worst [format "%9.3f %-14s %-60s %s" [expr {[$path slack] * 1e9}] [$path path_group_name] \
        [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
close $worst

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# Congestion estimate
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
