top = $(orfs) DESIGN_CONFIG=$(CURDIR)/flow/wge/config.mk WORK_HOME=$(CURDIR)/build/wge
top_results = build/wge/results/asap7/wge/base
tile_views = build/wge/tile
top_tree = $(foreach kind,results logs reports objects,build/wge/$(kind)/asap7/wge/base)
top_config = flow/wge/config.mk flow/common/settings.mk flow/common/wire_rc.tcl flow/common/wire_rc_calibrated.tcl
top_sdc = constraints/wge_flow.sdc constraints/wge.sdc /opt/signoff/sdc.tcl

.PHONY: tile top-views top-synth top-place check-top top-report top top-eco bump-sites

# the routed tile
$(stamps)/tile-route: $(tile_results)/3_3_place_gp.odb $(tile_results)/2_floorplan.sdc flow/common/post_cts.tcl \
  flow/common/pre_cts.tcl flow/common/port_buffers.tcl flow/wge_tile/global_route.tcl $(tile_sdc) \
  $(tile_config) FORCE
	@$(call stamp,$(flow_settings))

$(tile_results)/6_final.odb: $(stamps)/tile-route
	$(call settle,$(tile_tree))
	rm -f $(addprefix $(tile_results)/,3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb 3_place.sdc)
	$(tile) clean_cts clean_route clean_finish
	$(tile) finish

$(tile_results)/6_final.spef $(tile_results)/6_final.gds: $(tile_results)/6_final.odb ;

tile: $(tile_results)/6_final.odb

# a hold-buffer round on the routed tile: the repair after global routing kept a hold margin, and
# detailed routing takes part of it (runs/tile-eco-hold-1.rst). The round reads the flow's
# extraction of the routed tile, which is sign-off's but for the hierarchy divider of its names,
# adds buffers against ECO_HOLD_TARGET at the fast corner with every other cell locked, and routes
# only their nets again; its database is the tile's final one, which its views, the top and sign-off read
tile_final = build/wge_tile/results/asap7/wge_tile/eco_hold

# $(call eco_run,COMMAND,RESULTS,LOGS): a round on a routed database, and once more in a new session
# if its router stopped on pins without an access point (DRT-1231), with those pins listed in
# RESULTS/reroute_pins.txt so that their nets are routed again as well (flow/wge/eco_hold.tcl)
eco_run = $(1) run || { sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(3)/run.log | sort -u \
  > $(2)/reroute_pins.txt && test -s $(2)/reroute_pins.txt && mv $(3)/run.log $(3)/run_1.log && $(1) run; }
ECO_SETUP_MARGIN ?= 3
ECO_SETUP_BUFFER ?= BUFx12f_ASAP7_75t_SL
ECO_HOLD_MARGIN ?= 4
ECO_HOLD_TARGET ?= 8

# a net over its slew limit on the routed tile's extraction at the slow corner gets a strong buffer
# beside its driver ahead of the hold round, as on the top (eco_setup.tcl; with nothing below the
# setup margin and no net over its limit it writes the routed database unchanged). Release 1.2's
# tile, its port buffers beside their pins, routed 12 pins at up to 343.7 ps against 320 ps, most on
# the long wires from the logic to the output buffers of the east and west edges, which the repairs
# had met on their estimates.
tile_setup = build/wge_tile/results/asap7/wge_tile/eco_setup

$(stamps)/tile-eco-setup: $(tile_results)/6_final.odb $(tile_results)/6_final.spef flow/wge/eco_setup.tcl \
  constraints/wge_tile_func.sdc $(tile_sdc) $(tile_config) FORCE
	@$(call stamp,$(flow_settings) ECO_SETUP_MARGIN ECO_SETUP_BUFFER)

$(tile_setup)/6_final.odb: $(stamps)/tile-eco-setup
	rm -rf $(tile_setup) build/wge_tile/logs/asap7/wge_tile/eco_setup build/wge_tile/reports/asap7/wge_tile/eco_setup
	mkdir -p $(tile_setup)
	cp $(tile_results)/6_1_fill.odb $(tile_results)/6_1_fill.sdc $(tile_results)/5_route.sdc $(tile_setup)/
	$(call eco_run,$(tile) FLOW_VARIANT=eco_setup RUN_SCRIPT=$(CURDIR)/flow/wge/eco_setup.tcl \
	  ECO_SDC=$(CURDIR)/constraints/wge_tile_func.sdc ECO_SPEF=$(CURDIR)/$(tile_results)/6_final.spef \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SETUP_BUFFER=$(ECO_SETUP_BUFFER),$(tile_setup),build/wge_tile/logs/asap7/wge_tile/eco_setup)
	$(tile) FLOW_VARIANT=eco_setup do-6_final.sdc do-6_report

$(tile_setup)/6_final.spef: $(tile_setup)/6_final.odb ;

.PHONY: tile-eco-setup
tile-eco-setup: $(tile_setup)/6_final.odb

$(stamps)/tile-eco-hold: $(tile_setup)/6_final.odb $(tile_setup)/6_final.spef flow/wge/eco_hold.tcl \
  constraints/wge_tile_func.sdc $(tile_sdc) $(tile_config) FORCE
	@$(call stamp,$(flow_settings) ECO_SETUP_MARGIN ECO_HOLD_TARGET)

$(tile_final)/6_final.odb: $(stamps)/tile-eco-hold
	rm -rf $(tile_final) build/wge_tile/logs/asap7/wge_tile/eco_hold build/wge_tile/reports/asap7/wge_tile/eco_hold
	mkdir -p $(tile_final)
	cp $(tile_setup)/6_1_fill.odb $(tile_setup)/6_1_fill.sdc $(tile_setup)/5_route.sdc $(tile_final)/
	$(call eco_run,$(tile) FLOW_VARIANT=eco_hold RUN_SCRIPT=$(CURDIR)/flow/wge/eco_hold.tcl \
	  ECO_SDC=$(CURDIR)/constraints/wge_tile_func.sdc ECO_SPEF=$(CURDIR)/$(tile_setup)/6_final.spef \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_TARGET=$(ECO_HOLD_TARGET),$(tile_final),build/wge_tile/logs/asap7/wge_tile/eco_hold)
	$(tile) FLOW_VARIANT=eco_hold do-6_final.sdc do-6_report do-gds

$(tile_final)/6_final.spef $(tile_final)/6_final.gds $(tile_final)/6_final.v: $(tile_final)/6_final.odb ;

.PHONY: tile-eco-hold
tile-eco-hold: $(tile_final)/6_final.odb

# tile views, one corner per session, or the fast view takes the slow clock-to-output; the
# constraints give the clock port no driving cell, which the views would count into every arc.
# They are written from the tile's final database, after its hold round; CI writes them from the
# placed tile (TILE_VIEW_STAGE=3_3_place_gp), which has no parasitics.
TILE_VIEW_STAGE ?= 6_final
tile_view_db = $(if $(filter 6_final,$(TILE_VIEW_STAGE)),$(tile_final),$(tile_results))/$(TILE_VIEW_STAGE).odb
tile_view_spef = $(if $(filter 6_final,$(TILE_VIEW_STAGE)),$(tile_final)/6_final.spef)
tile_view_run = $(tile) WORK_HOME=$(CURDIR)/build/wge/tile-run RUN_SCRIPT=$(CURDIR)/flow/wge/tile_views.tcl \
  TILE_DATABASE=$(CURDIR)/$(tile_view_db) TILE_SPEF=$(if $(tile_view_spef),$(CURDIR)/$(tile_view_spef)) \
  TILE_SDC=$(CURDIR)/constraints/wge_tile_func.sdc TILE_VIEWS=$(CURDIR)/$(tile_views)

$(stamps)/tile-views: $(tile_view_db) $(tile_view_spef) \
  flow/wge/tile_views.tcl constraints/wge_tile_func.sdc $(tile_sdc) $(tile_config) FORCE
	@$(call stamp,FLOW_VERSION)

$(tile_views)/wge_tile.lef $(addprefix $(tile_views)/wge_tile_,slow.lib fast.lib typical.lib) &: $(stamps)/tile-views
	$(tile_view_run) VIEW_CORNER=slow run
	$(tile_view_run) VIEW_CORNER=fast run
	$(tile_view_run) VIEW_CORNER=typical run

top-views: $(tile_views)/wge_tile.lef

# every stage of the top reads the tile's abstract and its slow and fast timing views
tile_view_files = $(tile_views)/wge_tile.lef $(tile_views)/wge_tile_slow.lib $(tile_views)/wge_tile_fast.lib

$(stamps)/top-synth: $(sort $(wildcard rtl/*.sv)) flow/wge/synth_tile_box.tcl $(top_sdc) $(tile_view_files) $(top_config) FORCE
	@$(call stamp,$(flow_settings))

$(top_results)/1_synth.odb: $(stamps)/top-synth
	$(top) clean_synth
	$(top) synth

$(top_results)/1_synth.sdc: $(top_results)/1_synth.odb ;

top-synth: $(top_results)/1_synth.odb

top_place_hooks = $(addprefix flow/wge/,floorplan.tcl scan_swap.tcl macro_place.tcl pdn.tcl pin_place.tcl place.tcl \
  place_post.tcl) flow/common/scan.tcl flow/common/port_buffers.tcl

$(stamps)/top-place: $(top_results)/1_synth.odb $(top_results)/1_synth.sdc $(top_place_hooks) $(tile_view_files) $(top_config) \
  FORCE
	@$(call stamp,$(flow_settings))

$(top_results)/3_3_place_gp.odb: $(stamps)/top-place
	$(call settle,$(top_tree))
	$(top) clean_floorplan clean_place
	$(top) 3_3_place_gp

$(top_results)/2_floorplan.sdc: $(top_results)/3_3_place_gp.odb ;

top-place: top-synth
	$(MAKE) --no-print-directory $(top_results)/3_3_place_gp.odb

check-top: $(top_results)/3_3_place_gp.odb
	python3 scripts/check_floorplan.py wge $<

# timing at the slow corner, global route, nets over the SRAMs and layout pictures of the placed top
top-report: $(top_results)/3_3_place_gp.odb
	QT_QPA_PLATFORM=offscreen $(top) RUN_SCRIPT=$(CURDIR)/flow/wge/report_place.tcl OR_ARGS=-gui \
	  TOP_PLACED=$(CURDIR)/$< TOP_SDC=$(CURDIR)/constraints/wge_func.sdc \
	  TOP_REPORTS=$(CURDIR)/build/wge/reports/asap7/wge/base/placed run

# the routed top, on the routed tile's views and with its layout
top_route_hooks = $(addprefix flow/wge/,clock_trunk.tcl cts.tcl trunk_parasitics.tcl locked_cells.tcl global_route.tcl \
  global_route_post.tcl route_names.tcl) flow/common/port_buffers.tcl

$(stamps)/top-route: $(top_results)/3_3_place_gp.odb $(top_results)/2_floorplan.sdc $(top_route_hooks) $(top_sdc) \
  $(tile_view_files) $(tile_final)/6_final.gds $(top_config) FORCE
	@$(call stamp,$(flow_settings))

$(top_results)/6_final.odb: $(stamps)/top-route
	$(call settle,$(top_tree))
	rm -f $(addprefix $(top_results)/,3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb 3_place.sdc)
	$(top) clean_cts clean_route clean_finish
	$(top) finish

top_route_files = $(addprefix $(top_results)/,6_1_fill.odb 6_1_fill.sdc 5_route.sdc 6_final.spef)
$(top_route_files): $(top_results)/6_final.odb ;

top: $(top_results)/6_final.odb

# threshold swaps on the routed top for the last setup and hold misses, with the routing unchanged
eco_results = build/wge/results/asap7/wge/eco

$(stamps)/top-eco: $(top_route_files) flow/wge/eco_vt.tcl constraints/wge_func.sdc constraints/wge.sdc /opt/signoff/sdc.tcl \
  $(tile_view_files) $(tile_final)/6_final.gds $(top_config) FORCE
	@$(call stamp,$(flow_settings) ECO_SETUP_MARGIN ECO_HOLD_MARGIN)

$(eco_results)/6_final.odb: $(stamps)/top-eco
	mkdir -p $(eco_results)
	cp $(top_results)/6_1_fill.odb $(top_results)/6_1_fill.sdc $(top_results)/5_route.sdc $(eco_results)/
	$(top) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/wge/eco_vt.tcl ECO_SDC=$(CURDIR)/constraints/wge_func.sdc \
	  ECO_SPEF=$(CURDIR)/$(top_results)/6_final.spef ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) run
	$(top) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

$(eco_results)/6_final.spef: $(eco_results)/6_final.odb ;

top-eco: $(eco_results)/6_final.odb

# setup repair on the ECO's routed top, for an endpoint that the threshold swaps leave below the setup
# margin: a strong buffer beside the driver of the longest wire on its worst path, placed with every
# other cell locked, and only the changed nets routed again (eco_setup.tcl). With nothing below the
# margin it writes the ECO's database unchanged.
setup_results = build/wge/results/asap7/wge/eco_setup

$(stamps)/top-eco-setup: $(eco_results)/6_final.odb $(eco_results)/6_final.spef flow/wge/eco_setup.tcl \
  constraints/wge_func.sdc constraints/wge.sdc /opt/signoff/sdc.tcl $(tile_view_files) $(tile_final)/6_final.gds \
  $(top_config) FORCE
	@$(call stamp,$(flow_settings) ECO_SETUP_MARGIN ECO_SETUP_BUFFER)

$(setup_results)/6_final.odb: $(stamps)/top-eco-setup
	rm -rf $(setup_results) build/wge/logs/asap7/wge/eco_setup build/wge/reports/asap7/wge/eco_setup
	mkdir -p $(setup_results)
	cp $(eco_results)/6_1_fill.odb $(eco_results)/6_1_fill.sdc $(eco_results)/5_route.sdc $(setup_results)/
	$(call eco_run,$(top) FLOW_VARIANT=eco_setup RUN_SCRIPT=$(CURDIR)/flow/wge/eco_setup.tcl ECO_SDC=$(CURDIR)/constraints/wge_func.sdc \
	  ECO_SPEF=$(CURDIR)/$(eco_results)/6_final.spef ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_SETUP_BUFFER=$(ECO_SETUP_BUFFER),$(setup_results),build/wge/logs/asap7/wge/eco_setup)
	$(top) FLOW_VARIANT=eco_setup do-6_final.sdc do-6_report

$(setup_results)/6_final.spef: $(setup_results)/6_final.odb ;

.PHONY: top-eco-setup
top-eco-setup: $(setup_results)/6_final.odb

# two hold-buffer rounds on the top after its setup repair, as on the tile: the first from the setup
# repair's database, the second from the first's routed result, since detailed routing around the first's buffers
# moves wires that it did not touch (runs/top-eco-hold-2.rst). Each reads the flow's extraction of
# the database that it starts from, which is sign-off's but for the hierarchy divider. The second
# round's database and GDS are the top's sign-off data.
top_hold1 = build/wge/results/asap7/wge/eco_hold
top_final = build/wge/results/asap7/wge/eco_hold2
top_hold_inputs = flow/wge/eco_hold.tcl constraints/wge_func.sdc constraints/wge.sdc /opt/signoff/sdc.tcl \
  $(tile_view_files) $(tile_final)/6_final.gds $(top_config)

# $(call top_hold_round,FROM,VARIANT,SCRIPT)
top_hold_round = rm -rf build/wge/results/asap7/wge/$(2) build/wge/logs/asap7/wge/$(2) build/wge/reports/asap7/wge/$(2) && \
  mkdir -p build/wge/results/asap7/wge/$(2) && \
  cp $(1)/6_1_fill.odb $(1)/6_1_fill.sdc $(1)/5_route.sdc build/wge/results/asap7/wge/$(2)/ && \
  $(call eco_run,$(top) FLOW_VARIANT=$(2) RUN_SCRIPT=$(CURDIR)/flow/wge/$(3) ECO_SDC=$(CURDIR)/constraints/wge_func.sdc \
    ECO_SPEF=$(CURDIR)/$(1)/6_final.spef ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) \
    ECO_HOLD_DIR=$(CURDIR)/flow/wge ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) ECO_HOLD_BUFFER_SETUP=$(ECO_HOLD_BUFFER_SETUP),build/wge/results/asap7/wge/$(2),build/wge/logs/asap7/wge/$(2)) \
  && $(top) FLOW_VARIANT=$(2) do-6_final.sdc do-6_report do-gds

# the last round first puts a buffer ahead of each endpoint below the target on the extraction
# (eco_hold_mend.tcl): the cell, and the setup slack above the margin that it needs at the endpoint (ps)
ECO_HOLD_BUFFER ?= BUFx2_ASAP7_75t_L
ECO_HOLD_BUFFER_SETUP ?= 20

$(stamps)/top-eco-hold1: $(setup_results)/6_final.odb $(setup_results)/6_final.spef $(top_hold_inputs) \
  flow/wge/eco_hold_leaves.tcl flow/wge/leaf_buffers.tcl FORCE
	@$(call stamp,$(flow_settings) ECO_SETUP_MARGIN ECO_HOLD_TARGET)

$(top_hold1)/6_final.odb: $(stamps)/top-eco-hold1
	$(call top_hold_round,$(setup_results),eco_hold,eco_hold_leaves.tcl)

$(top_hold1)/6_final.spef: $(top_hold1)/6_final.odb ;

$(stamps)/top-eco-hold2: $(top_hold1)/6_final.odb $(top_hold1)/6_final.spef $(top_hold_inputs) flow/wge/eco_hold_mend.tcl FORCE
	@$(call stamp,$(flow_settings) ECO_SETUP_MARGIN ECO_HOLD_TARGET ECO_HOLD_BUFFER ECO_HOLD_BUFFER_SETUP)

$(top_final)/6_final.odb: $(stamps)/top-eco-hold2
	$(call top_hold_round,$(top_hold1),eco_hold2,eco_hold_mend.tcl)

$(top_final)/6_final.gds $(top_final)/6_final.v $(top_final)/6_final.spef: $(top_final)/6_final.odb ;

.PHONY: top-eco-hold
top-eco-hold: $(top_final)/6_final.odb

# the top's bump sites, for the [power] table of signoff/wge.toml
bump-sites: $(top_results)/3_3_place_gp.odb
	TOP_DATABASE=$(top_results)/2_floorplan.odb BUMP_FILE=build/wge/bump_sites.toml \
	  openroad -no_init -exit scripts/bump_sites.tcl > build/wge/bump_sites.log
	cat build/wge/bump_sites.toml

# every level to GDS, the sign-off command on each, and the project's own sign-off scripts
.PHONY: signoff
SIGNOFF_FLAGS ?=
signoff: top-eco-hold
	signoff run signoff/wge_tile.toml --out build/signoff/wge_tile -j $(THREADS) $(SIGNOFF_FLAGS)
	signoff run signoff/wge.toml --out build/signoff/wge -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory handoff
	python3 scripts/check_scan_chains.py wge_tile $(tile_final)/6_final.odb
	$(MAKE) --no-print-directory scan-shift reset-x cell-mix clock-tree flat-timing port-buffers clock-rules

# every clock net of the top kept its non-default rule through global routing (no GRT-0273)
.PHONY: clock-rules
clock-rules:
	python3 scripts/check_clock_rules.py build/wge/logs/asap7/wge/base/5_1_grt.log

# every signal port of both final layouts a short stub, its long wire driven by a buffer beside the
# pin (the rule of flow/common/port_buffers.tcl)
.PHONY: port-buffers
port-buffers:
	python3 scripts/check_port_buffers.py $(tile_final)/6_final.def --skip clk
	python3 scripts/check_port_buffers.py $(top_final)/6_final.def --skip clk ctrl_clk

# port paths in the functional mode, as the repair after global routing reads them (global routes of
# 5_1_grt.odb) and as sign-off does (the top's final database with sign-off's extraction)
.PHONY: port-paths
port_path_run = $(top) RUN_SCRIPT=$(CURDIR)/flow/wge/port_paths.tcl PORT_SDC=$(CURDIR)/constraints/wge_func.sdc
PORT_LIMIT ?= 5
# the routed reading: the top's final database by default; the routed database before the ECO, with a
# sign-off extraction of it in TOP_PARASITICS, separates the global-route estimate from the ECO
PORT_ROUTED_DB ?= $(top_final)/6_final.odb
port-paths:
	mkdir -p build/sta
	$(port_path_run) PORT_DB=$(CURDIR)/$(top_results)/5_1_grt.odb PORT_SPEF= PORT_OUT=$(CURDIR)/build/sta/port_paths_grt.txt run \
	  > build/sta/port_paths_grt.log 2>&1
	$(port_path_run) PORT_DB=$(CURDIR)/$(PORT_ROUTED_DB) \
	  PORT_SPEF="slow $(CURDIR)/$(TOP_PARASITICS)/SS.spef fast $(CURDIR)/$(TOP_PARASITICS)/FF.spef" \
	  PORT_OUT=$(CURDIR)/build/sta/port_paths_routed.txt run > build/sta/port_paths_routed.log 2>&1
	python3 scripts/compare_port_paths.py build/sta/port_paths_grt.txt build/sta/port_paths_routed.txt $(PORT_LIMIT)

# the global-route estimate that the repair after global routing reads, written as SPEF, against
# sign-off's extraction of a routed database net by net, with the extraction's values per layer
# fitted from the routed DEF (runs/port-paths-2.rst). RC_EXTRACTION and RC_DEF must be of the same
# netlist as RC_DB: by default the routed database before the ECO with the flow's extraction of it,
# which is sign-off's but for the hierarchy divider. ROUTE_LAYER_PARASITICS_FILE=... gives other layer values.
.PHONY: rc-compare
RC_DB ?= $(top_results)/5_1_grt.odb
RC_EXTRACTION ?= $(top_results)/6_final.spef
RC_DEF ?= $(top_results)/6_final.def
RC_OUT ?= build/sta/rc
rc-compare:
	mkdir -p $(RC_OUT)
	$(top) RUN_SCRIPT=$(CURDIR)/flow/wge/grt_spef.tcl RC_DB=$(abspath $(RC_DB)) RC_SPEF=$(abspath $(RC_OUT))/grt.spef run \
	  > $(RC_OUT)/grt_spef.log 2>&1 || { tail -5 $(RC_OUT)/grt_spef.log; exit 1; }
	python3 scripts/rc_compare.py $(RC_OUT)/grt_slow.spef $(RC_EXTRACTION) $(RC_DEF) $(RC_OUT)/rc
