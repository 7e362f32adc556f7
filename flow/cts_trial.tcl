# Clock-tree trial: SRAM clock pins on a short branch near the root, clocked early
source flow/common.tcl
if {$::env(CTS_STEP) eq "registers"} {
    read_db $results/4_place.odb
} else {
    read_db $results/5_1_cts_registers.odb
}
read_timing_views
read_constraints
set_layers
set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]

set block [ord::get_db_block]
set root_net [[$block findBTerm clk] getNet]

# The tree builder accepts one run a session, and it would balance the SRAMs
# against the flops. So CTS_STEP registers parks the SRAM clock pins on a net
# of their own and builds the register tree, and CTS_STEP sram then drives
# that net from the clock port through a small tree over the eight macros.
if {$::env(CTS_STEP) eq "registers"} {
    set sram_pins {}
    foreach iterm [$root_net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend sram_pins $iterm
        }
    }
    set branch_net [odb::dbNet_create $block clk_sram]
    $branch_net setSigType CLOCK
    foreach iterm $sram_pins {
        $iterm disconnect
        $iterm connect $branch_net
    }
    puts "cts trial: [llength $sram_pins] SRAM clock pins taken off the register tree"

    # IHP's fanout limit of 8 binds the leaves and the root
    clock_tree_synthesis -sink_clustering_enable \
        -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
        -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
        -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
        -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
        -apply_ndr none -dont_use_dummy_load
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    write_db $results/5_1_cts_registers.odb
    exit
}

set branch_net [$block findNet clk_sram]
set sram_pins [$branch_net getITerms]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set branch_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_sram_root]
[$branch_root findITerm A] connect $root_net
[$branch_root findITerm X] connect $branch_net
$branch_root setLocation [expr {[$port_box xMax] + 2000}] [$port_box yMin]
$branch_root setPlacementStatus PLACED

clock_tree_synthesis -clk_nets clk_sram \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -apply_ndr none -dont_use_dummy_load
set_placement_padding -global -left 1 -right 1
detailed_placement

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Offset held by the tree: mean register latency less each SRAM's latency
set trial_report [open $reports/5_cts_trial.txt w]
proc record {line} {
    puts $line
    puts $::trial_report $line
}

set register_means [lindex [::clock_arrival::measure clk] 2]
foreach corner {slow fast} {
    set mean [dict get $register_means $corner]
    set offsets {}
    foreach iterm $sram_pins {
        set vertex [lindex [[get_pins [$iterm getName]] vertices] 0]
        set latency [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]
        lappend offsets [expr {$mean - $latency}]
        puts $trial_report [format "%s %s: latency %.3f ns, offset %.3f ns" $corner [$iterm getName] \
            [sta::time_sta_ui $latency] [sta::time_sta_ui [expr {$mean - $latency}]]]
    }
    record [format "cts trial %s: register latency mean %.3f ns, SRAM offset %.3f to %.3f ns" $corner \
        [sta::time_sta_ui $mean] [sta::time_sta_ui [tcl::mathfunc::min {*}$offsets]] \
        [sta::time_sta_ui [tcl::mathfunc::max {*}$offsets]]]
}

# Register latency spread
set register_pins [lindex [::clock_arrival::measure clk] 1]
foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $register_pins {
        lappend times [dict get $corners $corner]
    }
    record [format "cts trial %s: register latency %.3f to %.3f ns" $corner \
        [sta::time_sta_ui [tcl::mathfunc::min {*}$times]] [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]]
}

# Hold at the SRAM inputs before any hold cell
set sram_inputs {}
foreach iterm $sram_pins {
    foreach input [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "direction == input"] {
        if {[get_property $input lib_pin_name] ne "A_CLK"} {
            lappend sram_inputs $input
        }
    }
}
set hold_report $reports/5_cts_sram_hold.rpt
file delete $hold_report
foreach corner {slow fast} {
    set paths [find_timing_paths -corner $corner -path_delay min -to $sram_inputs \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    set worst 0.0
    set total 0.0
    foreach path $paths {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total - $slack}]
    }
    record [format "cts trial %s: %d of %d SRAM inputs miss hold, worst %.3f ns, sum %.1f ns" $corner \
        [llength $paths] [llength $sram_inputs] $worst $total]
    report_checks -corner $corner -path_delay min -to $sram_inputs -group_path_count 5 -digits 3 >> $hold_report
}
report_checks -corner slow -path_delay max -group_path_count 20 -digits 3 > $reports/5_cts_setup.rpt

proc record_slack {label} {
    foreach corner {slow fast} {
        record [format "cts trial %s%s: setup WNS %.3f ns, hold WNS %.3f ns" $corner $label \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
    }
}
record_slack ""

# Hold cells at both corners
set area_before [cell_area]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin 0.0 -max_buffer_percent 20
set added_area [expr {[cell_area] - $area_before}]
record [format "cts trial: hold repair added %d cells, %.0f um2, %.2f%% of %.0f um2 of cells" \
    [expr {[llength [$block getInsts]] - [dict size $before]}] $added_area \
    [expr {100.0 * $added_area / $area_before}] $area_before]

# Share of the hold cells that sit in front of the SRAM inputs
set dbu [$block getDbUnitsPerMicron]
set sram_cells {}
foreach clock_pin $sram_pins {
    foreach iterm [[$clock_pin getInst] getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "A_CLK"} continue
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver NULL
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    set driver [$term getInst]
                }
            }
            if {$driver eq "NULL" || [dict exists $before [$driver getName]]} break
            set master [$driver getMaster]
            dict set sram_cells [$driver getName] [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
            set net [[$driver findITerm A] getNet]
        }
    }
}
set sram_area [tcl::mathop::+ 0.0 {*}[dict values $sram_cells]]
record [format "cts trial: %d of them, %.0f um2 (%.2f%% of cells), drive SRAM inputs" \
    [dict size $sram_cells] $sram_area [expr {100.0 * $sram_area / $area_before}]]
record_slack " after hold repair"
close $trial_report

write_db $results/5_cts_trial.odb
