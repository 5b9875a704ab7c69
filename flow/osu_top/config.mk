export DESIGN_NAME = osu_top
export DESIGN_NICKNAME = osu_top
export PLATFORM = asap7

# THREADS
# Placement, the tree and repair come out differently at another thread
# count (slice clock latency 214 to 311 ps at eight threads, 320 to 416 ps
# at twelve, from one commit), so every stage and every record runs at this
# count, whatever make is given.
override NUM_CORES = 8
export NUM_CORES

export TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)

# KIT SET-UP
KIT_DIR ?= $(PROJECT_ROOT)/build/kit
include $(KIT_DIR)/osu_top.mk

# SLICE ABSTRACT
SLICE_ABSTRACT ?= $(PROJECT_ROOT)/build/osu_slice/abstract
export SLICE_LEF = $(SLICE_ABSTRACT)/osu_slice.lef
export SLICE_LIB_SLOW = $(SLICE_ABSTRACT)/osu_slice_slow.lib
export SLICE_LIB_FAST = $(SLICE_ABSTRACT)/osu_slice_fast.lib
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SLICE_LIB_SLOW)
SLICE_GDS ?= $(PROJECT_ROOT)/build/osu_slice/results/asap7/osu_slice/base/6_final.gds
export ADDITIONAL_GDS = $(SLICE_GDS)

# SYNTHESIS
# The slice's own modules are left out, so osu_slice stays the abstract's cell.
SLICE_RTL = osu_slice osu_bank_ctrl osu_adam osu_sram_256x64 osu_fp_%
TOP_VERILOG ?= $(filter-out $(patsubst %,$(PROJECT_ROOT)/rtl/%.v,$(SLICE_RTL)),$(wildcard $(PROJECT_ROOT)/rtl/*.v))
export VERILOG_FILES = $(TOP_VERILOG)
export SDC_FILE = $(TOP_FLOW)/func.sdc
export TOP_SDC = $(TOP_FLOW)/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 937
export CORNER = WC
export ADDER_MAP_FILE =

# CORNERS
# Repair sees the slow corner for setup and the fast one for hold.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_LIB_FAST)
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/layer_rc.tcl

# FLOORPLAN
# Outline, slice places and rows follow from the slice LEF (see
# doc/floorplan.rst). Channels and edge strips carry routing only.
# place_macro moves a slice by up to one M5 pitch onto its tracks, so the
# channel is set a little under the 12 um limit.
export TOP_CHANNEL_UM = 11.9
export TOP_EDGE_UM = 10
export TOP_SPINE_MIN_UM = 40
export TOP_ASPECT = 1.5
export TOP_PIN_KEEPOUT_UM = 2
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/slices.tcl
export TAPCELL_TCL = $(TOP_FLOW)/rows.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_done.tcl

# PINS
export IO_PLACER_H = M6
export IO_PLACER_V = M7
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
# Chains are stitched after global placement, ahead of repair. Stitched
# before it, on the placement without pins, they moved the flops: placement
# WNS was -110.3 ps against -22.0 ps, with twice the chain wire.
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place_edge.tcl
# A chain that ends on a flop driving logic gets its own port buffer.
export SCAN_OUT_BUFFER = BUFx4_ASAP7_75t_L
export POST_RESIZE_TCL = $(TOP_FLOW)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_finish.tcl
# Port wires that cross a slice row run in dense bundles. Extraction gave them
# 22% more capacitance than the estimate and, with each long segment's
# coupling lumped at one node, half again the delay (runs/make_signoff.rst
# build, doc/flow.rst), and sign-off found 985 slew violations on them.
# Repair therefore fixes slew and capacitance 30% below the limits.
export SLEW_MARGIN = 30
export CAP_MARGIN = 30

# STAGE MARGINS
# Each stage must end with the setup slack that the later stages cost, at
# SS, up to sign-off after the Vt ECO. The committed top routed from
# synthesis (runs/top_m7_crossings.rst) read +74.4 ps after placement, +14.2
# after the tree, +12.1 after global route and +42.2 at sign-off, so
# placement must hold 33 ps and the later stages zero (doc/flow.rst).
# Repair aims higher, as in that run: 105 ps after placement, and 30 ps
# after the tree and global route. Hold slack is kept at the fast corner with
# 10 ps in hand. With 5 ps, the port pair trial (runs/top_st_port_pair.rst)
# went from +4.8 ps at global route to -1.1 ps extracted.
export TOP_MARGIN_PLACE_PS = 33
export TOP_MARGIN_CTS_PS = 0
export TOP_MARGIN_GRT_PS = 0
export TOP_PLACE_SETUP_MARGIN = 105
export SETUP_SLACK_MARGIN = 30
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# CLOCK TREE
# cts.tcl builds the trunk and the H-tree to the slices and hands only the
# spine's nets to the tree builder. post_cts.tcl balances the spine to the
# slices' registers with clock_balance.tcl (doc/clock.rst).
export PRE_CTS_TCL = $(TOP_FLOW)/cts.tcl
export TOP_CLOCK_TRUNK_CELL = BUFx12f_ASAP7_75t_SL
export TOP_CLOCK_STEP_UM = 120
export TOP_CLOCK_TREE_CELL = BUFx12f_ASAP7_75t_L
export TOP_CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L
export TOP_CLOCK_BRANCH_SPAN_UM = 60
export TOP_CLOCK_LEAF_SPAN_UM = 40
# The edge registers aim this far ahead of the spine's registers at SS,
# within the 46.9 ps that sign-off allows a port register from the mean.
export TOP_CLOCK_STRIP_LEAD_PS = 25
# Edge registers on one leaf buffer of a strip tap (cts.tcl)
export TOP_CLOCK_STRIP_LEAF_SINKS = 24
# A clock gate's registers are split into parts no wider than the span, of
# no fewer than the minimum count, each behind a copy of the gate (cts.tcl).
export TOP_CLOCK_GATE_SPAN_UM = 60
export TOP_CLOCK_GATE_MIN_SINKS = 16
# The slice's mean latency from its clock pin to its registers at SS. Left
# empty, it is read from the slice's slow view (slice_latency.tcl).
export TOP_SLICE_LATENCY_PS ?=

# Port budgets count from the tree's mean arrival, so the SDC is read again
# once the tree exists and timing is repaired there.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl

# ROUTING
# Nets that span TOP_CROSSING_RULE_UM or more of a slice row's 126.6 um get
# double spacing (grt_crossings.tcl). On every crossing the south row's
# channels would need about 2,100 of their 2,460 vertical tracks.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_setup.tcl
export TOP_CROSSING_RULE_UM = 100
# M7 stripe tracks closed over the slice rows (grt_setup.tcl), here the
# slice's whole height
export TOP_STRIPE_END_UM = 126.63
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_done.tcl
# The router stops after sixteen passes. With the stripe tracks closed it
# reached 4 violations in the spine by the fifth pass and kept them in the
# sixth (runs/top_m7_crossings.rst), and each later pass costs 2 to 3
# minutes, so the default 64 passes could add two hours without a gain.
export DETAILED_ROUTE_END_ITERATION = 15
# Vt ECO on the routed top, in the fill step ahead of the final report
# (flow/common/eco_vt.tcl), as on the slice.
export POST_DENSITY_FILL_TCL = $(PROJECT_ROOT)/flow/common/eco_vt_apply.tcl
# The same step times scan_en in shift and makes the cells on its paths that
# miss setup a Vt faster (flow/common/eco_scan_en.tcl), since the functional
# constraints leave its setup to the shift mode.
export ECO_SHIFT_SDC = $(TOP_FLOW)/shift.sdc
