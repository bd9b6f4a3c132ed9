# release 1.4: the transfer-error flag, synthesized by gatesyn and wired from release 1.3's spares by
# laypnr on the grade's final top, streamed by KLayout. It runs in the grade's folders (make
# grade-flag-layout), where PNR_DIR is the grade's; the patched sources are the Makefile's.

FLAG_DIR ?= build/eco_flag
FLAG_SYNTH = $(FLAG_DIR)/synth/pme
FLAG_PNR = $(PNR_DIR)/pme_flag
FLAG_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(FLAG_DIR)/design.json'))['files']))")

flag_run = mkdir -p $(FLAG_PNR)/reports && $(call pnr_env,pme) PNR_RESULTS=$(FLAG_PNR) PNR_HOOKS=$(PNR_HOOKS) $(1) \
	$(PNR) -exit flow/pme/$(2).tcl 2>&1 | tee $(FLAG_PNR)/$(2).log; test $${PIPESTATUS[0]} -eq 0

.PHONY: flag-synth flag-layout flag-views flag-flat-timing flag-paths

# the patched RTL at the grade's period, which the change's equivalence is proved against
$(FLAG_SYNTH)/synth.v: $(FLAG_DIR)/design.json constraints/pme.sdc constraints/pme_layout.sdc tools/synth.tcl
	rm -rf $(@D).new
	mkdir -p $(@D).new
	$(GATESYN) tools/synth.tcl pme $(@D).new constraints/pme_layout.sdc $(FLAG_RTL_FILES) > $(@D).new/synth.log 2>&1 \
	  || { tail -20 $(@D).new/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(@D).new/synth.log
	rm -rf $(@D)
	mv $(@D).new $(@D)

flag-synth: $(FLAG_SYNTH)/synth.v

# the spares wired on release 1.3's final top, once its rebuilt layouts are seen to be the released ones
$(FLAG_PNR)/6_eco_netlist.odb: $(PNR_DIR)/release_1.3_layouts.txt $(TOP_DIR)/6_final.odb flow/pme/flag_eco.tcl \
  flow/lib/spares.tcl flow/lib/clock.tcl
	$(call flag_run,ECO_START=$(TOP_DIR)/6_final.odb,flag_eco)

# the changed nets routed alone, the released wires held as special wires
$(FLAG_PNR)/flag_routed.def: $(FLAG_PNR)/6_eco_netlist.odb flow/pme/flag_route.tcl
	$(call flag_run,,flag_route)

$(FLAG_PNR)/flag_spliced.def: $(FLAG_PNR)/flag_routed.def flow/lib/splice_nets.py
	python3 flow/lib/splice_nets.py --target $(FLAG_PNR)/6_eco_netlist.def --routed $< \
	  --nets $(FLAG_PNR)/changed_nets.txt --out $@

$(FLAG_PNR)/6_final.odb: $(FLAG_PNR)/flag_spliced.def flow/pme/flag_finish.tcl $(PNR_HOOKS)/extract.tcl $(SLICE_VIEWS)
	$(call flag_run,,flag_finish)

$(FLAG_PNR)/6_final.gds: $(FLAG_PNR)/6_final.odb $(SLICE_DIR)/6_final.gds flow/lib/stream_gds.py flow/lib/merge_gds.py
	$(KLAYOUT) -zz -r flow/lib/stream_gds.py -rd source=$(FLAG_PNR)/6_final.def -rd out=$(FLAG_PNR)/6_final_top.gds \
	  -rd tech=$(KIT)/KLayout/asap7.lyt -rd allow_empty="fakeram7_64x256 pme_slice" \
	  -rd lefs="$(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT)/lef/fakeram7_64x256.lef $(SLICE_DIR)/views/pme_slice.lef" \
	  -rd cells="$(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" 2>&1 | tee $(FLAG_PNR)/gds.log; \
	test $${PIPESTATUS[0]} -eq 0
	$(KLAYOUT) -zz -r flow/lib/merge_gds.py -rd source=$(FLAG_PNR)/6_final_top.gds -rd out=$@ \
	  -rd blocks=$(SLICE_DIR)/6_final.gds -rd block_lefs="$(SLICE_DIR)/views/pme_slice.lef $(KIT)/lef/fakeram7_64x256.lef" \
	  -rd allow_empty=fakeram7_64x256 2>&1 | tee -a $(FLAG_PNR)/gds.log; \
	test $${PIPESTATUS[0]} -eq 0

flag-layout: $(FLAG_PNR)/6_final.gds

# timing views and resolved constraints of release 1.4's top, one session a corner or mode
$(FLAG_PNR)/views/pme_%.lib: $(FLAG_PNR)/6_final.odb $(SLICE_VIEWS) $(SLICE_DIR)/views/pme_slice_tt.lib flow/pme/views.tcl \
  flow/lib/views.tcl constraints/pme.sdc
	$(call pnr_env,pme) PNR_RESULTS=$(FLAG_PNR) VIEW_CORNER=$(shell echo $* | tr a-z A-Z) $(PNR) -exit flow/pme/views.tcl 2>&1 \
	  | tee $(FLAG_PNR)/views_$*.log; test $${PIPESTATUS[0]} -eq 0

$(FLAG_PNR)/views/pme_%.sdc: $(FLAG_PNR)/6_final.odb $(SLICE_VIEWS) flow/lib/handoff_sdc.tcl constraints/pme.sdc \
  constraints/pme_%.sdc
	$(call pnr_env,pme) PNR_RESULTS=$(FLAG_PNR) SDC_LEVEL=pme SDC_MODE=$* $(PNR) -exit flow/lib/handoff_sdc.tcl 2>&1 \
	  | tee $(FLAG_PNR)/sdc_$*.log; test $${PIPESTATUS[0]} -eq 0

flag-views: $(FLAG_PNR)/views/pme_ss.lib $(FLAG_PNR)/views/pme_tt.lib $(FLAG_PNR)/views/pme_ff.lib

# flat timing of release 1.4's top with release 1.3's partition, in every mode and corner
FLAG_FLAT = $(call pnr_env,pme) PNR_RESULTS=$(FLAG_PNR) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_FAULT= $(PNR) -exit \
	flow/pme/flat.tcl 2>&1 | tee $(FLAG_PNR)/flat_$(3).log; test $${PIPESTATUS[0]} -eq 0

flag-flat-timing: $(FLAG_PNR)/6_final.odb $(SLICE_DIR)/6_final.odb
	@status=0; for run in $(FLAT_RUNS); do \
	  rm -f $(FLAG_PNR)/flat_$$run.rpt; \
	  mode=$${run%_*}; corner=$$(echo $${run#*_} | tr a-z A-Z); \
	  ( $(call FLAG_FLAT,$$mode,$$corner,$$run) ) > /dev/null 2>&1 || status=1; \
	  grep -h '^flat: .*\(skew\|wns\|pass\)\|^FAIL' $(FLAG_PNR)/flat_$$run.rpt || { echo "FAIL: $$run wrote no report"; status=1; }; \
	done; exit $$status

# setup at SS and hold at FF of each path that the change alters, on release 1.3's top and on
# release 1.4's, from each layout's own extraction
flag-paths: $(FLAG_PNR)/6_final.odb
	$(call pnr_env,pme) PNR_RESULTS=$(FLAG_PNR) PATHS_ODB=$(TOP_DIR)/6_final.odb PATHS_SPEF=$(TOP_DIR)/6_final.spef \
	  PATHS_REPORT=$(FLAG_PNR)/reports/paths_release_1.3.txt $(PNR) -exit flow/pme/flag_paths.tcl > $(FLAG_PNR)/paths_1.3.log 2>&1 \
	  || { tail -5 $(FLAG_PNR)/paths_1.3.log; exit 1; }
	$(call pnr_env,pme) PNR_RESULTS=$(FLAG_PNR) PATHS_ODB=$(FLAG_PNR)/6_final.odb PATHS_SPEF=$(FLAG_PNR)/6_final.spef \
	  PATHS_REPORT=$(FLAG_PNR)/reports/paths_release_1.4.txt $(PNR) -exit flow/pme/flag_paths.tcl > $(FLAG_PNR)/paths_1.4.log 2>&1 \
	  || { tail -5 $(FLAG_PNR)/paths_1.4.log; exit 1; }
	paste -d '|' $(FLAG_PNR)/reports/paths_release_1.3.txt $(FLAG_PNR)/reports/paths_release_1.4.txt
