export DESIGN_NAME = osu_slice
export PLATFORM = asap7

# THREADS
# Placement, the tree and repair come out differently at another thread
# count (slice clock latency 214 to 311 ps at eight threads, 320 to 416 ps
# at twelve, from one commit), so every stage and every record runs at this
# count, whatever make is given.
override NUM_CORES = 8
export NUM_CORES

OSU_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export SLICE_FLOW = $(OSU_ROOT)/flow/osu_slice
export COMMON_FLOW = $(OSU_ROOT)/flow/common
include $(OSU_ROOT)/build/kit/osu_slice.mk

# SOURCES
SLICE_JSON = $(OSU_ROOT)/designs/osu_slice.json
ifneq ($(wildcard $(SLICE_JSON)),)
export VERILOG_FILES = $(addprefix $(OSU_ROOT)/,$(shell $(PYTHON_EXE) -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(SLICE_JSON)))
else
export VERILOG_FILES = $(wildcard $(OSU_ROOT)/rtl/*.v)
endif
export SDC_FILE = $(SLICE_FLOW)/func.sdc
export LEVEL_SDC = $(SLICE_FLOW)/func.sdc

SRAM = fakeram_256x64
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(SRAM).lib

# CORNERS
# Synthesis maps at SS. Placement and repair see both corners; the SRAM has
# one view, which serves both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# WIRES
# Per-layer R and C fitted to the slice's extraction (doc/flow.rst).
export LAYER_PARASITICS_FILE = $(SLICE_FLOW)/layer_rc.tcl

# SYNTHESIS
# The stock adder map (FAx1, HAxp5) and ABC's fast pass inside 'synth' give
# slow adders at SS, so ABC alone maps against the period. Its "area" script
# maps for delay (map -B, buffering and sizing) and was 390 ps faster on the
# Adam datapath than the speed script (run record "Slice synthesis: ABC script").
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 1

# ABC sees no uncertainty, scan flop or wire; doc/flow.rst derives 800 ps.
export ABC_CLOCK_PERIOD_IN_PS = 800
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
# The core is sized from the synthesized area by core_size.tcl into
# core.mk beside the results, read here once it exists.
-include $(WORK_HOME)/core.mk
export CORE_UTIL_TARGET = 54
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 3.0
export MACRO_ROWS_HALO_Y = 2.0
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(SLICE_FLOW)/pins.tcl
export PLACE_PINS_ARGS = -min_distance 0.192
export PLACE_DENSITY = 0.64
# Chains are stitched on the first global placement, so that the pin placer
# and placement repair see them.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(SLICE_FLOW)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW)/place_done.tcl
export SKIP_REPORT_METRICS = 1
# repair_design fixes slews 20% below the Liberty limit. On the estimated
# wires it left three clock-gate enables that sign-off read 11 ps over the
# 320 ps limit on the extracted ones (run record "Slice routing: first pass").
export SLEW_MARGIN = 20

# CLOCK TREE
export PRE_CTS_TCL = $(SLICE_FLOW)/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_FLOW)/cts_done.tcl

# ROUTING
export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/grt_done.tcl
# Vt ECO on the routed slice, in the fill step ahead of the final report
# (flow/common/eco_vt.tcl): RVT to LVT where slack is short, LVT to SLVT on
# failing paths within the cap. No router runs.
export POST_DENSITY_FILL_TCL = $(COMMON_FLOW)/eco_vt_apply.tcl

# STAGE MARGINS
# Repair aims at zero setup slack and 10 ps of hold slack, since hold inside a
# block reads 4 to 6 ps worse in flat timing. The setup-slack floors at SS
# are derived in doc/flow.rst.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# Repair works on the worst fifth of the violating endpoints. Over all of
# them, repair at global route ran 30 minutes and 2,900 moves with WNS stuck at
# -28.1 ps for the last 900 (run 9).
export TNS_END_PERCENT = 20
# Each stage must end with the setup slack that the later stages cost, up to
# sign-off after the Vt ECO. In runs/slice_vt_recovery.rst placement ended at
# +11.2, the tree at +0.2, global route at -2.6 and sign-off's design at
# +3.4 ps, so placement needs 8 ps and the later stages zero (doc/flow.rst).
# Repair aims at 0 ps: aimed at 8 ps, global route came out 0.8 ps worse.
export SLICE_MARGIN_PLACE_PS = 8
export SLICE_MARGIN_CTS_PS = 0
export SLICE_MARGIN_GRT_PS = 0
