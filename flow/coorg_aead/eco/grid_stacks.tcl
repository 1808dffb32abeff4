# ---------------------------------------------------------------------------
# grid_stacks.tcl: rail stacks clear of the SRAM stripes
# ---------------------------------------------------------------------------
# Where a TopMetal1 strap crosses an SRAM's edge, the SRAM grid's Metal5 stripes run past the edge under the strap
# and pdngen also drops rail stacks there, beside the stripes: the two TopVia1 arrays overlap (TV1.a, TV1.b) and the
# Metal5 landings stand under 0.21 um apart (M5.b). Each such stack is taken out; its rail keeps the stacks at the
# other straps it crosses.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set clearance  [expr {round(0.5 * $dbu)}]

proc grid_via_name {box} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
        set via [$box getTechVia]
    }
    return [$via getName]
}

# SRAM grid stripes: the only Metal5 wires of the supply nets
set stripes {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5"} {
                lappend stripes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# Rail stacks: TopVia1 arrays under 1.6 um high, whose Metal5 landing comes within the clearance of a stripe
set removed_stacks 0
set removed_boxes  0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set stacks {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || ![string match "via5_6_*" [grid_via_name $box]]} {
                continue
            }
            if {[$box yMax] - [$box yMin] >= round(1.6 * $dbu)} {
                continue
            }
            foreach stripe $stripes {
                lassign $stripe x0 y0 x1 y1
                if {[$box xMax] + $clearance > $x0 && [$box xMin] - $clearance < $x1 &&
                    [$box yMax] + $clearance > $y0 && [$box yMin] - $clearance < $y1} {
                    lappend stacks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    break
                }
            }
        }
    }

    # Every via and landing of the stack lies inside its TopVia1 footprint
    foreach stack $stacks {
        lassign $stack x0 y0 x1 y1
        incr removed_stacks
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [expr {[$box isVia] ? "" : [[$box getTechLayer] getName]}]
                if {$layer in {Metal1 TopMetal1 Metal5}} {
                    continue
                }
                if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                    odb::dbSBox_destroy $box
                    incr removed_boxes
                } elseif {[$box isVia] && [$box xMin] == $x0 && [$box yMin] == $y0 && [$box xMax] == $x1 && [$box yMax] == $y1} {
                    odb::dbSBox_destroy $box
                    incr removed_boxes
                }
            }
        }
    }
}
utl::report "Grid: $removed_stacks rail stacks beside SRAM stripes taken out ($removed_boxes shapes)"
