# testbench runs on the RTL, in Verilator and in the simulator
include tools/sim.mk

BENCH_DIR := build/tb
BENCH_BIN := $(BENCH_DIR)/obj/Vpme_tb
FLOW_HOME ?= /opt/orfs/flow
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_SRAMS := tb/sram/fakeram_256x64.sv tb/sram/fakeram7_64x256.sv
BENCH_FILES := tb/pme_ref_pkg.sv tb/pme_bench_pkg.sv tb/pme_tb.sv
BENCH_SOURCES := $(BENCH_RTL) $(BENCH_SRAMS) $(BENCH_CELLS) $(BENCH_FILES)
BENCH_PERIOD := 1.176
BENCH_RUNS := throughput latency copy virus resets reset_crossing drain bist bist_fault review abort pool

# plusargs of each run beyond +test=NAME
BENCH_ARGS_bist_fault := +sram_stuck=u_slice2.*g_bank[1].g_sram[0] +sram_stuck_bit=5 +sram_stuck_value=1 +bist_expect=400
BENCH_ARGS_pool := +seed=3

# a run passes when its last line of its own is BENCH PASS
define bench_verdict
if grep -v '^- ' $(1) | tail -1 | grep -qx 'BENCH PASS'; then echo "$(2): pass"; else echo "$(2): FAIL (see $(1))"; exit 1; fi
endef

.PHONY: bench bench-sim bench-one test-virus-copies

$(BENCH_BIN): $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -j 4 --top-module pme_tb -Mdir $(BENCH_DIR)/obj $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || (tail -20 $(BENCH_DIR)/build.log; exit 1)

bench: $(BENCH_BIN)
	@status=0; for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory bench-one TEST=$$run || status=1; \
	done; exit $$status

bench-one: $(BENCH_BIN)
	@$(BENCH_BIN) +test=$(TEST) $(BENCH_ARGS_$(TEST)) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$(TEST).log 2>&1; \
	$(call bench_verdict,$(BENCH_DIR)/$(TEST).log,$(TEST))

bench-sim:
	@mkdir -p $(BENCH_DIR)/sim
	@status=0; for run in $(BENCH_RUNS); do \
	  case $$run in bist_fault) extra='$(BENCH_ARGS_bist_fault)';; pool) extra='$(BENCH_ARGS_pool)';; *) extra='';; esac; \
	  $(BENCH_SIM) $(BENCH_SOURCES) $(BENCH_SIM_FLAGS) +test=$$run $$extra +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/sim/$$run.log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && grep -v '^- ' $(BENCH_DIR)/sim/$$run.log | tail -1 | grep -qx 'BENCH PASS'; then \
	    echo "$$run: pass"; else echo "$$run: FAIL (exit $$code, see $(BENCH_DIR)/sim/$$run.log)"; status=1; fi; \
	done; \
	$(BENCH_SIM) $(BENCH_SOURCES) $(BENCH_SIM_FLAGS) $(BENCH_SIM_RANDOM_START) +test=resets +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_DIR)/sim/resets_random_start.log 2>&1; \
	code=$$?; \
	if [ $$code -eq 0 ] && grep -v '^- ' $(BENCH_DIR)/sim/resets_random_start.log | tail -1 | grep -qx 'BENCH PASS'; then \
	  echo "resets from a random start: pass"; else echo "resets from a random start: FAIL (exit $$code)"; status=1; fi; \
	exit $$status

# A top whose link_req_valid is tied low presents no link read, so the virus run must fail on its
# copy activity. The grade's sign-off plants the same change as its fault copies_nothing.
VIRUS_COPIES_DIR = $(BENCH_DIR)/virus_copies
VIRUS_COPIES_TOP = $(filter %pme.sv,$(BENCH_RTL))
VIRUS_COPIES_RTL = $(patsubst $(VIRUS_COPIES_TOP),$(VIRUS_COPIES_DIR)/pme.sv,$(BENCH_RTL))
VIRUS_COPIES_ERROR = BENCH ERROR .*virus window: 0 link response beats taken in 3000 cycles, the specification's minimum is 2800

test-virus-copies:
	@test $(words $(VIRUS_COPIES_TOP)) -eq 1 || { echo "test-virus-copies: no single top among the RTL files"; exit 1; }
	@rm -rf $(VIRUS_COPIES_DIR); mkdir -p $(VIRUS_COPIES_DIR)
	@sed -e 's/^    \.link_req_valid  (link_req_valid),$$/    .link_req_valid  (),/' \
	  -e "s/^endmodule$$/  assign link_req_valid = 1'b0;\nendmodule/" $(VIRUS_COPIES_TOP) > $(VIRUS_COPIES_DIR)/pme.sv
	@grep -q '^    .link_req_valid  (),$$' $(VIRUS_COPIES_DIR)/pme.sv || \
	  { echo "test-virus-copies: the copy engine's link_req_valid was not found in $(VIRUS_COPIES_TOP)"; exit 1; }
	@$(MAKE) --no-print-directory BENCH_DIR=$(VIRUS_COPIES_DIR) BENCH_RTL="$(VIRUS_COPIES_RTL)" $(VIRUS_COPIES_DIR)/obj/Vpme_tb
	@$(VIRUS_COPIES_DIR)/obj/Vpme_tb +test=virus +period_ns=$(BENCH_PERIOD) > $(VIRUS_COPIES_DIR)/virus.log 2>&1; \
	if ! grep -v '^- ' $(VIRUS_COPIES_DIR)/virus.log | tail -1 | grep -qx 'BENCH FAIL'; then \
	  echo "test-virus-copies: the run did not end BENCH FAIL, see $(VIRUS_COPIES_DIR)/virus.log"; exit 1; fi; \
	grep -m 1 "$(VIRUS_COPIES_ERROR)" $(VIRUS_COPIES_DIR)/virus.log | sed 's/^/test-virus-copies: /' | grep . || \
	  { echo "test-virus-copies: no error on the copy activity, see $(VIRUS_COPIES_DIR)/virus.log"; exit 1; }; \
	echo "test-virus-copies: pass"
