# the README's power map of the top at the virus load, release 1.1 beside release 1.5
POWER_MAP_BEFORE ?= build/signoff/pme_eco
POWER_MAP_AFTER ?= build/signoff/pme_lp
POWER_MAP_BEFORE_PARTITION ?= build/signoff/pme_slice/report.json
POWER_MAP_AFTER_PARTITION ?= build/signoff/pme_slice_lp/report.json
POWER_MAP_DIR ?= build/power_map
POWER_MAP_PNG ?= doc/images/pme_lp_power.png
POWER_MAP_PYTHON ?= python3
POWER_MAP_LEFS ?= $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(PNR_DIR)/pme_slice/views/pme_slice.lef
POWER_MAP = $(POWER_MAP_PYTHON) scripts/power_map.py --level pme --partition pme_slice \
	$(addprefix --lef ,$(POWER_MAP_LEFS))

.PHONY: power-maps-lp test-power-map

power-maps-lp:
	@mkdir -p $(POWER_MAP_DIR)
	$(POWER_MAP) --run $(POWER_MAP_BEFORE) --label "release 1.1" --partition-report $(POWER_MAP_BEFORE_PARTITION) \
	  --run $(POWER_MAP_AFTER) --label "release 1.5" --partition-report $(POWER_MAP_AFTER_PARTITION) \
	  --out $(POWER_MAP_DIR)/pme_lp_power.png
	@size=$$(stat -c %s $(POWER_MAP_DIR)/pme_lp_power.png); \
	if [ $$size -ge 409600 ]; then echo "FAIL: $(POWER_MAP_DIR)/pme_lp_power.png is $$size bytes"; exit 1; fi
	cp $(POWER_MAP_DIR)/pme_lp_power.png $(POWER_MAP_PNG)

# Copies of release 1.1's run must each fail: one instance of instances.tsv renamed to a name
# that the DEF lacks, internal power in report.json raised by 0.02 mW, and the DEF missing.
POWER_MAP_TEST = $(POWER_MAP_DIR)/test
test-power-map:
	@rm -rf $(POWER_MAP_TEST)
	@set -e; run=$(abspath $(POWER_MAP_BEFORE)); \
	for case in renamed power_changed no_def; do mkdir -p $(POWER_MAP_TEST)/$$case/power; done; \
	awk -F '\t' -v OFS='\t' '$$2 ~ /^fakeram/ && !done { $$1 = $$1 "_renamed"; done = 1 } 1' \
	  $$run/power/instances.tsv > $(POWER_MAP_TEST)/renamed/power/instances.tsv; \
	ln -s $$run/layout $$run/report.json $(POWER_MAP_TEST)/renamed/; \
	ln -s $$run/power/instances.tsv $(POWER_MAP_TEST)/power_changed/power/; \
	ln -s $$run/layout $(POWER_MAP_TEST)/power_changed/; \
	$(POWER_MAP_PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["figures"]["internal_power_mw"] += 0.02; json.dump(report, open(sys.argv[2], "w"))' \
	  $$run/report.json $(POWER_MAP_TEST)/power_changed/report.json; \
	ln -s $$run/power/instances.tsv $(POWER_MAP_TEST)/no_def/power/; \
	ln -s $$run/report.json $(POWER_MAP_TEST)/no_def/
	@status=0; \
	for case in "renamed:instances of instances.tsv not in the DEF" "power_changed:internal power of instances.tsv" \
	  "no_def:final.def: No such file"; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  if $(POWER_MAP) --run $(POWER_MAP_TEST)/$$name --label $$name --run $(POWER_MAP_BEFORE) --label "release 1.1" \
	    --out $(POWER_MAP_TEST)/$$name.png > $(POWER_MAP_TEST)/$$name.log 2>&1; then \
	    echo "FAIL: $$name passed"; status=1; \
	  elif grep "^FAIL: .*$$expected" $(POWER_MAP_TEST)/$$name.log; then \
	    echo "ok: $$name failed as it must"; \
	  else \
	    echo "FAIL: $$name failed without the line '$$expected'"; tail -3 $(POWER_MAP_TEST)/$$name.log; status=1; \
	  fi; \
	done; exit $$status
