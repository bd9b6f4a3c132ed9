# release 1.1: synthesis of the patched top by gatesyn, and the ECO on the released top's routed
# database by laypnr and KLayout. The patched sources and the release check are the Makefile's.

ECO_DIR ?= build/eco
ECO_PNR = $(PNR_DIR)/pme_eco
ECO_SYNTH = $(ECO_DIR)/synth/pme

eco_run = $(call pnr_env,pme) PNR_RESULTS=$(ECO_PNR) PNR_HOOKS=$(PNR_HOOKS) $(1) $(PNR) -exit flow/pme/$(2).tcl 2>&1 \
	| tee $(ECO_PNR)/$(2).log; test $${PIPESTATUS[0]} -eq 0

.PHONY: synth-eco layout-eco views-eco backend-eco

# the resynthesized patched top, which the ECO's equivalence is proved against
$(ECO_SYNTH)/synth.v: $(ECO_DIR)/design.json constraints/pme.sdc constraints/pme_layout.sdc tools/synth.tcl
	rm -rf $(@D).new
	mkdir -p $(@D).new
	$(GATESYN) tools/synth.tcl pme $(@D).new constraints/pme_layout.sdc $(ECO_RTL_FILES) > $(@D).new/synth.log 2>&1 \
	  || { tail -20 $(@D).new/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(@D).new/synth.log
	rm -rf $(@D)
	mv $(@D).new $(@D)

synth-eco: $(ECO_SYNTH)/synth.v

# the gates, placed and routed on the top after its IR repair stage, once the rebuilt release
# layouts are seen to be the released ones
$(ECO_PNR)/5_eco.odb: $(ECO_PNR)/release_layouts.txt $(TOP_DIR)/5_power.odb flow/pme/eco.tcl flow/lib/clock.tcl \
  flow/lib/ir_repair.tcl $(PNR_HOOKS)/extract.tcl
	$(call eco_run,ECO_START=$(TOP_DIR)/5_power.odb,eco)

# the flow's finish reads the stage before it as 5_power
$(ECO_PNR)/6_final.odb: $(ECO_PNR)/5_eco.odb flow/pme/finish.tcl $(PNR_HOOKS)/extract.tcl
	ln -sfn 5_eco.odb $(ECO_PNR)/5_power.odb
	$(call eco_run,,finish)

$(ECO_PNR)/6_final.gds: $(ECO_PNR)/6_final.odb $(SLICE_DIR)/6_final.gds flow/lib/stream_gds.py flow/lib/merge_gds.py
	$(KLAYOUT) -zz -r flow/lib/stream_gds.py -rd source=$(ECO_PNR)/6_final.def -rd out=$(ECO_PNR)/6_final_top.gds \
	  -rd tech=$(KIT)/KLayout/asap7.lyt -rd allow_empty="fakeram7_64x256 pme_slice" \
	  -rd lefs="$(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT)/lef/fakeram7_64x256.lef $(SLICE_DIR)/views/pme_slice.lef" \
	  -rd cells="$(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" 2>&1 | tee $(ECO_PNR)/gds.log; \
	test $${PIPESTATUS[0]} -eq 0
	$(KLAYOUT) -zz -r flow/lib/merge_gds.py -rd source=$(ECO_PNR)/6_final_top.gds -rd out=$@ \
	  -rd blocks=$(SLICE_DIR)/6_final.gds -rd block_lefs="$(SLICE_DIR)/views/pme_slice.lef $(KIT)/lef/fakeram7_64x256.lef" \
	  -rd allow_empty=fakeram7_64x256 2>&1 | tee -a $(ECO_PNR)/gds.log; \
	test $${PIPESTATUS[0]} -eq 0

# timing views and resolved constraints of the patched top, one session a corner or mode
$(ECO_PNR)/views/pme_%.lib: $(ECO_PNR)/6_final.odb $(SLICE_VIEWS) $(SLICE_DIR)/views/pme_slice_tt.lib flow/pme/views.tcl \
  flow/lib/views.tcl constraints/pme.sdc
	$(call pnr_env,pme) PNR_RESULTS=$(ECO_PNR) VIEW_CORNER=$(shell echo $* | tr a-z A-Z) $(PNR) -exit flow/pme/views.tcl 2>&1 \
	  | tee $(ECO_PNR)/views_$*.log; test $${PIPESTATUS[0]} -eq 0

$(ECO_PNR)/views/pme_%.sdc: $(ECO_PNR)/6_final.odb $(SLICE_VIEWS) flow/lib/handoff_sdc.tcl constraints/pme.sdc \
  constraints/pme_%.sdc
	$(call pnr_env,pme) PNR_RESULTS=$(ECO_PNR) SDC_LEVEL=pme SDC_MODE=$* $(PNR) -exit flow/lib/handoff_sdc.tcl 2>&1 \
	  | tee $(ECO_PNR)/sdc_$*.log; test $${PIPESTATUS[0]} -eq 0

layout-eco: $(ECO_PNR)/6_final.gds ;
views-eco: $(ECO_PNR)/views/pme_ss.lib $(ECO_PNR)/views/pme_tt.lib $(ECO_PNR)/views/pme_ff.lib ;
backend-eco: synth-eco layout-eco

# flat timing of the patched top with the partition, in every mode and corner
ECO_FLAT = $(call pnr_env,pme) PNR_RESULTS=$(ECO_PNR) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_FAULT= $(PNR) -exit \
	flow/pme/flat.tcl 2>&1 | tee $(ECO_PNR)/flat_$(3).log; test $${PIPESTATUS[0]} -eq 0

.PHONY: flat-timing-eco

flat-timing-eco: $(ECO_PNR)/6_final.odb $(SLICE_DIR)/6_final.odb
	@status=0; for run in $(FLAT_RUNS); do \
	  rm -f $(ECO_PNR)/flat_$$run.rpt; \
	  mode=$${run%_*}; corner=$$(echo $${run#*_} | tr a-z A-Z); \
	  ( $(call ECO_FLAT,$$mode,$$corner,$$run) ) > /dev/null 2>&1 || status=1; \
	  grep -h '^flat: .*\(skew\|wns\|pass\)\|^FAIL' $(ECO_PNR)/flat_$$run.rpt || { echo "FAIL: $$run wrote no report"; status=1; }; \
	done; exit $$status
