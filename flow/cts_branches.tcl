# Clock branches of the SRAMs and the ungated registers, fanout split,
# branch balancing and the SRAM branch's lead
source flow/common.tcl

proc load_stage {odb} {
    read_db $odb
    read_timing_views
    read_constraints
    set_layers
    set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]
}

set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

load_stage $results/5_1_cts_tree.odb
set block [ord::get_db_block]
set root_net [[$block findBTerm clk] getNet]

# SRAM branch from the clock root
set branch_net [$block findNet clk_sram]
set sram_pins [$branch_net getITerms]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set branch_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_sram_root]
[$branch_root findITerm A] connect $root_net
[$branch_root findITerm X] connect $branch_net
$branch_root setLocation [expr {[$port_box xMax] + 2000}] [$port_box yMin]
$branch_root setPlacementStatus PLACED

# Branch of the ungated registers, also from the clock root
set free_net [$block findNet clk_free]
set free_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_free_root]
[$free_root findITerm A] connect $root_net
[$free_root findITerm X] connect $free_net
$free_root setLocation [expr {[$port_box xMax] + 2000}] [expr {[$port_box yMin] + 4000}]
$free_root setPlacementStatus PLACED

clock_tree_synthesis -clk_nets {clk_sram clk_free} \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -buf_list $tree_buffers -root_buf sg13g2_buf_16 \
    -apply_ndr none -dont_use_dummy_load
set_placement_padding -global -left 1 -right 1
detailed_placement

# The tree builder leaves some small branches behind the column clock gates
# as one buffer driving 16 registers, and Liberty allows a fanout of 8.
# Every clock driver over the limit gets buffers that split its loads into
# groups of 8 by location, ahead of balancing, which sees the extra level.
set split_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set count [llength $loads]
    if {$count <= $::env(CTS_CLUSTER_SIZE)} continue
    set placed {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] ok x y
        lappend placed [list $x $y [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set placed [lsort -integer -index 0 $placed]
    set groups [expr {($count + $::env(CTS_CLUSTER_SIZE) - 1) / $::env(CTS_CLUSTER_SIZE)}]
    set size [expr {($count + $groups - 1) / $groups}]
    for {set start 0} {$start < $count} {incr start $size} {
        set group [lrange $placed $start [expr {$start + $size - 1}]]
        set sum_x 0
        set sum_y 0
        set pins {}
        foreach entry $group {
            lassign $entry x y pin
            incr sum_x $x
            incr sum_y $y
            lappend pins [get_pins $pin]
        }
        incr split_count
        insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_4 \
            -location [list [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]] \
                [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]] \
            -buffer_name clk_split_$split_count -net_name clk_split_net_$split_count
    }
}
puts "cts: $split_count buffers split clock nets over a fanout of $::env(CTS_CLUSTER_SIZE)"

# Branch balancing. Each clock gate's registers and the ungated branch are
# one group. A group whose mean arrival at slow lies more than 60 ps before
# the target gets one buffer at the head of its branch per round. The target
# is the flop-weighted mean arrival of the gated registers.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

proc branch_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]} {
                lappend nets [[$inst findITerm [expr {[string match *inv* $name] ? "Y" : "X"}]] getNet]
            } elseif {![string match *lgcp* $name]} {
                lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $sinks
}

proc root_port {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

set branches [dict create clk_free [branch_sinks $free_net]]
foreach inst [$block getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} continue
    if {[root_port [[$inst findITerm CLK] getNet]] ne "clk"} continue
    set gated_net [[$inst findITerm GCLK] getNet]
    dict set branches [$gated_net getName] [branch_sinks $gated_net]
}

proc branch_arrivals {branches} {
    set means {}
    dict for {net sinks} $branches {
        set total 0.0
        foreach pin $sinks {
            set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
        }
        dict set means $net [expr {$total / [llength $sinks]}]
    }
    return $means
}

set means [branch_arrivals $branches]
set weighted 0.0
set gated_count 0
dict for {net sinks} $branches {
    if {$net eq "clk_free"} continue
    set weighted [expr {$weighted + [dict get $means $net] * [llength $sinks]}]
    incr gated_count [llength $sinks]
}
set target [expr {$weighted / $gated_count}]
puts [format "cts balance: %d branches, target %.3f ns, ungated branch at %.3f ns" \
    [dict size $branches] $target [dict get $means clk_free]]

set balance_count 0
for {set round 1} {$round <= 10} {incr round} {
    set inserted 0
    dict for {net mean} $means {
        if {$mean > $target - 0.06} continue
        set head [$block findNet $net]
        set driver [$head getFirstOutput]
        lassign [[$driver getInst] getLocation] x y
        set cell [expr {$net eq "clk_free" ? "sg13g2_buf_16" : "sg13g2_buf_4"}]
        insert_buffer -net $net -buffer_cell $cell -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clk_balance_[incr balance_count]
        incr inserted
    }
    if {!$inserted} break
    estimate_parasitics -placement
    set means [branch_arrivals $branches]
    set early [llength [lmap mean [dict values $means] {expr {$mean < $target - 0.06 ? 1 : [continue]}}]]
    puts [format "cts balance round %d: %d buffers, ungated branch at %.3f ns, %d branches still early" \
        $round $inserted [dict get $means clk_free] $early]
}
# SRAM branch. Its clock reaches the macros SRAM_LEAD_SLOW ahead of the
# registers' mean at slow, within SRAM_LEAD_TOLERANCE, by buffers at the
# head of the branch. The figure comes from the read and input paths of the
# macros at both corners, as the specification's clocking section derives.
proc register_mean {branches means} {
    set total 0.0
    set count 0
    dict for {net sinks} $branches {
        set total [expr {$total + [dict get $means $net] * [llength $sinks]}]
        incr count [llength $sinks]
    }
    return [expr {$total / $count}]
}

proc sram_mean {} {
    set total 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set total [expr {$total + [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}

set lead_target $::env(SRAM_LEAD_SLOW)
set lead_tolerance $::env(SRAM_LEAD_TOLERANCE)
set lead_count 0
for {set round 1} {$round <= 40} {incr round} {
    set means [branch_arrivals $branches]
    set lead [expr {[register_mean $branches $means] - [sram_mean]}]
    puts [format "cts SRAM branch round %d: lead %.3f ns at slow, target %.3f" $round $lead $lead_target]
    if {$lead <= $lead_target + $lead_tolerance} break
    set driver [[$block findNet clk_sram] getFirstOutput]
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -net clk_sram -buffer_cell sg13g2_buf_4 \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clk_sram_delay_[incr lead_count]
    estimate_parasitics -placement
}
if {$lead < $lead_target - $lead_tolerance || $lead > $lead_target + $lead_tolerance} {
    puts [format "\[ERROR FLOW-CTS\] SRAM clock lead %.3f ns at slow is outside %.3f +- %.3f ns" \
        $lead $lead_target $lead_tolerance]
    exit 1
}
puts "cts: $lead_count buffers at the head of the SRAM branch"

set_placement_padding -global -left 1 -right 1
detailed_placement

write_db $results/5_2_cts_branches.odb
