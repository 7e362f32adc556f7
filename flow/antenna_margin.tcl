# Antenna margin for the metal of a gate's own pin.
#
# OpenROAD's check_antennas counts the routed wires of a net and the gate
# areas of its pins, but not the metal inside the pin: a standard cell's
# Metal1 pin shapes, or a macro's own wiring from its pin to the gate, which
# the macro's LEF gives as ANTENNAPARTIALMETALAREA. The drawn layout has
# that metal too, and the kit's antenna deck read with a diffusion counted
# only from the layer that joins it (make antenna-strict) found six nets
# over the ratio of 200 that OpenROAD passed by under 4% (record *The kit's
# full decks on rel-2*).
#
# For every gate pin that OpenROAD leaves unprotected on a layer, the pin's
# own metal up to that layer is added to OpenROAD's cumulative ratio there.
# A pin whose sum comes within ANTENNA_PIN_MARGIN (a fraction) of the
# layer's limit gets a diode beside it. Candidates are the nets with a
# macro input and the nets over the limit less the largest own metal of a
# standard cell, found with the layers' cumulative limits lowered for that
# one check; every candidate is then read with the kit's limits.
#
# Sourced by the routed repair of the frozen block and by the ECO's repair.

namespace eval ::antenna_margin {
    variable own_cache {}
    variable lef_text {}
}

# The pin's figures from the kit's LEF: {gate um2 own {layer um2 ...}},
# own metal cumulative by routing layer in the tech's order, Metal1 first.
# A macro's own metal is its ANTENNAPARTIALMETALAREA; a standard cell's is
# its Metal1 pin rectangles, summed (rectangles that overlap count twice,
# which errs on the safe side).
proc ::antenna_margin::pin_figures {iterm} {
    variable own_cache
    set mterm [$iterm getMTerm]
    set master [$mterm getMaster]
    set pin_name [$mterm getName]
    set key "[$master getName]/$pin_name"
    if {[dict exists $own_cache $key]} {
        return [dict get $own_cache $key]
    }
    if {[$master isBlock]} {
        set lef $::kit/sg13g2_sram/lef/[$master getName].lef
    } else {
        set lef $::kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    }
    variable lef_text
    if {![dict exists $lef_text $lef]} {
        if {![file exists $lef]} {
            error "antenna margin: no LEF $lef for [$master getName]"
        }
        set stream [open $lef]
        dict set lef_text $lef [read $stream]
        close $stream
    }
    set text [dict get $lef_text $lef]
    set from 0
    if {![$master isBlock]} {
        set from [string first "MACRO [$master getName]\n" $text]
        if {$from < 0} {
            error "antenna margin: no macro [$master getName] in $lef"
        }
    }
    set start [string first "PIN $pin_name\n" $text $from]
    set end [string first "END $pin_name\n" $text $start]
    if {$start < 0 || $end < 0} {
        error "antenna margin: pin $pin_name of [$master getName] not found in $lef"
    }
    set body [string range $text $start $end]
    set gate 0.0
    foreach {- area} [regexp -all -inline {ANTENNAGATEAREA\s+([0-9.]+)} $body] {
        set gate [expr {$gate + $area}]
    }
    set per_layer {}
    if {[$master isBlock]} {
        foreach {- area layer} [regexp -all -inline {ANTENNAPARTIALMETALAREA\s+([0-9.]+)\s+LAYER\s+(\S+)} $body] {
            dict set per_layer $layer [expr {([dict exists $per_layer $layer] ? [dict get $per_layer $layer] : 0.0) + $area}]
        }
    } else {
        set port [string range $body [string first PORT $body] end]
        if {[string first POLYGON $port] >= 0} {
            error "antenna margin: pin $pin_name of [$master getName] has a polygon"
        }
        set area 0.0
        foreach {- x0 y0 x1 y1} [regexp -all -inline {RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $port] {
            set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
        }
        dict set per_layer Metal1 $area
    }
    set cumulative {}
    set sum 0.0
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set name [$layer getName]
        if {[dict exists $per_layer $name]} {
            set sum [expr {$sum + [dict get $per_layer $name]}]
        }
        lappend cumulative $name $sum
    }
    set figures [list $gate $cumulative]
    dict set own_cache $key $figures
    return $figures
}

# Nets to read: those with a macro input, and those that OpenROAD finds over
# the cumulative limits lowered by the largest own metal of a standard cell
# input (a ratio of 7.5, on sg13g2_sighold) and the margin.
proc ::antenna_margin::candidates {margin work} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} continue
            dict set found [$net getName] 1
        }
    }
    set macro_nets [dict size $found]
    set rules {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING" || ![$layer hasDefaultAntennaRule]} continue
        set rule [$layer getDefaultAntennaRule]
        set car [$rule getCAR]
        if {$car <= 0} continue
        lappend rules $rule $car
        $rule setCAR [expr {$car * (1.0 - $margin) - 8.0}]
    }
    set status [catch {check_antennas -report_file $work/antenna_margin_lowered.txt} result]
    foreach {rule car} $rules {
        $rule setCAR $car
    }
    if {$status} {
        error "antenna margin: the check with lowered limits failed: $result"
    }
    foreach {rule car} $rules {
        if {[$rule getCAR] != $car} {
            error "antenna margin: a layer's limit was not restored"
        }
    }
    set stream [open $work/antenna_margin_lowered.txt]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^Net: (\S+)} $line -> name]} {
            dict set found $name 1
        }
    }
    close $stream
    return [list [dict keys $found] $macro_nets [expr {[dict size $found] - $macro_nets}]]
}

# Gate pins within the margin of the limit once their own metal is counted:
# a list of {iterm layer sum limit}, with the worst layer of each pin.
proc ::antenna_margin::near_limit {margin work} {
    set block [ord::get_db_block]
    lassign [candidates $margin $work] nets macro_nets other_nets
    set report $work/antenna_margin_nets.txt
    set pins {}
    set worst 0.0
    set read 0
    # Each net's check prints its two counts; those of the nets read here
    # are left out of the log.
    suppress_message ANT 1
    suppress_message ANT 2
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "antenna margin: no net $name"
        }
        if {[$net getWire] eq "NULL"} continue
        file delete $report
        check_antennas -net $name -verbose -report_file $report
        if {![file exists $report]} {
            error "antenna margin: check_antennas wrote no report for $name"
        }
        set stream [open $report]
        set lines [split [read $stream] "\n"]
        close $stream
        incr read
        set iterm ""
        set layer ""
        set ratio ""
        set seen 0
        foreach line $lines {
            if {[regexp {^Net: (\S+)} $line -> printed]} {
                if {$printed ne $name} {
                    error "antenna margin: report of $name names $printed"
                }
            } elseif {[regexp {^\s+Pin:\s+(\S+)/([^/\s]+) \((\S+)\)} $line -> inst_name pin_name master]} {
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL"} {
                    set inst [$block findInst [string map {\\ {}} $inst_name]]
                }
                if {$inst eq "NULL"} {
                    error "antenna margin: no instance $inst_name on $name"
                }
                set iterm [$inst findITerm [string map {\\ {}} $pin_name]]
                if {$iterm eq "NULL"} {
                    error "antenna margin: no pin $pin_name of $inst_name on $name"
                }
                lassign [pin_figures $iterm] gate own
                set seen 1
            } elseif {[regexp {^\s+Layer: (\S+)} $line -> layer]} {
                set ratio ""
            } elseif {[regexp {^\s+Cumulative area ratio:\s+([0-9.]+)} $line -> value]} {
                set ratio $value
            } elseif {[regexp {^\s+Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> limit]} {
                if {$iterm eq "" || $ratio eq "" || $limit <= 0 || $gate <= 0} continue
                if {![dict exists $own $layer]} continue
                # A limit above the layer's plain one is a diffusion's
                set plain [[[ord::get_db_tech] findLayer $layer] getDefaultAntennaRule]
                if {$limit > [$plain getCAR]} continue
                set sum [expr {$ratio + [dict get $own $layer] / $gate}]
                set worst [expr {max($worst, $sum)}]
                if {$sum > $limit * (1.0 - $margin)} {
                    set key [$iterm getId]
                    if {![dict exists $pins $key] || [lindex [dict get $pins $key] 2] < $sum} {
                        dict set pins $key [list $iterm $layer $sum $limit]
                    }
                }
            }
        }
        if {!$seen} {
            error "antenna margin: the report of $name holds no pin"
        }
    }
    unsuppress_message ANT 1
    unsuppress_message ANT 2
    set ::antenna_margin::last [list $read $macro_nets $other_nets $worst]
    return [dict values $pins]
}

# A diode beside each pin: in front of a macro's pin edge, or at the cell.
# Returns the nets that got one.
proc ::antenna_margin::add_diodes {pins halo} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    if {$master eq "NULL"} {
        error "antenna margin: no sg13g2_antennanp"
    }
    set dbu [$block getDbUnitsPerMicron]
    set nets {}
    foreach entry $pins {
        set iterm [lindex $entry 0]
        set inst [$iterm getInst]
        lassign [$iterm getAvgXY] ok x y
        if {[[$inst getMaster] isBlock]} {
            set offset [expr {round(($halo + 3.0) * $dbu)}]
            switch [$inst getOrient] {
                R0 - MY { set y [expr {$y - $offset}] }
                MX - R180 { set y [expr {$y + $offset}] }
                R270 - MXR90 { set x [expr {$x - $offset}] }
                default { set x [expr {$x + $offset}] }
            }
        }
        variable diode_count
        incr diode_count
        while {[$block findInst margin_diode_$diode_count] ne "NULL"} {
            incr diode_count
        }
        set diode [odb::dbInst_create $block $master margin_diode_$diode_count]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        set net [$iterm getNet]
        [$diode findITerm A] connect $net
        dict set nets [$net getName] $net
    }
    return [dict values $nets]
}
set ::antenna_margin::diode_count 0

# Rounds of margin diodes. Each round reads the pins within the margin,
# puts a diode beside each, legalises the diodes with every other cell
# locked, routes their nets again and runs the caller's own antenna rounds,
# until no pin is within the margin or the rounds are spent. route and
# antenna_rounds are scripts of the caller, run at the global level; line is
# a command that takes one line of the record. Returns {rounds diodes pins
# worst} of the last reading: pins is the count still within the margin.
proc ::antenna_margin::repair {margin halo rounds work route antenna_rounds fill_cells line} {
    set block [ord::get_db_block]
    set round 0
    set total 0
    while 1 {
        set pins [near_limit $margin $work]
        lassign $::antenna_margin::last read macro_nets other_nets worst
        {*}$line [format "antenna margin: %d pins within %.0f%% of the limit with their own metal, worst %.2f; %d nets read (%d with a macro input, %d others)" \
            [llength $pins] [expr {100.0 * $margin}] $worst $read $macro_nets $other_nets]
        if {![llength $pins] || $round >= $rounds} break
        incr round
        remove_fillers
        global_route -start_incremental
        set before [dict create]
        foreach inst [$block getInsts] {
            dict set before [$inst getName] 1
        }
        set nets [add_diodes $pins $halo]
        incr total [llength $pins]
        set locked {}
        foreach inst [$block getInsts] {
            if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        foreach net $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
        filler_placement $fill_cells
        global_connect
        uplevel #0 $route
        uplevel #0 $antenna_rounds
        {*}$line [format "antenna margin round %d: %d diodes on %d nets" $round [llength $pins] [llength $nets]]
    }
    return [list $round $total [llength $pins] $worst]
}
