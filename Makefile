THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# the platform overwrites DONT_USE_CELLS, so it goes on the command line. DFFHQx4 has no scan twin,
# and RVT is loaded only for the clock gate wrapper and the constraints' port driver.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)"

tile = $(orfs) DESIGN_CONFIG=$(CURDIR)/flow/wge_tile/config.mk WORK_HOME=$(CURDIR)/build/wge_tile
tile_results = build/wge_tile/results/asap7/wge_tile/base

# stage stamps
# each stage of the flow depends on a stamp that holds the checksums of the files and settings it
# reads, rewritten only when one of them changes, so a new checkout in front of a kept build redoes nothing
stamps = build/stamps
FLOW_VERSION = $(shell openroad -version) $(shell yosys -V) $(shell find $(FLOW_HOME)/Makefile $(FLOW_HOME)/scripts \
  $(FLOW_HOME)/util $(FLOW_HOME)/platforms/asap7/*.* -type f | sort | xargs cat | sha256sum | cut -c1-16)
flow_settings = DONT_USE_CELLS FLOW_VERSION
stamp = python3 scripts/stamp.py $@ $(filter-out FORCE,$^) $(foreach name,$(1),--setting '$(name)=$($(name))') \
  $(if $(STAMP_ADOPT),--adopt)

.PHONY: FORCE
FORCE:

# the flow judges its own steps by date, so every file of the level gets one date and the flow redoes
# only the steps whose results are removed
settle = mkdir -p $(1) && find $(1) -type f -exec touch -d @$$(date +%s.%N) {} +

# the tile's build tree and inputs
tile_tree = $(foreach kind,results logs reports objects,build/wge_tile/$(kind)/asap7/wge_tile/base)
tile_config = flow/wge_tile/config.mk flow/common/settings.mk flow/common/wire_rc.tcl flow/common/wire_rc_calibrated.tcl
tile_sdc = constraints/wge_tile.sdc /opt/signoff/sdc.tcl
tile_rtl := $(patsubst %,rtl/%.sv,$(shell sed -n 's/^tile_modules = //p' flow/wge_tile/config.mk))
$(if $(tile_rtl),,$(error no tile_modules in flow/wge_tile/config.mk))

.PHONY: tile-synth tile-floorplan tile-place tile-trial tile-timing check-tile

# tile synthesis
$(stamps)/tile-synth: $(tile_rtl) $(tile_sdc) $(tile_config) FORCE
	@$(call stamp,$(flow_settings))

$(tile_results)/1_synth.odb: $(stamps)/tile-synth
	$(tile) clean_synth
	$(tile) synth

$(tile_results)/1_synth.sdc: $(tile_results)/1_synth.odb ;

tile-synth: $(tile_results)/1_synth.odb

# tile floorplan
$(stamps)/tile-floorplan: $(tile_results)/1_synth.odb $(tile_results)/1_synth.sdc \
  $(addprefix flow/wge_tile/,floorplan.tcl pdn.tcl pins.tcl) flow/common/scan.tcl $(tile_config) FORCE
	@$(call stamp,$(flow_settings))

$(tile_results)/2_floorplan.odb: $(stamps)/tile-floorplan
	$(call settle,$(tile_tree))
	$(tile) clean_floorplan
	$(tile) floorplan

$(tile_results)/2_floorplan.sdc: $(tile_results)/2_floorplan.odb ;

tile-floorplan: $(tile_results)/2_floorplan.odb

# tile global placement
$(stamps)/tile-place: $(tile_results)/2_floorplan.odb $(tile_results)/2_floorplan.sdc flow/wge_tile/scan_chains.tcl \
  flow/wge_tile/place_post.tcl flow/common/port_buffers.tcl flow/common/scan.tcl flow/common/placed_checks.tcl \
  $(tile_config) FORCE
	@$(call stamp,$(flow_settings))

$(tile_results)/3_3_place_gp.odb: $(stamps)/tile-place
	$(call settle,$(tile_tree))
	$(tile) clean_place
	$(tile) 3_3_place_gp

tile-place: $(tile_results)/3_3_place_gp.odb

tile-trial:
	$(tile) FLOW_VARIANT=lanes3 VERILOG_TOP_PARAMS="LANES 3" synth
	$(tile) synth

tile-timing: tile-place
	openroad -no_init -threads $(THREADS) -exit scripts/report_tile_timing.tcl
	openroad -no_init -threads $(THREADS) -exit scripts/report_tile_congestion.tcl

check-tile: tile-place
	python3 scripts/check_floorplan.py wge_tile $(tile_results)/3_3_place_gp.odb
	python3 scripts/check_tile_edges.py $(tile_results)/3_3_place_gp.odb
	python3 scripts/check_scan_chains.py wge_tile $(tile_results)/3_3_place_gp.odb

# model, cases and bench
.PHONY: cases cases-check test function early pictures route-pictures

cases:
	python3 model/make_cases.py

cases-check:
	python3 model/make_cases.py --check

test:
	python3 -m pytest -q tests

function:
	signoff run signoff/wge.toml --only lock,design,bench,coverage,mutants --out build/signoff/wge-function -j $(THREADS)

early: tile-place top-synth
	signoff run signoff/wge_tile.toml --early $(tile_results)/3_3_place_gp.odb --out build/signoff/wge_tile-early -j $(THREADS)
	signoff run signoff/wge.toml --early build/wge/results/asap7/wge/base/1_2_yosys.v --out build/signoff/wge-early -j $(THREADS)

# layout pictures for the README and the run records, from make top-report; reduced with ImageMagick
placed = build/wge/reports/asap7/wge/base/placed

PICTURE_RUN ?= top-place-2

pictures:
	cp $(placed)/top_place.png doc/images/wge_placed.png
	convert $(placed)/top_region.png -resize 1000x -colors 64 runs/images/$(PICTURE_RUN)_region.png

# routed layout pictures from the flow's final reports, for the run records
TILE_ROUTE_RUN ?= tile-route-3
TOP_ROUTE_RUN ?= top-route-2
TOP_ROUTE_VARIANT ?= eco_hold2
TILE_ROUTE_VARIANT ?= eco_hold
tile_reports = build/wge_tile/reports/asap7/wge_tile/$(TILE_ROUTE_VARIANT)
top_reports = build/wge/reports/asap7/wge/$(TOP_ROUTE_VARIANT)

route-pictures:
	convert $(tile_reports)/final_routing.webp.png -resize 600x -colors 64 runs/images/$(TILE_ROUTE_RUN)_routing.png
	convert $(top_reports)/final_routing.webp.png -resize 1600x -colors 64 runs/images/$(TOP_ROUTE_RUN)_routing.png
	convert $(top_reports)/final_routing.webp.png -gravity west -crop 22%x100%+0+0 +repage -resize 900x -colors 64 \
	  runs/images/$(TOP_ROUTE_RUN)_region.png

# pin table of the integration notes, from the routed top or, with PIN_SOURCE=build/handoff/wge/wge.lef, its abstract
PIN_SOURCE ?= $(TOP_ODB)

.PHONY: pin-table
pin-table:
	python3 scripts/pin_table.py $(PIN_SOURCE) --out doc/generated/wge_pins.rst

-include flow/wge/wge.mk
-include flow/wge/handoff.mk
include tb/sim.mk
include formal/formal.mk
include scripts/sta.mk
