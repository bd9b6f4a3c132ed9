# own checks of release 1.4's top, the grade's final top with the flag wired from its spares, beside
# release 1.3's partition; run in the grade's folders as make grade-own-checks-flag

FLAG_OWN = $(OWN_DIR)/flag
# the levels as gate_bist.py finds them: the changed top and the released partition
FLAG_LEVELS = $(FLAG_DIR)/levels
FLAG_FINAL = $(FLAG_PNR)/6_final.v $(FLAG_PNR)/6_final.spef $(FLAG_PNR)/used_spares.txt $(SLICE_DIR)/6_final.v
FLAG_GATE_BIST = python3 tb/gate/gate_bist.py --pnr-dir $(FLAG_LEVELS) --kit-models $(KIT_CELLS) \
	--simulator '$(GATE_BIST_SIM)' --period-ns $(GRADE_PERIOD_NS) --level pme
FLAG_XCHECK = python3 scripts/xcheck.py --core-period-ns $(GRADE_PERIOD_NS)

FLAG_CHECKS = scan-shift-flag xcheck-flag slvt-share-flag check-floorplan-flag check-spares-flag flat-timing-flag \
	gate-bist-flag ir-block-flag
FLAG_TESTS = test-check-flag-spares test-xcheck-netlist-flag

.PHONY: own-checks-flag $(FLAG_CHECKS) $(FLAG_TESTS)

own-checks-flag:
	@for file in $(FLAG_FINAL); do test -f $$file || { echo "FAIL: $$file is missing"; exit 1; }; done
	@status=0; for target in $(FLAG_CHECKS) $(FLAG_TESTS); do \
	  echo "=== $$target"; $(MAKE) --no-print-directory $(addprefix -o ,$(FLAG_FINAL)) $$target || \
	    { status=1; echo "=== $$target FAILED"; }; \
	done; exit $$status

# scan shift through every chain of the routed top, the partition's chains included; the chains
# and their order are those of release 1.3's placement
scan-shift-flag:
	$(SCAN_SHIFT) $(SCAN_TOP) --netlist $(FLAG_PNR)/6_final.v --partition-netlist $(SLICE_DIR)/6_final.v \
	  --out $(FLAG_OWN)/scan_shift

# four states after each reset: the patched RTL, and the routed netlists
xcheck-flag:
	@status=0; \
	echo "xcheck-flag: patched RTL"; $(FLAG_XCHECK) --design $(FLAG_DIR)/design.json \
	  --cell-model $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v --simulator '$(CHECK_SIM_RTL)' --out $(FLAG_OWN)/xcheck/rtl || status=1; \
	echo "xcheck-flag: routed netlists"; $(FLAG_XCHECK) --kit-models $(KIT_CELLS) --simulator '$(CHECK_SIM_GATES)' \
	  --netlist $(SLICE_DIR)/6_final.v --netlist $(FLAG_PNR)/6_final.v --out $(FLAG_OWN)/xcheck/netlist || status=1; \
	exit $$status

# the routed top with the flag flop's D pin left open must show its read data unknown after reset
test-xcheck-netlist-flag:
	@dir=$(FLAG_OWN)/xcheck/open_flag; mkdir -p $$dir; \
	perl -0pe 's/(spare_east_channel_flop_0 \(\.CLK\([^)]*\),\s*\.QN\([^)]*\),\s*)\.D\([^)]*\)/$$1.D()/' \
	  $(FLAG_PNR)/6_final.v > $$dir/pme.v; \
	if cmp -s $(FLAG_PNR)/6_final.v $$dir/pme.v; then echo "$@: the D pin was not found"; exit 1; fi; \
	if $(FLAG_XCHECK) --kit-models $(KIT_CELLS) --simulator '$(CHECK_SIM_GATES)' --netlist $(SLICE_DIR)/6_final.v \
	  --netlist $$dir/pme.v --out $$dir > $$dir.log 2>&1; then echo "$@: the broken netlist passed"; exit 1; fi; \
	grep -q '^FAIL: apb_prdata unknown' $$dir.log || { echo "$@: the read data was not found unknown, see $$dir.log"; exit 1; }; \
	grep '^FAIL:' $$dir.log | sed 's/^/$@: /'; echo "$@: pass"

slvt-share-flag:
	python3 scripts/slvt_share.py --partition $(SLICE_DIR)/6_final.def --top $(FLAG_PNR)/6_final.def --limit $(SLVT_LIMIT)

# flat setup, hold and skew in every mode at SS and FF, with clk_core at the grade's period
flat-timing-flag:
	@status=0; $(MAKE) --no-print-directory $(addprefix -o ,$(FLAG_FINAL) $(FLAG_PNR)/6_final.odb $(SLICE_DIR)/6_final.odb) \
	  flag-flat-timing || status=1; \
	for run in func_ss func_ff mbist_ss mbist_ff; do \
	  if grep -Eq $(GRADE_EDGE) $(FLAG_PNR)/flat_$${run}_setup.rpt; then echo "flat: $$run clk_core period $(GRADE_PERIOD_PS) ps"; \
	  else echo "FAIL: $$run not timed at $(GRADE_PERIOD_PS) ps"; status=1; fi; \
	done; exit $$status

# memory BIST on the routed netlists at the grade's period
gate-bist-flag:
	@mkdir -p $(FLAG_LEVELS); ln -sfn $(abspath $(FLAG_PNR)) $(FLAG_LEVELS)/pme; ln -sfn $(abspath $(SLICE_DIR)) $(FLAG_LEVELS)/pme_slice
	@status=0; \
	$(FLAG_GATE_BIST) --out $(FLAG_OWN)/gate_bist/pass || status=1; \
	$(FLAG_GATE_BIST) --plusargs '+test_mode' --out $(FLAG_OWN)/gate_bist/test_mode || status=1; \
	$(FLAG_GATE_BIST) --plusargs '$(STUCK_SLICE2) +bist_expect=400' --out $(FLAG_OWN)/gate_bist/stuck_counter || status=1; \
	$(FLAG_GATE_BIST) --plusargs '$(STUCK_STAGING) +bist_expect=200000' --out $(FLAG_OWN)/gate_bist/stuck_staging || status=1; \
	exit $$status

# the block's static drop at 1.25 times the virus power, from the partition's and release 1.4's runs
ir-block-flag:
	$(IR_BLOCK) --partition $(SIGNOFF_DIR)/pme_slice_$(GRADE)/report.json --top $(SIGNOFF_DIR)/pme_$(GRADE)_eco/report.json
