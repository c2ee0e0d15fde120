include = "signoff/banburyn.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/final.odb"
gds = "build/flow/results/final.gds"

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
hold = { test_mode = 0 }
stage = "layout"
reason = "the flow replaces the flops by scan flops, stitches eight chains and multiplexes the scan outputs onto vid_data[0..7] after synthesis; functional mode holds test_mode low, and every SCE takes scan_en only through its AND with test_mode, so scan_en needs no hold"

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
