# ---------------------------------------------------------------------------
# eco_close_final.tcl: port register clock arrivals, antennas and repairs ahead of the last detailed route
# ---------------------------------------------------------------------------
# Last session of the closing round, on the wiring session's detailed routes. A detailed route on this database
# cannot start from the wires that the router wrote: read back, they stopped it on 79, then 70, then 63 nets, each
# on an SRAM pin or a port (DRT-1010, a jog read as a diagonal segment), and with those nets' wires taken out its
# first pass left 1.1 million violations (run 017). So every change is made first on the extraction of the wiring
# session's routes, and the next session (eco_close_last.tcl) routes every net once from the stored guides.
#
# Port registers: sign-off holds the registers on port paths within 0.5 ns of the mean register clock arrival at
# every corner. In the driver round's sign-off (run 016) all 74 misses at the slow corner, up to 0.71 ns late, were
# the key port's word registers behind the key store's word clock gate, which the balancing script had placed behind
# two delay cells. The session times the port registers on the routed extraction at the three corners, and takes
# balancing delay cells out ahead of the clock gate of each late group until its latest register is predicted within
# the target, provided that its earliest stays inside the window at every corner.
#
# Clock: 16x tree buffers on the far side of a macro from their registers are moved or twinned (clock_sides.tcl).
#
# Every signal wire is then taken out and one global route writes the guides for the next session; drive, setup
# and hold are repaired with the changed nets' parasitics from their global routes, and antennas on the final guides.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source /opt/signoff/sdc.tcl
source [file join [file dirname [file normalize [info script]]] .. lib query.tcl]
source [file join [file dirname [file normalize [info script]]] .. lib eco_lib.tcl]
source [file join [file dirname [file normalize [info script]]] .. lib eco_route.tcl]
source [file join [file dirname [file normalize [info script]]] .. lib clock_sides.tcl]
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set corners $::env(CORNERS)

# Window and target in ns from the mean arrival
set skew_limit 0.5
set skew_target 0.25
set early_guard 0.4

# ---------------------------------------------------------------------------
# Routed parasitics and the functional mode
# ---------------------------------------------------------------------------
remove_fillers
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
eco_write_names $::env(ECO_CHANGED) {}
eco_read_spef $::env(ECO_SPEF) $::env(ECO_CHANGED)

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
eco_report "Before the skew change"

# Clock arrival of clk in ns at a pin, one value a corner
proc clk_arrival {pin} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk]} {
        return {}
    }
    set arrival {}
    dict for {corner time} [dict get $times clk] {
        dict set arrival $corner [sta::time_sta_ui $time]
    }
    return $arrival
}

# ---------------------------------------------------------------------------
# Port registers of clk and their clock gates
# ---------------------------------------------------------------------------
set registers {}
foreach inst [sta::find_fanout_insts [sta::get_port_pins_error "from" [all_inputs -no_clocks]] 1 1 0 0 0 0] {
    dict set registers [get_full_name $inst] 1
}
foreach inst [sta::find_fanin_insts [sta::get_port_pins_error "to" [all_outputs]] 1 1 0 0 0 0] {
    dict set registers [get_full_name $inst] 1
}

set mean {}
foreach corner $corners {
    dict set mean $corner [mean_clock_arrival clk $corner]
}
utl::report "Skew: mean clk arrival [join [lmap corner $corners {format "%s %.3f" $corner [dict get $mean $corner]}] {, }] ns"

# Driver cell of the net on a pin
proc clock_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
        return ""
    }
    return [get_cells -of_objects $driver]
}

# Per gate: arrivals of all its port registers, and the gates with a late one
set groups {}
set late_gates {}
set late 0
set port_registers 0
dict for {name unused} $registers {
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin eq ""} {
        continue
    }
    set arrival [clk_arrival $clock_pin]
    if {$arrival eq ""} {
        continue
    }
    incr port_registers
    set over 0
    foreach corner $corners {
        if {[dict get $arrival $corner] - [dict get $mean $corner] > $skew_limit - 0.1} {
            set over 1
        }
    }
    set gate ""
    set cell [clock_driver $clock_pin]
    while {$cell ne ""} {
        set master [get_property $cell ref_name]
        if {[regexp {^sg13g2_s?lgcp_} $master]} {
            set gate [get_full_name $cell]
            break
        }
        if {![regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
            break
        }
        set cell [clock_driver [get_pins -of_objects $cell -filter "direction==input"]]
    }
    dict lappend groups $gate $arrival
    if {$over} {
        incr late
        dict set late_gates $gate 1
    }
}
utl::report "Skew: $port_registers port registers of clk, $late within 0.1 ns of the limit or over it"

# ---------------------------------------------------------------------------
# Balancing delay cells ahead of each late gate
# ---------------------------------------------------------------------------
proc corner_delay {cell} {
    set input [get_pins -of_objects $cell -filter "direction==input"]
    set output [get_pins -of_objects $cell -filter "direction==output"]
    set in_arrival [clk_arrival $input]
    set out_arrival [clk_arrival $output]
    set delay {}
    dict for {corner time} $out_arrival {
        dict set delay $corner [expr {$time - [dict get $in_arrival $corner]}]
    }
    return $delay
}

set removed {}
set merged {}
set gone {}
dict for {gate unused} $late_gates {
    if {$gate eq ""} {
        utl::report "Skew: late port registers behind no clock gate; left as they are"
        continue
    }
    set arrivals [dict get $groups $gate]
    # Latest and earliest of the gate's subtree, all its registers
    set latest {}
    set earliest {}
    set gate_cell [get_cells $gate]
    foreach arrival $arrivals {
        dict for {corner time} $arrival {
            if {![dict exists $latest $corner] || $time > [dict get $latest $corner]} {
                dict set latest $corner $time
            }
            if {![dict exists $earliest $corner] || $time < [dict get $earliest $corner]} {
                dict set earliest $corner $time
            }
        }
    }
    # Delay cells of the balancing script between the gate and the tree, nearest the gate first
    set candidates {}
    set cell [clock_driver [get_pins -of_objects $gate_cell -filter "lib_pin_name==CLK"]]
    while {$cell ne "" && [string match clock_balance* [get_full_name $cell]]} {
        set output [get_pins -of_objects $cell -filter "direction==output"]
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"]
        if {[regexp {^sg13g2_dlygate} [get_property $cell ref_name]] && [llength $loads] == 1} {
            lappend candidates $cell
        }
        set cell [clock_driver [get_pins -of_objects $cell -filter "direction==input"]]
    }
    # Largest delay first, while the latest register stays over the target and the earliest inside the guard
    set candidates [lsort -decreasing -real -command {apply {{a b} {
        expr {[dict get [corner_delay $a] slow] < [dict get [corner_delay $b] slow] ? -1 : 1}
    }}} $candidates]
    foreach cell $candidates {
        set delay [corner_delay $cell]
        set needed 0
        set allowed 1
        foreach corner $corners {
            if {[dict get $latest $corner] - [dict get $mean $corner] > $skew_target} {
                set needed 1
            }
            if {[dict get $earliest $corner] - [dict get $delay $corner] - [dict get $mean $corner] < -$early_guard} {
                set allowed 0
            }
        }
        if {!$needed || !$allowed} {
            continue
        }
        foreach corner $corners {
            dict set latest $corner [expr {[dict get $latest $corner] - [dict get $delay $corner]}]
            dict set earliest $corner [expr {[dict get $earliest $corner] - [dict get $delay $corner]}]
        }
        lappend removed [get_full_name $cell]
        utl::report [format "Skew: %s (%s) ahead of %s out, %.3f ns at slow" [get_full_name $cell] \
            [get_property $cell ref_name] $gate [dict get $delay slow]]
    }
    foreach corner $corners {
        utl::report [format "Skew: %s, %s: port registers predicted %.3f to %.3f ns from the mean" $gate $corner \
            [expr {[dict get $earliest $corner] - [dict get $mean $corner]}] \
            [expr {[dict get $latest $corner] - [dict get $mean $corner]}]]
    }
}

# ---------------------------------------------------------------------------
# Netlist change for the port registers
# ---------------------------------------------------------------------------
set before [eco_snapshot]
foreach name $removed {
    set inst [$block findInst $name]
    set input_net ""
    set output_net ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input_net [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set output_net [$iterm getNet]
        }
    }
    if {$input_net eq "" || $output_net eq ""} {
        error "eco_close_skew: $name has no input or output net"
    }
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input_net
    }
    set output_name [$output_net getName]
    odb::dbNet_destroy $output_net
    dict set merged [$input_net getName] 1
    dict set gone $output_name 1
}
set changed [dict merge $merged $gone]

# ---------------------------------------------------------------------------
# Tree buffers across a macro from their registers
# ---------------------------------------------------------------------------
# In run 017, 90 register clock nets were routed round a macro stack, with up to 728 ps of slew at typical. Each
# 16x buffer whose loads lie across a macro, more than 200 um round its end, is moved to them, or twinned for them.
set changed [dict merge $changed [clock_sides_repair clock_side [eco_next_index clock_side] 8 200]]
global_connect
# Moved and new buffers sit at their loads' centre; the pin access of the global route needs them on the rows
eco_legalize $before
set changed [eco_changed_nets $before $changed]

# ---------------------------------------------------------------------------
# One global route of every net
# ---------------------------------------------------------------------------
# The next session routes every net in detail from the guides, so every signal wire is taken out here and the
# guides are written afresh, with the wiring session's resources. Changed nets then get parasitics from their
# global routes, which follow the detours round the macros that placement estimates miss; the others keep the
# extraction of the wiring session's routes.
set open_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set open_nets [$net getName] 1
    }
}
utl::report "Route: wires of [dict size $open_nets] signal nets taken out"
eco_open_nets $open_nets

set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
pin_access
# As the wiring session: a few overflowing gcells are left to the detailed router
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/5_9_close_final_congestion.rpt \
    -allow_congestion -verbose

# Nets that the new global route takes a longer way than their old wiring are timed by the global route. In run 020
# the session timed an a22oi_1 net by its old wiring (133 fF) and the final route took it round an SRAM stack
# (298 fF, 4.3 ns of slew at slow, the worst setup path at -1.19 ns); a clock gate's output net read 122 fF and was
# routed at 346 fF. route_changes.py lists every net whose global-route estimate exceeds 1.2 times its routed
# extraction plus 8 fF.
set grown_spef [file rootname $::env(ECO_SPEF)]_global.spef
set grown_file [file rootname $::env(ECO_CHANGED)]_grown.txt
estimate_parasitics -global_routing -spef_file $grown_spef
utl::report [exec python3 [file join $::eco_project_root scripts route_changes.py] $::env(ECO_SPEF) \
    [file rootname $grown_spef]_typ.spef $grown_file 1.2 0.008]
set grown [eco_read_names $grown_file]
utl::report "Route: [dict size $grown] nets timed by their new global routes"
set changed [dict merge $changed $grown]

proc final_parasitics {changed} {
    eco_write_names $::env(ECO_CHANGED) $changed
    eco_read_global_parasitics $::env(ECO_SPEF) $::env(ECO_CHANGED)
}

# Legalises new, resized and moved cells, and routes their nets again
proc final_legalize {before} {
    global_route -start_incremental
    eco_legalize $before
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_9_close_final_congestion.rpt
}

# ---------------------------------------------------------------------------
# Drive, setup and hold
# ---------------------------------------------------------------------------
# On the fresh routes of run 016 the slow corner read -1.74 ns of setup (TNS -141 ns) behind fanout buffers that
# an earlier repair_design had sized by placement estimates. The repairs run here on the extraction, changed nets by
# their global routes.
final_parasitics $changed
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
eco_report "After the skew and clock changes"

# ---------------------------------------------------------------------------
# SRAM pins on long wires
# ---------------------------------------------------------------------------
# The SRAM views limit input slew to 0.595 ns at slow and the SDC holds the data outputs to 64 fF, far below the
# cells' limits. In run 018, u_ibuf_a A_DIN[56] read 1.05 ns behind a buf_8 in the die's centre whose wire runs
# round the macro column's end, and u_obuf_a A_DOUT[4] drove 91 fF; the drive repair left both. Each such pin gets
# a 4x buffer at the pin: inputs over 0.45 ns at slow, outputs over 50 fF.
set before [eco_snapshot]
set macro_index [eco_next_index macro_pin]
set macro_inputs 0
set macro_outputs 0
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $cell] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL"} {
            continue
        }
        # Inputs from one standard cell
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1 || [string match RM_IHPSG13_* [get_property [get_cells -of_objects $drivers] ref_name]] \
                && [get_property $pin direction] eq "input"} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set direction [get_property $pin direction]
        if {$direction eq "input" && [get_property $pin slew_max] > 0.45} {
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location $location \
                -buffer_name macro_pin$macro_index -net_name macro_pin${macro_index}_net
            incr macro_index
            incr macro_inputs
        } elseif {$direction eq "output" && [sta::Net_capacitance $net [sta::cmd_scene] max] > 50e-15} {
            insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location $location \
                -buffer_name macro_pin$macro_index -net_name macro_pin${macro_index}_net
            incr macro_index
            incr macro_outputs
        }
    }
}
utl::report "Macro pins: $macro_inputs inputs and $macro_outputs outputs buffered"
final_legalize $before
set changed [eco_changed_nets $before $changed]
final_parasitics $changed
# Drive and setup repairs without the 1x and 2x buffers: in run 017 the buffers that these
# repairs chose on estimates (a buf_1 on loads from y = 1,073 to 1,406 um, 267 fF once routed) set the worst paths
# after the final route. The resizer takes delay cells for buffers too: with the 1x and 2x buffers barred, run 018's
# drive repair put a dlygate4sd2_1 on 222 fF as a fanout buffer (1.50 ns at slow on its worst path), so they are
# barred as well. Hold repair keeps every buffer and delay cell.
set weak_buffers [get_lib_cells {*/sg13g2_buf_1 */sg13g2_buf_2 */sg13g2_dlygate4sd*}]
set_dont_use $weak_buffers
# Margins of 30%: nets over 100 fF came out of run 020's detailed route 1.6 to 1.9 times their global-route estimate
# at the 90th percentile, and the estimate for changed nets already carries a factor of 1.3
set before [eco_snapshot]
repair_design -slew_margin 30 -cap_margin 30 -verbose
final_legalize $before
set changed [eco_changed_nets $before $changed]
final_parasitics $changed
set before [eco_snapshot]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup,buffer" -skip_pin_swap \
    -max_buffer_percent 1 -verbose
unset_dont_use $weak_buffers
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
final_legalize $before
set changed [eco_changed_nets $before $changed]
final_parasitics $changed
eco_report "After the repairs, global routes on changed nets"

# ---------------------------------------------------------------------------
# Hold endpoints that the repair left
# ---------------------------------------------------------------------------
# In run 019 the hold repair stopped at 147 endpoints (RSZ-0064), and the offset unit of share A kept -0.37 ns at
# slow behind a tree buffer moved to its registers. Each endpoint under the margin gets delay cells at its pin, a
# cell for each 0.25 ns (its delay at fast), as far as its setup slack allows at 0.6 ns a cell (at slow).
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

# Location in um of a pin, where its delay cells go: without one, insert_buffer put them between driver and load,
# and in run 022 a delay cell at fetch[108] of the offset unit of share A drove 446 fF to its register
proc final_pin_location {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Delay cells at the functional hold endpoints under the margin; returns the changed nets. Where the setup slack
# allows no dlygate4sd3_1, one shorter delay cell serves a small shortfall: in run 021's session four output
# registers were left at up to -0.064 ns with 0.55 ns of setup slack.
proc final_hold_delays {changed title} {
    global hold_margin setup_margin
    # Delay at fast and at slow in ns of each delay cell, longest first
    set delays {sg13g2_dlygate4sd3_1 {0.25 0.60} sg13g2_dlygate4sd2_1 {0.13 0.30} sg13g2_dlygate4sd1_1 {0.08 0.21}}
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
        set name [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $endpoints $name] || $slack < [dict get $endpoints $name]} {
            dict set endpoints $name $slack
        }
    }
    set before [eco_snapshot]
    set hold_index [eco_next_index final_hold]
    set delayed 0
    dict for {name slack} $endpoints {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            utl::report [format "Hold: port %s left, slack %.3f ns" $name $slack]
            continue
        }
        set setup_slack [get_property $pin slack_max]
        set shortfall [expr {$hold_margin - $slack}]
        set room [expr {$setup_slack - $setup_margin}]
        set cells {}
        lassign [dict get $delays sg13g2_dlygate4sd3_1] fast slow
        set count [expr {min(3, int(ceil($shortfall / $fast)), int(floor($room / $slow)))}]
        if {$count >= 1} {
            set cells [lrepeat $count sg13g2_dlygate4sd3_1]
        } else {
            foreach cell {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1} {
                lassign [dict get $delays $cell] fast slow
                if {$slow <= $room && ($fast >= $shortfall || $cell eq "sg13g2_dlygate4sd1_1")} {
                    set cells [list $cell]
                    break
                }
            }
        }
        if {[llength $cells] == 0} {
            utl::report [format "Hold: %s left, slack %.3f ns, setup slack %.3f ns" $name $slack $setup_slack]
            continue
        }
        set location [final_pin_location $pin]
        foreach cell $cells {
            insert_buffer -buffer_cell $cell -load_pins $pin -location $location -buffer_name final_hold$hold_index \
                -net_name final_hold${hold_index}_net
            incr hold_index
        }
        incr delayed
    }
    utl::report "Hold: [dict size $endpoints] endpoints under $hold_margin ns $title, $delayed delayed"
    final_legalize $before
    set changed [eco_changed_nets $before $changed]
    final_parasitics $changed
    eco_report "After the hold delays $title"
    return $changed
}
set changed [final_hold_delays $changed "after the repair"]

# ---------------------------------------------------------------------------
# Shift-mode hold at the chain links
# ---------------------------------------------------------------------------
# This session times the functional mode alone; the shift mode is timed on a copy of the database in a session of
# its own (eco_close_shift_list.tcl), which lists each chain link (SCD pin) under the hold margin. SCD is read only
# while scan_en is 1, which the functional and capture modes hold at 0, so delay cells there change the shift paths
# alone. Each link gets a delay cell for each 0.25 ns of its shortfall (a dlygate4sd3_1 at fast; 0.55 ns at slow),
# at most eight, as far as its shift-mode setup slack allows at 0.6 ns a cell.
# The margin is the functional one. At 0.15 ns (run 021) 1,895 links took delay cells; legalising them displaced
# cells by 24 um on average and up to 200 um, and the final routes gave 103 slew and 50 capacitance misses at slow
# (flops driving delay cells far away) and setup -1.66 ns, while shift hold still missed by up to 0.26 ns.
set shift_margin $hold_margin
set shift_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_shift_copy.odb
set shift_list [file rootname $::env(ECO_CHANGED)]_shift_hold.txt
eco_write_names $::env(ECO_CHANGED) $changed
file delete -force $shift_list
write_db $shift_db
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
exec env ECO_SHIFT_DB=$shift_db ECO_SHIFT_LIST=$shift_list ECO_HOLD_MARGIN=$shift_margin $::env(OPENROAD_EXE) -exit -no_init -threads $threads \
    [file join [file dirname [file normalize [info script]]] eco_close_shift_list.tcl] \
    >& $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM)_shift.log
file delete $shift_db
if {![file exists $shift_list]} {
    error "eco_close_final: the shift-mode session wrote no list"
}
set before [eco_snapshot]
set hold_index [eco_next_index final_hold]
set links 0
set link_cells 0
set list_file [open $shift_list]
foreach line [split [read $list_file] "\n"] {
    if {$line eq ""} {
        continue
    }
    if {[llength $line] != 3} {
        error "eco_close_final: shift hold line not read: $line"
    }
    lassign $line name slack setup_slack
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin lib_pin_name] ne "SCD"} {
        error "eco_close_final: shift hold endpoint $name is no SCD pin here"
    }
    set cells [expr {min(8, int(ceil(($shift_margin - $slack) / 0.25)))}]
    set cells [expr {min($cells, int(floor(($setup_slack - $setup_margin) / 0.6)))}]
    if {$cells < 1} {
        utl::report [format "Shift hold: %s left, slack %.3f ns, setup slack %.3f ns" $name $slack $setup_slack]
        continue
    }
    set location [final_pin_location $pin]
    for {set cell 0} {$cell < $cells} {incr cell} {
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -location $location \
            -buffer_name final_hold$hold_index -net_name final_hold${hold_index}_net
        incr hold_index
    }
    incr links
    incr link_cells $cells
}
close $list_file
utl::report "Shift hold: $links chain links delayed with $link_cells cells"
final_legalize $before
set changed [eco_changed_nets $before $changed]
final_parasitics $changed
eco_report "After the shift-mode delays (functional mode)"
# In run 021 the functional mode read hold -0.27 ns after the shift-mode delays (offset unit of share A, fetch
# registers), against -0.06 ns before them; a second pass of delay cells follows
set changed [final_hold_delays $changed "after the shift-mode delays"]
report_check_types -max_slew -max_capacitance -max_fanout -violators

foreach corner $corners {
    set mean_now [mean_clock_arrival clk $corner]
    set worst 0.0
    dict for {name unused} $registers {
        set clock_pin [get_pins -quiet $name/CLK]
        if {$clock_pin eq ""} {
            continue
        }
        set arrival [clk_arrival $clock_pin]
        if {$arrival ne "" && abs([dict get $arrival $corner] - $mean_now) > abs($worst)} {
            set worst [expr {[dict get $arrival $corner] - $mean_now}]
        }
    }
    utl::report [format "Skew: after the change, %s: mean %.3f ns, worst port register %+.3f ns" $corner $mean_now $worst]
}

# ---------------------------------------------------------------------------
# Antennas on the global routes
# ---------------------------------------------------------------------------
# Run 017 repaired antennas on the wiring session's detailed wires and routed every net again: 49 nets broke the
# rule in the end, most of them nets that the repairs had made. Here the check runs on the final guides, with a
# margin for the detailed router's longer wires: 10% left 35 nets over the ratio after run 020's route, and the
# detailed routes of nets over 100 fF came out about 1.3 times their global routes, so the margin is 30%.
set diodes_before [llength [get_cells -quiet -filter "ref_name == sg13g2_antennanp"]]
repair_antennas -ratio_margin 30 -iterations 3
check_placement -verbose
set diodes [expr {[llength [get_cells -quiet -filter "ref_name == sg13g2_antennanp"]] - $diodes_before}]
utl::report "Antenna: $diodes diodes added"

set congested 0
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        if {[$guide isCongested]} {
            incr congested
        }
    }
}
if {$congested > 0} {
    error "eco_close_final: $congested guides are marked congested; the detailed router would refuse them (DRT-0352)"
}
utl::report [format "Hold buffers: %.2f%% of cell area" [hold_buffer_share]]
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
