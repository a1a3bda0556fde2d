# Protocol models

MODEL_DIR := build/model
MODEL_NAMES := evb_messages evb_alloc_pipeline
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CC := cc -O2 -mcx16 -pthread

# Each fault case is model:bug mode:extra rumur options. The expected first
# failure of every case is listed in the recipe of model-faults.
MODEL_FAULT_CASES := \
  evb_messages:1: evb_messages:2: evb_messages:3: evb_messages:4: \
  evb_messages:5: evb_messages:5:--deadlock-detection=off \
  evb_messages:6: evb_messages:7: \
  evb_alloc_pipeline:1: evb_alloc_pipeline:2: evb_alloc_pipeline:3: \
  evb_alloc_pipeline:4: evb_alloc_pipeline:5: evb_alloc_pipeline:6: \
  evb_alloc_pipeline:7: evb_alloc_pipeline:8: evb_alloc_pipeline:9:

.PHONY: model model-faults model-tool

model-tool:
	@command -v rumur > /dev/null 2>&1 || { \
	  echo "model: rumur is not installed (apt-get install rumur)" >&2; \
	  exit 1; }
	@command -v timeout > /dev/null 2>&1 || { \
	  echo "model: timeout is not installed (coreutils)" >&2; \
	  exit 1; }

# Rumur builds the thread count into the verifier, so --threads pins it.
model: model-tool
	@mkdir -p $(MODEL_DIR)
	@for name in $(MODEL_NAMES); do \
	  echo "model: $$name: generating and compiling the verifier"; \
	  rumur --quiet --threads $(MODEL_THREADS) \
	    --output $(MODEL_DIR)/$$name.c model/murphi/$$name.m || exit 1; \
	  $(MODEL_CC) -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c || exit 1; \
	  echo "model: $$name: checking, at most $(MODEL_TIMEOUT) s"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -h '^[[:space:]]*cover' $(MODEL_DIR)/$$name.log; \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$name: FAILED, timed out after $(MODEL_TIMEOUT) s"; \
	    exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    grep -h -A2 'error trace for\|violated' $(MODEL_DIR)/$$name.log; \
	    echo "model: $$name: FAILED, trace in $(MODEL_DIR)/$$name.log"; \
	    exit 1; \
	  fi; \
	  echo "model: $$name: passed, $$(grep -E '^[[:space:]]*[0-9]+ states, ' $(MODEL_DIR)/$$name.log | sed 's/^[[:space:]]*//')"; \
	done

# Every case must stop with its own error and trace. A pass, a timeout or
# another error fails the target.
model-faults: model-tool
	@mkdir -p $(MODEL_DIR)/faults
	@failed=0; \
	for fault in $(MODEL_FAULT_CASES); do \
	  name=$${fault%%:*}; rest=$${fault#*:}; bug=$${rest%%:*}; options=$${rest#*:}; \
	  expect=; \
	  case $$name:$$bug:$$options in \
	    evb_messages:1:) expect='invariant "each page is free or in exactly one chain" failed' ;; \
	    evb_messages:2:) expect='word of another bunch' ;; \
	    evb_messages:3:) expect='bunches leave out of order' ;; \
	    evb_messages:4:) expect='read of an unwritten word' ;; \
	    evb_messages:5:) expect='deadlock' ;; \
	    evb_messages:5:*) expect='liveness property "every opened bunch can complete" violated' ;; \
	    evb_messages:6:) expect='invariant "bunch IDs in flight span less than half the range" failed' ;; \
	    evb_messages:7:) expect='invariant "pointers stay in the window" failed' ;; \
	    evb_alloc_pipeline:1:) expect='invariant "each page is free or in exactly one chain" failed' ;; \
	    evb_alloc_pipeline:2:) expect='word for a slot being read' ;; \
	    evb_alloc_pipeline:3:) expect='read meets a pending write to the same word' ;; \
	    evb_alloc_pipeline:4:) expect='invariant "each page is free or in exactly one chain" failed' ;; \
	    evb_alloc_pipeline:5:) expect='bunches leave out of order' ;; \
	    evb_alloc_pipeline:6:) expect='frame does not hold every accepted hit' ;; \
	    evb_alloc_pipeline:7:) expect='deadlock' ;; \
	    evb_alloc_pipeline:8:) expect='invariant "the halves of a bunch differ by at most two words" failed' ;; \
	    evb_alloc_pipeline:9:) expect='bunches leave out of order' ;; \
	  esac; \
	  [ -n "$$expect" ] || { echo "model-faults: no expected error for $$fault"; exit 1; }; \
	  copy=$(MODEL_DIR)/faults/$${name}_bug$$bug$${options:+_nodeadlock}; \
	  sed 's/^  BUG_MODE: 0;/  BUG_MODE: '$$bug';/' model/murphi/$$name.m > $$copy.m; \
	  grep -q "^  BUG_MODE: $$bug;" $$copy.m || { echo "model-faults: no BUG_MODE in $$name"; exit 1; }; \
	  echo "model-faults: $$name bug $$bug $$options: expecting $$expect"; \
	  rumur --quiet --threads $(MODEL_THREADS) $$options --output $$copy.c $$copy.m || exit 1; \
	  $(MODEL_CC) -o $$copy $$copy.c || exit 1; \
	  timeout $(MODEL_TIMEOUT) $$copy > $$copy.log 2>&1; \
	  status=$$?; \
	  found=$$(grep -h -A2 'error trace for\|violated' $$copy.log | grep -v 'error trace for\|^--\|^[[:space:]]*$$' | head -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 1 ] && echo "$$found" | grep -qF "$$expect"; then \
	    echo "model-faults: caught: $$found"; \
	  elif [ $$status -eq 124 ]; then \
	    echo "model-faults: FAILED, timed out after $(MODEL_TIMEOUT) s"; failed=1; \
	  else \
	    echo "model-faults: FAILED, exit $$status, found: $${found:-no error}"; failed=1; \
	  fi; \
	done; \
	exit $$failed
