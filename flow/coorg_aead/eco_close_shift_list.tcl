# ---------------------------------------------------------------------------
# eco_close_shift_list.tcl: shift-mode hold list inside the repair session
# ---------------------------------------------------------------------------
# Started by eco_close_final.tcl, which times the functional mode alone, on a copy of its database after its
# functional repairs. In run 019 the closing round's clock moves left shift hold at -1.11 ns on 44 chain links, and
# -1.41 ns on 46 in run 020. This session reads the copy with the shift-mode constraints, takes parasitics as the
# repair session does (global routes from the stored guides for every net, then the routed extraction for the nets
# that no session of the round has changed), and writes each chain link (SCD pin) under the hold margin with its
# hold slack and its shift-mode setup slack, for the repair session to put delay cells there. Endpoints that are
# not chain links are reported and left.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source /opt/signoff/sdc.tcl
source [file join [file dirname [file normalize [info script]]] .. lib query.tcl]
source [file join [file dirname [file normalize [info script]]] .. lib eco_lib.tcl]
read_db $::env(ECO_SHIFT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

if {![grt::have_routes]} {
    error "eco_close_shift_list: $::env(ECO_SHIFT_DB) holds no global routes"
}
eco_read_global_parasitics $::env(ECO_SPEF) $::env(ECO_CHANGED)

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
eco_report "The shift mode in the repair session"

set margin $::env(ECO_HOLD_MARGIN)
set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $endpoints $name] || $slack < [dict get $endpoints $name]} {
        dict set endpoints $name $slack
    }
}
set file [open $::env(ECO_SHIFT_LIST) w]
set links 0
set others 0
dict for {name slack} $endpoints {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin lib_pin_name] ne "SCD"} {
        utl::report [format "Shift hold: %s left, not a chain link, slack %.3f ns" $name $slack]
        incr others
        continue
    }
    puts $file [format "%s %.4f %.4f" $name $slack [get_property $pin slack_max]]
    incr links
}
close $file
utl::report "Shift hold: $links chain links and $others other endpoints under $margin ns"
