# Bench checks on bad inputs

.PHONY: check-bench-fail

# Patch a copy of the bench so that the video outputs or the reset arrive late,
# and show the video window and reset checks failing on it. Control runs of the
# same copy must pass, so a patch that breaks the bench fails the target too.
check-bench-fail:
	$(PYTHON) tb/check_bench_fail.py --work build/bench_fail --jobs 2

.PHONY: dip-bench-fail stage-free-bench-fail

# Build the bench on a copy of the RTL whose engines have four word slots, as
# before run 25, and show the dip case failing on it. A video run on the same
# build must pass.
dip-bench-fail:
	$(PYTHON) tb/check_bench_fail.py --set dip --work build/dip_fail --jobs 2

# Show the long dip failing on engine 3 with the stage-free mutant that the
# sign-off's mutant run of run 25 left as a survivor
stage-free-bench-fail:
	$(PYTHON) tb/check_bench_fail.py --set stage-free --work build/stage_free_fail --jobs 2

.PHONY: mend-bench mend-bench-fail link-clear-bench link-clear-bench-fail

# Build the main bench on the RTL before the mends (rtl/ with
# tests/cases/rtl_before_mends.patch), and show mbist_abort and scan_enable failing
# there. A video run on the same build must pass. mend-bench runs the same
# three on rtl/, where all must pass, and link_clear without its wrapper,
# which must fail.
mend-bench:
	$(PYTHON) tb/check_mend_bench.py --set mend --jobs 2

mend-bench-fail:
	$(PYTHON) tb/check_mend_bench.py --set mend-fail --jobs 2

# Build link_clear_tb, which wraps the main bench and makes the line writer's
# FIFO inputs random while link_reset is 1, and run link_clear. It must pass on
# rtl/ and fail on the RTL before the mends.
link-clear-bench:
	$(PYTHON) tb/check_mend_bench.py --set link-clear --jobs 2

link-clear-bench-fail:
	$(PYTHON) tb/check_mend_bench.py --set link-clear-fail --jobs 2
