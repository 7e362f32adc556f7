# Final database, DEF and netlist of the routed block, then its timing on
# extracted parasitics
source flow/common.tcl

read_db $results/6_repair.odb
read_timing_views
set ::clock_tree_built 1
read_constraints
set_layers

# The routing blockages over the SRAMs served the router only
foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
}

# Written before extraction, which drops the router's patches
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/6_final.spef
}

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set summary [format "final: setup WNS %.3f ns, TNS %.1f ns at slow; hold WNS %.3f ns at slow, %.3f ns at fast (nominal extraction)" \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $slow min]] \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
puts $summary
set stream [open $reports/6_final_summary.txt w]
puts $stream $summary
close $stream

set report $reports/6_final_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 30 -fields {fanout cap slew} -digits 3 > $report
report_checks -corner slow -path_delay min -group_path_count 10 -digits 3 >> $report
report_checks -corner fast -path_delay min -group_path_count 10 -digits 3 >> $report
report_design_area
