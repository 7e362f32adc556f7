# Kit views, corners and checks shared by the OpenROAD stages
set kit $::env(KIT_REF)
set platform $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set macros $::env(FLOW_MACROS)

proc read_views {} {
    global kit macros
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
}

# Slow and fast views in one session. Setup is judged at slow, hold at both.
proc read_timing_views {} {
    global kit macros
    define_corners slow fast
    read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach macro $macros {
        read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
        read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
    }
}

# An SDC object query that finds nothing stops the flow instead of warning.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info commands ::flow_$query] ne ""} continue
    rename ::$query ::flow_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set options {}
        set patterns {}
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            if {$word in {-filter -of_objects}} {
                lappend options $word [lindex $args [incr i]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {"-quiet" in $options || "-of_objects" in $options || ![llength $patterns]} {
            return [::flow_QUERY {*}$args]
        }
        foreach pattern $patterns {
            if {![llength [::flow_QUERY -quiet {*}$options $pattern]]} {
                error "SDC: QUERY $pattern matches nothing"
            }
        }
        return [::flow_QUERY {*}$options $patterns]
    }]
}

# The flow leaves scan_en free, which the functional SDC holds at 0. Repair
# then buffers its 10,000 loads, as it skips a constant net, and hold repair
# sees the scan paths into SCD, which only the shift mode times otherwise.
# scan_en is static while the clocks run, so it gets a setup bound of one
# cycle and no hold check.
proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    unset_case_analysis [get_ports scan_en]
    set_input_delay -clock clk 0.0 [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
}

proc set_layers {} {
    global platform
    source $platform/setRC.tcl
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Every endpoint timed and every register clocked, else the stage fails
proc check_constrained {stage} {
    global reports
    set errors [sta::check_timing_cmd 1 1 1 1 1 1 1]
    set stream [open $reports/${stage}_check_setup.txt w]
    foreach error $errors {
        puts $stream [join $error "\n  "]
    }
    close $stream
    if {[llength $errors]} {
        foreach error $errors {
            puts "\[ERROR FLOW-SDC\] $stage: [lindex $error 0]"
        }
        exit 1
    }
}

# Standard-cell area in um2, macros aside
proc cell_area {} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double($area) / $dbu / $dbu}]
}
