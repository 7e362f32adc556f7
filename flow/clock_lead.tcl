# SRAM clock lead of a routed database at one corner
source flow/common.tcl

# One corner a session, so that every arrival is that corner's. The lead is
# measured with OpenSTA's own arrivals, apart from the procedures that the
# constraints and the clock-tree stages source from sign-off.
set corner $::env(LEAD_CORNER)
set libraries [dict create slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}]
if {![dict exists $libraries $corner]} {
    error "clock lead: no corner $corner"
}
lassign [dict get $libraries $corner] cell_corner sram_corner

read_db $::env(LEAD_ODB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
set ::clock_tree_built 1
read_constraints
read_spef $::env(LEAD_SPEF)
sta::find_timing_cmd 1

# Midway between the early and the late arrival, which the 5% derates move
# by the same share either way
proc pin_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL" || $path eq ""} {
            error "clock lead: no $side arrival at [get_full_name $pin]"
        }
        lappend times [$path arrival]
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Register clock pins on clk, behind a clock gate or not, macros aside
set register_arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $macros} continue
    lappend register_arrivals [pin_arrival $pin]
}
if {![llength $register_arrivals]} {
    error "clock lead: clk reaches no register"
}

# Clock pins of the macros
set sram_arrivals {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_arrivals [pin_arrival [get_pins [[$inst findITerm A_CLK] getName]]]
    }
}
if {[llength $sram_arrivals] != 8} {
    error "clock lead: [llength $sram_arrivals] SRAM clock pins, 8 expected"
}

set register_mean [mean $register_arrivals]
set sram_mean [mean $sram_arrivals]
puts [format "clock lead %s: registers %.3f ns (%d pins), SRAMs %.3f ns (%.3f to %.3f), lead %.3f ns" \
    $corner [sta::time_sta_ui $register_mean] [llength $register_arrivals] \
    [sta::time_sta_ui $sram_mean] \
    [sta::time_sta_ui [tcl::mathfunc::min {*}$sram_arrivals]] [sta::time_sta_ui [tcl::mathfunc::max {*}$sram_arrivals]] \
    [sta::time_sta_ui [expr {$register_mean - $sram_mean}]]]
