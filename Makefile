# ---------------------------------------------------------------------------
# Makefile: coorg_aead build targets
# ---------------------------------------------------------------------------
DESIGN    := coorg_aead
BUILD     ?= build/$(DESIGN)
FLOW_HOME ?= /opt/orfs/flow

RESULTS := $(BUILD)/results
OBJECTS := $(BUILD)/objects

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(DESIGN)/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD) \
	RESULTS_DIR=$(CURDIR)/$(RESULTS) \
	LOG_DIR=$(CURDIR)/$(BUILD)/logs \
	REPORTS_DIR=$(CURDIR)/$(BUILD)/reports \
	OBJECTS_DIR=$(CURDIR)/$(OBJECTS)

# ---------------------------------------------------------------------------
# Run-time SRAM views
# ---------------------------------------------------------------------------
SRAM_VIEWS := $(foreach sram,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist, \
	$(foreach corner,typ_1p20V_25C slow_1p08V_125C fast_1p32V_m55C,$(OBJECTS)/lib/$(sram)_$(corner).lib))

$(OBJECTS)/lib/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@

# ---------------------------------------------------------------------------
# Stages; each keeps its database under $(RESULTS) for the next
# ---------------------------------------------------------------------------
.PHONY: synth floorplan place
synth: $(SRAM_VIEWS)
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan: $(SRAM_VIEWS)
	$(ORFS) do-floorplan

place: $(SRAM_VIEWS)
	$(ORFS) do-place

# Clock tree, functional repair inside the stage, then hold repair in each test mode on the tree
.PHONY: cts route finish
cts: $(SRAM_VIEWS)
	$(ORFS) do-4_1_cts
	HOLD_INPUT=4_1_cts HOLD_OUTPUT=4_2_capture_hold HOLD_SDC=$(CURDIR)/constraints/$(DESIGN)_capture.sdc \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/hold.tcl RUN_LOG_NAME_STEM=4_2_capture_hold
	HOLD_INPUT=4_2_capture_hold HOLD_OUTPUT=4_3_shift_hold HOLD_SDC=$(CURDIR)/constraints/$(DESIGN)_shift.sdc \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/hold.tcl RUN_LOG_NAME_STEM=4_3_shift_hold
	cp $(RESULTS)/4_3_shift_hold.odb $(RESULTS)/4_cts.odb

# Detailed routing starts only from a global route without overflow
route: $(SRAM_VIEWS)
	$(ORFS) do-5_1_grt
	scripts/check_overflow.sh $(BUILD)/logs/5_1_grt.log
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_4_routed.odb

# Closure changes on the routed database: the shift-mode hold misses of the chain links are listed first, since the
# ECO session times the functional mode alone; its output takes the place of 5_route for the final stage
ECO_ENV = ECO_SPEF=$(CURDIR)/$(OBJECTS)/eco_routed.spef ECO_SCAN_LINKS=$(CURDIR)/$(OBJECTS)/eco_scan_links.txt \
	ECO_CHANGED=$(CURDIR)/$(OBJECTS)/eco_changed.txt \
	ECO_HOLD_MARGIN=0.05 ECO_SETUP_MARGIN=0.2

# The ECO round: drivers sized to their extracted loads, setup sizing, hold repair, delay cells at the chain links
# under 0.12 ns of shift hold and at the capture-mode hold misses, grid clean-up; then a fresh global and detailed
# route of every signal net in a session of its own. Its output takes the place of 5_route for the final stage.
ECO_CAPTURE_LINKS = $(CURDIR)/$(OBJECTS)/eco_capture_links.txt
ECO_SOURCE ?= 5_4_routed
ECO_STEM   ?= 5_5
.PHONY: eco eco-spot eco-2 eco-drive eco-clock
ECO_WIRE_DRC = $(BUILD)/reports/$(ECO_STEM)_eco_wire_drc.rpt
# A fresh global and detailed route of every net of $(1) into 5_route, with antenna repair on the global routes and
# up to three antenna rounds on the detailed wires; where a round leaves violations after a clean route, the
# session stops and the last clean database is filled and taken (eco_fill.tcl)
define ECO_WIRE
	$(3) ECO_INPUT=$(1) ECO_OUTPUT=5_route ECO_DROUTE_END_ITER=20 ECO_ANTENNA_ROUNDS=3 ECO_ANTENNA_END_ITER=8 \
		$(ORFS) NUM_CORES=12 run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/eco_close_wire.tcl RUN_LOG_NAME_STEM=$(2)
	if [ -f $(RESULTS)/5_route_fallback.txt ]; then \
		cat $(RESULTS)/5_route_fallback.txt; \
		ECO_INPUT=5_route_clean ECO_OUTPUT=5_route \
			$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/eco_fill.tcl RUN_LOG_NAME_STEM=$(2)_fill || exit 1; \
	fi
	test -f $(RESULTS)/5_route.odb
endef
ECO_ANTENNA_DRC = $(BUILD)/reports/$(ECO_STEM)_eco_wire_antenna_drc.rpt
eco: $(SRAM_VIEWS)
	rm -f $(ECO_WIRE_DRC) $(ECO_ANTENNA_DRC)
	$(ECO_ENV) ECO_SCAN_MARGIN=0.12 ECO_INPUT=$(ECO_SOURCE) \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/eco_scan.tcl RUN_LOG_NAME_STEM=$(ECO_STEM)_eco_scan
	$(ECO_ENV) ECO_SCAN_MODE=capture ECO_SCAN_LINKS=$(ECO_CAPTURE_LINKS) ECO_INPUT=$(ECO_SOURCE) \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/eco_scan.tcl RUN_LOG_NAME_STEM=$(ECO_STEM)_eco_capture
	$(ECO_ENV) ECO_CAPTURE_LINKS=$(ECO_CAPTURE_LINKS) ECO_INPUT=$(ECO_SOURCE) ECO_OUTPUT=$(ECO_STEM)_eco_placed \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/eco.tcl RUN_LOG_NAME_STEM=$(ECO_STEM)_eco
	$(call ECO_WIRE,$(ECO_STEM)_eco_placed,$(ECO_STEM)_eco_wire)
	cp $(RESULTS)/$(ECO_STEM)_eco_placed.sdc $(RESULTS)/5_route.sdc

# The last detailed route's report of the ECO round: the antenna rounds' if they ran
ECO_LAST_DRC = $$(if [ -f $(ECO_ANTENNA_DRC) ]; then echo $(ECO_ANTENNA_DRC); else echo $(ECO_WIRE_DRC); fi)

# Trial, not in the chain: violations that the ECO round's last detailed route left are routed again, their nets'
# wires taken out and the global-route capacity round them lowered (run 026: 182 at one SRAM corner; stopped at
# 62 after five passes of about 7 minutes)
eco-spot: $(SRAM_VIEWS)
	report=$(ECO_WIRE_DRC); if [ -f $(ECO_ANTENNA_DRC) ]; then report=$(ECO_ANTENNA_DRC); fi; \
	test -f $$report || { echo "eco-spot: no detailed-route report of the ECO round"; exit 1; }; \
	if grep -q "violation type" $$report; then \
		cp $(RESULTS)/5_route.odb $(RESULTS)/$(ECO_STEM)_eco_wired.odb && \
		ECO_INPUT=$(ECO_STEM)_eco_wired ECO_OUTPUT=5_route ECO_DRC_REPORT=$(CURDIR)/$$report ECO_DROUTE_END_ITER=20 \
			$(ORFS) NUM_CORES=12 run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/eco_spot.tcl RUN_LOG_NAME_STEM=$(ECO_STEM)_eco_spot; \
	else echo "eco-spot: $$report lists no violation"; fi

# Last round on the ECO round's routes. The fresh route lengthens nets past what the ECO round's drive step read
# (run 027: a nand3_1 drove 331 fF at slow), so this round reads the fresh route's extraction: the port registers'
# clock arrivals behind the ECO round's clock gate buffers, drivers over a slew or capacitance limit, setup sizing,
# hold, and shift and capture-mode delay cells at a margin of 0.05 ns (eco-final-repair, with the port-register step
# reaching the delay cells inside the kept modules, ECO_SKEW_SWAP in port_skew.tcl); then every net is routed
# afresh, with drive, setup and functional hold repaired on the fresh global routes before the detailed route
# (ECO_GRT_REPAIR in eco_close_wire.tcl), so that the detailed wires follow routes that the repair has read.
FINAL_ENV = ECO_SPEF=$(CURDIR)/$(OBJECTS)/eco_final.spef ECO_CHANGED=$(CURDIR)/$(OBJECTS)/eco_final_changed.txt \
	ECO_SCAN_LINKS=$(CURDIR)/$(OBJECTS)/eco_final_links.txt ECO_HOLD_MARGIN=0.05 ECO_SETUP_MARGIN=0.2 ECO_SCAN_MARGIN=0.05
FINAL_CAPTURE_LINKS = $(CURDIR)/$(OBJECTS)/eco_final_capture_links.txt
.PHONY: eco-final eco-final-repair eco-final-wire
eco-final:
	$(MAKE) eco-final-repair
	$(MAKE) eco-final-wire

eco-final-repair: $(SRAM_VIEWS)
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_6_final_input.odb
	cp $(RESULTS)/5_route.sdc $(RESULTS)/5_6_final_input.sdc
	$(FINAL_ENV) ECO_INPUT=5_6_final_input \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/eco_scan.tcl RUN_LOG_NAME_STEM=5_6_final_scan
	$(FINAL_ENV) ECO_SCAN_MODE=capture ECO_SCAN_LINKS=$(FINAL_CAPTURE_LINKS) ECO_INPUT=5_6_final_input \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/eco_scan.tcl RUN_LOG_NAME_STEM=5_6_final_capture
	$(FINAL_ENV) ECO_CAPTURE_LINKS=$(FINAL_CAPTURE_LINKS) ECO_INPUT=5_6_final_input ECO_OUTPUT=5_6_final_placed ECO_SKEW_SWAP=1 \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/eco.tcl RUN_LOG_NAME_STEM=5_6_final

eco-final-wire: $(SRAM_VIEWS)
	$(call ECO_WIRE,5_6_final_placed,5_6_final_wire,ECO_GRT_REPAIR=1 ECO_SETUP_MARGIN=0.2 ECO_HOLD_MARGIN=0.05)
	cp $(RESULTS)/5_6_final_placed.sdc $(RESULTS)/5_route.sdc
	# One more antenna round on the last clean route where nets are left over the ratio (eco_antenna_last.tcl); the
	# session fails, and the route session's output stays, unless its route is clean with fewer antenna nets
	rm -f $(RESULTS)/5_route_antenna.odb
	if ECO_INPUT=5_route_clean ECO_OUTPUT=5_route_antenna ECO_ANTENNA_END_ITER=8 $(ORFS) NUM_CORES=12 run \
		RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/eco_antenna_last.tcl RUN_LOG_NAME_STEM=5_6_final_antenna; then \
		cp $(RESULTS)/5_route_antenna.odb $(RESULTS)/5_route.odb; \
	else echo "eco-final-wire: the last antenna round was not kept"; fi

# Second round on the first round's routes, with the same sessions: the first round's new nets were timed with no
# wire, and the fresh route moves every net; this round reads them all from the extraction
eco-2: $(SRAM_VIEWS)
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_6_round1.odb
	$(MAKE) eco ECO_SOURCE=5_6_round1 ECO_STEM=5_7

# Trial rounds, not in the chain: drivers sized to their extracted loads (run 016; the ECO round now does this) and
# the closing round below, whose detailed routes of changed nets did not converge on the repaired RTL's layout
eco-drive: $(SRAM_VIEWS)
	$(ECO_ENV) ECO_INPUT=5_route ECO_OUTPUT=5_6_eco_drive $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/eco_drive.tcl RUN_LOG_NAME_STEM=5_6_eco_drive

# Trial round, not in the chain: clock gate drive and late port branches (stops before its changes, see run 016)
eco-clock: $(SRAM_VIEWS)
	$(ECO_ENV) ECO_INPUT=5_6_eco_drive ECO_SCAN_LINKS=$(CURDIR)/$(OBJECTS)/eco_scan_links_clock.txt \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/eco_scan.tcl RUN_LOG_NAME_STEM=5_7_eco_scan
	$(ECO_ENV) ECO_INPUT=5_6_eco_drive ECO_OUTPUT=5_7_eco_clock ECO_SCAN_LINKS=$(CURDIR)/$(OBJECTS)/eco_scan_links_clock.txt \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/eco_clock.tcl RUN_LOG_NAME_STEM=5_7_eco_clock

# Closing round (run 017), four sessions at the slow, fast and typical corners: scan port buffers, drivers and
# clock drive in the functional mode; capture setup sizing and its hold list; the shift hold list; delay cells and
# functional hold. A fifth session routes every signal net afresh; a sixth brings the port registers' clock
# arrivals into the window and repairs antennas, drive, setup and hold (timing the nets that its new global route
# lengthens by that route, and the shift mode's chain links in a session of its own, eco_close_shift_list.tcl); a
# seventh routes every net once more and fills. Each session reads the routed extraction for the
# nets that no session before it changed, with the capacitance of the slow and fast corners scaled to their maximum and minimum RC. Its output
# takes the place of 5_route for the final stage.
CLOSE_ENV = $(ECO_ENV) ECO_SPEF=$(CURDIR)/$(OBJECTS)/eco_close.spef ECO_CHANGED=$(CURDIR)/$(OBJECTS)/eco_close_changed.txt \
	ECO_SETUP_MARGIN=0.1 ECO_HOLD_MARGIN=0.06
CLOSE_ORFS = $(ORFS) CORNERS="slow fast typ"
CLOSE_HOLD = $(CURDIR)/$(OBJECTS)/eco_close_hold

.PHONY: eco-close
eco-close: $(SRAM_VIEWS)
	$(CLOSE_ENV) ECO_INPUT=5_6_eco_drive ECO_OUTPUT=5_7_close_drive \
		$(CLOSE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/eco_close_drive.tcl RUN_LOG_NAME_STEM=5_7_close_drive
	$(CLOSE_ENV) ECO_MODE=capture ECO_MODE_SDC=$(CURDIR)/constraints/$(DESIGN)_capture.sdc ECO_HOLD_LIST=$(CLOSE_HOLD)_capture.txt \
		ECO_INPUT=5_7_close_drive ECO_OUTPUT=5_7_close_capture \
		$(CLOSE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/eco_close_test.tcl RUN_LOG_NAME_STEM=5_7_close_capture
	$(CLOSE_ENV) ECO_MODE=shift ECO_MODE_SDC=$(CURDIR)/constraints/$(DESIGN)_shift.sdc ECO_HOLD_LIST=$(CLOSE_HOLD)_shift.txt \
		ECO_INPUT=5_7_close_capture ECO_OUTPUT=5_7_close_shift \
		$(CLOSE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/eco_close_test.tcl RUN_LOG_NAME_STEM=5_7_close_shift
	$(CLOSE_ENV) ECO_HOLD_LISTS="$(CLOSE_HOLD)_capture.txt $(CLOSE_HOLD)_shift.txt" \
		ECO_INPUT=5_7_close_shift ECO_OUTPUT=5_8_close_placed \
		$(CLOSE_ORFS) NUM_CORES=12 run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/eco_close_route.tcl RUN_LOG_NAME_STEM=5_8_close_route
	$(CLOSE_ENV) ECO_INPUT=5_8_close_placed ECO_OUTPUT=5_9_close_wired \
		$(CLOSE_ORFS) NUM_CORES=12 run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/eco_close_wire.tcl RUN_LOG_NAME_STEM=5_9_close_wire
	$(CLOSE_ENV) ECO_SPEF=$(CURDIR)/$(OBJECTS)/eco_final.spef ECO_CHANGED=$(CURDIR)/$(OBJECTS)/eco_final_changed.txt \
		ECO_INPUT=5_9_close_wired ECO_OUTPUT=5_9_close_repaired \
		$(CLOSE_ORFS) NUM_CORES=12 run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/eco_close_final.tcl RUN_LOG_NAME_STEM=5_9_close_final
	$(CLOSE_ENV) ECO_INPUT=5_9_close_repaired ECO_OUTPUT=5_route \
		$(CLOSE_ORFS) NUM_CORES=12 run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/eco_close_last.tcl RUN_LOG_NAME_STEM=5_9_close_last

# Trial antenna round on the closing round's routes, not in the chain: delay cells at the hold endpoints of the
# functional and shift modes (eco_hold_patch.tcl, one session a mode, on the routed extraction), diodes on the
# detailed wires, then only the changed nets routed again in a session read from DEF (eco_patch.tcl), whose routes
# are copied back into the edited database (5_10_antenna). On run 017's routes it took the antenna nets from 49 to 4;
# on run 020's the router refused 83 nets' wires read from DEF, and with those nets routed again as well its first
# pass had 17,710 violations at 30% (stopped). Cause, found later: the hold sessions write the database after
# extract_parasitics, which re-encodes every wire in a form that the router misreads and drops its patch shapes.
PATCH          = $(CURDIR)/$(OBJECTS)/eco_patch
PATCH_CORES    = 12
ANTENNA_INPUT  = 5_route
ANTENNA_OUTPUT = 5_10_antenna
PATCH_ENV      = ECO_SPEF=$(CURDIR)/$(OBJECTS)/eco_patch.spef ECO_CHANGED=$(CURDIR)/$(OBJECTS)/eco_patch_changed.txt \
	ECO_HOLD_MARGIN=0.05 ECO_SETUP_MARGIN=0.1

.PHONY: eco-antenna
eco-antenna: $(SRAM_VIEWS)
	rm -f $(CURDIR)/$(OBJECTS)/eco_patch_changed.txt
	$(PATCH_ENV) ECO_MODE=func ECO_MODE_SDC=$(CURDIR)/constraints/$(DESIGN)_func.sdc \
		ECO_INPUT=$(ANTENNA_INPUT) ECO_OUTPUT=5_10_hold_func \
		$(CLOSE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/eco_hold_patch.tcl RUN_LOG_NAME_STEM=5_10_hold_func
	$(PATCH_ENV) ECO_MODE=shift ECO_MODE_SDC=$(CURDIR)/constraints/$(DESIGN)_shift.sdc \
		ECO_INPUT=5_10_hold_func ECO_OUTPUT=5_10_hold_shift \
		$(CLOSE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/eco_hold_patch.tcl RUN_LOG_NAME_STEM=5_10_hold_shift
	$(PATCH_ENV) ECO_INPUT=5_10_hold_shift ECO_PATCH=$(PATCH) \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/eco_antenna.tcl RUN_LOG_NAME_STEM=5_10_antenna
	ECO_PATCH=$(PATCH) $(ORFS) NUM_CORES=$(PATCH_CORES) run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/eco_patch_route.tcl RUN_LOG_NAME_STEM=5_10_antenna_route
	ECO_PATCH=$(PATCH) ECO_OUTPUT=$(ANTENNA_OUTPUT) \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/eco_patch_import.tcl RUN_LOG_NAME_STEM=5_10_antenna_import

finish: $(SRAM_VIEWS)
	$(ORFS) do-finish do-gds

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
VIEWS           := $(BUILD)/views
ABSTRACT_SOURCE ?= 6_final

VIEWS_RUN = ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) VIEWS_DIR=$(CURDIR)/$(VIEWS) $(ORFS) run

# Each mode's constraints with the clock file written in, so that they stand alone at the top.
# The timing views are written without the input driving cell, which would add its delay to every arc.
.PHONY: views
views: $(SRAM_VIEWS)
	mkdir -p $(VIEWS)
	cp $(RESULTS)/$(ABSTRACT_SOURCE).gds $(VIEWS)/$(DESIGN).gds

	for mode in func capture shift; do \
		{ echo "# $(DESIGN) constraints, $$mode mode"; \
		  sed -e '/^source constraints\/$(DESIGN)_clocks.sdc$$/{r constraints/$(DESIGN)_clocks.sdc' -e 'd;}' constraints/$(DESIGN)_$$mode.sdc; \
		} > $(VIEWS)/$(DESIGN)_$$mode.sdc || exit 1; \
		if grep -q "^source constraints/" $(VIEWS)/$(DESIGN)_$$mode.sdc; then exit 1; fi; \
	done
	sed '/^set_driving_cell/d' $(VIEWS)/$(DESIGN)_func.sdc > $(OBJECTS)/views_func.sdc
	if grep -q set_driving_cell $(OBJECTS)/views_func.sdc; then exit 1; fi

	$(VIEWS_RUN) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/abstract.tcl RUN_LOG_NAME_STEM=views_abstract
	VIEWS_SDC=$(CURDIR)/$(OBJECTS)/views_func.sdc $(VIEWS_RUN) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/views.tcl RUN_LOG_NAME_STEM=views_slow
	VIEWS_SDC=$(CURDIR)/$(OBJECTS)/views_func.sdc $(VIEWS_RUN) CORNERS=fast RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/views.tcl RUN_LOG_NAME_STEM=views_fast
	scripts/check_views.tcl $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_fast.lib m_axis_tvalid clk

# ---------------------------------------------------------------------------
# Layout picture
# ---------------------------------------------------------------------------
.PHONY: picture
picture:
	klayout -zz -r scripts/layout_picture.py -rd gds=$(RESULTS)/6_final.gds \
		-rd layers=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd picture=doc/layout.png

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
.PHONY: check-floorplan check-layout check-scan-enable early
check-floorplan:
	PLACED_DB=$(RESULTS)/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl

# The GDS check runs even when the database check fails, and either failure fails the target
check-layout:
	LAYOUT_DB=$(RESULTS)/6_final.odb LAYOUT_FLOORPLAN_DB=$(RESULTS)/2_1_floorplan.odb LAYOUT_SPEF=$(RESULTS)/6_final.spef LAYOUT_REPORT=$(BUILD)/reports/check_layout.rpt \
		openroad -no_init -exit scripts/check_layout.tcl; \
	database=$$?; \
	python3 scripts/check_gds.py $(RESULTS)/6_final.gds $(DESIGN) && exit $$database

# Every SCE pin on scan_en_q through buffers, and scan_en_q the AND of scan_en, scan_mode and the test-entry
# register; the SRAM clock gate's test enable is tied low in the RTL, since scan_mode closes that gate
check-scan-enable:
	python3 scripts/check_scan_enable.py $(RESULTS)/6_final.v --tied-low u_test_control.u_macro_gate.u_gate

early:
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/3_place.odb

# ---------------------------------------------------------------------------
# Test timing
# ---------------------------------------------------------------------------
# Scan port windows, scan_en waits and the clk to lite_clk skew at the slow and fast corners, from the final layout
# with the parasitics of the views; then the shift simulation with each corner's delays, driven and strobed at the
# reported times
TEST_TIMING := $(BUILD)/reports/test_timing

.PHONY: test-timing
test-timing:
	scripts/test_timing --out $(TEST_TIMING) $(RESULTS)/6_final.odb $(VIEWS)/$(DESIGN)_slow.spef $(VIEWS)/$(DESIGN)_fast.spef
	status=0; \
	scripts/scan_shift_sim --corner slow --timing $(TEST_TIMING) $(RESULTS)/6_final.odb || status=1; \
	scripts/scan_shift_sim --corner fast --timing $(TEST_TIMING) $(RESULTS)/6_final.odb || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Model, vectors and project checks
# ---------------------------------------------------------------------------
.PHONY: cases test-model xcheck structure
cases:
	python3 model/gen_cases.py

test-model:
	python3 -m pytest -q tests/unit

xcheck:
	scripts/xcheck.sh

structure:
	python3 scripts/check_structure.py $(RESULTS)/1_2_yosys.v

# ---------------------------------------------------------------------------
# Unit benches
# ---------------------------------------------------------------------------
# Verilator with the kit's cell and SRAM models. A bench passes when the last
# line before the simulator's own report says PASS.
UNIT_BUILD  := build/unit
UNIT_JOBS   ?= 2
UNIT_CELLS  := $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
UNIT_SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNIT_MACROS := $(UNIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(UNIT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(UNIT_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v
UNIT_DATAPATH := rtl/coorg_aead_pkg.sv rtl/sbox_pkg.sv rtl/clock_gate.sv rtl/sbox_share.sv rtl/sbox_lane.sv \
	rtl/state_share.sv rtl/round_control.sv rtl/round_datapath.sv

UNIT_trivium_tb         := rtl/clock_gate.sv rtl/trivium.sv
UNIT_keystream_tb       := rtl/coorg_aead_pkg.sv rtl/clock_gate.sv rtl/trivium.sv rtl/keystream.sv
UNIT_key_store_tb       := $(UNIT_MACROS) rtl/coorg_aead_pkg.sv rtl/clock_gate.sv rtl/sram_256x64.sv rtl/key_store.sv
UNIT_sbox_lane_tb       := $(UNIT_DATAPATH)
UNIT_round_datapath_tb  := $(UNIT_DATAPATH)
UNIT_buffer_control_tb  := $(UNIT_MACROS) rtl/coorg_aead_pkg.sv rtl/clock_gate.sv rtl/sram_256x64.sv \
	rtl/stream_in.sv rtl/stream_out.sv rtl/buffer_control.sv
UNIT_block_sequencer_tb := $(UNIT_MACROS) rtl/coorg_aead_pkg.sv rtl/clock_gate.sv rtl/sram_64x64.sv \
	rtl/offset_share.sv rtl/offset_memory.sv rtl/tag_compare.sv rtl/sequencer_control.sv rtl/block_sequencer.sv
UNIT_bist_controller_tb := rtl/clock_gate.sv rtl/bist_controller.sv
UNIT_lite_bridge_tb     := rtl/clock_gate.sv rtl/lite_bridge.sv
UNIT_register_file_tb   := rtl/coorg_aead_pkg.sv rtl/clock_gate.sv rtl/lite_bridge.sv rtl/register_file.sv rtl/bist_controller.sv
UNIT_sram_wrapper_tb    := $(UNIT_MACROS) rtl/clock_gate.sv rtl/sram_256x64.sv rtl/sram_64x64.sv
UNIT_test_control_tb    := rtl/clock_gate.sv rtl/clock_mux.sv rtl/delay_line.sv rtl/reset_sync.sv \
	rtl/scan_out_gate.sv rtl/test_control.sv

UNIT_BENCHES := trivium_tb keystream_tb key_store_tb sbox_lane_tb round_datapath_tb buffer_control_tb \
	block_sequencer_tb bist_controller_tb lite_bridge_tb register_file_tb sram_wrapper_tb test_control_tb

.PHONY: unit
unit: $(addprefix unit-,$(UNIT_BENCHES))

unit-%:
	mkdir -p $(UNIT_BUILD)
	verilator --binary --timing -j $(UNIT_JOBS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module $* \
		-Mdir $(UNIT_BUILD)/$* $(UNIT_$*) tb/unit/$*.sv -v $(UNIT_CELLS) > $(UNIT_BUILD)/$*.build.log 2>&1
	$(UNIT_BUILD)/$*/V$* > $(UNIT_BUILD)/$*.log 2>&1; \
	grep -v '^- ' $(UNIT_BUILD)/$*.log | tail -n 1 | grep -q PASS || { grep -v '^- ' $(UNIT_BUILD)/$*.log | tail -n 5; exit 1; }

# test_control_tb measures the shift delay line, so it runs in Icarus with the
# kit cells annotated at each corner. The kit's cell models have zero delays in
# their specify blocks, so STA writes the delays from the kit's timing views
# for a netlist that holds only the unit's kit cells (its RTL logic stays RTL
# in the simulation). Loads are pin capacitances, without wires.
UNIT_CORNERS   := typ_1p20V_25C slow_1p08V_125C fast_1p32V_m40C
UNIT_LIBERTY   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell
UNIT_KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
UNIT_CONTROL   := $(UNIT_BUILD)/test_control_tb

unit-test_control_tb:
	mkdir -p $(UNIT_CONTROL)
	yosys -q -l $(UNIT_CONTROL)/cells.log -p "read_liberty -lib $(UNIT_LIBERTY)_typ_1p20V_25C.lib; \
		read_slang $(UNIT_test_control_tb) --top test_control; proc; opt_clean; delete t:\$$*; \
		write_verilog -noattr $(UNIT_CONTROL)/cells.v"
	for corner in $(UNIT_CORNERS); do \
		UNIT_LIBERTY=$(UNIT_LIBERTY)_$$corner.lib UNIT_NETLIST=$(UNIT_CONTROL)/cells.v UNIT_TOP=test_control \
			UNIT_SDF=$(UNIT_CONTROL)/$$corner sta -no_init -no_splash -exit scripts/unit_sdf.tcl \
			> $(UNIT_CONTROL)/$$corner.sta.log 2>&1 || { tail -n 5 $(UNIT_CONTROL)/$$corner.sta.log; exit 1; }; \
		iverilog -g2012 -gspecify -I $(UNIT_CONTROL)/$$corner -s test_control_tb -o $(UNIT_CONTROL)/$$corner/sim.vvp \
			tb/unit/test_control_tb.sv $(UNIT_test_control_tb) $(UNIT_KIT_CELLS) \
			> $(UNIT_CONTROL)/$$corner.build.log 2>&1 || { grep -v 'sorry:\|warning:' $(UNIT_CONTROL)/$$corner.build.log; exit 1; }; \
		vvp -n $(UNIT_CONTROL)/$$corner/sim.vvp +corner=$$corner > $(UNIT_BUILD)/test_control_tb.$$corner.log 2>&1; \
		grep -v '$$finish called' $(UNIT_BUILD)/test_control_tb.$$corner.log | tail -n 1 | grep -q PASS \
			&& ! grep -q '^SDF' $(UNIT_BUILD)/test_control_tb.$$corner.log \
			|| { tail -n 8 $(UNIT_BUILD)/test_control_tb.$$corner.log; exit 1; }; \
		grep 'delay .* to' $(UNIT_BUILD)/test_control_tb.$$corner.log; \
	done

# ---------------------------------------------------------------------------
# Start-up measurement
# ---------------------------------------------------------------------------
# The top-level bench under Verilator, built as the sign-off bench, runs test=startup on vectors from the
# model: every msg_len 0 to 1,000 of each kind of message alone, queued one-block messages and a few with
# AD, for each seed and at most four runs at a time. The start-up table of interface section 4.4 and the
# slot release figure of section 5 come from it (runs/startup_sweep.txt). A full run takes about 35 minutes.
MEASURE        ?= build/measure
MEASURE_SEEDS  ?= 1 2 3 4 5 6 7 8 9 10 11 12
MEASURE_STEP   ?= 1
MEASURE_JOBS   ?= 4
MEASURE_MODELS := $(UNIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/sram_256x64_model.sv tb/sram_64x64_model.sv

.PHONY: measure-startup
measure-startup:
	mkdir -p $(MEASURE)
	verilator --binary --timing -j $(MEASURE_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
		--x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" \
		--top-module coorg_aead_tb -Mdir $(MEASURE)/obj -Irtl $(MEASURE_MODELS) \
		$$(python3 -c 'import json; d = json.load(open("design.json")); print(*d["files"], *d["bench"]["files"])') \
		-v $(UNIT_CELLS) > $(MEASURE)/build.log 2>&1 || { tail -n 5 $(MEASURE)/build.log; exit 1; }
	python3 scripts/measure_startup.py --bench $(MEASURE)/obj/Vcoorg_aead_tb --out $(MEASURE) \
		--seeds $(MEASURE_SEEDS) --step $(MEASURE_STEP) --jobs $(MEASURE_JOBS)

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# The bench, mutants and coverage on the RTL, then the flow through placement
# with the floorplan check and the early sign-off on the placed database.
.PHONY: ci ci-function ci-flow
ci: ci-function ci-flow

ci-function: test-model xcheck
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function

ci-flow:
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) structure
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/3_place.odb --out build/signoff/ci-early

# ---------------------------------------------------------------------------
# Whole sign-off from a clean checkout
# ---------------------------------------------------------------------------
# Every stage to GDS, the project's own checks on the final database, then
# the sign-off command on everything.
.PHONY: signoff
signoff:
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) cts
	$(MAKE) route
	$(MAKE) eco
	$(MAKE) eco-final
	$(MAKE) finish
	status=0; \
	$(MAKE) views || status=1; \
	$(MAKE) test-timing || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-layout || status=1; \
	$(MAKE) structure || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) check-scan-enable || status=1; \
	scripts/scan_shift_sim $(RESULTS)/6_final.odb || status=1; \
	signoff run signoff/$(DESIGN).toml || status=1; \
	exit $$status
