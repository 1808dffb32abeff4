# ---------------------------------------------------------------------------
# eco_close_test.tcl: a test mode's setup and hold in the closing round
# ---------------------------------------------------------------------------
# OpenSTA cannot replace an input delay that has a reference pin, so each mode is timed in a session of its own.
# Capture sizes cells for its own setup misses (paths that scan_mode sensitizes); both test modes list the
# endpoints under the hold margin at any corner, for the routing session to delay.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] .. lib query.tcl]
source [file join [file dirname [file normalize [info script]]] .. lib eco_lib.tcl]
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set mode  $::env(ECO_MODE)

eco_read_parasitics $::env(ECO_SPEF) $::env(ECO_CHANGED)
set ::clock_tree_built 1
read_sdc $::env(ECO_MODE_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
eco_report "The $mode mode before its changes"

# ---------------------------------------------------------------------------
# Setup by sizing (capture)
# ---------------------------------------------------------------------------
if {$mode eq "capture"} {
    set before [eco_snapshot]
    # Pin swaps crashed this session in the global router's net callback, which no global route had set up
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup" -skip_pin_swap -verbose
    eco_report "The $mode mode after sizing"
    eco_legalize $before
    set changed [eco_open_changed $before [eco_read_names $::env(ECO_CHANGED)]]
    eco_write_names $::env(ECO_CHANGED) $changed
}

# ---------------------------------------------------------------------------
# Endpoints under the hold margin
# ---------------------------------------------------------------------------
# Each line: pin, worst slack over the corners, and whether the pin is a chain link (SCD)
set margin $::env(ECO_HOLD_MARGIN)
set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if {![dict exists $endpoints $name] || $slack < [lindex [dict get $endpoints $name] 0]} {
        dict set endpoints $name [list $slack [get_property $pin lib_pin_name]]
    }
}
set out [open $::env(ECO_HOLD_LIST) w]
dict for {name entry} $endpoints {
    lassign $entry slack lib_pin
    puts $out [format "%s %.4f %s" $name $slack $lib_pin]
}
close $out
utl::report "Hold: [dict size $endpoints] $mode endpoints under a slack of $margin ns"

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
