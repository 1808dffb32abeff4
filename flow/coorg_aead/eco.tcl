# ---------------------------------------------------------------------------
# eco.tcl: closure changes on the routed database
# ---------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [file normalize [info script]]] .. lib query.tcl]
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set eco_dir [file join [file dirname [file normalize [info script]]] eco]
set block   [ord::get_db_block]

# ---------------------------------------------------------------------------
# Supply grid
# ---------------------------------------------------------------------------
source [file join $eco_dir grid_stacks.tcl]

# ---------------------------------------------------------------------------
# Timing on the routed wires
# ---------------------------------------------------------------------------
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The old nets carry their routed parasitics; new ones are timed with no wire (EST-0027), so the drive round
# (eco_drive.tcl) sizes the drivers again from extracted loads
utl::report "Before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

# Cell masters and places before the changes, to find the nets whose wires must go
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental


# ---------------------------------------------------------------------------
# Clock buffers at the fanout limit
# ---------------------------------------------------------------------------
source [file join $eco_dir clock_fanout.tcl]

# ---------------------------------------------------------------------------
# Slew, capacitance and fanout
# ---------------------------------------------------------------------------
# Taking the repair chains out before global routing left some nets on their first, weak driver (run 013)
repair_design -slew_margin 20 -cap_margin 20 -verbose

# ---------------------------------------------------------------------------
# Setup, then hold, in the functional mode
# ---------------------------------------------------------------------------
# Buffering moves are allowed here, but at most 2% of the cells, since unbounded they strung chains of up to 30
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "unbuffer,sizeup,swap,buffer,clone" \
    -max_buffer_percent 2 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# ---------------------------------------------------------------------------
# Chain links that miss hold in shift
# ---------------------------------------------------------------------------
# eco_scan.tcl lists them; each gets delay cells on its SCD pin alone, which only the shift path uses. One delay cell
# gives about 0.55 ns at slow and 0.25 ns at fast.
set hold_index 0
foreach inst [$block getInsts] {
    if {[regexp {^hold(\d+)$} [$inst getName]]} {
        set hold_index [expr {max($hold_index, [string trimleft [string range [$inst getName] 4 end] 0] + 1)}]
    }
}
set links [open $::env(ECO_SCAN_LINKS)]
set link_count 0
foreach line [split [read $links] "\n"] {
    if {$line eq ""} {
        continue
    }
    lassign $line pin_name slack
    set cells [expr {$slack < -0.45 ? 2 : 1}]
    for {set cell 0} {$cell < $cells} {incr cell} {
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin_name] \
            -buffer_name hold$hold_index -net_name hold${hold_index}_net
        incr hold_index
    }
    incr link_count
}
close $links
utl::report "Shift: $link_count chain links delayed"

# ---------------------------------------------------------------------------
# Legal places for new and resized cells
# ---------------------------------------------------------------------------
# Unchanged cells are locked, so that legalisation moves only new and resized ones
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
        continue
    }
    if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------------------
# Wires of every net on a new, resized or moved cell are taken out and routed again
# ---------------------------------------------------------------------------
set changed_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::report "ECO: [dict size $changed_nets] nets to route again"

global_route -end_incremental

utl::report "After the ECO, global routing parasitics"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
utl::report [format "Hold buffers: %.2f%% of cell area" [hold_buffer_share]]

# ---------------------------------------------------------------------------
# Every signal wire out; the next session routes the block afresh
# ---------------------------------------------------------------------------
# With only the changed nets' wires taken out, run 024's detailed route went from 22,615 violations to 13 in 16
# passes of about 10 minutes each, then stayed at 1 to 3 for over 30 more and had not ended after six hours. With
# every wire taken out and the guides kept (the incremental global route's for the changed nets, the routing
# stage's for the rest) it went from 43,841 to 67 in 15 passes and was stopped (run 025). The routing stage's
# fresh global route and detailed route of every net ended at 0 in 8 passes and 78 minutes, so the ECO's database
# is written without signal wires and routed globally and in detail in a session of its own (eco_close_wire.tcl),
# as the closing round does, and repairs antennas and places the fillers after it.
set wired 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wired
    }
}
utl::report "ECO: every signal wire taken out ($wired nets)"

check_placement -verbose
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
