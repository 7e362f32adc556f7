# Clock branches of the SRAMs and the ungated registers, branch balancing,
# then setup and hold repair
source flow/common.tcl

proc load_stage {odb} {
    read_db $odb
    read_timing_views
    read_constraints
    set_layers
    set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]
}

set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

load_stage $results/5_1_cts_tree.odb
set block [ord::get_db_block]
set root_net [[$block findBTerm clk] getNet]

# SRAM branch from the clock root
set branch_net [$block findNet clk_sram]
set sram_pins [$branch_net getITerms]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set branch_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_sram_root]
[$branch_root findITerm A] connect $root_net
[$branch_root findITerm X] connect $branch_net
$branch_root setLocation [expr {[$port_box xMax] + 2000}] [$port_box yMin]
$branch_root setPlacementStatus PLACED

# Branch of the ungated registers, also from the clock root
set free_net [$block findNet clk_free]
set free_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_free_root]
[$free_root findITerm A] connect $root_net
[$free_root findITerm X] connect $free_net
$free_root setLocation [expr {[$port_box xMax] + 2000}] [expr {[$port_box yMin] + 4000}]
$free_root setPlacementStatus PLACED

clock_tree_synthesis -clk_nets {clk_sram clk_free} \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -buf_list $tree_buffers -root_buf sg13g2_buf_16 \
    -apply_ndr none -dont_use_dummy_load
set_placement_padding -global -left 1 -right 1
detailed_placement

# Branch balancing. Each clock gate's registers and the ungated branch are
# one group. A group whose mean arrival at slow lies more than 60 ps before
# the target gets one buffer at the head of its branch per round. The target
# is the flop-weighted mean arrival of the gated registers.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

proc branch_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]} {
                lappend nets [[$inst findITerm [expr {[string match *inv* $name] ? "Y" : "X"}]] getNet]
            } elseif {![string match *lgcp* $name]} {
                lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $sinks
}

proc root_port {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

set branches [dict create clk_free [branch_sinks $free_net]]
foreach inst [$block getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} continue
    if {[root_port [[$inst findITerm CLK] getNet]] ne "clk"} continue
    set gated_net [[$inst findITerm GCLK] getNet]
    dict set branches [$gated_net getName] [branch_sinks $gated_net]
}

proc branch_arrivals {branches} {
    set means {}
    dict for {net sinks} $branches {
        set total 0.0
        foreach pin $sinks {
            set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
        }
        dict set means $net [expr {$total / [llength $sinks]}]
    }
    return $means
}

set means [branch_arrivals $branches]
set weighted 0.0
set gated_count 0
dict for {net sinks} $branches {
    if {$net eq "clk_free"} continue
    set weighted [expr {$weighted + [dict get $means $net] * [llength $sinks]}]
    incr gated_count [llength $sinks]
}
set target [expr {$weighted / $gated_count}]
puts [format "cts balance: %d branches, target %.3f ns, ungated branch at %.3f ns" \
    [dict size $branches] $target [dict get $means clk_free]]

set balance_count 0
for {set round 1} {$round <= 10} {incr round} {
    set inserted 0
    dict for {net mean} $means {
        if {$mean > $target - 0.06} continue
        set head [$block findNet $net]
        set driver [$head getFirstOutput]
        lassign [[$driver getInst] getLocation] x y
        set cell [expr {$net eq "clk_free" ? "sg13g2_buf_16" : "sg13g2_buf_4"}]
        insert_buffer -net $net -buffer_cell $cell -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clk_balance_[incr balance_count]
        incr inserted
    }
    if {!$inserted} break
    estimate_parasitics -placement
    set means [branch_arrivals $branches]
    set early [llength [lmap mean [dict values $means] {expr {$mean < $target - 0.06 ? 1 : [continue]}}]]
    puts [format "cts balance round %d: %d buffers, ungated branch at %.3f ns, %d branches still early" \
        $round $inserted [dict get $means clk_free] $early]
}
set_placement_padding -global -left 1 -right 1
detailed_placement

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
