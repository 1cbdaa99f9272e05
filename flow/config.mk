# Veery-VRD layout settings

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Design
export PLATFORM = asap7
export DESIGN_NAME = vrd
export DESIGN_NICKNAME = vrd

# Netlist from synthesis, so the flow does not synthesize. The constraints
# carry the uncertainty and the 5% on-chip variation derate.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/vrd.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc
export CAPTURE_SDC_FILE ?= $(PROJECT_DIR)/constraints/capture.sdc

# Libraries: synthesis maps to LVT, RVT and SLVT
# Repair reads the slow and the fast corner, macros' typical views in both
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
MACRO_NAMES = fakeram_256x128 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Outline, fixed at the RTL freeze at two engines (9c1d0e3). The floorplan hook derived it from
# that netlist, scan flops counted as their scan twins, at 54% utilization and 1.6:1, and now only
# reports the utilization that a netlist reaches in it.
export VRD_UTILIZATION = 54
export VRD_ASPECT_RATIO = 1.6
export VRD_CORE_WIDTH = 156.924
export VRD_CORE_HEIGHT = 251.100
export VRD_CORE_MARGIN = 2.16
export VRD_KEEPOUT_WIDTH = 0.20
export VRD_KEEPOUT_HEIGHT = 0.25
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export PIN_ORDER_FILE = $(RESULTS_DIR)/pin_order.rst

# Macros
export VRD_MACRO_CHANNEL = 20
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
# Lower edges of the survivor memories in release 1.0, engine 0 first. Each
# one stood at the middle of its engine's area, which a new netlist moves, and
# the chip's top level takes the block with release 1.0's macro placement.
export VRD_SURVIVOR_Y = 26.688 202.752
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl
# Each engine's and the RS decoder's area holds its cells at the placement
# density, and the RS decoder's leaves a gap to its west for other units and
# a band of 4 um above the stores, where global routing overflowed around
# the mask store's north end (run 24)
export VRD_REGION_DENSITY = 0.6
export VRD_UNIT_GAP = 14
export VRD_STORE_GAP = 4

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/bumps.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
export VRD_BUMP_PITCH = 50
export VRD_BUMP_PAD = 16
# Shift the array half a pitch north of the die's centre. The die is 255 um
# tall, so six rows then fall on it instead of five, and each rail gets 9
# bumps and a corner bump on both the south and the north edge. Centred, the
# 3 x 5 array gave VDD all four corners and 8 bumps against 7, and the
# southwest corner, which holds engine 0's survivor memory and traceback,
# had the worst VSS drop.
export VRD_BUMP_OFFSET_X = 0
export VRD_BUMP_OFFSET_Y = 25
export POWER_SOURCES_FILE = $(RESULTS_DIR)/power_sources.toml

# Scan
export VRD_SCAN_CHAINS = 16
export VRD_SYNC_PATTERN = _sync[./]
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/place_scan.tcl
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/scan_chains.tsv
export SCAN_SUMMARY_FILE = $(RESULTS_DIR)/scan_summary.tsv

# Placement: timing-driven, since the port budgets and the engines' one-cycle
# loops set the clock, and routability-driven for the buses that cross the
# bank and store channels. A target density of 0.6 keeps each unit near its
# macros and leaves room for repair buffers and the clock tree.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl

# Spare cells for metal-only fixes: a group on each point of a 5 x 7 grid
# over the core, 31 x 36 um apart, so that every cell lies within about
# 24 um of a point. The kit has no 2:1 mux cell, so the AO22 gates with the
# group's inverters stand in for it.
export VRD_SPARE_COLUMNS = 5
export VRD_SPARE_ROWS = 7
export VRD_SPARE_TIE_LOW = TIELOx1_ASAP7_75t_R L
export VRD_SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_R H
export VRD_SPARE_GROUP = INVx2_ASAP7_75t_R 4 BUFx2_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 \
  AO21x1_ASAP7_75t_R 2 OA21x2_ASAP7_75t_R 2 AO22x1_ASAP7_75t_R 2 SDFHx1_ASAP7_75t_R 2
export VRD_SPARE_REACH = 30

# Routing layers: M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock trees: one for each clock, of BUFx12 cells, with the skew bounded
# so that the tree builder spends none of it on timing. The hook after the
# tree delays the ctrl and TCK trees at their roots to the core tree's
# mean, buffers the test control ports, reads the constraints again for
# the port budgets and repairs setup and hold. The stage drops SDC_FILE,
# so the constraints go under a name of the project's own.
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export CTS_ARGS = -buf_list BUFx12_ASAP7_75t_L -max_skew 30 -max_sink_slew 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export VRD_SDC_FILE = $(SDC_FILE)
export VRD_MATCHED_CLOCKS = ctrl_clk tck
export VRD_MATCH_CELL = BUFx12_ASAP7_75t_L
export VRD_MATCH_TRIM_CELLS = $(foreach size,4f 5 6f 8 10 12f 16f 24,BUFx$(size)_ASAP7_75t_L)
export VRD_MATCH_MAX = 24
export VRD_PORT_BUFFER = BUFx4f_ASAP7_75t_L

# Hold repair, to the 10 ps floor plus each path class's loss between the
# repair and sign-off. After the tree and on the global routes, at the slow
# and the fast corner, paths between registers (internal and scan shift)
# lost up to 2.6 ps to extraction, so they are repaired to 13 ps on the
# estimates. Port paths lost 6.8 ps there, so the routed stage repairs them,
# and any other path that extraction took under the floor, to 12 ps on
# extracted wires, since a port path lost 1.7 ps from that stage to sign-off.
export HOLD_SLACK_MARGIN = 13
export VRD_ROUTED_HOLD_MARGIN = 12

# Threshold recovery in the routed stage, ahead of its hold repair: a logic
# cell moves up one threshold where every path through it keeps 50 ps at
# the slow corner and the 1 GHz layout grade, so that the repair's SLVT and
# LVT cells off the critical paths do not raise the leakage
export VRD_VT_RECOVER_TCL = $(FLOW_DIR)/vt_recover.tcl
export VRD_VT_RECOVER_FLOOR = 50

# Routing: the hook blocks M5 along the macros' pin edges, so that pins are
# entered on M4
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl

# GDS: the memories have no layout of their own
export GDS_ALLOW_EMPTY = fake.*
