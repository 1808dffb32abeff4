# ---------------------------------------------------------------------------
# eco_spot.tcl: the detailed-route violations left by the ECO round's antenna rounds, routed again
# ---------------------------------------------------------------------------
# In run 026 the ECO round's fresh detailed route ended at 0 violations, but each of its three antenna rounds ended at
# its pass limit with violations left (68, then 130, then 182), every one of them within 40 um of the top right
# corner of the key store SRAM u_rk_b0 (x 940 to 980 um, y 440 to 470 um), where its data-in pins meet the nets that
# turn round the macro. The global route reads no overflow there. This session takes the wires of every net named in
# the last antenna round's violation report out, lowers the global-route capacity round the reported violations, so
# that the incremental global route takes those nets round the spot where it can, and routes them again in detail.
# Antennas are checked and repaired once more, and the fillers placed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] .. lib query.tcl]
source [file join [file dirname [file normalize [info script]]] .. lib drc_report.tcl]
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Nets and area of the reported violations
# ---------------------------------------------------------------------------
lassign [drc_report_nets_area $::env(ECO_DRC_REPORT)] spot_nets violations x_min y_min x_max y_max
utl::report [format "Spot: %d violations on %d nets within (%.1f, %.1f) - (%.1f, %.1f)" \
    $violations [llength $spot_nets] $x_min $y_min $x_max $y_max]
# The report spans about 40 um; an area that wide again on every side covers the turns round the macro corner
set margin 20.0
set area [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]]

# ---------------------------------------------------------------------------
# Incremental global route with the spot's capacity lowered
# ---------------------------------------------------------------------------
remove_fillers
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_region_adjustment $area -layer $layer -adjustment 0.6
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set opened 0
foreach name $spot_nets {
    set net [drc_report_db_net $block $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr opened
    }
}
utl::report "Spot: $opened nets' wires taken out"
global_route -end_incremental

# ---------------------------------------------------------------------------
# Detailed route, antennas, fillers
# ---------------------------------------------------------------------------
set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_drc.rpt -verbose 1 \
    -droute_end_iter $::env(ECO_DROUTE_END_ITER)]
detailed_route {*}$route_args
if {[check_antennas]} {
    repair_antennas
    detailed_route {*}[lreplace $route_args 1 1 $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_antenna_drc.rpt]
    check_antennas
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
