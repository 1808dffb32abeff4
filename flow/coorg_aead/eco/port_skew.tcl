# ---------------------------------------------------------------------------
# port_skew.tcl: port register clock arrivals inside the sign-off window
# ---------------------------------------------------------------------------
# Sourced by the ECO session on the routed extraction with the functional constraints read, before any other change.
# Sign-off holds the registers on port paths within 0.5 ns of the mean register clock arrival at every corner; in run
# 025 15 of 343 were up to 0.575 ns late at slow, behind the key store's word clock gate, which the balancing script
# had put behind delay cells. The port registers are timed at each corner of the session, and balancing delay cells
# are taken out ahead of the clock gate of each late group until its latest register is predicted within the
# target, provided that its earliest stays inside the guard at every corner. (The closing round's session,
# eco_close_final.tcl, did the same.) The nets that a removal joins lose their wires, as every signal net does later
# in the session.
# With ECO_SKEW_SWAP (the last ECO round, make eco-final-repair), the delay cells inside the kept modules count as
# well: their names carry the module path, which the ECO round's match on the bare name leaves out, so that in run
# 027 the late registers behind u_offset_b's tail gate (0.669 ns from the mean at slow) and share B's stage 4 gate
# of lane 0 (0.708 ns) found no delay cell to take out. Each chosen cell is then swapped to a 2x buffer in place
# rather than removed, which keeps every net, and the module nets with them; the buffer's delay is subtracted from
# the prediction.
set skew_swap [expr {[info exists ::env(ECO_SKEW_SWAP)] && $::env(ECO_SKEW_SWAP)}]
set skew_buffer sg13g2_buf_2
# Delay of the 2x buffer in place of a delay cell, ns a corner (a light load on the clock path)
set skew_buffer_delay [dict create slow 0.13 typ 0.08 fast 0.06]
set block [ord::get_db_block]
set corners $::env(CORNERS)
# Window and target in ns from the mean arrival
set skew_limit 0.5
set skew_target 0.25
set early_guard 0.4


# Clock arrival of clk in ns at a pin, one value a corner
proc clk_arrival {pin} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk]} {
        return {}
    }
    set arrival {}
    dict for {corner time} [dict get $times clk] {
        dict set arrival $corner [sta::time_sta_ui $time]
    }
    return $arrival
}

# ---------------------------------------------------------------------------
# Port registers of clk and their clock gates
# ---------------------------------------------------------------------------
set registers {}
foreach inst [sta::find_fanout_insts [sta::get_port_pins_error "from" [all_inputs -no_clocks]] 1 1 0 0 0 0] {
    dict set registers [get_full_name $inst] 1
}
foreach inst [sta::find_fanin_insts [sta::get_port_pins_error "to" [all_outputs]] 1 1 0 0 0 0] {
    dict set registers [get_full_name $inst] 1
}

set mean {}
foreach corner $corners {
    dict set mean $corner [mean_clock_arrival clk $corner]
}
utl::report "Skew: mean clk arrival [join [lmap corner $corners {format "%s %.3f" $corner [dict get $mean $corner]}] {, }] ns"

# Driver cell of the net on a pin
proc clock_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
        return ""
    }
    return [get_cells -of_objects $driver]
}

# Per gate: arrivals of all its port registers, and the gates with a late one
set groups {}
set late_gates {}
set late 0
set port_registers 0
dict for {name unused} $registers {
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin eq ""} {
        continue
    }
    set arrival [clk_arrival $clock_pin]
    if {$arrival eq ""} {
        continue
    }
    incr port_registers
    set over 0
    foreach corner $corners {
        if {[dict get $arrival $corner] - [dict get $mean $corner] > $skew_limit - 0.1} {
            set over 1
        }
    }
    set gate ""
    set cell [clock_driver $clock_pin]
    while {$cell ne ""} {
        set master [get_property $cell ref_name]
        if {[regexp {^sg13g2_s?lgcp_} $master]} {
            set gate [get_full_name $cell]
            break
        }
        if {![regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
            break
        }
        set cell [clock_driver [get_pins -of_objects $cell -filter "direction==input"]]
    }
    dict lappend groups $gate $arrival
    if {$over} {
        incr late
        dict set late_gates $gate 1
    }
}
utl::report "Skew: $port_registers port registers of clk, $late within 0.1 ns of the limit or over it"

# ---------------------------------------------------------------------------
# Balancing delay cells ahead of each late gate
# ---------------------------------------------------------------------------
proc corner_delay {cell} {
    set input [get_pins -of_objects $cell -filter "direction==input"]
    set output [get_pins -of_objects $cell -filter "direction==output"]
    set in_arrival [clk_arrival $input]
    set out_arrival [clk_arrival $output]
    set delay {}
    dict for {corner time} $out_arrival {
        dict set delay $corner [expr {$time - [dict get $in_arrival $corner]}]
    }
    return $delay
}

set removed {}
set merged {}
set gone {}
dict for {gate unused} $late_gates {
    if {$gate eq ""} {
        utl::report "Skew: late port registers behind no clock gate; left as they are"
        continue
    }
    set arrivals [dict get $groups $gate]
    # Latest and earliest of the gate's subtree, all its registers
    set latest {}
    set earliest {}
    set gate_cell [get_cells $gate]
    foreach arrival $arrivals {
        dict for {corner time} $arrival {
            if {![dict exists $latest $corner] || $time > [dict get $latest $corner]} {
                dict set latest $corner $time
            }
            if {![dict exists $earliest $corner] || $time < [dict get $earliest $corner]} {
                dict set earliest $corner $time
            }
        }
    }
    # Delay cells of the balancing script between the gate and the tree, nearest the gate first
    set candidates {}
    set cell [clock_driver [get_pins -of_objects $gate_cell -filter "lib_pin_name==CLK"]]
    while {$cell ne "" && [string match clock_balance* [expr {$skew_swap ? [lindex [split [get_full_name $cell] /] end]
                                                                 : [get_full_name $cell]}]]} {
        set output [get_pins -of_objects $cell -filter "direction==output"]
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"]
        if {[regexp {^sg13g2_dlygate} [get_property $cell ref_name]] && [llength $loads] == 1} {
            lappend candidates $cell
        }
        set cell [clock_driver [get_pins -of_objects $cell -filter "direction==input"]]
    }
    # Largest delay first, while the latest register stays over the target and the earliest inside the guard
    set candidates [lsort -decreasing -real -command {apply {{a b} {
        expr {[dict get [corner_delay $a] slow] < [dict get [corner_delay $b] slow] ? -1 : 1}
    }}} $candidates]
    foreach cell $candidates {
        set delay [corner_delay $cell]
        if {$skew_swap} {
            foreach corner $corners {
                dict set delay $corner [expr {[dict get $delay $corner] - [dict get $skew_buffer_delay $corner]}]
            }
        }
        set needed 0
        set allowed 1
        foreach corner $corners {
            if {[dict get $latest $corner] - [dict get $mean $corner] > $skew_target} {
                set needed 1
            }
            if {[dict get $earliest $corner] - [dict get $delay $corner] - [dict get $mean $corner] < -$early_guard} {
                set allowed 0
            }
        }
        if {!$needed || !$allowed} {
            continue
        }
        foreach corner $corners {
            dict set latest $corner [expr {[dict get $latest $corner] - [dict get $delay $corner]}]
            dict set earliest $corner [expr {[dict get $earliest $corner] - [dict get $delay $corner]}]
        }
        lappend removed [get_full_name $cell]
        utl::report [format "Skew: %s (%s) ahead of %s out, %.3f ns at slow" [get_full_name $cell] \
            [get_property $cell ref_name] $gate [dict get $delay slow]]
    }
    foreach corner $corners {
        utl::report [format "Skew: %s, %s: port registers predicted %.3f to %.3f ns from the mean" $gate $corner \
            [expr {[dict get $earliest $corner] - [dict get $mean $corner]}] \
            [expr {[dict get $latest $corner] - [dict get $mean $corner]}]]
    }
}

# ---------------------------------------------------------------------------
# Netlist change for the port registers
# ---------------------------------------------------------------------------

if {$skew_swap} {
    foreach name $removed {
        replace_cell [get_cells $name] $skew_buffer
    }
    utl::report "Skew: [llength $removed] balancing delay cells swapped to $skew_buffer"
    set removed {}
}
foreach name $removed {
    set inst [$block findInst $name]
    set input_net ""
    set output_net ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input_net [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set output_net [$iterm getNet]
        }
    }
    if {$input_net eq "" || $output_net eq ""} {
        error "port_skew: $name has no input or output net"
    }
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input_net
    }
    set output_name [$output_net getName]
    odb::dbNet_destroy $output_net
    dict set merged [$input_net getName] 1
    dict set gone $output_name 1
}
foreach name [dict keys $merged] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::report "Skew: [llength $removed] balancing delay cells taken out"
