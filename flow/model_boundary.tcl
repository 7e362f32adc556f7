# Boundary figures that write_timing_model leaves out, sourced by the
# boundary step of flow/views.tcl in a session of its own (one mode, one
# corner, the mode's SDC read without its port budgets).
#
# write_timing_model sets the SDC's derates aside while it writes, so its
# setup and hold constraints carry no on-chip variation of the block's own
# input paths and clock tree, and it writes one clock-to-output arc an output,
# the longest path, which a timer uses for hold as well. This file times the
# same boundary as the model writer, every data input launched by each clock
# at its port edge with no input delay, and writes for flow/model_boundary.py:
#
#   slews  S0,S1,...               the input slews (ns) of the data inputs,
#                                  S0 = 0 as the model writer's
#   clock_slews  C0,C1,...         the slews (ns) at the clock ports, C0 = 0
#   check  PORT CLOCK RF setup|hold V0,V1,...,W1,W2,...
#          the constraint with the mode's derates: data arrival - capture
#          clock latency + the register's check time (setup), capture clock
#          latency - data arrival + check time (hold), the largest over the
#          endpoints, as the model writer computes it without derates;
#          V at each input slew with the clock slew C0, then W at each
#          further clock slew with the input slew S0
#   output PORT CLOCK RF MIN0,MIN1,... MAX0,MAX1,...
#          the shortest and longest arrival at the output from the clock's
#          edge at each clock slew, without derates, as in the model's
#          clock-to-output arcs (a chip derates those itself)
#
# The model writer times at slews of 0 and writes scalar constraints and
# clock-to-output tables over the load alone, so neither a chip's driver
# slew nor its clock slew was in the models. At a chip's boundary (make
# views-flat-chip) the models of release 1.1 were up to 90 ps optimistic on
# input setup with the specification's driver through 50 fF, and up to
# 86 ps on input hold and 73 ps on output setup with a clock slew of
# 0.15 ns, at slow. flow/model_boundary.py writes these figures as tables
# over both slews. A clock slew moves the capture clock and a data slew the
# data arrival, so the figures at the other clock slews are timed at the
# input slew S0 only, and the tables add the two effects.
#
# A port of the model that gets no figure here makes flow/model_boundary.py
# fail, so nothing is left out silently.

proc boundary_worst {paths formula} {
    # The largest constraint over the path ends, or "" with none
    set worst ""
    foreach path_end $paths {
        set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
        set latency [sta::time_sta_ui [$path_end target_clk_delay]]
        set margin [sta::time_sta_ui [$path_end margin]]
        if {$formula eq "setup"} {
            set value [expr {$arrival - $latency + $margin}]
        } else {
            set value [expr {$latency - $arrival + $margin}]
        }
        if {$worst eq "" || $value > $worst} {
            set worst $value
        }
    }
    return $worst
}

# Every data port timed against one clock at its edge, as the model writer
# does; the SDC's own budgets count from a register's clock pin instead.
proc boundary_delays {inputs outputs clock} {
    unset_input_delay $inputs
    unset_output_delay $outputs
    set_input_delay 0.0 -clock $clock $inputs
    set_output_delay 0.0 -clock $clock $outputs
    # One full update ahead of the filtered searches, which are otherwise
    # each much slower
    sta::find_timing -full_update
}

proc write_model_boundary {out_file slews clock_slews} {
    if {[lindex $slews 0] != 0.0 || [lindex $clock_slews 0] != 0.0} {
        error "model boundary: the first input and clock slews must be 0, as the model writer's"
    }
    set clocks {}
    set clock_pins {}
    foreach clock [all_clocks] {
        lappend clocks [get_name $clock]
        foreach source [get_property $clock sources] {
            lappend clock_pins [get_full_name $source]
        }
    }
    set clocks [lsort $clocks]
    set inputs {}
    foreach port [get_ports -quiet * -filter "direction == input"] {
        if {[get_full_name $port] ni $clock_pins} {
            lappend inputs $port
        }
    }
    set outputs [get_ports -quiet * -filter "direction == output"]
    set clock_ports [get_ports $clock_pins]

    # The model writer relates each port to the clocks of the registers that
    # it reaches, each on its own; paths between two clocks are no part of it.
    foreach from $clocks {
        foreach to $clocks {
            if {$from ne $to} {
                set_false_path -from [get_clocks $from] -to [get_clocks $to]
            }
        }
    }

    # The settings timed: each input slew at clock slew 0, then each further
    # clock slew at input slew 0
    set settings {}
    foreach slew $slews {
        lappend settings [list $slew 0.0]
    }
    foreach clock_slew [lrange $clock_slews 1 end] {
        lappend settings [list 0.0 $clock_slew]
    }

    set stream [open $out_file w]
    puts $stream "slews\t[join [lmap slew $slews {format %.5f $slew}] ,]"
    puts $stream "clock_slews\t[join [lmap slew $clock_slews {format %.5f $slew}] ,]"
    set checks 0
    set start [clock seconds]
    foreach clock $clocks {
        set figures [dict create]
        foreach setting $settings {
            lassign $setting slew clock_slew
            set_input_transition $slew $inputs
            set_input_transition $clock_slew $clock_ports
            boundary_delays $inputs $outputs $clock
            puts "model boundary: inputs to $clock at slews of $slew ns (data) and $clock_slew ns (clock) from [expr {[clock seconds] - $start}] s"
            foreach port $inputs {
                set name [get_full_name $port]
                foreach rf {rise fall} {
                    foreach {check delay} {setup max hold min} {
                        set paths [find_timing_paths -${rf}_from $port \
                            -to [get_clocks $clock] -path_delay $delay \
                            -group_path_count 4 -endpoint_path_count 1]
                        set value [boundary_worst $paths $check]
                        # A figure missing at one setting only is written
                        # as 'none', which flow/model_boundary.py does not
                        # parse
                        dict lappend figures [list $name $rf $check] \
                            [expr {$value eq "" ? "none" : [format %.5f $value]}]
                    }
                }
            }
        }
        dict for {key values} $figures {
            lassign $key name rf check
            if {[lsort -unique $values] ne "none"} {
                puts $stream [format "check\t%s\t%s\t%s\t%s\t%s" $name $clock $rf $check [join $values ,]]
                incr checks
            }
        }
    }
    set_input_transition 0.0 $inputs

    # Clock-to-output without the SDC's derates, which a chip applies to the
    # model's arcs itself
    unset_timing_derate
    set arcs 0
    foreach clock $clocks {
        set figures [dict create]
        foreach clock_slew $clock_slews {
            set_input_transition $clock_slew $clock_ports
            boundary_delays $inputs $outputs $clock
            puts "model boundary: outputs from $clock at a clock slew of $clock_slew ns from [expr {[clock seconds] - $start}] s"
            foreach port $outputs {
                set name [get_full_name $port]
                foreach rf {rise fall} {
                    foreach delay {min max} {
                        set paths [find_timing_paths -from [get_clocks $clock] -${rf}_to $port \
                            -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
                        dict lappend figures [list $name $rf $delay] [expr {[llength $paths] ? \
                            [format %.5f [sta::time_sta_ui [[lindex $paths 0] data_arrival_time]]] : "none"}]
                    }
                }
            }
        }
        foreach port $outputs {
            set name [get_full_name $port]
            foreach rf {rise fall} {
                set shortest [dict get $figures [list $name $rf min]]
                set longest [dict get $figures [list $name $rf max]]
                if {[lsort -unique $shortest] ne "none" || [lsort -unique $longest] ne "none"} {
                    puts $stream [format "output\t%s\t%s\t%s\t%s\t%s" $name $clock $rf \
                        [join $shortest ,] [join $longest ,]]
                    incr arcs
                }
            }
        }
    }
    set_input_transition 0.0 $clock_ports
    close $stream
    puts "model boundary: [expr {[clock seconds] - $start}] s"
    puts "model boundary: $checks input constraints with derates at [llength $settings] pairs of slews and $arcs clock-to-output min and max at [llength $clock_slews] clock slews written to $out_file"
}
