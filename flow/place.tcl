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

# The placer sees a macro pin as a point, so it puts some of the cells on a
# macro's nets behind the macro, and the router then runs their wires round
# it (1.47 ns of slew on the list table's write data, 87 fF on a tag output
# in the first route). Such cells are moved into the open rows in front of
# the pin edge, level with where they were. Nets that reach more than one
# macro are left to buffer_macro_nets.
proc pin_side {inst} {
    switch [$inst getOrient] {
        R0 - MY { return south }
        MX - R180 { return north }
        R270 - MXR90 { return west }
        default { return east }
    }
}

proc pull_to_pin_edges {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set front [expr {round(($::env(MACRO_HALO) + 2.0) * $dbu)}]
    set moved 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        set side [pin_side $macro]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set macros_on_net [lsort -unique [lmap other [$net getITerms] {
                expr {[[[$other getInst] getMaster] isBlock] ? [[$other getInst] getName] : [continue]}}]]
            if {[llength $macros_on_net] > 1} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {[[$cell getMaster] isBlock] || [$cell isFixed]} continue
                set cell_box [$cell getBBox]
                set cx [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
                set cy [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
                set in_x [expr {$cx >= [$box xMin] && $cx <= [$box xMax]}]
                set in_y [expr {$cy >= [$box yMin] && $cy <= [$box yMax]}]
                lassign [$cell getLocation] x y
                switch $side {
                    north { set behind [expr {$in_x && $cy < [$box yMax]}]; set y [expr {[$box yMax] + $front}] }
                    south { set behind [expr {$in_x && $cy > [$box yMin]}]; set y [expr {[$box yMin] - $front - [$cell_box getDY]}] }
                    west { set behind [expr {$in_y && $cx > [$box xMin]}]; set x [expr {[$box xMin] - $front - [$cell_box getDX]}] }
                    east { set behind [expr {$in_y && $cx < [$box xMax]}]; set x [expr {[$box xMax] + $front}] }
                }
                if {!$behind} continue
                $cell setLocation $x $y
                incr moved
            }
        }
    }
    puts "place: $moved cells moved from behind a macro to its pin edge"
}

# Nets that reach the pins of more than one macro get a buffer in front of
# each macro's pins, so that no macro pin sees the wire that runs round
# another macro.
proc buffer_macro_nets {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set front [expr {$::env(MACRO_HALO) + 3.0}]
    set count 0
    set nets {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
            dict lappend nets [$net getName] $iterm
        }
    }
    dict for {name iterms} $nets {
        set by_macro {}
        foreach iterm $iterms {
            dict lappend by_macro [[$iterm getInst] getName] $iterm
        }
        if {[dict size $by_macro] < 2} continue
        set driver [[$block findNet $name] getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        dict for {macro_name pins} $by_macro {
            set macro [[lindex $pins 0] getInst]
            set box [$macro getBBox]
            set sum_x 0
            set sum_y 0
            foreach pin $pins {
                lassign [$pin getAvgXY] ok px py
                incr sum_x $px
                incr sum_y $py
            }
            set px [expr {$sum_x / double([llength $pins]) / $dbu}]
            set py [expr {$sum_y / double([llength $pins]) / $dbu}]
            switch [pin_side $macro] {
                north { set py [expr {[$box yMax] / double($dbu) + $front}] }
                south { set py [expr {[$box yMin] / double($dbu) - $front}] }
                west { set px [expr {[$box xMin] / double($dbu) - $front}] }
                east { set px [expr {[$box xMax] / double($dbu) + $front}] }
            }
            incr count
            insert_buffer -load_pins [lmap pin $pins {get_pins [$pin getName]}] -buffer_cell sg13g2_buf_2 \
                -location [list $px $py] -buffer_name macro_in_buf_$count -net_name macro_in_net_$count
        }
    }
    puts "place: $count buffers in front of macros on nets shared between macros"
}

if {$::env(PLACE_STEP) eq "global"} {
    load_stage $results/3_pdn.odb
    global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
        -pad_left 1 -pad_right 1
    pull_to_pin_edges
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
buffer_macro_nets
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
