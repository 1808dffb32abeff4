# ---------------------------------------------------------------------------
# eco.tcl: closure changes on the routed database
# ---------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] .. lib query.tcl]
source [file join [file dirname [file normalize [info script]]] .. lib eco_lib.tcl]
source [file join [file dirname [file normalize [info script]]] .. lib drc_report.tcl]
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set eco_dir [file join [file dirname [file normalize [info script]]] eco]
set block   [ord::get_db_block]

# ---------------------------------------------------------------------------
# Supply grid
# ---------------------------------------------------------------------------
source [file join $eco_dir grid_stacks.tcl]

# ---------------------------------------------------------------------------
# Timing on the routed wires
# ---------------------------------------------------------------------------
# Each corner's copy with the capacitance scaled as the sign-off command's extraction (eco_lib.tcl)
eco_write_names $::env(ECO_CHANGED) {}
eco_read_spef $::env(ECO_SPEF) $::env(ECO_CHANGED)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The old nets carry their routed parasitics; new ones are timed with no wire (EST-0027), so the drive round
# (eco_drive.tcl) sizes the drivers again from extracted loads
utl::report "Before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

# ---------------------------------------------------------------------------
# Port register clock arrivals
# ---------------------------------------------------------------------------
source [file join $eco_dir port_skew.tcl]

# Cell masters and places before the changes, to find the nets whose wires must go
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# With ECO_INCREMENTAL (not in the chain; make eco-final of run 026) the changed nets are routed into the kept routes,
# with the resources of the fresh route's session, and the nets of any violation that the routes before it left
# (ECO_DRC_REPORT) are taken out and routed again, the global-route capacity round them lowered; on run 026 that
# route ended with 598 violations
set incremental [expr {[info exists ::env(ECO_INCREMENTAL)] && $::env(ECO_INCREMENTAL)}]
set spot_nets {}
if {$incremental} {
    set_global_routing_layer_adjustment Metal2 0.3
    set_global_routing_layer_adjustment Metal3 0.25
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.10
    if {[info exists ::env(ECO_DRC_REPORT)] && [file exists $::env(ECO_DRC_REPORT)]
        && ![catch {drc_report_nets_area $::env(ECO_DRC_REPORT)} spot]} {
        lassign $spot spot_nets violations x_min y_min x_max y_max
        utl::report [format "Spot: %d violations on %d nets within (%.1f, %.1f) - (%.1f, %.1f)" \
            $violations [llength $spot_nets] $x_min $y_min $x_max $y_max]
        set area [list [expr {$x_min - 20.0}] [expr {$y_min - 20.0}] [expr {$x_max + 20.0}] [expr {$y_max + 20.0}]]
        foreach layer {Metal2 Metal3 Metal4 Metal5} {
            set_global_routing_region_adjustment $area -layer $layer -adjustment 0.6
        }
    }
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
remove_fillers
global_route -start_incremental


# ---------------------------------------------------------------------------
# Clock buffers at the fanout limit
# ---------------------------------------------------------------------------
source [file join $eco_dir clock_fanout.tcl]


# ---------------------------------------------------------------------------
# Drivers sized to their extracted loads
# ---------------------------------------------------------------------------
# repair_design here timed the nets that it made with no wire (EST-0027) and sized its fanout buffers for pin loads
# alone: in run 025 a buf_1 of its making drove 604 fF after the route and led the worst setup path (-6.16 ns). Every
# driver over a slew or capacitance limit on the extraction is strengthened instead (drive.tcl).
source [file join $eco_dir drive.tcl]

# ---------------------------------------------------------------------------
# Setup, then hold, in the functional mode
# ---------------------------------------------------------------------------
# Sizing and pin swaps only: they keep every net's routed extraction valid, where a buffering move makes a net that
# the session would time with no wire
# The last round (ECO_SKIP_SETUP) leaves setup to the drive step: each resized cell opens every net on it to the
# detailed route into the kept routes, which did not converge on 2,865 changed nets (run 025)
if {![info exists ::env(ECO_SKIP_SETUP)] || !$::env(ECO_SKIP_SETUP)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup,swap" -verbose
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# ---------------------------------------------------------------------------
# Chain links that miss hold in shift
# ---------------------------------------------------------------------------
# eco_scan.tcl lists them; each gets delay cells on its SCD pin alone, which only the shift path uses. One delay cell
# gives about 0.55 ns at slow and 0.25 ns at fast.
set ::hold_index 0
foreach inst [$block getInsts] {
    if {[regexp {^hold(\d+)$} [$inst getName]]} {
        set ::hold_index [expr {max($::hold_index, [scan [string range [$inst getName] 4 end] %d] + 1)}]
    }
}
# Each cell stands at the pin that it delays, so that it lengthens no other branch of the net
proc delay_pins {list_file setup_floor} {
    global hold_index
    set links [open $list_file]
    set count 0
    set skipped 0
    foreach line [split [read $links] "\n"] {
        if {$line eq ""} {
            continue
        }
        lassign $line pin_name slack
        set pin [get_pins $pin_name]
        if {$setup_floor ne "" && [get_property $pin slack_max] < $setup_floor} {
            incr skipped
            continue
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set cells [expr {$slack < -0.45 ? 2 : 1}]
        for {set cell 0} {$cell < $cells} {incr cell} {
            insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin_name] -location $location \
                -buffer_name hold$hold_index -net_name hold${hold_index}_net
            incr hold_index
        }
        incr count
    }
    close $links
    return [list $count $skipped]
}
lassign [delay_pins $::env(ECO_SCAN_LINKS) ""] link_count
utl::report "Shift: $link_count chain links delayed"

# ---------------------------------------------------------------------------
# Register data pins that miss hold in capture
# ---------------------------------------------------------------------------
# eco_scan.tcl with ECO_SCAN_MODE=capture lists them (run 025: 14 key store word registers at -0.080 ns at fast);
# a pin gets its delay cell only where the functional setup slack leaves room for one at slow
if {[info exists ::env(ECO_CAPTURE_LINKS)]} {
    lassign [delay_pins $::env(ECO_CAPTURE_LINKS) 1.5] capture_count capture_skipped
    utl::report "Capture: $capture_count data pins delayed, $capture_skipped left for lack of setup slack"
}

# ---------------------------------------------------------------------------
# Legal places for new and resized cells
# ---------------------------------------------------------------------------
# Unchanged cells are locked, so that legalisation moves only new and resized ones
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
        continue
    }
    if {[lrange [dict get $before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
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
foreach name $spot_nets {
    set net [drc_report_db_net $block $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set changed_nets [$net getName] $net
}
utl::report "ECO: [dict size $changed_nets] nets to route again"

global_route -end_incremental

utl::report "After the ECO, global routing parasitics"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 1 -format end
utl::report [format "Hold buffers: %.2f%% of cell area" [hold_buffer_share]]

if {$incremental} {
    # -----------------------------------------------------------------------
    # Detailed route of the changed nets into the kept routes, one antenna round, fillers
    # -----------------------------------------------------------------------
    set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_drc.rpt -verbose 1 \
        -droute_end_iter $::env(ECO_DROUTE_END_ITER)]
    detailed_route {*}$route_args
    if {[check_antennas]} {
        repair_antennas
        detailed_route -output_drc $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_antenna_drc.rpt -verbose 1 \
            -droute_end_iter $::env(ECO_ANTENNA_END_ITER)
        check_antennas
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
    write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
} else {
    # ---------------------------------------------------------------------------
    # Every signal wire out; the next session routes the block afresh
    # ---------------------------------------------------------------------------
    # With only the changed nets' wires taken out, run 024's detailed route went from 22,615 violations to 13 in 16
    # passes of about 10 minutes each, then stayed at 1 to 3 for over 30 more and had not ended after six hours. With
    # every wire taken out and the guides kept (the incremental global route's for the changed nets, the routing
    # stage's for the rest) it went from 43,841 to 67 in 15 passes and was stopped (run 025). The routing stage's
    # fresh global route and detailed route of every net ended at 0 in 8 passes and 78 minutes, so the ECO's database
    # is written without signal wires and routed globally and in detail in a session of its own (eco_close_wire.tcl),
    # as the closing round does, and repairs antennas and places the fillers after it.
    set wired 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr wired
        }
    }
    utl::report "ECO: every signal wire taken out ($wired nets)"

    check_placement -verbose
    write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
    write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
}
