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
    # and 0.88 of the capacitance. The scale goes into the SPEF's unit, so
    # that hold is repaired against the capacitance sign-off uses. At slow
    # the repair takes 5% more (1.176), a margin for the incremental routes
    # and diodes that come after its checks: at 1.12 a macro output read
    # 63.9 fF here and 65.28 fF in sign-off after them (limit 64, rel-14).
    foreach {corner scale} {slow 1.176 fast 0.88} {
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

# Clock pins of registers and macros whose slew at slow is over the target
proc slow_clock_sinks {limit} {
    set sinks {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || [string match {sg13g2_buf_*} [$master getName]]
                || [string match {sg13g2_inv_*} [$master getName]] || [string match {*lgcp*} [$master getName]]
                || [string match {sg13g2_antenna*} [$master getName]]} continue
            set pin [sta_pin $iterm]
            set slew [get_property $pin slew_max]
            if {$slew > $limit} {
                dict lappend sinks [$net getName] $iterm
            }
        }
    }
    return $sinks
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

set summary [open $reports/6_repair_summary.txt w]
record_slack "before"
# sta::max_fanout_violation_count crashes here (signal 11 in
# CheckFanouts::check), so the violators are counted from the report.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [regexp -all {VIOLATED} [sta::redirect_string_end]]
puts $summary "repair before: $electrical slew, capacitance and fanout violations"
# Sign-off holds clock pins to 150 ps of slew at typical, which is about
# 0.20 ns at slow on these wires; the repair aims at 0.17 ns.
set clock_sinks [slow_clock_sinks 0.17]
set clock_sink_count [llength [concat {*}[dict values $clock_sinks]]]
puts $summary "repair before: $clock_sink_count clock pins over 0.17 ns of slew at slow"
incr electrical $clock_sink_count

# Cells as they stand stay where they are. Only new and resized cells move
# in legalisation, and only nets whose pins changed are routed again.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# A macro pin or a driver over its limit on the routed wires gets a buffer:
# a macro input one in front of its pin that drives it alone, a driver one
# beside it that takes all its loads. The wire that breaks the limit then
# hangs on a buffer, and the macro pins see a short stub. repair_design on
# its own left such nets over the limit in the first routes, as it judged
# them on estimated wires.
set buffer_count 0
foreach iterm [electrical_violators] {
    set pin [sta_pin $iterm]
    incr buffer_count
    if {[$iterm isInputSignal]} {
        insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_4 -location [pin_front $iterm] \
            -buffer_name repair_load_buf_$buffer_count -net_name repair_load_net_$buffer_count
    } else {
        insert_buffer -net [[$iterm getNet] getName] -buffer_cell sg13g2_buf_8 -location [pin_front $iterm] \
            -buffer_name repair_drive_buf_$buffer_count -net_name repair_drive_net_$buffer_count
    }
}

# Clock pins over the slew target get a buffer beside them, one for the
# pins of each net, since their leaf wire runs round a macro or across the
# die from a single driver.
dict for {net_name sinks} $clock_sinks {
    set dbu [$block getDbUnitsPerMicron]
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
        lassign [pin_front $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    incr buffer_count
    insert_buffer -load_pins [lmap iterm $sinks {sta_pin $iterm}] \
        -buffer_cell sg13g2_buf_8 \
        -location [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]] \
        -buffer_name repair_clock_buf_$buffer_count -net_name repair_clock_net_$buffer_count
    set new_net [$block findNet repair_clock_net_$buffer_count]
    if {$new_net ne "NULL"} {
        $new_net setSigType CLOCK
    }
}
puts $summary "repair: $buffer_count buffers for slew, capacitance and clock slew on the routed wires"

# A buffer at every port. The floorplan stage removes synthesis's buffers,
# port buffers among them, so that repair_design buffers with placement in
# view, and nothing put them back; sign-off wants a buffer or pad at each
# port that switches.
set ports_before [llength [$block getInsts]]
buffer_ports -buffer_cell sg13g2_buf_4
puts $summary "repair: [expr {[llength [$block getInsts]] - $ports_before}] port buffers"

# SRAM clock lead on the routed wires. The clock-tree stage builds it on
# placement parasitics, where the branch's long nets to the corner macros
# read short; routed, the lead came out 0.4 ns under the stage's figure.
# Delay buffers come out of the branch head until the lead at slow is back
# within SRAM_LEAD_SLOW +- SRAM_LEAD_TOLERANCE.
proc sram_lead {} {
    lassign [::clock_arrival::measure clk] clock_name register_pins register_means
    set total 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set times [::clock_arrival::at_vertex [lindex [[sta_pin [$inst findITerm A_CLK]] vertices] 0] rise]
        set total [expr {$total + [dict get $times clk slow]}]
        incr count
    }
    return [sta::time_sta_ui [expr {[dict get $register_means slow] - $total / $count}]]
}
set lead [sram_lead]
set delays [lsort -dictionary -decreasing [lmap inst [$block getInsts] {
    expr {[string match clk_sram_delay_* [$inst getName]] ? [$inst getName] : [continue]}}]]
set lead_nets {}
set removed 0
if {$lead < $::env(SRAM_LEAD_SLOW) - $::env(SRAM_LEAD_TOLERANCE) && [llength $delays]} {
    set first [$block findInst [lindex $delays 0]]
    set step [expr {[get_property [sta_pin [$first findITerm X]] arrival_max_rise]
        - [get_property [sta_pin [$first findITerm A]] arrival_max_rise]}]
    set wanted [expr {int(ceil(($::env(SRAM_LEAD_SLOW) - $lead) / $step))}]
    foreach name [lrange $delays 0 [expr {min($wanted, [llength $delays]) - 1}]] {
        set inst [$block findInst $name]
        set in_net [[$inst findITerm A] getNet]
        set out_net [[$inst findITerm X] getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $in_net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        lappend lead_nets $in_net
        incr removed
    }
    puts $summary [format "repair: SRAM clock lead %.3f ns at slow on the routed wires, %d delay buffers of %.3f ns out of the branch" \
        $lead $removed $step]
} else {
    puts $summary [format "repair: SRAM clock lead %.3f ns at slow on the routed wires" $lead]
}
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
foreach net $lead_nets {
    dict set touched [$net getName] $net
}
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
set antenna_rounds {
    set these_rounds 0
    while {[check_antennas -report_file $reports/6_repair_antennas.txt] && $these_rounds < $::env(ROUTE_ANTENNA_ROUNDS)} {
        incr these_rounds
        incr round
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
        filler_placement {sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        detailed_route {*}$route_args
    }
}
eval $antenna_rounds

# Diodes at the gate pins that come within ANTENNA_PIN_MARGIN of the limit
# once the metal of the pin itself is counted (flow/antenna_margin.tcl)
proc summary_line {text} {
    puts $text
    puts $::summary $text
}
source flow/antenna_margin.tcl
lassign [::antenna_margin::repair $::env(ANTENNA_PIN_MARGIN) $::env(MACRO_HALO) $::env(ROUTE_ANTENNA_ROUNDS) $reports \
    {detailed_route {*}$route_args} $antenna_rounds {sg13g2_fill_2 sg13g2_fill_1} summary_line] \
    margin_rounds margin_diodes margin_left margin_worst
puts $summary [format "repair: %d margin diodes in %d rounds, %d pins left within the margin" $margin_diodes $margin_rounds $margin_left]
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
