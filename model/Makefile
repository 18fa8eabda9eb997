RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= $(abspath $(CURDIR)/../build/model)

# VARIANTS
# pipe_rt3 and pipe_rt4 run the pipeline with read misses and two reads outstanding.
# pipe_hits runs it with three reads outstanding, all to written lines, which is the
# smallest size at which hits can take the bank port in every cycle.
VARIANTS := messages pipe_rt3 pipe_rt4 pipe_hits

messages_SOURCE := tlc_messages.m
messages_EDIT :=
pipe_rt3_SOURCE := tlc_bank_pipe.m
pipe_rt3_EDIT :=
pipe_rt4_SOURCE := tlc_bank_pipe.m
pipe_rt4_EDIT := -e 's/^  ROUND_TRIP : 3;/  ROUND_TRIP : 4;/'
pipe_hits_SOURCE := tlc_bank_pipe.m
pipe_hits_EDIT := -e 's/^  Slot : scalarset(2);/  Slot : scalarset(3);/' \
                  -e 's/^  READ_MISSES : true;/  READ_MISSES : false;/'

# RULES SWITCHED OFF, EACH MUST FAIL
messages_RULES := HALF_WRITE_HOLD DRAIN_HOLDS_MISS REFILL_KEEPS_POISON READ_KEEPS_RMW_TAGS
pipe_rt3_RULES := HOLD_ONLY_IN_FLIGHT MERGE_AT_MATCH TU_WAITS_FOR_MERGE HIT_FORWARDS_BEATS
pipe_hits_RULES := STARVE_HOLD

.PHONY: all model rules clean $(VARIANTS)

all: model

model: $(VARIANTS)

$(VARIANTS): %: $(BUILD)/%.pass

.SECONDEXPANSION:
.PRECIOUS: $(BUILD)/%.m

$(BUILD)/%.m: $$($$*_SOURCE)
	mkdir -p $(BUILD)
	sed $($*_EDIT) -e '' $< > $@
	test -z "$($*_EDIT)" || ! cmp -s $< $@

$(BUILD)/%.pass: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $(BUILD)/$*.c $<
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	/usr/bin/time -f '%e s' -o $(BUILD)/$*.time timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  grep -A2 'State Space Explored' $(BUILD)/$*.log | tail -1; \
	  test $$status -eq 0 || { echo "$*: verifier failed or ran past $(TIME_LIMIT) s"; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	cp $(BUILD)/$*.log $@

# Each rule of the plan switched off must give a counterexample.
rules: $(BUILD)/messages.m $(BUILD)/pipe_rt3.m $(BUILD)/pipe_hits.m
	mkdir -p $(BUILD)/rules
	set -e; for variant in messages pipe_rt3 pipe_hits; do \
	  case $$variant in \
	    messages) rules="$(messages_RULES)";; \
	    pipe_rt3) rules="$(pipe_rt3_RULES)";; \
	    pipe_hits) rules="$(pipe_hits_RULES)";; \
	  esac; \
	  for rule in $$rules; do \
	    out=$(BUILD)/rules/$${variant}_$$rule; \
	    sed -e "s/^  $$rule : true;/  $$rule : false;/" $(BUILD)/$$variant.m > $$out.m; \
	    ! grep -q "^  $$rule : true;" $$out.m; \
	    $(RUMUR) --threads $(THREADS) --output $$out.c $$out.m; \
	    $(CC) $(CFLAGS) -o $$out $$out.c -lpthread; \
	    timeout $(TIME_LIMIT) $$out > $$out.log 2>&1 || true; \
	    if grep -q 'error(s) found' $$out.log; then \
	      echo "$$variant $$rule: counterexample, as expected"; \
	    else \
	      echo "$$variant $$rule: no counterexample"; exit 1; \
	    fi; \
	  done; \
	done

clean:
	rm -rf $(BUILD)
