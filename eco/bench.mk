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
