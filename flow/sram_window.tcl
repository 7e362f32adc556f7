# Timing window of the SRAM clock lead on a routed database: worst slack of
# the read paths (from the macros' clock pins) and of the input paths (into
# the macros' pins) at slow and fast, and the lead range they leave
source flow/common.tcl

read_db $::env(WINDOW_ODB)
read_timing_views
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} {
    read_spef -corner $corner $::env(WINDOW_SPEF)
}

set clock_pins {}
set input_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        set name [[$iterm getMTerm] getName]
        if {$name eq "A_CLK"} {
            lappend clock_pins [get_pins [$iterm getName]]
        } elseif {[$iterm isInputSignal]} {
            lappend input_pins [get_pins [$iterm getName]]
        }
    }
}
if {[llength $clock_pins] != 8 || ![llength $input_pins]} {
    error "sram window: [llength $clock_pins] SRAM clock pins and [llength $input_pins] inputs found"
}

proc worst {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "sram window: no path for $args"
    }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# A later SRAM clock (a smaller lead) takes time from the read paths' setup
# and the input paths' hold, and gives it to the other two.
foreach corner {slow fast} {
    set read_setup [worst -from $clock_pins -corner $corner -path_delay max]
    set read_hold [worst -from $clock_pins -corner $corner -path_delay min]
    set input_setup [worst -to $input_pins -corner $corner -path_delay max]
    set input_hold [worst -to $input_pins -corner $corner -path_delay min]
    puts [format "sram window %s: read setup %.3f hold %.3f, input setup %.3f hold %.3f ns; lead may fall by %.3f and rise by %.3f ns" \
        $corner $read_setup $read_hold $input_setup $input_hold \
        [expr {min($read_setup, $input_hold)}] [expr {min($read_hold, $input_setup)}]]
}
