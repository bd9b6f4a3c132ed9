# power at the virus load of a layout stage before routing, from a simulation of the stage's own netlist
LEVEL ?= pme_slice
STAGE ?= 4_cts
QUICK_POWER_LAYOUT ?= $(PNR_DIR)/$(LEVEL)
QUICK_POWER_PARTITION ?= $(PNR_DIR)/pme_slice
# folder with design.json, rtl/ and tb/ of the sources that the layout was built from
QUICK_POWER_SOURCES ?= .
QUICK_POWER_DIR ?= $(OWN_DIR)/quick_power
# yes: the stage's own SPEF in place of the placement estimate
QUICK_POWER_SPEF ?=
# the partition's figure in the top, in mW, or the result of the partition's own estimate
PARTITION_MW ?= $(QUICK_POWER_DIR)/pme_slice/6_final_spef/result.json
# sign-off's report.json of the same level, for the estimate's bias
QUICK_POWER_SIGNOFF ?=

QUICK_POWER_TREE = $(if $(filter 1_floorplan 2_pdn 3_place placed,$(STAGE)),no,yes)
QUICK_POWER_OUT = $(QUICK_POWER_DIR)/$(notdir $(QUICK_POWER_LAYOUT))/$(STAGE)$(if $(QUICK_POWER_SPEF),_spef)
QUICK_POWER = python3 scripts/quick_power.py --kit-models $(KIT_CELLS) --simulator '$(CHECK_SIM_GATES)' \
	--rtl-simulator '$(CHECK_SIM_RTL)' --pnr '$(PNR)' --sources $(QUICK_POWER_SOURCES) \
	--partition-dir $(QUICK_POWER_PARTITION) --partition-mw $(PARTITION_MW)

.PHONY: quick-power test-quick-power

quick-power:
	@$(QUICK_POWER) --level $(LEVEL) --stage $(STAGE) --layout $(QUICK_POWER_LAYOUT) --tree $(QUICK_POWER_TREE) \
	  $(if $(QUICK_POWER_SPEF),--spef $(QUICK_POWER_LAYOUT)/$(STAGE).spef) \
	  $(if $(QUICK_POWER_SIGNOFF),--signoff $(QUICK_POWER_SIGNOFF)) --out $(QUICK_POWER_OUT)

# Two bad inputs must fail: the partition's netlist with the clock pin of one counter SRAM left open
# (the virus run fails), and the placed netlist's activity read onto the layout after the clock tree,
# whose tree, repair and hold buffers drive nets that the dump does not hold.
QUICK_POWER_BROKEN = $(QUICK_POWER_DIR)/broken
QUICK_POWER_SLICE = $(QUICK_POWER) --level pme_slice --layout $(PNR_DIR)/pme_slice

test-quick-power:
	@mkdir -p $(QUICK_POWER_BROKEN)
	@$(QUICK_POWER_SLICE) --stage 3_place --tree no --out $(QUICK_POWER_BROKEN)/placed > $(QUICK_POWER_BROKEN)/placed.log || \
	  { cat $(QUICK_POWER_BROKEN)/placed.log; echo "test-quick-power: the placed partition failed"; exit 1; }
	@awk '!done && /^ fakeram_256x64 / { inside = 1 } inside && sub(/\.clk\([^)]*\)/, ".clk()") { inside = 0; done = 1 } 1' \
	  $(QUICK_POWER_BROKEN)/placed/3_place.v > $(QUICK_POWER_BROKEN)/open_sram_clock.v
	@if cmp -s $(QUICK_POWER_BROKEN)/placed/3_place.v $(QUICK_POWER_BROKEN)/open_sram_clock.v; then \
	  echo "test-quick-power: no counter SRAM clock pin found"; exit 1; fi
	@status=0; \
	if $(QUICK_POWER_SLICE) --stage 3_place --tree no --netlist $(QUICK_POWER_BROKEN)/open_sram_clock.v \
	  --out $(QUICK_POWER_BROKEN)/open_sram_clock > $(QUICK_POWER_BROKEN)/open_sram_clock.log; then \
	  echo "test-quick-power: an open SRAM clock passed"; status=1; \
	elif grep -q '^FAIL: virus run failed' $(QUICK_POWER_BROKEN)/open_sram_clock.log; then \
	  grep -m1 '^FAIL' $(QUICK_POWER_BROKEN)/open_sram_clock.log | sed 's/^/test-quick-power: open SRAM clock: /'; \
	else echo "test-quick-power: an open SRAM clock failed for another reason"; status=1; fi; \
	if $(QUICK_POWER_SLICE) --stage 4_cts --tree yes --netlist $(QUICK_POWER_BROKEN)/placed/3_place.v \
	  --out $(QUICK_POWER_BROKEN)/stale_netlist > $(QUICK_POWER_BROKEN)/stale_netlist.log; then \
	  echo "test-quick-power: a stale netlist passed"; status=1; \
	elif grep -q '^FAIL: .*pins annotated from the simulation, below' $(QUICK_POWER_BROKEN)/stale_netlist.log; then \
	  grep -m1 '^FAIL' $(QUICK_POWER_BROKEN)/stale_netlist.log | sed 's/^/test-quick-power: stale netlist: /'; \
	else echo "test-quick-power: a stale netlist failed for another reason"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "test-quick-power: pass"; else echo "test-quick-power: FAIL"; fi; exit $$status
