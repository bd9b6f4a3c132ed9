# virus-load power breakdown of the sign-off runs, by group and by unit
SIGNOFF_DIR ?= build/signoff
BREAKDOWN_DIR ?= build/lp_breakdown
BREAKDOWN_RUNS ?= $(SIGNOFF_DIR)
BREAKDOWN_SLICE ?= pme_slice
BREAKDOWN_SLICE_LIMITS ?= signoff/pme_slice.limits.toml
BREAKDOWN_TOP ?= pme_eco
BREAKDOWN_TOP_LIMITS ?= signoff/pme.limits.toml
POWER_BREAKDOWN = python3 scripts/power_breakdown.py
macro_figures = $(addprefix --macro-mw ,$(shell sed -n 's/^macro_mw\.\([A-Za-z0-9_]*\) *= *\([0-9.]*\).*/\1=\2/p' $(1)))
BREAKDOWN_SLICE_ARGS = --level pme_slice $(call macro_figures,$(BREAKDOWN_SLICE_LIMITS))
BREAKDOWN_TOP_ARGS = --level pme $(call macro_figures,$(BREAKDOWN_TOP_LIMITS)) \
	--partition-report $(BREAKDOWN_RUNS)/$(BREAKDOWN_SLICE)/report.json

.PHONY: power-breakdown test-power-breakdown

power-breakdown:
	@mkdir -p $(BREAKDOWN_DIR)
	@status=0; \
	$(POWER_BREAKDOWN) --run $(BREAKDOWN_RUNS)/$(BREAKDOWN_SLICE) $(BREAKDOWN_SLICE_ARGS) \
	  --out $(BREAKDOWN_DIR)/$(BREAKDOWN_SLICE).rst > $(BREAKDOWN_DIR)/$(BREAKDOWN_SLICE).log || status=1; \
	$(POWER_BREAKDOWN) --run $(BREAKDOWN_RUNS)/$(BREAKDOWN_TOP) $(BREAKDOWN_TOP_ARGS) \
	  --out $(BREAKDOWN_DIR)/$(BREAKDOWN_TOP).rst > $(BREAKDOWN_DIR)/$(BREAKDOWN_TOP).log || status=1; \
	grep -H '^\(PASS\|FAIL\)' $(BREAKDOWN_DIR)/$(BREAKDOWN_SLICE).log $(BREAKDOWN_DIR)/$(BREAKDOWN_TOP).log; \
	exit $$status

# a copy of the partition's run with one line of instances.tsv cut in half, and one with
# internal_power_mw raised by 0.1 mW in report.json, must each fail on that fault
BREAKDOWN_TEST = $(BREAKDOWN_DIR)/test
test-power-breakdown:
	@rm -rf $(BREAKDOWN_TEST)
	@set -e; run=$(abspath $(BREAKDOWN_RUNS)/$(BREAKDOWN_SLICE)); \
	for case in short_line internal_changed; do \
	  mkdir -p $(BREAKDOWN_TEST)/$$case/power; \
	  ln -s $$run/activity $$run/layout $(BREAKDOWN_TEST)/$$case/; \
	  ln -s $$run/power/macro*.lib $(BREAKDOWN_TEST)/$$case/power/; \
	done; \
	awk '/\tfakeram/ && !cut { $$0 = substr($$0, 1, int(length($$0) / 2)); cut = 1 } 1' $$run/power/instances.tsv \
	  > $(BREAKDOWN_TEST)/short_line/power/instances.tsv; \
	ln -s $$run/report.json $(BREAKDOWN_TEST)/short_line/; \
	ln -s $$run/power/instances.tsv $(BREAKDOWN_TEST)/internal_changed/power/; \
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["figures"]["internal_power_mw"] += 0.1; json.dump(report, open(sys.argv[2], "w"))' \
	  $$run/report.json $(BREAKDOWN_TEST)/internal_changed/report.json
	@status=0; \
	for case in "short_line:fields of 6" "internal_changed:group sum of internal_power_mw"; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  if $(POWER_BREAKDOWN) --run $(BREAKDOWN_TEST)/$$name $(BREAKDOWN_SLICE_ARGS) > $(BREAKDOWN_TEST)/$$name.log; then \
	    echo "FAIL: $$name passed"; status=1; \
	  elif grep "^FAIL: .*$$expected" $(BREAKDOWN_TEST)/$$name.log; then \
	    echo "ok: $$name failed as it must"; \
	  else \
	    echo "FAIL: $$name failed without the line '$$expected'"; tail -3 $(BREAKDOWN_TEST)/$$name.log; status=1; \
	  fi; \
	done; exit $$status
