# Release 1.1: the video output reset change, as an ECO on release 1.0.1
# The ECO stage writes build/eco1/frozen.toml, which lists under [frozen]
# except every cell that it added, removed, resized or moved and every fill
# cell that it removed, by comparing its final database with the start.
include = ["signoff/banburyn_eco1.limits.toml", "build/eco1/frozen.toml"]
design = "build/eco1/src/design.json"
patience = 4

[frozen]
start = "build/flow/results/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the ECO adds the clear term's gates, the buffers that split its fanout, delay cells and diodes on free sites among the fill cells, and takes out the delay cells left without loads on the old reset branch; the fill cells under the new cells are removed and the gaps refilled, which this check does not count"

# Bounds of the frozen figures
# The changed cones hold 42 gates: 20 D-pin gates and their 20 inverters and
# the 2 gates of the clear term. Splitting the clear term's 20 loads takes 3
# buffers, and the repairs may add at most one cell in front of each of the
# 20 D pins, so 65 cells at most. Diodes are physical cells and not counted.
# The old reset branch can lose at most one cell for each of the 20 reset pins
# that left it. No cell of the start is moved, and sizing is left to the
# closing repair, at most one cell for each changed pin. About 100 nets change
# their pins (the 40 changed pins' old and new nets, the new gates' outputs
# and the reset and clear sources), and routing them may reroute as many
# neighbours again.
[[goal]]
figure = "cells_added"
max = 65

[[goal]]
figure = "cells_removed"
max = 20

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 40

[[goal]]
figure = "nets_rerouted"
max = 200

[files]
synth = "build/eco1/results/1_synth.v"
odb = "build/eco1/results/final.odb"
gds = "build/eco1/results/final.gds"

# DRC as at a release
# The release bar leaves the kit's extra rules out on a design of over 10,000
# cells. With them the DRC check's longest job runs on one thread for about
# two hours after every other check has ended (7,040 s in run 33), which a
# release run of both levels cannot fit into one session. They passed in runs
# 10, 26 and 33, and the kit's main decks, fill and grid rules included, still
# run.
[decks]
extra_rules = false

# Pad cells on every corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Tester timing in the test modes: inputs applied 30 ns after the edge of the
# clock that takes them, outputs strobed 10 ns before the period's end
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [30.0, 30.0]
output_ns = [0.0, 10.0]

# The output pads drive the 10 pF board load, beyond their Liberty limits
[[timing.macro_pin]]
name = ["pad_img_ready/pad", "pad_vid_clk/pad", "pad_vid_lv_*/pad", "pad_vid_data_*/pad", "pad_spi_miso/pad", "pad_irq/pad"]
reason = "the statement of work fixes a 10 pF board load on every output, above the 2.6 pF limit in the pad's Liberty; the pad's tables reach 30 pF"

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the flow replaces the flops by scan flops, stitches eight chains and multiplexes the scan outputs onto vid_data[0..7] after synthesis; functional mode holds scan_en and test_mode low"

# Clock-domain crossings
# The reset synchronizers pass rst_n straight through while test_mode is high,
# so the test modes take the reset entries of their own, ahead of the
# functional ones.
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_n"]
reason = "in the test modes test_mode bypasses every reset synchronizer (specification, Resets), and the tester changes rst_n only with the test clocks stopped"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core.u_clock_ctrl.system_reset.stage", "u_core.u_rst_dp.stage", "u_core.u_rst_fifo_rd.stage", "u_core.u_rst_link.stage"]
reason = "rst_n is asynchronous at the pad and is released in each domain by its own two-flop reset synchronizer (specification, Resets)"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core.u_ctrl_regs.dp_hold", "u_core.u_ctrl_regs.dp_reset", "u_core.u_ctrl_regs.link_reset", "u_core.u_rst_dp.stage[1]", "u_core.u_rst_fifo_rd.stage[1]"]
reason = "the datapath and link resets assert the FIFO read and link resets, which are released by their own reset synchronizers in core_clk and img_clk (specification, Resets)"

[[crossing]]
scheme = "synchroniser"
from = ["bd", "facet_index"]
to = ["u_core.u_sync_bd.stage", "u_core.u_sync_facet_index.stage"]
reason = "beam detect and facet index are asynchronous inputs with two-stage synchronizers (specification, Beam detect and facets)"

[[crossing]]
scheme = "synchroniser"
from = ["mark"]
to = ["u_core.g_mark_sync[*].u_sync_mark.stage"]
reason = "the registration-mark sensors are asynchronous inputs, one two-stage synchronizer each"

[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_mosi", "spi_cs_n"]
to = ["u_core.u_spi_slave.sclk_sync.stage", "u_core.u_spi_slave.mosi_sync.stage", "u_core.u_spi_slave.cs_n_sync.stage"]
reason = "the SPI slave oversamples its bus in core_clk through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_fifo.wr_gray", "u_core.u_link_fifo.wr_bin[3]", "u_core.u_link_fifo.rd_gray", "u_core.u_link_fifo.rd_bin[3]"]
reason = "Gray-coded FIFO pointers between img_clk and core_clk; synthesis merges each pointer's top Gray bit with the binary count's top bit, which is the same register"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ctrl_regs.link_enable", "u_core.u_link_rx.img_ready"]
reason = "link enable and the core side's out-of-reset state reach img_ready in img_clk through synchronizers (specification, Resets)"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_link_fifo.entry"]
to = ["u_core.u_line_writer.bank_wr_data"]
reason = "FIFO words are written in img_clk and read in core_clk only after the synchronized write pointer shows them (specification, Link and FIFO)"

# Power workload
[power]
workload = "test=workload"

# Delay cells of the stagger segments keep their typical delay in simulation
[sim]
models = ["tb/models/sg13g2_dlygate4sd1_1.v", "tb/models/sg13g2_dlygate4sd2_1.v", "tb/models/sg13g2_dlygate4sd3_1.v"]
