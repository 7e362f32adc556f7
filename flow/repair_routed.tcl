# Timing repair on the routed database, by incremental routing
source flow/common.tcl

read_db $results/6_route.odb
read_timing_views
set ::clock_tree_built 1
read_constraints
set_layers
set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]

if {!$::env(REPAIR)} {
    set stream [open $reports/6_repair_summary.txt w]
    puts $stream "repair: not run (REPAIR 0)"
    close $stream
    write_db $results/6_repair.odb
    exit
}

# Parasitics of the routed wires: the sign-off extraction of each corner when
# a folder of SPEF files is given, else the flow's own nominal extraction.
# extract_parasitics drops the router's patches from the database it runs
# on (19,000 minimum-area faults in the first routed database), so it runs
# in a session of its own.
if {$::env(REPAIR_SPEF_DIR) ne ""} {
    foreach corner {slow fast} {
        read_spef -corner $corner [lindex [glob $::env(REPAIR_SPEF_DIR)/${corner}*.spef] 0]
    }
} else {
    set extraction $results/6_repair_extract.tcl
    set stream [open $extraction w]
    puts $stream "source flow/common.tcl"
    puts $stream "read_db $results/6_route.odb"
    puts $stream "define_process_corner -ext_model_index 0 nominal"
    puts $stream "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
    puts $stream "write_spef $results/6_repair_nominal.spef"
    close $stream
    exec openroad -no_init -exit -threads $::env(NUM_THREADS) $extraction >@ stdout 2>@ stderr

    # Sign-off widens the nominal rules to its slow and fast corners by 1.12
    # and 0.88 of the capacitance. The same scale goes into the SPEF's unit,
    # so that hold is repaired against the capacitance sign-off uses.
    foreach {corner scale} {slow 1.12 fast 0.88} {
        exec sed "1,/^\\*C_UNIT/s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $results/6_repair_nominal.spef \
            > $results/6_repair_$corner.spef
        if {[catch {exec grep -q -m1 "^\\*C_UNIT $scale PF\$" $results/6_repair_$corner.spef}]} {
            puts "\[ERROR FLOW-REPAIR\] the capacitance unit of $results/6_repair_$corner.spef was not scaled"
            exit 1
        }
        read_spef -corner $corner $results/6_repair_$corner.spef
    }
}

proc record_slack {label} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    set line [format "repair %s: setup WNS %.3f ns, TNS %.1f ns at slow; hold WNS %.3f ns at slow, %.3f ns at fast" $label \
        [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $slow min]] \
        [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
    puts $line
    puts $::summary $line
}
set summary [open $reports/6_repair_summary.txt w]
record_slack "before"
# sta::max_fanout_violation_count crashes here (signal 11 in
# CheckFanouts::check), so the violators are counted from the report.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [regexp -all {VIOLATED} [sta::redirect_string_end]]
puts $summary "repair before: $electrical slew, capacitance and fanout violations"
if {[sta::worst_slack_scene [sta::find_scene slow] max] >= 0.0
    && [sta::worst_slack_scene [sta::find_scene slow] min] >= 0.0
    && [sta::worst_slack_scene [sta::find_scene fast] min] >= 0.0 && !$electrical} {
    puts $summary "repair: nothing to repair"
    close $summary
    write_db $results/6_repair.odb
    exit
}

# Cells as they stand stay where they are. Only new and resized cells move
# in legalisation, and only nets whose pins changed are routed again.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0 -skip_buffer_removal -max_buffer_percent 2
repair_timing -hold -hold_margin 0.0 -max_buffer_percent 2
record_slack "after repair"

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/6_repair_congestion.rpt
puts $summary [format "repair: %d cells new or resized, %d nets routed again" [llength $changed] [dict size $touched]]

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
set route_args [list -output_drc $reports/6_repair_drc.rpt -verbose 1 -droute_end_iter $::env(REPAIR_ROUTE_ITERATIONS)]
detailed_route {*}$route_args

# Rerouted nets can break the antenna rule again
set round 0
while {[check_antennas -report_file $reports/6_repair_antennas.txt] && $round < $::env(ROUTE_ANTENNA_ROUNDS)} {
    incr round
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route {*}$route_args
}
set antenna_violations [check_antennas -report_file $reports/6_repair_antennas.txt]
set drc_count 0
if {[file exists $reports/6_repair_drc.rpt]} {
    set stream [open $reports/6_repair_drc.rpt]
    set drc_count [regexp -all -line {^violation type} [read $stream]]
    close $stream
}
puts $summary "repair: $drc_count router violations, $antenna_violations antenna violations after $round antenna rounds"
close $summary
write_db $results/6_repair.odb
