# Protocol models

MODEL_SOURCE := model/murphi
MODEL_BUILD := /var/cache/meionite/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

# The pipeline model always has a clock rule to fire, so it checks progress
# with an invariant instead of deadlock detection.
MODEL_OPTIONS_messages := --deadlock-detection stuck
MODEL_OPTIONS_pipeline := --deadlock-detection off --pack-state off

.PHONY: model
model:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@command -v $(CC) >/dev/null 2>&1 || { echo "model: C compiler $(CC) not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@set -e; for name in messages pipeline; do \
	  echo "model: $$name: generating the verifier"; \
	  case $$name in \
	    messages) options="$(MODEL_OPTIONS_messages)" ;; \
	    pipeline) options="$(MODEL_OPTIONS_pipeline)" ;; \
	  esac; \
	  rumur --quiet --threads $(MODEL_THREADS) $$options \
	    --output $(MODEL_BUILD)/$$name.c $(MODEL_SOURCE)/$$name.m; \
	  echo "model: $$name: compiling"; \
	  $(CC) -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  echo "model: $$name: checking, at most $(MODEL_TIME_LIMIT) s"; \
	  status=0; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$name: FAIL, time limit reached"; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    grep -A3 "error trace for\|violated" $(MODEL_BUILD)/$$name.log | head -8; \
	    echo "model: $$name: FAIL, see $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	  echo "model: $$name: pass, $$(grep 'states, ' $(MODEL_BUILD)/$$name.log | sed 's/^[[:space:]]*//')"; \
	done
