# Video output clear bench

# The netlist run is an own check beside the sign-off and builds on two
# threads; the RTL builds take the sign-off's thread count, as CI gives it.
CLEAR_BENCH_JOBS ?= 2
CLEAR_BENCH = $(PYTHON) scripts/clear_bench.py --jobs $(CLEAR_BENCH_JOBS)
CLEAR_BENCH_WORK ?= build/clear_bench
CLEAR_BENCH_NETLIST ?= $(CHECKS_NETLIST)

.PHONY: clear-bench

# Run dp_clear in the wrapper that holds off the datapath reset, on rtl/ and on
# three copies of it: one with the video output clear removed, as in release
# 1.0.1, one with the clear tied to 0, and one with the whole datapath clear
# term tied to 0 (the sign-off's surviving mutant of its test_mode term). Then
# run it in the main bench alone. It must pass on rtl/ and fail on the other
# four, each with its own message.
clear-bench: CLEAR_BENCH_JOBS = $(SIGNOFF_CORES)
clear-bench: cases
	$(CLEAR_BENCH) --work $(CLEAR_BENCH_WORK)
