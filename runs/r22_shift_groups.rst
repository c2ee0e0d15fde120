.. Written by make shift-group-report (scripts/shift_group_report.tcl) from run 22's final database.

Shift group timing
==================

Database build/flow/results/final.odb, shift mode, parasitics from
build/flow/results/final.spef. Each corner was timed in its own session with
the stagger code that the shift constraints hold for it, and with 5% OCV.

Groups
------

.. table:: Flops per group

   =====  =======  ======  ====================
   group  flops    share   clock pins (SRAMs too)
   =====  =======  ======  ====================
   G0        2624   27.2%  2625
   G1        2661   27.6%  2661
   G2        2161   22.4%  2161
   G3        2188   22.7%  2200
   all       9634  100.0%
   =====  =======  ======  ====================

Clock arrival
-------------

Mean and spread of the rising clock arrival at the register clock pins of each
group, and the spacing of each group's mean from the previous group's (ns).

.. table:: Group clock arrival (ns)

   =====  ==========  =======  =======  =======  =======
   group  corner      code     mean     spacing  skew
   =====  ==========  =======  =======  =======  =======
   G0     slow        1          3.277             0.381
   G0     typical     8          2.145             0.233
   G0     fast        15         1.492             0.160
   G1     slow        1          5.731    2.455    0.322
   G1     typical     8          4.686    2.541    0.288
   G1     fast        15         3.855    2.363    0.264
   G2     slow        1          8.306    2.575    0.178
   G2     typical     8          7.308    2.622    0.111
   G2     fast        15         6.260    2.405    0.069
   G3     slow        1         10.756    2.450    0.555
   G3     typical     8          9.888    2.580    0.349
   G3     fast        15         8.643    2.383    0.263
   =====  ==========  =======  =======  =======  =======

Hold between groups
-------------------

Worst hold slack of the paths launched by one group's clock and captured by
another's (ns), with the number of endpoints that the worst 1,000 paths reach.
The shift constraints cut hold from an earlier group into the D pins and
clock-gate enables of a later one, and "no path" means that no timed hold
path crosses the boundary in that direction.

.. table:: Hold slack across group boundaries (ns)

   ========  ===============  ===============  ===============
   paths     slow             typical          fast
   ========  ===============  ===============  ===============
   G0 to G1  no path          no path          no path
   G0 to G2  no path          no path          no path
   G0 to G3  no path          no path          no path
   G1 to G0  2.665 (1000)     2.557 (1000)     2.285 (1000)
   G1 to G2  no path          no path          no path
   G1 to G3  no path          no path          no path
   G2 to G0  4.885 (97)       4.891 (97)       4.467 (97)
   G2 to G1  2.696 (256)      2.595 (256)      2.300 (256)
   G2 to G3  no path          no path          no path
   G3 to G0  7.291 (17)       7.322 (17)       6.666 (17)
   G3 to G1  5.167 (730)      5.055 (730)      4.535 (730)
   G3 to G2  2.644 (702)      2.554 (702)      2.264 (702)
   ========  ===============  ===============  ===============

Worst hold path across each boundary at the fast corner:

- G1 to G0: u_core/u_scan_sequencer/early_bd_flag$_DFFE_PN0P_/Q to u_core/u_ctrl_regs/flags[8]$_DFF_PN0_/D, 2.285 ns
- G2 to G0: u_core/g_engine[0].u_engine/range_flag$_DFF_PN0_/Q to u_core/u_ctrl_regs/flags[4]$_DFF_PN0_/D, 4.467 ns
- G2 to G1: u_core/g_engine[0].u_engine/prefetch/word_mem[30]$_DFFE_PN0P_/Q to u_core/g_engine[3].u_engine/line_done$_DFF_PN0_/SCD, 2.300 ns
- G3 to G0: u_core/u_link_rx/img_ready$_DFF_PN0_/Q to u_core/u_sync_link_ready/stage[0]$_DFF_PN0_/D, 6.666 ns
- G3 to G1: u_core/u_bank_xbar/rsp_data[166]$_DFF_PN0_/Q to u_core/g_engine[2].u_engine/prefetch/word_mem[230]$_DFFE_PN0P_/D, 4.535 ns
- G3 to G2: u_core/u_bank_xbar/rsp_data[68]$_DFF_PN0_/Q to u_core/g_engine[1].u_engine/prefetch/word_mem[67]$_DFFE_PN0P_/SCD, 2.264 ns

Scan-in and scan-out
--------------------

Worst setup and hold slack of the paths from each scan-in port (against
test_g3) and to each scan-out port (against test_g0), in ns.

.. table:: Scan port slack (ns)

   ============  =======  =======  =======  =======  =======  =======
   port          slow              typical           fast
   ------------  ----------------  ----------------  ----------------
   \             setup    hold     setup    hold     setup    hold
   ============  =======  =======  =======  =======  =======  =======
   img_data[0]     6.182   28.878    7.214   29.206    7.796   29.393
   img_data[1]     6.233   31.157    7.243   30.659    7.814   30.375
   img_data[2]     5.691   30.892    6.922   30.515    7.602   30.272
   img_data[3]     6.552   30.984    7.436   30.554    7.946   30.288
   img_data[4]     6.029   29.300    7.122   29.525    7.740   29.650
   img_data[5]     6.209   29.227    7.232   29.481    7.816   29.620
   img_data[6]     6.258   30.470    7.259   30.275    7.826   30.163
   img_data[7]     6.256   29.459    7.252   29.656    7.821   29.758
   vid_data[0]    21.333    6.363   24.085    3.788   25.485    2.550
   vid_data[1]    21.316    6.380   24.072    3.802   25.470    2.564
   vid_data[2]    21.344    6.352   24.093    3.781   25.490    2.545
   vid_data[3]    21.145    6.495   23.969    3.870   25.409    2.607
   vid_data[4]    20.703    6.761   23.700    4.019   25.254    2.691
   vid_data[5]    21.076    6.511   23.930    3.877   25.390    2.608
   vid_data[6]    21.122    6.506   23.963    3.857   25.421    2.586
   vid_data[7]    22.014    5.799   24.534    3.426   25.778    2.306
   ============  =======  =======  =======  =======  =======  =======
