# SRAM places, partition places and the supply grid of release 1.5 against release 1.1's final layouts

RELEASE_GRID_PNR ?= build/pnr_lp
RELEASE_GRID_REFERENCE ?= build/pnr
RELEASE_GRID_OUT ?= build/lp_grid
RELEASE_GRID_SLICE_DEF ?= $(RELEASE_GRID_PNR)/pme_slice/6_final.def
RELEASE_GRID_TOP_DEF ?= $(RELEASE_GRID_PNR)/pme/6_final.def
RELEASE_GRID_SLICE_REF ?= $(RELEASE_GRID_REFERENCE)/pme_slice/6_final.def
RELEASE_GRID_TOP_REF ?= $(RELEASE_GRID_REFERENCE)/pme_eco/6_final.def

RELEASE_GRID = python3 scripts/check_release_grid.py
RELEASE_GRID_SLICE = $(RELEASE_GRID) --level pme_slice --sram fakeram_256x64 --reference $(RELEASE_GRID_SLICE_REF)
RELEASE_GRID_TOP = $(RELEASE_GRID) --level pme --sram fakeram7_64x256 --partition pme_slice \
	--reference $(RELEASE_GRID_TOP_REF)

.PHONY: release-grid release-grid-pme_slice release-grid-pme test-release-grid

release-grid:
	@status=0; for level in pme_slice pme; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) release-grid-$$level || status=1; \
	done; exit $$status

release-grid-pme_slice:
	@$(RELEASE_GRID_SLICE) --def $(RELEASE_GRID_SLICE_DEF)

release-grid-pme:
	@$(RELEASE_GRID_TOP) --def $(RELEASE_GRID_TOP_DEF)

# broken copies of release 1.1's layouts
# expect_fail runs a check that must exit 1, with every FAIL line but the totals naming the text given
RELEASE_GRID_TEST = $(RELEASE_GRID_OUT)/test
expect_fail = if $(1) > $(2) 2>&1; then echo "test-release-grid: $(3) passed the check"; exit 1; fi; \
	grep -qF -- "$(4)" $(2) || { echo "test-release-grid: $(3) does not name '$(4)', see $(2)"; exit 1; }; \
	if grep '^FAIL:' $(2) | grep -vF -- "$(4)" | grep -v ' differences\? from release 1.1 \| supply shapes of '; then \
	  echo "test-release-grid: $(3) fails on more, see $(2)"; exit 1; fi; \
	grep '^FAIL:' $(2) | sed 's/^/test-release-grid: $(3): /'

test-release-grid:
	@mkdir -p $(RELEASE_GRID_TEST)
	@$(RELEASE_GRID_SLICE) --def $(RELEASE_GRID_SLICE_REF) > $(RELEASE_GRID_TEST)/same_pme_slice.log 2>&1; \
	sed 's/^/test-release-grid: same partition: /' $(RELEASE_GRID_TEST)/same_pme_slice.log; \
	grep -q '^release-grid: pme_slice pass' $(RELEASE_GRID_TEST)/same_pme_slice.log
	@$(RELEASE_GRID_TOP) --def $(RELEASE_GRID_TOP_REF) > $(RELEASE_GRID_TEST)/same_pme.log 2>&1; \
	sed 's/^/test-release-grid: same top: /' $(RELEASE_GRID_TEST)/same_pme.log; \
	grep -q '^release-grid: pme pass' $(RELEASE_GRID_TEST)/same_pme.log
# the first SRAM moved right by the row's site step
	@dir=$(RELEASE_GRID_TEST); \
	awk -v named=$$dir/moved_sram.txt '$$1 == "ROW" && !step { step = $$(NF - 2) } \
	  $$1 == "-" && $$3 == "fakeram_256x64" && !moved { \
	    for (i = 4; i < NF; i++) if ($$i == "(") { $$(i + 1) += step; break }; \
	    print "fakeram_256x64 " $$2 " at ( " $$(i + 1) " " $$(i + 2) " )" > named; moved = 1 } \
	  { print }' $(RELEASE_GRID_SLICE_REF) > $$dir/moved_sram.def; \
	test -s $$dir/moved_sram.txt || { echo "test-release-grid: no SRAM moved"; exit 1; }; \
	$(call expect_fail,$(RELEASE_GRID_SLICE) --def $$dir/moved_sram.def,$$dir/moved_sram.log,moved SRAM,$$(cat $$dir/moved_sram.txt))
# the first M5 or M6 wire of VDD taken out, named with its points in the check's order
	@dir=$(RELEASE_GRID_TEST); \
	awk -v named=$$dir/removed_strap.txt '/^SPECIALNETS / { special = 1 } special && /^ *- / { net = $$2 } \
	  net == "VDD" && !removed && $$1 == "NEW" && ($$2 == "M5" || $$2 == "M6") && $$6 == "STRIPE" && \
	    NF == 14 && $$7 == "(" && $$11 == "(" && $$14 == ")" { \
	    first = $$8 + 0 < $$12 + 0 || ($$8 + 0 == $$12 + 0 && $$9 + 0 <= $$13 + 0); \
	    points = first ? "( " $$8 " " $$9 " ) ( " $$12 " " $$13 " )" : "( " $$12 " " $$13 " ) ( " $$8 " " $$9 " )"; \
	    print "supply shape missing: VDD " $$2 " " $$3 " STRIPE " points > named; removed = 1; next } \
	  { print }' $(RELEASE_GRID_TOP_REF) > $$dir/removed_strap.def; \
	test -s $$dir/removed_strap.txt || { echo "test-release-grid: no VDD strap removed"; exit 1; }; \
	$(call expect_fail,$(RELEASE_GRID_TOP) --def $$dir/removed_strap.def,$$dir/removed_strap.log,removed strap,$$(cat $$dir/removed_strap.txt))
# layouts that cannot be read
	@dir=$(RELEASE_GRID_TEST); \
	$(call expect_fail,$(RELEASE_GRID_SLICE) --def $$dir/absent.def,$$dir/absent.log,missing layout,no such file)
	@dir=$(RELEASE_GRID_TEST); \
	awk '/^SPECIALNETS /{ skip = 1 } !skip { print } /^END SPECIALNETS/{ skip = 0 }' \
	  $(RELEASE_GRID_SLICE_REF) > $$dir/no_supply.def; \
	$(call expect_fail,$(RELEASE_GRID_SLICE) --def $$dir/no_supply.def,$$dir/no_supply.log,no SPECIALNETS,no SPECIALNETS section)
	@dir=$(RELEASE_GRID_TEST); \
	sed '0,/+ SOURCE DIST/s//+ SOURCE DIST + SPACE 2/' $(RELEASE_GRID_SLICE_REF) > $$dir/unparsed.def; \
	$(call expect_fail,$(RELEASE_GRID_SLICE) --def $$dir/unparsed.def,$$dir/unparsed.log,unparsed statement,unparsed statement in COMPONENTS)
	@echo "test-release-grid: pass"
