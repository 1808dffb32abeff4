# ---------------------------------------------------------------------------
# hold.tcl: hold repair after the tree in one test mode
# ---------------------------------------------------------------------------
# The flow times one SDC, the functional one. Each test mode brings its own case analysis and clocks, and OpenSTA
# cannot replace an input delay that has a reference pin, so every mode gets a session of its own on the tree.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] .. lib query.tcl]

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(HOLD_INPUT).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)

# The shift SDC holds the test-entry register at 1 and drops hold at D and at the clock gates' GATE, which no shift
# edge samples; the chains and scan ports keep their checks. Functional outputs are not strobed while the chains
# shift, so the repair session drops their hold checks as well.
set mode [file rootname [file tail $::env(HOLD_SDC)]]
if {$mode eq "coorg_aead_shift"} {
    set_false_path -hold -to [get_ports {s_axis_* m_axis_* key_* trng_* s_axil_* irq} -filter "direction == output"]

    # OpenSTA traces a generated clock's latency through any path from its source, here through the test-entry
    # register and the scan_en_q tree into the mux selects, 10 ns late; the group clocks are taken as combinational
    foreach group {0 1 2 3} sense {{} {} -invert -invert} {
        set mux_output [get_pins -of_objects [get_cells -hierarchical *u_group${group}_mux*u_output_invert] -filter "direction == output"]
        create_generated_clock -name scan_group$group -combinational -source [get_ports scan_clk] {*}$sense $mux_output
    }
    set mux_output [get_pins -of_objects [get_cells -hierarchical *u_lite_mux*u_output_invert] -filter "direction == output"]
    create_generated_clock -name scan_lite -combinational -source [get_ports scan_clk] $mux_output
    set_propagated_clock [all_clocks]
}

estimate_parasitics -placement

utl::report "Hold before repair in [file rootname [file tail $::env(HOLD_SDC)]]"
report_worst_slack -min
report_tns -min

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Setup slack of this mode is guarded by the repair; the functional mode is timed again at global routing
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -min
report_worst_slack -max
report_tns -min
utl::report [format "Hold buffers: %.2f%% of cell area" [hold_buffer_share]]

global_connect
write_db $::env(RESULTS_DIR)/$::env(HOLD_OUTPUT).odb
