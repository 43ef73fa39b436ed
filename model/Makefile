# Protocol models of the ordering core, checked with rumur

# Included from the top Makefile, this file leaves its default goal alone
MODEL_DEFAULT_GOAL := $(.DEFAULT_GOAL)

MODEL_BUILD := build/model
MODEL_RUMUR_FLAGS := --threads 4 --pack-state off --set-capacity 4000000000 --counterexample-trace full
MODEL_CC := gcc
MODEL_CFLAGS := -O2 -mcx16
MODEL_TIME_LIMIT := 300

# rob_pipeline is checked at three sizes, each set by replacing constants.
# A size drops the covers that it cannot reach (README, sizes table).
MODEL_SOURCE_rob_messages := model/rob_messages.m
MODEL_SOURCE_rob_pipeline := model/rob_pipeline.m
MODEL_UNREACHED_rob_pipeline := fetch.forwarded back-to-back.releases read.held.back
MODEL_SOURCE_rob_pipeline_long := model/rob_pipeline.m
MODEL_SIZE_rob_pipeline_long := TENANTS=1 TAGS=2 MAX_LEN=3 LIST_MAX=6 RESERVE=1 LINK_QUEUE_DEPTH=2
MODEL_UNREACHED_rob_pipeline_long := read.held.back fetch.held.back link.write.queue.full
MODEL_SOURCE_rob_pipeline_one_slice := model/rob_pipeline.m
MODEL_SIZE_rob_pipeline_one_slice := SLICES=1 TAGS=4 SLOTS=4 MAX_LEN=1 CAP=4
MODEL_UNREACHED_rob_pipeline_one_slice := fetch.forwarded back-to-back.releases

MODEL_RUNS := rob_messages rob_pipeline rob_pipeline_long rob_pipeline_one_slice
MODEL_FAULTS := $(sort $(wildcard model/faults/*.patch))

.PHONY: model model-faults model-tools
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)
	@for run in $(MODEL_RUNS); do \
	  printf '%-24s %s\n' $$run "$$(grep -E '^[[:space:]]+[0-9]+ states,' $(MODEL_BUILD)/$$run.log)"; \
	done

model-tools:
	@command -v rumur >/dev/null 2>&1 || { \
	  echo "make model: rumur is not installed (Debian package rumur)" >&2; exit 1; }

$(MODEL_RUNS:%=$(MODEL_BUILD)/%.m): $(MODEL_BUILD)/%.m: model/rob_messages.m model/rob_pipeline.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	@test -n "$(MODEL_SOURCE_$*)" || { echo "model: no source for $*" >&2; exit 1; }
	cp $(MODEL_SOURCE_$*) $@.part
	@for setting in $(MODEL_SIZE_$*); do \
	  name=$${setting%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: .*;" $@.part || { echo "model: no constant $$name" >&2; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $@.part; \
	done
	@for cover in $(MODEL_UNREACHED_$*); do \
	  grep -q "cover \"$$cover" $@.part || { echo "model: no cover $$cover" >&2; exit 1; }; \
	  sed -i "/cover \"$$cover/d" $@.part; \
	done
	mv $@.part $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run that finds an error, misses a cover or passes the time limit fails
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	@echo "model: checking $*"
	@timeout $(MODEL_TIME_LIMIT) $< > $@.part 2>&1 || { \
	  status=$$?; grep -A12 -E 'error trace for|not hit' $@.part | head -40; \
	  echo "model: $* failed with status $$status, see $@.part" >&2; exit 1; }
	@mv $@.part $@

# Each fault patch puts back a rule that was changed after a counterexample,
# or breaks one check, and must make its model fail with the message it names.
MODEL_FAULT_NAMES := $(basename $(notdir $(MODEL_FAULTS)))

# A fault can trip more than one check, so its run goes on past the first error
$(MODEL_BUILD)/faults/%.c: MODEL_RUMUR_FLAGS += --max-errors 100

model-faults: $(MODEL_FAULT_NAMES:%=$(MODEL_BUILD)/faults/%.result)
	@cat $^

$(MODEL_BUILD)/faults/%.m: model/faults/%.patch $(MODEL_RUNS:%=$(MODEL_BUILD)/%.m)
	@mkdir -p $(MODEL_BUILD)/faults
	cp $(MODEL_BUILD)/$$(sed -n 's/^Model: //p' $<).m $@.part
	patch --quiet $@.part $<
	mv $@.part $@

$(MODEL_BUILD)/faults/%.result: $(MODEL_BUILD)/faults/%.bin
	@expect="$$(sed -n 's/^Expect: //p' model/faults/$*.patch)"; \
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/faults/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -qF -- "$$expect" $(MODEL_BUILD)/faults/$*.log; then \
	  echo "$*: fails as expected ($$expect)" > $@; \
	else \
	  echo "$*: did not fail with \"$$expect\" (status $$status), see $(MODEL_BUILD)/faults/$*.log" >&2; \
	  exit 1; \
	fi

.DEFAULT_GOAL := $(MODEL_DEFAULT_GOAL)
