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
}

if {$::env(VIEWS_STEP) eq "model"} {
    # One corner a session. With several corners loaded the fast model takes
    # the slow clock-to-output, which hides hold misses at the chip level.
    set corner $::env(VIEWS_CORNER)
    set libraries [dict create \
        slow {slow_1p08V_125C slow_1p08V_125C} \
        fast {fast_1p32V_m40C fast_1p32V_m55C} \
        typ {typ_1p20V_25C typ_1p20V_25C}]
    lassign [dict get $libraries $corner] cell_corner sram_corner
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
    foreach macro $macros {
        read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
    }
    read_spef $views/${design}_$corner.spef

    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    check_constrained 7_views_$corner

    write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
}
