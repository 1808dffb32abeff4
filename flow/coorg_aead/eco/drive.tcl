# ---------------------------------------------------------------------------
# drive.tcl: drivers sized to their extracted loads
# ---------------------------------------------------------------------------
# Sourced by the ECO session once the routed extraction is read and the incremental global route is open. Every
# signal net, and every clock gate's output net, over its slew or capacitance limit on the extraction gets a strong
# driver: a buffer or inverter takes the 16x
# size in place, and any other driver (gate, flip-flop, SRAM pin) gets a 16x buffer at its output pin, which takes
# all the loads. A net over 550 fF is split: a second 16x buffer, at the centre of the loads right of the median,
# takes those. The new buffers' nets have no wire in this session (EST-0027), so the sizes are chosen from the
# extracted load, not from the timing that the session reads after the change.
set drive_block [ord::get_db_block]
set drive_dbu   [$drive_block getDbUnitsPerMicron]

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators -digits 3
set drive_report [sta::redirect_string_end]

# Leaf pins of a net in one direction (the hierarchical pins of the kept modules left out)
proc drive_leaf_pins {net direction} {
    set pins {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
        if {![get_property $pin is_hierarchical]} {
            lappend pins $pin
        }
    }
    return $pins
}

set drive_drivers {}
set drive_loads_pf {}
set drive_section ""
foreach line [split $drive_report "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> drive_section]} {
        continue
    }
    if {![string match "*(VIOLATED)*" $line]} {
        continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} {
        continue
    }
    # The kept modules make the netlist hierarchical: the driver is the one leaf output pin on the net, and the
    # database net is found from it, since a module-level net name is not the flat net's
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    set driver [drive_leaf_pins $net output]
    if {[llength $driver] != 1} {
        # A net that enters a kept module: its driver is found on the flat database net
        set driver {}
        set flat [[sta::sta_to_db_pin $pin] getNet]
        if {$flat ne "NULL"} {
            foreach iterm [$flat getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend driver [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                }
            }
        }
    }
    if {[llength $driver] != 1 || [lindex $driver 0] eq ""} {
        utl::report "Drive: [get_full_name $pin] left, [llength $driver] leaf drivers on its net"
        continue
    }
    set db_net [[sta::sta_to_db_pin $driver] getNet]
    if {$db_net eq "NULL" || [$db_net getSigType] in {POWER GROUND}} {
        continue
    }
    # Clock nets are the tree's, except a clock gate's output: in run 026's first ECO round the fresh route gave the
    # offset unit's input gate (sg13g2_slgcp_1) 439 fF to its branch root, 1.9 ns of delay, and its registers came
    # 1.38 ns after the mean at slow
    if {[$db_net getSigType] eq "CLOCK"
        && ![string match sg13g2_*lgcp_* [get_property [get_cells -of_objects $driver] ref_name]]} {
        continue
    }
    dict set drive_drivers [get_full_name $driver] 1
    if {$drive_section eq "capacitance"} {
        dict set drive_loads_pf [get_full_name $driver] [lindex $line 2]
    }
}
utl::report "Drive: [dict size $drive_drivers] drivers over a slew or capacitance limit"

# Location in um of a database pin
proc drive_pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Branch roots far from their 1x drivers: on run 026's route the offset unit's input clock gate (sg13g2_slgcp_1)
# drove its branch root 1.05 ns through 216 fF and the test clock multiplexer of group 3 (its sg13g2_inv_1 output)
# 1.25 ns through 269 fF, within the slew limit, so that the offset unit's difference registers were clocked 1.5 ns
# after its call registers (setup -3.89 ns on the extraction). Every clock gate and test clock multiplexer output
# whose farthest load lies over 80 um away takes a strong driver at its pin as well.
set drive_roots 0
foreach db_net [$drive_block getNets] {
    if {[$db_net getSigType] in {POWER GROUND}} {
        continue
    }
    set root_driver ""
    foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set root_driver $iterm
        }
    }
    if {$root_driver eq ""} {
        continue
    }
    set root_inst [$root_driver getInst]
    if {![string match sg13g2_*lgcp_* [[$root_inst getMaster] getName]]
        && ![string match *u_output_invert [$root_inst getName]]} {
        continue
    }
    lassign [drive_pin_xy $root_driver] driver_x driver_y
    set farthest 0.0
    foreach iterm [$db_net getITerms] {
        if {$iterm ne $root_driver} {
            lassign [drive_pin_xy $iterm] x y
            set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
        }
    }
    if {$farthest > 80.0} {
        set name "[$root_inst getName]/[[$root_driver getMTerm] getName]"
        if {![dict exists $drive_drivers $name]} {
            dict set drive_drivers $name 1
            incr drive_roots
        }
        utl::report [format "Drive: clock root %s, farthest load %.0f um" $name $farthest]
    }
}
utl::report "Drive: $drive_roots clock roots added"

set drive_sized    0
set drive_buffered 0
set drive_split    0
set drive_index    [eco_next_index drive]
dict for {driver_name unused} $drive_drivers {
    set driver [get_pins $driver_name]
    set inst   [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    set load   [expr {[dict exists $drive_loads_pf $driver_name] ? [dict get $drive_loads_pf $driver_name] : 0.0}]
    set db_driver [sta::sta_to_db_pin $driver]

    # The test clock multiplexers' output inverters carry the shift mode's group clocks and stay dont_touch
    # (tree.tcl): they take a buffer at the pin instead of a new size
    if {[regexp {^sg13g2_(buf|inv)_(1|2|4|8)$} $master -> kind size]
        && ![string match *u_output_invert [get_full_name $inst]]} {
        replace_cell $inst sg13g2_${kind}_16
        set out_pin $driver
        incr drive_sized
    } else {
        set location [drive_pin_xy $db_driver]
        # A net that crosses a kept module's port can refuse a buffer after its driver (RSZ-3003, the BIST
        # controller's clock gate on run 026): its leaf loads then take the buffer
        if {[catch {insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets -of_objects $driver] -location $location \
                        -buffer_name drive$drive_index -net_name drive${drive_index}_net} message]} {
            set flat_loads {}
            foreach iterm [[$db_driver getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend flat_loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                }
            }
            if {[llength $flat_loads] == 0 || [catch {insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $flat_loads \
                    -location $location -buffer_name drive$drive_index -net_name drive${drive_index}_net} message]} {
                utl::report "Drive: $driver_name left, no buffer: $message"
                continue
            }
            utl::report "Drive: $driver_name buffered at its [llength $flat_loads] leaf loads"
        }
        # The new buffer is the one load left on the driver's net
        set buffer_in [drive_leaf_pins [get_nets -of_objects $driver] input]
        set out_pin ""
        if {[llength $buffer_in] == 1} {
            set out_pin [get_pins -of_objects [get_cells -of_objects $buffer_in] -filter "direction == output"]
        }
        incr drive_index
        incr drive_buffered
    }

    if {$load > 0.55 && $out_pin ne ""} {
        set loads {}
        foreach load_pin [drive_leaf_pins [get_nets -of_objects $out_pin] input] {
            lassign [drive_pin_xy [sta::sta_to_db_pin $load_pin]] x y
            lappend loads [list $x $y $load_pin]
        }
        set loads [lsort -real -index 0 $loads]
        set moved {}
        set sum_x 0.0
        set sum_y 0.0
        foreach entry [lrange $loads [expr {[llength $loads] / 2}] end] {
            lassign $entry x y load_pin
            lappend moved $load_pin
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        if {[llength $moved] > 0} {
            set centre [list [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]]
            insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $moved -location $centre \
                -buffer_name drive$drive_index -net_name drive${drive_index}_net
            incr drive_index
            incr drive_split
        }
    }
}
utl::report "Drive: $drive_sized drivers sized to 16x, $drive_buffered 16x buffers inserted, $drive_split nets split"
