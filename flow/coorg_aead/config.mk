# ---------------------------------------------------------------------------
# config.mk: flow settings of coorg_aead, by stage
# ---------------------------------------------------------------------------
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR     := $(PROJECT_ROOT)/flow/coorg_aead

export DESIGN_NAME     = coorg_aead
export DESIGN_NICKNAME = coorg_aead
export PLATFORM        = ihp-sg13g2

# ---------------------------------------------------------------------------
# Machine
# ---------------------------------------------------------------------------
export NUM_CORES = 8

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))")

export VERILOG_FILES      = $(addprefix $(PROJECT_ROOT)/,$(RTL_FILES))
export SDC_FILE           = $(PROJECT_ROOT)/constraints/coorg_aead_func.sdc
export SYNTH_HDL_FRONTEND = slang

# ---------------------------------------------------------------------------
# Memories and corners
# ---------------------------------------------------------------------------
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 pF, a value in farads; the Makefile writes run-time copies at 0.064 pF, the end of their load tables
SRAM_LIBS = $(OBJECTS_DIR)/lib

export ADDITIONAL_LEFS      = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS       = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/gds/$(sram).gds)
export ADDITIONAL_TYP_LIBS  = $(foreach sram,$(SRAMS),$(SRAM_LIBS)/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_LIBS)/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_LIBS)/$(sram)_fast_1p32V_m55C.lib)
export CORNERS              = slow fast

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# Only the modules that synth.tcl marks keep their hierarchy; the huge minimum size flattens every other one
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000000000
export SYNTH_CANONICALIZE_TCL  = $(FLOW_DIR)/synth.tcl
export ABC_AREA                = 1
export ABC_CLOCK_PERIOD_IN_PS  = 7300

# ---------------------------------------------------------------------------
# Floorplan and grid
# ---------------------------------------------------------------------------
# First estimate of the outline; floorplan.tcl sizes it again from the synthesized area
export DIE_AREA  = 0 0 2020.16 1622.68
export CORE_AREA = 10.08 11.34 2010.08 1611.34

export PLATFORM_TCL         = $(FLOW_DIR)/setup.tcl
export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/keep.tcl
export MAKE_TRACKS          = $(FLOW_DIR)/tracks.tcl
export REMOVE_ABC_BUFFERS   = 1
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/taps.tcl

# Signals on Metal2 to Metal5 above the cells' Metal1; the grid takes Metal5 and TopMetal1, and TopMetal2 stays the chip's
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place.tcl

# Scan chains are stitched by location once the cells have places; the flow runs without chains while the script is absent
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/keep.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# IHP's fanout limit of 8 binds the tree's leaves; the root's buffers stand 100 um apart
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100

# The SRAM views carry an internal clock insertion of several ns, to which the builder would pad every register
# branch with delay buffers; the SRAM branch is set against the registers after the tree instead
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
	-distance_between_buffers $(CTS_BUF_DISTANCE) -no_insertion_delay
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/tree.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/clock.tcl
export HOLD_TCL               = $(FLOW_DIR)/hold.tcl
export FUNC_SDC               = $(PROJECT_ROOT)/constraints/coorg_aead_func.sdc
export CAPTURE_SDC            = $(PROJECT_ROOT)/constraints/coorg_aead_capture.sdc
export SHIFT_SDC              = $(PROJECT_ROOT)/constraints/coorg_aead_shift.sdc
export HOLD_SLACK_MARGIN      = 0.03

# Setup repair with buffering moves strung up to 30 buffers in series on side branches (run 011)
export SETUP_MOVE_SEQUENCE    = unbuffer,sizeup,swap,clone

# scan_en selects the group clocks ahead of the reference pins of the port budgets, where report_checks -from never ends
export SKIP_REPORT_METRICS = 1

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl

# Global routing finishes with its overflow reported rather than stopping, so that the run is judged there. Run
# 024's route still had one gcell of Metal5 over after 30 extra iterations, with the count falling at each step.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -allow_congestion -verbose

# The ECO round takes every signal wire out and routes the block afresh with antenna repair of its own, so the
# routing stage's detailed route is only the extraction that the round reads: its antenna rounds (about 45 minutes
# in run 024) are skipped
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Decap cells break Metal1 spacing (M1.b) beside some cells, so only plain fill goes into the rows
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
