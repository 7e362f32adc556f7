# Detailed routing, antenna rounds and filler
source flow/common.tcl

read_db $results/6_groute.odb
read_timing_views
set ::clock_tree_built 1
read_constraints
set_layers

# The routing layers come from set_routing_layers in set_layers
set route_args [list -output_drc $reports/6_route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
    -droute_end_iter $::env(ROUTE_ITERATIONS)]

# Fill goes in before routing, so that the router sees the final rows.
# Decap cells are left out of the fill.
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route {*}$route_args
write_db $results/6_1_droute.odb

# Antenna rounds. Each diode needs a free site, so the fill is taken out
# around the repair and put back before the router runs again. No detailed
# placement runs here: after one, the router started again from 218,000
# violations, since moved cells had left their wires.
set round 0
while {[check_antennas -report_file $reports/6_route_antennas.txt] && $round < $::env(ROUTE_ANTENNA_ROUNDS)} {
    incr round
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_args
}
set antenna_violations [check_antennas -report_file $reports/6_route_antennas.txt]

# Route summary
set drc_count 0
if {[file exists $reports/6_route_drc.rpt]} {
    set stream [open $reports/6_route_drc.rpt]
    set drc_count [regexp -all -line {^violation type} [read $stream]]
    close $stream
}
set summary [format "route: %d router violations, %d antenna violations after %d antenna rounds" \
    $drc_count $antenna_violations $round]
puts $summary
set stream [open $reports/6_route_summary.txt w]
puts $stream $summary
close $stream

write_db $results/6_route.odb
