top_flow := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
project := $(abspath $(top_flow)/../..)
export FLOW_COMMON ?= $(project)/flow/common
include $(FLOW_COMMON)/settings.mk

export DESIGN_NAME = wge
export DESIGN_NICKNAME = wge

# tile views, written from the placed tile by wge.mk; synthesis takes the tile from its RTL as a
# black box, because the Liberty cell has no LANES parameter
TILE_VIEWS ?= $(project)/build/wge/tile
tile_lef = $(TILE_VIEWS)/wge_tile.lef
sram_lib = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(tile_lef) $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(sram_lib)
export SLOW_LIB_FILES += $(TILE_VIEWS)/wge_tile_slow.lib $(sram_lib)
export FAST_LIB_FILES += $(TILE_VIEWS)/wge_tile_fast.lib $(sram_lib)

# synthesis, with the tile as a black box
export VERILOG_FILES = $(sort $(wildcard $(project)/rtl/*.sv))
export SYNTH_BLACKBOXES = wge_tile
export SYNTH_CANONICALIZE_TCL = $(top_flow)/synth_tile_box.tcl
export SDC_FILE = $(project)/constraints/wge_flow.sdc

# floorplan
export REGION_WIDTH = 188.92
export CHANNEL_WIDTH = 6
export STRIP_HEIGHT = 5.376
export NORTH_MARGIN = 0.624
export EAST_MARGIN = 5
export SRAM_CHANNEL_WIDTH = 10
export TILE_COUNT = 8
TILE_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(tile_lef) 2>/dev/null)
export TILE_WIDTH = $(word 1,$(TILE_SIZE))
export TILE_HEIGHT = $(word 2,$(TILE_SIZE))
DIE_WIDTH := $(shell echo "$(REGION_WIDTH) $(TILE_COUNT) $(TILE_WIDTH) $(CHANNEL_WIDTH) $(EAST_MARGIN)" | \
  awk '{printf "%.3f", $$1 + $$2 * $$3 + ($$2 - 1) * $$4 + $$5}')
DIE_HEIGHT := $(shell echo "$(STRIP_HEIGHT) $(TILE_HEIGHT) $(NORTH_MARGIN)" | awk '{printf "%.3f", $$1 + $$2 + $$3}')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
CORE_INSET_X = 0.54
CORE_INSET_Y = 0.27
export CORE_AREA = $(CORE_INSET_X) $(CORE_INSET_Y) \
  $(shell echo "$(DIE_WIDTH) $(CORE_INSET_X) $(DIE_HEIGHT) $(CORE_INSET_Y)" | awk '{printf "%.3f %.3f", $$1 - $$2, $$3 - $$4}')
export FOOTPRINT_TCL = $(top_flow)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(top_flow)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(top_flow)/macro_place.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(top_flow)/pdn.tcl
export POST_PDN_TCL = $(top_flow)/pin_place.tcl
export MAX_ROUTING_LAYER = M7

# placement
export PRE_GLOBAL_PLACE_TCL = $(top_flow)/place.tcl
export POST_GLOBAL_PLACE_TCL = $(top_flow)/place_post.tcl
export PLACE_DENSITY = 0.60
export CONTROL_BAND_WIDTH = 20
export FEED_BAND_WIDTH = 8

# global route; detailed routing cost up to 6 ps of setup on paths that the repair after global
# routing had met in run top-route-3, so the repairs keep 10 ps in hand
export PRE_GLOBAL_ROUTE_TCL = $(top_flow)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(top_flow)/global_route_post.tcl
export SETUP_SLACK_MARGIN = 10

# hold at sign-off came out 4.7 ps under the repair's 6 ps margin in run top-route-4 (+1.3 ps at the
# fast corner), so the top's repairs keep 8 ps, for about 3 ps at sign-off. The tile alone and inside
# the flat engine read the same hold on its own paths (0.0 ps apart, run top-route-4), so the tile
# needs no allowance for the hierarchy
export HOLD_SLACK_MARGIN = 8

# clock tree
export PRE_CTS_TCL = $(top_flow)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(top_flow)/cts.tcl
# the trunk and the upper tree levels are estimated on M6
export MIN_CLK_ROUTING_LAYER = M6

# detailed route
export POST_DETAIL_ROUTE_TCL = $(top_flow)/route_names.tcl

# stream-out with the final tile's layout (after its hold round); the SRAM is an abstract without one
export ADDITIONAL_GDS = $(project)/build/wge_tile/results/asap7/wge_tile/eco_hold/6_final.gds
export GDS_ALLOW_EMPTY = fakeram_.*|DFFHQN[VH][24].*
