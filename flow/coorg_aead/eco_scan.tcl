# ---------------------------------------------------------------------------
# eco_scan.tcl: shift-mode hold misses on the routed database
# ---------------------------------------------------------------------------
# The ECO session times the functional mode only, since OpenSTA cannot replace an input delay that has a reference
# pin. This session times shift on the routed wires and lists each chain link (SCD pin) whose hold slack falls
# below the margin at either corner, for the ECO to delay. With ECO_SCAN_MODE=capture it reads the capture mode's
# constraints from the extraction that the shift session wrote, and lists the other register data pins under the
# margin instead.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] .. lib eco_lib.tcl]
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# ---------------------------------------------------------------------------
# Parasitics of the routed wires, kept for the ECO session
# ---------------------------------------------------------------------------
set scan_mode [expr {[info exists ::env(ECO_SCAN_MODE)] ? $::env(ECO_SCAN_MODE) : "shift"}]
if {$scan_mode eq "shift"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(ECO_SPEF)
}
# Each corner's copy with the capacitance scaled as the sign-off command's extraction (eco_lib.tcl)
eco_write_names $::env(ECO_CHANGED) {}
eco_read_spef $::env(ECO_SPEF) $::env(ECO_CHANGED)

set ::clock_tree_built 1
read_sdc [expr {$scan_mode eq "shift" ? $::env(SHIFT_SDC) : $::env(CAPTURE_SDC)}]
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Chain links under the margin
# ---------------------------------------------------------------------------
set margin [expr {[info exists ::env(ECO_SCAN_MARGIN)] ? $::env(ECO_SCAN_MARGIN) : $::env(ECO_HOLD_MARGIN)}]
set links {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    set is_link [expr {[get_property $pin lib_pin_name] eq "SCD"}]
    if {$is_link != ($scan_mode eq "shift") || [get_property $pin lib_pin_name] ni {SCD D}} {
        continue
    }
    dict set links [get_full_name $pin] [get_property $path slack]
}

set out [open $::env(ECO_SCAN_LINKS) w]
dict for {pin slack} $links {
    puts $out [format "%s %.4f" $pin $slack]
}
close $out
utl::report "$scan_mode: [dict size $links] register data pins under a hold slack of $margin ns"
report_worst_slack -min
