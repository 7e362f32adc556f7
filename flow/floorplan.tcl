# Floorplan, first step: the synthesized netlist as a database
source flow/common.tcl
read_views
read_timing_views
read_verilog $results/1_synth.v
link_design $::env(FLOW_TOP)

read_constraints
check_constrained 2_1_synth

# ABC's buffers go, so that repair_design buffers with placement in view
remove_buffers

write_db $results/2_1_synth.odb
