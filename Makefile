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

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED_ODB) -j $(SIGNOFF_CORES) --out build/signoff/early

floorplan-check: place
	$(FLOW_CHECK_FLOORPLAN)

# Show the floorplan check failing on a placed copy with one scan flop's SCE
# on the raw scan_en
.PHONY: floorplan-check-fail
floorplan-check-fail: place
	@mkdir -p build/check_fail
	@ODB=$(FLOW_PLACED_ODB) OUT=build/check_fail/bad_scan_enable.odb openroad -no_init -exit \
	  tests/cases/bad_scan_enable.tcl > build/check_fail/bad_scan_enable.log 2>&1
	@if openroad -python -no_init -exit scripts/check_floorplan.py build/check_fail/bad_scan_enable.odb \
	  > build/check_fail/floorplan_bad.log 2>&1; then \
	  echo "floorplan-check-fail: FAIL, the check passed a flop off the scan enable tree"; exit 1; fi
	@grep -q "FAIL  every scan flop's SCE is on the scan enable tree" build/check_fail/floorplan_bad.log || \
	  { echo "floorplan-check-fail: FAIL, the check failed for another reason"; exit 1; }
	@echo "floorplan-check-fail: PASS, the check failed on a flop off the scan enable tree"

# Continuous integration
# Three lanes run side by side on threads of their own: the flow to placement,
# the bench and coverage, and the mutants. The wrapper benches (make
# clear-bench, make link-clear-bench and their fail targets) build a copy of
# the design for each case, over 30 minutes in all, and run by hand. Each lane
# runs its steps in order,
# even after a failure, and every step's log is printed when all have ended.
CHECK_LANES := flow sources mutants
CHECK_flow := model-selftest antenna-strict-fail early floorplan-check floorplan-check-fail
CHECK_sources := bench-check coverage
CHECK_mutants := mutants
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

# Full sign-off from a clean checkout, and the own checks
# The own checks read the final extraction at every corner and print their log
# when the sign-off ends; the strict antenna check on the GDS runs beside them. The LVS stand-in reads the sign-off's report and runs
# last, beside the clear-path report. SIGNOFF_ARGS=--record renews
# runs/signoff.csv.
signoff: cases final
	@mkdir -p $(CHECKS_BUILD); \
	$(MAKE) own-checks CHECKS_SPEF=build/flow/results/final.spef > $(CHECKS_BUILD)/own-checks.log 2>&1 & \
	own=$$!; \
	$(MAKE) --no-print-directory antenna-strict > $(CHECKS_BUILD)/antenna-strict.log 2>&1 & \
	antenna=$$!; \
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	wait $$own || status=1; \
	cat $(CHECKS_BUILD)/own-checks.log; \
	wait $$antenna || status=1; \
	cat $(CHECKS_BUILD)/antenna-strict.log; \
	$(MAKE) --no-print-directory lvs-shorts || status=1; \
	$(MAKE) --no-print-directory clear-paths || status=1; \
	exit $$status

clean:
	rm -rf build/*
