# ---------------------------------------------------------------------------
# eco_close_route.tcl: hold in every mode, wires out
# ---------------------------------------------------------------------------
# Fourth session of the closing round. The test modes' hold lists get delay cells first: a chain link (SCD) takes
# them on its own pin, which only shift uses; a data pin takes them only where the functional setup slack at the
# pin leaves room. Functional hold repair follows; every signal wire is then taken out for eco_close_wire.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] .. lib query.tcl]
source [file join [file dirname [file normalize [info script]]] .. lib eco_lib.tcl]
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

eco_read_parasitics $::env(ECO_SPEF) $::env(ECO_CHANGED)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
eco_report "Functional mode before hold"

# The routing stage's resources (route.tcl): without its layer reservations the global routes of a full detailed
# route left 434 Metal4 shorts that ten passes did not clear (run 017, second attempt)
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set before [eco_snapshot]
global_route -start_incremental

# ---------------------------------------------------------------------------
# Delay cells for the test modes' hold lists
# ---------------------------------------------------------------------------
# One dlygate4sd3_1 gives about 0.25 ns at fast, 0.35 at typical and 0.55 at slow: the count covers the worst
# slack at the fast corner's delay, at most three. A data pin takes a cell only while its functional setup slack
# stays above the slow corner's delay of the cells plus the margin.
set hold_margin  $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_index   [eco_next_index close_hold]
set delayed      {}
set refused      {}
set ports        {}
foreach list_file [split $::env(ECO_HOLD_LISTS) " "] {
    set file [open $list_file]
    foreach line [split [read $file] "\n"] {
        if {$line eq ""} {
            continue
        }
        lassign $line pin_name slack lib_pin
        if {[dict exists $delayed $pin_name]} {
            continue
        }
        # Output ports are held by the sign-off command's port budgets, not by delay cells here
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            dict set ports $pin_name $slack
            continue
        }
        set cells [expr {min(3, int(ceil(($hold_margin - $slack) / 0.25)))}]
        if {$lib_pin ne "SCD"} {
            set setup_slack [get_property $pin slack_max]
            set cells [expr {min($cells, int(floor(($setup_slack - $setup_margin) / 0.55)))}]
            if {$cells < 1} {
                dict set refused $pin_name $setup_slack
                continue
            }
        }
        for {set cell 0} {$cell < $cells} {incr cell} {
            insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
                -buffer_name close_hold$hold_index -net_name close_hold${hold_index}_net
            incr hold_index
        }
        dict set delayed $pin_name $cells
    }
    close $file
}
utl::report "Hold: [dict size $delayed] test-mode endpoints delayed, [dict size $refused] left for want of setup slack, [dict size $ports] ports not delayed"
dict for {name setup_slack} $refused {
    utl::report [format "Hold: %s not delayed, functional setup slack %.3f ns" $name $setup_slack]
}

# ---------------------------------------------------------------------------
# Functional hold, then setup by sizing
# ---------------------------------------------------------------------------
repair_timing -hold -hold_margin $hold_margin -verbose
# Buffering is allowed, but on at most 0.5% of the cells: the last misses after the drive session sit behind gates
# that have no larger size (an xnor2_1 on 153 fF into the key store's SRAM address)
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap,buffer" -max_buffer_percent 0.5 -verbose
eco_report "Functional mode after the hold changes, estimates on changed nets"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Clock pins over 150 ps at the typical corner
set slow_clock_pins 0
foreach pin [sta::all_registers -clock_pins] {
    set slew [lindex [[lindex [$pin vertices] 0] slew_scenes_string rise [sta::find_scene typ] max 0 4] 0]
    if {$slew > 0.150} {
        incr slow_clock_pins
    }
}
utl::report "Clock: $slow_clock_pins register clock pins over 150 ps at typical"

# ---------------------------------------------------------------------------
# Legal places; every signal wire out
# ---------------------------------------------------------------------------
eco_legalize $before
set changed [eco_open_changed $before [eco_read_names $::env(ECO_CHANGED)]]
eco_write_names $::env(ECO_CHANGED) $changed
utl::report "Route: [dict size $changed] nets changed in the closing round"

# Every signal wire is taken out, and eco_close_wire.tcl routes every net afresh. The router cannot read back some
# wires that earlier rounds wrote at SRAM pins and ports (DRT-1010: 174 nets in this round's first attempts, each attempt naming only some); and
# with the other wires kept as its start, its first pass left 1.1 million violations and the second 1.09 million,
# against 41,274 after the first pass of the release route (run 012), which then converged.
set routed_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr routed_nets
    }
}
utl::report "Route: wires of $routed_nets signal nets taken out"
global_route -end_incremental
utl::report [format "Hold buffers: %.2f%% of cell area" [hold_buffer_share]]
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
