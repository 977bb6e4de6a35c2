# -----------------------------------------------------------------------------
# Makefile: egx build, checks and hand-off views
# -----------------------------------------------------------------------------
BUILD ?= build
export BUILD

.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
include formal/model.mk
include checks/checks.mk

SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/egx.toml
# --record renews runs/signoff.csv. The sign-off gives each of its nine mode
# and corner sessions a thread only from -j 9 on, and below that the third
# mode's constraint audit waits for one of the first two to end.
SIGNOFF_FLAGS  ?= -j 9
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

# -----------------------------------------------------------------------------
# Sign-off groups that CI runs
# -----------------------------------------------------------------------------
.PHONY: all ci function early signoff

all: synth flow-gds handoff flow-picture flow-final-picture

# Bench, mutants and coverage on the RTL alone
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function

early: $(FLOW_BUILD)/5_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/5_place.def --out $(BUILD)/signoff/early

OWN_CHECKS = check-floorplan check-routed check-clock check-scan check-capture check-cells \
             check-xprop equiv-final check-handoff-views check-handoff-sdc check-abort-mutants

ci: function synth flow-place early flow-gds $(OWN_CHECKS)

# Whole sign-off of the last layout with the project's own checks, outside CI.
# Both parts run to their end; a miss in either fails the target.
signoff: all
	@$(MAKE) -k $(OWN_CHECKS); own=$$?; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/egx; whole=$$?; \
	echo "own checks: exit $$own, sign-off: exit $$whole"; [ $$own -eq 0 ] && [ $$whole -eq 0 ]
