# Video output clear bench

CLEAR_BENCH = $(PYTHON) scripts/clear_bench.py --jobs 2
CLEAR_BENCH_WORK ?= build/clear_bench
CLEAR_BENCH_NETLIST ?= $(CHECKS_NETLIST)

.PHONY: clear-bench

# Run dp_clear in the wrapper that holds off the datapath reset, on rtl/ and on
# two copies of it: one with the video output clear removed, as in release
# 1.0.1, and one with the clear tied to 0. Then run it in the main bench alone.
# It must pass on rtl/ and fail on the other three, each with its own message.
clear-bench: cases
	$(CLEAR_BENCH) --work $(CLEAR_BENCH_WORK)
