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
