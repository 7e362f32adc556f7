# Power grid: Metal1 rails, Metal5 and TopMetal1 straps, block pins on TopMetal1
source flow/common.tcl
read_db $results/2_floorplan.odb

# Supplies. VDDARRAY joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid. The chip's TopMetal2 straps land on the TopMetal1 block pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 37.8 -offset 9.45
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 75.6 -offset 18.9
# Metal5 runs parallel to the rails, so the rails reach TopMetal1 by via
# stacks, and the Metal5 straps tie the TopMetal1 straps together.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grids. The macros' supply pins run along Metal4 from the pin edge.
# On a macro in R0 or MX, Metal5 straps cross them; the pitch puts at least
# two pairs over the 64-row macros. On the turned averager store the cell
# grid's TopMetal1 straps cross them. Flush with the east edge of the core,
# its VSS strap crosses the full-length VSS! pins and its VDD strap the
# VDDARRAY! pins and the four full-length VDD! pins.
define_pdn_grid -name sram -macro -cells $macros -orient {R0 R180 MX MY} -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 15.12 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

define_pdn_grid -name sram_upright -macro -cells $macros -orient {R90 R270 MXR90 MYR90} -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram_upright -layers {Metal4 TopMetal1}

pdngen

# Every supply pin on its net and on the grid
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            puts "\[ERROR FLOW-PDN\] [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            incr unconnected
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/3_pdn_$net.rpt} message]} {
        puts "\[ERROR FLOW-PDN\] $net: $message"
        incr unconnected
    }
}
if {$unconnected} {
    exit 1
}

# Routing blockages on Metal1 to Metal4 over every SRAM but a 2 um strip
# along its pin edge. The macros' own obstructions leave gaps between their
# Metal4 supply pins, and the detailed router ran wires into them. Both
# routers see the blockages; final.tcl takes them out of the database.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set strip [expr {2 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    switch [$inst getOrient] {
        R0 - MY { set y0 [expr {$y0 + $strip}] }
        MX - R180 { set y1 [expr {$y1 - $strip}] }
        R270 - MXR90 { set x0 [expr {$x0 + $strip}] }
        default { set x1 [expr {$x1 - $strip}] }
    }
    foreach layer {Metal1 Metal2 Metal3 Metal4} {
        odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
    }
}

write_db $results/3_pdn.odb
