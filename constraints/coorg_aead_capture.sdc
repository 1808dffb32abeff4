# ---------------------------------------------------------------------------
# coorg_aead_capture.sdc: scan capture
# ---------------------------------------------------------------------------
set sdc_mode capture
source constraints/coorg_aead_clocks.sdc

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Test mode with the functional clocks, as the tester drives it for a capture cycle
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds scan_clk low through the capture cycles (test protocol), so the test clock muxes pass the
# functional clocks alone and the test-entry register, set before the first shift, sees no edge
set_case_analysis 0 [get_ports scan_clk]

# scan_en at 0 holds every scan flip-flop's SCE at 0 through scan_en_q, and such a flip-flop then loads D alone
# (Liberty function SCE ? SCD : D), so no capture edge samples SCD; the next shift edge does, a scan_clk period
# later at the earliest. That period bounds the chain links, some of which start at SRAM capture registers that
# are not clocked in test mode.
set scan_data_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"] -filter "lib_pin_name == SCD"]
set_max_delay 20.0 -to $scan_data_pins

# No capture edge samples SCD, so the chain links keep no hold relation
set_false_path -hold -to $scan_data_pins

# ---------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival clk]
set lite_edge [at_mean_arrival lite_clk]

# AXI4-Stream in and out
set stream_inputs  [get_ports {s_axis_* m_axis_*} -filter "direction == input"]
set stream_outputs [get_ports {s_axis_* m_axis_*} -filter "direction == output"]
set_input_delay  {*}$core_edge -max 3.6 $stream_inputs
set_input_delay  {*}$core_edge -min 0.0 $stream_inputs
set_output_delay {*}$core_edge -max 3.6 $stream_outputs
set_output_delay {*}$core_edge -min 0.0 $stream_outputs

# Round keys and entropy
set key_inputs  [get_ports {key_* trng_*} -filter "direction == input"]
set key_outputs [get_ports {key_* trng_*} -filter "direction == output"]
set_input_delay  {*}$core_edge -max 2.6 $key_inputs
set_input_delay  {*}$core_edge -min 0.0 $key_inputs
set_output_delay {*}$core_edge -max 2.6 $key_outputs
set_output_delay {*}$core_edge -min 0.0 $key_outputs

# AXI4-Lite and interrupt
set lite_inputs  [get_ports {s_axil_*} -filter "direction == input"]
set lite_outputs [get_ports {s_axil_* irq} -filter "direction == output"]
set_input_delay  {*}$lite_edge -max 6.6 $lite_inputs
set_input_delay  {*}$lite_edge -min 0.0 $lite_inputs
set_output_delay {*}$lite_edge -max 6.6 $lite_outputs
set_output_delay {*}$lite_edge -min 0.0 $lite_outputs

# Scan data: scan_in reaches only the SCD pins and keeps the shift budget, here against clk
set_input_delay  {*}$core_edge -max 8.0 [get_ports scan_in*]
set_input_delay  {*}$core_edge -min 0.0 [get_ports scan_in*]
# scan_out shows the chain ends after a capture edge, and the tester strobes it
# only in the shift that follows, at least one scan_clk period later
set_max_delay 20.0 -to [get_ports scan_out*]
# No hold relation exists between a capture edge and the next shift strobe
set_false_path -hold -to [get_ports scan_out*]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock lite_clk 0.0 [get_ports lite_rst_n]

# Reset pins are asynchronous; their release must reach the synchronizers within one period of their domain
set_max_delay 7.3 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 14.6 -ignore_clock_latency -from [get_ports lite_rst_n]

# Assertion is asynchronous, so no hold relation exists at the reset pins
set_false_path -hold -from [get_ports {rst_n lite_rst_n}]
