# hand-off views of both levels: GDS, abstract, Liberty by corner, netlist, parasitics by extraction corner and
# constraints by sign-off mode. They are written to a staging folder, which takes the place of build/handoff only
# once every check has passed.
handoff_dir = build/handoff
handoff_stage = build/handoff.partial
handoff_work = $(handoff_stage)/work
tile_handoff = $(handoff_stage)/wge_tile
top_handoff = $(handoff_stage)/wge
handoff_modes = func shift
PYTHON_EXE ?= python3

# the platform's extraction rules hold one model and OpenRCX refuses a second corner (RCX-0222), so both
# corners' parasitics are sign-off's one extraction, which it writes under each corner's name
tile_parasitics = build/signoff/wge_tile/parasitics
top_parasitics = build/signoff/wge/parasitics

# cell libraries of one corner as the flow reads them; the top adds the tile's view and the SRAM's only one
handoff_libraries = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/wge_tile/config.mk WORK_HOME=$(CURDIR)/build/wge/handoff-run print-$(1)_LIB_FILES \
  | sed 's/^[A-Z_]*: //')
tile_libraries = $(call handoff_libraries,$(1))
top_libraries = $(call handoff_libraries,$(1)) $(CURDIR)/$(tile_handoff)/wge_tile_$(2).lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# constraints of each sign-off mode, written from the routed database; $(call handoff_sdc,LEVEL,DATABASE,LIBRARIES)
handoff_sdc = for mode in $(handoff_modes); do \
  echo "writing $(1)_$$mode.sdc from $(2)"; \
  HANDOFF_SLOW_LIBS="$(call $(3),SLOW,slow)" HANDOFF_FAST_LIBS="$(call $(3),FAST,fast)" HANDOFF_DATABASE=$(2) \
  HANDOFF_SPEF_SS=$(handoff_stage)/$(1)/$(1)_SS.spef HANDOFF_SPEF_FF=$(handoff_stage)/$(1)/$(1)_FF.spef \
  HANDOFF_MODE_SDC=constraints/$(1)_$$mode.sdc HANDOFF_WRITTEN=$(handoff_work)/$(1)_$$mode.written.sdc \
  HANDOFF_SDC=$(handoff_stage)/$(1)/$(1)_$$mode.sdc \
  openroad -no_init -no_splash -threads $(THREADS) -exit flow/wge/handoff_sdc.tcl > $(handoff_work)/$(1)_$$mode.write.log 2>&1 \
  || { grep -h "ERROR\|^Error" $(handoff_work)/$(1)_$$mode.write.log; exit 1; }; \
  done

# each of them read in a fresh session against the hand-off netlist, Liberty and parasitics; sets status
handoff_check_sdc = for mode in $(handoff_modes); do \
  CHECK_SDC=$(handoff_stage)/$(1)/$(1)_$$mode.sdc CHECK_WRITTEN=$(handoff_work)/$(1)_$$mode.written.sdc \
  CHECK_TOP=$(1) CHECK_NETLIST=$(handoff_stage)/$(1)/$(1).v CHECK_CORNERS="slow fast" \
  CHECK_SLOW_LIBS="$(call $(2),SLOW,slow)" CHECK_FAST_LIBS="$(call $(2),FAST,fast)" \
  CHECK_SLOW_SPEF=$(handoff_stage)/$(1)/$(1)_SS.spef CHECK_FAST_SPEF=$(handoff_stage)/$(1)/$(1)_FF.spef \
  sta -no_init -no_splash -threads $(THREADS) -exit scripts/check_handoff_sdc.tcl > $(handoff_work)/$(1)_$$mode.check.log 2>&1 \
  || status=1; cat $(handoff_work)/$(1)_$$mode.check.log; \
  done

top_view_run = $(top) RUN_SCRIPT=$(CURDIR)/flow/wge/top_views.tcl TOP_DATABASE=$(CURDIR)/$(top_final)/6_final.odb \
  TOP_SDC=$(CURDIR)/constraints/wge_func.sdc TOP_VIEWS=$(CURDIR)/$(top_handoff)

.PHONY: handoff

handoff: $(top_final)/6_final.odb $(tile_views)/wge_tile.lef
	$(if $(filter-out 6_final,$(TILE_VIEW_STAGE)),$(error the hand-off takes the views of the routed tile, not $(TILE_VIEW_STAGE)))
	rm -rf $(handoff_dir) $(handoff_stage)
	mkdir -p $(handoff_work) $(tile_handoff) $(top_handoff)
# tile edges, placed and routed, before any view is written
	python3 scripts/check_tile_edges.py $(tile_results)/3_3_place_gp.odb
	python3 scripts/check_tile_edges.py $(tile_final)/6_final.odb
# tile
	cp $(tile_final)/6_final.gds $(tile_handoff)/wge_tile.gds
	cp $(tile_final)/6_final.v $(tile_handoff)/wge_tile.v
	cp $(tile_views)/wge_tile.lef $(tile_views)/wge_tile_slow.lib $(tile_views)/wge_tile_fast.lib \
	  $(tile_views)/wge_tile_typical.lib $(tile_handoff)/
	cp $(tile_parasitics)/SS.spef $(tile_handoff)/wge_tile_SS.spef
	cp $(tile_parasitics)/FF.spef $(tile_handoff)/wge_tile_FF.spef
	@$(call handoff_sdc,wge_tile,$(tile_final)/6_final.odb,tile_libraries)
# top
	cp $(top_final)/6_final.gds $(top_handoff)/wge.gds
	cp $(top_final)/6_final.v $(top_handoff)/wge.v
	cp $(top_parasitics)/SS.spef $(top_handoff)/wge_SS.spef
	cp $(top_parasitics)/FF.spef $(top_handoff)/wge_FF.spef
	$(top_view_run) TOP_SPEF=$(CURDIR)/$(top_handoff)/wge_SS.spef VIEW_CORNER=slow run > $(handoff_work)/wge_slow.log 2>&1 \
	  || { tail -20 $(handoff_work)/wge_slow.log; exit 1; }
	$(top_view_run) TOP_SPEF=$(CURDIR)/$(top_handoff)/wge_FF.spef VIEW_CORNER=fast run > $(handoff_work)/wge_fast.log 2>&1 \
	  || { tail -20 $(handoff_work)/wge_fast.log; exit 1; }
	@$(call handoff_sdc,wge,$(top_final)/6_final.odb,top_libraries)
# checks of the written views; all of them run, and any failure keeps the views out of build/handoff
	@status=0; \
	$(PYTHON_EXE) scripts/check_handoff_gds.py $(top_handoff)/wge.gds $(tile_handoff)/wge_tile.gds \
	  --tile-report build/signoff/wge_tile/report.json --out $(top_handoff)/gds_cells.txt || status=1; \
	$(call handoff_check_sdc,wge_tile,tile_libraries); \
	$(call handoff_check_sdc,wge,top_libraries); \
	if [ $$status -ne 0 ]; then echo "a check failed: the views stay in $(handoff_stage)"; fi; \
	exit $$status
	mv $(handoff_stage) $(handoff_dir)
