BUILD := ../build/model
THREADS := 4
RUMUR = rumur --threads $(THREADS) --deadlock-detection stuck
CC := gcc
CFLAGS := -O2 -mcx16
LIMIT := 300

fault = s/^  FAULT: 0;/  FAULT: $(1);/
early_abort = s/^  EARLY_ABORT: false;/  EARLY_ABORT: true;/
ready_on_accept = s/^  READY_ON_ACCEPT: false;/  READY_ON_ACCEPT: true;/

# build and run one variant: name, model, sed edit
define verifier
	mkdir -p $(BUILD)
	sed -e '$(3)' $(2).m > $(BUILD)/$(1).m
	$(RUMUR) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	cd $(BUILD) && { /usr/bin/time -f 'elapsed %e s' timeout $(LIMIT) ./$(1) > $(1).log 2>&1; echo $$? > $(1).rc; }
endef

define passes
	$(call verifier,$(1),$(2),$(3))
	@grep -h -e 'states, .* rules fired' -e '^elapsed' $(BUILD)/$(1).log | sed 's/^\s*/$(1): /'
	@test "`cat $(BUILD)/$(1).rc`" = 0 || { echo "$(1): failed, see $(BUILD)/$(1).log"; exit 1; }
endef

# the variant must stop on an error of its own, not on the time limit
define fails
	$(call verifier,$(1),$(2),$(3))
	@test "`cat $(BUILD)/$(1).rc`" = 1 \
	  && grep -q -e 'error trace for the error' -e 'liveness property .* violated' $(BUILD)/$(1).log \
	  || { echo "$(1): fault not caught, see $(BUILD)/$(1).log"; exit 1; }
	@grep -h -A3 -e 'error trace for the error' -e 'liveness property .* violated' $(BUILD)/$(1).log \
	  | grep -v 'error trace' | grep -m1 '[^[:space:]]' | sed 's/^\s*/$(1): /'
endef

.PHONY: model model-faults

model:
	$(call passes,messages,pme_messages,)
	$(call passes,messages_early_abort,pme_messages,$(early_abort))
	$(call passes,pipeline,pme_pipeline,)

# one thread gives the shortest counterexample
model-faults: THREADS := 1
model-faults:
	$(call fails,messages_reread_outstanding,pme_messages,$(call fault,1))
	$(call fails,messages_done_before_credit,pme_messages,$(call fault,2))
	$(call fails,messages_abort_free_before_credit,pme_messages,$(early_abort);$(call fault,3))
	$(call fails,messages_credit_in_drain,pme_messages,$(call fault,4))
	$(call fails,messages_short_drain,pme_messages,$(call fault,5))
	$(call fails,messages_read_passes_verdict,pme_messages,$(call fault,6))
	$(call fails,messages_remap_ready_early,pme_messages,$(call fault,7))
	$(call fails,messages_reset_frees_committed,pme_messages,$(call fault,8))
	$(call fails,messages_slot_kept_after_abort,pme_messages,$(call fault,9))
	$(call fails,messages_ready_on_accept,pme_messages,$(ready_on_accept))
	$(call fails,pipeline_commit_before_stores,pme_pipeline,$(call fault,1))
	$(call fails,pipeline_read_as_fast_as_verdict,pme_pipeline,$(call fault,2))
	$(call fails,pipeline_reread_outstanding,pme_pipeline,$(call fault,3))
	$(call fails,pipeline_mark_at_link_req,pme_pipeline,$(call fault,4))
	$(call fails,pipeline_drain_waits_for_redo,pme_pipeline,$(call fault,5))
