SIM_BUILD ?= build/sims
SIM_THREADS ?= 2
SCAN_TOP_NETLIST ?= build/wge/results/asap7/wge/eco_hold2/6_final.v
SCAN_TILE_NETLIST ?= build/wge_tile/results/asap7/wge_tile/eco_hold/6_final.v
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: scan-shift scan-shift-placed scan-shift-broken reset-x reset-x-broken

# scan shift on the gate-level netlists in Verilator
scan_shift = python3 scripts/scan_shift.py --top $(SCAN_TOP_NETLIST) --tile $(SCAN_TILE_NETLIST) --threads $(SIM_THREADS)

scan-shift:
	$(scan_shift) --out $(SIM_BUILD)/scan

# the placed levels already hold their stitched chains, so their netlists serve until the final ones exist
SCAN_TOP_DB ?= build/wge/results/asap7/wge/base/3_3_place_gp.odb
SCAN_TILE_DB ?= build/wge_tile/results/asap7/wge_tile/base/3_3_place_gp.odb
placed_netlists = $(SIM_BUILD)/placed/wge.v $(SIM_BUILD)/placed/wge_tile.v

$(SIM_BUILD)/placed/wge.v: $(SCAN_TOP_DB)
$(SIM_BUILD)/placed/wge_tile.v: $(SCAN_TILE_DB)
$(placed_netlists):
	mkdir -p $(@D)
	rm -f $@
	echo 'read_db $<; write_verilog $@' | openroad -no_init -no_splash -threads $(SIM_THREADS) -exit
	test -s $@

scan-shift-placed: SCAN_TOP_NETLIST = $(SIM_BUILD)/placed/wge.v
scan-shift-placed: SCAN_TILE_NETLIST = $(SIM_BUILD)/placed/wge_tile.v
scan-shift-placed: $(placed_netlists)
	$(scan_shift) --out $(SIM_BUILD)/scan-placed

# one scan input in the middle of a tile segment tied low; this passes only when the bench reports the chain fault
scan-shift-broken:
	$(scan_shift) --out $(SIM_BUILD)/scan-broken --break-link tie --expect-fail

# four-state reset simulation of the RTL in Icarus
reset_build = $(SIM_BUILD)/reset
kit_verilog = $(FLOW_HOME)/platforms/asap7/verilog
rtl_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/wge.json"))["files"]))')

# Icarus stops at the RAM model's specify block, which holds no function
$(reset_build)/fakeram_256x128.v: $(kit_verilog)/fakeram_256x128.v
	mkdir -p $(@D)
	sed '/^ *specify/,/^ *endspecify/d' $< > $@

$(reset_build)/wge_reset_tb.vvp: tb/wge_reset_tb.sv $(rtl_files) $(reset_build)/fakeram_256x128.v
	iverilog -g2012 -s wge_reset_tb -o $@ $(rtl_files) $(reset_build)/fakeram_256x128.v \
	  $(wildcard $(kit_verilog)/stdcell/asap7sc7p5t_SEQ_RVT_*.v) tb/wge_reset_tb.sv > $(reset_build)/iverilog.log 2>&1 \
	  || (cat $(reset_build)/iverilog.log; false)

reset-x: $(reset_build)/wge_reset_tb.vvp
	vvp -n $< > $(reset_build)/reset-x.log 2>&1; status=$$?; cat $(reset_build)/reset-x.log; \
	  test $$status -eq 0 && grep -q '^RESET-X PASS' $(reset_build)/reset-x.log

# each reset skipped in turn; this passes only when both runs name an unknown output
reset-x-broken: $(reset_build)/wge_reset_tb.vvp
	for reset in core control; do \
	  vvp -n $< +skip_reset=$$reset > $(reset_build)/reset-x-skip-$$reset.log 2>&1; status=$$?; \
	  echo "+skip_reset=$$reset: exit $$status, $$(grep -m1 'RESET-X FAIL' $(reset_build)/reset-x-skip-$$reset.log)"; \
	  test $$status -ne 0 && grep -q 'RESET-X FAIL .* is unknown' $(reset_build)/reset-x-skip-$$reset.log || exit 1; \
	done
	@echo "expected failures seen"
