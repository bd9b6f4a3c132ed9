SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
SIGNOFF_DIR ?= build/signoff
# --record writes the run's figures into runs/signoff.csv
SIGNOFF_FLAGS ?=

include tools/flow.mk
include tb/bench.mk
include scripts/own_checks.mk

.PHONY: eco eco-sources release-layouts test-release-layouts release-1.1-layouts test-release-1.1-layouts own-checks-eco \
	test-xcheck-netlist
.PHONY: help ci model model-faults quick-% coverage-% mutants-% early-pme_slice early-pme congestion-map handoff bumps signoff signoff-% ir-maps

help:
	@echo "make ci            checks of every landing (bench, coverage, mutants, partition placement, equivalence, early sign-off)"
	@echo "make bench         all testbench runs on the RTL"
	@echo "make model         protocol models (outside CI)"
	@echo "make synth pnr     synthesis and placement of both levels"
	@echo "make signoff       both levels to GDS, their whole sign-off and the project's own checks"
	@echo "make handoff       GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff"
	@echo "make eco           release 1.1: the BIST interlock, patched in a copy and laid on the released top"
	@echo "make backend-grade release 1.3: the 1 GHz grade of release 1.1, with spare cells, in build/pnr_1ghz"
	@echo "make own-checks-grade  the project's own checks on the 1 GHz grade"
	@echo "make handoff-grade release 1.3's views in build/handoff_1ghz"

# protocol models, outside CI
model:
	$(MAKE) -C model model

model-faults:
	$(MAKE) -C model model-faults

# sign-off groups that need only the sources
quick-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench --out $(SIGNOFF_DIR)/$*.quick

# the benches' line and branch coverage of the RTL, in every landing since the RTL freeze
coverage-%:
	$(SIGNOFF) run signoff/$*.toml --only coverage --out $(SIGNOFF_DIR)/$*.coverage

mutants-%:
	$(SIGNOFF) run signoff/$*.toml --only mutants --out $(SIGNOFF_DIR)/$*.mutants

# constraints and taps before routing: the placed partition, the placed top with the routed
# partition's views; a speed grade names its own configurations in CONFIG_SUFFIX
CONFIG_SUFFIX ?=

early-pme_slice: $(PNR_DIR)/pme_slice/3_place.odb
	$(SIGNOFF) run signoff/pme_slice$(CONFIG_SUFFIX).toml --early $(PNR_DIR)/pme_slice/placed.def \
	  --out $(SIGNOFF_DIR)/pme_slice$(CONFIG_SUFFIX).early

early-pme: $(PNR_DIR)/pme/3_place.odb $(PNR_DIR)/pme_slice/views/pme_slice_ss.lib \
	  $(PNR_DIR)/pme_slice/views/pme_slice_tt.lib $(PNR_DIR)/pme_slice/views/pme_slice_ff.lib
	$(SIGNOFF) run signoff/pme$(CONFIG_SUFFIX).toml --early $(PNR_DIR)/pme/placed.def --out $(SIGNOFF_DIR)/pme$(CONFIG_SUFFIX).early

# the map of the top's global-route congestion, drawn from the routing step's report
congestion-map: $(PNR_DIR)/pme/6_final.odb
	python3 scripts/congestion_map.py --report $(PNR_DIR)/pme/reports/congestion_repaired.rpt \
	  --def $(PNR_DIR)/pme/6_final.def --lef $(PNR_DIR)/pme_slice/views/pme_slice.lef \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef --master pme_slice --master fakeram7_64x256 \
	  --label "pme: gcells over capacity after the routing step's global route" --out doc/images/pme_congestion.png

# views for chip integration: GDS, LEF, Liberty at each corner, netlist, parasitics and the resolved
# constraints of each mode, for the top and for the partition that it places four times
HANDOFF_DIR ?= build/handoff
HANDOFF_MODES = func shift mbist
HANDOFF_CORNERS = ss tt ff
HANDOFF_SLICE = $(PNR_DIR)/pme_slice
# release 1.1: the top from its ECO; HANDOFF_TOP=build/pnr/pme gives release 1.0
HANDOFF_TOP ?= $(ECO_PNR)
HANDOFF_NOTE ?= doc/handoff.txt
HANDOFF_VIEWS = $(HANDOFF_SLICE)/6_final.gds $(HANDOFF_SLICE)/views/pme_slice.lef \
	$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/views/pme_slice_$(c).lib $(HANDOFF_TOP)/views/pme_$(c).lib) \
	$(foreach m,$(HANDOFF_MODES),$(HANDOFF_SLICE)/views/pme_slice_$(m).sdc $(HANDOFF_TOP)/views/pme_$(m).sdc) \
	$(HANDOFF_TOP)/6_final.gds $(HANDOFF_NOTE)

handoff: $(HANDOFF_VIEWS)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/pme_slice $(HANDOFF_DIR)/pme
	cp $(HANDOFF_SLICE)/6_final.gds $(HANDOFF_DIR)/pme_slice/pme_slice.gds
	cp $(HANDOFF_SLICE)/6_final.v $(HANDOFF_DIR)/pme_slice/pme_slice.v
	cp $(HANDOFF_SLICE)/6_final.spef $(HANDOFF_DIR)/pme_slice/pme_slice.spef
	cp $(HANDOFF_SLICE)/views/pme_slice.lef $(HANDOFF_SLICE)/views/pme_slice_*.lib $(HANDOFF_SLICE)/views/pme_slice_*.sdc \
	  $(HANDOFF_DIR)/pme_slice/
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF_DIR)/pme/pme.gds
	cp $(HANDOFF_TOP)/6_final.v $(HANDOFF_DIR)/pme/pme.v
	cp $(HANDOFF_TOP)/6_final.spef $(HANDOFF_DIR)/pme/pme.spef
	cp $(HANDOFF_TOP)/views/pme.lef $(HANDOFF_TOP)/views/pme_*.lib $(HANDOFF_TOP)/views/pme_*.sdc $(HANDOFF_DIR)/pme/
	cp $(HANDOFF_SLICE)/6_final.odb $(HANDOFF_DIR)/pme_slice/pme_slice.odb
	cp $(HANDOFF_SLICE)/6_final.def $(HANDOFF_DIR)/pme_slice/pme_slice.def
	cp $(HANDOFF_TOP)/6_final.odb $(HANDOFF_DIR)/pme/pme.odb
	cp $(HANDOFF_TOP)/6_final.def $(HANDOFF_DIR)/pme/pme.def
	cp $(HANDOFF_NOTE) $(HANDOFF_DIR)/README.txt
	cd $(HANDOFF_DIR) && sha256sum README.txt */* > SHA256SUMS
	@echo "handoff: $$(ls $(HANDOFF_DIR)/*/* | wc -l) files in $(HANDOFF_DIR)"

# the committed bump list, taken from the power grid step
bumps: $(PNR_DIR)/pme/2_pdn.odb
	cp $(PNR_DIR)/pme/power_sources.toml signoff/pme_bumps.toml

# release 1.1
# The BIST interlock is an ECO on the released top. The RTL and bench change is a patch applied to a
# copy of the sources, and the rebuilt release layouts must equal the released ones before the ECO
# stage reads the top's database.
ECO_PATCH = eco/bist_interlock.patch
ECO_RELEASE = eco/release_1.0.sha256
ECO_RELEASE_LAYOUTS = pme_slice/6_final.def pme_slice/6_final.gds pme/5_power.def pme/6_final.def pme/6_final.gds
ECO_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DIR)/design.json'))['files']))")

eco-sources: $(ECO_DIR)/design.json

# the sign-off groups of release 1.1 read the patched copy
quick-pme_eco coverage-pme_eco mutants-pme_eco: $(ECO_DIR)/design.json

# the copy holds all of rtl/ and tb/, the patch names files in both
$(ECO_DIR)/design.json: $(ECO_PATCH) design.json $(shell find rtl tb -type f) scripts/eco_sources.py
	python3 scripts/eco_sources.py --patch $(ECO_PATCH) --out $(ECO_DIR)

# A digest check compares rebuilt layouts with a committed list; its test changes one byte of the
# COMPONENTS line of one DEF in a copy and requires the check to fail on that DEF alone.
# check_digests: list. test_digests: name of the test, list, its layouts, the DEF to change.
check_digests = mkdir -p $(@D); \
	python3 scripts/layout_digest.py --root $(PNR_DIR) --list $(1) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }; \
	mv $@.new $@; cat $@
test_digests = dir=$(ECO_DIR)/changed_$(1); rm -rf $$dir; \
	for name in $(3); do mkdir -p $$dir/$$(dirname $$name); ln -s $(abspath $(PNR_DIR))/$$name $$dir/$$name; done; \
	rm $$dir/$(4); sed '0,/^COMPONENTS/s//COMPONENTS /' $(PNR_DIR)/$(4) > $$dir/$(4); \
	if python3 scripts/layout_digest.py --root $$dir --list $(2) > $$dir/check.log; then \
	  echo "$(1): the changed layout passed"; exit 1; fi; \
	grep -q '^FAIL: $(4) differs' $$dir/check.log || \
	  { echo "$(1): the change was not found, see $$dir/check.log"; exit 1; }; \
	test $$(grep -c '^FAIL' $$dir/check.log) -eq 1 || \
	  { echo "$(1): other layouts failed too, see $$dir/check.log"; exit 1; }; \
	grep '^FAIL' $$dir/check.log | sed 's/^/$(1): /'; echo "$(1): pass"

release-layouts: $(ECO_PNR)/release_layouts.txt

$(ECO_PNR)/release_layouts.txt: $(ECO_RELEASE) scripts/layout_digest.py $(addprefix $(PNR_DIR)/,$(ECO_RELEASE_LAYOUTS))
	$(call check_digests,$(ECO_RELEASE))

# a changed byte in the partition's DEF must stop the ECO
test-release-layouts: $(ECO_PNR)/release_layouts.txt
	@$(call test_digests,test-release-layouts,$(ECO_RELEASE),$(ECO_RELEASE_LAYOUTS),pme_slice/6_final.def)

# release 1.1's own final layouts, which the 1 GHz grade's frozen checks start from (review finding
# R34): a rebuilt ECO that differs stops make signoff before the grade's sign-off
ECO_RELEASE_1_1 = eco/release_1.1.sha256
ECO_RELEASE_1_1_LAYOUTS = pme_eco/6_final.def pme_eco/6_final.gds

release-1.1-layouts: $(ECO_PNR)/release_1.1_layouts.txt

$(ECO_PNR)/release_1.1_layouts.txt: $(ECO_RELEASE_1_1) scripts/layout_digest.py $(addprefix $(PNR_DIR)/,$(ECO_RELEASE_1_1_LAYOUTS))
	$(call check_digests,$(ECO_RELEASE_1_1))

# a changed byte in release 1.1's final DEF must fail that check
test-release-1.1-layouts: $(ECO_PNR)/release_1.1_layouts.txt
	@$(call test_digests,test-release-1.1-layouts,$(ECO_RELEASE_1_1),$(ECO_RELEASE_1_1_LAYOUTS),pme_eco/6_final.def)

eco: backend-eco views-eco

# scan shift, unknown outputs after reset, SLVT share, flat timing and the memory BIST on release 1.1
ECO_OWN_DIR = $(OWN_DIR)/eco
ECO_LEVELS = $(ECO_DIR)/levels

own-checks-eco: $(ECO_PNR)/6_final.odb $(ECO_DIR)/design.json
	@mkdir -p $(ECO_LEVELS); ln -sfn $(abspath $(ECO_PNR)) $(ECO_LEVELS)/pme; ln -sfn $(abspath $(SLICE_DIR)) $(ECO_LEVELS)/pme_slice
	@status=0; \
	echo "=== scan-shift pme eco"; $(SCAN_SHIFT) $(SCAN_TOP) --netlist $(ECO_PNR)/6_final.v \
	  --partition-netlist $(SLICE_DIR)/6_final.v --out $(ECO_OWN_DIR)/scan_shift || status=1; \
	echo "=== xcheck eco"; $(XCHECK) --design $(ECO_DIR)/design.json --out $(ECO_OWN_DIR)/xcheck || status=1; \
	echo "=== xcheck eco netlist"; $(XCHECK_NETLIST) --netlist $(ECO_PNR)/6_final.v --out $(ECO_OWN_DIR)/xcheck_netlist || status=1; \
	echo "=== test-xcheck-netlist"; $(OWN_MAKE) test-xcheck-netlist || status=1; \
	echo "=== slvt-share eco"; python3 scripts/slvt_share.py --partition $(SLICE_DIR) --top $(ECO_PNR) --limit $(SLVT_LIMIT) || status=1; \
	echo "=== flat-timing eco"; $(OWN_MAKE) flat-timing-eco || status=1; \
	echo "=== gate-bist pme eco"; \
	$(GATE_BIST_ECO) --out $(ECO_OWN_DIR)/gate_bist/pass || status=1; \
	$(GATE_BIST_ECO) --plusargs '+test_mode' --out $(ECO_OWN_DIR)/gate_bist/test_mode || status=1; \
	$(GATE_BIST_ECO) --plusargs '$(STUCK_SLICE2) +bist_expect=400' --out $(ECO_OWN_DIR)/gate_bist/stuck_counter || status=1; \
	$(GATE_BIST_ECO) --plusargs '$(STUCK_STAGING) +bist_expect=200000' --out $(ECO_OWN_DIR)/gate_bist/stuck_staging || status=1; \
	echo "=== test-release-layouts"; $(OWN_MAKE) test-release-layouts || status=1; \
	exit $$status

# the four-state check on the routed netlists of the patched top and the partition
XCHECK_NETLIST = python3 scripts/xcheck.py --kit-models $(KIT_CELLS) --simulator '$(CHECK_SIM_GATES)' \
	--netlist $(SLICE_DIR)/6_final.v

# the ECO netlist with the D pin of the BIST's done register left open must show mbist_done unknown
test-xcheck-netlist: $(ECO_PNR)/6_final.odb
	@dir=$(ECO_OWN_DIR)/xcheck_open_done; mkdir -p $$dir; \
	perl -0pe 's/(\\u_mbist_control\.done\$$_DFFE_PP_  \(\.CLK\([^)]*\),\s*\.QN\([^)]*\),\s*)\.D\([^)]*\)/$$1.D()/' \
	  $(ECO_PNR)/6_final.v > $$dir/pme.v; \
	if cmp -s $(ECO_PNR)/6_final.v $$dir/pme.v; then echo "test-xcheck-netlist: the D pin was not found"; exit 1; fi; \
	if $(XCHECK_NETLIST) --netlist $$dir/pme.v --out $$dir > $$dir.log 2>&1; then \
	  echo "test-xcheck-netlist: the broken netlist passed"; exit 1; fi; \
	grep -q '^FAIL: mbist_done unknown' $$dir.log || { echo "test-xcheck-netlist: mbist_done was not found unknown, see $$dir.log"; exit 1; }; \
	grep '^FAIL:' $$dir.log | sed 's/^/test-xcheck-netlist: /'; echo "test-xcheck-netlist: pass"

GATE_BIST_ECO = python3 tb/gate/gate_bist.py --pnr-dir $(ECO_LEVELS) --kit-models $(KIT_CELLS) --simulator '$(GATE_BIST_SIM)' --level pme

# every level from the sources to GDS, its floorplan check, its whole sign-off, and the project's own
# checks; then release 1.1 on the released top, its sign-off and the same checks; then release 1.3,
# the 1 GHz grade with spare cells, its digests, its sign-off and its own checks; then release 1.4,
# the flag wired from release 1.3's spares, its digests, its sign-off and its own checks; then release
# 1.5, both levels laid out again with the SRAM clock gates, its digests, its sign-off and own checks
signoff: backend-pme_slice backend-pme
	scripts/ci_steps.sh check-floorplan signoff-pme_slice signoff-pme own-checks eco signoff-pme_eco own-checks-eco \
	  release-1.1-layouts test-release-1.1-layouts backend-grade grade-release-1.3-layouts grade-test-release-1.3-layouts \
	  signoff-pme_slice_$(GRADE) signoff-pme_$(GRADE) own-checks-grade eco-flag grade-release-1.4-layouts \
	  grade-test-release-1.4-layouts signoff-pme_$(GRADE)_eco grade-own-checks-flag backend-lp lp-grade-release-1.5-layouts \
	  lp-grade-test-release-1.5-layouts signoff-pme_slice_lp signoff-pme_lp own-checks-lp

signoff-%:
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$*

# the static drop at the virus load before the IR repair stage of each level and after it; the
# after maps read the whole sign-off runs, so make signoff comes first
IR_MAP = python3 scripts/ir_map.py --limit
IR_TOP_BOXES = --keepout-def $(PNR_DIR)/pme/6_final.def --block 'u_slice[0-3]'

# A drop over the share before the stage fails those runs, which is expected; a run that wrote no
# drops leaves the map script without its input, and that stops the target.
ir-maps:
	-$(SIGNOFF) run signoff/pme_slice.toml --only power,ir -D layout=ir_before --out $(SIGNOFF_DIR)/pme_slice.ir_before
	-$(SIGNOFF) run signoff/pme.toml --only power,ir -D layout=ir_before --out $(SIGNOFF_DIR)/pme.ir_before
	$(IR_MAP) 0.6 $(SIGNOFF_DIR)/pme_slice.ir_before --level pme_slice \
	  --label "before the IR repair stage" --out doc/images/pme_slice_ir_before.png
	$(IR_MAP) 0.6 $(SIGNOFF_DIR)/pme_slice --level pme_slice \
	  --label "after the IR repair stage" --out doc/images/pme_slice_ir_after.png
	$(IR_MAP) 1.8 $(SIGNOFF_DIR)/pme.ir_before --level pme $(IR_TOP_BOXES) \
	  --label "before the IR repair stage" --out doc/images/pme_ir_before.png
	$(IR_MAP) 1.8 $(SIGNOFF_DIR)/pme --level pme $(IR_TOP_BOXES) \
	  --label "after the IR repair stage" --out doc/images/pme_ir_after.png

# The partition's placement, equivalence, floorplan, scan and spare checks and early sign-off run on
# the 1 GHz grade, whose layouts hold the spare groups, so that every landing places and proves
# them. The grade's partition takes its pins from the routed 850 MHz partition, which the top's
# early sign-off builds first. That top stays at 850 MHz, because the grade's top takes its pins
# from release 1.1's final top, whose build would double CI's time.
CI_STEPS = quick-pme_slice quick-pme quick-pme_eco quick-pme_slice_1ghz quick-pme_1ghz quick-pme_1ghz_eco coverage-pme_slice \
	coverage-pme mutants-pme_slice mutants-pme \
	early-pme grade-place-pme_slice grade-equivalence-pme_slice grade-check-floorplan-pme_slice grade-test-check-floorplan \
	grade-test-check-floorplan-hold grade-check-spares-pme_slice grade-test-check-spares-lost-hold \
	grade-test-check-spares-missing-group grade-early-pme_slice quick-pme_slice_lp quick-pme_lp quick-pme_slice_4k quick-pme_4k \
	unit-benches test-unit-benches

ci:
	scripts/ci_steps.sh $(CI_STEPS)

# releases 1.2 and 1.3: the 1 GHz speed grade of release 1.1, laid out again with spare cells in 1.3
# The grade is release 1.1's function (the patched copy) laid again at a 1.000 ns clk_core period in
# the same outlines and pins. It runs the same make targets in folders of its own, with the period
# in PME_CORE_PERIOD, which the constraints read, and the grade's name in PME_GRADE, which selects
# the grade's flow settings. Left unset, both give release 1.1's period and settings.
GRADE = 1ghz
GRADE_PERIOD_PS = 1000
GRADE_PERIOD_NS = 1.0
GRADE_SYNTH = build/synth_$(GRADE)
GRADE_PNR = build/pnr_$(GRADE)
GRADE_OWN = build/own_$(GRADE)
# the grade's patched copy of the sources; release 1.5 names its own
GRADE_SRC = $(ECO_DIR)
GRADE_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(GRADE_SRC)/design.json'))['files']))")
GRADE_DESIGN_FLAGS =
GRADE_DESIGNS = $(GRADE_SRC)/design_$(GRADE).json $(GRADE_SRC)/pme_slice_$(GRADE).json

.PHONY: grade-designs grade-% backend-grade handoff-grade routed-picture-grade

$(GRADE_DESIGNS) &: $(GRADE_SRC)/design.json designs/pme_slice.json scripts/grade_design.py
	python3 scripts/grade_design.py --eco $(GRADE_SRC)/design.json --partition designs/pme_slice.json \
	  --period-ns $(GRADE_PERIOD_NS) --name $(GRADE) $(GRADE_DESIGN_FLAGS)

grade-designs: $(GRADE_DESIGNS)

quick-pme_slice_$(GRADE) quick-pme_$(GRADE) coverage-pme_$(GRADE) mutants-pme_$(GRADE): $(GRADE_DESIGNS)

# any target of the flow in the grade's folders: make grade-place-pme_slice, grade-backend-pme
grade_make = $(MAKE) --no-print-directory PNR_DIR=$(GRADE_PNR) SYNTH_DIR=$(GRADE_SYNTH) OWN_DIR=$(GRADE_OWN) \
	RTL_FILES="$(GRADE_RTL_FILES)" PME_CORE_PERIOD=$(GRADE_PERIOD_PS) PME_GRADE=$(GRADE) CONFIG_SUFFIX=_$(GRADE)

grade-%: $(GRADE_DESIGNS)
	$(grade_make) $*

# the grade copies its pins from release 1.1's final layouts, which must be the released ones
backend-grade: $(GRADE_DESIGNS) $(ECO_PNR)/release_layouts.txt $(ECO_PNR)/release_1.1_layouts.txt
	$(grade_make) backend-pme_slice backend-pme

# The grade's sign-off starts from release 1.1's final layouts (the frozen check's start), which must
# be the released ones (review finding R34).
signoff-pme_slice_$(GRADE) signoff-pme_$(GRADE): $(GRADE_DESIGNS) $(ECO_PNR)/release_1.1_layouts.txt

# release 1.3: the grade's final layouts, which its next metal change starts from, run in the grade's
# folders as grade-release-1.3-layouts and grade-test-release-1.3-layouts
RELEASE_1_3 = eco/release_1.3.sha256
RELEASE_1_3_LAYOUTS = pme_slice/6_final.def pme_slice/6_final.gds pme/6_final.def pme/6_final.gds

.PHONY: release-1.3-layouts test-release-1.3-layouts

release-1.3-layouts: $(PNR_DIR)/release_1.3_layouts.txt

$(PNR_DIR)/release_1.3_layouts.txt: $(RELEASE_1_3) scripts/layout_digest.py $(addprefix $(PNR_DIR)/,$(RELEASE_1_3_LAYOUTS))
	$(call check_digests,$(RELEASE_1_3))

# a changed byte in the top's final DEF must fail that check
test-release-1.3-layouts: $(PNR_DIR)/release_1.3_layouts.txt
	@$(call test_digests,test-release-1.3-layouts,$(RELEASE_1_3),$(RELEASE_1_3_LAYOUTS),pme/6_final.def)

# the cost of one spare at a group's reach, from the kit's Liberty, for the specification
doc/spare_cost.txt: scripts/spare_cost.tcl constraints/pme.sdc $(FLOW_HOME)/platforms/asap7/setRC.tcl
	mkdir -p build/spare_cost
	SPARE_COST_WORK=build/spare_cost sta -no_splash -threads 1 -exit scripts/spare_cost.tcl > $@.new 2> build/spare_cost/sta.log \
	  || { cat build/spare_cost/sta.log; rm -f $@.new; exit 1; }
	mv $@.new $@

# The grade's static drop at the virus load in release 1.2 and in release 1.3. Release 1.2's maps read
# the sign-off runs of a build of its commit, 80f4188, in IR_RELEASE_1_2 (the partition's whole run
# and the top's power and ir groups beside it); release 1.3's read those of make signoff.
IR_RELEASE_1_2 ?= ../release_1.2/build/signoff
IR_GRADE_BOXES = --keepout-def $(GRADE_PNR)/pme/6_final.def --block 'u_slice[0-3]'

.PHONY: ir-maps-grade

ir-maps-grade:
	$(IR_MAP) 0.6 $(IR_RELEASE_1_2)/pme_slice_1ghz --level pme_slice --label "release 1.2" \
	  --out doc/images/pme_slice_1ghz_ir_1.2.png
	$(IR_MAP) 0.6 $(SIGNOFF_DIR)/pme_slice_1ghz --level pme_slice --label "release 1.3" \
	  --out doc/images/pme_slice_1ghz_ir_1.3.png
	$(IR_MAP) 1.8 $(IR_RELEASE_1_2)/pme_1ghz --level pme $(IR_GRADE_BOXES) --label "release 1.2" \
	  --out doc/images/pme_1ghz_ir_1.2.png
	$(IR_MAP) 1.8 $(SIGNOFF_DIR)/pme_1ghz --level pme $(IR_GRADE_BOXES) --label "release 1.3" \
	  --out doc/images/pme_1ghz_ir_1.3.png

# the README's picture of the grade's routed top with its spare groups marked; the labels are
# drawn only in the GUI's session
routed-picture-grade: $(GRADE_PNR)/pme/6_final.def
	QT_QPA_PLATFORM=offscreen PICTURE_LEVEL=pme PICTURE_DEF=$(GRADE_PNR)/pme/6_final.def PICTURE_SPARES=1 \
	  PICTURE_PNG=$(GRADE_PNR)/pme/routed_large.png openroad -gui -exit -no_init scripts/layout_picture.tcl
	convert $(GRADE_PNR)/pme/routed_large.png -resize 800x800 -colors 64 doc/images/pme_1ghz_spares.png

# release 1.3's views for chip integration, in a folder of their own beside release 1.1's
handoff-grade: $(GRADE_DESIGNS)
	$(grade_make) handoff HANDOFF_DIR=build/handoff_$(GRADE) HANDOFF_TOP=$(GRADE_PNR)/pme \
	  HANDOFF_NOTE=doc/handoff_$(GRADE).txt

include scripts/grade_checks.mk

# a grade's settings rebuild its layouts from the floorplan on
ifneq ($(PME_GRADE),)
$(PNR_DIR)/pme_slice/1_floorplan.odb: flow/pme_slice/grade_$(PME_GRADE).tcl flow/lib/grade.tcl flow/lib/spares.tcl
$(PNR_DIR)/pme/1_floorplan.odb: flow/pme/grade_$(PME_GRADE).tcl flow/lib/grade.tcl flow/lib/spares.tcl
endif

# release 1.4: the transfer-error flag in STATUS, a metal-only change on release 1.3's top
# The RTL and bench change is a second patch on release 1.1's patched copy. The change wires spares
# of release 1.3's final top, in the grade's folders, once release 1.3's digests are seen to match.
FLAG_PATCH = eco/error_flag.patch
FLAG_DESIGN = $(FLAG_DIR)/design_$(GRADE).json
# the grade's released layouts are read as they stand, never remade for a newer date
FLAG_HOLD = $(addprefix -o ,$(GRADE_LAYOUTS) $(GRADE_PNR)/pme/6_final.gds $(GRADE_PNR)/pme_slice/6_final.gds \
	$(foreach corner,ss tt ff,$(GRADE_PNR)/pme_slice/views/pme_slice_$(corner).lib))

.PHONY: eco-flag flag-sources

$(FLAG_DIR)/design.json: $(ECO_PATCH) $(FLAG_PATCH) design.json $(shell find rtl tb -type f) scripts/eco_sources.py
	python3 scripts/eco_sources.py --patch $(ECO_PATCH) --patch $(FLAG_PATCH) --out $(FLAG_DIR)

$(FLAG_DESIGN): $(FLAG_DIR)/design.json designs/pme_slice.json scripts/grade_design.py
	python3 scripts/grade_design.py --eco $(FLAG_DIR)/design.json --partition designs/pme_slice.json \
	  --period-ns $(GRADE_PERIOD_NS) --name $(GRADE)

flag-sources: $(FLAG_DESIGN)

quick-pme_$(GRADE)_eco coverage-pme_$(GRADE)_eco mutants-pme_$(GRADE)_eco signoff-pme_$(GRADE)_eco: $(FLAG_DESIGN)

eco-flag: $(FLAG_DESIGN)
	$(grade_make) $(FLAG_HOLD) flag-synth flag-layout

# release 1.4's final DEF and GDS, and the check failing on a changed DEF, run in the grade's folders
# as grade-release-1.4-layouts and grade-test-release-1.4-layouts
RELEASE_1_4 = eco/release_1.4.sha256
RELEASE_1_4_LAYOUTS = pme_flag/6_final.def pme_flag/6_final.gds

.PHONY: release-1.4-layouts test-release-1.4-layouts handoff-grade-eco routed-picture-flag

release-1.4-layouts: $(PNR_DIR)/release_1.4_layouts.txt

$(PNR_DIR)/release_1.4_layouts.txt: $(RELEASE_1_4) scripts/layout_digest.py $(addprefix $(PNR_DIR)/,$(RELEASE_1_4_LAYOUTS))
	$(call check_digests,$(RELEASE_1_4))

test-release-1.4-layouts: $(PNR_DIR)/release_1.4_layouts.txt
	@$(call test_digests,test-release-1.4-layouts,$(RELEASE_1_4),$(RELEASE_1_4_LAYOUTS),pme_flag/6_final.def)

# release 1.4's digests and own checks read its layouts as eco-flag left them
grade-release-1.4-layouts grade-test-release-1.4-layouts grade-own-checks-flag: grade-%: $(FLAG_DESIGN)
	$(grade_make) $(FLAG_HOLD) $*

# the README's picture of the east channel group after release 1.4's change, its nets highlighted;
# the highlight is drawn only in the GUI's session
FLAG_PICTURE_AREA = 155 141 200 157

routed-picture-flag: $(GRADE_PNR)/pme_flag/6_final.def
	QT_QPA_PLATFORM=offscreen PICTURE_LEVEL=pme PICTURE_DEF=$< PICTURE_NETS=$(GRADE_PNR)/pme_flag/changed_nets.txt \
	  PICTURE_AREA="$(FLAG_PICTURE_AREA)" PICTURE_PNG=$(GRADE_PNR)/pme_flag/flag_large.png \
	  openroad -gui -exit -no_init scripts/layout_picture.tcl
	convert $(GRADE_PNR)/pme_flag/flag_large.png -resize 900x900 -colors 64 doc/images/pme_1ghz_flag.png

# release 1.4's views for chip integration, beside release 1.3's
handoff-grade-eco: $(FLAG_DESIGN)
	$(grade_make) $(FLAG_HOLD) handoff HANDOFF_DIR=build/handoff_$(GRADE)_eco HANDOFF_TOP=$(GRADE_PNR)/pme_flag \
	  HANDOFF_NOTE=doc/handoff_$(GRADE)_eco.txt
include scripts/flag_checks.mk

# release 1.5: the 850 MHz design laid out again for less power at the virus load
# Release 1.1's function with the SRAM clock gates of a second patch, in release 1.1's outlines,
# pins, SRAM places and grid. It runs the grade's targets with its own name, period and patched copy:
# make lp-backend-grade, lp-grade-place-pme_slice, lp-own-checks-lp.
LP_PATCH = eco/sram_clock_gate.patch
LP_DIR = build/eco_lp
LP_DESIGNS = $(LP_DIR)/design_lp.json $(LP_DIR)/pme_slice_lp.json
lp_make = $(MAKE) --no-print-directory GRADE=lp GRADE_PERIOD_PS=1176 GRADE_PERIOD_NS=1.176 GRADE_SRC=$(LP_DIR) \
	GRADE_DESIGN_FLAGS=--partition-sources

.PHONY: backend-lp lp-sources

$(LP_DIR)/design.json: $(ECO_PATCH) $(LP_PATCH) design.json $(shell find rtl tb -type f) scripts/eco_sources.py
	python3 scripts/eco_sources.py --patch $(ECO_PATCH) --patch $(LP_PATCH) --out $(LP_DIR)

ifneq ($(GRADE),lp)
$(LP_DESIGNS): $(LP_DIR)/design.json designs/pme_slice.json scripts/grade_design.py
	$(lp_make) grade-designs
endif

lp-sources: $(LP_DESIGNS)

lp-%: $(LP_DESIGNS)
	$(lp_make) $*

backend-lp: lp-backend-grade

quick-pme_slice_lp quick-pme_lp coverage-pme_slice_lp coverage-pme_lp mutants-pme_slice_lp mutants-pme_lp: $(LP_DESIGNS)

# release 1.5 takes its pins and frozen outlines from release 1.1's final layouts
signoff-pme_slice_lp signoff-pme_lp: $(LP_DESIGNS) $(ECO_PNR)/release_1.1_layouts.txt

# release 1.5's final layouts, checked in its own folders as lp-grade-release-1.5-layouts
RELEASE_1_5 = eco/release_1.5.sha256
RELEASE_1_5_LAYOUTS = pme_slice/6_final.def pme_slice/6_final.gds pme/6_final.def pme/6_final.gds

.PHONY: release-1.5-layouts test-release-1.5-layouts own-checks-lp own-checks-release-1.5 test-check-floorplan-lp \
	handoff-lp signoff-release-1.5

release-1.5-layouts: $(PNR_DIR)/release_1.5_layouts.txt

$(PNR_DIR)/release_1.5_layouts.txt: $(RELEASE_1_5) scripts/layout_digest.py $(addprefix $(PNR_DIR)/,$(RELEASE_1_5_LAYOUTS))
	$(call check_digests,$(RELEASE_1_5))

test-release-1.5-layouts: $(PNR_DIR)/release_1.5_layouts.txt
	@$(call test_digests,test-release-1.5-layouts,$(RELEASE_1_5),$(RELEASE_1_5_LAYOUTS),pme/6_final.def)

# the own checks of release 1.5, in its folders: make own-checks-lp
LP_CHECKS = flat-timing-grade scan-shift-grade xcheck-grade slvt-share-grade check-floorplan-grade release-grid \
	ir-block-grade gate-bist-grade
LP_TESTS = test-flat-timing-grade test-scan-shift-grade test-xcheck-grade test-xcheck-netlist-grade test-slvt-share \
	test-check-floorplan-lp test-release-grid test-ir-block test-gate-bist-grade

own-checks-lp: $(LP_DESIGNS)
	$(lp_make) own-checks-release-1.5

own-checks-release-1.5:
	@status=0; for target in $(LP_CHECKS) $(LP_TESTS); do \
	  echo "=== $$target"; $(OWN_MAKE) $$target RELEASE_GRID_PNR=$(GRADE_PNR) || { status=1; echo "=== $$target FAILED"; }; \
	done; exit $$status

# the turned SRAM; releases 1.5 and 1.6 have no spares
test-check-floorplan-lp:
	@$(call grade_need,$(GRADE_PNR)/pme_slice/placed.def $(GRADE_PNR)/pme_slice/placed.odb)
	@$(call grade_quiet,test-check-floorplan,^FAIL\|^check_floorplan )

# release 1.5's views for chip integration, beside release 1.1's
handoff-lp: $(LP_DESIGNS)
	$(lp_make) handoff-grade

# Release 1.5 on its own: releases 1.0 and 1.1 are built and checked against their digests first,
# since release 1.5 takes their pins, outlines and grid.
signoff-release-1.5: $(LP_DESIGNS) $(ECO_PNR)/release_layouts.txt $(ECO_PNR)/release_1.1_layouts.txt
	scripts/ci_steps.sh backend-lp lp-grade-release-1.5-layouts lp-grade-test-release-1.5-layouts signoff-pme_slice_lp \
	  signoff-pme_lp own-checks-lp

include scripts/release_grid.mk
include scripts/power_breakdown.mk
include scripts/quick_power.mk
include scripts/power_map.mk

# release 1.6: a derivative with counters for 4,096 pages per slice on fakeram_256x128
# Release 1.5's design with the derivative's RTL and bench changes in a third patch, laid out in
# outlines of its own. It runs the grade's targets with its own name and patched copy:
# make 4k-backend-grade, 4k-grade-place-pme_slice, own-checks-4k.
PAGES_PATCH = eco/pages_4k.patch
PAGES_DIR = build/eco_4k
PAGES_DESIGNS = $(PAGES_DIR)/design_4k.json $(PAGES_DIR)/pme_slice_4k.json
pages_make = $(MAKE) --no-print-directory GRADE=4k GRADE_PERIOD_PS=1176 GRADE_PERIOD_NS=1.176 GRADE_SRC=$(PAGES_DIR) \
	GRADE_DESIGN_FLAGS="--partition-sources --top-plusargs --macro fakeram_256x64=fakeram_256x128"

.PHONY: backend-4k pages-sources

$(PAGES_DIR)/design.json: $(ECO_PATCH) $(LP_PATCH) $(PAGES_PATCH) design.json $(shell find rtl tb -type f) scripts/eco_sources.py
	python3 scripts/eco_sources.py --patch $(ECO_PATCH) --patch $(LP_PATCH) --patch $(PAGES_PATCH) --out $(PAGES_DIR)

ifneq ($(GRADE),4k)
$(PAGES_DESIGNS): $(PAGES_DIR)/design.json designs/pme_slice.json scripts/grade_design.py
	$(pages_make) grade-designs
endif

pages-sources: $(PAGES_DESIGNS)

4k-%: $(PAGES_DESIGNS)
	$(pages_make) $*

# the derivative takes no pins or outline of an earlier release, so it needs none of their layouts
backend-4k: $(PAGES_DESIGNS)
	$(pages_make) grade-backend-pme_slice grade-backend-pme

quick-pme_slice_4k quick-pme_4k coverage-pme_slice_4k coverage-pme_4k mutants-pme_slice_4k mutants-pme_4k \
	signoff-pme_slice_4k signoff-pme_4k: $(PAGES_DESIGNS)

# release 1.6's final layouts, checked in its own folders as 4k-grade-release-1.6-layouts
RELEASE_1_6 = eco/release_1.6.sha256
RELEASE_1_6_LAYOUTS = pme_slice/6_final.def pme_slice/6_final.gds pme/6_final.def pme/6_final.gds

.PHONY: release-1.6-layouts test-release-1.6-layouts handoff-4k signoff-release-1.6

release-1.6-layouts: $(PNR_DIR)/release_1.6_layouts.txt

$(PNR_DIR)/release_1.6_layouts.txt: $(RELEASE_1_6) scripts/layout_digest.py $(addprefix $(PNR_DIR)/,$(RELEASE_1_6_LAYOUTS))
	$(call check_digests,$(RELEASE_1_6))

test-release-1.6-layouts: $(PNR_DIR)/release_1.6_layouts.txt
	@$(call test_digests,test-release-1.6-layouts,$(RELEASE_1_6),$(RELEASE_1_6_LAYOUTS),pme/6_final.def)

# release 1.6's views for chip integration
handoff-4k: $(PAGES_DESIGNS)
	$(pages_make) handoff-grade

# Release 1.6 on its own, which make signoff leaves out: its layouts from the sources, their digests,
# the whole sign-off of both levels and the own checks.
signoff-release-1.6: $(PAGES_DESIGNS)
	scripts/ci_steps.sh backend-4k 4k-grade-release-1.6-layouts 4k-grade-test-release-1.6-layouts signoff-pme_slice_4k \
	  signoff-pme_4k own-checks-4k

# the own checks of release 1.6, in its folders; the gate-level BIST takes its file lists from the
# patched copy
PAGES_CHECKS = flat-timing-grade scan-shift-grade xcheck-grade slvt-share-grade check-floorplan-grade ir-block-grade \
	gate-bist-grade
PAGES_TESTS = test-flat-timing-grade test-scan-shift-grade test-xcheck-grade test-xcheck-netlist-grade test-slvt-share \
	test-check-floorplan-lp test-ir-block test-gate-bist-grade

.PHONY: own-checks-4k own-checks-release-1.6

own-checks-4k: $(PAGES_DESIGNS)
	$(pages_make) own-checks-release-1.6 GATE_BIST_SOURCES=$(PAGES_DIR)/src

own-checks-release-1.6:
	@status=0; for target in $(PAGES_CHECKS) $(PAGES_TESTS); do \
	  echo "=== $$target"; $(OWN_MAKE) $$target || { status=1; echo "=== $$target FAILED"; }; \
	done; exit $$status

# the README's picture of release 1.6's routed top beside release 1.5's, at one scale
PAGES_PICTURE = build/pnr_4k/picture

.PHONY: routed-picture-4k

routed-picture-4k: build/pnr_4k/pme/6_final.def build/pnr_lp/pme/6_final.def
	mkdir -p $(PAGES_PICTURE)/pme_slice $(PAGES_PICTURE)/lp/pme_slice
	cp build/pnr_4k/pme_slice/views/pme_slice.lef $(PAGES_PICTURE)/pme_slice/
	cp build/pnr_lp/pme_slice/views/pme_slice.lef $(PAGES_PICTURE)/lp/pme_slice/
	mkdir -p $(PAGES_PICTURE)/pme $(PAGES_PICTURE)/lp/pme
	ln -sfn $(abspath build/pnr_4k/pme/6_final.def) $(PAGES_PICTURE)/pme/6_final.def
	ln -sfn $(abspath build/pnr_lp/pme/6_final.def) $(PAGES_PICTURE)/lp/pme/6_final.def
	QT_QPA_PLATFORM=offscreen PICTURE_LEVEL=pme PICTURE_DEF=$(PAGES_PICTURE)/pme/6_final.def \
	  PICTURE_PNG=$(PAGES_PICTURE)/pme_4k_large.png $(OPENROAD) -exit -no_init scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEVEL=pme PICTURE_DEF=$(PAGES_PICTURE)/lp/pme/6_final.def \
	  PICTURE_PNG=$(PAGES_PICTURE)/pme_lp_large.png $(OPENROAD) -exit -no_init scripts/layout_picture.tcl
	# heights in proportion to the dies, 365.31 and 296.19 um
	convert $(PAGES_PICTURE)/pme_lp_large.png -resize x649 $(PAGES_PICTURE)/pme_lp.png
	convert $(PAGES_PICTURE)/pme_4k_large.png -resize x800 $(PAGES_PICTURE)/pme_4k.png
	convert -background white -gravity south $(PAGES_PICTURE)/pme_lp.png -size 40x800 xc:white \
	  $(PAGES_PICTURE)/pme_4k.png +append -colors 64 doc/images/pme_4k_routed.png

include scripts/unit_benches.mk
include scripts/hold_buffers.mk
