# ---------------------------------------------------------------------------
# clock.tcl: SRAM lead, lite match and repair after the tree
# ---------------------------------------------------------------------------
source [file join [file dirname [file normalize [info script]]] .. lib query.tcl]

# ---------------------------------------------------------------------------
# Constraints against the built tree
# ---------------------------------------------------------------------------
# The placement SDC holds ideal clocks; with the flag set, the arrival queries propagate them
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
estimate_parasitics -placement

set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "lib_pin_name =~ A*_CLK"]
set group_mux_pins  [get_pins -of_objects [get_cells -hierarchical {*u_group*_mux.u_consensus *u_group*_mux.u_and_or}] -filter "lib_pin_name == A || lib_pin_name == A1"]
set lite_mux_output [get_pins -of_objects [get_cells -hierarchical *u_lite_mux.u_output_invert] -filter "direction == output"]
set macro_gate_pins [get_pins -of_objects [get_cells -hierarchical *u_macro_gate.u_gate] -filter "lib_pin_name == CLK"]

report_clock_arrivals "tree as built" $sram_clock_pins

# ---------------------------------------------------------------------------
# Gated branches against one another
# ---------------------------------------------------------------------------
source [file join [file dirname [file normalize [info script]]] balance.tcl]
detailed_placement
estimate_parasitics -placement
report_clock_arrivals "branches balanced" $sram_clock_pins

# ---------------------------------------------------------------------------
# SRAM branch 1.0 to 1.2 ns ahead of the register tree
# ---------------------------------------------------------------------------
# The read (5.22 ns) and the macros' input hold (1.0 to 1.4 ns) both want the SRAM clock early at the slow corner.
# Delay goes in front of the four group muxes, one cell at a time, until the registers trail by 1.05 to 1.2 ns; a
# branch that leads by more than that gets it in front of the macro clock gate instead. The tree may have split the
# mux inputs over several leaf nets of clk, all of one signal, so the first cell gathers them. Delay cells take the
# bulk: a chain of small buffers spread out in legalization and ran 2 ns slower than measured.
set lead_low    1.05
set lead_high   1.2
set chain_limit 12

for {set step 0} {$step < $chain_limit} {incr step} {
    set lead [expr {[mean_clock_arrival clk slow] - [mean_pin_arrival $sram_clock_pins slow]}]
    if {$lead < $lead_low} {
        insert_buffer -buffer_cell [delay_cell [expr {$lead_low - $lead}]] -load_pins $group_mux_pins \
            -load_pins_on_diff_nets -location [pins_centre $group_mux_pins] -buffer_name register_lead -net_name register_lead_net
    } elseif {$lead > $lead_high} {
        insert_buffer -buffer_cell [delay_cell [expr {$lead - $lead_high}]] -load_pins $macro_gate_pins \
            -location [pins_centre $macro_gate_pins] -buffer_name sram_delay -net_name sram_delay_net
    } else {
        break
    }
    estimate_parasitics -placement
}
utl::report [format "SRAM clock lead at slow: %.3f ns after %d cells" $lead $step]

# ---------------------------------------------------------------------------
# Lite tree at the register tree's insertion delay
# ---------------------------------------------------------------------------
# Transfers between clk and lite_clk then need no hold buffers. The delay follows the lite mux, ahead of the tree's
# root, so that in shift the lite registers, which share chains with group 0, also keep the groups' insertion delay.
for {set step 0} {$step < $chain_limit} {incr step} {
    set lag [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival lite_clk slow]}]
    if {$lag < 0.08} {
        break
    }
    set lite_root [get_pins -of_objects [get_nets -of_objects $lite_mux_output] -filter "direction == input"]
    insert_buffer -buffer_cell [delay_cell $lag] -load_pins $lite_root -location [pins_centre $lite_mux_output] \
        -buffer_name lite_delay -net_name lite_delay_net
    estimate_parasitics -placement
}
utl::report [format "Lite tree behind the register tree at slow: %.3f ns after %d cells" $lag $step]

detailed_placement
estimate_parasitics -placement

# Port budgets count from the mean arrival at the registers, which exists only now, so the functional SDC is read again
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_clock_arrivals "tree with lead and lite match" $sram_clock_pins

# ---------------------------------------------------------------------------
# Timing repair in the functional mode, at slow and fast
# ---------------------------------------------------------------------------
# Global routing reads setup about 0.6 ns worse than the placement estimate, so repair aims above zero here
repair_timing_helper -setup -setup_margin 0.2
report_worst_slack -max
# The functional SDC holds scan_clk low and drops the chains' SCD paths, so this repair sees functional hold only
repair_timing_helper -hold
report_worst_slack -max

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
utl::report [format "Hold buffers: %.2f%% of cell area" [hold_buffer_share]]
