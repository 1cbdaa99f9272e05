# Veery-VRD compact derivative layout settings

# The full outline's settings hold for the compact derivative but for the
# outline, the unit areas, the memory places and the bumps below
COMPACT_SETTINGS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(COMPACT_SETTINGS_DIR)/config.mk

# Outline: at least 65% utilization of the scan-inserted netlist over the
# core less the keep-out, at 1.6:1. Release 2.0's netlist gives the core
# below. The keep-out keeps the full outline's size in um, since it holds
# the same monitor.
export VRD_OUTLINE = compact
export VRD_OUTLINE_GEOMETRY = $(COMPACT_SETTINGS_DIR)/compact/geometry.tcl
export VRD_UTILIZATION = 65
export VRD_CORE_WIDTH = 143.856
export VRD_CORE_HEIGHT = 230.040
export VRD_KEEPOUT_WIDTH =
export VRD_KEEPOUT_HEIGHT =
export VRD_KEEPOUT_SIZE = 31.428 62.910

# Memories: the survivor memories at release 3.0's lower edges, engine 0
# first, which stood at the middle of each engine's area in release 3.0's
# netlist. The chip's top level takes the derivative with release 3.0's
# macro placement.
export VRD_SURVIVOR_Y = 16.176 179.520

# Unit areas at the density that the smaller core leaves room for. The RS
# decoder's is denser, which leaves 8 um between the stores and it for the
# nets that pass round the mask store's north end.
export VRD_REGION_DENSITY = 0.7
export VRD_RS_DENSITY = 0.78
export VRD_STORE_GAP = 8

# Keep the incremental routes after the repairs on the global routes. On the
# mended netlist they keep the first route's 11 tracks of overflow, while a
# second complete route of every net overflowed 21 gcells around the mask
# store, more than the gate before detailed routing allows (run 28). Run 26's
# netlist needed that second route, because one incremental route overflowed
# a gcell inside the bank channel: set VRD_GRT_REROUTE = 1 with
# POST_GLOBAL_ROUTE_TCL = $(COMPACT_SETTINGS_DIR)/grt_reroute.tcl to route so
# again.
export VRD_GRT_REROUTE = 0

# One more M5 pair over the first sites of the rows that begin at the east
# bank column, whose rails ran 4.5 um to the nearest VSS strap (run 26)
export VRD_BANK_EDGE_STRAPS = 1

# Bumps: 3 x 5 at 50 um
export VRD_BUMP_OFFSET_X = 0
export VRD_BUMP_OFFSET_Y = 0
export VRD_BUMP_CORNER_RAIL = VSS
