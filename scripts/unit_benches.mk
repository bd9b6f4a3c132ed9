# unit benches in tests/unit, each on the sources that it was written for, in the simulator and in
# Verilator; tests/unit/README.rst lists the benches, their sources, bad inputs and listed misses
UNIT_DIR = build/unit
UNIT_TIMEOUT = 120
UNIT_VERILATOR = verilator --binary --timing -Wno-fatal -j 4
UNIT_RUN = UNIT_SIM='$(CHECK_SIM_RTL)' UNIT_VERILATOR='$(UNIT_VERILATOR)' UNIT_TIMEOUT=$(UNIT_TIMEOUT) \
	tests/unit/run_bench.sh

# release 1.3's sources are release 1.1's patched copy; release 1.4's copy adds the error flag
UNIT_SOURCES_1.3 = $(ECO_DIR)/src
UNIT_SOURCES_1.4 = $(FLAG_DIR)/src
UNIT_SOURCES_1.6 = $(PAGES_DIR)/src

# the copy engine bench expects link_rsp_ready high in the first cycle of a reset, which review
# finding R25 took away after the bench was written
UNIT_MISS_COPY_ENGINE = --miss 'link_rsp_ready low out of reset' \
	'the bench expects link_rsp_ready high in the first cycle of a reset, which review finding R25 removed'

.PHONY: unit-benches test-unit-benches

unit-benches: eco-sources flag-sources $(PAGES_DIR)/design.json
	@status=0; \
	$(UNIT_RUN) --name mbist_staging --top mbist_staging_tb --out $(UNIT_DIR)/mbist_staging || status=1; \
	$(UNIT_RUN) --name copy_engine --top copy_engine_tb --out $(UNIT_DIR)/copy_engine $(UNIT_MISS_COPY_ENGINE) \
	  || status=1; \
	$(UNIT_RUN) --name apb_regs_1.3 --top apb_regs_tb --sources $(UNIT_SOURCES_1.3) \
	  --out $(UNIT_DIR)/apb_regs_1.3 || status=1; \
	$(UNIT_RUN) --name apb_regs_1.4 --top apb_regs_tb --sources $(UNIT_SOURCES_1.4) +status_error_flag \
	  --out $(UNIT_DIR)/apb_regs_1.4 || status=1; \
	$(UNIT_RUN) --name pme_slice --top pme_slice_tb --out $(UNIT_DIR)/pme_slice || status=1; \
	$(UNIT_RUN) --name slice_throughput --top slice_throughput_tb --out $(UNIT_DIR)/slice_throughput || status=1; \
	$(UNIT_RUN) --name pme_slice_4k --top pme_slice_4k_tb --sources $(UNIT_SOURCES_1.6) \
	  --out $(UNIT_DIR)/pme_slice_4k || status=1; \
	exit $$status

# every bench must fail on a bad input, in both simulators, with the line named here
test-unit-benches: eco-sources flag-sources $(PAGES_DIR)/design.json
	@status=0; \
	$(UNIT_RUN) --name mbist_staging --top mbist_staging_tb --out $(UNIT_DIR)/bad_mbist_staging \
	  --mutate rtl/mbist_staging.sv "s/^          fail\[macro\] <= 1'b1;/          fail[macro] <= 1'b0;/" \
	  +sram_stuck=g_macro[2] +sram_stuck_bit=7 +sram_stuck_value=1 \
	  --expect 'a BIST that records no failure, with a stuck bit in staging SRAM 2' \
	  'done 1 busy 0 fail 00000000, expected fail 00000100' || status=1; \
	$(UNIT_RUN) --name copy_engine --top copy_engine_tb --out $(UNIT_DIR)/bad_copy_engine \
	  --mutate rtl/copy_engine.sv 's/^    local_wr_data <= stage_read_data;/    local_wr_data <= ~stage_read_data;/' \
	  --expect 'a copy engine that inverts its local write data' \
	  'local write of slot 0 line 0 beat 0 carries wrong data' || status=1; \
	$(UNIT_RUN) --name apb_regs_1.3 --top apb_regs_tb --sources $(UNIT_SOURCES_1.3) \
	  --replace rtl/apb_regs.sv $(UNIT_SOURCES_1.4)/rtl/apb_regs.sv --out $(UNIT_DIR)/bad_apb_regs_1.3 \
	  --expect "release 1.4's apb_regs.sv" 'read of 2c: 00000011, expected 00000001' || status=1; \
	$(UNIT_RUN) --name apb_regs_1.4 --top apb_regs_tb --sources $(UNIT_SOURCES_1.4) +status_error_flag \
	  --replace rtl/apb_regs.sv $(UNIT_SOURCES_1.3)/rtl/apb_regs.sv --out $(UNIT_DIR)/bad_apb_regs_1.4 \
	  --expect "release 1.3's apb_regs.sv" 'read of 2c: 00000001, expected 00000011' || status=1; \
	$(UNIT_RUN) --name pme_slice --top pme_slice_tb --out $(UNIT_DIR)/bad_pme_slice \
	  --mutate rtl/counter_bank.sv "s/^    trigger_level <= (threshold == '0) ? '0 : threshold - 1'b1;/    trigger_level <= threshold;/" \
	  --expect 'counter banks that reach the threshold one record late' \
	  'no frame request for page A within 30 cycles' || status=1; \
	$(UNIT_RUN) --name slice_throughput --top slice_throughput_tb --out $(UNIT_DIR)/bad_slice_throughput \
	  --mutate rtl/pme_pkg.sv 's/^  localparam int QUEUE_HEADROOM = 12;/  localparam int QUEUE_HEADROOM = 16;/' \
	  --expect 'bank queues that take accesses only while they hold 2 entries or fewer' \
	  'accesses in 70000 cycles, below 1980 per 1000' || status=1; \
	$(UNIT_RUN) --name pme_slice_4k --top pme_slice_4k_tb --sources $(UNIT_SOURCES_1.6) \
	  --out $(UNIT_DIR)/bad_pme_slice_4k \
	  --mutate rtl/counter_bank.sv "/_sram = [a-z]*_addr\[BANK_ADDR_W-1\];/s/= .*/= 1'b0;/" \
	  --expect 'counter banks that ignore set bit 9, so that a slice holds 2,048 pages' \
	  'FAIL bank 0 SRAM 1 holds 0 of its 1024 pages' || status=1; \
	if [ $$status -eq 0 ]; then echo "test-unit-benches: pass"; else echo "test-unit-benches: FAIL"; fi; \
	exit $$status
