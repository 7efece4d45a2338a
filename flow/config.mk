PROJECT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LANES ?= 4

export DESIGN_NAME = lomond_pcp
export DESIGN_NICKNAME = lomond_pcp
export PLATFORM = ihp-sg13g2
export FLOW_VARIANT = lanes$(LANES)
export NUM_CORES ?= 8

# sources
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = LANES $(LANES)
# The flow times function and scan together, with test_mode and scan_en free, so that shift paths get hold repair.
export SDC_FILE = $(PROJECT)/constraints/flow.sdc

# memories and pads
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS) $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export CORNERS = slow fast

# synthesis
# Each output port must reach its pad cell directly, so no buffer is put on a port that passes through a wrapper.
export DONT_USE_CELLS = sg13g2_IOPad*
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export SYNTH_INSBUF = 0

# floorplan
# The buffers of ABC's area script are removed before the core is sized. The core holds the cells at the target
# utilization after placement, whose repair added about 5% to the cell area in the first runs.
export REMOVE_ABC_BUFFERS = 1
export UTILIZATION = 53
export PLACEMENT_GROWTH = 1.05
export PRE_FLOORPLAN_TCL = $(PROJECT)/flow/floorplan.tcl
export FOOTPRINT_TCL = $(PROJECT)/flow/pads.tcl
export MAKE_TRACKS = $(PROJECT)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT)/flow/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/macros.tcl
export PDN_TCL = $(PROJECT)/flow/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# wire parasitics fitted to the sign-off extraction, in place of the platform's
export LAYER_PARASITICS_FILE = $(PROJECT)/flow/set_rc.tcl

# placement
export SKIP_REPORT_METRICS = 1
# Timing-driven global placement aborted once in OpenSTA (RequiredCmp::requiredsSave, during its rebuffering) on an
# earlier netlist at LANES = 8. Where it does so again, set GPL_TIMING_DRIVEN to 0 and let the repair after
# detailed placement carry the timing.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/scan_chains.tcl
export POST_RESIZE_TCL = $(PROJECT)/flow/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/supplies.tcl

# The optimizer after legalization ignores the cut rows beside the SRAMs and leaves cells inside them.
export ENABLE_DPO = 0

# clock tree
# The kit's fanout limit of 8 binds the clock tree too. Timing is repaired in the hook, after the constraints are read
# again with the tree in place.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
# The balanced tree (CLOCK_BALANCE 1) evens the gated branches out with delay cells and wide trunk nets. With any other
# value the tree stays as the tree builder makes it, as in release 1.3. On the netlist of d605dca the balanced tree's
# hold repair after global route stops in the router (GRT-0183, heap underflow in its maze stage, on a net that crosses
# band 1's line buffer), with the estimator's band 1 registers placed on both sides of that SRAM, so the stock tree
# is the default.
export CLOCK_BALANCE ?= 0
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT)/flow/cts_repair.tcl
export TIMING_SDC = $(PROJECT)/constraints/flow.sdc
# Routed nets that leave a street between SRAMs run longer than their guides, so setup, slew and capacitance are
# repaired with margin. Hold margins after the tree and after global route are the optimism of that stage's estimate
# against the sign-off extraction of the routed database before the ECO, on the balanced tree's run rel13 at the fast
# corner, over 14,300 endpoints (scripts/hold_classes.py). After the tree it was 0.056 ns at the 95th percentile,
# 0.137 ns at the 99th and 0.628 ns at worst; after global route 0.054, 0.111 and 0.294 ns. The tree's repair takes
# the 95th percentile, so that global route, which repairs again, takes the rest with its 99th percentile and its
# incremental route stays small; the ECO repairs what is left on the extraction. The stock tree keeps its 0.08 ns
# and no repair after global route.
export HOLD_SLACK_MARGIN = $(if $(filter 1,$(CLOCK_BALANCE)),0.06,0.08)
export GRT_HOLD_MARGIN ?= 0.11
export SETUP_SLACK_MARGIN = 0.25
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# global route
# Antennas are repaired in the hook with a margin, in place of the stock repair.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/route_layers.tcl
# The stock repair after global routing is left out: flow/grt_repair.tcl repairs slew, capacitance and setup on the
# global routes in the hook, and hold waits for the ECO.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/antennas.tcl
export SKIP_ANTENNA_REPAIR = 1

# routing and fill
# no decap cells, which break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
