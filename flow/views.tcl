# Hand-off views of the routed block
source flow/common.tcl

set design $::env(FLOW_TOP)
set views $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

if {$::env(VIEWS_STEP) eq "layout"} {
    # Abstract. Every layer that the block uses is obstructed over its whole
    # outline, so the chip routes over the block on TopMetal2 alone.
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    # Netlists. Fill and decap cells have no signal pin and are left out of
    # the plain netlist, which is for timing and simulation.
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set signal_pins 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signal_pins
                }
            }
            if {!$signal_pins} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $views/$design.v
    write_verilog -include_pwr_gnd $views/${design}_pg.v

    # Extraction needs the detailed route of every signal net.
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getITermCount] + [$net getBTermCount] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    if {$unrouted} {
        puts "\[ERROR FLOW-VIEWS\] $unrouted signal nets have no detailed route in $::env(VIEWS_DB)"
        exit 1
    }

    # Nominal parasitics, the only model in the platform's rules
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/${design}_typ.spef
    exit
}

# Kit libraries and parasitics of each view corner
set corners [dict create \
    slow {slow_1p08V_125C slow_1p08V_125C} \
    fast {fast_1p32V_m40C fast_1p32V_m55C} \
    typ {typ_1p20V_25C typ_1p20V_25C}]

proc read_corner {corner args} {
    global kit macros corners views design
    lassign [dict get $corners $corner] cell_corner sram_corner
    read_liberty {*}$args $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
    foreach macro $macros {
        read_liberty {*}$args $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
    }
    read_spef {*}$args $views/${design}_$corner.spef
}

set mode $::env(VIEWS_MODE)

if {$::env(VIEWS_STEP) eq "model"} {
    # One corner a session. With several corners loaded the fast model takes
    # the slow clock-to-output, which hides hold misses at the chip level.
    set corner $::env(VIEWS_CORNER)
    read_corner $corner

    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    check_constrained 7_views_${mode}_$corner

    set model $::env(VIEWS_OUT)
    write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $design $model
    exit
}

if {$::env(VIEWS_STEP) eq "boundary"} {
    # The figures that the model writer leaves out (flow/model_boundary.tcl),
    # in a session of the same one corner, from the mode's SDC without its
    # port budgets: each port is timed from and to the clock edge itself.
    set corner $::env(VIEWS_CORNER)
    read_corner $corner

    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    source flow/model_boundary.tcl
    write_model_boundary $::env(VIEWS_OUT) $::env(VIEWS_INPUT_SLEWS) $::env(VIEWS_CLOCK_SLEWS)
    exit
}

# The delivered SDC is checked against the slack that its source SDC gives,
# at every corner, on setup and hold.
define_corners {*}[dict keys $corners]
foreach corner [dict keys $corners] {
    read_corner $corner -corner $corner
}
set slack_record $reports/7_views_sdc_${mode}_slack.txt

proc slacks {} {
    global corners
    set found {}
    foreach corner [dict keys $corners] {
        set scene [sta::find_scene $corner]
        foreach side {max min} {
            dict set found "$corner $side" [list \
                [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
    }
    return $found
}

if {$::env(VIEWS_STEP) eq "sdc"} {
    # Once the tree is built, at_mean_arrival resolves every port budget to
    # the clock pin of one register, which write_sdc names.
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    check_constrained 7_views_sdc_$mode
    write_sdc -no_timestamp $::env(VIEWS_OUT)

    set stream [open $slack_record w]
    puts $stream [slacks]
    close $stream
}

if {$::env(VIEWS_STEP) eq "sdc_check"} {
    # Read as the chip team reads it, in a fresh session without
    # ::clock_tree_built. Every message of read_sdc is held, since an unknown
    # object is only a warning to the timer.
    set sdc $::env(VIEWS_SDC)
    utl::redirectStringBegin
    set failed [catch {read_sdc $sdc} error]
    set messages [utl::redirectStringEnd]
    puts -nonewline $messages
    if {$failed} {
        puts "\[ERROR FLOW-VIEWS\] $sdc does not read back: $error"
        exit 1
    }
    if {[regexp -line {^\[(WARNING|ERROR) .*$} $messages message]} {
        puts "\[ERROR FLOW-VIEWS\] $sdc does not read back cleanly: $message"
        exit 1
    }
    check_constrained 7_views_sdc_${mode}_readback

    set stream [open $slack_record]
    set expected [read $stream]
    close $stream
    set differences 0
    dict for {key measured} [slacks] {
        foreach what {WNS TNS} value $measured reference [dict get $expected $key] {
            puts [format "views: %s %s %.4f ns, source SDC %.4f ns" $key $what $value $reference]
            if {abs($value - $reference) > 0.001} {
                puts [format "\[ERROR FLOW-VIEWS\] %s: %s %s %.4f ns against %.4f ns from the source SDC" \
                    $sdc $key $what $value $reference]
                incr differences
            }
        }
    }
    if {$differences} {
        exit 1
    }
}
