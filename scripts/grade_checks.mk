# own checks of the 1 GHz grade, on its layouts in $(GRADE_PNR), its sign-off runs and the patched sources

# The checks read the layouts as backend-grade left them. -o keeps make from remaking a database or
# anything before it, so a missing layout fails its check instead of starting the flow.
GRADE_LAYOUTS = $(addprefix $(GRADE_PNR)/,pme_slice/3_place.odb pme_slice/6_final.odb pme/3_place.odb pme/6_final.odb)
grade_check_make = $(grade_make) $(addprefix -o ,$(GRADE_LAYOUTS))

grade_need = for file in $(1); do test -f $$file || { echo "FAIL: $$file is missing"; exit 1; }; done
GRADE_FINAL = $(foreach level,pme_slice pme,$(addprefix $(GRADE_PNR)/$(level)/6_final.,v spef))

GRADE_CHECKS := flat-timing-grade scan-shift-grade xcheck-grade slvt-share-grade check-floorplan-grade \
	ir-block-grade gate-bist-grade bench-0996
GRADE_TESTS := test-flat-timing-grade test-scan-shift-grade test-xcheck-grade test-xcheck-netlist-grade \
	test-slvt-share test-check-floorplan-grade test-ir-block test-gate-bist-grade test-bench-0996

.PHONY: own-checks-grade $(GRADE_CHECKS) $(GRADE_TESTS)

own-checks-grade:
	@status=0; for target in $(GRADE_CHECKS) $(GRADE_TESTS); do \
	  echo "=== $$target"; $(OWN_MAKE) $$target || { status=1; echo "=== $$target FAILED"; }; \
	done; exit $$status

# flat timing in every mode at SS and FF
# flat.tcl reads the mode's constraints with PME_CORE_PERIOD from the environment, so each functional
# run must show clk_core's capture edge at the grade's period.
GRADE_EDGE = '^ *$(GRADE_PERIOD_PS)\.0 +$(GRADE_PERIOD_PS)\.0 +clock clk_core \(rise edge\)'

flat-timing-grade:
	@$(call grade_need,$(GRADE_FINAL))
	@status=0; for run in $(FLAT_RUNS); do \
	  rm -f $(GRADE_PNR)/pme/flat_$${run}_setup.rpt; \
	  $(grade_check_make) flat-$$run > /dev/null 2>&1 || status=1; \
	  grep -h '^flat: .*\(skew\|wns\|pass\)\|^FAIL' $(GRADE_PNR)/pme/flat_$$run.rpt || { echo "FAIL: $$run wrote no report"; status=1; }; \
	  case $$run in shift_*) ;; *) \
	    if grep -Eq $(GRADE_EDGE) $(GRADE_PNR)/pme/flat_$${run}_setup.rpt; then echo "flat: $$run clk_core period $(GRADE_PERIOD_PS) ps"; \
	    else echo "FAIL: $$run not timed at $(GRADE_PERIOD_PS) ps"; status=1; fi;; \
	  esac; \
	done; exit $$status

# a target run with its log in the grade's folder, showing only the lines that give its verdict
grade_quiet = mkdir -p $(GRADE_OWN); log=$(GRADE_OWN)/$(1).log; $(grade_check_make) $(1) > $$log 2>&1; status=$$?; \
	grep '$(2)' $$log | sed '/^$(1): /!s/^/$(1): /'; \
	if [ $$status -ne 0 ]; then echo "$(1): FAIL, see $$log"; elif ! grep -q '^$(1): pass' $$log; then echo "$(1): pass"; fi; \
	exit $$status

test-flat-timing-grade:
	@$(call grade_need,$(GRADE_FINAL))
	@$(call grade_quiet,test-flat-timing,^test-flat-timing)

# scan shift through every chain, placed and routed, the routed top included
scan-shift-grade:
	@status=0; for target in scan-shift-pme_slice-placed scan-shift-pme_slice-final scan-shift-pme-placed scan-shift-pme-final; do \
	  $(grade_make) $$target || status=1; \
	done; exit $$status

test-scan-shift-grade:
	@$(grade_make) test-scan-shift

# four states after reset: the patched RTL, and the routed netlists of both levels
XCHECK_GRADE = python3 scripts/xcheck.py --core-period-ns $(GRADE_PERIOD_NS)
XCHECK_GRADE_RTL = $(XCHECK_GRADE) --design $(GRADE_SRC)/design.json \
	--cell-model $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v --simulator '$(CHECK_SIM_RTL)'
XCHECK_GRADE_NETLIST = $(XCHECK_GRADE) --kit-models $(KIT_CELLS) --simulator '$(CHECK_SIM_GATES)' \
	--netlist $(GRADE_PNR)/pme_slice/6_final.v

xcheck-grade: $(GRADE_SRC)/design.json
	@status=0; \
	echo "xcheck-grade: patched RTL"; $(XCHECK_GRADE_RTL) --out $(GRADE_OWN)/xcheck/rtl || status=1; \
	echo "xcheck-grade: routed netlists"; \
	$(XCHECK_GRADE_NETLIST) --netlist $(GRADE_PNR)/pme/6_final.v --out $(GRADE_OWN)/xcheck/netlist || status=1; \
	exit $$status

# the check of the patched RTL at the grade's period, on test-xcheck's broken copy
test-xcheck-grade: $(GRADE_SRC)/design.json
	@$(grade_make) test-xcheck XCHECK="$(XCHECK_GRADE_RTL)"

# the grade's routed top with the D pin of the BIST's done register left open must show mbist_done unknown
test-xcheck-netlist-grade:
	@$(call grade_need,$(GRADE_PNR)/pme_slice/6_final.v $(GRADE_PNR)/pme/6_final.v)
	@dir=$(GRADE_OWN)/xcheck/open_done; mkdir -p $$dir; \
	perl -0pe 's/(\\u_mbist_control\.done\$$_DFFE_PP_  \(\.CLK\([^)]*\),\s*\.QN\([^)]*\),\s*)\.D\([^)]*\)/$$1.D()/' \
	  $(GRADE_PNR)/pme/6_final.v > $$dir/pme.v; \
	if cmp -s $(GRADE_PNR)/pme/6_final.v $$dir/pme.v; then echo "test-xcheck-netlist-grade: the D pin was not found"; exit 1; fi; \
	if $(XCHECK_GRADE_NETLIST) --netlist $$dir/pme.v --out $$dir > $$dir.log 2>&1; then \
	  echo "test-xcheck-netlist-grade: the broken netlist passed"; exit 1; fi; \
	grep -q '^FAIL: mbist_done unknown' $$dir.log || \
	  { echo "test-xcheck-netlist-grade: mbist_done was not found unknown, see $$dir.log"; exit 1; }; \
	grep '^FAIL:' $$dir.log | sed 's/^/test-xcheck-netlist-grade: /'; echo "test-xcheck-netlist-grade: pass"

# SLVT share of the routed levels and the block
slvt-share-grade:
	python3 scripts/slvt_share.py --partition $(GRADE_PNR)/pme_slice/6_final.def --top $(GRADE_PNR)/pme/6_final.def \
	  --limit $(SLVT_LIMIT)

# floorplan, pins, keep-out, channels and scan of both placed levels
check-floorplan-grade:
	@$(call grade_need,$(foreach level,pme_slice pme,$(GRADE_PNR)/$(level)/1_floorplan.def $(GRADE_PNR)/$(level)/placed.def))
	@$(call grade_quiet,check-floorplan,^FAIL\|^check_floorplan \|^utilization\|^channel\|^keep-out\|^spares\|^chain: [0-9])

# the turned SRAM, and a spare that lost its hold
test-check-floorplan-grade:
	@$(call grade_need,$(GRADE_PNR)/pme_slice/placed.def $(GRADE_PNR)/pme_slice/placed.odb)
	@$(call grade_quiet,test-check-floorplan,^FAIL\|^check_floorplan )
	@$(call grade_quiet,test-check-floorplan-hold,^test-check-floorplan-hold: )

# spare groups of both levels at every stage, and the check's own tests
include scripts/spare_checks.mk
GRADE_CHECKS += check-spares-grade
GRADE_TESTS += test-check-spares-grade

.PHONY: check-spares-grade test-check-spares-grade

check-spares-grade:
	@$(grade_make) check-spares

test-check-spares-grade:
	@$(grade_make) test-check-spares

# static IR drop of the whole block at 1.25 times the virus power, from both levels' sign-off runs
IR_BLOCK = python3 scripts/ir_block.py --rail VDD --rail VSS --factor 1.25 --limit 3.0

ir-block-grade:
	$(IR_BLOCK) --partition $(SIGNOFF_DIR)/pme_slice_$(GRADE)/report.json --top $(SIGNOFF_DIR)/pme_$(GRADE)/report.json

# release 1.1's figures must pass with the block figure of the release, and each broken report must fail
test-ir-block:
	@mkdir -p $(GRADE_OWN)/ir_block
	@$(IR_BLOCK) --partition tests/cases/ir_block_partition.json --top tests/cases/ir_block_top.json \
	  > $(GRADE_OWN)/ir_block/release.log || { echo "test-ir-block: release 1.1 failed"; cat $(GRADE_OWN)/ir_block/release.log; exit 1; }
	@grep -q '^ir-block: VDD .* = 2\.5434%' $(GRADE_OWN)/ir_block/release.log && \
	  grep -q '^ir-block: VSS .* = 2\.4048%' $(GRADE_OWN)/ir_block/release.log || \
	  { echo "test-ir-block: release 1.1 is not 2.5434% VDD and 2.4048% VSS"; cat $(GRADE_OWN)/ir_block/release.log; exit 1; }
	@for case in top_over:'FAIL: VDD block drop 3.0016% over 3%' top_unparsed:'drop/VDD unparsed' \
	  top_error:'has no drop/VSS' top_missing:'ir_block_top_missing.json is missing'; do \
	  name=$${case%%:*}; expected=$${case#*:}; log=$(GRADE_OWN)/ir_block/$$name.log; \
	  if $(IR_BLOCK) --partition tests/cases/ir_block_partition.json --top tests/cases/ir_block_$$name.json > $$log; then \
	    echo "test-ir-block: $$name passed"; exit 1; fi; \
	  grep -qF "$$expected" $$log || { echo "test-ir-block: $$name did not fail with '$$expected'"; cat $$log; exit 1; }; \
	  grep '^FAIL' $$log | sed "s/^/test-ir-block: $$name: /"; \
	done
	@if grep -q '^FAIL: VSS' $(GRADE_OWN)/ir_block/top_over.log; then \
	  echo "test-ir-block: VSS failed within the limit"; exit 1; fi
	@echo "test-ir-block: pass"

# memory BIST on the routed netlists of both levels at the grade's period, the grade's top being
# the patched one
gate-bist-grade:
	@$(grade_make) GATE_BIST_PERIOD=$(GRADE_PERIOD_NS) gate-bist

test-gate-bist-grade:
	@$(grade_make) GATE_BIST_PERIOD=$(GRADE_PERIOD_NS) test-gate-bist

# The bench at 0.996 ns on the patched sources. At 1.0 ns pclk is exactly ten clk_core periods,
# so every crossing would meet one phase only.
GRADE_BENCH_PERIOD = 0.996
GRADE_BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(GRADE_SRC)/design.json'))['bench']['files']))")
RELEASE_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench_grade_make = $(MAKE) --no-print-directory BENCH_PERIOD=$(GRADE_BENCH_PERIOD) BENCH_FILES="$(GRADE_BENCH_FILES)"
GRADE_BENCH_DIR = $(GRADE_OWN)/bench_0996

# The virus run's window is 3,000 cycles, so its length shows the period that the bench ran at.
bench-0996: $(GRADE_SRC)/design.json
	@$(bench_grade_make) BENCH_RTL="$(GRADE_RTL_FILES)" BENCH_DIR=$(GRADE_BENCH_DIR) bench
	@awk '$$1 == "FIGURE" && $$2 == "virus_start_ns" { start = $$3 } $$1 == "FIGURE" && $$2 == "virus_end_ns" { end = $$3 } \
	  END { window = end - start; printf "bench-0996: virus window %d ns, %.1f cycles of $(GRADE_BENCH_PERIOD) ns\n", window, window / $(GRADE_BENCH_PERIOD); \
	  if (window < 3000 * $(GRADE_BENCH_PERIOD) - 1 || window > 3000 * $(GRADE_BENCH_PERIOD) + 1) { print "FAIL: the bench did not run at $(GRADE_BENCH_PERIOD) ns"; exit 1 } }' \
	  $(GRADE_BENCH_DIR)/virus.log

# release 1.0's RTL, which lacks the interlock, must fail both interlock cases of the BIST run
GRADE_BENCH_RELEASE = $(GRADE_OWN)/bench_0996_release_1.0

test-bench-0996: $(GRADE_SRC)/design.json
	@mkdir -p $(GRADE_BENCH_RELEASE); rm -f $(GRADE_BENCH_RELEASE)/bist.log
	@if $(bench_grade_make) BENCH_RTL="$(RELEASE_RTL_FILES)" BENCH_DIR=$(GRADE_BENCH_RELEASE) bench-one TEST=bist \
	  > $(GRADE_BENCH_RELEASE)/make.log 2>&1; then \
	  echo "test-bench-0996: release 1.0 passed the BIST run"; exit 1; fi
	@for case in 'BIST mid-copy: in COPY when the BIST started' 'BIST frame push: waiting for a frame when the BIST started'; do \
	  grep -m 1 "^BENCH ERROR .*$$case" $(GRADE_BENCH_RELEASE)/bist.log | sed 's/^/test-bench-0996: /' | grep . || \
	    { echo "test-bench-0996: no error from '$$case', see $(GRADE_BENCH_RELEASE)/bist.log"; exit 1; }; \
	done
	@echo "test-bench-0996: pass"

# the patched top with no link read must fail the virus run at 0.996 ns on its copy activity
GRADE_TESTS += test-virus-copies-grade

.PHONY: test-virus-copies-grade

test-virus-copies-grade: $(GRADE_SRC)/design.json
	@$(bench_grade_make) BENCH_RTL="$(GRADE_RTL_FILES)" BENCH_DIR=$(GRADE_OWN)/virus_copies_0996 test-virus-copies

# A grade in an outline of its own (release 1.6) commits its own bump list, taken from its power
# grid step: make 4k-bumps-grade writes signoff/pme_bumps_4k.toml.
.PHONY: bumps-grade

bumps-grade: $(GRADE_DESIGNS)
	$(grade_make) $(GRADE_PNR)/pme/2_pdn.odb
	cp $(GRADE_PNR)/pme/power_sources.toml signoff/pme_bumps_$(GRADE).toml
