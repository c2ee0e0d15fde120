# Clear paths from the datapath reset registers to the video outputs

# Release 1.0.1 is the main flow's final database and release 1.1 the ECO's.
# The final databases have no SPEF of their own at the slow and fast corners,
# so they are timed with the ECO stage's scaled extraction, which has the same
# nets (finish adds fill cells only).
ECO_CLEAR_LEVEL ?= 1.1
ECO_CLEAR_RESULTS ?= $(if $(filter 1.0.1,$(ECO_CLEAR_LEVEL)),$(FLOW_RESULTS),$(ECO_RESULTS))
ECO_CLEAR_ODB ?= $(ECO_CLEAR_RESULTS)/final.odb
ECO_CLEAR_SPEF ?= $(ECO_CLEAR_RESULTS)/5_3_eco
ECO_CLEAR_DIR ?= $(ECO_BUILD)/clear_paths_$(ECO_CLEAR_LEVEL)

.PHONY: eco-clear-paths

# Slow: clear paths to the pads and clear term setup; fast: clear term hold
eco-clear-paths:
	@case "$(ECO_CLEAR_LEVEL)" in 1.0.1|1.1) ;; \
	  *) echo "eco-clear-paths: FAIL, ECO_CLEAR_LEVEL=$(ECO_CLEAR_LEVEL) is neither 1.0.1 nor 1.1"; exit 1;; esac
	@mkdir -p $(ECO_CLEAR_DIR)
	@echo "eco-clear-paths: release $(ECO_CLEAR_LEVEL), $(ECO_CLEAR_ODB)"
	@failed=""; pids=""; \
	for corner in slow fast; do \
	  NUM_CORES=1 ECO_CLEAR_LEVEL=$(ECO_CLEAR_LEVEL) ECO_CLEAR_CORNER=$$corner ECO_CLEAR_ODB=$(ECO_CLEAR_ODB) \
	    ECO_CLEAR_SPEF=$(ECO_CLEAR_SPEF)_$$corner.spef ECO_CLEAR_REPORT=$(ECO_CLEAR_DIR)/clear_paths_$$corner.rpt \
	    openroad -no_init -threads 1 -exit eco/clear_paths.tcl > $(ECO_CLEAR_DIR)/clear_paths_$$corner.log 2>&1 & \
	  pids="$$pids $$!:$$corner"; \
	done; \
	for entry in $$pids; do \
	  corner=$${entry#*:}; log=$(ECO_CLEAR_DIR)/clear_paths_$$corner.log; \
	  wait $${entry%%:*} || failed="$$failed $$corner"; \
	  grep -E "^clear paths|^Error" $$log || failed="$$failed $$corner"; \
	  grep -q "^clear paths: release $(ECO_CLEAR_LEVEL) $$corner corner as expected" $$log || \
	    failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "eco-clear-paths: FAIL, release $(ECO_CLEAR_LEVEL) not as expected at:$$(echo $$failed | tr ' ' '\n' | sort -u | tr '\n' ' ')"; \
	  exit 1; \
	fi; \
	echo "eco-clear-paths: PASS, release $(ECO_CLEAR_LEVEL) as expected, reports in $(ECO_CLEAR_DIR)"
