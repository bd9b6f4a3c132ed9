GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTH_THREADS ?= 4
export PLATFORM_DIR SYNTH_THREADS

# the counter SRAM master, which release 1.6 (GRADE=4k, and PME_GRADE=4k in its layout's make calls)
# changes; the layout's Tcl takes it from the grade's settings, synthesis and the simulation scripts
# from the environment
COUNTER_SRAM = fakeram_256x64
ifneq ($(filter 4k,$(PME_GRADE) $(GRADE)),)
COUNTER_SRAM = fakeram_256x128
# release 1.6's layout runs pinned at 8 threads
PNR_THREADS = 8
export COUNTER_SRAM PNR_THREADS
endif

SYNTH_DIR ?= build/synth
PME_PKG ?= rtl/pme_pkg.sv
RTL_FILES = $(PME_PKG) $(sort $(filter-out rtl/pme_pkg.sv,$(wildcard rtl/*.sv)))

.PHONY: synth synth-pme synth-pme_slice equivalence-pme_slice

synth: synth-pme_slice synth-pme

synth-pme: $(SYNTH_DIR)/pme/synth.v

synth-pme_slice: $(SYNTH_DIR)/pme_slice/synth.v

# the top is built with the partition as a black box, and a failed run leaves the last netlist in place
$(SYNTH_DIR)/%/synth.v: $(RTL_FILES) constraints/%.sdc constraints/%_layout.sdc tools/synth.tcl
	rm -rf $(@D).new
	mkdir -p $(@D).new
	$(GATESYN) tools/synth.tcl $* $(@D).new constraints/$*_layout.sdc $(RTL_FILES) > $(@D).new/synth.log 2>&1 \
	  || { tail -20 $(@D).new/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(@D).new/synth.log
	rm -rf $(@D)
	mv $(@D).new $(@D)

# equivalence of the placed partition, with scan held off and the scan outputs left out
EQ_NETLIST ?= $(PNR_DIR)/pme_slice/placed.v
EQ_DIR = $(SYNTH_DIR)/pme_slice/eqcheck
EQ_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
  $(PLATFORM_DIR)/lib/NLDM/$(COUNTER_SRAM).lib

equivalence-pme_slice: $(EQ_NETLIST) $(SYNTH_DIR)/pme_slice/synth.v tools/eqcheck_pme_slice.yaml tools/drop_ports.py
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top pme_slice $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	python3 tools/drop_ports.py pme_slice scan_out < $(EQ_NETLIST) > $(EQ_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/pme_slice/stages $(EQ_DIR)/in/stages
	sed 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(EQ_LIBS)))|' tools/eqcheck_pme_slice.yaml > $(EQ_DIR)/job.yaml
	cd $$(readlink -f $(EQ_DIR)) && $(EQCHECK) --config job.yaml

comma := ,
space := $(subst ,, )

# layout of both levels, from the netlists above
include tools/pnr.mk

$(PNR_DIR)/pme_slice/1_floorplan.odb: $(SYNTH_DIR)/pme_slice/synth.v
$(PNR_DIR)/pme/1_floorplan.odb: $(SYNTH_DIR)/pme/synth.v
$(PNR_DIR)/pme_slice/placed.v: $(PNR_DIR)/pme_slice/3_place.odb ;
