# Back end: scan chains to GDS

FLOW_FINAL_ODB := $(FLOW_RESULTS)/final.odb
FLOW_FINAL_GDS := $(FLOW_RESULTS)/final.gds
KLAYOUT_KIT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
FILLER_SCRIPT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py

.PHONY: stitch cts route eco finish gds final handoff

# Scan chains by location
stitch: place
	@$(STAGE) stitch $(FLOW_RESULTS)/3_2_stitch.odb $(FLOW_STAMPS)/place flow/stitch.tcl $(FLOW_COMMON) -- \
	  $(OPENROAD) flow/stitch.tcl

# Clock tree, then hold repair at each corner alone
cts: stitch
	@$(STAGE) cts $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/stitch flow/cts.tcl flow/clock_branches.tcl $(FLOW_COMMON) -- \
	  sh -c '$(OPENROAD) flow/cts.tcl && HOLD_CORNER=fast $(OPENROAD) flow/cts.tcl && \
	  HOLD_CORNER=slow $(OPENROAD) flow/cts.tcl'

# Global route, antennas and detailed route
route: cts
	@$(STAGE) route $(FLOW_RESULTS)/5_2_route.odb $(FLOW_STAMPS)/cts flow/route.tcl flow/clock_branches.tcl flow/diodes.tcl $(FLOW_COMMON) -- \
	  $(OPENROAD) flow/route.tcl

# Timing ECO on the routed database, then its extracted timing
# The video session lists the video clocks' hold at the fast corner alone; the
# repair session loads both corners. The electrical session then repairs what
# detailed routing put over a limit, on the extracted wires, and keeps func
# hold at its margin. The test hold sessions list shift hold at each corner
# alone and capture hold at both, and the func session puts delay in front of
# the listed pins. The closing rounds check every mode at every corner on the
# extraction, repair what is below its margin and extract again, and the gate
# fails the stage on any negative slack or unlisted electrical violation, so
# that a failing database never reaches finish.
ECO_CLOSE_ROUNDS ?= 2
eco: route
	@$(STAGE) eco $(FLOW_RESULTS)/5_3_eco.odb $(FLOW_STAMPS)/route flow/eco.tcl flow/eco_common.tcl flow/diodes.tcl \
	  flow/eco_electrical.tcl flow/eco_test_hold.tcl flow/eco_close.tcl flow/eco_check.tcl flow/eco_checks.sh \
	  flow/extract.tcl constraints/shift.sdc constraints/capture.sdc $(FLOW_COMMON) -- \
	  sh -c 'EXTRACT_STAGE=5_2_route $(OPENROAD) flow/extract.tcl && ECO_SESSION=video $(OPENROAD) flow/eco.tcl && \
	  ECO_SESSION=repair $(OPENROAD) flow/eco.tcl && EXTRACT_STAGE=5_3_eco $(OPENROAD) flow/extract.tcl && \
	  $(OPENROAD) flow/eco_electrical.tcl && EXTRACT_STAGE=5_3_eco $(OPENROAD) flow/extract.tcl && \
	  ECO_SESSION=shift ECO_CORNER=fast $(OPENROAD) flow/eco_test_hold.tcl && \
	  ECO_SESSION=shift ECO_CORNER=slow $(OPENROAD) flow/eco_test_hold.tcl && \
	  ECO_SESSION=capture $(OPENROAD) flow/eco_test_hold.tcl && ECO_SESSION=repair $(OPENROAD) flow/eco_test_hold.tcl && \
	  EXTRACT_STAGE=5_3_eco $(OPENROAD) flow/extract.tcl && \
	  for round in $$(seq $(ECO_CLOSE_ROUNDS)); do \
	    flow/eco_checks.sh && ECO_CLOSE_ROUND=$$round $(OPENROAD) flow/eco_close.tcl || exit 1; \
	    [ -f $(FLOW_BUILD)/reports/eco_close_changed ] || break; \
	    EXTRACT_STAGE=5_3_eco $(OPENROAD) flow/extract.tcl || exit 1; \
	  done && ECO_GATE=1 flow/eco_checks.sh'

# Show the ECO gate failing on a planted hold miss
# The delay cells in front of the bank inputs of the ECO database become
# buffers, which keeps every net and so fits the stage's extraction.
ECO_GATE_BAD := $(FLOW_BUILD)/eco_gate_bad
.PHONY: eco-gate-fail
eco-gate-fail: eco
	@mkdir -p $(ECO_GATE_BAD)
	@ODB=$(FLOW_RESULTS)/5_3_eco.odb OUT=$(ECO_GATE_BAD)/5_3_eco.odb \
	  openroad -no_init -threads 1 -exit tests/cases/bad_eco_hold_miss.tcl > $(ECO_GATE_BAD)/plant.log 2>&1 || \
	  { tail -n 5 $(ECO_GATE_BAD)/plant.log; echo "eco-gate-fail: FAIL, the miss could not be planted"; exit 1; }
	@grep "^planted" $(ECO_GATE_BAD)/plant.log
	@if ECO_GATE=1 ECO_CHECK_MODE=func ECO_CHECK_CORNER=slow ECO_CHECK_ODB=$(ECO_GATE_BAD)/5_3_eco.odb \
	  ECO_CHECK_SPEF=$(FLOW_RESULTS)/5_3_eco ECO_CHECK_DIR=$(ECO_GATE_BAD) \
	  openroad -no_init -threads 1 -exit flow/eco_check.tcl > $(ECO_GATE_BAD)/gate.log 2>&1; then \
	  echo "eco-gate-fail: FAIL, the gate passed a database with a planted hold miss"; exit 1; fi
	@if ! grep -E "ECO gate: func slow fails: hold -[0-9.]+ ns" $(ECO_GATE_BAD)/gate.log; then \
	  tail -n 5 $(ECO_GATE_BAD)/gate.log; echo "eco-gate-fail: FAIL, the gate failed without the hold miss"; exit 1; fi
	@echo "eco-gate-fail: PASS, the gate failed on the planted hold miss"

# Fill cells, final database, DEF, netlist and parasitics
finish: eco
	@$(STAGE) finish $(FLOW_FINAL_ODB) $(FLOW_STAMPS)/eco flow/finish.tcl flow/diodes.tcl $(FLOW_COMMON) -- \
	  $(OPENROAD) flow/finish.tcl

# Stream-out, seal ring and fill
# gds.py fills Activ and GatPoly itself, metal_fill.py fills Metal1 to Metal5,
# and the kit's script adds the TopMetal fill.
gds: finish
	@$(STAGE) gds $(FLOW_FINAL_GDS) $(FLOW_STAMPS)/finish flow/gds.py flow/metal_fill.py -- \
	  sh -c '$(KLAYOUT_KIT) -r flow/gds.py -rd results=$(FLOW_RESULTS) -rd reports=$(FLOW_BUILD)/reports && \
	  klayout -b -r flow/metal_fill.py -rd input=$(FLOW_RESULTS)/final_unfilled.gds \
	  -rd output=$(FLOW_RESULTS)/final_metal_fill.gds && \
	  $(KLAYOUT_KIT) -r $(FILLER_SCRIPT) -rd output_file=$(FLOW_FINAL_GDS) -rd no_activ -rd no_metal \
	  $(FLOW_RESULTS)/final_metal_fill.gds'

final: gds

# Hand-off views: GDS, LEF, Liberty for each corner, netlist, parasitics and SDC
# Each view is read back after writing, and a miss fails the target. The func
# session records the board drivers' slews, the liberty session writes the
# timing model and measures the video arcs, and handoff_liberty.py edits both
# into the corner's Liberty view.
HANDOFF_DIR := $(FLOW_BUILD)/handoff
HANDOFF_WORK := $(FLOW_BUILD)/handoff_work
HANDOFF_CHECK = $(PYTHON) scripts/handoff_check.py --handoff $(HANDOFF_DIR)
handoff: gds
	@$(STAGE) handoff $(HANDOFF_DIR)/banburyn.lef $(FLOW_STAMPS)/gds flow/handoff.tcl flow/handoff_liberty.py \
	  constraints/shift.sdc constraints/capture.sdc $(FLOW_COMMON) -- \
	  sh -c 'for corner in slow typ fast; do \
	    HANDOFF_CORNER=$$corner HANDOFF_MODE=func $(OPENROAD) flow/handoff.tcl && \
	    HANDOFF_CORNER=$$corner HANDOFF_MODE=liberty $(OPENROAD) flow/handoff.tcl && \
	    $(PYTHON) flow/handoff_liberty.py --model $(HANDOFF_WORK)/banburyn_$${corner}_model.lib \
	      --arcs $(HANDOFF_WORK)/video_arcs_$$corner.txt --out $(HANDOFF_DIR)/banburyn_$$corner.lib && \
	    HANDOFF_CORNER=$$corner HANDOFF_MODE=shift $(OPENROAD) flow/handoff.tcl || exit 1; done && \
	  HANDOFF_CORNER=slow HANDOFF_MODE=capture $(OPENROAD) flow/handoff.tcl && \
	  cp $(FLOW_FINAL_GDS) $(HANDOFF_DIR)/banburyn.gds && cp $(FLOW_RESULTS)/final.v $(HANDOFF_DIR)/banburyn.v && \
	  cp $(FLOW_RESULTS)/final.spef $(HANDOFF_DIR)/banburyn.spef'
	@$(HANDOFF_CHECK)

.PHONY: handoff-check handoff-checks-fail

# Read back the views already written
handoff-check:
	@$(HANDOFF_CHECK)

# Show each view's check failing on a bad input
# The bad views are made from the written ones in $(HANDOFF_DIR)/bad. Each case
# must fail the checker and print its own miss, since the good views of a run
# may fail other items of the same check.
HANDOFF_BAD := $(HANDOFF_DIR)/bad

handoff-checks-fail:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@ln -s $(abspath $(HANDOFF_DIR))/banburyn.v $(abspath $(HANDOFF_DIR))/banburyn.gds $(HANDOFF_BAD)/
	@sed -f tests/cases/bad_handoff_lef.sed $(HANDOFF_DIR)/banburyn.lef > $(HANDOFF_BAD)/banburyn.lef
	@sed -f tests/cases/bad_handoff_liberty.sed $(HANDOFF_DIR)/banburyn_typ.lib > $(HANDOFF_BAD)/banburyn_typ.lib
	@for case in video_arc video_delay supply; do mkdir -p $(HANDOFF_BAD)/$$case && \
	  ln -s $(abspath $(HANDOFF_DIR))/banburyn.v $(abspath $(HANDOFF_DIR))/banburyn.spef \
	    $(abspath $(HANDOFF_DIR))/banburyn_func.sdc $(HANDOFF_BAD)/$$case/; done
	@awk -f tests/cases/bad_handoff_video_arc.awk $(HANDOFF_DIR)/banburyn_typ.lib > $(HANDOFF_BAD)/video_arc/banburyn_typ.lib
	@awk -f tests/cases/bad_handoff_video_delay.awk $(HANDOFF_DIR)/banburyn_typ.lib \
	  > $(HANDOFF_BAD)/video_delay/banburyn_typ.lib
	@sed -f tests/cases/bad_handoff_supply.sed $(HANDOFF_DIR)/banburyn_typ.lib > $(HANDOFF_BAD)/supply/banburyn_typ.lib
	@cat $(HANDOFF_DIR)/banburyn_func.sdc tests/cases/bad_handoff_missing_pin.sdc > $(HANDOFF_BAD)/banburyn_func.sdc
	@awk -f tests/cases/bad_handoff_spef.awk $(HANDOFF_DIR)/banburyn.spef > $(HANDOFF_BAD)/banburyn.spef
	@failed=""; \
	expect_fail() { \
	  name=$$1; miss=$$2; shift 2; echo "== $$name"; \
	  if "$$@" > $(HANDOFF_BAD)/$$name.log 2>&1; then echo "$$name: passed on a bad input"; failed="$$failed $$name"; \
	  elif ! grep -E "$$miss" $(HANDOFF_BAD)/$$name.log; then echo "$$name: failed without the expected miss"; \
	    failed="$$failed $$name"; \
	  else echo "$$name: failed as expected"; fi; \
	}; \
	expect_fail lef-damaged 'CHECK lef (outline|signal_pins): .*FAIL' \
	  $(PYTHON) scripts/handoff_check.py --handoff $(HANDOFF_BAD) --views lef; \
	expect_fail liberty-renamed-pin 'MISS port irq \(output\) is not a pin' \
	  $(PYTHON) scripts/handoff_check.py --handoff $(HANDOFF_BAD) --views liberty --corners typ; \
	expect_fail liberty-video-arc-removed 'MISS output vid_data\[5\] has no timing arc' \
	  $(PYTHON) scripts/handoff_check.py --handoff $(HANDOFF_BAD)/video_arc --views liberty --corners typ; \
	expect_fail liberty-video-delay-shifted 'CHECK liberty_typ video_timing: .* -0\.[45][0-9]* ns setup \(vid_data\[5\]\).*FAIL' \
	  $(PYTHON) scripts/handoff_check.py --handoff $(HANDOFF_BAD)/video_delay --views liberty --corners typ; \
	expect_fail liberty-vss-as-power 'pg_pin VSS: pg_type primary_power' \
	  $(PYTHON) scripts/handoff_check.py --handoff $(HANDOFF_BAD)/supply --views liberty --corners typ; \
	expect_fail sdc-missing-pin 'CHECK sdc_func objects: [1-9][0-9]* objects not found.*FAIL' \
	  $(PYTHON) scripts/handoff_check.py --handoff $(HANDOFF_BAD) --views sdc --sdc banburyn_func.sdc:slow; \
	expect_fail spef-dropped-nets 'CHECK spef annotation: .* [1-9][0-9]* others.*FAIL' \
	  $(PYTHON) scripts/handoff_check.py --handoff $(HANDOFF_BAD) --views spef; \
	if [ -n "$$failed" ]; then echo "handoff-checks-fail: FAIL ($$failed )"; exit 1; fi; \
	echo "handoff-checks-fail: PASS, every view's check failed on its bad input"

# Shift group timing report, one corner per session
SHIFT_REPORT_ODB ?= $(FLOW_FINAL_ODB)
SHIFT_REPORT_SPEF ?= $(FLOW_RESULTS)/final.spef
SHIFT_REPORT_DIR := build/reports/shift_groups

.PHONY: shift-group-report

shift-group-report:
	@mkdir -p $(SHIFT_REPORT_DIR)
	@for corner in slow typical fast; do \
	  echo "shift-group-report: $$corner corner, log in $(SHIFT_REPORT_DIR)/$$corner.log"; \
	  CORNER=$$corner ODB=$(SHIFT_REPORT_ODB) SPEF=$(SHIFT_REPORT_SPEF) OUT=$(SHIFT_REPORT_DIR) \
	    $(OPENROAD) scripts/shift_group_report.tcl > $(SHIFT_REPORT_DIR)/$$corner.log 2>&1 || \
	    { tail -n 20 $(SHIFT_REPORT_DIR)/$$corner.log; exit 1; }; \
	done
	@CORNER=report OUT=$(SHIFT_REPORT_DIR) REPORT=build/reports/shift_groups.rst \
	  $(OPENROAD) scripts/shift_group_report.tcl > $(SHIFT_REPORT_DIR)/report.log 2>&1 || \
	  { tail -n 20 $(SHIFT_REPORT_DIR)/report.log; exit 1; }
	@tail -n 1 $(SHIFT_REPORT_DIR)/report.log
