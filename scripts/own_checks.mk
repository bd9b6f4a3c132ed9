# scan shift, unknown outputs after reset, SLVT share, flat timing and the memory BIST on the
# routed netlists, outside the sign-off command.
# The flat-timing targets run the layout tool, so their rules stand with the back end in tools/
include tools/sim.mk

FLOW_HOME ?= /opt/orfs/flow
PNR_DIR ?= build/pnr
OWN_DIR ?= build/own
KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OWN_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
SLVT_LIMIT ?= 25

OWN_CHECKS := scan-shift xcheck slvt-share flat-timing gate-bist
OWN_TESTS := test-scan-shift test-xcheck test-slvt-share test-flat-timing test-gate-bist

.PHONY: own-checks $(OWN_CHECKS) $(OWN_TESTS) scan-shift-pme_slice scan-shift-pme \
	scan-shift-pme_slice-placed scan-shift-pme_slice-final scan-shift-pme-placed scan-shift-pme-final

own-checks:
	@status=0; for target in $(OWN_CHECKS) $(OWN_TESTS); do \
	  echo "=== $$target"; $(OWN_MAKE) $$target || { status=1; echo "=== $$target FAILED"; }; \
	done; exit $$status

# scan shift
SCAN_SHIFT = python3 scripts/scan_shift.py --kit-models $(KIT_CELLS) --simulator '$(CHECK_SIM_GATES)'
SCAN_SLICE = --level pme_slice --chains 4 --clocks clk_core --report $(PNR_DIR)/pme_slice/place.log
SCAN_TOP = --level pme --chains 21 --clocks clk_core,pclk --report $(PNR_DIR)/pme/place.log \
	--partition-report $(PNR_DIR)/pme_slice/place.log

scan-shift:
	@status=0; for level in pme_slice pme; do \
	  $(OWN_MAKE) scan-shift-$$level || status=1; \
	done; exit $$status

scan-shift-pme_slice:
	@status=0; for stage in placed final; do \
	  $(OWN_MAKE) scan-shift-pme_slice-$$stage || status=1; \
	done; exit $$status

# the routed top is checked once it exists
scan-shift-pme:
	@status=0; for stage in placed $(if $(wildcard $(PNR_DIR)/pme/6_final.v),final); do \
	  $(OWN_MAKE) scan-shift-pme-$$stage || status=1; \
	done; exit $$status

scan-shift-pme_slice-placed:
	$(SCAN_SHIFT) $(SCAN_SLICE) --netlist $(PNR_DIR)/pme_slice/placed.v --out $(OWN_DIR)/scan_shift/pme_slice_placed

scan-shift-pme_slice-final:
	$(SCAN_SHIFT) $(SCAN_SLICE) --netlist $(PNR_DIR)/pme_slice/6_final.v --out $(OWN_DIR)/scan_shift/pme_slice_final

scan-shift-pme-placed:
	$(SCAN_SHIFT) $(SCAN_TOP) --netlist $(PNR_DIR)/pme/placed.v \
	  --partition-netlist $(PNR_DIR)/pme_slice/placed.v --out $(OWN_DIR)/scan_shift/pme_placed

scan-shift-pme-final:
	$(SCAN_SHIFT) $(SCAN_TOP) --netlist $(PNR_DIR)/pme/6_final.v \
	  --partition-netlist $(PNR_DIR)/pme_slice/6_final.v --out $(OWN_DIR)/scan_shift/pme_final

# Each broken copy of the placed partition must fail on chain 2 alone, and in the simulation too,
# because a failure that the netlist trace finds first would leave the shift itself untested.
test-scan-shift:
	@for kind in skip cut scan-enable; do \
	  dir=$(OWN_DIR)/scan_shift/broken_$$kind; mkdir -p $$dir; \
	  python3 scripts/scan_break.py --kind $$kind --chain 2 --module pme_slice --chains 4 \
	    --netlist $(PNR_DIR)/pme_slice/placed.v --out $$dir/pme_slice.v || exit 1; \
	  if $(SCAN_SHIFT) $(SCAN_SLICE) --netlist $$dir/pme_slice.v --out $$dir > $$dir/check.log 2>&1; then \
	    echo "test-scan-shift: $$kind passed the check"; exit 1; fi; \
	  if ! grep -q '^FAIL: chain 2: .* bits wrong' $$dir/check.log; then \
	    echo "test-scan-shift: $$kind shows no shift mismatch, see $$dir/check.log"; exit 1; fi; \
	  if grep '^FAIL:' $$dir/check.log | grep -vq '^FAIL: chain 2:'; then \
	    echo "test-scan-shift: $$kind fails more than chain 2, see $$dir/check.log"; exit 1; fi; \
	  grep '^FAIL:' $$dir/check.log | sed "s/^/test-scan-shift: $$kind: /"; \
	done; echo "test-scan-shift: pass"

# unknown control outputs after reset
XCHECK = python3 scripts/xcheck.py --cell-model $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	--simulator '$(CHECK_SIM_RTL)'

xcheck:
	$(XCHECK) --out $(OWN_DIR)/xcheck/rtl

test-xcheck:
	@dir=$(OWN_DIR)/xcheck/mbist_done_without_reset; mkdir -p $$dir; \
	if $(XCHECK) --patch tests/cases/xcheck_mbist_done_without_reset.patch --out $$dir > $$dir.log 2>&1; then \
	  echo "test-xcheck: the patched RTL passed"; exit 1; fi; \
	if ! grep -q '^FAIL: mbist_done unknown' $$dir.log; then \
	  echo "test-xcheck: mbist_done was not found unknown, see $$dir.log"; exit 1; fi; \
	grep '^FAIL:' $$dir.log | sed 's/^/test-xcheck: /'; echo "test-xcheck: pass"

# SLVT share of the latest layout of each level
slvt-share:
	python3 scripts/slvt_share.py --partition $(PNR_DIR)/pme_slice --top $(PNR_DIR)/pme --limit $(SLVT_LIMIT)

test-slvt-share:
	@mkdir -p $(OWN_DIR)/slvt
	@python3 scripts/slvt_share.py --top tests/cases/slvt_limit.def --limit $(SLVT_LIMIT) > $(OWN_DIR)/slvt/limit.log \
	  || { echo "test-slvt-share: a layout at the limit failed"; cat $(OWN_DIR)/slvt/limit.log; exit 1; }
	@if python3 scripts/slvt_share.py --top tests/cases/slvt_over.def --limit $(SLVT_LIMIT) > $(OWN_DIR)/slvt/over.log; then \
	  echo "test-slvt-share: a layout over the limit passed"; exit 1; fi
	@grep '^FAIL:' $(OWN_DIR)/slvt/over.log | sed 's/^/test-slvt-share: /'
	@echo "test-slvt-share: pass"

include scripts/gate_bist.mk
