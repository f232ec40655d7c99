# Protocol models: rumur, then C, then a run on four threads

MODEL_MAKEFILE := $(lastword $(MAKEFILE_LIST))
MODEL_SOURCE := $(patsubst %/,%,$(dir $(MODEL_MAKEFILE)))
MODEL_BUILD := build/model
MODEL_SAVED_GOAL := $(.DEFAULT_GOAL)

MODEL_THREADS := 4
MODEL_TIMEOUT := 600
MODEL_RUMUR := rumur --threads $(MODEL_THREADS) --pack-state off
MODEL_CC := cc -std=gnu11 -O2 -mcx16

# The message model ends in a quiet final state, the pipeline model in an idle clock
MODEL_FLAGS_message_protocol := --deadlock-detection stuck
MODEL_FLAGS_pipeline := --deadlock-detection stuttering

.PHONY: model
model: $(MODEL_BUILD)/message_protocol.pass $(MODEL_BUILD)/pipeline.pass

$(MODEL_BUILD)/%.pass: $(MODEL_SOURCE)/%.m $(MODEL_MAKEFILE)
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) $(MODEL_FLAGS_$*) $< -o $(MODEL_BUILD)/$*.c
	$(MODEL_CC) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 \
	  || { grep -v '^[[:space:]]*thread' $(MODEL_BUILD)/$*.log | tail -60; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	@grep -E 'states,' $(MODEL_BUILD)/$*.log
	@touch $@

$(MODEL_BUILD)/pipeline.pass: | $(MODEL_BUILD)/message_protocol.pass

# A second layout of the pipeline model, checked like the first
#   name, model, sed script, number of lines changed
define MODEL_CONFIGURATION
model: $(MODEL_BUILD)/$(1).pass
$(MODEL_BUILD)/$(1).pass: $(MODEL_SOURCE)/$(2).m $(MODEL_MAKEFILE) | $(MODEL_PREVIOUS)
	@mkdir -p $(MODEL_BUILD)
	sed -e '$(3)' $$< > $(MODEL_BUILD)/$(1).m
	test "$$$$(diff $$< $(MODEL_BUILD)/$(1).m | grep -c '^>')" = $(4)
	$(MODEL_RUMUR) $(MODEL_FLAGS_$(2)) $(MODEL_BUILD)/$(1).m -o $(MODEL_BUILD)/$(1).c
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 \
	  || { grep -v '^[[:space:]]*thread' $(MODEL_BUILD)/$(1).log | tail -60; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$(1).log
	@grep -E 'states,' $(MODEL_BUILD)/$(1).log
	@touch $$@
MODEL_PREVIOUS := $(MODEL_BUILD)/$(1).pass
endef

# Bad variants. Each one changes switches of a model, which must then fail with the given
# message. Symmetry reduction is off so that the traces keep their QP names. The search
# runs on four threads, so the first error found can differ between runs, and a variant
# names every message that its fault can raise first.
#   name, model, sed script, number of lines changed, expected messages
define MODEL_VARIANT
model: $(MODEL_BUILD)/$(1).fail
$(MODEL_BUILD)/$(1).fail: $(MODEL_SOURCE)/$(2).m $(MODEL_MAKEFILE) | $(MODEL_PREVIOUS)
	@mkdir -p $(MODEL_BUILD)
	sed -e '$(3)' $$< > $(MODEL_BUILD)/$(1).m
	test "$$$$(diff $$< $(MODEL_BUILD)/$(1).m | grep -c '^>')" = $(4)
	$(MODEL_RUMUR) --symmetry-reduction off $(MODEL_FLAGS_$(2)) $(MODEL_BUILD)/$(1).m -o $(MODEL_BUILD)/$(1).c
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	! timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1
	grep -E '$(5)' $(MODEL_BUILD)/$(1).log
	@touch $$@
MODEL_PREVIOUS := $(MODEL_BUILD)/$(1).fail
endef

MODEL_FLAGS_pipeline_paired := $(MODEL_FLAGS_pipeline)
MODEL_PREVIOUS := $(MODEL_BUILD)/pipeline.pass

# QPs on one base word never meet in a bank conflict, so the stall cover goes
$(eval $(call MODEL_CONFIGURATION,pipeline_paired,pipeline,s/^  PAIRED_BASE_WORD: false;/  PAIRED_BASE_WORD: true;/;/cover "ACK waited two cycles and stalls C2"/d,1))

$(eval $(call MODEL_VARIANT,no_lifetime,message_protocol,s/^  ENFORCE_LIFETIME: true;/  ENFORCE_LIFETIME: false;/,1,ACK passes the next PSN))
$(eval $(call MODEL_VARIANT,unbounded_done,message_protocol,s/^  BOUNDED_DONE_TEST: true;/  BOUNDED_DONE_TEST: false;/,1,message done before the receiver has all its packets))
$(eval $(call MODEL_VARIANT,no_error_state,message_protocol,s/^  ERROR_STATE: true;/  ERROR_STATE: false;/,1,deadlock))
$(eval $(call MODEL_VARIANT,no_context_history,pipeline,s/^  CONTEXT_HISTORY: 4;/  CONTEXT_HISTORY: 0;/,1,C4 reads an old context|read of undefined value in x.next_psn))
$(eval $(call MODEL_VARIANT,short_context_history,pipeline,s/^  CONTEXT_HISTORY: 4;/  CONTEXT_HISTORY: 1;/,1,read of undefined value in x.next_psn))
$(eval $(call MODEL_VARIANT,no_window_base_history,pipeline,s/^  WINDOW_BASE_HISTORY: 4;/  WINDOW_BASE_HISTORY: 0;/,1,C4 reads an old base|read of undefined value in x.base))
$(eval $(call MODEL_VARIANT,no_ack_history,pipeline,s/^  ACK_HISTORY: 4;/  ACK_HISTORY: 0;/,1,A3 reads an old base|read of undefined value in x.base))
$(eval $(call MODEL_VARIANT,history_by_qp,pipeline,s/^  PAIRED_BASE_WORD: false;/  PAIRED_BASE_WORD: true;/;s/^  HISTORY_BY_WORD: true;/  HISTORY_BY_WORD: false;/,2,read of undefined value in x.base))
$(eval $(call MODEL_VARIANT,no_pick_squash,pipeline,s/^  SQUASH_PICK: true;/  SQUASH_PICK: false;/,1,packet out of order at C4|out of arrival order))
$(eval $(call MODEL_VARIANT,no_arrival_order,pipeline,s/^  ARRIVAL_ORDER: true;/  ARRIVAL_ORDER: false;/,1,packet out of order at C4|out of arrival order))
$(eval $(call MODEL_VARIANT,no_wake_pending,pipeline,s/^  WAKE_PENDING: true;/  WAKE_PENDING: false;/,1,deadlock))

.DEFAULT_GOAL := $(MODEL_SAVED_GOAL)
