# ---------------------------------------------------------------------------
# eco_fill.tcl: fillers on the last clean database of an ECO route
# ---------------------------------------------------------------------------
# eco_close_wire.tcl writes ECO_OUTPUT_clean.odb after each detailed route that ends without a violation, and stops
# at an antenna round that leaves violations. This session fills that database and writes it as the stage's output.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
