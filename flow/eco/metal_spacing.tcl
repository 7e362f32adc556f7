# Spacing between the wires of different nets on the layers named, from the
# database's own shapes: routed segments, the via pads on the layer, and the
# special wires of the grid. The layer's LEF spacing applies at any parallel
# run and also between corners (Euclidean distance).
#
# The detailed router reported no violation after the first ECO route of the
# mended RTL, while sign-off's routing check and the kit's TM1.b found three
# places where a rerouted TopMetal1 wire ran 1.46 um from another net's wire
# (the rule is 1.64 um): the platform's TopMetal1 tracks are 2.28 um apart,
# closer than width plus spacing, and one rerouted wire lay off its track.
# This check reads the result instead of trusting the router's count.
namespace eval metal_spacing {
    # Boxes of one layer as a list of {net xmin ymin xmax ymax}
    proc boxes {layer_name} {
        set block [ord::get_db_block]
        set found {}
        set pitr [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set pshape [odb::dbWirePathShape]
        foreach net [$block getNets] {
            set name [$net getName]
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                $pitr begin $wire
                while {[$pitr getNextPath $path]} {
                    while {[$pitr getNextShape $pshape]} {
                        set shape [$pshape cget -shape]
                        if {[$shape isVia]} {
                            set via [$shape getTechVia]
                            if {$via eq "NULL"} {
                                set via [$shape getVia]
                            }
                            lassign [$shape getViaXY] x y
                            foreach box [$via getBoxes] {
                                set box_layer [$box getTechLayer]
                                if {$box_layer ne "NULL" && [$box_layer getName] eq $layer_name} {
                                    lappend found [list $name [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                                }
                            }
                        } elseif {[[$shape getTechLayer] getName] eq $layer_name} {
                            lappend found [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                        }
                    }
                }
            }
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    if {[$sbox isVia]} continue
                    if {[[$sbox getTechLayer] getName] eq $layer_name} {
                        lappend found [list $name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                    }
                }
            }
        }
        return $found
    }

    # Pairs of boxes of different nets closer than the layer's spacing, as
    # {net_a net_b x_um y_um distance_um}, one line a pair of boxes
    proc violations {layer_name} {
        set tech [ord::get_db_tech]
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "metal_spacing: no layer $layer_name in the technology"
        }
        set spacing [$layer getSpacing]
        if {$spacing <= 0} {
            error "metal_spacing: layer $layer_name has no spacing rule"
        }
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set sorted [lsort -integer -index 1 [boxes $layer_name]]
        set count [llength $sorted]
        set found {}
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $sorted $i] net_a ax0 ay0 ax1 ay1
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $sorted $j] net_b bx0 by0 bx1 by1
                # Sorted by left edge: no later box starts within reach
                if {$bx0 >= $ax1 + $spacing} break
                if {$net_a eq $net_b} continue
                set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
                set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
                set distance [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
                if {$distance < $spacing} {
                    set x [expr {(max($ax0, $bx0) + min($ax1, $bx1)) / 2.0 / $dbu}]
                    set y [expr {(max($ay0, $by0) + min($ay1, $by1)) / 2.0 / $dbu}]
                    lappend found [list $net_a $net_b [format %.3f $x] [format %.3f $y] [format %.3f [expr {$distance / $dbu}]]]
                }
            }
        }
        return [list [llength $sorted] $found]
    }
}
