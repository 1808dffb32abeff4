# ---------------------------------------------------------------------------
# eco_close_drive.tcl: port buffers, drivers and clock drive
# ---------------------------------------------------------------------------
# First session of the closing round (run 017) on the driver round's routed database. The earlier driver round
# looked nets up by their timing names, which carry no escapes, so every net with an index in its name was skipped
# (the o21ai_1 on the key store's SRAM address among them). This session times the functional mode at the slow,
# fast and typical corners on the routed extraction and makes the fixed changes; the repairs after them time the
# changed nets by placement estimates and the rest by the extraction.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] .. lib query.tcl]
source [file join [file dirname [file normalize [info script]]] .. lib eco_lib.tcl]
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Routed parasitics and the functional mode
# ---------------------------------------------------------------------------
remove_fillers
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
eco_write_names $::env(ECO_CHANGED) {}
eco_read_spef $::env(ECO_SPEF) $::env(ECO_CHANGED)

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
eco_report "Before the closing round"

set before [eco_snapshot]

# ---------------------------------------------------------------------------
# A buffer at each scan port
# ---------------------------------------------------------------------------
# Chain ends meet the scan ports directly: scan_in at a flip-flop's SCD pin, scan_out at the output gate
proc is_buffer {master} {
    return [regexp {^sg13g2_(buf_\d+|dlygate\w+|antennanp)$} $master]
}

set port_first [eco_next_index port_buffer]
set port_index $port_first
set port_failed {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match "scan_in*" $name] && ![string match "scan_out*" $name]} {
        continue
    }
    set net [$bterm getNet]
    set direct 0
    foreach iterm [$net getITerms] {
        if {![is_buffer [[[$iterm getInst] getMaster] getName]]} {
            set direct 1
        }
    }
    if {!$direct} {
        continue
    }
    set box [$bterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[catch {insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
            -location [list $x $y] -buffer_name port_buffer$port_index -net_name port_buffer${port_index}_net} message]} {
        lappend port_failed $name
        utl::report "Ports: $name not buffered: $message"
        continue
    }
    incr port_index
}
utl::report "Ports: [expr {$port_index - $port_first}] scan ports buffered, [llength $port_failed] failed ($port_failed)"

# ---------------------------------------------------------------------------
# Drivers of every net over its slew or capacitance limit
# ---------------------------------------------------------------------------
# A buffer or inverter takes the 16x size; any other driver gets a 16x buffer beside it. A load pin that misses
# behind a 16x driver (an SRAM input at the fast corner) gets an 8x buffer of its own at the pin.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators -digits 3
set violations [sta::redirect_string_end]

set drivers {}
set far_loads {}
foreach line [split $violations "\n"] {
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
    set db_net [eco_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] in {CLOCK POWER GROUND}} {
        continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    set driver_master [get_property [get_cells -of_objects $driver] ref_name]
    if {[regexp {_16$} $driver_master] && [get_property $pin direction] eq "input"} {
        dict set far_loads [get_full_name $pin] 1
    } else {
        dict set drivers [get_full_name $driver] 1
    }
}

# Sizes first: a swap outside the resizer's buffering commands would leave their parasitics inconsistent
set sized 0
set buffered 0
set drive_index [eco_next_index close_drive]
foreach driver_name [dict keys $drivers] {
    set inst [get_cells -of_objects [get_pins $driver_name]]
    set master [get_property $inst ref_name]
    if {[regexp {^sg13g2_(buf|inv)_(1|2|4|8)$} $master -> kind size]} {
        replace_cell $inst sg13g2_${kind}_16
        dict unset drivers $driver_name
        incr sized
    }
}
foreach driver_name [dict keys $drivers] {
    set driver [get_pins $driver_name]
    set db_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    lassign [$db_inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets -of_objects $driver] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name close_drive$drive_index -net_name close_drive${drive_index}_net
    incr drive_index
    incr buffered
}
foreach load_name [dict keys $far_loads] {
    set load [get_pins $load_name]
    set db_inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
    set iterm [$db_inst findITerm [get_property $load lib_pin_name]]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $load \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name close_drive$drive_index -net_name close_drive${drive_index}_net
    incr drive_index
    incr buffered
}
utl::report "Drive: $sized drivers sized to 16x, $buffered buffers inserted ([dict size $far_loads] at load pins)"

# ---------------------------------------------------------------------------
# Clock pins over the slew limit at the typical corner
# ---------------------------------------------------------------------------
# Clock gates (slgcp_1), balancing delay cells and the test clock muxes' output inverters drive register clock pins
# over long nets; each such driver gets a 16x buffer beside it. Limit 150 ps, aimed at 120.
proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[string match "sg13g2_antenna*" [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        lappend loads $iterm
    }
    return $loads
}

set typ_scene [sta::find_scene typ]
sta::worst_slack_cmd max
set clock_drivers {}
foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew [lindex [$vertex slew_scenes_string rise [list $typ_scene] max 0 4] 0]
    if {![string is double -strict $slew]} {
        error "clock slew at [get_full_name $pin] not read: '$slew'"
    }
    if {$slew < 1e-6} {
        set slew [expr {$slew * 1e9}]
    }
    if {$slew <= 0.120} {
        continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    dict set clock_drivers [get_full_name $driver] 1
}

# A clock gate, delay cell or mux inverter gets a 16x buffer beside it. A 16x tree buffer whose net is too long gets
# a twin on the same input, which takes the loads on the far side of the median, while its parent stays within the
# fanout limit of 8.
set clock_index [eco_next_index clock_drive]
set clock_buffered 0
set clock_split 0
set clock_left {}
set split_nets {}
foreach driver_name [dict keys $clock_drivers] {
    set driver [get_pins $driver_name]
    set db_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$db_inst getMaster] getName]
    lassign [$db_inst getLocation] x y
    if {![regexp {^sg13g2_(buf|inv)_16$} $master]} {
        set sink [lindex [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] 0]
        insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets -of_objects $driver] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clock_drive$clock_index -net_name clock_drive${clock_index}_net
        # The new net's name gets a number appended; it is found from a sink
        [sta::sta_to_db_net [get_nets -of_objects $sink]] setSigType CLOCK
        incr clock_index
        incr clock_buffered
        continue
    }

    set input_net [[$db_inst findITerm A] getNet]
    set output_net [[$db_inst findITerm X] getNet]
    if {$input_net eq "NULL" || $output_net eq "NULL" || [llength [clock_loads $input_net]] >= 8} {
        dict set clock_left $driver_name 1
        continue
    }
    set ordered {}
    set x_values {}
    set y_values {}
    foreach iterm [clock_loads $output_net] {
        lassign [$iterm getAvgXY] found load_x load_y
        lappend ordered [list $load_x $load_y $iterm]
        lappend x_values $load_x
        lappend y_values $load_y
    }
    if {[llength $ordered] < 2} {
        dict set clock_left $driver_name 1
        continue
    }
    set x_span [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values]}]
    set y_span [expr {[tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]}]
    set ordered [lsort -integer -index [expr {$x_span >= $y_span ? 0 : 1}] $ordered]
    set half [expr {[llength $ordered] / 2}]
    lassign [$db_inst getLocation] driver_x driver_y
    # The twin takes the half farther from the driver
    set low_distance [expr {abs([lindex $ordered 0 0] - $driver_x) + abs([lindex $ordered 0 1] - $driver_y)}]
    set high_distance [expr {abs([lindex $ordered end 0] - $driver_x) + abs([lindex $ordered end 1] - $driver_y)}]
    set moved [expr {$low_distance > $high_distance ? [lrange $ordered 0 [expr {$half - 1}]] : [lrange $ordered $half end]}]

    set name clock_twin$clock_index
    set twin [odb::dbInst_create $block [$db_inst getMaster] $name]
    set twin_net [odb::dbNet_create $block ${name}_net]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $input_net
    [$twin findITerm X] connect $twin_net
    set sum_x 0
    set sum_y 0
    foreach entry $moved {
        lassign $entry load_x load_y iterm
        $iterm disconnect
        $iterm connect $twin_net
        incr sum_x $load_x
        incr sum_y $load_y
    }
    $twin setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $twin setPlacementStatus PLACED
    # The driver keeps its place, so its net is listed by name
    dict set split_nets [$output_net getName] 1
    incr clock_index
    incr clock_split
}
foreach driver_name [dict keys $clock_left] {
    utl::report "Clock: $driver_name left, its parent at the fanout limit"
}
utl::report "Clock: [dict size $clock_drivers] drivers of clock pins over 120 ps at typical, $clock_buffered buffered, $clock_split split, [dict size $clock_left] left"

# ---------------------------------------------------------------------------
# Remaining slew and capacitance, then setup by sizing
# ---------------------------------------------------------------------------
set changed [eco_changed_nets $before $split_nets]
eco_write_names $::env(ECO_CHANGED) $changed
eco_read_parasitics $::env(ECO_SPEF) $::env(ECO_CHANGED)
eco_report "After the fixed changes, estimates on changed nets"
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup,swap" -verbose
eco_report "After the drive changes, estimates on changed nets"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ---------------------------------------------------------------------------
# Legal places; changed nets lose their wires
# ---------------------------------------------------------------------------
eco_legalize $before
set changed [eco_open_changed $before $changed]
eco_open_nets $split_nets
eco_write_names $::env(ECO_CHANGED) $changed
utl::report "Drive: [dict size $changed] nets to route again"

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
