# clock tree, routing, finish, GDS and timing views of the partition, run by laypnr and KLayout

KLAYOUT ?= klayout
PNR_HOOKS ?= tools/hooks
SLICE_DIR = $(PNR_DIR)/pme_slice
BACKEND_LIBS = flow/lib/setup.tcl flow/lib/checks.tcl flow/lib/reports.tcl flow/lib/floorplan.tcl
KIT = $(FLOW_HOME)/platforms/asap7

backend_run = $(call pnr_env,pme_slice) PNR_HOOKS=$(PNR_HOOKS) $(PNR) -exit flow/pme_slice/$(1).tcl 2>&1 | tee $(SLICE_DIR)/$(1).log; \
	test $${PIPESTATUS[0]} -eq 0

.PHONY: cts-pme_slice route-pme_slice power-pme_slice finish-pme_slice gds-pme_slice views-pme_slice backend-pme_slice

# the tree starts from a copy, so that placement can run again beside it
$(SLICE_DIR)/4_cts.odb: $(SLICE_DIR)/3_place.odb flow/pme_slice/cts.tcl flow/lib/clock.tcl $(BACKEND_LIBS) $(PNR_HOOKS)/cts_tree.tcl
	cp $(SLICE_DIR)/placed.odb $(SLICE_DIR)/cts_start.odb
	$(call backend_run,cts)

$(SLICE_DIR)/5_route.odb: $(SLICE_DIR)/4_cts.odb flow/pme_slice/route.tcl
	$(call backend_run,route)

# IR repair on the routed partition
$(SLICE_DIR)/5_power.odb: $(SLICE_DIR)/5_route.odb flow/pme_slice/power.tcl flow/lib/ir_repair.tcl flow/lib/clock.tcl
	$(call backend_run,power)

$(SLICE_DIR)/6_final.odb: $(SLICE_DIR)/5_power.odb flow/pme_slice/finish.tcl
	$(call backend_run,finish)

# the kit's cells have drawn layouts; the counter SRAMs have none and stay empty
$(SLICE_DIR)/6_final.gds: $(SLICE_DIR)/6_final.odb flow/lib/stream_gds.py
	$(KLAYOUT) -zz -r flow/lib/stream_gds.py -rd source=$(SLICE_DIR)/6_final.def -rd out=$@ \
	  -rd tech=$(KIT)/KLayout/asap7.lyt -rd allow_empty=$(COUNTER_SRAM) \
	  -rd lefs="$(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT)/lef/$(COUNTER_SRAM).lef" \
	  -rd cells="$(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" 2>&1 | tee $(SLICE_DIR)/gds.log; \
	test $${PIPESTATUS[0]} -eq 0

# one session a corner, so that no view takes another corner's delays
$(SLICE_DIR)/views/pme_slice_%.lib: $(SLICE_DIR)/6_final.odb flow/pme_slice/views.tcl flow/lib/views.tcl
	$(call pnr_env,pme_slice) VIEW_CORNER=$(shell echo $* | tr a-z A-Z) $(PNR) -exit flow/pme_slice/views.tcl 2>&1 \
	  | tee $(SLICE_DIR)/views_$*.log; test $${PIPESTATUS[0]} -eq 0

cts-pme_slice: $(SLICE_DIR)/4_cts.odb ;
route-pme_slice: $(SLICE_DIR)/5_route.odb ;
power-pme_slice: $(SLICE_DIR)/5_power.odb ;
finish-pme_slice: $(SLICE_DIR)/6_final.odb ;
gds-pme_slice: $(SLICE_DIR)/6_final.gds ;
views-pme_slice: $(SLICE_DIR)/views/pme_slice_ss.lib $(SLICE_DIR)/views/pme_slice_tt.lib $(SLICE_DIR)/views/pme_slice_ff.lib ;
backend-pme_slice: gds-pme_slice views-pme_slice

# the top, with the routed partition's LEF and one Liberty view a corner
TOP_DIR = $(PNR_DIR)/pme
SLICE_VIEWS = $(SLICE_DIR)/views/pme_slice_ss.lib $(SLICE_DIR)/views/pme_slice_ff.lib

top_run = $(call pnr_env,pme) PNR_HOOKS=$(PNR_HOOKS) $(PNR) -exit flow/pme/$(1).tcl 2>&1 | tee $(TOP_DIR)/$(1).log; \
	test $${PIPESTATUS[0]} -eq 0

.PHONY: cts-pme route-pme power-pme finish-pme gds-pme views-pme backend-pme

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/3_place.odb $(SLICE_VIEWS) flow/pme/cts.tcl flow/pme/config.tcl flow/lib/clock.tcl \
  flow/lib/blocks.tcl $(BACKEND_LIBS) $(PNR_HOOKS)/cts_tree.tcl $(PNR_HOOKS)/repair_options.tcl
	$(call top_run,cts)

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/4_cts.odb flow/pme/route.tcl $(PNR_HOOKS)/route_repair.tcl $(PNR_HOOKS)/extract.tcl \
  $(PNR_HOOKS)/repair_options.tcl
	$(call top_run,route)

# IR repair on the routed top
$(TOP_DIR)/5_power.odb: $(TOP_DIR)/5_route.odb flow/pme/power.tcl flow/lib/ir_repair.tcl flow/lib/clock.tcl \
  $(PNR_HOOKS)/extract.tcl
	$(call top_run,power)

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/5_power.odb flow/pme/finish.tcl $(PNR_HOOKS)/extract.tcl
	$(call top_run,finish)

# the partition's GDS then replaces its empty cell; the staging SRAMs have no layout and stay empty
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(SLICE_DIR)/6_final.gds flow/lib/stream_gds.py flow/lib/merge_gds.py
	$(KLAYOUT) -zz -r flow/lib/stream_gds.py -rd source=$(TOP_DIR)/6_final.def -rd out=$(TOP_DIR)/6_final_top.gds \
	  -rd tech=$(KIT)/KLayout/asap7.lyt -rd allow_empty="fakeram7_64x256 pme_slice" \
	  -rd lefs="$(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT)/lef/fakeram7_64x256.lef $(SLICE_DIR)/views/pme_slice.lef" \
	  -rd cells="$(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" 2>&1 | tee $(TOP_DIR)/gds.log; \
	test $${PIPESTATUS[0]} -eq 0
	$(KLAYOUT) -zz -r flow/lib/merge_gds.py -rd source=$(TOP_DIR)/6_final_top.gds -rd out=$@ \
	  -rd blocks=$(SLICE_DIR)/6_final.gds -rd block_lefs="$(SLICE_DIR)/views/pme_slice.lef $(KIT)/lef/fakeram7_64x256.lef" \
	  -rd allow_empty=fakeram7_64x256 2>&1 | tee -a $(TOP_DIR)/gds.log; \
	test $${PIPESTATUS[0]} -eq 0

# flat timing across the hierarchy: both levels' routed netlists and every copy's parasitics, in one
# session a mode and corner. These are checks, so they run each time; a run that fails exits non-zero.
FLAT_RUNS = func_ss func_ff shift_ss shift_ff mbist_ss mbist_ff
flat_run = $(call pnr_env,pme) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_FAULT=$(3) $(PNR) -exit flow/pme/flat.tcl 2>&1 \
	| tee $(TOP_DIR)/flat_$(4).log; test $${PIPESTATUS[0]} -eq 0

.PHONY: flat-timing $(addprefix flat-,$(FLAT_RUNS)) test-flat-timing

flat-timing:
	@status=0; for run in $(FLAT_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-$$run > /dev/null 2>&1 || status=1; \
	  grep -h '^flat: .*\(skew\|wns\|pass\)\|^FAIL' $(TOP_DIR)/flat_$$run.rpt || { echo "FAIL: $$run wrote no report"; status=1; }; \
	done; exit $$status

$(addprefix flat-,$(FLAT_RUNS)): flat-%: $(TOP_DIR)/6_final.odb $(SLICE_DIR)/6_final.odb
	rm -f $(TOP_DIR)/flat_$*.rpt
	$(call flat_run,$(word 1,$(subst _, ,$*)),$(shell echo $(word 2,$(subst _, ,$*)) | tr a-z A-Z),,$*)

# a 150 ps delay planted on u_slice2's clock root must fail the skew limit and hold
test-flat-timing: $(TOP_DIR)/6_final.odb $(SLICE_DIR)/6_final.odb
	rm -f $(TOP_DIR)/flat_func_ss_fault.rpt
	@if $(call flat_run,func,SS,150,func_ss_fault) > /dev/null 2>&1; then \
	  echo "test-flat-timing: the planted fault passed"; exit 1; fi
	@grep -q '^FAIL: func_ss_fault clk_core skew .* over the limit' $(TOP_DIR)/flat_func_ss_fault.rpt || \
	  { echo "test-flat-timing: the planted fault did not fail the skew limit"; exit 1; }
	@grep '^FAIL' $(TOP_DIR)/flat_func_ss_fault.rpt | sed 's/^/test-flat-timing: /'
	@echo "test-flat-timing: pass"

# the top's own timing views and abstract for chip integration, one session a corner
$(TOP_DIR)/views/pme_%.lib: $(TOP_DIR)/6_final.odb $(SLICE_VIEWS) $(SLICE_DIR)/views/pme_slice_tt.lib flow/pme/views.tcl \
  flow/lib/views.tcl constraints/pme.sdc
	$(call pnr_env,pme) VIEW_CORNER=$(shell echo $* | tr a-z A-Z) $(PNR) -exit flow/pme/views.tcl 2>&1 \
	  | tee $(TOP_DIR)/views_$*.log; test $${PIPESTATUS[0]} -eq 0

# resolved constraints of each mode for the hand-off, one session a level and mode
$(SLICE_DIR)/views/pme_slice_%.sdc: $(SLICE_DIR)/6_final.odb flow/lib/handoff_sdc.tcl constraints/pme_slice.sdc \
  constraints/pme_slice_%.sdc
	$(call pnr_env,pme_slice) SDC_LEVEL=pme_slice SDC_MODE=$* $(PNR) -exit flow/lib/handoff_sdc.tcl 2>&1 \
	  | tee $(SLICE_DIR)/sdc_$*.log; test $${PIPESTATUS[0]} -eq 0

$(TOP_DIR)/views/pme_%.sdc: $(TOP_DIR)/6_final.odb $(SLICE_VIEWS) flow/lib/handoff_sdc.tcl constraints/pme.sdc \
  constraints/pme_%.sdc
	$(call pnr_env,pme) SDC_LEVEL=pme SDC_MODE=$* $(PNR) -exit flow/lib/handoff_sdc.tcl 2>&1 \
	  | tee $(TOP_DIR)/sdc_$*.log; test $${PIPESTATUS[0]} -eq 0

cts-pme: $(TOP_DIR)/4_cts.odb ;
route-pme: $(TOP_DIR)/5_route.odb ;
power-pme: $(TOP_DIR)/5_power.odb ;
finish-pme: $(TOP_DIR)/6_final.odb ;
gds-pme: $(TOP_DIR)/6_final.gds ;
views-pme: $(TOP_DIR)/views/pme_ss.lib $(TOP_DIR)/views/pme_tt.lib $(TOP_DIR)/views/pme_ff.lib ;
backend-pme: gds-pme
