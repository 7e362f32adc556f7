# A chip-level antenna check with the block's LEF abstract (make
# views-chip-antenna): does a chip's check see the antenna figures of the
# abstract's pins? One case a session, in OpenROAD: a chip of the block's
# abstract alone, one chip input pin on the die edge facing the block's pin
# CA_PIN, CA_LEN um from it on the pin's layer, one net between the two,
# routed by the global and detailed routers, and check_antennas on it.
#
# The case passes when check_antennas finds CA_EXPECT violating nets (0 or
# 1). It prints the check's ratio on the pin's layer, the ratio of the chip
# wire alone (its routed length x the layer's width / the pin's gate area)
# and the ratio with the pin's own ANTENNAPARTIALMETALAREA on that layer
# added, which the chip would count if its tool read it.
#
# Environment: CA_LEF (the abstract), CA_PIN, CA_LEN, CA_EXPECT, CA_OUT
# (a folder for the case's DEF and report). The last line is
# 'chip antenna: PIN ...: pass' or '...: FAIL'.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set pin $::env(CA_PIN)
set len $::env(CA_LEN)
set expect $::env(CA_EXPECT)
set out $::env(CA_OUT)
file mkdir $out

proc fail {message} {
    puts "chip antenna: $::pin: $message: FAIL"
    exit 1
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $::env(CA_LEF)
set master [[ord::get_db] findMaster avs_fmc]
if {$master eq "NULL"} {
    fail "no macro avs_fmc in $::env(CA_LEF)"
}
set mterm [$master findMTerm $pin]
if {$mterm eq "NULL"} {
    fail "no pin $pin in the abstract"
}

# The chip: one input port, and the block with nothing else connected
set stream [open $out/chip.v w]
puts $stream "module chip (a);\n  input a;\n  avs_fmc u_blk ();\nendmodule"
close $stream
read_verilog $out/chip.v
link_design chip
set block [ord::get_db_block]
[[$block findInst u_blk] findITerm $pin] connect [$block findNet a]

set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
set layer [$shape getTechLayer]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set px [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
set py [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
set bw [expr {[$master getWidth] / double($dbu)}]
set bh [expr {[$master getHeight] / double($dbu)}]
if {$py < 1.0} {
    # A pin on the block's south edge: the block stands len um above the
    # chip's south edge
    set bx 100.0
    set by $len
    set die [list [expr {$bw + 200.0}] [expr {$len + $bh + 100.0}]]
    set location [list [expr {$bx + $px}] 0.5]
    set size {0.2 1.0}
} elseif {$px < 1.0} {
    # West edge: the block stands len um east of the chip's west edge
    set bx $len
    set by 100.0
    set die [list [expr {$len + $bw + 100.0}] [expr {$bh + 200.0}]]
    set location [list 0.5 [expr {$by + $py}]]
    set size {1.0 0.2}
} else {
    fail "the case takes a pin on the west or south edge only"
}
lassign $die dx dy
initialize_floorplan -die_area "0 0 $dx $dy" -core_area "0 0 $dx $dy" -site CoreSite
source $platform/make_tracks.tcl
place_inst -name u_blk -location "$bx $by" -status FIRM
place_pin -pin_name a -layer [$layer getName] -location $location -pin_size $size
global_route
detailed_route -verbose 0
write_def $out/chip.def

# The routed length of the chip's net, from the DEF's segments
set length 0.0
set stream [open $out/chip.def]
set text [read $stream]
close $stream
if {![regexp {\n\s*- a \(([^;]*);} $text -> routes]} {
    fail "net a has no route in $out/chip.def"
}
foreach {-> x1 y1 x2 y2} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)} $routes] {
    if {$x2 eq "*"} { set x2 $x1 }
    if {$y2 eq "*"} { set y2 $y1 }
    set length [expr {$length + (abs($x2 - $x1) + abs($y2 - $y1)) / double($dbu)}]
}
if {$length < 0.5 * $len} {
    fail "net a routed over [format %.1f $length] um, under half of $len um"
}

set violations [check_antennas -verbose -report_file $out/antenna.rpt]
set stream [open $out/antenna.rpt]
set report [read $stream]
close $stream
set ratio 0.0
foreach {-> value} [regexp -all -inline {Cumulative area ratio:\s+([0-9.]+)\s+Required ratio:\s+[0-9.]+ \(Cumulative area\)} $report] {
    set ratio [expr {max($ratio, $value)}]
}

# The pin's figures in the abstract
set gate 0.0
set own 0.0
set stream [open $::env(CA_LEF)]
set lef [read $stream]
close $stream
set lname [$layer getName]
if {[regexp "\n  PIN [string map {[ \\[ ] \\]} $pin]\n(.*?)\n  END [string map {[ \\[ ] \\]} $pin]\n" $lef -> body]} {
    regexp {ANTENNAGATEAREA ([0-9.]+)} $body -> gate
    regexp "ANTENNAPARTIALMETALAREA (\[0-9.\]+) LAYER $lname ;" $body -> own
}
if {$gate > 0 && $ratio == 0.0} {
    fail "no cumulative area ratio for the pin in $out/antenna.rpt"
}
set wire_width [expr {[$layer getWidth] / double($dbu)}]
set figures "[format %.1f $length] um of $lname from the chip's edge, $violations violating net(s),\
cumulative area ratio [format %.1f $ratio] in the check's report"
if {$gate > 0} {
    append figures "; the chip wire alone [format %.1f [expr {$length * $wire_width / $gate}]],\
with the pin's own $own um2 of $lname [format %.1f [expr {($length * $wire_width + $own) / $gate}]]\
(gate area $gate um2)"
} else {
    append figures "; no gate area on the pin in the abstract"
}
if {$violations != $expect} {
    fail "$figures, expected $expect violating net(s)"
}
puts "chip antenna: $pin: $figures: pass"
