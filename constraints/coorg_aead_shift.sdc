# ---------------------------------------------------------------------------
# coorg_aead_shift.sdc: scan shift
# ---------------------------------------------------------------------------
set sdc_mode shift
source constraints/coorg_aead_clocks.sdc

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Test mode with the chains shifting, as the tester drives it between captures
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester stops the functional clocks while the chains shift
set_case_analysis 0 [get_ports {clk lite_clk}]

# The group muxes pass scan_clk only while scan_en_q is 1, which needs the test-entry register at 1, and only the
# fall of scan_mode clears that register: it holds 1 through every shift
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical *test_entered*] -filter "lib_pin_name == Q"]

# The SRAM capture gates' GATE is 0 in test mode, but SCE (scan_en_q) holds them open while the chains shift.
# OpenSTA reads such a gate as closed and clocks none of its registers, so the open gate is stated on GATE.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical *u_capture_gate*] -filter "lib_pin_name == GATE"]

# While the chains shift, scan_en_q is 1 and every scan flip-flop's SCE is 1, so it loads SCD alone (Liberty
# function SCE ? SCD : D), and every clock gate but the SRAMs' (whose GATE scan_mode holds at 0) is held open by
# its test enable whatever GATE is: no shift edge samples D or GATE, which keep no hold relation here. Their setup
# paths stay timed. make check-scan-enable proves that every SCE pin carries scan_en_q.
set functional_data_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"] -filter "lib_pin_name == D"]
set gate_enable_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "lib_pin_name == GATE"]
set_false_path -hold -to [concat $functional_data_pins $gate_enable_pins]

# ---------------------------------------------------------------------------
# Group clocks at the test clock muxes
# ---------------------------------------------------------------------------
# Groups 0 and 1 shift on the rising scan_clk edge (group 1 behind the delay line), groups 2 and 3 on the falling edge
foreach group {0 1 2 3} sense {{} {} -invert -invert} {
    set mux_output [get_pins -of_objects [get_cells -hierarchical *u_group${group}_mux*u_output_invert] -filter "direction == output"]
    create_generated_clock -name scan_group$group -source [get_ports scan_clk] -divide_by 1 {*}$sense $mux_output
}

# The AXI4-Lite registers shift on the rising scan_clk edge, with group 0
set mux_output [get_pins -of_objects [get_cells -hierarchical *u_lite_mux*u_output_invert] -filter "direction == output"]
create_generated_clock -name scan_lite -source [get_ports scan_clk] -divide_by 1 $mux_output

set_clock_uncertainty -setup 0.6 [get_clocks {scan_group* scan_lite}]
set_clock_uncertainty -hold 0.05 [get_clocks {scan_group* scan_lite}]

# ---------------------------------------------------------------------------
# Paths between groups
# ---------------------------------------------------------------------------
set group_clocks [get_clocks {scan_group* scan_lite}]

# In shift SCE holds every flip-flop on SCD and every clock gate open, and the chains stay inside their groups, so a path between groups is never sampled; one shift period bounds it
foreach launch $group_clocks {
    foreach capture $group_clocks {
        if {$launch ne $capture} {
            set_max_delay 20.0 -from $launch -to $capture
        }
    }
}

# ---------------------------------------------------------------------------
# Scan ports, four chains a group, each against its own group's edge
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

foreach group {0 1 2 3} {
    set group_edge [at_mean_arrival scan_group$group]
    set chains {}
    for {set chain [expr {4 * $group}]} {$chain < 4 * $group + 4} {incr chain} {
        lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    set group_inputs  [get_ports $chains -filter "direction == input"]
    set group_outputs [get_ports $chains -filter "direction == output"]
    set_input_delay  {*}$group_edge -max 8.0 $group_inputs
    set_input_delay  {*}$group_edge -min 0.0 $group_inputs
    set_output_delay {*}$group_edge -max 8.0 $group_outputs
    set_output_delay {*}$group_edge -min 0.0 $group_outputs
}

# ---------------------------------------------------------------------------
# Functional ports, held by the tester during shift
# ---------------------------------------------------------------------------
set held_edge [at_mean_arrival scan_group0]
set held_inputs  [get_ports {s_axis_* m_axis_* key_* trng_* s_axil_*} -filter "direction == input"]
set held_outputs [get_ports {s_axis_* m_axis_* key_* trng_* s_axil_* irq} -filter "direction == output"]
set_input_delay  {*}$held_edge 0.0 $held_inputs
set_output_delay {*}$held_edge 0.0 $held_outputs

# The tester changes no functional input while the chains shift; one shift period bounds them
set_max_delay 20.0 -from $held_inputs

# The tester strobes no functional output while the chains shift; one shift period bounds them
set_max_delay 20.0 -to $held_outputs

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
set_input_delay -clock scan_clk 0.0 [get_ports {rst_n lite_rst_n}]

# Reset pins are asynchronous; their release must reach every register within one core clock period
set_max_delay 7.3 -ignore_clock_latency -from [get_ports {rst_n lite_rst_n}]

# Assertion is asynchronous, so no hold relation exists at the reset pins
set_false_path -hold -from [get_ports {rst_n lite_rst_n}]
