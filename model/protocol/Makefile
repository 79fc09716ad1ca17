# Protocol models of the allocation and staging protocol

HERE := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
MODEL_BUILD ?= $(abspath $(HERE)/../../build)/model
RUMUR ?= rumur
CC ?= cc
CFLAGS_MODEL := -std=c11 -O2 -mcx16
THREADS := 2

.PHONY: check check-bad
.DELETE_ON_ERROR:

# $(1) run name, $(2) model, $(3) sed script that sets its constants
define model_run
$(MODEL_BUILD)/$(1).m: $(HERE)/$(2).m | $(MODEL_BUILD)
	sed -e '$(3)' $$< > $$@

$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).m
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(if $(filter allocation,$(2)),stuttering,off) --output $$@.c $$<
	$(CC) $(CFLAGS_MODEL) -o $$@ $$@.c -lpthread
endef

$(MODEL_BUILD):
	mkdir -p $@

# the planned design
$(eval $(call model_run,allocation,allocation,))
$(eval $(call model_run,merge_pipeline,merge_pipeline,))
$(eval $(call model_run,merge_pipeline_flood,merge_pipeline,s/^  FLOOD : 0;/  FLOOD : 1;/))
$(eval $(call model_run,merge_pipeline_flood3,merge_pipeline,s/^  FLOOD : 0;/  FLOOD : 1;/; s/^  QUEUES : 2;/  QUEUES : 3;/))
$(eval $(call model_run,merge_pipeline_flood4,merge_pipeline,s/^  FLOOD : 0;/  FLOOD : 1;/; s/^  QUEUES : 2;/  QUEUES : 4;/))
HELD_RUN := s/^  HELD : 0;/  HELD : 1;/; s/^  FRAMES : 2;/  FRAMES : 1;/; s/^  SNOOPS : 1;/  SNOOPS : 0;/
$(eval $(call model_run,merge_pipeline_held,merge_pipeline,$(HELD_RUN)))
$(eval $(call model_run,merge_pipeline_held_snoop,merge_pipeline,s/^  HELD : 0;/  HELD : 1;/; s/^  FRAMES : 2;/  FRAMES : 0;/))

# one rule of the plan taken away at a time; each must fail
$(eval $(call model_run,bad_order,allocation,s/^  ORDER_RULE : 1;/  ORDER_RULE : 0;/))
$(eval $(call model_run,bad_last_pop,allocation,s/^  LAST_POP_WAITS : 1;/  LAST_POP_WAITS : 0;/))
$(eval $(call model_run,bad_hold,allocation,s/^  HOLD_RULE : 1;/  HOLD_RULE : 0;/))
$(eval $(call model_run,bad_ready,allocation,s/^  READY_ON_CORE_RESET : 1;/  READY_ON_CORE_RESET : 0;/))
$(eval $(call model_run,bad_abort,allocation,s/^  ABORT_COMPLETION : 1;/  ABORT_COMPLETION : 0;/))
$(eval $(call model_run,bad_length,allocation,s/^  LENGTH_LIMIT : 1;/  LENGTH_LIMIT : 0;/; s/^  MAX_LENGTH : 5;/  MAX_LENGTH : 7;/))
$(eval $(call model_run,bad_empty,allocation,s/^  EMPTY_POP : 1;/  EMPTY_POP : 0;/))
$(eval $(call model_run,bad_merge_bypass,merge_pipeline,s/^  MERGE_BYPASS : 1;/  MERGE_BYPASS : 0;/))
$(eval $(call model_run,bad_new_tail_bypass,merge_pipeline,s/^  NEW_TAIL_BYPASS : 1;/  NEW_TAIL_BYPASS : 0;/))
$(eval $(call model_run,bad_snoop_spacing,merge_pipeline,s/^  FLOOD : 0;/  FLOOD : 1;/; s/^  SNOOP_SPACING : 1;/  SNOOP_SPACING : 0;/))
$(eval $(call model_run,bad_held_next_pop,merge_pipeline,$(HELD_RUN); s/^  HOLD_BEFORE_NEXT_TO_LAST : 1;/  HOLD_BEFORE_NEXT_TO_LAST : 0;/))
$(eval $(call model_run,bad_held_capture,merge_pipeline,$(HELD_RUN); s/^  CAPTURE_AT_POP_7 : 1;/  CAPTURE_AT_POP_7 : 0;/))
$(eval $(call model_run,bad_held_last_pop,merge_pipeline,$(HELD_RUN); s/^  HOLD_NOT_LAST_POP : 1;/  HOLD_NOT_LAST_POP : 0;/))
$(eval $(call model_run,bad_held_plain_tail,merge_pipeline,$(HELD_RUN); s/^  HOLD_AFTER_PLAIN_NEW_TAIL : 1;/  HOLD_AFTER_PLAIN_NEW_TAIL : 0;/))
$(eval $(call model_run,bad_priority_each_cycle,merge_pipeline,s/^  FLOOD : 0;/  FLOOD : 1;/; s/^  QUEUES : 2;/  QUEUES : 4;/; s/^  URGENT_LEAD : 1;/  URGENT_LEAD : 0;/))
$(eval $(call model_run,bad_urgent_late,merge_pipeline,s/^  FLOOD : 0;/  FLOOD : 1;/; s/^  SNOOPED_WAIT_AGE : 2;/  SNOOPED_WAIT_AGE : 3;/))

PASS_RUNS := allocation merge_pipeline merge_pipeline_flood merge_pipeline_flood3 merge_pipeline_flood4 \
             merge_pipeline_held merge_pipeline_held_snoop

check: $(addprefix $(MODEL_BUILD)/,$(PASS_RUNS))
	@set -e; for run in $(PASS_RUNS); do \
	  start=$$(date +%s); \
	  if ! $(MODEL_BUILD)/$$run > $(MODEL_BUILD)/$$run.log 2>&1; then \
	    grep -A3 'error trace for' $(MODEL_BUILD)/$$run.log || tail -20 $(MODEL_BUILD)/$$run.log; \
	    echo "$$run: FAIL"; exit 1; \
	  fi; \
	  grep -q 'No error found' $(MODEL_BUILD)/$$run.log; \
	  echo "$$run: pass, $$(grep -o '[0-9]* states' $(MODEL_BUILD)/$$run.log | tail -1), $$(( $$(date +%s) - start )) s"; \
	done

# $(1) run, $(2) the failures it may report (the first one found depends on
# the threads' timing)
define expect_failure
	@if $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; then \
	  echo "$(1): passed, but must fail"; exit 1; fi
	@if ! grep -q -E '$(2)' $(MODEL_BUILD)/$(1).log; then \
	  tail -20 $(MODEL_BUILD)/$(1).log; echo "$(1): failed without '$(2)'"; exit 1; fi
	@echo "$(1): fails as it must"
endef

ORDER_ERRORS := merge does not match the staged line|new line would overwrite staged bytes|tail update out of allocation order|tail update covers bytes not yet written

BAD_RUNS := bad_order bad_last_pop bad_hold bad_ready bad_abort bad_length bad_empty \
            bad_merge_bypass bad_new_tail_bypass bad_snoop_spacing bad_held_next_pop bad_held_capture \
            bad_held_last_pop bad_held_plain_tail bad_priority_each_cycle bad_urgent_late

check-bad: $(addprefix $(MODEL_BUILD)/,$(BAD_RUNS))
	$(call expect_failure,bad_order,$(ORDER_ERRORS))
	$(call expect_failure,bad_last_pop,$(ORDER_ERRORS))
	$(call expect_failure,bad_hold,a request held for space was overtaken on its queue)
	$(call expect_failure,bad_ready,link holds more credits than the buffer has entries|payload flit where the framer expects a header|flit pushed into a full buffer)
	$(call expect_failure,bad_abort,deadlock)
	$(call expect_failure,bad_length,deadlock)
	$(call expect_failure,bad_empty,deadlock)
	$(call expect_failure,bad_merge_bypass,merge did not see the latest bytes of its line)
	$(call expect_failure,bad_new_tail_bypass,merge did not see the latest bytes of its line)
	$(call expect_failure,bad_snoop_spacing,merge waited past its bound)
	$(call expect_failure,bad_held_next_pop,held line will never be joined)
	$(call expect_failure,bad_held_capture,completing write took another record for its own bytes)
	$(call expect_failure,bad_held_last_pop,tail update covers bytes not yet written|tail update out of allocation order)
	$(call expect_failure,bad_held_plain_tail,merge did not see the latest bytes of its line)
	$(call expect_failure,bad_priority_each_cycle,merge waited past its bound)
	$(call expect_failure,bad_urgent_late,merge waited past its bound)
