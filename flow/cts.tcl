# Register clock tree
source flow/common.tcl

proc load_stage {odb} {
    read_db $odb
    read_timing_views
    read_constraints
    set_layers
    set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]
}

set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# The tree builder accepts one run a session, so the branches are built by
# flow/cts_branches.tcl. Here the SRAM clock pins are parked on clk_sram, so
# that they are not balanced against the flops, and the ungated registers on
# clk_free.
load_stage $results/4_place.odb
set block [ord::get_db_block]
set root_net [[$block findBTerm clk] getNet]

set sram_pins {}
foreach iterm [$root_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_pins $iterm
    }
}
set branch_net [odb::dbNet_create $block clk_sram]
$branch_net setSigType CLOCK
foreach iterm $sram_pins {
    $iterm disconnect
    $iterm connect $branch_net
}
puts "cts: [llength $sram_pins] SRAM clock pins parked on clk_sram"

# Ungated registers get a branch of their own beside the gated ones.
# Hung on the main tree they sit one clock gate and its subtree earlier
# than the gated registers (0.98 ns of skew at slow in the first tree),
# and no buffering inside the main tree can delay them alone.
set free_net [odb::dbNet_create $block clk_free]
$free_net setSigType CLOCK
set free_pins {}
foreach iterm [$root_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match *lgcp* [$master getName]] || ![$iterm isInputSignal]} continue
    lappend free_pins $iterm
}
foreach iterm $free_pins {
    $iterm disconnect
    $iterm connect $free_net
}
puts "cts: [llength $free_pins] ungated register clock pins parked on clk_free"

# Register tree
clock_tree_synthesis -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -buf_list $tree_buffers -root_buf sg13g2_buf_16 \
    -apply_ndr none -dont_use_dummy_load
set_placement_padding -global -left 1 -right 1
detailed_placement
write_db $results/5_1_cts_tree.odb
