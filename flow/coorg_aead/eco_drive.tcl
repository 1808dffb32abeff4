# ---------------------------------------------------------------------------
# eco_drive.tcl: drivers sized to their routed loads
# ---------------------------------------------------------------------------
# The first ECO round timed its new nets with no wire (EST-0027), so repair_design left buf_1 fanout buffers on up
# to 480 fF, and some logic gates kept whole routed nets (an o21ai_1 on 368 fF at 5.4 ns slew). Placement estimates
# read those nets 3 ns too fast, so this round sizes each driver from the extracted loads: a buffer or inverter
# takes the 16x size, and any other driver gets a 16x buffer beside it. Nets over 550 fF are split between two.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] .. lib query.tcl]
source [file join [file dirname [file normalize [info script]]] .. lib eco_route.tcl]
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Routed parasitics and the functional mode
# ---------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
read_spef $::env(ECO_SPEF)

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

utl::report "Before the drive round"
report_worst_slack -max
report_worst_slack -min
report_tns

# ---------------------------------------------------------------------------
# Drivers of every net over its slew or capacitance limit
# ---------------------------------------------------------------------------
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators -digits 3
set violations [sta::redirect_string_end]

set drivers {}
set loads_pf {}
set section ""
foreach line [split $violations "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} {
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
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net eq "NULL" || [$db_net getSigType] in {CLOCK POWER GROUND}} {
        continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    dict set drivers [get_full_name $driver] [get_full_name $net]
    if {$section eq "capacitance"} {
        dict set loads_pf [get_full_name $driver] [lindex $line 2]
    }
}
utl::report "Drive: [dict size $drivers] drivers over a slew or capacitance limit"

# ---------------------------------------------------------------------------
# Open the routed nets
# ---------------------------------------------------------------------------
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------------------
# Sizes and buffers
# ---------------------------------------------------------------------------
set sized 0
set buffered 0
set split 0
set drive_index 0
dict for {driver_name net_name} $drivers {
    set driver [get_pins $driver_name]
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    set load [expr {[dict exists $loads_pf $driver_name] ? [dict get $loads_pf $driver_name] : 0.0}]

    if {[regexp {^sg13g2_(buf|inv)_(1|2|4|8)$} $master -> kind size]} {
        replace_cell $inst sg13g2_${kind}_16
        incr sized
    } else {
        insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets $net_name] \
            -buffer_name drive$drive_index -net_name drive${drive_index}_net
        set net_name drive${drive_index}_net
        incr drive_index
        incr buffered
    }

    # A second 16x buffer takes the loads right of the median on nets over 550 fF
    if {$load > 0.55} {
        set db_net [$block findNet $net_name]
        set loads {}
        foreach iterm [$db_net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x [$iterm getInst] [[$iterm getMTerm] getName]]
        }
        set loads [lsort -integer -index 0 $loads]
        set moved {}
        foreach entry [lrange $loads [expr {[llength $loads] / 2}] end] {
            lassign $entry x load_inst load_pin
            lappend moved [get_pins "[$load_inst getName]/$load_pin"]
        }
        if {[llength $moved] > 0} {
            insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $moved \
                -buffer_name drive$drive_index -net_name drive${drive_index}_net
            incr drive_index
            incr split
        }
    }
}
utl::report "Drive: $sized drivers sized to 16x, $buffered 16x buffers inserted, $split nets split"

# ---------------------------------------------------------------------------
# Setup by sizing alone, then hold
# ---------------------------------------------------------------------------
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup,swap" -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# ---------------------------------------------------------------------------
# Legal places for new and resized cells
# ---------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
        continue
    }
    if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------------------
# Wires of every net on a new, resized or moved cell are taken out and routed again
# ---------------------------------------------------------------------------
set changed_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::report "Drive: [dict size $changed_nets] nets to route again"
global_route -end_incremental

utl::report "After the drive round, global routing parasitics on the changed nets"
report_worst_slack -max
report_worst_slack -min
report_tns
utl::report [format "Hold buffers: %.2f%% of cell area" [hold_buffer_share]]

# ---------------------------------------------------------------------------
# Detailed routing of the changed nets, with antenna repair
# ---------------------------------------------------------------------------
set route_args [list -output_drc $::env(REPORTS_DIR)/5_6_eco_drive_drc.rpt -verbose 1]
set route_log [file join $::env(LOG_DIR) 5_6_eco_drive.log]
eco_detailed_route $route_args $route_log
set antenna_round 0
while {[check_antennas] && $antenna_round < 3} {
    repair_antennas
    eco_detailed_route $route_args $route_log
    incr antenna_round
}

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
