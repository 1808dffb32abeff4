# ---------------------------------------------------------------------------
# drive.tcl: drivers sized to their extracted loads
# ---------------------------------------------------------------------------
# Sourced by the ECO session once the routed extraction is read and the incremental global route is open. Every net
# over its slew or capacitance limit on the extraction gets a strong driver: a buffer or inverter takes the 16x
# size in place, and any other driver (gate, flip-flop, SRAM pin) gets a 16x buffer at its output pin, which takes
# all the loads. A net over 550 fF is split: a second 16x buffer, at the centre of the loads right of the median,
# takes those. The new buffers' nets have no wire in this session (EST-0027), so the sizes are chosen from the
# extracted load, not from the timing that the session reads after the change.
set drive_block [ord::get_db_block]
set drive_dbu   [$drive_block getDbUnitsPerMicron]

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators -digits 3
set drive_report [sta::redirect_string_end]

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
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    set db_net [$drive_block findNet [get_full_name $net]]
    if {$db_net eq "NULL" || [$db_net getSigType] in {CLOCK POWER GROUND}} {
        continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    dict set drive_drivers [get_full_name $driver] [get_full_name $net]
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

set drive_sized    0
set drive_buffered 0
set drive_split    0
set drive_index    0
while {[$drive_block findInst drive$drive_index] ne "NULL"} {
    incr drive_index
}
dict for {driver_name net_name} $drive_drivers {
    set driver [get_pins $driver_name]
    set inst   [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    set load   [expr {[dict exists $drive_loads_pf $driver_name] ? [dict get $drive_loads_pf $driver_name] : 0.0}]

    if {[regexp {^sg13g2_(buf|inv)_(1|2|4|8)$} $master -> kind size]} {
        replace_cell $inst sg13g2_${kind}_16
        incr drive_sized
    } else {
        set location [drive_pin_xy [sta::sta_to_db_pin $driver]]
        insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets $net_name] -location $location \
            -buffer_name drive$drive_index -net_name drive${drive_index}_net
        set net_name drive${drive_index}_net
        incr drive_index
        incr drive_buffered
    }

    if {$load > 0.55} {
        set db_net [$drive_block findNet $net_name]
        set loads {}
        foreach iterm [$db_net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lassign [drive_pin_xy $iterm] x y
            lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
        }
        set loads [lsort -real -index 0 $loads]
        set moved {}
        set sum_x 0.0
        set sum_y 0.0
        foreach entry [lrange $loads [expr {[llength $loads] / 2}] end] {
            lassign $entry x y load_inst load_pin
            lappend moved [get_pins "[$load_inst getName]/$load_pin"]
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
