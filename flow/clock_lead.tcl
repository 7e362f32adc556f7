# SRAM clock lead of a routed database on its extracted parasitics
source flow/common.tcl

read_db $::env(LEAD_ODB)
read_timing_views
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} {
    read_spef -corner $corner $::env(LEAD_SPEF)
}

# Clock pins of the macros
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_pins [get_pins [[$inst findITerm A_CLK] getName]]
    }
}
if {[llength $sram_pins] != 8} {
    error "clock lead: [llength $sram_pins] SRAM clock pins, 8 expected"
}

# Mean register arrival less the mean SRAM arrival. The register mean counts
# every register on clk, behind a clock gate or not, and leaves the macros out.
lassign [::clock_arrival::measure clk] clock_name register_pins register_means
if {![dict size $register_pins]} {
    error "clock lead: clk reaches no register through a propagated clock"
}
foreach corner {slow fast} {
    set register_mean [dict get $register_means $corner]
    set arrivals {}
    foreach pin $sram_pins {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $times clk $corner]} {
            error "clock lead: no clk arrival at [get_full_name $pin] at $corner"
        }
        lappend arrivals [dict get $times clk $corner]
    }
    set sram_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "clock lead %s: registers %.3f ns (%d pins), SRAMs %.3f ns (%.3f to %.3f), lead %.3f ns" \
        $corner [sta::time_sta_ui $register_mean] [dict size $register_pins] \
        [sta::time_sta_ui $sram_mean] \
        [sta::time_sta_ui [tcl::mathfunc::min {*}$arrivals]] [sta::time_sta_ui [tcl::mathfunc::max {*}$arrivals]] \
        [sta::time_sta_ui [expr {$register_mean - $sram_mean}]]]
}
