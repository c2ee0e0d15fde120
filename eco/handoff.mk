# Hand-off views of release 1.1, late and early

# Final database and output folder
# The slow and fast views are timed with the ECO stage's scaled extraction, as
# in the ECO's own timing, and the typical ones with the final extraction. The
# hand-off folder carries all three: banburyn.spef is the typical one, as in
# release 1.0.1, and banburyn_slow.spef and banburyn_fast.spef the others.
ECO_HANDOFF_RESULTS ?= $(ECO_RESULTS)
ECO_HANDOFF_ODB ?= $(ECO_HANDOFF_RESULTS)/final.odb
ECO_HANDOFF_GDS ?= $(ECO_HANDOFF_RESULTS)/final.gds
ECO_HANDOFF_NETLIST ?= $(ECO_HANDOFF_RESULTS)/final.v
ECO_HANDOFF_SPEF_SLOW ?= $(ECO_HANDOFF_RESULTS)/5_3_eco_slow.spef
ECO_HANDOFF_SPEF_TYP ?= $(ECO_HANDOFF_RESULTS)/final.spef
ECO_HANDOFF_SPEF_FAST ?= $(ECO_HANDOFF_RESULTS)/5_3_eco_fast.spef
ECO_HANDOFF_DIR ?= $(ECO_BUILD)/handoff
ECO_HANDOFF_WORK = $(ECO_HANDOFF_DIR)_work
ECO_HANDOFF_CHECK = $(PYTHON) eco/handoff_check_early.py --handoff $(ECO_HANDOFF_DIR)

.PHONY: eco-handoff eco-handoff-check eco-handoff-checks-fail

# Late views by the release's scripts, then an early view for each corner
# flow/handoff.tcl reads FLOW_BUILD/results/final.odb and final.spef and
# writes into FLOW_BUILD/handoff, so each corner runs in a folder of links to
# the database, that corner's extraction and the one output folder. The early
# session of a corner reads the late view and the board slews of that corner.
# Sessions run one at a time; NUM_CORES=1 keeps each on one thread.
eco-handoff:
	@mkdir -p $(ECO_HANDOFF_DIR) $(ECO_HANDOFF_WORK)
	@FLOW_BUILD=$(ECO_HANDOFF_WORK) $(STAGE) eco-handoff $(ECO_HANDOFF_DIR)/banburyn_fast_early.lib \
	  $(ECO_HANDOFF_ODB) $(ECO_HANDOFF_GDS) $(ECO_HANDOFF_NETLIST) \
	  $(ECO_HANDOFF_SPEF_SLOW) $(ECO_HANDOFF_SPEF_TYP) $(ECO_HANDOFF_SPEF_FAST) \
	  flow/handoff.tcl flow/handoff_liberty.py eco/handoff_early.tcl eco/handoff_liberty_early.py \
	  constraints/shift.sdc constraints/capture.sdc $(FLOW_COMMON) -- \
	  sh -c 'for entry in slow:$(abspath $(ECO_HANDOFF_SPEF_SLOW)) typ:$(abspath $(ECO_HANDOFF_SPEF_TYP)) \
	      fast:$(abspath $(ECO_HANDOFF_SPEF_FAST)); do \
	    corner=$${entry%%:*}; build=$(ECO_HANDOFF_WORK)/$$corner; work=$$build/handoff_work; \
	    echo "eco-handoff: $$corner corner, $${entry#*:}, $$(date +%T)"; \
	    mkdir -p $$build/results && ln -sfn $(abspath $(ECO_HANDOFF_ODB)) $$build/results/final.odb && \
	    ln -sfn $${entry#*:} $$build/results/final.spef && ln -sfn $(abspath $(ECO_HANDOFF_DIR)) $$build/handoff && \
	    export FLOW_BUILD=$$build HANDOFF_CORNER=$$corner && \
	    HANDOFF_MODE=func $(OPENROAD) flow/handoff.tcl && \
	    HANDOFF_MODE=liberty $(OPENROAD) flow/handoff.tcl && \
	    $(PYTHON) flow/handoff_liberty.py --model $$work/banburyn_$${corner}_model.lib \
	      --arcs $$work/video_arcs_$$corner.txt --out $(ECO_HANDOFF_DIR)/banburyn_$$corner.lib && \
	    HANDOFF_MODE=shift $(OPENROAD) flow/handoff.tcl && \
	    $(OPENROAD) eco/handoff_early.tcl && \
	    $(PYTHON) eco/handoff_liberty_early.py --late $(ECO_HANDOFF_DIR)/banburyn_$$corner.lib \
	      --arcs $$work/early_arcs_$$corner.txt --out $(ECO_HANDOFF_DIR)/banburyn_$${corner}_early.lib || exit 1; \
	  done && \
	  FLOW_BUILD=$(ECO_HANDOFF_WORK)/slow HANDOFF_CORNER=slow HANDOFF_MODE=capture $(OPENROAD) flow/handoff.tcl && \
	  cp $(ECO_HANDOFF_GDS) $(ECO_HANDOFF_DIR)/banburyn.gds && cp $(ECO_HANDOFF_NETLIST) $(ECO_HANDOFF_DIR)/banburyn.v && \
	  cp $(ECO_HANDOFF_SPEF_TYP) $(ECO_HANDOFF_DIR)/banburyn.spef && \
	  cp $(ECO_HANDOFF_SPEF_SLOW) $(ECO_HANDOFF_DIR)/banburyn_slow.spef && \
	  cp $(ECO_HANDOFF_SPEF_FAST) $(ECO_HANDOFF_DIR)/banburyn_fast.spef'
	@$(ECO_HANDOFF_CHECK)

# Read back the views already written
eco-handoff-check:
	@$(ECO_HANDOFF_CHECK)

# Show the early checks failing on bad views
# Each case is the hand-off folder by links with one early view damaged or
# left out, and must fail with each of its own misses. The late copy carries
# the late view's values under the early view's name.
ECO_HANDOFF_BAD = $(ECO_HANDOFF_DIR)/bad_early
ECO_HANDOFF_VIEWS = banburyn.v banburyn.spef banburyn_slow.spef banburyn_fast.spef banburyn_func.sdc \
  $(foreach corner,slow typ fast,banburyn_$(corner).lib banburyn_$(corner)_early.lib)

eco-handoff-checks-fail:
	@rm -rf $(ECO_HANDOFF_BAD)
	@for case in late_copy arc_missing video_shifted corner_missing; do \
	  mkdir -p $(ECO_HANDOFF_BAD)/$$case && \
	  for view in $(ECO_HANDOFF_VIEWS); do \
	    [ -f $(ECO_HANDOFF_DIR)/$$view ] || { echo "eco-handoff-checks-fail: FAIL, no $(ECO_HANDOFF_DIR)/$$view"; exit 1; }; \
	    ln -s $(abspath $(ECO_HANDOFF_DIR))/$$view $(ECO_HANDOFF_BAD)/$$case/ || exit 1; \
	  done; \
	done
	@cd $(ECO_HANDOFF_BAD) && rm late_copy/banburyn_typ_early.lib arc_missing/banburyn_typ_early.lib \
	  video_shifted/banburyn_typ_early.lib corner_missing/banburyn_fast_early.lib
	@sed -f tests/cases/bad_handoff_early_copy.sed $(ECO_HANDOFF_DIR)/banburyn_typ.lib \
	  > $(ECO_HANDOFF_BAD)/late_copy/banburyn_typ_early.lib
	@awk -f tests/cases/bad_handoff_early_arc.awk $(ECO_HANDOFF_DIR)/banburyn_typ_early.lib \
	  > $(ECO_HANDOFF_BAD)/arc_missing/banburyn_typ_early.lib
	@awk -f tests/cases/bad_handoff_early_video.awk $(ECO_HANDOFF_DIR)/banburyn_typ_early.lib \
	  > $(ECO_HANDOFF_BAD)/video_shifted/banburyn_typ_early.lib
	@failed=""; \
	expect_fail() { \
	  name=$$1; corner=$$2; shift 2; log=$(ECO_HANDOFF_BAD)/$$name.log; echo "== $$name"; \
	  if $(PYTHON) eco/handoff_check_early.py --handoff $(ECO_HANDOFF_BAD)/$$name --views early --corners $$corner \
	    > $$log 2>&1; then echo "$$name: passed on a bad input"; failed="$$failed $$name"; return; fi; \
	  for miss in "$$@"; do \
	    grep -E "$$miss" $$log || { echo "$$name: failed without the miss '$$miss'"; failed="$$failed $$name"; return; }; \
	  done; \
	  echo "$$name: failed as expected"; \
	}; \
	expect_fail late_copy typ 'early values not below the late ones' 'CHECK early_typ arcs: .*FAIL' \
	  'CHECK early_typ video_pads: .*FAIL' 'CHECK early_typ video_board: .*FAIL'; \
	expect_fail arc_missing typ 'arc bd core_clk hold_rising - of the late view is missing' 'CHECK early_typ arcs: .*FAIL'; \
	expect_fail video_shifted typ 'CHECK early_typ video_pads: .* \(vid_data\[5\] cell_fall\).*FAIL'; \
	expect_fail corner_missing fast "CHECK early corners: .*missing \\['banburyn_fast_early.lib'\\] FAIL" \
	  'CHECK early_fast files: missing .*banburyn_fast_early.lib FAIL'; \
	if [ -n "$$failed" ]; then echo "eco-handoff-checks-fail: FAIL ($$failed )"; exit 1; fi; \
	echo "eco-handoff-checks-fail: PASS, every early check failed on its bad input"
