# Setup and hold repair after the clock tree
source flow/common.tcl

proc load_stage {odb} {
    read_db $odb
    read_timing_views
    read_constraints
    set_layers
    set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]
}


load_stage $results/5_3_cts_scan.odb
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_pins [$inst findITerm A_CLK]
    }
}

# Port budgets count from the mean arrival once the tree is built
set ::clock_tree_built 1
read_constraints
check_constrained 5_cts
estimate_parasitics -placement

set stream [open $reports/5_cts_summary.txt w]
proc record {line} {
    puts $line
    puts $::stream $line
}

proc record_slack {label} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    record [format "cts %s: setup WNS %.3f ns, TNS %.1f ns at slow; hold WNS %.3f ns at slow, %.3f ns at fast" $label \
        [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $slow min]] \
        [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
}

record_slack "before repair"
report_checks -corner slow -path_delay max -group_path_count 20 -digits 3 > $reports/5_cts_before_repair.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -digits 3 >> $reports/5_cts_before_repair.rpt

# Setup at slow
set area_start [cell_area]
set count_start [llength [$block getInsts]]
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100 -max_buffer_percent 10
set area_setup [cell_area]
set count_setup [llength [$block getInsts]]
record [format "cts setup repair: %+d cells, %+.0f um2" \
    [expr {$count_setup - $count_start}] [expr {$area_setup - $area_start}]]
record_slack "after setup repair"

# Hold at both corners at once. The margin stays small because the SDC
# already carries 50 ps of hold uncertainty.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_buffer_percent 20
set hold_area 0.0
set hold_count 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr hold_count
}

set area_hold [cell_area]
record [format "cts hold repair: %d cells, %.0f um2, %.2f%% of %.0f um2 of cells" \
    $hold_count $hold_area [expr {100.0 * $hold_area / $area_hold}] $area_hold]
record_slack "after hold repair"

# Hold cells load the setup paths that share their drivers, so setup is
# repaired once more. Buffer removal stays off, since it would take the hold
# cells out again.
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -skip_buffer_removal -max_buffer_percent 10

# Legal rows
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
record_slack "after legalisation"

# Tree latency and skew from the register arrivals
lassign [::clock_arrival::measure clk] clock_name register_pins register_means
foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $register_pins {
        lappend times [dict get $corners $corner]
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set mean [dict get $register_means $corner]
    set offsets {}
    foreach iterm $sram_pins {
        set vertex [lindex [[get_pins [$iterm getName]] vertices] 0]
        set latency [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]
        lappend offsets [expr {$mean - $latency}]
    }
    record [format "cts %s: register latency %.3f to %.3f ns, mean %.3f, skew %.3f ns; SRAM offset %.3f to %.3f ns" \
        $corner [sta::time_sta_ui $earliest] [sta::time_sta_ui $latest] [sta::time_sta_ui $mean] \
        [sta::time_sta_ui [expr {$latest - $earliest}]] \
        [sta::time_sta_ui [tcl::mathfunc::min {*}$offsets]] [sta::time_sta_ui [tcl::mathfunc::max {*}$offsets]]]
}
close $stream
write_db $results/5_cts.odb

# Reports
set report $reports/5_cts_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 30 -fields {fanout cap slew} -digits 3 > $report
report_checks -corner slow -path_delay min -group_path_count 10 -digits 3 >> $report
report_checks -corner fast -path_delay min -group_path_count 10 -digits 3 >> $report
set report $reports/5_cts_clock.rpt
report_clock_skew -setup -digits 3 > $report
report_clock_skew -hold -digits 3 >> $report
report_clock_latency -digits 3 >> $report
report_design_area
