# Walk-done mutant miter

FORMAL_BUILD := build/formal
MUTANT_PATCH ?= formal/walk_done_mutant.patch
MUTANT_SEEDS ?= 40
FORMAL_RTL := rtl/beam_engine.sv rtl/engine_position.sv rtl/engine_prefetch.sv rtl/pixel_select.sv
FORMAL_MODULES := beam_engine|engine_position|engine_prefetch|pixel_select
FORMAL_BAD_PATCH := tests/cases/bad_walk_done_stage_free.patch
FORMAL_SAME_PATCH := tests/cases/bad_walk_done_equivalent.patch

# The bow peaks on a whole line at pixel 200, one pixel after a word step, so
# pixels 200 and 201 each need a first-line word alone while the walker is
# still behind with the step's two words.
MUTANT_FIXED_CASE := +r=00fffff4 +s=00001ea1 +b=ffd8b72f +p=f7ae147a

# The same bow at a pitch of 0.804 keeps two of the four word slots free, so
# only the crossbar holds the walker back. Every bank is refused in cycles 625
# to 627, the walker waits at pixel 200 with pixel 201 queued, and the original
# engine then asks for pixel 201's word one cycle before the mutated one.
MUTANT_KILL_CASE := +seed=1 +lines=1 +stall=0 +refuse=625 +r=00fffff4 +s=00001ea1 +b=ffd8b72f +p=337510ba

.PHONY: mutant-copy mutant-proof mutant-bmc mutant-sim-build mutant-sim mutant-proof-fail
.PHONY: mutant-kill mutant-kill-fail

# Patch a copy of the engine
mutant-copy:
	@rm -rf $(FORMAL_BUILD)/mutant
	@mkdir -p $(FORMAL_BUILD)/mutant/rtl
	@cp $(FORMAL_RTL) $(FORMAL_BUILD)/mutant/rtl/
	@patch -s -d $(FORMAL_BUILD)/mutant -p1 < $(MUTANT_PATCH)
	@echo "mutant-copy: $(MUTANT_PATCH) applied in $(FORMAL_BUILD)/mutant"

# Unbounded proof
mutant-proof: mutant-copy
	-sby -f -d $(FORMAL_BUILD)/prove formal/walk_done.sby prove
	@grep -q 'DONE (PASS, rc=0)' $(FORMAL_BUILD)/prove/logfile.txt || \
	  { echo "mutant-proof: FAIL, the proof did not pass"; exit 1; }
	@echo "mutant-proof: PASS"

# Bounded check from reset
mutant-bmc: mutant-copy
	-sby -f -d $(FORMAL_BUILD)/bmc formal/walk_done.sby bmc
	@grep -q 'DONE (PASS, rc=0)' $(FORMAL_BUILD)/bmc/logfile.txt || \
	  { echo "mutant-bmc: FAIL"; exit 1; }
	@echo "mutant-bmc: PASS to the depth in formal/walk_done.sby, which is not a proof"

# Build the miter testbench
# Verilator needs a name of its own for every module of each copy, and the
# engine under test is engine 3.
mutant-sim-build: mutant-copy
	@rm -rf $(FORMAL_BUILD)/sim && mkdir -p $(FORMAL_BUILD)/sim
	@for copy in gold mutant; do \
	  source=rtl; [ $$copy = mutant ] && source=$(FORMAL_BUILD)/mutant/rtl; \
	  for module in $(subst |, ,$(FORMAL_MODULES)); do \
	    sed -E -e "s/^module ($(FORMAL_MODULES))\b/module \1_$$copy/" \
	      -e "s/^  ($(FORMAL_MODULES)) /  \1_$$copy /" \
	      -e 's/parameter int BEAM( *)= 0/parameter int BEAM\1= 3/' \
	      $$source/$$module.sv > $(FORMAL_BUILD)/sim/$${module}_$$copy.sv; \
	  done; \
	done
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 1 \
	  --top-module walk_done_tb -Mdir $(FORMAL_BUILD)/sim/obj -o walk_done_tb \
	  formal/walk_done_tb.sv formal/walk_done_miter.sv formal/walk_done_assume.sv \
	  $(FORMAL_BUILD)/sim/*_gold.sv $(FORMAL_BUILD)/sim/*_mutant.sv > $(FORMAL_BUILD)/sim/build.log

# Run random, fixed and directed lines
mutant-sim: mutant-sim-build
	@failed=""; \
	for seed in $$(seq 1 $(MUTANT_SEEDS)); do \
	  $(FORMAL_BUILD)/sim/obj/walk_done_tb +seed=$$seed > $(FORMAL_BUILD)/sim/seed$$seed.log 2>&1; \
	  tail -n 20 $(FORMAL_BUILD)/sim/seed$$seed.log | grep -q '^MITER PASS' || failed="$$failed $$seed"; \
	  line=$$(grep -h '^seed .*: .* cycles' $(FORMAL_BUILD)/sim/seed$$seed.log); \
	  [ -n "$$line" ] || line="seed $$seed: $$(grep -m1 -h -E 'Error|FAIL' $(FORMAL_BUILD)/sim/seed$$seed.log)"; \
	  echo "$$line"; \
	done; \
	for seed in 1 2 3 4 5 6 7 8; do \
	  $(FORMAL_BUILD)/sim/obj/walk_done_tb +seed=$$seed +lines=1 $(MUTANT_FIXED_CASE) > $(FORMAL_BUILD)/sim/fixed$$seed.log 2>&1; \
	  tail -n 20 $(FORMAL_BUILD)/sim/fixed$$seed.log | grep -q '^MITER PASS' || failed="$$failed fixed$$seed"; \
	  line=$$(grep -h '^seed .*: .* cycles' $(FORMAL_BUILD)/sim/fixed$$seed.log); \
	  [ -n "$$line" ] || line="seed $$seed: $$(grep -m1 -h -E 'Error|FAIL' $(FORMAL_BUILD)/sim/fixed$$seed.log)"; \
	  echo "fixed case, $$line"; \
	done; \
	$(FORMAL_BUILD)/sim/obj/walk_done_tb $(MUTANT_KILL_CASE) > $(FORMAL_BUILD)/sim/directed.log 2>&1; \
	tail -n 20 $(FORMAL_BUILD)/sim/directed.log | grep -q '^MITER PASS' || failed="$$failed directed"; \
	line=$$(grep -h '^seed .*: .* cycles' $(FORMAL_BUILD)/sim/directed.log); \
	[ -n "$$line" ] || line="$$(grep -m1 -h -E 'Error|FAIL' $(FORMAL_BUILD)/sim/directed.log)"; \
	echo "directed case: $$line"; \
	if [ -n "$$failed" ]; then echo "mutant-sim: FAIL (seeds$$failed )"; exit 1; fi; \
	echo "mutant-sim: PASS, no difference at the engine outputs in $(MUTANT_SEEDS) random seeds, 8 fixed runs and the directed case"

# Show the miter failing on a mutant that changes the engine
mutant-proof-fail:
	@failed=""; \
	$(MAKE) --no-print-directory mutant-sim MUTANT_PATCH=$(FORMAL_BAD_PATCH) MUTANT_SEEDS=4 \
	  && failed="$$failed mutant-sim"; \
	$(MAKE) --no-print-directory mutant-bmc MUTANT_PATCH=$(FORMAL_BAD_PATCH); \
	grep -q 'DONE (FAIL, rc=' $(FORMAL_BUILD)/bmc/logfile.txt || failed="$$failed mutant-bmc"; \
	if [ -n "$$failed" ]; then echo "mutant-proof-fail: FAIL, no counterexample from$$failed"; exit 1; fi; \
	echo "mutant-proof-fail: PASS, the miter failed on $(FORMAL_BAD_PATCH)"

# Kill the survivor with the directed case
# Only a stop at the request compare counts. A time-out or a failing
# assumption would also stop the run, and neither shows a difference.
mutant-kill: mutant-sim-build
	@compare=$$(grep -n 'assert (gold_req == mutant_req);' formal/walk_done_miter.sv | cut -d: -f1); \
	echo "mutant-kill: directed case with $(MUTANT_PATCH), request compare at walk_done_miter.sv:$$compare"; \
	$(FORMAL_BUILD)/sim/obj/walk_done_tb $(MUTANT_KILL_CASE) +trace > $(FORMAL_BUILD)/sim/kill.log 2>&1; \
	grep -h '^cycle ' $(FORMAL_BUILD)/sim/kill.log; \
	first=$$(grep -m1 -h -E '%Error|MITER' $(FORMAL_BUILD)/sim/kill.log); \
	echo "$$first"; \
	case "$$first" in \
	  *"walk_done_miter.sv:$$compare: Assertion failed"*) ;; \
	  *) echo "mutant-kill: FAIL, the directed case shows no difference at req"; exit 1 ;; \
	esac; \
	echo "mutant-kill: PASS, req of the two engines differs in the directed case"

# Show the kill check failing on an equivalent copy
mutant-kill-fail:
	@if $(MAKE) --no-print-directory mutant-kill MUTANT_PATCH=$(FORMAL_SAME_PATCH); then \
	  echo "mutant-kill-fail: FAIL, mutant-kill passed on $(FORMAL_SAME_PATCH)"; exit 1; \
	fi; \
	echo "mutant-kill-fail: PASS, mutant-kill failed on $(FORMAL_SAME_PATCH)"

# Missing pixel of pixel_select

PICK_BUILD := $(FORMAL_BUILD)/pick
PICK_PATCH ?=
PICK_BAD_PATCH := tests/cases/bad_pick_valid_no_flag.patch
PICK_BAD_PITCHES := tests/cases/bad_pick_valid_pitches.txt
PICK_BMC_TASK ?= bmc

# The sub-scan position dips just below the nominal line at pixels 199 and 200
# alone, and a word step falls on pixel 200. Pixels 199 to 201 then need five
# words, one more than the four word slots hold, and the fifth is requested
# only when pixel 199 takes its words. The pitches are 0.16 and 3.84.
PICK_COEFFICIENTS := +r=0000004b +s=ffff3fff +b=00f70000
PICK_PITCHES ?= 0a3d70a4 f5c28f5d

.PHONY: pick-valid-sim-build pick-valid-case pick-valid-case-fail pick-valid-bmc missing-pixel-check missing-pixel-check-good

# Build the engine testbench on a copy of the engine
pick-valid-sim-build:
	@rm -rf $(PICK_BUILD) && mkdir -p $(PICK_BUILD)/rtl
	@cp $(FORMAL_RTL) $(PICK_BUILD)/rtl/
	@if [ -n "$(PICK_PATCH)" ]; then \
	  patch -s -d $(PICK_BUILD) -p1 < "$(PICK_PATCH)" && echo "pick-valid-sim-build: $(PICK_PATCH) applied"; \
	fi
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 1 \
	  --top-module pick_valid_tb -Mdir $(PICK_BUILD)/obj -o pick_valid_tb \
	  formal/pick_valid_tb.sv formal/walk_done_assume.sv $(PICK_BUILD)/rtl/*.sv > $(PICK_BUILD)/build.log

# Run the directed case
# Each pitch runs with every request granted at once and with every request
# refused for three cycles. Only CASE PASS counts: the arm taken, symbol 0
# and the underrun flag set with every window line complete.
pick-valid-case: pick-valid-sim-build
	@failed=""; run=0; \
	for pitch in $(PICK_PITCHES); do \
	  for wait in 0 3; do \
	    run=$$((run + 1)); \
	    log=$(PICK_BUILD)/case$$run.log; \
	    $(PICK_BUILD)/obj/pick_valid_tb +expect_missing +wait=$$wait $(PICK_COEFFICIENTS) +p=$$pitch > $$log 2>&1; \
	    grep -h -E '^(cycle .*missing|cycle .*sent as|line:|R )' $$log; \
	    verdict=$$(grep -h -E '^CASE (PASS|FAIL)|%Error' $$log | head -n 1); \
	    echo "run $$run, pitch $$pitch, wait $$wait: $${verdict:-no verdict}"; \
	    case "$$verdict" in "CASE PASS"*) ;; *) failed="$$failed $$run" ;; esac; \
	  done; \
	done; \
	[ $$run -gt 0 ] || failed=" none"; \
	if [ -n "$$failed" ]; then echo "pick-valid-case: FAIL (runs$$failed )"; exit 1; fi; \
	echo "pick-valid-case: PASS, a missing pixel in $$run of $$run runs, sent as 0 with the underrun flag"

# Show the case check failing on bad inputs
pick-valid-case-fail:
	@failed=""; \
	if $(MAKE) --no-print-directory pick-valid-case PICK_PATCH=$(PICK_BAD_PATCH); then \
	  failed="$$failed $(PICK_BAD_PATCH)"; \
	fi; \
	if $(MAKE) --no-print-directory pick-valid-case PICK_PITCHES="$$(cat $(PICK_BAD_PITCHES))"; then \
	  failed="$$failed $(PICK_BAD_PITCHES)"; \
	fi; \
	if [ -n "$$failed" ]; then echo "pick-valid-case-fail: FAIL, pick-valid-case passed on$$failed"; exit 1; fi; \
	echo "pick-valid-case-fail: PASS, pick-valid-case failed on $(PICK_BAD_PATCH) and $(PICK_BAD_PITCHES)"

# Search for a missing pixel from reset
# read_slang takes no implication in a concurrent assertion, so the copy drops
# the engine's two own assertions. Task unprepared leaves out the ready rule,
# and task ready asserts that the engine never reports ready.
pick-valid-bmc:
	@mkdir -p build/formal/pick_rtl
	@for module in $(subst |, ,$(FORMAL_MODULES)); do \
	  sed '/^  assert property/d' rtl/$$module.sv > build/formal/pick_rtl/$$module.sv; \
	done
	-sby -f -d $(FORMAL_BUILD)/pick_$(PICK_BMC_TASK) formal/pick_valid.sby $(PICK_BMC_TASK)
	@grep -h -E 'summary: +failed assertion|Reached TIMEOUT|DONE' $(FORMAL_BUILD)/pick_$(PICK_BMC_TASK)/logfile.txt
	@grep -q 'failed assertion pick_valid_harness.*pick_valid_harness.sv' $(FORMAL_BUILD)/pick_$(PICK_BMC_TASK)/logfile.txt || \
	  { echo "pick-valid-bmc: FAIL, task $(PICK_BMC_TASK) found no counterexample to the harness assertion"; exit 1; }
	@echo "pick-valid-bmc: PASS, task $(PICK_BMC_TASK) found a counterexample to the harness assertion"

# Judge the directed case against the specification
# Every window line is complete, so every pixel must come from the store and
# the underrun flag must stay clear. The frozen RTL fails this check, which is
# kept as a listed miss. The pitches of PICK_BAD_PITCHES move the word step,
# lose no pixel and must pass.
missing-pixel-check: pick-valid-sim-build
	@failed=""; run=0; \
	for pitch in $(PICK_PITCHES); do \
	  for wait in 0 3; do \
	    run=$$((run + 1)); \
	    log=$(PICK_BUILD)/check$$run.log; \
	    $(PICK_BUILD)/obj/pick_valid_tb +wait=$$wait $(PICK_COEFFICIENTS) +p=$$pitch > $$log 2>&1; \
	    verdict=$$(grep -h -E '^CASE (PASS|FAIL)|%Error' $$log | head -n 1); \
	    echo "run $$run, pitch $$pitch, wait $$wait: $${verdict:-no verdict}"; \
	    case "$$verdict" in "CASE PASS"*) ;; *) failed="$$failed $$run" ;; esac; \
	  done; \
	done; \
	[ $$run -gt 0 ] || failed=" none"; \
	if [ -n "$$failed" ]; then echo "missing-pixel-check: FAIL (runs$$failed )"; exit 1; fi; \
	echo "missing-pixel-check: PASS, every pixel sent in $$run of $$run runs"

# Show the check passing where no pixel is lost
missing-pixel-check-good:
	@$(MAKE) --no-print-directory missing-pixel-check PICK_PITCHES="$$(cat $(PICK_BAD_PITCHES))"

# Word slots

WORD_SLOTS_PATCH := tests/cases/bad_word_slots_four.patch

.PHONY: pick-valid-sweep pick-valid-sweep-four

# Sweep dips, word steps, pitches, refusals and random lines
# Each run must send every pixel from the store with the underrun flag clear.
pick-valid-sweep: pick-valid-sim-build
	$(PYTHON) formal/pick_valid_sweep.py $(PICK_BUILD)/obj/pick_valid_tb

# Run the same sweeps on a copy with four word slots, which must lose pixels
pick-valid-sweep-four:
	@if $(MAKE) --no-print-directory pick-valid-sweep PICK_PATCH=$(WORD_SLOTS_PATCH); then \
	  echo "pick-valid-sweep-four: FAIL, the sweep passed with four word slots"; exit 1; \
	fi; \
	echo "pick-valid-sweep-four: PASS, the sweep lost pixels with four word slots"

# Missing pixel proof

MISSING_BUILD := $(FORMAL_BUILD)/missing_pixel
MISSING_MODULES := beam_engine engine_position engine_prefetch pixel_select

.PHONY: missing-pixel-copy missing-pixel-proof missing-pixel-proof-fail

# Copy the engine with five and with four word slots
# read_slang takes no implication in a concurrent assertion, so each copy
# drops the engine's two own assertions.
missing-pixel-copy:
	@rm -rf $(MISSING_BUILD)/five $(MISSING_BUILD)/four
	@mkdir -p $(MISSING_BUILD)/five $(MISSING_BUILD)/four/rtl
	@cp $(FORMAL_RTL) $(MISSING_BUILD)/four/rtl/
	@patch -s -d $(MISSING_BUILD)/four -p1 < $(WORD_SLOTS_PATCH)
	@for module in $(MISSING_MODULES); do \
	  sed '/^  assert property/d' rtl/$$module.sv > $(MISSING_BUILD)/five/$$module.sv; \
	  sed '/^  assert property/d' $(MISSING_BUILD)/four/rtl/$$module.sv > $(MISSING_BUILD)/four/$$module.sv; \
	done
	@grep -q 'WORD_DEPTH  = 5;' $(MISSING_BUILD)/five/engine_prefetch.sv && \
	  grep -q 'WORD_DEPTH  = 4;' $(MISSING_BUILD)/four/engine_prefetch.sv || \
	  { echo "missing-pixel-copy: FAIL, the copies do not hold five and four word slots"; exit 1; }
	@echo "missing-pixel-copy: five slots in $(MISSING_BUILD)/five, four slots ($(WORD_SLOTS_PATCH)) in $(MISSING_BUILD)/four"

# Prove that no emit finds the pick stage empty
# sby checks the base case and writes the model. ABC then unrolls two frames
# with free registers, and each assertion gets a miter that holds when all of
# them hold in the first frame, the ones before it in MISSING_ORDER hold in the
# second and it fails there. Glucose solves each miter. Only a pass of the
# base case and an unsatisfiable miter for every assertion count. A time-out
# or a satisfiable miter leaves the proof open, and the target fails.
# Each descriptor has three assertions in queue order: the chain of word times
# ahead of it, its own word times and its timing bound. The first two compare
# the chain with the one of the cycle before, so each step needs only the
# descriptor before it.
MISSING_DESCRIPTORS := 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15
MISSING_ASSERTIONS := missing-pixel slots pointers owed-words history loads stretches pixels cleared primed \
  $(foreach d,$(MISSING_DESCRIPTORS),ahead-$(d) step-$(d) timing-$(d)) next-pixels
MISSING_ORDER := 0,1,2,5,3,6,7,8,9,$(shell seq -s , 10 58),4
MISSING_STEP_LIMIT ?= 600

missing-pixel-proof: missing-pixel-copy
	@rm -rf $(MISSING_BUILD)/induct
	-sby -f -d $(MISSING_BUILD)/induct formal/missing_pixel.sby induct
	@dir=$(MISSING_BUILD)/induct; log=$$dir/logfile.txt; \
	[ -f $$log ] || { echo "missing-pixel-proof: FAIL, sby wrote no log"; exit 1; }; \
	grep -h -E 'summary: +(engine|failed)|Reached TIMEOUT|DONE' $$log; \
	grep -q 'DONE (PASS, rc=0)' $$log || { echo "missing-pixel-proof: FAIL, the base case did not pass"; exit 1; }; \
	count=$$(python3 -c "import json; print(len(json.load(open('$$dir/model/design_aiger.ywa'))['asserts']))"); \
	[ "$$count" = "$(words $(MISSING_ASSERTIONS))" ] || \
	  { echo "missing-pixel-proof: FAIL, the model has $$count assertions, not $(words $(MISSING_ASSERTIONS))"; exit 1; }; \
	yosys-abc -c "read_aiger $$dir/model/design_aiger.aig; fold; strash; frames -F 2; comb; write_aiger -s $$dir/two_frames.aig" \
	  > $$dir/two_frames.log 2>&1 || { echo "missing-pixel-proof: FAIL, ABC did not unroll the model"; exit 1; }; \
	$(PYTHON) formal/induction_miter.py $$dir/two_frames.aig $$dir/step $$count $(MISSING_ORDER) | tail -n 1 || exit 1; \
	echo "missing-pixel-proof: solving $$count miters, two at a time, $(MISSING_STEP_LIMIT) s each"; \
	echo "$(MISSING_ORDER)" | tr ',' '\n' | xargs -P 2 -I{} sh -c \
	  'timeout $(MISSING_STEP_LIMIT) nice -n 10 yosys-abc -c "&r '$$dir'/step{}.aig; &glucose" > '$$dir'/step{}.log 2>&1; \
	   result=$$(grep -o -E "^(UNSATISFIABLE|SATISFIABLE) +Time = +[0-9.]+ sec" '$$dir'/step{}.log | head -n 1); \
	   echo "missing-pixel-proof: assertion {} $${result:-undecided}"'; \
	open=""; index=0; \
	for name in $(MISSING_ASSERTIONS); do \
	  grep -q "^UNSATISFIABLE " $$dir/step$$index.log || open="$$open $$name"; \
	  index=$$((index + 1)); \
	done; \
	if [ -n "$$open" ]; then echo "missing-pixel-proof: FAIL, undecided, one induction step leaves open:$$open"; exit 1; fi; \
	echo "missing-pixel-proof: PASS, base case and one induction step for all $$count assertions, so no emit finds the pick stage empty"

# Show the proof's assertion failing with four word slots
# The case pins a dip that the rules allow, so a bounded search finds the
# missing pixel in about a minute, where the unbounded engine would need some
# 70 frames.
missing-pixel-proof-fail: missing-pixel-copy
	@rm -rf $(MISSING_BUILD)/dip_four
	-sby -f -d $(MISSING_BUILD)/dip_four formal/missing_pixel.sby dip_four
	@log=$(MISSING_BUILD)/dip_four/logfile.txt; \
	[ -f $$log ] || { echo "missing-pixel-proof-fail: FAIL, sby wrote no log"; exit 1; }; \
	grep -h -E 'summary: +(engine|failed)|Reached TIMEOUT|DONE' $$log; \
	line=$$(grep -n 'assert (!(engine.emit && !engine.select.pick_valid));' formal/missing_pixel_harness.sv | cut -d: -f1); \
	if grep -q 'DONE (FAIL, rc=2)' $$log && grep -q "failed assertion .*missing_pixel_harness.sv:$$line\." $$log; then \
	  echo "missing-pixel-proof-fail: PASS, the four-slot engine sends a missing pixel (missing_pixel_harness.sv:$$line)"; exit 0; \
	fi; \
	echo "missing-pixel-proof-fail: FAIL, no counterexample to missing_pixel_harness.sv:$$line with four word slots"; exit 1
