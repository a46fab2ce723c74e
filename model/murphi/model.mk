# Murphi models of the slot protocol, run outside CI with `make model`

MODEL_DIR ?= model/murphi
MODEL_BUILD ?= build/murphi
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

MODELS := slot_messages slot_pipeline

.PHONY: model model-faults

model: $(MODELS:%=$(MODEL_BUILD)/%.log)
	@grep -H "states," $^

# A model passes only when its verifier exits 0 and prints its own verdict.
$(MODEL_BUILD)/%.log: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $@.part 2>&1 || { tail -n 60 $@.part; exit 1; }
	grep -q "No error found" $@.part
	mv $@.part $@

# Each fault is one edit of a model that must make its verifier fail with
# the named message. The traces stay in the build folder.
FAULTS := \
  messages_no_stale_rule \
  messages_no_epoch_drop \
  messages_reset_skew \
  messages_force_on_discard \
  messages_self_blocking_fetch \
  pipeline_arbiter_ignores_fetch \
  pipeline_reads_missing_row \
  pipeline_no_level_skid \
  pipeline_ingress_wait_1 \
  pipeline_writeback_wait_5

messages_no_stale_rule.source := slot_messages
messages_no_stale_rule.edit := s/!holds(slot\[fetch_queue\[0\]\].tile)/true/
messages_no_stale_rule.expect := at most one slot holds a tile

messages_no_epoch_drop.source := slot_messages
messages_no_epoch_drop.edit := s/if line.epoch != epoch then/if false then/
messages_no_epoch_drop.expect := row requested before a core reset taken by a new fetch

messages_reset_skew.source := slot_messages
messages_reset_skew.edit := s/RESET_SKEW: false/RESET_SKEW: true/
messages_reset_skew.expect := row with no fetch outstanding

messages_force_on_discard.source := slot_messages
messages_force_on_discard.edit := s/FORCE_ON_DISCARD: false/FORCE_ON_DISCARD: true/
messages_force_on_discard.expect := tile evaluated against stale or torn buffer data

messages_self_blocking_fetch.source := slot_messages
messages_self_blocking_fetch.edit := s/slot\[s\].state != S_FREE & slot\[s\].state != S_WAIT & slot\[s\].tile = t/slot[s].state != S_FREE \& slot[s].tile = t/
messages_self_blocking_fetch.expect := deadlock

pipeline_arbiter_ignores_fetch.source := slot_pipeline
pipeline_arbiter_ignores_fetch.edit := s/eval_grant := eval_request & !(fetch_request & fetch_pair = eval_pair);/eval_grant := eval_request;/
pipeline_arbiter_ignores_fetch.expect := two streams on one buffer pair in a cycle

pipeline_reads_missing_row.source := slot_pipeline
pipeline_reads_missing_row.edit := s/& slot\[ingress.slot\].fetched > ingress.row;/;/
pipeline_reads_missing_row.expect := evaluation read a row not fetched for its tile

pipeline_no_level_skid.source := slot_pipeline
pipeline_no_level_skid.edit := s/& !(eval_grant & eval_parity = writeback.row % 2) then/then/
pipeline_no_level_skid.expect := two accesses on one level SRAM in a cycle

pipeline_ingress_wait_1.source := slot_pipeline
pipeline_ingress_wait_1.edit := s/INGRESS_WAIT_LIMIT: 2;/INGRESS_WAIT_LIMIT: 1;/
pipeline_ingress_wait_1.expect := ingress lost its pair too long

pipeline_writeback_wait_5.source := slot_pipeline
pipeline_writeback_wait_5.edit := s/WRITEBACK_WAIT_LIMIT: 6;/WRITEBACK_WAIT_LIMIT: 5;/
pipeline_writeback_wait_5.expect := writeback lost arbitration too long

model-faults: $(FAULTS:%=$(MODEL_BUILD)/faults/%.log)

$(MODEL_BUILD)/faults/%.log: $(MODEL_DIR)/slot_messages.m $(MODEL_DIR)/slot_pipeline.m
	@mkdir -p $(MODEL_BUILD)/faults
	sed '$($*.edit)' $(MODEL_DIR)/$($*.source).m > $(MODEL_BUILD)/faults/$*.m
	@! cmp -s $(MODEL_DIR)/$($*.source).m $(MODEL_BUILD)/faults/$*.m || { echo "$*: edit did not apply"; exit 1; }
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/faults/$*.c $(MODEL_BUILD)/faults/$*.m
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/faults/$* $(MODEL_BUILD)/faults/$*.c -lpthread
	! timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/faults/$* > $@.part 2>&1
	grep -q "$($*.expect)" $@.part || { tail -n 20 $@.part; exit 1; }
	mv $@.part $@
