# A chip with the block's LEF abstract inside (make views-chip-route): can a
# chip reach every signal pin of the abstract? In OpenROAD: a chip whose die
# is the block with CR_MARGIN um on each side, the block placed at
# (CR_MARGIN, CR_MARGIN), one chip port for each signal pin of the abstract,
# on the die edge that faces the pin's edge, at the pin's place along it and
# on the pin's layer, one net between the two, all routed by the global and
# detailed routers. The supply pins and the block's power grid are left out.
#
# The check passes when the detailed router ends with no violation and every
# net carries a routed wire at least as long as the gap between the chip's
# edge and the block's (less 1 um). It prints OpenROAD's antenna count of
# the chip's nets for information; a chip's own antenna rules decide those
# (see the hand-off notes).
#
# Environment: CR_LEF (the abstract), CR_MARGIN, CR_OUT (a folder for the
# chip's netlist, DEF and reports), CR_THREADS. The last line is
# 'chip route: ...: pass' or '...: FAIL'.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set margin $::env(CR_MARGIN)
set out $::env(CR_OUT)
file mkdir $out

proc fail {message} {
    puts "chip route: $message: FAIL"
    exit 1
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $::env(CR_LEF)
set master [[ord::get_db] findMaster avs_fmc]
if {$master eq "NULL"} {
    fail "no macro avs_fmc in $::env(CR_LEF)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bw [expr {[$master getWidth] / double($dbu)}]
set bh [expr {[$master getHeight] / double($dbu)}]

# The block's signal pins with their edge, place and layer
set pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set mpins [$mterm getMPins]
    if {[llength $mpins] != 1} {
        fail "pin [$mterm getName] has [llength $mpins] shapes, not one"
    }
    set shape [lindex [[lindex $mpins 0] getGeometry] 0]
    set x0 [expr {[$shape xMin] / double($dbu)}]
    set y0 [expr {[$shape yMin] / double($dbu)}]
    set x1 [expr {[$shape xMax] / double($dbu)}]
    set y1 [expr {[$shape yMax] / double($dbu)}]
    if {$y0 < 0.01} {
        set edge S
    } elseif {$y1 > $bh - 0.01} {
        set edge N
    } elseif {$x0 < 0.01} {
        set edge W
    } elseif {$x1 > $bw - 0.01} {
        set edge E
    } else {
        fail "pin [$mterm getName] is on no edge of the block"
    }
    lappend pins [list [$mterm getName] [$mterm getIoType] $edge \
        [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] [[$shape getTechLayer] getName] \
        [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}
if {![llength $pins]} {
    fail "no signal pin in $::env(CR_LEF)"
}

# The chip's netlist: a port p<N> for each pin, the block unconnected; the
# pins are connected in OpenDB, which takes the bus names as they are
set stream [open $out/chip.v w]
set ports [lmap pin $pins {format p%d [lsearch -exact $pins $pin]}]
puts $stream "module chip ([join $ports {, }]);"
set index 0
foreach pin $pins {
    puts $stream "  [expr {[lindex $pin 1] eq {OUTPUT} ? {output} : {input}}] p$index;"
    incr index
}
puts $stream "  avs_fmc u_blk ();\nendmodule"
close $stream
read_verilog $out/chip.v
link_design chip
set block [ord::get_db_block]
set inst [$block findInst u_blk]
set index 0
foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect [$block findNet p$index]
    incr index
}

set dx [expr {$bw + 2 * $margin}]
set dy [expr {$bh + 2 * $margin}]
initialize_floorplan -die_area "0 0 $dx $dy" -core_area "0 0 $dx $dy" -site CoreSite
# The tracks of the block's own floorplan (flow/floorplan.py), on which its
# pins stand: Metal1 to Metal5 every 0.48 um in x and 0.42 um in y from the
# die's corner. A margin that is a multiple of both puts the block's pins
# on the chip's tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
place_inst -name u_blk -location "$margin $margin" -status FIRM
set index 0
foreach pin $pins {
    lassign $pin name direction edge px py layer w h
    switch $edge {
        S { set location [list [expr {$margin + $px}] [expr {$h / 2.0}]] }
        N { set location [list [expr {$margin + $px}] [expr {$dy - $h / 2.0}]] }
        W { set location [list [expr {$w / 2.0}] [expr {$margin + $py}]] }
        E { set location [list [expr {$dx - $w / 2.0}] [expr {$margin + $py}]] }
    }
    if {[catch {place_pin -pin_name p$index -layer $layer -location $location -pin_size [list $w $h]} message]} {
        fail "the chip's port for $name cannot be placed: $message"
    }
    incr index
}
set_routing_layers -signal Metal2-TopMetal1
if {[catch {global_route -congestion_report_file $out/congestion.rpt} message]} {
    fail "the global router stopped: $message"
}
if {[catch {detailed_route -verbose 0 -output_drc $out/drc.rpt} message]} {
    fail "the detailed router stopped: $message"
}
write_def $out/chip.def

set violations 0
if {[file exists $out/drc.rpt]} {
    set stream [open $out/drc.rpt]
    set violations [regexp -all -line {^violation type} [read $stream]]
    close $stream
}

# Every net routed, over at least the gap between the edges: the routed
# length of each net from the DEF's segments
set stream [open $out/chip.def]
set text [read $stream]
close $stream
set start [string first "\nNETS " $text]
if {$start < 0} {
    fail "no NETS section in $out/chip.def"
}
set routed {}
foreach entry [lrange [split [string range $text $start end] ";"] 0 end] {
    if {![regexp {^\s*-\s+(p\d+)\s} $entry -> name]} continue
    set length 0.0
    foreach {-> x1 y1 x2 y2} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)} $entry] {
        if {$x2 eq "*"} { set x2 $x1 }
        if {$y2 eq "*"} { set y2 $y1 }
        set length [expr {$length + (abs($x2 - $x1) + abs($y2 - $y1)) / double($dbu)}]
    }
    dict set routed $name $length
}
set short {}
set index 0
foreach pin $pins {
    set length [expr {[dict exists $routed p$index] ? [dict get $routed p$index] : 0.0}]
    if {$length < $margin - 1.0} {
        lappend short "[lindex $pin 0] ([format %.1f $length] um)"
    }
    incr index
}
set antennas [check_antennas -report_file $out/antenna.rpt]

set counts {}
foreach edge {N E S W} {
    lappend counts "$edge [llength [lsearch -all -index 2 $pins $edge]]"
}
set figures "[llength $pins] signal pins ([join $counts {, }]), $margin um from the die edge,\
$violations router violations, [llength $short] nets unrouted or short, $antennas antenna nets"
if {$violations > 0 || [llength $short] > 0} {
    if {[llength $short]} {
        append figures ": [join [lrange $short 0 9] {, }]"
    }
    fail $figures
}
puts "chip route: $figures: pass"
