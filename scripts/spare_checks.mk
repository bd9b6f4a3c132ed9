# spare groups of a level's layouts, read from the databases, which alone keep the hold
SPARE_STAGES = 1_floorplan 2_pdn 3_place placed 4_cts 5_route ir_before 5_power 6_final
SPARE_TEST_DIR = $(OWN_DIR)/check_spares

# arguments: level, stage, database, log
spare_run = PNR_BLOCK_DIR=$(PNR_DIR)/pme_slice PME_GRADE=$(PME_GRADE) CHECK_LEVEL=$(1) CHECK_STAGE=$(2) \
	CHECK_ODB=$(3) CHECK_USED_SPARES=$(CHECK_USED_SPARES) $(PNR) -exit scripts/check_spares.tcl > $(4) 2>&1
# a list of the spares that a metal change wired, which only release 1.4's targets give
CHECK_USED_SPARES =

.PHONY: check-spares check-spares-pme_slice check-spares-pme test-check-spares test-check-spares-clean \
	test-check-spares-clean-top test-check-spares-lost-hold test-check-spares-lost-tie-hold \
	test-check-spares-missing-group test-check-spares-tied-scan-enable test-check-spares-moved-group \
	test-check-floorplan-hold

# Every stage's database that exists is checked, and the groups of the last are listed. The check
# reads the layouts as they are, so it never starts the flow.
check-spares-pme_slice check-spares-pme: check-spares-%:
	@found=""; status=0; \
	for stage in $(SPARE_STAGES); do \
	  test -f $(PNR_DIR)/$*/$$stage.odb || continue; \
	  found=$$stage; log=$(PNR_DIR)/$*/check_spares_$$stage.log; \
	  $(call spare_run,$*,$$stage,$(PNR_DIR)/$*/$$stage.odb,$$log) || status=1; \
	  grep -E '^(FAIL:|PASS:|region |check_spares )' $$log | sed "s/^/$$stage: /"; \
	  grep -Eq "^check_spares $* $$stage: (clean|[0-9]+ faults)$$" $$log || \
	    { echo "FAIL: $$log holds no verdict"; status=1; }; \
	done; \
	test -n "$$found" || { echo "FAIL: no database of $* in $(PNR_DIR)"; exit 1; }; \
	grep '^group ' $(PNR_DIR)/$*/check_spares_$$found.log | sed "s/^/$$found: /"; \
	exit $$status

check-spares: check-spares-pme_slice check-spares-pme

# Each test breaks a copy of a layout in one way, and the check must fail on that fault alone.
# arguments: fault, group, the FAIL line expected, once or repeated, level, stage, and the level's
# folder where it is not named after the level
spare_test = mkdir -p $(SPARE_TEST_DIR); broken=$(SPARE_TEST_DIR)/$(1); \
	test -f $(PNR_DIR)/$(or $(7),$(5))/$(6).odb || { echo "$(1): $(PNR_DIR)/$(or $(7),$(5))/$(6).odb is missing"; exit 1; }; \
	SPARE_FAULT=$(1) SPARE_GROUP=$(2) SPARE_ODB=$(PNR_DIR)/$(or $(7),$(5))/$(6).odb SPARE_OUT=$$broken.odb \
	  $(PNR) -exit tests/cases/break_spares.tcl > $${broken}_edit.log 2>&1 || \
	  { cat $${broken}_edit.log; echo "$(1): the copy was not broken"; exit 1; }; \
	grep '^broken: ' $${broken}_edit.log | sed 's/^/$(1): /'; \
	if $(call spare_run,$(5),$(6),$$broken.odb,$$broken.log); then \
	  echo "$(1): the broken layout passed"; exit 1; fi; \
	grep -Eq '^check_spares $(5) $(6): [0-9]+ faults$$' $$broken.log || \
	  { echo "$(1): the check gave no verdict, see $$broken.log"; exit 1; }; \
	grep -q '^FAIL: $(3)' $$broken.log || \
	  { echo "$(1): no FAIL line for the fault, see $$broken.log"; exit 1; }; \
	test $$(grep '^FAIL' $$broken.log | grep -vc '^FAIL: $(3)') -eq 0 || \
	  { grep '^FAIL' $$broken.log | grep -v '^FAIL: $(3)' | head -5; echo "$(1): other faults too, see $$broken.log"; exit 1; }; \
	test $(4) = repeated || test $$(grep -c '^FAIL' $$broken.log) -eq 1 || \
	  { echo "$(1): more than one FAIL line, see $$broken.log"; exit 1; }; \
	grep -m 3 '^FAIL' $$broken.log | sed 's/^/$(1): /'; \
	echo "$(1): $$(grep -c '^FAIL' $$broken.log) FAIL lines, pass"

# the unbroken layouts must pass, or the tests below would prove nothing
# arguments: level, stage
spare_clean = mkdir -p $(SPARE_TEST_DIR); log=$(SPARE_TEST_DIR)/clean_$(1)_$(2).log; \
	test -f $(PNR_DIR)/$(1)/$(2).odb || { echo "clean: $(PNR_DIR)/$(1)/$(2).odb is missing"; exit 1; }; \
	$(call spare_run,$(1),$(2),$(PNR_DIR)/$(1)/$(2).odb,$$log) || \
	  { grep '^FAIL' $$log; echo "clean: $(1) $(2) fails"; exit 1; }; \
	grep '^check_spares $(1) $(2): clean$$' $$log | sed 's/^/clean: /'

test-check-spares-clean:
	@$(call spare_clean,pme_slice,placed)

test-check-spares-clean-top:
	@$(call spare_clean,pme,6_final)

test-check-spares-lost-hold: test-check-spares-clean
	@$(call spare_test,lost_hold,bank_gap,spare_bank_gap_nand2_0 lost its hold,once,pme_slice,placed)

# review finding R39: the routed top, whose clock tree stage read the layout as DEF
test-check-spares-lost-tie-hold: test-check-spares-clean-top
	@$(call spare_test,lost_tie_hold,south_remap,tie net spare_south_remap_low lost its hold,once,pme,6_final)

test-check-spares-missing-group: test-check-spares-clean
	@$(call spare_test,missing_group,bank_gap,group bank_gap is missing,once,pme_slice,placed)

# review finding R38: a spare flop whose scan enable is tied like its data input
test-check-spares-tied-scan-enable: test-check-spares-clean
	@$(call spare_test,tied_scan_enable,bank_gap,spare_bank_gap_flop_0/SE comes from spare_bank_gap_tie_low,once,pme_slice,placed)

# the group at the north end of the east strip, mirrored west, leaves the table's registers out of reach
test-check-spares-moved-group: test-check-spares-clean
	@$(call spare_test,moved_group,east_north,register .* beyond 30 um,repeated,pme_slice,placed)

test-check-spares: test-check-spares-lost-hold test-check-spares-lost-tie-hold test-check-spares-missing-group \
	test-check-spares-tied-scan-enable test-check-spares-moved-group

# The floorplan check counts the held spares too (review finding R39). The partition's placed copy
# with one spare's hold cleared must fail it on that spare alone.
test-check-floorplan-hold:
	@mkdir -p $(SPARE_TEST_DIR); broken=$(SPARE_TEST_DIR)/floorplan_lost_hold; \
	test -f $(PNR_DIR)/pme_slice/placed.odb || { echo "$@: $(PNR_DIR)/pme_slice/placed.odb is missing"; exit 1; }; \
	SPARE_FAULT=lost_hold SPARE_GROUP=bank_gap SPARE_ODB=$(PNR_DIR)/pme_slice/placed.odb SPARE_OUT=$$broken.odb \
	  $(PNR) -exit tests/cases/break_spares.tcl > $${broken}_edit.log 2>&1 || \
	  { cat $${broken}_edit.log; echo "$@: the copy was not broken"; exit 1; }; \
	if PNR_BLOCK_DIR=$(PNR_DIR)/pme_slice PME_GRADE=$(PME_GRADE) CHECK_LEVEL=pme_slice CHECK_STAGE=placed \
	  CHECK_DEF=$$broken.def $(PNR) -exit scripts/check_floorplan.tcl > $$broken.log 2>&1; then \
	  echo "$@: the broken layout passed"; exit 1; fi; \
	grep -q '^check_floorplan pme_slice placed: 1 faults$$' $$broken.log && \
	  grep -q '^FAIL spare spare_bank_gap_nand2_0 lost its hold$$' $$broken.log || \
	  { grep '^FAIL\|^check_floorplan' $$broken.log; echo "$@: not the lost hold alone, see $$broken.log"; exit 1; }; \
	grep '^spares\|^FAIL' $$broken.log | sed 's/^/$@: /'; echo "$@: pass"

# release 1.4's top, whose metal change wired the spares that used_spares.txt lists (review finding
# R41). Both checks read the list, and each must fail on a used spare tied again, an unused one taken
# off its tie and a used gate without its hold.
FLAG_SPARE_TESTS = $(foreach fault,used_still_tied unused_untied lost_hold,test-check-spares-flag-$(fault) \
	test-check-floorplan-flag-$(fault))
FLAG_FAIL_spares_used_still_tied = used spare spare_east_channel_nand2_0/A is still on spare_east_channel_low
FLAG_FAIL_spares_unused_untied = spare_east_channel_nand2_1/A is on eco_status_read_n, not spare_east_channel_low
FLAG_FAIL_spares_lost_hold = spare_east_channel_nand2_0 lost its hold
FLAG_FAIL_floorplan_used_still_tied = used spare spare_east_channel_nand2_0 still has A on a tie net
FLAG_FAIL_floorplan_unused_untied = unused spare spare_east_channel_nand2_1 has A off its tie net
FLAG_FAIL_floorplan_lost_hold = spare spare_east_channel_nand2_0 lost its hold

.PHONY: check-spares-flag check-floorplan-flag $(FLAG_SPARE_TESTS) test-check-flag-spares

check-spares-flag check-floorplan-flag $(FLAG_SPARE_TESTS): CHECK_USED_SPARES = $(FLAG_PNR)/used_spares.txt

check-spares-flag:
	@test -f $(CHECK_USED_SPARES) || { echo "FAIL: $(CHECK_USED_SPARES) is missing"; exit 1; }
	@log=$(FLAG_PNR)/check_spares_6_final.log; status=0; \
	$(call spare_run,pme,6_final,$(FLAG_PNR)/6_final.odb,$$log) || status=1; \
	grep -E '^(FAIL:|PASS:|spares: .* used|check_spares )' $$log; \
	grep -A 17 '^group east_channel' $$log; \
	grep -Eq '^check_spares pme 6_final: (clean|[0-9]+ faults)$$' $$log || { echo "FAIL: $$log holds no verdict"; status=1; }; \
	exit $$status

# the floorplan and scan check on the final layout, with the chain checks of the placed stage
check-floorplan-flag:
	@test -f $(CHECK_USED_SPARES) || { echo "FAIL: $(CHECK_USED_SPARES) is missing"; exit 1; }
	@log=$(FLAG_PNR)/check_floorplan.log; \
	PNR_BLOCK_DIR=$(PNR_DIR)/pme_slice PME_GRADE=$(PME_GRADE) CHECK_LEVEL=pme CHECK_STAGE=placed \
	  CHECK_DEF=$(FLAG_PNR)/6_final.def CHECK_USED_SPARES=$(CHECK_USED_SPARES) $(PNR) -exit scripts/check_floorplan.tcl \
	  > $$log 2>&1; status=$$?; \
	grep -E '^(FAIL|spares|check_floorplan)' $$log; \
	grep -q '^check_floorplan pme placed: clean$$' $$log || status=1; exit $$status

$(foreach fault,used_still_tied unused_untied lost_hold,test-check-spares-flag-$(fault)): test-check-spares-flag-%:
	@$(call spare_test,$*,east_channel,$(FLAG_FAIL_spares_$*),once,pme,6_final,pme_flag)

$(foreach fault,used_still_tied unused_untied lost_hold,test-check-floorplan-flag-$(fault)): test-check-floorplan-flag-%:
	@mkdir -p $(SPARE_TEST_DIR); broken=$(SPARE_TEST_DIR)/floorplan_flag_$*; \
	SPARE_FAULT=$* SPARE_GROUP=east_channel SPARE_ODB=$(FLAG_PNR)/6_final.odb SPARE_OUT=$$broken.odb \
	  $(PNR) -exit tests/cases/break_spares.tcl > $${broken}_edit.log 2>&1 || \
	  { cat $${broken}_edit.log; echo "$@: the copy was not broken"; exit 1; }; \
	if PNR_BLOCK_DIR=$(PNR_DIR)/pme_slice PME_GRADE=$(PME_GRADE) CHECK_LEVEL=pme CHECK_STAGE=placed \
	  CHECK_DEF=$$broken.def CHECK_USED_SPARES=$(CHECK_USED_SPARES) $(PNR) -exit scripts/check_floorplan.tcl \
	  > $$broken.log 2>&1; then echo "$@: the broken layout passed"; exit 1; fi; \
	grep -q '^check_floorplan pme placed: 1 faults$$' $$broken.log && \
	  grep -q '^FAIL $(FLAG_FAIL_floorplan_$*)$$' $$broken.log || \
	  { grep '^FAIL\|^check_floorplan' $$broken.log; echo "$@: not that fault alone, see $$broken.log"; exit 1; }; \
	grep '^FAIL' $$broken.log | sed 's/^/$@: /'; echo "$@: pass"

test-check-flag-spares:
	@status=0; for target in check-spares-flag check-floorplan-flag $(FLAG_SPARE_TESTS); do \
	  $(MAKE) --no-print-directory $$target || status=1; done; exit $$status
