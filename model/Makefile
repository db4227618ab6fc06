# ==============================================================================
# Makefile    Murphi protocol models, built and run with rumur
# ==============================================================================

BUILD   ?= ../build/model
THREADS ?= 4
LIMIT   ?= 300
CC      ?= cc
CFLAGS  ?= -O2 -mcx16

# Configurations: NAME = model file, then constant overrides
messages_host       = kmmu_messages.m NESTED_WALKS=false CHANGE_LEAF=false
messages_nested     = kmmu_messages.m CHANGE_HOST1=false
messages_guest      = kmmu_messages.m CHANGE_HOST0=false CHANGE_HOST1=false CHANGE_GUEST2=true
pipeline_host       = kmmu_pipeline.m
pipeline_add        = kmmu_pipeline.m CHANGE_HOST0=false CHANGE_HOST1=true
pipeline_guest      = kmmu_pipeline.m NESTED_WALKS=true CHANGE_HOST0=false CHANGE_GUEST2=true
pipeline_conflict   = kmmu_pipeline.m CONFLICT=true CHANGE_HOST0=false PARTITION_INV=false
pipeline_conflict_inv = kmmu_pipeline.m CONFLICT=true

# Counterexamples: each must end in a property violation
fetched_at_miss     = $(messages_host) BUG_RELOOKUP=true BUG_FETCHED_AT_MISS=true
relookup            = $(pipeline_conflict) BUG_RELOOKUP=true
drop_mid_fill       = $(messages_host) BUG_RELOOKUP=true BUG_DROP_MID_FILL=true
drop_mid_fill_pipe  = $(pipeline_host) BUG_DROP_MID_FILL=true
poison_host         = $(pipeline_host) BUG_POISON_READS_ONLY=true
poison_guest        = $(pipeline_guest) BUG_POISON_READS_ONLY=true
restart_at_mark     = $(messages_host) BUG_RESTART_AT_MARK=true
ack_ignores_done    = $(messages_host) BUG_ACK_IGNORES_DONE=true

PASS_RUNS = messages_host messages_nested messages_guest \
            pipeline_host pipeline_add pipeline_guest pipeline_conflict \
            pipeline_conflict_inv
BUG_RUNS  = fetched_at_miss drop_mid_fill drop_mid_fill_pipe poison_host \
            poison_guest restart_at_mark ack_ignores_done relookup

.PHONY: model bugs $(addprefix run-,$(PASS_RUNS)) $(addprefix bug-,$(BUG_RUNS))

model: $(addprefix run-,$(PASS_RUNS))

bugs: $(addprefix bug-,$(BUG_RUNS))

# Variant source, verifier and log for one configuration
define build_run
	@mkdir -p $(BUILD)
	sed -e '' $(foreach c,$(wordlist 2,99,$($(1))),-e 's/^\(  $(word 1,$(subst =, ,$(c))) *:\).*/\1 $(word 2,$(subst =, ,$(c)));/') \
	  $(firstword $($(1))) > $(BUILD)/$(1).m
	rumur --quiet --threads $(THREADS) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@echo "running $(1), limit $(LIMIT) s"
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; \
	echo $$? > $(BUILD)/$(1).rc; \
	echo "$(1): exit $$(cat $(BUILD)/$(1).rc), $$(( $$(date +%s) - start )) s, \
	$$(grep -o '[0-9]* states, [0-9]* rules fired' $(BUILD)/$(1).log | tail -1)"
endef

$(addprefix run-,$(PASS_RUNS)): run-%:
	$(call build_run,$*)
	@grep -q 'No error found' $(BUILD)/$*.log && test "$$(cat $(BUILD)/$*.rc)" = 0 \
	  || { grep -A3 'error trace for\|error(s) found' $(BUILD)/$*.log; \
	       echo "FAIL $*: property failed or run did not finish"; exit 1; }
	@echo "PASS $*"

$(addprefix bug-,$(BUG_RUNS)): bug-%:
	$(call build_run,$*)
	@test "$$(cat $(BUILD)/$*.rc)" = 1 && grep -A2 'error trace for' $(BUILD)/$*.log \
	  || { echo "FAIL bug-$*: no violation found"; exit 1; }
	@echo "PASS bug-$* (violation found as expected)"
