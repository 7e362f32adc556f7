# Global routing of the clock-tree database
source flow/common.tcl

read_db $results/5_cts.odb
read_timing_views
set ::clock_tree_built 1
read_constraints
set_layers
set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]
check_constrained 6_groute

# Gcell capacity held back for the detailed router. Metal2 and Metal3 carry
# the pin access, and in the first route the global router filled 57% and
# 52% of what it was given there while Metal4 and Metal5 stayed under 17%,
# so more of the lower two is held back and the long wires move up.
set_global_routing_layer_adjustment Metal2 0.72
set_global_routing_layer_adjustment Metal3 0.6
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# The stage keeps a congested result, so that its overflow can be diagnosed.
# Detailed routing must not start from it.
pin_access
global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $reports/6_congestion.rpt

# No repair here. With global-route parasitics, repair_design alone had made
# no progress on 69,111 nets after ten minutes, and check_antennas had not
# finished after thirteen. Antennas and hold are repaired on the routed
# database instead.

# Timing on global-route parasitics
estimate_parasitics -global_routing
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set summary [format "groute: setup WNS %.3f ns, TNS %.1f ns at slow; hold WNS %.3f ns at slow, %.3f ns at fast" \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $slow min]] \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
puts $summary
set stream [open $reports/6_groute_summary.txt w]
puts $stream $summary
close $stream

write_guides $results/6_groute.guide
write_db $results/6_groute.odb

set report $reports/6_groute_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 30 -fields {fanout cap slew} -digits 3 > $report
report_checks -corner slow -path_delay min -group_path_count 10 -digits 3 >> $report
report_checks -corner fast -path_delay min -group_path_count 10 -digits 3 >> $report
report_design_area
