BUILD := $(abspath $(CURDIR)/../build/model)
THREADS := 2
TIME_LIMIT := 300
RUMUR := rumur
CC := cc
MODELS := pfe_messages pfe_pipeline

# switch and expected failure of each counterexample run
COUNTEREXAMPLES := \
  pfe_messages:ORDER_AT_COMMIT_EDGE:LLC.holds.data.older.than.memory \
  pfe_messages:FREE_KILLED_AFTER_ANSWER:answer.for.an.entry.that.was.freed.or.reused \
  pfe_messages:WAIT_TIMEOUT_ENABLED:liveness.property..request.answered..violated \
  pfe_pipeline:FREE_KILLED_AFTER_ANSWER:entry.freed.while.its.answer.is.in.flight \
  pfe_pipeline:COMMIT_SEES_KILL_COMPARE:push.after.a.kill \
  pfe_pipeline:REQUEST_GAP_AFTER_GRANT:flit.register.overwritten.by.a.preload

.PHONY: all counterexamples clean $(MODELS)

all: $(MODELS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $(CURDIR)/$<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(MODELS): %: $(BUILD)/%.verifier
	timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1 || { tail -60 $(BUILD)/$@.log; exit 1; }
	grep -q "No error found" $(BUILD)/$@.log
	grep -A2 "State Space Explored" $(BUILD)/$@.log | tail -1 | sed 's/^[[:space:]]*/$@: /'

# each run turns one rule off and must fail with its own message
counterexamples: | $(BUILD)
	@for case in $(COUNTEREXAMPLES); do \
	  model=$${case%%:*}; rest=$${case#*:}; switch=$${rest%%:*}; message=$${rest#*:}; \
	  name=$(BUILD)/$${model}_$${switch}; \
	  sed "s/^  $${switch}: true;/  $${switch}: false;/" $$model.m > $$name.m; \
	  grep -q "^  $${switch}: false;" $$name.m || { echo "$$name: switch not found"; exit 1; }; \
	  $(RUMUR) --threads $(THREADS) --output $$name.c $$name.m || exit 1; \
	  $(CC) -O2 -mcx16 -o $$name.verifier $$name.c -lpthread || exit 1; \
	  if timeout $(TIME_LIMIT) $$name.verifier > $$name.log 2>&1; then \
	    echo "$$name: no counterexample"; exit 1; \
	  fi; \
	  grep -q "$$message" $$name.log || { echo "$$name: other failure"; tail -20 $$name.log; exit 1; }; \
	  echo "$$model $$switch=false: $$(grep -m1 -o "$$message" $$name.log)"; \
	done

clean:
	rm -rf $(BUILD)
