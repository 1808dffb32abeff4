# ---------------------------------------------------------------------------
# eco_close_antenna.tcl: antenna repair on the closing round's detailed routes, fill
# ---------------------------------------------------------------------------
# Reads the routed database of the wiring session, as the routing stage's detailed-route step does after its first
# detailed route: check_antennas on the detailed wires, repair_antennas (diodes beside the gates, an incremental
# global route of their nets) and an incremental detailed route, at most three rounds. The margin of 5% leaves room
# for the sign-off command's own measurement (run 016 ended with one net at a ratio of 201.8 against 200).
# A guide marked congested stops the detailed router after any global routing round (DRT-0352, run 017, fifth and
# sixth attempts), so the session counts them first and stops if there are any.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] .. lib query.tcl]
source [file join [file dirname [file normalize [info script]]] .. lib eco_route.tcl]
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# The wiring session's global routing resources
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set congested 0
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        if {[$guide isCongested]} {
            incr congested
        }
    }
}
utl::report "Antenna: $congested route guides marked congested"
if {$congested > 0} {
    error "eco_close_antenna: $congested guides are marked congested; the detailed router would refuse them (DRT-0352)"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_9_close_antenna_drc.rpt -drc_report_iter_step 5 -verbose 1]
set route_log [file join $::env(LOG_DIR) 5_9_close_antenna.log]
set diodes_before [llength [get_cells -quiet -filter "ref_name == sg13g2_antennanp"]]
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas]
    utl::report "Antenna: round $round, $violations nets over the ratio"
    if {$violations == 0} {
        break
    }
    if {![repair_antennas -ratio_margin 5]} {
        break
    }
    eco_detailed_route $route_args $route_log
}
set diodes [expr {[llength [get_cells -quiet -filter "ref_name == sg13g2_antennanp"]] - $diodes_before}]
utl::report "Antenna: $diodes diodes added"
set left [check_antennas -report_file $::env(REPORTS_DIR)/5_9_close_antennas.log]
if {$left > 0} {
    utl::report "Antenna: $left nets still over the ratio after repair (left to the sign-off command's antenna check)"
}
utl::report [format "Hold buffers: %.2f%% of cell area" [hold_buffer_share]]

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
