# Boundary timing of a hand-off view against the flat block it was written
# from, one corner and mode a session (make views-flat).
#
# VF_STEP=flat reads the block's netlist, the kit's Liberty of the corner and
# the view's SPEF of that corner, and times it with its clock tree
# propagated. VF_STEP=model reads only the Liberty timing model of the block
# as one cell in a wrapper of the same ports. Both sessions take the same
# boundary: each clock at its port with its period and no uncertainty, every
# data port timed to the clocks that the model relates it to, with input and
# output delays of 0, the input slew of 0 that the models were written with
# (no driving cell), the mode's load on each output, and the mode's case
# analysis. Both sessions take the mode's derates; the model's setup and
# hold constraints carry them already, and the derates apply to its
# clock-to-output arcs as to any cell.
#
# VF_BOUNDARY=chip (make views-flat-chip) times both sides at boundary
# conditions nearer a chip's instead: each data input driven by the
# specification's port driver (sg13g2_buf_4) through 50 fF of chip wire,
# 50 fF on each output, and a slew of 0.15 ns at the clock ports, between
# the models' table points. It shows what a chip's slews and loads do to
# the models' accuracy. VF_BOUNDARY=chip_heavy (make views-flat-chip-heavy)
# takes a second such point, with both slews larger at once: each data
# input driven by sg13g2_buf_2 through 200 fF, 150 fF on each output and a
# slew of 0.25 ns at the clock ports, so that the clock and data slews'
# tables are read away from their axes together.
#
# Each session writes, for every data port, the worst setup and hold slack
# through it (VF_OUT, tab separated: port, check, slack). A port with no
# path in a session is written with slack 'none'.
# OpenSTA alone (sta): no technology or placement is needed
set kit $::env(KIT_REF)
set macros $::env(FLOW_MACROS)

set design $::env(FLOW_TOP)
set corner $::env(VF_CORNER)
set boundary views
if {[info exists ::env(VF_BOUNDARY)] && $::env(VF_BOUNDARY) ne ""} {
    set boundary $::env(VF_BOUNDARY)
}
# Chip boundaries: the data inputs' driving cell and wire load (pF), the
# outputs' load (pF) and the clock ports' slew (ns)
set chip_boundaries [dict create \
    chip {sg13g2_buf_4 0.050 0.050 0.15} \
    chip_heavy {sg13g2_buf_2 0.200 0.150 0.25}]
if {$boundary ne "views" && ![dict exists $chip_boundaries $boundary]} {
    puts "\[ERROR FLOW-VF\] unknown boundary '$boundary' (views, [join [dict keys $chip_boundaries] {, }])"
    exit 1
}
set mode $::env(VF_MODE)
set model $::env(VF_MODEL)
set corners [dict create \
    slow {slow_1p08V_125C slow_1p08V_125C} \
    fast {fast_1p32V_m40C fast_1p32V_m55C} \
    typ {typ_1p20V_25C typ_1p20V_25C}]
lassign [dict get $corners $corner] cell_corner sram_corner

# Clock periods, and the clock of each data port from the model
# (flow/views_flat.py ports)
set clock_period [dict create clk 8.47 hclk 10.0]
if {$mode eq "shift"} {
    set clock_period [dict create clk 40.0 hclk 40.0]
}
set port_clock [dict create]
set port_dir [dict create]
set handle [open $::env(VF_PORTS)]
foreach line [split [string trim [read $handle]] "\n"] {
    lassign [split $line "\t"] port dir clock
    dict set port_dir $port $dir
    dict set port_clock $port $clock
}
close $handle
if {[dict size $port_clock] < 100} {
    puts "\[ERROR FLOW-VF\] $::env(VF_PORTS) holds only [dict size $port_clock] ports"
    exit 1
}

if {$::env(VF_STEP) eq "flat"} {
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
    foreach macro $macros {
        read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
    }
    read_verilog $::env(VF_NETLIST)
    link_design $design
    read_spef $::env(VF_SPEF)
} else {
    # A wrapper of the same ports around one instance of the model, with the
    # min model for the min analysis as the hand-off notes ask
    read_liberty -max $model
    read_liberty -min $::env(VF_MODEL_MIN)
    if {$boundary ne "views"} {
        # Only for the driving cell of the inputs
        read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
    }
    set wrapper $::env(VF_WRAPPER)
    read_verilog $wrapper
    link_design ${design}_wrapper
}

# The boundary
foreach clock {clk hclk} {
    create_clock -name $clock -period [dict get $clock_period $clock] [get_ports $clock]
}
# Propagated on both sides, as in a chip after its clock tree: with ideal
# clocks OpenSTA takes the model's clock-tree path out of its arcs.
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_mode]
set_load 0.010 [all_outputs]
if {$boundary ne "views"} {
    lassign [dict get $chip_boundaries $boundary] driver input_load output_load clock_slew
    set data_inputs {}
    dict for {port dir} $port_dir {
        if {$dir eq "input"} {
            lappend data_inputs [get_ports $port]
        }
    }
    set_driving_cell -lib_cell $driver -pin X $data_inputs
    set_load $input_load $data_inputs
    set_load $output_load [all_outputs]
    set_input_transition $clock_slew [get_ports {clk hclk}]
}
# Hold from rst_n is false in the functional SDC: its assert is asynchronous
# and its release is bounded by a maximum delay. The models have no hold
# constraint on it, and the chip takes the same exception (hand-off notes).
if {$mode eq "func"} {
    set_false_path -hold -from [get_ports rst_n]
}
dict for {port clocks} $port_clock {
    set object [get_ports $port]
    foreach clock [split $clocks ","] {
        if {[dict get $port_dir $port] eq "input"} {
            set_input_delay 0.0 -clock $clock -add_delay $object
        } else {
            set_output_delay 0.0 -clock $clock -add_delay $object
        }
    }
}

set out [open $::env(VF_OUT) w]
dict for {port clock} $port_clock {
    set object [get_ports $port]
    foreach {check property} {setup slack_max hold slack_min} {
        set slack [get_property $object $property]
        if {$slack eq "" || abs($slack) > 1e20} {
            set slack none
        }
        puts $out "$port\t$check\t$slack"
    }
}
close $out
puts "views flat ($boundary boundary): [dict size $port_clock] ports written to $::env(VF_OUT)"
