# Bench checks of release 1.1

PYTHON ?= python3
ECO_BENCH_FAIL_WORK ?= build/eco_bench_fail

.PHONY: eco-bench-fail

# Build dp_clear_tb, which wraps the main bench and holds off the datapath reset,
# on RTL 1.0, on RTL with the video output resets moved but no clear term, and on
# the release 1.1 RTL, and build the main bench alone on the release 1.1 RTL.
# dp_clear must fail on the first two and without the wrapper, and pass on the
# third, so neither a bench that cannot see the clear nor a run without the
# hold-off can pass.
eco-bench-fail:
	$(PYTHON) eco/check_clear_bench.py --work $(ECO_BENCH_FAIL_WORK) --jobs 2

# Run dp_clear in the wrapper on the final netlists of both levels. It must
# fail on release 1.0.1, whose video outputs clear when the held-off reset
# lets go, and pass on release 1.1.
.PHONY: eco-bench-netlist
eco-bench-netlist:
	$(PYTHON) eco/check_clear_bench.py --work $(ECO_BUILD)/bench_netlist --jobs 2 \
	  --netlist-old $(FLOW_RESULTS)/final.v --netlist-new $(ECO_RESULTS)/final.v
