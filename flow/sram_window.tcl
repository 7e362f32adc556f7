# Timing window of the SRAM clock lead on a routed database: worst slack of
# the read paths (from the macros' clock pins) and of the input paths (into
# the macros' pins) at slow and fast, and the lead range they leave
source flow/common.tcl

# WINDOW_SPEF_SLOW and WINDOW_SPEF_FAST: the parasitics of each corner, such
# as the hand-off views' slow and fast SPEF (capacitance x1.12 and x0.88)
read_db $::env(WINDOW_ODB)
read_timing_views
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} {
    set spef $::env(WINDOW_SPEF_[string toupper $corner])
    if {![file exists $spef]} {
        error "sram window: $spef is missing"
    }
    read_spef -corner $corner $spef
}
set lead_slow [expr {$::env(WINDOW_LEAD_SLOW)}]
set lead_fast [expr {$::env(WINDOW_LEAD_FAST)}]
set report [open $::env(WINDOW_OUT) w]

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
    set path [lindex $paths 0]
    set ::worst_pin [get_full_name [$path pin]]
    return [sta::time_sta_ui [$path slack]]
}

# A later SRAM clock (a smaller lead) takes time from the read paths' setup
# and the input paths' hold, and gives it to the other two.
# With the lead measured on the same database (WINDOW_LEAD_SLOW and _FAST,
# from make targets), the window is the lead less the fall and plus the rise.
# A corner fails when any of the four slacks is negative.
set failed 0
foreach corner {slow fast} {
    set ends {}
    set read_setup [worst -from $clock_pins -corner $corner -path_delay max]
    lappend ends "read setup at $::worst_pin"
    set read_hold [worst -from $clock_pins -corner $corner -path_delay min]
    lappend ends "read hold at $::worst_pin"
    set input_setup [worst -to $input_pins -corner $corner -path_delay max]
    lappend ends "input setup at $::worst_pin"
    set input_hold [worst -to $input_pins -corner $corner -path_delay min]
    lappend ends "input hold at $::worst_pin"
    set fall [expr {min($read_setup, $input_hold)}]
    set rise [expr {min($read_hold, $input_setup)}]
    set lead [set lead_$corner]
    set state [expr {$fall >= 0 && $rise >= 0 ? "pass" : "FAIL"}]
    if {$state ne "pass"} { set failed 1 }
    set line [format "sram window %s: read setup %.3f hold %.3f, input setup %.3f hold %.3f ns; lead %.3f ns may fall by %.3f and rise by %.3f ns: window %.3f to %.3f ns: %s" \
        $corner $read_setup $read_hold $input_setup $input_hold \
        $lead $fall $rise [expr {$lead - $fall}] [expr {$lead + $rise}] $state]
    puts $line
    puts $report $line
    foreach end $ends {
        puts "sram window $corner: worst $end"
        puts $report "sram window $corner: worst $end"
    }
}
puts $report "sram window: [expr {$failed ? {FAIL} : {pass}}]"
close $report
puts "sram window: [expr {$failed ? {FAIL} : {pass}}]"
if {$failed} { exit 1 }
