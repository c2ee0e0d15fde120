# Project checks beside sign-off

PYTHON ?= python3
CHECKS_BUILD ?= build/checks
CHECKS_ODB ?= build/flow/results/final.odb
CHECKS_NETLIST ?= build/flow/results/final.v
CHECKS_SCAN_CHAINS ?= $(dir $(CHECKS_NETLIST))../reports/scan_chains.txt
CHECKS_PLACED_ODB ?= build/flow/results/3_place.odb
CHECKS_DEF ?= $(dir $(CHECKS_ODB))final.def
# SPEF for every corner, or one with {corner} for slow, typical and fast.
# Left empty, a routed database is extracted and a placed one estimated.
CHECKS_SPEF ?=
CHECKS_OPENROAD := openroad -no_init -exit -threads 1

CHECKS_SPEF_ARGUMENT = $(if $(CHECKS_SPEF),--spef '$(CHECKS_SPEF)')
CHECKS_TYPICAL_SPEF = $(if $(CHECKS_SPEF),--spef $(subst {corner},typical,$(CHECKS_SPEF)))

# No control output unknown after reset, in the RTL and in the netlist
CHECKS_RTL ?= rtl
CHECK_four-state = $(PYTHON) scripts/four_state_sim.py --rtl $(CHECKS_RTL) --work $(CHECKS_BUILD)/four_state
CHECK_four-state-netlist = $(PYTHON) scripts/four_state_sim.py --netlist $(CHECKS_NETLIST) \
  --work $(CHECKS_BUILD)/four_state_netlist

# dp_clear in its wrapper on the netlist
CHECK_clear-bench-netlist = $(CLEAR_BENCH) --netlist $(CLEAR_BENCH_NETLIST) \
  --work $(CHECKS_BUILD)/clear_bench_netlist

# Shift through every chain, with scan_en at both ends of its window
CHECK_scan-shift = $(PYTHON) scripts/scan_shift_sim.py --netlist $(CHECKS_NETLIST) \
  --chains $(CHECKS_SCAN_CHAINS) --work $(CHECKS_BUILD)/scan_shift

# Skew, insertion delay and clock slew at each corner
CHECK_clock-targets = $(PYTHON) scripts/clock_targets.py --odb $(CHECKS_ODB) --only clock_targets \
  $(CHECKS_SPEF_ARGUMENT) --work $(CHECKS_BUILD)/clock_targets

# Stagger spacing and group sizes at each corner
CHECK_shift-groups = $(PYTHON) scripts/clock_targets.py --odb $(CHECKS_ODB) --only shift_groups \
  $(CHECKS_SPEF_ARGUMENT) --work $(CHECKS_BUILD)/shift_groups

# Hold buffers under 10% of the cell area
CHECK_hold-buffers = ODB=$(CHECKS_ODB) $(CHECKS_OPENROAD) scripts/hold_buffers.tcl

# Static drop of both rails at 1.25 times the peak of both workloads
CHECK_ir-drop = $(PYTHON) scripts/ir_drop.py --odb $(CHECKS_ODB) $(CHECKS_TYPICAL_SPEF) \
  --work $(CHECKS_BUILD)/ir_drop

# Signal wires on Metal1 to Metal5 only
# Sign-off's routing check also counts the bond pads' pins on TopMetal2, which
# every pad of the ring needs, so this check reads the routed wires alone.
CHECK_signal-layers = $(PYTHON) scripts/signal_layers.py --def $(CHECKS_DEF)

# Antenna ratios on the GDS with the hardened blocks' own metal and gates
# The kit's deck, changed at run time so that a driver or diode counts only
# from the layer that joins it (scripts/antenna_strict.py). It takes over half
# an hour on the chip, so make signoff runs it beside the other own checks
# rather than among them.
ANTENNA_STRICT = $(PYTHON) scripts/antenna_strict.py
ANTENNA_STRICT_THREADS ?= 4

.PHONY: antenna-strict antenna-strict-fail
antenna-strict:
	$(ANTENNA_STRICT) --gds $(CHECKS_GDS) --top banburyn --work $(CHECKS_BUILD)/antenna_strict \
	  --threads $(ANTENNA_STRICT_THREADS)

# Show the strict antenna check failing on bad layouts
# tests/cases/antenna_cases.py draws one gate with a Metal1 plate of ratio 300:
# alone, and with a diode joined only through Metal2, which the kit's own deck
# passes. Both must fail; the plate with its diode on Metal1, and a plate of
# ratio 210, which may stand, must pass; a missing GDS must fail.
ANTENNA_STRICT_BAD := $(CHECKS_BUILD)/antenna_strict_bad
antenna-strict-fail:
	@rm -rf $(ANTENNA_STRICT_BAD) && mkdir -p $(ANTENNA_STRICT_BAD)
	@klayout -b -r tests/cases/antenna_cases.py -rd out=$(ANTENNA_STRICT_BAD)/cases
	@failed=""; \
	run_case() { \
	  name=$$1; expect=$$2; message=$$3; echo "== $$name"; \
	  if $(ANTENNA_STRICT) --gds $(ANTENNA_STRICT_BAD)/cases/$$name.gds --top ANT --threads 1 \
	    --work $(ANTENNA_STRICT_BAD)/$$name > $(ANTENNA_STRICT_BAD)/$$name.log 2>&1; \
	  then result=pass; else result=fail; fi; \
	  cat $(ANTENNA_STRICT_BAD)/$$name.log; \
	  if [ $$result != $$expect ]; then echo "$$name: expected $$expect, got $$result"; failed="$$failed $$name"; \
	  elif ! grep -q "$$message" $(ANTENNA_STRICT_BAD)/$$name.log; then \
	    echo "$$name: $$result without '$$message'"; failed="$$failed $$name"; \
	  else echo "$$name: $$result as expected"; fi; \
	}; \
	run_case bad_metal1 fail "over: Ant.b_Metal1 ratio 300.0"; \
	run_case bad_high_join fail "over: Ant.b_Metal1 ratio 300.0"; \
	run_case missing fail "FAIL no GDS"; \
	run_case good pass "PASS, no ratio above 220 (0 between"; \
	run_case stands pass "PASS, no ratio above 220 (1 between"; \
	if [ -n "$$failed" ]; then echo "antenna-strict-fail: FAIL ($$failed )"; exit 1; fi; \
	echo "antenna-strict-fail: PASS, the check failed on both bad layouts and passed the good ones"

# Beam detect to first pixel at the pads, slow corner
# This is a report for the integration notes rather than an own check, so it
# stays out of OWN_CHECKS. BD_CORE_CYCLES replaces the bench's in-core count.
BD_LATENCY_SPEF ?= $(dir $(CHECKS_ODB))final.spef
BD_LATENCY_FIGURES ?= runs/signoff.csv
BD_CORE_CYCLES ?=
BD_LATENCY_ENV = ODB=$(CHECKS_ODB) SPEF=$(BD_LATENCY_SPEF) FIGURES=$(BD_LATENCY_FIGURES) \
  CORE_CYCLES=$(BD_CORE_CYCLES)

# Timing at the pads for the integration notes
# Both corners are timed from the final database, each in a session of its
# own, and the tables go to doc/pad_timing.rst under the name of RUN. The flow
# writes the corner copies of the parasitics at the ECO stage only, and the
# finish stage adds fill cells alone, so those copies serve the final database.
PAD_TIMING_ODB ?= $(FLOW_RESULTS)/final.odb
PAD_TIMING_SPEF ?= $(FLOW_RESULTS)/5_3_eco_{corner}.spef
PAD_TIMING_SDC ?= constraints/func.sdc
PAD_TIMING_BUILD ?= $(CHECKS_BUILD)/pad_timing
PAD_TIMING_DOC ?= doc/pad_timing.rst
RUN ?=
PAD_TIMING_ENV = CORNER=$(1) ODB=$(PAD_TIMING_ODB) SPEF=$(subst {corner},$(1),$(PAD_TIMING_SPEF)) \
  SDC=$(PAD_TIMING_SDC) OUT=$(PAD_TIMING_BUILD)/$(1).tsv

# Shorts of the sign-off's LVS in the drawn layers
# The sign-off's extraction joins two nets wherever their Via1 to Via4 cuts
# stand 0.22 um apart, the kit's minimum spacing. This check stands in for
# its shorts item. It reads the sign-off's report, so make signoff runs it
# after the sign-off rather than beside it, and it stays out of OWN_CHECKS.
CHECKS_GDS ?= $(dir $(CHECKS_ODB))final.gds
LVS_SHORTS_REPORT ?= build/signoff/banburyn/report.json
LVS_SHORTS = $(PYTHON) scripts/lvs_shorts.py --odb $(CHECKS_ODB)

lvs-shorts:
	$(LVS_SHORTS) --report $(LVS_SHORTS_REPORT) --gds $(CHECKS_GDS) --work $(CHECKS_BUILD)/lvs_shorts

# Datapath clear paths to the video outputs
# The final database has no SPEF of its own at the slow and fast corners, so it
# is timed with the ECO stage's corner extractions, which have the same nets
# (finish adds fill cells only). Slow: no clear path to the pads and clear term
# setup. Fast: clear term hold.
CLEAR_PATHS_SPEF ?= $(dir $(CHECKS_ODB))5_3_eco
CLEAR_PATHS_DIR ?= $(CHECKS_BUILD)/clear_paths

.PHONY: clear-paths
clear-paths:
	@mkdir -p $(CLEAR_PATHS_DIR)
	@echo "clear-paths: $(CHECKS_ODB)"
	@failed=""; pids=""; \
	for corner in slow fast; do \
	  NUM_CORES=1 CLEAR_CORNER=$$corner CLEAR_ODB=$(CHECKS_ODB) CLEAR_SPEF=$(CLEAR_PATHS_SPEF)_$$corner.spef \
	    CLEAR_REPORT=$(CLEAR_PATHS_DIR)/clear_paths_$$corner.rpt \
	    openroad -no_init -threads 1 -exit scripts/clear_paths.tcl > $(CLEAR_PATHS_DIR)/clear_paths_$$corner.log 2>&1 & \
	  pids="$$pids $$!:$$corner"; \
	done; \
	for entry in $$pids; do \
	  corner=$${entry#*:}; log=$(CLEAR_PATHS_DIR)/clear_paths_$$corner.log; \
	  wait $${entry%%:*} || failed="$$failed $$corner"; \
	  grep -E "^clear paths|^Error" $$log || failed="$$failed $$corner"; \
	  grep -q "^clear paths: $$corner corner PASS" $$log || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "clear-paths: FAIL at:$$(echo $$failed | tr ' ' '\n' | sort -u | tr '\n' ' ')"; \
	  exit 1; \
	fi; \
	echo "clear-paths: PASS, reports in $(CLEAR_PATHS_DIR)"

# Show the clear-path report failing on a copy whose first vid_lv register
# takes its D from its own output, so that the clear term from dp_reset and
# from dp_hold misses one D pin (two pairs). The copy is timed with the final
# database's extraction.
CLEAR_PATHS_BAD = $(CHECKS_BAD)/clear_paths

.PHONY: clear-paths-fail
clear-paths-fail:
	@mkdir -p $(CLEAR_PATHS_BAD)
	@ODB=$(CHECKS_ODB) OUT=$(CLEAR_PATHS_BAD)/clear_term.odb $(CHECKS_OPENROAD) tests/cases/bad_clear_term.tcl \
	  > $(CLEAR_PATHS_BAD)/plant.log 2>&1 || { echo "clear-paths-fail: FAIL, the copy could not be made"; exit 1; }
	@grep "^planted" $(CLEAR_PATHS_BAD)/plant.log
	@if $(MAKE) --no-print-directory clear-paths CHECKS_ODB=$(CLEAR_PATHS_BAD)/clear_term.odb \
	  CLEAR_PATHS_SPEF=$(CLEAR_PATHS_SPEF) CLEAR_PATHS_DIR=$(CLEAR_PATHS_BAD)/report > $(CLEAR_PATHS_BAD)/check.log 2>&1; then \
	  echo "clear-paths-fail: FAIL, the report passed a copy with a D pin off the clear term"; exit 1; fi
	@for corner in slow fast; do \
	  grep -q "clear paths: $$corner corner FAIL, 2 clear term pairs missing" $(CLEAR_PATHS_BAD)/check.log || \
	    { cat $(CLEAR_PATHS_BAD)/check.log; echo "clear-paths-fail: FAIL, the $$corner session failed for another reason"; exit 1; }; \
	done
	@echo "clear-paths-fail: PASS, both sessions failed on the missing clear term pair"

# Show the LVS stand-in failing on bad inputs
# The first report claims a short between two far nets with no cuts near each
# other, and the second run reads a GDS in which a Metal2 bridge joins them.
# The last two read a short that the list leaves out and a missing report.
LVS_SHORTS_BAD = $(CHECKS_BAD)/lvs_shorts

lvs-shorts-fail:
	@rm -rf $(LVS_SHORTS_BAD) && mkdir -p $(LVS_SHORTS_BAD)
	@failed=""; \
	expect_fail() { \
	  name=$$1; message=$$2; shift 2; echo "== $$name"; \
	  if $(LVS_SHORTS) --work $(LVS_SHORTS_BAD)/$$name "$$@" > $(LVS_SHORTS_BAD)/$$name.log 2>&1; then \
	    echo "$$name: passed on a bad input"; failed="$$failed $$name"; \
	  elif ! grep -q "$$message" $(LVS_SHORTS_BAD)/$$name.log; then \
	    echo "$$name: failed without '$$message'"; failed="$$failed $$name"; \
	  else echo "$$name: failed as expected"; fi; \
	  grep -E "FAIL" $(LVS_SHORTS_BAD)/$$name.log; \
	}; \
	expect_fail unexplained "do not explain the short" --report tests/cases/bad_lvs_unexplained.json --gds $(CHECKS_GDS); \
	$(PYTHON) tests/cases/bad_lvs_bridge.py --gds $(CHECKS_GDS) --pins $(LVS_SHORTS_BAD)/unexplained/pins.tsv \
	  --out $(LVS_SHORTS_BAD)/bridge.gds || failed="$$failed bridge-layout"; \
	expect_fail bridge "reaches" --report tests/cases/bad_lvs_unexplained.json --gds $(LVS_SHORTS_BAD)/bridge.gds; \
	expect_fail unparsed "cannot read every short" --report tests/cases/bad_lvs_unparsed.json --gds $(CHECKS_GDS); \
	expect_fail no-report "no sign-off report" --report $(LVS_SHORTS_BAD)/missing.json --gds $(CHECKS_GDS); \
	if [ -n "$$failed" ]; then echo "lvs-shorts-fail: FAIL ($$failed )"; exit 1; fi; \
	echo "lvs-shorts-fail: PASS, the check failed on every bad input"

OWN_CHECKS := signal-layers four-state four-state-netlist clear-bench-netlist scan-shift clock-targets shift-groups \
  hold-buffers ir-drop

.PHONY: own-checks check-scripts-fail bd-latency bd-latency-fail pad-timing pad-timing-fail \
  lvs-shorts lvs-shorts-fail $(OWN_CHECKS)

$(OWN_CHECKS):
	$(CHECK_$@)

# Run every check and report each one
own-checks:
	@failed=""; \
	$(foreach check,$(OWN_CHECKS),echo "== $(check)"; $(CHECK_$(check)) || failed="$$failed $(check)";) \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL ($$failed )"; exit 1; fi; \
	echo "own-checks: PASS"

# Show each check failing on a bad input
# The bad inputs are built in the build folder from the final database and
# netlist. A check that passes here is broken, so the target fails then.
CHECKS_BAD := $(CHECKS_BUILD)/bad

check-scripts-fail:
	@mkdir -p $(CHECKS_BAD)
	@rm -rf $(CHECKS_BAD)/rtl && cp -r rtl $(CHECKS_BAD)/rtl
	@patch -s -d $(CHECKS_BAD) -p1 < tests/cases/bad_four_state_reset.patch
	@ODB=$(CHECKS_ODB) OUT=$(CHECKS_BAD)/hold.odb $(CHECKS_OPENROAD) tests/cases/bad_hold_buffers.tcl
	@ODB=$(CHECKS_ODB) OUT=$(CHECKS_BAD)/hold_flow.odb $(CHECKS_OPENROAD) tests/cases/bad_hold_buffers_flow.tcl
	@ODB=$(CHECKS_ODB) OUT=$(CHECKS_BAD)/grid.odb $(CHECKS_OPENROAD) tests/cases/bad_ir_grid.tcl
	@awk '/^NETS /{n=1} n && !done && sub(/NEW Metal3 /,"NEW TopMetal1 "){done=1} {print}' \
	  $(CHECKS_DEF) > $(CHECKS_BAD)/top_metal.def
	@failed=""; \
	expect_fail() { \
	  name=$$1; shift; echo "== $$name"; \
	  if "$$@"; then echo "$$name: passed on a bad input"; failed="$$failed $$name"; \
	  else echo "$$name: failed as expected"; fi; \
	}; \
	expect_fail signal-layers-top-metal $(PYTHON) scripts/signal_layers.py --def $(CHECKS_BAD)/top_metal.def; \
	expect_fail four-state-reset-removed $(PYTHON) scripts/four_state_sim.py --rtl $(CHECKS_BAD)/rtl \
	  --work $(CHECKS_BAD)/four_state_rtl; \
	expect_fail four-state-no-reset $(PYTHON) scripts/four_state_sim.py --no-reset --work $(CHECKS_BAD)/four_state; \
	expect_fail clear-bench-netlist-missing $(CLEAR_BENCH) --netlist $(CHECKS_BAD)/missing.v \
	  --work $(CHECKS_BAD)/clear_bench_netlist; \
	expect_fail scan-shift-early-scan-en $(PYTHON) scripts/scan_shift_sim.py --netlist $(CHECKS_NETLIST) \
	  --chains $(CHECKS_SCAN_CHAINS) --edges 29.0,21.0 --work $(CHECKS_BAD)/scan_shift; \
	expect_fail clock-targets-no-tree $(PYTHON) scripts/clock_targets.py --odb $(CHECKS_PLACED_ODB) \
	  --only clock_targets --corners typical --work $(CHECKS_BAD)/clock_targets; \
	expect_fail shift-groups-no-tree $(PYTHON) scripts/clock_targets.py --odb $(CHECKS_PLACED_ODB) \
	  --only shift_groups --corners typical --work $(CHECKS_BAD)/shift_groups; \
	expect_fail hold-buffers-too-many env ODB=$(CHECKS_BAD)/hold.odb $(CHECKS_OPENROAD) scripts/hold_buffers.tcl; \
	expect_fail hold-buffers-flow-names env ODB=$(CHECKS_BAD)/hold_flow.odb $(CHECKS_OPENROAD) scripts/hold_buffers.tcl; \
	expect_fail ir-drop-narrow-straps $(PYTHON) scripts/ir_drop.py --odb $(CHECKS_BAD)/grid.odb --workloads shift \
	  --work $(CHECKS_BAD)/ir_drop; \
	if [ -n "$$failed" ]; then echo "check-scripts-fail: FAIL ($$failed )"; exit 1; fi; \
	echo "check-scripts-fail: PASS, every check failed on its bad input"

bd-latency:
	$(BD_LATENCY_ENV) $(CHECKS_OPENROAD) scripts/bd_latency.tcl

# Show the latency report failing on bad inputs
# The bench count of 9 core cycles is one more than the bound allows. Each run
# must fail with its own message, so that a missing database does not pass
# for the expected failure.
bd-latency-fail:
	@mkdir -p $(CHECKS_BAD)
	@failed=""; \
	expect_fail() { \
	  name=$$1; message=$$2; shift 2; echo "== $$name"; \
	  if env $(BD_LATENCY_ENV) "$$@" $(CHECKS_OPENROAD) scripts/bd_latency.tcl > $(CHECKS_BAD)/$$name.log 2>&1; then \
	    echo "$$name: passed on a bad input"; failed="$$failed $$name"; \
	  elif ! grep -q "$$message" $(CHECKS_BAD)/$$name.log; then \
	    echo "$$name: failed without '$$message'"; failed="$$failed $$name"; \
	  else echo "$$name: failed as expected"; fi; \
	  grep -E "^(ERROR|bd_latency:|in-core)" $(CHECKS_BAD)/$$name.log; \
	}; \
	expect_fail bd-latency-slow-core "core cycles (limit 12) FAIL" FIGURES=tests/cases/bad_bd_latency_slow_core.csv; \
	expect_fail bd-latency-unparsed "is not a positive whole number" FIGURES=tests/cases/bad_bd_latency_unparsed.csv; \
	expect_fail bd-latency-no-spef "cannot read $(CHECKS_BAD)/missing.spef" SPEF=$(CHECKS_BAD)/missing.spef; \
	if [ -n "$$failed" ]; then echo "bd-latency-fail: FAIL ($$failed )"; exit 1; fi; \
	echo "bd-latency-fail: PASS, the report failed on every bad input"

pad-timing:
	@if [ -z "$(RUN)" ]; then echo "ERROR: name the run that built $(PAD_TIMING_ODB), as RUN=<number>"; exit 1; fi
	@mkdir -p $(PAD_TIMING_BUILD)
	env $(call PAD_TIMING_ENV,slow) $(CHECKS_OPENROAD) scripts/pad_timing.tcl
	env $(call PAD_TIMING_ENV,fast) $(CHECKS_OPENROAD) scripts/pad_timing.tcl
	$(PYTHON) scripts/pad_timing.py --run $(RUN) --figures $(PAD_TIMING_BUILD) --out $(PAD_TIMING_DOC)

# Show the pad timing failing on bad inputs
# The timing runs read a missing SPEF, the header of the slow SPEF unscaled,
# and the func constraints without the video output delays, which leaves no
# path to time at the video pads. The table runs read copies of the figures
# of the last make pad-timing with the fast corner gone, a line broken, a
# figure dropped or a slack made infinite, and write only into the bad folder.
PAD_TIMING_BAD := $(CHECKS_BAD)/pad_timing
PAD_TIMING_TABLES = $(PYTHON) scripts/pad_timing.py --run 1 --out $(PAD_TIMING_BAD)/pad_timing.rst --figures

pad-timing-fail:
	@rm -rf $(PAD_TIMING_BAD) && mkdir -p $(PAD_TIMING_BAD)/one_corner $(PAD_TIMING_BAD)/unparsed \
	  $(PAD_TIMING_BAD)/dropped $(PAD_TIMING_BAD)/infinite
	@head -n 30 $(subst {corner},slow,$(PAD_TIMING_SPEF)) | sed 's/^\*C_UNIT .*/*C_UNIT 1 PF/' \
	  > $(PAD_TIMING_BAD)/unscaled.spef
	@grep -v 'set_output_delay -clock vid_clk' $(PAD_TIMING_SDC) > $(PAD_TIMING_BAD)/no_video_delay.sdc
	@cp $(PAD_TIMING_BUILD)/slow.tsv $(PAD_TIMING_BAD)/one_corner/
	@sed 's/^video_setup\t/video_setup /' $(PAD_TIMING_BUILD)/slow.tsv > $(PAD_TIMING_BAD)/unparsed/slow.tsv
	@cp $(PAD_TIMING_BUILD)/fast.tsv $(PAD_TIMING_BAD)/unparsed/
	@cp $(PAD_TIMING_BUILD)/slow.tsv $(PAD_TIMING_BAD)/dropped/
	@grep -v '^video_hold' $(PAD_TIMING_BUILD)/fast.tsv > $(PAD_TIMING_BAD)/dropped/fast.tsv
	@cp $(PAD_TIMING_BUILD)/slow.tsv $(PAD_TIMING_BAD)/infinite/
	@sed 's/^link_hold\t[^\t]*/link_hold\tINF/' $(PAD_TIMING_BUILD)/fast.tsv > $(PAD_TIMING_BAD)/infinite/fast.tsv
	@failed=""; \
	expect_fail() { \
	  name=$$1; message=$$2; shift 2; echo "== $$name"; \
	  if "$$@" > $(PAD_TIMING_BAD)/$$name.log 2>&1; then \
	    echo "$$name: passed on a bad input"; failed="$$failed $$name"; \
	  elif ! grep -qF "$$message" $(PAD_TIMING_BAD)/$$name.log; then \
	    echo "$$name: failed without '$$message'"; failed="$$failed $$name"; \
	  else echo "$$name: failed as expected"; fi; \
	  grep -E "^(ERROR|pad_timing)" $(PAD_TIMING_BAD)/$$name.log; \
	}; \
	expect_fail pad-timing-no-spef "ERROR: cannot read $(PAD_TIMING_BAD)/missing.spef" \
	  env $(call PAD_TIMING_ENV,slow) SPEF=$(PAD_TIMING_BAD)/missing.spef OUT=$(PAD_TIMING_BAD)/slow.tsv \
	  $(CHECKS_OPENROAD) scripts/pad_timing.tcl; \
	expect_fail pad-timing-unscaled-spef "C_UNIT 1 PF, the slow corner needs 1.12 PF" \
	  env $(call PAD_TIMING_ENV,slow) SPEF=$(PAD_TIMING_BAD)/unscaled.spef OUT=$(PAD_TIMING_BAD)/slow.tsv \
	  $(CHECKS_OPENROAD) scripts/pad_timing.tcl; \
	expect_fail pad-timing-no-video-path "ERROR: no setup check to vid_data[0]" \
	  env $(call PAD_TIMING_ENV,slow) SDC=$(PAD_TIMING_BAD)/no_video_delay.sdc OUT=$(PAD_TIMING_BAD)/slow.tsv \
	  $(CHECKS_OPENROAD) scripts/pad_timing.tcl; \
	expect_fail pad-timing-no-run "run '' is not a positive whole number" \
	  $(PYTHON) scripts/pad_timing.py --run '' --figures $(PAD_TIMING_BUILD) --out $(PAD_TIMING_BAD)/pad_timing.rst; \
	expect_fail pad-timing-one-corner "ERROR: no fast figures" $(PAD_TIMING_TABLES) $(PAD_TIMING_BAD)/one_corner; \
	expect_fail pad-timing-unparsed "cannot parse 'video_setup " $(PAD_TIMING_TABLES) $(PAD_TIMING_BAD)/unparsed; \
	expect_fail pad-timing-dropped "lacks video_hold" $(PAD_TIMING_TABLES) $(PAD_TIMING_BAD)/dropped; \
	expect_fail pad-timing-infinite "value of link_hold is not finite" $(PAD_TIMING_TABLES) $(PAD_TIMING_BAD)/infinite; \
	if [ -n "$$failed" ]; then echo "pad-timing-fail: FAIL ($$failed )"; exit 1; fi; \
	echo "pad-timing-fail: PASS, every bad input failed"
