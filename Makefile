# Banburyn-LVC build

SIGNOFF_CONFIG := signoff/banburyn.toml
PYTHON ?= python3
SIGNOFF_CORES ?= 8

.PHONY: all check cases model-selftest bench-check coverage mutants early floorplan-check signoff clean

all: check

# Reference model and generated cases
cases:
	$(PYTHON) model/gen_cases.py

model-selftest:
	$(PYTHON) model/banburyn_model.py --selftest

# Sign-off groups that need only the sources
bench-check: cases
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

coverage: cases
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_CORES) --out build/signoff/coverage

mutants: cases
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

include flow/flow.mk
include flow/backend.mk
include scripts/own_checks.mk
include scripts/clear.mk
include tb/bench.mk
include formal/formal.mk
include eco/eco.mk

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED_ODB) -j $(SIGNOFF_CORES) --out build/signoff/early

floorplan-check: place
	$(FLOW_CHECK_FLOORPLAN)

# Continuous integration
# Three lanes run side by side on threads of their own: the flow to placement,
# the sign-off groups of release 1.0.1 and those of the release 1.1 patched
# copy. Each lane runs its steps in order, even after a failure, and every
# step's log is printed when all have ended.
CHECK_LANES := flow sources eco
CHECK_flow := model-selftest early floorplan-check
CHECK_sources := bench-check coverage mutants clear-bench
CHECK_eco := eco-bench-check eco-mutants
CHECK_STEPS := $(foreach lane,$(CHECK_LANES),$(CHECK_$(lane)))
CHECK_CORES ?= 5
CHECK_BUILD := build/check

.PHONY: check-lane
check-lane:
	@for step in $(CHECK_$(LANE)); do \
	  start=$$(date +%s); \
	  echo "check: $$step started"; \
	  if $(MAKE) --no-print-directory $$step SIGNOFF_CORES=$(CHECK_CORES) > $(CHECK_BUILD)/$$step.log 2>&1; \
	  then result=pass; else result=FAIL; fi; \
	  echo "$$step $$result $$(( $$(date +%s) - start ))" >> $(CHECK_BUILD)/results.txt; \
	  echo "check: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done

check: cases
	@rm -rf $(CHECK_BUILD) && mkdir -p $(CHECK_BUILD) && touch $(CHECK_BUILD)/results.txt; \
	for lane in $(CHECK_LANES); do $(MAKE) --no-print-directory check-lane LANE=$$lane & done; \
	wait; \
	for step in $(CHECK_STEPS); do echo "== $$step"; cat $(CHECK_BUILD)/$$step.log; done; \
	passed=0; failed=""; \
	for step in $(CHECK_STEPS); do \
	  if grep -q "^$$step pass " $(CHECK_BUILD)/results.txt; then passed=$$((passed + 1)); else failed="$$failed $$step"; fi; \
	done; \
	echo "check: $$passed of $(words $(CHECK_STEPS)) steps passed"; \
	if [ -n "$$failed" ]; then echo "check: failed:$$failed"; exit 1; fi

# Full sign-off of both levels from a clean checkout, and the own checks
# The ECO level starts as soon as the release 1.0.1 final database exists and
# runs beside that level's sign-off; the sign-offs overlap, since the DRC of
# each takes about two hours on one core. The own checks read the final
# extraction at every corner and print their log when the sign-off ends. The
# LVS stand-in reads the sign-off's report and runs last, and the clear-path
# report must find release 1.0.1's clear path to the video pads.
# SIGNOFF_ARGS=--record renews runs/signoff.csv for both levels, and
# ECO_LEVEL=0 signs off release 1.0.1 alone.
ECO_LEVEL ?= 1
signoff: cases final
	@mkdir -p $(CHECKS_BUILD) $(ECO_BUILD)/logs; \
	eco=""; \
	if [ "$(ECO_LEVEL)" = 1 ]; then \
	  $(MAKE) --no-print-directory eco-signoff > $(ECO_BUILD)/logs/eco-signoff.log 2>&1 & \
	  eco=$$!; \
	fi; \
	$(MAKE) own-checks CHECKS_SPEF=build/flow/results/final.spef > $(CHECKS_BUILD)/own-checks.log 2>&1 & \
	own=$$!; \
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	wait $$own || status=1; \
	cat $(CHECKS_BUILD)/own-checks.log; \
	$(MAKE) --no-print-directory lvs-shorts || status=1; \
	$(MAKE) --no-print-directory eco-clear-paths ECO_CLEAR_LEVEL=1.0.1 || status=1; \
	if [ -n "$$eco" ]; then \
	  wait $$eco || status=1; \
	  cat $(ECO_BUILD)/logs/eco-signoff.log; \
	fi; \
	exit $$status

clean:
	rm -rf build/*
