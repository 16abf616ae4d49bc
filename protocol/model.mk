# ----------------------------------------------------------------------------
# model.mk : model checking of the ordering and pipeline rules
# ----------------------------------------------------------------------------

MODEL_DIR     := build/model
MODEL_SRC     := protocol
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -std=c11 -O2 -mcx16
MODEL_THREADS ?= 2
MODEL_LIMIT   ?= 300

# Constants are set per run by rewriting their declaration lines.
model_const = s/^\(  $(1) *:\).*/\1 $(2);/;

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# name | model | constant settings
MODEL_TRAFFIC  := $(call model_const,RESETS,0)
MODEL_RESET    := $(call model_const,READS,1)$(call model_const,IDS,1)
MODEL_STREAM   := $(call model_const,READS,1)$(call model_const,IDS,1)$(call model_const,WRITES,3)\
                  $(call model_const,FLIGHT,1)$(call model_const,RESETS,0)
MODEL_RELINK   := $(call model_const,READS,1)$(call model_const,IDS,1)$(call model_const,WRITES,1)\
                  $(call model_const,RESETS,2)
MODEL_PIPELINE := $(call model_const,EVICTIONS,0)
MODEL_EVICT    := $(call model_const,WRITES,2)

MODEL_RUNS := messages_traffic messages_reset messages_stream messages_relink pipeline pipeline_evict

model_source_messages_traffic := scr_messages
model_source_messages_reset   := scr_messages
model_source_messages_stream  := scr_messages
model_source_messages_relink  := scr_messages
model_source_pipeline         := scr_meta_pipeline
model_source_pipeline_evict   := scr_meta_pipeline
model_sed_messages_traffic    := $(MODEL_TRAFFIC)
model_sed_messages_reset      := $(MODEL_RESET)
model_sed_messages_stream     := $(MODEL_STREAM)
model_sed_messages_relink     := $(MODEL_RELINK)
model_sed_pipeline            := $(MODEL_PIPELINE)
model_sed_pipeline_evict      := $(MODEL_EVICT)

# Planted faults, each expected to be reported: run | base run | FAULT value
#   messages 1   held read keeps its looked-up state (R2-1, DR-1)
#   messages 2   zero-state write retires ahead of older writes (DR-3)
#   messages 3   tracker entry blocks reads from AW (R2-2)
#   messages 4   mc_clr_ack synchronizer resets to 0 (DR-7)
#   messages 5   fill of a line still in the victim register
#   messages 6   core reset marks only dirty lines undefined
#   messages 7   eviction retires only at the commit-queue head
#   messages 8   entry armed at its write-back, not with W in the buffer (W-3)
#   messages 9   entry freed when its update is sent, not at done
#   messages 10  send pointer waits at a write cut off by a link loss (W-2)
#   messages 11  an update with its line cached is done ahead of older ones
#   messages 12  a full tracker holds off W as well as AW
#   messages 13  memory side's copy of core_req reads 0 in reset
#   pipeline 1   no freshness broadcast on a state update
#   pipeline 2   upd_done in the cycle the update lands
#   pipeline 3   broadcast in the landing cycle
#   pipeline 4   dirty merge register dropped for another set
#   pipeline 5   victim taken from the macro word, not the merge register
#   pipeline 6   no forwarding from the merge register to the compare stage
MODEL_FAULTS := messages_traffic:1 messages_traffic:2 messages_traffic:3 \
                messages_reset:4 messages_traffic:5 messages_reset:6 \
                messages_traffic:7 messages_traffic:8 messages_traffic:9 \
                messages_reset:10 messages_traffic:11 messages_stream:12 \
                messages_relink:13 \
                pipeline:1 pipeline:2 pipeline:3 pipeline:4 \
                pipeline_evict:5 pipeline_evict:6

# Fault 10 only shows as a liveness failure, found after the whole space is
# searched, so it runs without hints and prefetches to finish in time.
model_fault_sed_messages_reset_10 := $(call model_const,PREFETCHES,0)$(call model_const,HINTS,0)

# ----------------------------------------------------------------------------
# Build and check
# ----------------------------------------------------------------------------

# $(1) run name, $(2) model, $(3) sed script, $(4) expected: pass or fail
define model_check
	@mkdir -p $(MODEL_DIR)
	sed -e '$(3)' $(MODEL_SRC)/$(2).m > $(MODEL_DIR)/$(1).m
	$(RUMUR) --quiet --deadlock-detection off --threads $(MODEL_THREADS) \
	    --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; \
	status=$$?; \
	echo "$(1): exit $$status, $$(( $$(date +%s) - start )) s, $$(grep -E '^\s+[0-9]+ states' $(MODEL_DIR)/$(1).log)"; \
	grep -m1 -A2 -E 'error trace for|violated:' $(MODEL_DIR)/$(1).log | sed 's/^/    /'; \
	if [ $$status -eq 124 ]; then echo "$(1): did not finish within $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ "$(4)" = pass ]; then \
	    [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$(1).log; \
	else \
	    [ $$status -eq 1 ] && grep -q 'error(s) found' $(MODEL_DIR)/$(1).log; \
	fi || { echo "$(1): expected $(4)"; exit 1; }
endef

.PHONY: model model-fault $(addprefix model-,$(MODEL_RUNS))

model: $(addprefix model-,$(MODEL_RUNS))

$(addprefix model-,$(MODEL_RUNS)): model-%:
	$(call model_check,$*,$(model_source_$*),$(model_sed_$*),pass)

# Runs one at a time, so that the thread count stays at MODEL_THREADS.
model-fault:
	@$(foreach f,$(MODEL_FAULTS),\
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	        model-fault-one MODEL_BASE=$(word 1,$(subst :, ,$(f))) \
	        MODEL_FAULT=$(word 2,$(subst :, ,$(f))) || exit 1;)

model-fault-one:
	$(call model_check,$(MODEL_BASE)_fault$(MODEL_FAULT),$(model_source_$(MODEL_BASE)),$(model_sed_$(MODEL_BASE))$(model_fault_sed_$(MODEL_BASE)_$(MODEL_FAULT))$(call model_const,FAULT,$(MODEL_FAULT)),fail)
