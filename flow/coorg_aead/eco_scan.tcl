# ---------------------------------------------------------------------------
# eco_scan.tcl: shift-mode hold misses on the routed database
# ---------------------------------------------------------------------------
# The ECO session times the functional mode only, since OpenSTA cannot replace an input delay that has a reference
# pin. This session times shift on the routed wires and lists each chain link (SCD pin) whose hold slack falls
# below the margin at either corner, for the ECO to delay.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# ---------------------------------------------------------------------------
# Parasitics of the routed wires, kept for the ECO session
# ---------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
read_spef $::env(ECO_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Chain links under the margin
# ---------------------------------------------------------------------------
set margin $::env(ECO_HOLD_MARGIN)
set links {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] ne "SCD"} {
        continue
    }
    dict set links [get_full_name $pin] [get_property $path slack]
}

set out [open $::env(ECO_SCAN_LINKS) w]
dict for {pin slack} $links {
    puts $out [format "%s %.4f" $pin $slack]
}
close $out
utl::report "Shift: [dict size $links] chain links under a hold slack of $margin ns"
report_worst_slack -min
