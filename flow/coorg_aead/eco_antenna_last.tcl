# ---------------------------------------------------------------------------
# eco_antenna_last.tcl: one more antenna round on the last clean route of make eco-final-wire
# ---------------------------------------------------------------------------
# The route session's three antenna rounds can leave a net over the ratio (run 028: 108 nets after the detailed
# route, 1 after the third round). This session reads the last clean database (no fillers), repairs antennas on the
# detailed wires and routes the diodes in, at most ECO_ANTENNA_END_ITER passes. It keeps the result only if the
# route ends without a violation and leaves fewer nets over the ratio; otherwise it stops with an error and the
# Makefile keeps the route session's output. Then fillers, supply connections and the output.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] .. lib query.tcl]
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set before [check_antennas]
utl::report "Antenna nets before the round: $before"
if {$before > 0} {
    repair_antennas
    check_placement -verbose
    detailed_route -output_drc $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_drc.rpt -verbose 1 \
        -droute_end_iter $::env(ECO_ANTENNA_END_ITER)
    set violations [detailed_route_num_drvs]
    set after [check_antennas]
    utl::report "Antenna round: $violations routing violations, $after antenna nets"
    if {$violations > 0 || $after >= $before} {
        error "eco_antenna_last: round not kept ($violations routing violations, $after antenna nets)"
    }
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
