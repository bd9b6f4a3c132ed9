# hold buffers of a release's routed levels by the endpoint group that each chain delays
# make hold-buffers HOLD_PNR=build/pnr_4k HOLD_SRAM=fakeram_256x128
HOLD_PNR ?= build/pnr_4k
HOLD_SRAM ?= fakeram_256x128
HOLD_DIR = build/hold_buffers
HOLD_LEFS = $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	--lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef --lef $(PLATFORM_DIR)/lef/$(HOLD_SRAM).lef
HOLD_BUFFERS = python3 scripts/hold_buffers.py $(HOLD_LEFS)

.PHONY: hold-buffers test-hold-buffers

hold-buffers:
	@mkdir -p $(HOLD_DIR)
	$(HOLD_BUFFERS) --level pme_slice --netlist $(HOLD_PNR)/pme_slice/6_final.v
	$(HOLD_BUFFERS) --level pme --netlist $(HOLD_PNR)/pme/6_final.v --lef $(HOLD_PNR)/pme_slice/views/pme_slice.lef

# a hold buffer whose output drives nothing must fail the count
test-hold-buffers:
	@mkdir -p $(HOLD_DIR)
	@perl -0pe 's/(HB\w+ (hold\d+) \(\.A\([^)]*\),\s*)\.Y\([^)]*\)\)/$$1.Y(open_output))/' \
	  $(HOLD_PNR)/pme_slice/6_final.v > $(HOLD_DIR)/open_output.v
	@if cmp -s $(HOLD_PNR)/pme_slice/6_final.v $(HOLD_DIR)/open_output.v; then \
	  echo "test-hold-buffers: no hold buffer was changed"; exit 1; fi
	@if $(HOLD_BUFFERS) --level pme_slice --netlist $(HOLD_DIR)/open_output.v > $(HOLD_DIR)/open_output.log 2>&1; then \
	  echo "test-hold-buffers: a hold buffer that drives nothing passed"; exit 1; fi
	@grep -q '^FAIL: hold[0-9]* drives nothing' $(HOLD_DIR)/open_output.log || \
	  { echo "test-hold-buffers: the open output was not found, see $(HOLD_DIR)/open_output.log"; exit 1; }
	@grep '^FAIL' $(HOLD_DIR)/open_output.log | sed 's/^/test-hold-buffers: /'; echo "test-hold-buffers: pass"
