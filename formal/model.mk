# -----------------------------------------------------------------------------
# model.mk: protocol model runs for make model
# -----------------------------------------------------------------------------

MODEL_BUILD   ?= build/formal
MODEL_THREADS ?= 2
MODEL_MEMORY  ?= 4000000
MODEL_TIMEOUT ?= 300

MESSAGES_MODEL := formal/egx_messages.m
PIPELINE_MODEL := formal/egx_tracker_pipe.m

# =============================================================================
# Runs: name, model, deadlock mode, constant edit, expected result
# =============================================================================

# A run that expects an error passes only when the model reports that error,
# so a constant edit that stops matching the source fails the target.
MODEL_RUNS := \
  messages:$(MESSAGES_MODEL):stuck:none:pass \
  messages_l1_dropped:$(MESSAGES_MODEL):stuck:PAIR_ORDER_RULE=false:pair_mismatch \
  messages_l1_unchecked:$(MESSAGES_MODEL):stuck:PAIR_ORDER_RULE=false,PAIR_CHECK=false:deadlock \
  messages_l5_dropped:$(MESSAGES_MODEL):stuck:GRANT_ORDER=1:deadlock \
  messages_l7_wide:$(MESSAGES_MODEL):stuck:GRANT_LEAD_RULE=false:grant_of_another_transfer \
  messages_l8_dropped:$(MESSAGES_MODEL):stuck:ROOM=2,OPEN_GRANT_RULE=false:credit_collision \
  pipeline:$(PIPELINE_MODEL):stuttering:none:pass \
  pipeline_no_direct_grant:$(PIPELINE_MODEL):stuttering:DIRECT_GRANT=false:deadlock \
  pipeline_l8_dropped:$(PIPELINE_MODEL):stuttering:OPEN_GRANT_RULE=false:credit_collision

.PHONY: model
model: $(MESSAGES_MODEL) $(PIPELINE_MODEL)
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	for run in $(MODEL_RUNS); do \
	  name=$$(echo $$run | cut -d: -f1); \
	  source=$$(echo $$run | cut -d: -f2); \
	  deadlock=$$(echo $$run | cut -d: -f3); \
	  edits=$$(echo $$run | cut -d: -f4); \
	  expect=$$(echo $$run | cut -d: -f5); \
	  base=$(MODEL_BUILD)/$$name; \
	  cp $$source $$base.m; \
	  if [ "$$edits" != none ]; then \
	    for edit in $$(echo $$edits | tr , ' '); do \
	      constant=$${edit%%=*}; value=$${edit#*=}; \
	      sed -i -E "s/^( +$$constant +: +)[a-z0-9]+;/\1$$value;/" $$base.m; \
	    done; \
	  fi; \
	  threads=$(MODEL_THREADS); \
	  if [ "$$expect" != pass ]; then threads=1; fi; \
	  start=$$(date +%s); \
	  if ! rumur --threads $$threads --pack-state off --deadlock-detection $$deadlock \
	         $$base.m -o $$base.c > $$base.rumur.log 2>&1 \
	     || ! cc -O2 -mcx16 -o $$base $$base.c -lpthread > $$base.cc.log 2>&1; then \
	    echo "MODEL $$name FAIL (build)"; status=1; continue; \
	  fi; \
	  case $$base in /*) program=$$base ;; *) program=./$$base ;; esac; \
	  ( ulimit -v $(MODEL_MEMORY); timeout $(MODEL_TIMEOUT) $$program ) > $$base.log 2>&1; \
	  code=$$?; seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $$base.log | tail -1); \
	  message=$$(echo $$expect | tr _ ' '); \
	  if [ $$code -eq 124 ]; then \
	    echo "MODEL $$name FAIL (time-out after $$seconds s)"; status=1; \
	  elif [ "$$expect" = pass ] && [ $$code -eq 0 ] && grep -q 'No error found' $$base.log; then \
	    echo "MODEL $$name PASS ($$states, $$seconds s)"; \
	  elif [ "$$expect" != pass ] && [ $$code -ne 0 ] \
	       && grep -A2 'error trace for' $$base.log | grep -q "$$message"; then \
	    echo "MODEL $$name PASS, expected counterexample '$$message' ($$states, $$seconds s)"; \
	  else \
	    echo "MODEL $$name FAIL (exit $$code, see $$base.log)"; status=1; \
	  fi; \
	done; \
	exit $$status
