# ---------------------------------------------------------------------------
# coorg_aead_clocks.sdc: clocks, margins, drivers and loads
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Core and AXI4-Lite clocks
# ---------------------------------------------------------------------------
if {$sdc_mode in {func capture}} {
    create_clock -name clk -period 7.3 [get_ports clk]

    # lite_clk is divided from clk outside the block, rising edges aligned
    create_generated_clock -name lite_clk -source [get_ports clk] -divide_by 2 [get_ports lite_clk]

    set_clock_uncertainty -setup 0.219 [get_clocks clk]
    set_clock_uncertainty -setup 0.438 [get_clocks lite_clk]

    # Transfers between the two are direct, and a chip that divides clk with a flip-flop delivers lite_clk one
    # clock-to-output delay late (up to 0.45 ns at the slow corner), so their hold checks carry that skew either way
    set_clock_uncertainty -hold 0.5 -from [get_clocks clk] -to [get_clocks lite_clk]
    set_clock_uncertainty -hold 0.5 -from [get_clocks lite_clk] -to [get_clocks clk]
}

# ---------------------------------------------------------------------------
# Shift clock
# ---------------------------------------------------------------------------
# Held low in functional operation; in capture the test-entry register runs on it directly
if {$sdc_mode in {capture shift}} {
    create_clock -name scan_clk -period 20.0 [get_ports scan_clk]

    set_clock_uncertainty -setup 0.6 [get_clocks scan_clk]
}

set_clock_uncertainty -hold 0.05 [all_clocks]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 pF, a value in farads; their load tables end at 0.064 pF
set sram_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == output"]
set_max_capacitance 0.064 $sram_outputs
