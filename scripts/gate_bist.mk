# memory BIST on the routed netlists, included by own_checks.mk
GATE_BIST_DIR = $(OWN_DIR)/gate_bist
# clk_core period of the runs; a speed grade gives its own
GATE_BIST_PERIOD ?= 1.176
# the folder of the benches' file lists; release 1.6 names its patched copy
GATE_BIST_SOURCES ?= .
GATE_BIST = python3 tb/gate/gate_bist.py --pnr-dir $(PNR_DIR) --kit-models $(KIT_CELLS) --simulator '$(GATE_BIST_SIM)' \
	--period-ns $(GATE_BIST_PERIOD) --sources $(GATE_BIST_SOURCES)

# stuck bits: counter SRAM 2 of a slice is BIST_FAIL bit 4s+2, staging SRAM 5 is bit 21
STUCK_COUNTER = +sram_stuck=g_bank[1].g_sram[0] +sram_stuck_bit=5 +sram_stuck_value=1
STUCK_SLICE2 = +sram_stuck=u_slice2.*g_bank[1].g_sram[0] +sram_stuck_bit=5 +sram_stuck_value=1
STUCK_STAGING = +sram_stuck=g_macro[5] +sram_stuck_bit=200 +sram_stuck_value=0

.PHONY: gate-bist gate-bist-pme_slice gate-bist-pme test-gate-bist

gate-bist:
	@status=0; for level in pme_slice pme; do \
	  $(OWN_MAKE) gate-bist-$$level || status=1; \
	done; exit $$status

gate-bist-pme_slice:
	@status=0; \
	$(GATE_BIST) --level pme_slice --out $(GATE_BIST_DIR)/pme_slice/pass || status=1; \
	$(GATE_BIST) --level pme_slice --plusargs '+test_mode' --out $(GATE_BIST_DIR)/pme_slice/test_mode || status=1; \
	$(GATE_BIST) --level pme_slice --plusargs '$(STUCK_COUNTER) +bist_expect=4' \
	  --out $(GATE_BIST_DIR)/pme_slice/stuck_counter || status=1; \
	exit $$status

gate-bist-pme:
	@status=0; \
	$(GATE_BIST) --level pme --out $(GATE_BIST_DIR)/pme/pass || status=1; \
	$(GATE_BIST) --level pme --plusargs '+test_mode' --out $(GATE_BIST_DIR)/pme/test_mode || status=1; \
	$(GATE_BIST) --level pme --plusargs '$(STUCK_SLICE2) +bist_expect=400' \
	  --out $(GATE_BIST_DIR)/pme/stuck_counter || status=1; \
	$(GATE_BIST) --level pme --plusargs '$(STUCK_STAGING) +bist_expect=200000' \
	  --out $(GATE_BIST_DIR)/pme/stuck_staging || status=1; \
	exit $$status

# Each stuck bit without its expected map, each broken copy of a netlist and a run at another
# period must fail with the error named. A delay is a register added in front of the flop's D pin.
GATE_BIST_BROKEN = $(GATE_BIST_DIR)/broken

test-gate-bist:
	@status=0; \
	$(GATE_BIST) --level pme_slice --plusargs '$(STUCK_COUNTER)' --out $(GATE_BIST_BROKEN)/slice_stuck \
	  --expect-failure 'bist_fail 0100, expected 0000' || status=1; \
	$(GATE_BIST) --level pme_slice --break-flop '\start_bist$$_DFF_P_' delay --out $(GATE_BIST_BROKEN)/slice_start_delay \
	  --expect-failure 'bist_done rose at edge 2574, expected 2573' || status=1; \
	$(GATE_BIST) --level pme_slice --break-flop '\start_bist$$_DFF_P_' low --out $(GATE_BIST_BROKEN)/slice_start_low \
	  --expect-failure 'bist_done not high 4000 edges' --expect-failure 'bist_busy high for 0 edges' || status=1; \
	$(GATE_BIST) --level pme_slice --break-flop '\u_mbist.done$$_DFFE_PP_' low --out $(GATE_BIST_BROKEN)/slice_done_low \
	  --expect-failure 'after the end busy 0 done 0' || status=1; \
	$(GATE_BIST) --level pme_slice --break-flop '\u_mbist.done$$_DFFE_PP_' high --out $(GATE_BIST_BROKEN)/slice_done_high \
	  --expect-failure 'after the reset busy 0 done 1' || status=1; \
	$(GATE_BIST) --level pme_slice --break-flop '\u_mbist.done$$_DFFE_PP_' open --out $(GATE_BIST_BROKEN)/slice_done_open \
	  --expect-failure 'unknown in' || status=1; \
	$(GATE_BIST) --level pme_slice --break-flop '\acc_ready$$_DFF_P_' low --out $(GATE_BIST_BROKEN)/slice_ready_low \
	  --expect-failure 'acc_ready not high 600 cycles after the reset' || status=1; \
	$(GATE_BIST) --level pme_slice --break-flop '\acc_ready$$_DFF_P_' high --out $(GATE_BIST_BROKEN)/slice_ready_high \
	  --expect-failure 'acc_ready not low in' || status=1; \
	$(GATE_BIST) --level pme_slice --plusargs '+period_ns=2' --out $(GATE_BIST_BROKEN)/slice_period \
	  --expect-failure 'clk_core ran at 2.000 ns' || status=1; \
	$(GATE_BIST) --level pme --plusargs '$(STUCK_SLICE2)' --out $(GATE_BIST_BROKEN)/top_stuck \
	  --expect-failure 'BIST_CTRL 00000600, expected busy 0, done 1, fail 0' \
	  --expect-failure 'BIST_FAIL 00000400, expected 00000000' \
	  --expect-failure 'mbist_done 1 mbist_fail 1, expected 1 0' || status=1; \
	$(GATE_BIST) --level pme --break-flop '\u_mbist_control.u_start_sync.stage1$$_DFF_P_' delay \
	  --out $(GATE_BIST_BROKEN)/top_sync_delay \
	  --expect-failure 'pin run: mbist_done rose at edge 2579, expected 2578' || status=1; \
	$(GATE_BIST) --level pme --break-flop '\u_mbist_control.done$$_DFFE_PP_' low --out $(GATE_BIST_BROKEN)/top_done_low \
	  --expect-failure 'BIST_CTRL bit 9 not high' --expect-failure 'pin run: mbist_done not high' || status=1; \
	$(GATE_BIST) --level pme --break-flop '\u_mbist_control.done$$_DFFE_PP_' high --out $(GATE_BIST_BROKEN)/top_done_high \
	  --expect-failure 'after the reset BIST_CTRL' --expect-failure 'register run: mbist_done did not rise' \
	  --expect-failure 'pin run: mbist_done did not fall' || status=1; \
	$(GATE_BIST) --level pme --break-flop '\u_mbist_control.done$$_DFFE_PP_' open --out $(GATE_BIST_BROKEN)/top_done_open \
	  --expect-failure 'unknown in' || status=1; \
	$(GATE_BIST) --level pme --break-flop '\u_mbist_control.busy$$_DFFE_PP_' low --out $(GATE_BIST_BROKEN)/top_busy_low \
	  --expect-failure 'BIST_CTRL bit 8 never read high' || status=1; \
	$(GATE_BIST) --level pme --break-flop '\u_access_distributor.ready_q$$_DFF_P_' low --out $(GATE_BIST_BROKEN)/top_ready_low \
	  --expect-failure 'access0_ready not high' || status=1; \
	$(GATE_BIST) --level pme --break-flop '\u_access_distributor.ready_q$$_DFF_P_' high --out $(GATE_BIST_BROKEN)/top_ready_high \
	  --expect-failure 'access ready high in' || status=1; \
	$(GATE_BIST) --level pme --break-flop '\u_apb_regs.pready_q$$_DFFE_PP_' low --out $(GATE_BIST_BROKEN)/top_pready_low \
	  --expect-failure 'not ready after 400 cycles' || status=1; \
	$(GATE_BIST) --level pme --break-flop '\u_apb_regs.pslverr_q$$_DFFE_PP_' high --out $(GATE_BIST_BROKEN)/top_pslverr_high \
	  --expect-failure 'ended with pslverr 1' || status=1; \
	$(GATE_BIST) --level pme --break-flop '\u_apb_regs.prdata_q[0]$$_DFFE_PP_' open --out $(GATE_BIST_BROKEN)/top_prdata_open \
	  --expect-failure 'APB read of 2c returned' --expect-failure 'STATUS bit 0 still high' || status=1; \
	$(GATE_BIST) --level pme --break-flop '\core_in_reset$$_DFF_P_' high --out $(GATE_BIST_BROKEN)/top_in_reset_high \
	  --expect-failure 'STATUS bit 0 still high' || status=1; \
	if [ $$status -eq 0 ]; then echo "test-gate-bist: pass"; else echo "test-gate-bist: FAIL"; fi; exit $$status
