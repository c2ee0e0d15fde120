# Release 1.1: video output reset change, as an ECO on the release 1.0.1 database

ECO_BUILD := build/eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_RESULTS := $(ECO_BUILD)/results
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_CONFIG := signoff/banburyn_eco1.toml

.PHONY: eco-src eco-synth eco-bench-check eco-mutants

# Patch a copy of the RTL and testbench; files whose content is unchanged keep
# their dates
eco-src:
	@rm -rf $(ECO_BUILD)/src.new && mkdir -p $(ECO_BUILD)/src.new && \
	cp -r rtl tb $(ECO_BUILD)/src.new/ && \
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_BUILD)/src.new < $$patch || exit 1; done && \
	mkdir -p $(ECO_SRC) && rsync -rc --delete $(ECO_BUILD)/src.new/ $(ECO_SRC)/ --exclude design.json && \
	rm -rf $(ECO_BUILD)/src.new && \
	$(PYTHON) eco/design.py --design design.json --src $(ECO_SRC) --tests eco/bench_tests.txt --out $(ECO_DESIGN) && \
	if [ ! -f $(ECO_BUILD)/frozen.toml ]; then printf '[frozen]\nexcept = []\n' > $(ECO_BUILD)/frozen.toml; fi

# Sign-off groups of the ECO level that need only the patched sources
# The configuration includes the frozen exceptions that eco-frozen writes, and
# until then eco-src leaves an empty list in their place.
eco-bench-check: eco-src cases
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/eco-bench

eco-mutants: eco-src cases
	signoff run $(ECO_CONFIG) --only mutants -j $(SIGNOFF_CORES) --out build/signoff/eco-mutants

# Synthesize the patched copy with the release's synthesis settings
ECO_ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(ECO_BUILD)/orfs NUM_CORES=$(ECO_CORES)
ECO_RTL = $(sort $(wildcard $(CURDIR)/$(ECO_SRC)/rtl/*.sv))

eco-synth: eco-src
	@FLOW_BUILD=$(ECO_BUILD) $(STAGE) eco-synth $(ECO_RESULTS)/1_synth.v $(sort $(wildcard $(ECO_SRC)/rtl/*.sv)) flow/config.mk $(FLOW_SDC) -- \
	  sh -c '$(ECO_ORFS) VERILOG_FILES="$(ECO_RTL)" clean_synth && $(ECO_ORFS) VERILOG_FILES="$(ECO_RTL)" synth && \
	  mkdir -p $(ECO_RESULTS) && cp $(ECO_BUILD)/orfs/results/ihp-sg13g2/banburyn/base/1_2_yosys.v $(ECO_RESULTS)/1_synth.v'

# Flatten both synthesized netlists for the cone comparison
ECO_STAGE = FLOW_BUILD=$(ECO_BUILD) $(STAGE)
# The ECO stages run beside the release 1.0.1 sign-off, on threads of their own
ECO_CORES ?= 4
ECO_THREADS = openroad -no_init -threads $(ECO_CORES) -exit
ECO_OPENROAD = env FLOW_BUILD=$(ECO_BUILD) NUM_CORES=$(ECO_CORES) $(ECO_THREADS)
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach m,$(SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
ECO_FLATTEN = yosys -q -p "$(foreach lib,$(ECO_LIBERTY),read_liberty -lib $(lib);) read_verilog $(1); \
  hierarchy -top banburyn; setattr -mod -unset keep_hierarchy; flatten -noscopeinfo -separator /; write_json $(2)"

.PHONY: eco-plan eco-patch eco-route eco-finish eco-gds eco-frozen eco-final

# Find the changed cones and plan the patch
eco-plan: eco-synth synth
	@$(ECO_STAGE) eco-plan $(ECO_RESULTS)/eco1_plan.json $(FLOW_RESULTS)/1_synth.v $(ECO_RESULTS)/1_synth.v \
	  eco/cones.py eco/changes.txt -- \
	  sh -c '$(call ECO_FLATTEN,$(FLOW_RESULTS)/1_synth.v,$(ECO_BUILD)/start.json) && \
	  $(call ECO_FLATTEN,$(ECO_RESULTS)/1_synth.v,$(ECO_BUILD)/change.json) && \
	  $(PYTHON) eco/cones.py --old $(ECO_BUILD)/start.json --new $(ECO_BUILD)/change.json \
	    --expect eco/changes.txt --out $(ECO_RESULTS)/eco1_plan.json'

# Patch the release 1.0.1 final database
eco-patch: eco-plan finish
	@$(ECO_STAGE) eco-patch $(ECO_RESULTS)/5_2_patch.odb $(ECO_BUILD)/stamps/eco-plan $(FLOW_STAMPS)/finish \
	  eco/patch.tcl eco/common.tcl flow/common.tcl -- \
	  env ECO_START=$(FLOW_RESULTS)/final.odb ECO_PLAN=$(ECO_RESULTS)/eco1_plan.json $(ECO_OPENROAD) eco/patch.tcl

# Repair, route, close and gate the changed nets
# Slow setup and fast hold are predicted on global-route parasitics in
# sessions of their own, the route session routes the changed nets in detail,
# and the closing rounds and the gate of the main flow's ECO stage follow on
# the extraction.
eco-route: eco-patch
	@$(ECO_STAGE) eco-route $(ECO_RESULTS)/5_3_eco.odb $(ECO_BUILD)/stamps/eco-patch eco/route.tcl eco/close.tcl \
	  eco/common.tcl flow/eco_common.tcl flow/eco_close.tcl flow/eco_check.tcl flow/eco_checks.sh flow/extract.tcl \
	  constraints/shift.sdc constraints/capture.sdc $(FLOW_COMMON) -- \
	  sh -c 'export FLOW_BUILD=$(ECO_BUILD) NUM_CORES=$(ECO_CORES) ECO_START_SPEF=$(FLOW_RESULTS)/final.spef && \
	  ECO_SESSION=slow $(ECO_THREADS) eco/route.tcl && ECO_SESSION=fast $(ECO_THREADS) eco/route.tcl && \
	  ECO_SESSION=route $(ECO_THREADS) eco/route.tcl && EXTRACT_STAGE=5_3_eco $(ECO_THREADS) flow/extract.tcl && \
	  for round in $$(seq $(ECO_CLOSE_ROUNDS)); do \
	    flow/eco_checks.sh && ECO_CLOSE_ROUND=$$round $(ECO_THREADS) eco/close.tcl || exit 1; \
	    [ -f $(ECO_BUILD)/reports/eco_close_changed ] || break; \
	    EXTRACT_STAGE=5_3_eco $(ECO_THREADS) flow/extract.tcl || exit 1; \
	  done && ECO_GATE=1 flow/eco_checks.sh'

# Refill the gaps, then the final views
eco-finish: eco-route
	@$(ECO_STAGE) eco-finish $(ECO_RESULTS)/final.odb $(ECO_BUILD)/stamps/eco-route flow/finish.tcl $(FLOW_COMMON) -- \
	  $(ECO_OPENROAD) flow/finish.tcl

eco-gds: eco-finish
	@$(ECO_STAGE) eco-gds $(ECO_RESULTS)/final.gds $(ECO_BUILD)/stamps/eco-finish flow/gds.py flow/metal_fill.py -- \
	  sh -c '$(KLAYOUT_KIT) -r flow/gds.py -rd results=$(ECO_RESULTS) -rd reports=$(ECO_BUILD)/reports && \
	  klayout -b -r flow/metal_fill.py -rd input=$(ECO_RESULTS)/final_unfilled.gds \
	  -rd output=$(ECO_RESULTS)/final_metal_fill.gds && \
	  $(KLAYOUT_KIT) -r $(FILLER_SCRIPT) -rd output_file=$(ECO_RESULTS)/final.gds -rd no_activ -rd no_metal \
	  $(ECO_RESULTS)/final_metal_fill.gds'

# List what the ECO changed against the start, for the frozen check
eco-frozen: eco-finish
	@$(ECO_STAGE) eco-frozen $(ECO_BUILD)/frozen.toml $(ECO_BUILD)/stamps/eco-finish eco/cells.tcl eco/frozen.py -- \
	  sh -c 'CELLS_ODB=$(FLOW_RESULTS)/final.odb CELLS_OUT=$(ECO_BUILD)/start_cells.txt \
	    openroad -no_init -threads 1 -exit eco/cells.tcl && \
	  CELLS_ODB=$(ECO_RESULTS)/final.odb CELLS_OUT=$(ECO_BUILD)/final_cells.txt \
	    openroad -no_init -threads 1 -exit eco/cells.tcl && \
	  $(PYTHON) eco/frozen.py --start $(ECO_BUILD)/start_cells.txt --final $(ECO_BUILD)/final_cells.txt \
	    --toml $(ECO_BUILD)/frozen.toml --summary $(ECO_BUILD)/reports/frozen_cells.txt'

eco-final: eco-gds eco-frozen

# Own checks on the ECO database
# The scan chains are those of release 1.0.1, which the ECO leaves alone.
ECO_CHECKS = CHECKS_BUILD=$(ECO_BUILD)/checks CHECKS_ODB=$(ECO_RESULTS)/final.odb \
  CHECKS_NETLIST=$(ECO_RESULTS)/final.v CHECKS_SCAN_CHAINS=$(FLOW_BUILD)/reports/scan_chains.txt \
  CHECKS_SPEF=$(ECO_RESULTS)/final.spef CHECKS_RTL=$(ECO_SRC)/rtl

.PHONY: eco-own-checks
eco-own-checks: eco-src
	@$(MAKE) --no-print-directory own-checks $(ECO_CHECKS)

# Sign off the ECO level with its own checks
# The LVS stand-in reads this level's report, the clear-path report must find
# no clear path to the video pads, and dp_clear runs on both final netlists.
ECO_SIGNOFF_CORES ?= $(SIGNOFF_CORES)
.PHONY: eco-signoff
eco-signoff: eco-final
	@mkdir -p $(ECO_BUILD)/checks; \
	$(MAKE) --no-print-directory eco-own-checks > $(ECO_BUILD)/checks/own-checks.log 2>&1 & \
	own=$$!; \
	$(MAKE) --no-print-directory eco-bench-netlist > $(ECO_BUILD)/checks/bench-netlist.log 2>&1 & \
	netlist=$$!; \
	status=0; \
	signoff run $(ECO_CONFIG) -j $(ECO_SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	wait $$own || status=1; \
	cat $(ECO_BUILD)/checks/own-checks.log; \
	wait $$netlist || status=1; \
	cat $(ECO_BUILD)/checks/bench-netlist.log; \
	$(MAKE) --no-print-directory lvs-shorts $(ECO_CHECKS) LVS_SHORTS_REPORT=build/signoff/banburyn_eco1/report.json || status=1; \
	$(MAKE) --no-print-directory eco-clear-paths ECO_CLEAR_LEVEL=1.1 || status=1; \
	exit $$status

include eco/timing.mk
include eco/handoff.mk
include eco/bench.mk
