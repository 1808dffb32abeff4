# ---------------------------------------------------------------------------
# clock_sides.tcl: clock tree drivers on the far side of an SRAM
# ---------------------------------------------------------------------------
# The SRAMs block Metal1 to Metal4, and Metal5 runs across, so no vertical wire crosses a macro. The tree builder
# clusters registers by distance alone and left 16x buffers on one side of a macro stack with their registers on
# the other: in run 017 such leaf nets were routed round the stack's end, 1.5 to 2.6 mm for a half-perimeter of
# 0.3 to 0.7 mm, with up to 728 ps of slew at the register clock pins at typical (limit 150 ps).

# Macro outlines in database units
proc clock_sides_macros {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Extra wire, in database units, of a connection between the two points: a macro between them in y that covers
# both x is passed at its nearer end, there and back
proc clock_sides_detour {macros x0 y0 x1 y1} {
    set low [expr {min($y0, $y1)}]
    set high [expr {max($y0, $y1)}]
    set left [expr {min($x0, $x1)}]
    set right [expr {max($x0, $x1)}]
    set detour 0
    foreach box $macros {
        lassign $box xmin ymin xmax ymax
        if {$ymin >= $low && $ymax <= $high && $xmin <= $left && $xmax >= $right} {
            set detour [expr {max($detour, 2 * min($left - $xmin, $xmax - $right))}]
        }
    }
    return $detour
}

proc clock_sides_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [string match "sg13g2_antenna*" [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        lappend loads $iterm
    }
    return $loads
}

# Each 16x tree buffer with loads across a macro, more than detour_limit um round its end, and driven by a 16x buffer:
# moved to its loads when all of them lie across, else a twin on the same input takes the loads across, while the
# input net stays within the fanout limit. Returns the names of
# the nets whose pins changed.
proc clock_sides_repair {prefix first fanout_limit detour_limit} {
    set block [ord::get_db_block]
    set detour_limit [ord::microns_to_dbu $detour_limit]
    set macros [clock_sides_macros]
    set changed {}
    set moved 0
    set twinned 0
    set left 0
    set index $first
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_buf_16$} $master]} {
            continue
        }
        set output [$inst findITerm X]
        set input [$inst findITerm A]
        set output_net [$output getNet]
        set input_net [$input getNet]
        if {$output_net eq "NULL" || $input_net eq "NULL" || [$output_net getSigType] ne "CLOCK"} {
            continue
        }
        # A move or a twin carries the crossing onto the input net: only a 16x buffer drives that well. In run 020 a
        # twin hung on a clock gate's output (slgcp_1) made its net 346 fF, 1.9 ns at slow, and set the worst
        # functional hold path (-0.72 ns).
        set input_driver ""
        foreach iterm [$input_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set input_driver [[[$iterm getInst] getMaster] getName]
            }
        }
        lassign [$output getAvgXY] found driver_x driver_y
        set near {}
        set far {}
        foreach iterm [clock_sides_loads $output_net] {
            lassign [$iterm getAvgXY] found load_x load_y
            if {[clock_sides_detour $macros $driver_x $driver_y $load_x $load_y] > $detour_limit} {
                lappend far [list $load_x $load_y $iterm]
            } else {
                lappend near [list $load_x $load_y $iterm]
            }
        }
        if {[llength $far] == 0} {
            continue
        }
        if {$input_driver ne "sg13g2_buf_16"} {
            utl::report "Clock sides: [$inst getName] left, its input driven by [expr {$input_driver eq {} ? {a port} : $input_driver}]"
            incr left
            continue
        }
        # Loads across may lie on both sides of the driver; the twin or the move serves the larger group
        set above {}
        set below {}
        foreach entry $far {
            if {[lindex $entry 1] > $driver_y} {
                lappend above $entry
            } else {
                lappend below $entry
            }
        }
        set group [expr {[llength $above] >= [llength $below] ? $above : $below}]
        set sum_x 0
        set sum_y 0
        foreach entry $group {
            incr sum_x [lindex $entry 0]
            incr sum_y [lindex $entry 1]
        }
        set centre_x [expr {$sum_x / [llength $group]}]
        set centre_y [expr {$sum_y / [llength $group]}]
        lassign [[$inst getMaster] getWidth] width
        set height [[$inst getMaster] getHeight]
        set place_x [expr {$centre_x - $width / 2}]
        set place_y [expr {$centre_y - $height / 2}]

        if {[llength $near] == 0 && [llength $group] == [llength $far]} {
            $inst setLocation $place_x $place_y
            $inst setPlacementStatus PLACED
            dict set changed [$input_net getName] 1
            dict set changed [$output_net getName] 1
            incr moved
            continue
        }
        # Antenna diodes count towards the fanout limit of sign-off
        if {[llength [$input_net getITerms]] - 1 >= $fanout_limit} {
            utl::report "Clock sides: [$inst getName] left, its input net at the fanout limit"
            incr left
            continue
        }
        set name $prefix$index
        incr index
        set twin [odb::dbInst_create $block [$inst getMaster] $name]
        set twin_net [odb::dbNet_create $block ${name}_net]
        $twin_net setSigType CLOCK
        [$twin findITerm A] connect $input_net
        [$twin findITerm X] connect $twin_net
        foreach entry $group {
            set iterm [lindex $entry 2]
            $iterm disconnect
            $iterm connect $twin_net
        }
        $twin setLocation $place_x $place_y
        $twin setPlacementStatus PLACED
        dict set changed [$input_net getName] 1
        dict set changed [$output_net getName] 1
        dict set changed [$twin_net getName] 1
        incr twinned
    }
    utl::report "Clock sides: $moved tree buffers moved to their loads across a macro, $twinned twinned, $left left"
    return $changed
}
