# Placement. PLACE_STEP global runs before scan stitching, detail after it.
source flow/common.tcl

proc load_stage {odb} {
    read_db $odb
    read_timing_views
    read_constraints
    set_layers
    # Drive-1 buffers and delay cells are left for hold repair after the tree
    set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_dlygate4sd* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]
}

if {$::env(PLACE_STEP) eq "global"} {
    load_stage $results/3_pdn.odb
    global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
        -pad_left 1 -pad_right 1
    write_db $results/4_1_global.odb
    exit
}

load_stage $results/4_2_scan.odb
check_constrained 4_place

# Macros inside the core and apart
set core [[ord::get_db_block] getCoreArea]
set boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "\[ERROR FLOW-PLACE\] macro [$inst getName] is not fixed inside the core"
        exit 1
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "\[ERROR FLOW-PLACE\] macros [$inst getName] and $other overlap"
            exit 1
        }
    }
    lappend boxes [$inst getName] $box
}

# Electrical repair, then legal rows
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing at the slow corner
estimate_parasitics -placement
set report $reports/4_place_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 30 -fields {fanout cap slew} \
    -format full_clock_expanded -digits 3 > $report
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 >> $report
set wns [sta::worst_slack_scene [sta::find_scene slow] max]
set tns [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]
set hold [sta::worst_slack_scene [sta::find_scene fast] min]
set summary [format "placed: setup WNS %.3f ns, TNS %.1f ns at slow; hold WNS %.3f ns at fast (ideal clocks)" \
    [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
puts $summary
set stream [open $reports/4_place_summary.txt w]
puts $stream $summary
puts $stream [format "placed: %d cells, %.0f um2 of cells" [llength [get_cells *]] [cell_area]]
close $stream
report_design_area

write_db $results/4_place.odb
