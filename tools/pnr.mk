# floorplan, power grid, placement and checks of both levels, run by the place-and-route tool

PNR ?= laypnr
OPENROAD ?= openroad
PNR_DIR ?= build/pnr
SYNTH_DIR ?= build/synth

PNR_NETLIST_pme_slice ?= $(SYNTH_DIR)/pme_slice/synth.v
PNR_NETLIST_pme ?= $(SYNTH_DIR)/pme/synth.v
PNR_SDC_pme_slice ?= constraints/pme_slice_layout.sdc
PNR_SDC_pme ?= constraints/pme_layout.sdc

pnr_env = PNR_RESULTS=$(PNR_DIR)/$(1) PNR_NETLIST="$(PNR_NETLIST_$(1))" PNR_SDC="$(PNR_SDC_$(1))" \
	PNR_BLOCK_DIR=$(PNR_DIR)/pme_slice
pnr_run = mkdir -p $(PNR_DIR)/$(1) && $(pnr_env) $(PNR) -exit flow/$(1)/$(2).tcl 2>&1 | tee $(PNR_DIR)/$(1)/$(2).log; \
	test $${PIPESTATUS[0]} -eq 0

SHELL := /bin/bash
.SECONDARY:

.PHONY: floorplan-% pdn-% place-% check-floorplan-% pictures routed-picture pnr check-floorplan test-check-floorplan

$(PNR_DIR)/%/1_floorplan.odb: flow/%/floorplan.tcl flow/%/config.tcl flow/lib/setup.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl
	$(call pnr_run,$*,floorplan)

$(PNR_DIR)/%/2_pdn.odb: $(PNR_DIR)/%/1_floorplan.odb flow/%/pdn.tcl
	$(call pnr_run,$*,pdn)

$(PNR_DIR)/%/3_place.odb: $(PNR_DIR)/%/2_pdn.odb flow/%/place.tcl flow/lib/checks.tcl
	$(call pnr_run,$*,place)

$(PNR_DIR)/pme/1_floorplan.odb: $(PNR_DIR)/pme_slice/3_place.odb

floorplan-%: $(PNR_DIR)/%/1_floorplan.odb ;
pdn-%: $(PNR_DIR)/%/2_pdn.odb ;
place-%: $(PNR_DIR)/%/3_place.odb ;

pnr: place-pme_slice place-pme

check_run = PNR_BLOCK_DIR=$(PNR_DIR)/pme_slice CHECK_LEVEL=$(1) CHECK_STAGE=$(2) CHECK_DEF=$(3) \
	$(PNR) -exit scripts/check_floorplan.tcl 2>&1 | tee $(4); test $${PIPESTATUS[0]} -eq 0

check-floorplan-%: $(PNR_DIR)/%/3_place.odb
	$(call check_run,$*,floorplan,$(PNR_DIR)/$*/1_floorplan.def,$(PNR_DIR)/$*/check_floorplan.log)
	$(call check_run,$*,placed,$(PNR_DIR)/$*/placed.def,$(PNR_DIR)/$*/check_placed.log)

check-floorplan: check-floorplan-pme_slice check-floorplan-pme

# the check must refuse a counter SRAM turned with its pins to the die edge
test-check-floorplan: $(PNR_DIR)/pme_slice/3_place.odb
	sed '0,/$(COUNTER_SRAM) + \([A-Z]*\) \(( [0-9]* [0-9]* )\) FN ;/s//$(COUNTER_SRAM) + \1 \2 N ;/' \
	  $(PNR_DIR)/pme_slice/placed.def > $(PNR_DIR)/pme_slice/turned_sram.def
	! ( $(call check_run,pme_slice,placed,$(PNR_DIR)/pme_slice/turned_sram.def,$(PNR_DIR)/pme_slice/check_turned.log) )
	grep -q "turns its pins west" $(PNR_DIR)/pme_slice/check_turned.log

# drawn at three times the size and scaled down, so that standard cells show at the top;
# arguments: level, DEF stage, picture name
picture = QT_QPA_PLATFORM=offscreen PICTURE_LEVEL=$(1) PICTURE_DEF=$(PNR_DIR)/$(1)/$(2).def \
	PICTURE_PNG=$(PNR_DIR)/$(1)/$(3)_large.png $(OPENROAD) -exit -no_init scripts/layout_picture.tcl && \
	convert $(PNR_DIR)/$(1)/$(3)_large.png -resize 800x800 -colors 64 doc/images/$(1)_$(3).png

pictures: place-pme_slice place-pme
	mkdir -p doc/images
	$(call picture,pme_slice,placed,placed)
	$(call picture,pme,placed,placed)

# the README's picture, from the routed top
routed-picture: $(PNR_DIR)/pme/6_final.odb
	$(call picture,pme,6_final,routed)
include tools/backend.mk
include tools/eco.mk
include tools/eco_flag.mk
