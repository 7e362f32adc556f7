# ECO on the updated kit: timing repair, legalisation of the new and resized
# cells, incremental routing and antenna rounds
source flow/common.tcl

read_db $results/6_eco_swap.odb
read_timing_views
set ::clock_tree_built 1
read_constraints
set_layers
check_constrained 6_eco
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]

# Routed parasitics of the frozen wires, extracted with the updated rules
foreach corner {slow fast} {
    read_spef -corner $corner $results/6_eco_$corner.spef
}

set summary [open $reports/6_eco_summary.txt w]
proc record {line} {
    puts $line
    puts $::summary $line
}

proc record_slack {label} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    record [format "eco %s: setup WNS %.3f ns, TNS %.1f ns at slow; hold WNS %.3f ns at slow, %.3f ns at fast" $label \
        [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $slow min]] \
        [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
}

# Hold cells as check_targets.py counts them, against the cell area
proc hold_share {} {
    set block [ord::get_db_block]
    set hold 0.0
    set cells 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        set cells [expr {$cells + $area}]
        if {[regexp {^hold\d+$} [$inst getName]] || [regexp {^sg13g2_dlygate4sd\d_\d+$} [$master getName]]} {
            set hold [expr {$hold + $area}]
            incr count
        }
    }
    return [list $count [expr {100.0 * $hold / $cells}]]
}

set block [ord::get_db_block]
set swapped [dict create]
set stream [open $results/6_eco_swap.txt]
foreach line [split [read $stream] "\n"] {
    if {[llength $line] == 3} {
        dict set swapped [lindex $line 0] [$block findInst [lindex $line 0]]
    }
}
close $stream
record [format "eco swap: %d banned instances swapped in place" [dict size $swapped]]
record_slack "after swap"
report_checks -corner slow -path_delay max -group_path_count 10 -digits 3 > $reports/6_eco_swap_timing.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -digits 3 >> $reports/6_eco_swap_timing.rpt

set start {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair. Hold repair judges every fix at slow and fast at once and inserts
# none that would break setup. Buffer removal stays off in the setup rounds,
# as it would take the hold cells out again.
remove_fillers
global_route -start_incremental
# Pins over Liberty's slew or capacitance limit on the routed wires, from
# the report, with the DB handle of each
proc electrical_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set block [ord::get_db_block]
    set found {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> inst_name pin_name]} continue
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        if {$inst eq "NULL"} {
            error "repair: instance $inst_name of a violating pin is not in the database"
        }
        dict set found [$inst getName]/$pin_name [$inst findITerm $pin_name]
    }
    return [dict values $found]
}

# The database's instance names carry their escapes already; a bus pin's
# brackets need them
proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[string map {[ \\[ ] \\]} [[$iterm getMTerm] getName]]]
}

proc pin_front {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] ok x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
        return [list $x $y]
    }
    set offset [expr {$::env(MACRO_HALO) + 3.0}]
    switch [$inst getOrient] {
        R0 - MY { set y [expr {$y - $offset}] }
        MX - R180 { set y [expr {$y + $offset}] }
        R270 - MXR90 { set x [expr {$x - $offset}] }
        default { set x [expr {$x + $offset}] }
    }
    return [list $x $y]
}

# Macro pins and drivers over their limit on the updated wires get a buffer,
# as in the frozen block's repair: the kit update's extra wire capacitance
# took eight SRAM outputs over 64 fF in the first ECO.
set buffer_count 0
foreach iterm [electrical_violators] {
    set pin [sta_pin $iterm]
    incr buffer_count
    if {[$iterm isInputSignal]} {
        insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_4 -location [pin_front $iterm] \
            -buffer_name eco_load_buf_$buffer_count -net_name eco_load_net_$buffer_count
    } else {
        insert_buffer -net [[$iterm getNet] getName] -buffer_cell sg13g2_buf_8 -location [pin_front $iterm] \
            -buffer_name eco_drive_buf_$buffer_count -net_name eco_drive_net_$buffer_count
    }
}
record "eco electrical: $buffer_count buffers at pins over their slew or capacitance limit"

if {$::env(ECO_REPAIR_DESIGN)} {
    repair_design
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -max_buffer_percent 2
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -max_buffer_percent 2
record_slack "after repair"
lassign [hold_share] hold_count hold_pct
record [format "eco hold cells: %d, %.2f%% of the cell area" $hold_count $hold_pct]

# New, resized and swapped cells are legalised; every other cell is locked.
set changed $swapped
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {![dict exists $start $name] || [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
        dict set changed $name $inst
    }
}
# The antenna repair leaves some of the locked cells FIRM, so every cell
# that was locked is set back to PLACED by name.
proc lock_cells {keep} {
    set ::locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $keep [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend ::locked $inst
        }
    }
}
proc unlock_cells {} {
    foreach inst $::locked {
        $inst setPlacementStatus PLACED
    }
}
lock_cells $changed
detailed_placement
unlock_cells
check_placement -verbose

# A swapped cell that kept its place is moved onto it again, so that the
# incremental router takes its nets as changed.
dict for {name inst} $swapped {
    lassign [$inst getLocation] x y
    $inst setLocation $x $y
}

# Wires of every net on a changed cell are routed again
set touched [dict create]
dict for {name inst} $changed {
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
global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt

set new 0
set resized 0
set moved 0
dict for {name inst} $changed {
    if {![dict exists $start $name]} {
        incr new
        continue
    }
    lassign [dict get $start $name] master x y orient
    if {$master ne [[$inst getMaster] getName] && ![dict exists $swapped $name]} {
        incr resized
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
record [format "eco cells: %d swapped, %d resized by repair, %d new; %d of the old ones moved in legalisation; %d nets routed again" \
    [dict size $swapped] $resized $new $moved [dict size $touched]]

# The detailed router misreads a stored wire that turns just before a point
# with an extension, takes it for a diagonal (DRT-1010) and stops. Wires
# take that form at the SRAMs' off-grid pins once extraction has put them in
# order, so before every run the wires of such nets are taken out and
# routed again.
proc drop_misread_wires {} {
    set dropped 0
    set decoder [odb::dbWireDecoder]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set points {}
        set misread 0
        $decoder begin $wire
        while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$op == $::odb::dbWireDecoder_POINT} {
                lappend points [lrange [$decoder getPoint] 0 1]
            } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
                set point [lrange [$decoder getPoint_ext] 0 1]
                if {[llength $points] >= 2} {
                    lassign [lindex $points end-1] x1 y1
                    lassign [lindex $points end] x2 y2
                    if {($x1 == $x2) != ($x2 == [lindex $point 0])} {
                        set misread 1
                        break
                    }
                }
                lappend points $point
            } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
                set points [lrange $points end end]
            } elseif {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                    $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
                set points {}
            }
        }
        if {$misread} {
            odb::dbWire_destroy $wire
            incr dropped
        }
    }
    return $dropped
}

proc route {} {
    global route_args
    set dropped [drop_misread_wires]
    record "eco route: $dropped nets with a turn before an extended point routed again"
    detailed_route {*}$route_args
}

# Fill, detailed routing and antenna rounds. Each diode needs a free site,
# so the fill is taken out around the repair, and every other cell stays
# locked while the diodes are placed. In a trial with diodes placed before
# the detailed route, on the wires kept from the frozen block, the router
# stopped on 238 scan inputs without pin access (DRT-1231), so all diodes
# come in rounds after it.
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
set route_args [list -output_drc $reports/6_eco_drc.rpt -verbose 1 -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]
filler_placement $fill_cells
global_connect
route

set round 0
set antenna_rounds {
    set these_rounds 0
    while {[check_antennas -report_file $reports/6_eco_antennas.txt] && $these_rounds < $::env(ECO_ANTENNA_ROUNDS)} {
        incr these_rounds
        incr round
        remove_fillers
        lock_cells {}
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
        unlock_cells
        filler_placement $fill_cells
        global_connect
        route
    }
}
eval $antenna_rounds

# Diodes at the gate pins that come within ANTENNA_PIN_MARGIN of the limit
# once the metal of the pin itself is counted, as in the frozen flow
# (flow/antenna_margin.tcl). Every other cell stays where it is.
source flow/antenna_margin.tcl
lassign [::antenna_margin::repair $::env(ANTENNA_PIN_MARGIN) $::env(MACRO_HALO) $::env(ECO_ANTENNA_ROUNDS) $reports \
    route $antenna_rounds $fill_cells record] margin_rounds margin_diodes margin_left margin_worst
record [format "eco antenna margin: %d diodes in %d rounds, %d pins left within the margin" $margin_diodes $margin_rounds $margin_left]

# TopMetal1 spacing, read from the routed shapes (flow/eco/metal_spacing.tcl),
# since the router's own count missed it once. One net of each pair too
# close loses its wire and is routed again beside the other, which stays as
# it is, with the antenna rounds after each route: the right-hand net of the
# pair in odd rounds, the left-hand one in even rounds. With both nets of the
# pair taken out, the router laid them 1.46 um apart again (run rel-16); with
# the right-hand one alone taken out it routed it clear (a trial on run
# rel-15's ECO database). A violation left after ECO_SPACING_ROUNDS rounds
# stops the stage.
source flow/eco/metal_spacing.tcl
set spacing_round 0
while 1 {
    lassign [metal_spacing::violations TopMetal1] spacing_boxes spacing_found
    set spacing_stream [open $reports/6_eco_metal_spacing.txt w]
    foreach pair $spacing_found {
        puts $spacing_stream [join $pair "\t"]
    }
    close $spacing_stream
    record [format "eco metal spacing: %d TopMetal1 pairs closer than the rule among %d boxes after %d rounds" \
        [llength $spacing_found] $spacing_boxes $spacing_round]
    if {![llength $spacing_found]} break
    if {$spacing_round >= $::env(ECO_SPACING_ROUNDS)} {
        close $summary
        write_db $results/6_repair_spacing_failed.odb
        puts "\[ERROR FLOW-ECO\] [llength $spacing_found] TopMetal1 spacing violations left after $spacing_round rounds\
            ($reports/6_eco_metal_spacing.txt)"
        exit 1
    }
    incr spacing_round
    set ripped [dict create]
    foreach pair $spacing_found {
        # metal_spacing::violations gives the box further left first
        set name [lindex $pair [expr {$spacing_round % 2}]]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "repair: net $name of a TopMetal1 spacing violation is not in the database"
        }
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set ripped [$net getName] $net
        }
    }
    if {![dict size $ripped]} {
        error "repair: TopMetal1 spacing violations in round $spacing_round on special nets only"
    }
    dict for {name net} $ripped {
        odb::dbWire_destroy [$net getWire]
    }
    record "eco metal spacing: round $spacing_round, [dict size $ripped] nets routed again"
    route
    eval $antenna_rounds
}

set antenna_violations [check_antennas -report_file $reports/6_eco_antennas.txt]

set drc_count 0
if {[file exists $reports/6_eco_drc.rpt]} {
    set stream [open $reports/6_eco_drc.rpt]
    set drc_count [regexp -all -line {^violation type} [read $stream]]
    close $stream
}
record [format "eco route: %d router violations, %d antenna violations after %d antenna rounds" \
    $drc_count $antenna_violations $round]
close $summary

write_db $results/6_repair.odb
