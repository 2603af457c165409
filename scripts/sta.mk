STA_DIR ?= build/sta

# flat timing and the clock tree, from the hand-off netlists of both levels (the routed databases'
# exports) with the parasitics of their sign-off runs; a sign-off run keeps no netlist in its folder
TOP_SIGNOFF ?= build/signoff/wge
TILE_SIGNOFF ?= build/signoff/wge_tile
TOP_NETLIST ?= build/handoff/wge/wge.v
TILE_NETLIST ?= build/handoff/wge_tile/wge_tile.v
TOP_PARASITICS ?= $(TOP_SIGNOFF)/parasitics
TILE_PARASITICS ?= $(TILE_SIGNOFF)/parasitics
FLAT_PARASITICS ?= spef
FLAT_RUNS ?= func-slow func-fast shift-slow shift-fast
FLAT_CHECK ?= 1
CLOCK_CHECK ?= 1

# one corner's Liberty as the tile's flow reads it, and the SRAM's only view
sta_libraries = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/wge_tile/config.mk WORK_HOME=$(CURDIR)/$(STA_DIR)/flow print-$(1)_LIB_FILES \
  | sed 's/^[A-Z_]*: //') $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# sign-off names its parasitics by process corner
spef_name = $(if $(filter fast,$(1)),FF,SS)

flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) \
  FLAT_LIBS="$(call sta_libraries,$(if $(filter fast,$(2)),FAST,SLOW))" \
  TOP_NETLIST=$(TOP_NETLIST) TILE_NETLIST=$(TILE_NETLIST) \
  TOP_SPEF=$(TOP_PARASITICS)/$(call spef_name,$(2)).spef TILE_SPEF=$(TILE_PARASITICS)/$(call spef_name,$(2)).spef \
  FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_OUT=$(STA_DIR)
flat_sta = sta -no_init -no_splash -threads $(THREADS) -exit

.PHONY: flat-timing clock-tree cell-mix

flat-timing:
	@mkdir -p $(STA_DIR)/flat
	@rm -f $(STA_DIR)/flat_timing.txt
	@status=0; \
	$(foreach run,$(FLAT_RUNS),echo "flat timing $(run)"; \
	  $(call flat_session,$(firstword $(subst -, ,$(run))),$(lastword $(subst -, ,$(run)))) \
	  FLAT_CHECK=$(FLAT_CHECK) $(flat_sta) scripts/flat_timing.tcl > $(STA_DIR)/flat/$(run).log 2>&1 \
	  || { status=1; grep -h "^Error" $(STA_DIR)/flat/$(run).log; };) \
	if [ -f $(STA_DIR)/flat_timing.txt ]; then cat $(STA_DIR)/flat_timing.txt; fi; \
	exit $$status

clock-tree:
	@mkdir -p $(STA_DIR)
	@rm -f $(STA_DIR)/clock_tree.txt
	@$(call flat_session,func,slow) CLOCK_CHECK=$(CLOCK_CHECK) $(flat_sta) scripts/clock_tree.tcl \
	  > $(STA_DIR)/clock_tree.log 2>&1; status=$$?; \
	if [ -f $(STA_DIR)/clock_tree.txt ]; then cat $(STA_DIR)/clock_tree.txt; else grep -h "^Error" $(STA_DIR)/clock_tree.log; fi; \
	exit $$status

# cell mix of a routed level, or of both
LEVEL ?= both
TILE_ODB ?= build/wge_tile/results/asap7/wge_tile/eco_hold/6_final.odb
TOP_ODB ?= build/wge/results/asap7/wge/eco_hold2/6_final.odb
REGION_WIDTH ?= $(shell sed -n 's/^export REGION_WIDTH *= *//p' flow/wge/config.mk)
CELL_MIX_CHECK ?= 1

cell-mix:
	@mkdir -p $(STA_DIR)
	@status=0; \
	$(foreach level,$(if $(filter both,$(LEVEL)),wge_tile wge,$(LEVEL)), \
	  rm -f $(STA_DIR)/cell_mix_$(level).txt; \
	  CELL_MIX_LEVEL=$(level) CELL_MIX_ODB=$(if $(filter wge,$(level)),$(TOP_ODB),$(TILE_ODB)) \
	  REGION_WIDTH=$(REGION_WIDTH) CELL_MIX_CHECK=$(CELL_MIX_CHECK) CELL_MIX_OUT=$(STA_DIR) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/cell_mix.tcl > $(STA_DIR)/cell_mix_$(level).log 2>&1 \
	  || status=1; \
	  if [ -f $(STA_DIR)/cell_mix_$(level).txt ]; then cat $(STA_DIR)/cell_mix_$(level).txt; \
	  else grep -h "^Error" $(STA_DIR)/cell_mix_$(level).log; fi; echo;) \
	exit $$status

# widths of the routed clock wires on M6 and M7 against the layers' width tables
WIRE_WIDTH_ODB ?= $(TOP_ODB)

.PHONY: wire-widths
wire-widths:
	@mkdir -p $(STA_DIR)
	@WIRE_WIDTH_ODB=$(WIRE_WIDTH_ODB) openroad -python -no_splash scripts/wire_widths.py > $(STA_DIR)/wire_widths.txt 2>&1; \
	status=$$?; grep -v "^\[\|Traceback\|^  \|SystemExit" $(STA_DIR)/wire_widths.txt | head -30; exit $$status

# hold of the tile's own paths inside the flat engine against the tile alone, at the fast corner
.PHONY: hold-offset
hold-offset:
	@mkdir -p $(STA_DIR)
	@$(call flat_session,func,fast) HOLD_OFFSET_SIDE=alone $(flat_sta) scripts/hold_offset.tcl > $(STA_DIR)/hold_offset_alone.log 2>&1 \
	  || { grep -h "^Error" $(STA_DIR)/hold_offset_alone.log; exit 1; }
	@$(call flat_session,func,fast) HOLD_OFFSET_SIDE=flat $(flat_sta) scripts/hold_offset.tcl > $(STA_DIR)/hold_offset.log 2>&1 \
	  || { grep -h "^Error" $(STA_DIR)/hold_offset.log; exit 1; }
	@cat $(STA_DIR)/hold_offset.txt

# hold buffers of the routed top by path class, and what sign-off's own constraints need of them
# each hold repair of the top with the database that first holds its buffers and its log; the last
# stage, whose database is the one analysed, takes every buffer that the others do not hold
top_variants = build/wge/results/asap7/wge
top_logs = build/wge/logs/asap7/wge
HOLD_STAGES ?= cts $(top_variants)/base/4_1_cts.odb $(top_logs)/base/4_1_cts.log \
  grt $(top_variants)/base/5_1_grt.odb $(top_logs)/base/5_1_grt.log \
  round1 $(top_variants)/eco_hold/6_final.odb $(top_logs)/eco_hold/run.log \
  round2 - $(top_logs)/eco_hold2/run.log
HOLD_SPEF ?= $(TOP_PARASITICS)/FF.spef
HOLD_LIBERTY_COPIES ?= $(TOP_SIGNOFF)/liberty
HOLD_PATTERN ?=
# the margin of the level analysed, as the flow reads it from the top's settings
HOLD_MARGIN ?= $(shell MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/wge/config.mk WORK_HOME=$(CURDIR)/$(STA_DIR)/flow print-HOLD_SLACK_MARGIN \
  | sed 's/^[A-Z_]*: //')
hold_out = $(STA_DIR)/hold_buffers
top_fast_libraries = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/wge/config.mk WORK_HOME=$(CURDIR)/$(STA_DIR)/flow print-FAST_LIB_FILES \
  | sed 's/^[A-Z_]*: //')
hold_session = TOP_ODB=$(TOP_ODB) HOLD_STAGES="$(strip $(HOLD_STAGES))" \
  HOLD_SPEF=$(HOLD_SPEF) HOLD_LIBS="$(top_fast_libraries)" HOLD_LIBERTY_COPIES=$(HOLD_LIBERTY_COPIES) \
  HOLD_PATTERN='$(HOLD_PATTERN)' HOLD_OUT=$(hold_out)
hold_sta = openroad -no_init -no_splash -threads 1 -exit scripts/hold_buffers.tcl

.PHONY: hold-buffers

# the flow's mode finds a path through every chain and takes most of the time, so the two sign-off
# modes run beside it, one thread each
hold-buffers:
	@mkdir -p $(hold_out)
	@rm -f $(STA_DIR)/hold_buffers.txt $(hold_out)/*.tsv $(hold_out)/database.txt
	@echo "hold buffers: flow, func and shift modes"; \
	HOLD_MODE=flow $(hold_session) $(hold_sta) > $(hold_out)/flow.log 2>&1 & flow=$$!; \
	status=0; \
	for mode in func shift; do \
	  HOLD_MODE=$$mode $(hold_session) $(hold_sta) > $(hold_out)/$$mode.log 2>&1 \
	    || { status=1; grep -h "^Error" $(hold_out)/$$mode.log; }; \
	done; \
	wait $$flow || { status=1; grep -h "^Error" $(hold_out)/flow.log; }; \
	if [ $$status = 0 ]; then \
	  HOLD_OUT=$(hold_out) HOLD_MARGIN=$(HOLD_MARGIN) TOP_ODB=$(TOP_ODB) tclsh scripts/hold_buffers_report.tcl \
	    2> $(hold_out)/report.log || { status=1; head -n 1 $(hold_out)/report.log; }; \
	fi; \
	exit $$status
