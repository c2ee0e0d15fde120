# Bench runs added by the release 1.1 testbench patch
