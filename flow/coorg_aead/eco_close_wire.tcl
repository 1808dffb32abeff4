# ---------------------------------------------------------------------------
# eco_close_wire.tcl: global and detailed routing of the closing round
# ---------------------------------------------------------------------------
# The hold session writes its database with every signal wire taken out. The guides in that database are those of
# the routing stage and of the earlier rounds, and the sessions of this round changed about 3,600 nets with no global
# router running: their guides were stale or missing, and the full detailed route on them stalled at 480 violations,
# mostly Metal4 shorts (run 017, third and fourth attempts). Global routing is therefore run afresh for every net,
# with the routing stage's resources.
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

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------
# The routing stage's resources (route.tcl), but for Metal5: with 0.15 there, the fresh global route of the seventh
# attempt ended with four horizontal Metal5 gcells over the offset unit of share A at 25 tracks for a capacity of 24
# (5_9_close_congestion.rpt), and a guide in an overflowing gcell is marked congested, which the detailed router
# refuses after any later global routing round (DRT-0352). 0.10 gives those gcells about 6% more tracks.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set wired 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr wired
    }
}
if {$wired > 0} {
    error "eco_close_wire: $wired signal nets still have wires"
}

pin_access
# As the routing stage (GLOBAL_ROUTE_ARGS): a few overflowing gcells are left to the detailed router
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/5_9_close_congestion.rpt -allow_congestion -verbose

# ---------------------------------------------------------------------------
# Repair on the fresh global routes (ECO_GRT_REPAIR: the last ECO round, make eco-final-wire)
# ---------------------------------------------------------------------------
# The sessions before this one read the extraction of the routes that this session replaces, and the fresh routes
# differ from them: run 027's nand3_1 u_offset_a/_10688_ drove 331 fF at slow after its fresh route. Drive, setup and
# functional hold are therefore repaired here on the global routes that the detailed router then follows, as the
# routing stage does. Buffer removal is left out, so that the delay cells of the scan and capture-mode repairs stay.
# Margins: slew and capacitance 20%, setup ECO_SETUP_MARGIN, hold ECO_HOLD_MARGIN, for the sign-off extraction's
# capacitance above the global-route estimate.
proc grt_report {title} {
    utl::report "Global routes: $title"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout
}
proc grt_legalize {report} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report
    estimate_parasitics -global_routing
}
if {[info exists ::env(ECO_GRT_REPAIR)] && $::env(ECO_GRT_REPAIR)} {
    set_dont_use $::env(DONT_USE_CELLS)
    estimate_parasitics -global_routing
    grt_report "before repair"
    repair_design -slew_margin 20 -cap_margin 20 -verbose
    grt_legalize $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_congestion_design.rpt
    grt_report "after drive repair"
    # Legalising the repair's buffers moves cells (in a single pass on the ECO round's routes of run 027's RTL, up to
    # 81 um beside the SRAM pins, where hold buffers crowd), which took setup from -0.261 to -0.722 ns and hold from
    # +0.051 to -0.157 ns on the global routes; a second pass repairs on the legal places
    for {set pass 1} {$pass <= 2} {incr pass} {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
        grt_legalize $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_congestion_timing$pass.rpt
        grt_report "after setup and hold repair, pass $pass"
    }
    check_placement -verbose
}

# In the ECO stage, antennas are first repaired on the global routes, as the routing stage does: without it, the fresh
# detailed route of run 026's ECO round left 301 nets over the ratio, and the diodes that the rounds after it put
# in beside u_rk_b0 left routing violations that grew from round to round (68, 130, 182). The margin of 10% allows
# for detailed wires longer than their guides.
if {[info exists ::env(ECO_ANTENNA_ROUNDS)]} {
    repair_antennas -iterations 5 -ratio_margin 10
    check_placement -verbose
}
utl::report [format "Hold buffers: %.2f%% of cell area" [hold_buffer_share]]

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------
# The detailed router takes the fresh global routes once. The ECO stage bounds the passes (ECO_DROUTE_END_ITER), so
# that a route that does not converge still ends with its database and its violation report
set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_drc.rpt -drc_report_iter_step 5 -verbose 1]
if {[info exists ::env(ECO_DROUTE_END_ITER)]} {
    lappend route_args -droute_end_iter $::env(ECO_DROUTE_END_ITER)
}
set route_log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
eco_detailed_route $route_args $route_log

# In the ECO stage (ECO_ANTENNA_ROUNDS), antenna repair on the detailed wires follows, each round with a routing of
# at most ECO_ANTENNA_END_ITER passes, and then the fillers. A round that leaves routing violations after a clean
# route is not kept: the session stops there, and the last clean database (ECO_OUTPUT_clean.odb, written after the
# detailed route and after each clean round) is filled and written as the output by eco_fill.tcl, which the
# Makefile runs when the session leaves ECO_OUTPUT_fallback.txt. A route that was never clean goes through every
# round, and its violations are the stage's result.
set output $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
set clean_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_clean.odb
set fallback $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_fallback.txt
file delete -force $output $clean_db $fallback
if {[info exists ::env(ECO_ANTENNA_ROUNDS)]} {
    set violations [detailed_route_num_drvs]
    utl::report "Detailed route: $violations violations"
    set clean_kept 0
    if {$violations == 0} {
        write_db $clean_db
        set clean_kept 1
    }
    set antenna_args [list -output_drc $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_antenna_drc.rpt -verbose 1 \
        -droute_end_iter $::env(ECO_ANTENNA_END_ITER)]
    set antenna_round 0
    while {[check_antennas] && $antenna_round < $::env(ECO_ANTENNA_ROUNDS)} {
        repair_antennas
        detailed_route {*}$antenna_args
        incr antenna_round
        set violations [detailed_route_num_drvs]
        utl::report "Antenna round $antenna_round: $violations routing violations"
        if {$violations == 0} {
            write_db $clean_db
            set clean_kept 1
        } elseif {$clean_kept} {
            break
        }
    }
    if {$violations > 0 && $clean_kept} {
        set message "Antenna round $antenna_round left $violations routing violations: not kept, the last clean"
        append message " database is [file tail $clean_db]"
        set note [open $fallback w]
        puts $note $message
        close $note
        utl::report $message
        exit
    }
    check_antennas
    filler_placement $::env(FILL_CELLS)
    global_connect
}
write_db $output
