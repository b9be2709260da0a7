MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_ROOT := $(abspath $(MODEL_DIR)/..)
MODEL_BUILD ?= $(MODEL_ROOT)/build/model
MODEL_RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 3
MODEL_TIME_LIMIT ?= 300
# address space of one verifier in KB, past which its growing state set fails the run
MODEL_MEMORY_KB ?= 8000000

# one model at a time, so a parallel make never runs more than MODEL_THREADS threads
define model_check
command -v $(MODEL_RUMUR) > /dev/null || { echo "model: $(MODEL_RUMUR) not found (apt-get install rumur)"; exit 1; }; \
mkdir -p $(MODEL_BUILD); \
status=0; \
for source in $(1); do \
  name=$$(basename $$source .m); \
  $(MODEL_RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$$name.c $$source || exit 1; \
  $(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
  start=$$(date +%s); \
  code=0; \
  ( ulimit -v $(MODEL_MEMORY_KB); timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 ) || code=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  states=$$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$$name.log | tail -n 1 | sed 's/^[[:space:]]*//' || true); \
  $(2) \
done; \
exit $$status
endef

define model_expect_pass
if [ $$code -eq 124 ]; then \
    echo "model $$name: FAIL, ran past $(MODEL_TIME_LIMIT) s"; status=1; \
  elif [ $$code -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
    echo "model $$name: FAIL, see $(MODEL_BUILD)/$$name.log"; \
    sed -n '/error trace for the error/{n;n;p;}' $(MODEL_BUILD)/$$name.log; status=1; \
  else \
    echo "model $$name: PASS, $$states ($$seconds s wall)"; \
  fi;
endef

# a broken copy names its expected error on a line "-- expect: MESSAGE"
define model_expect_fail
expected=$$(sed -n 's/^-- expect: //p' $$source); \
  if [ -z "$$expected" ]; then \
    echo "model $$name: FAIL, no expected error named"; status=1; \
  elif [ $$code -eq 124 ]; then \
    echo "model $$name: FAIL, ran past $(MODEL_TIME_LIMIT) s"; status=1; \
  elif [ $$code -ne 0 ] && grep -qF "$$expected" $(MODEL_BUILD)/$$name.log; then \
    echo "model $$name: rejected as expected ($$expected), $$states"; \
  else \
    echo "model $$name: FAIL, expected the error \"$$expected\""; status=1; \
  fi;
endef

.PHONY: model model-bad

model:
	@$(call model_check,$(MODEL_DIR)/protocol.m $(MODEL_DIR)/pipeline.m,$(model_expect_pass))

model-bad:
	@[ -n "$(wildcard $(MODEL_ROOT)/tests/cases/model_*.m)" ] || { echo "model-bad: no broken copies in tests/cases"; exit 1; }
	@$(call model_check,$(wildcard $(MODEL_ROOT)/tests/cases/model_*.m),$(model_expect_fail))
