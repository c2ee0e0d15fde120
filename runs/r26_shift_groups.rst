.. Written by make shift-group-report (scripts/shift_group_report.tcl) from run 26's final database, with the stagger codes that calibration reaches there (run 28).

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
   G0        2624   26.5%  2625
   G1        2795   28.2%  2795
   G2        2295   23.2%  2295
   G3        2188   22.1%  2200
   all       9902  100.0%
   =====  =======  ======  ====================

Clock arrival
-------------

Mean and spread of the rising clock arrival at the register clock pins of each
group, and the spacing of each group's mean from the previous group's (ns).

.. table:: Group clock arrival (ns)

   =====  ==========  =======  =======  =======  =======
   group  corner      code     mean     spacing  skew
   =====  ==========  =======  =======  =======  =======
   G0     slow        2          3.359             0.372
   G0     typical     9          2.197             0.275
   G0     fast        15         1.532             0.201
   G1     slow        2          6.087    2.729    0.229
   G1     typical     9          4.901    2.704    0.128
   G1     fast        15         3.895    2.363    0.091
   G2     slow        2          8.841    2.753    0.333
   G2     typical     9          7.654    2.753    0.237
   G2     fast        15         6.283    2.388    0.177
   G3     slow        2         11.663    2.822    0.431
   G3     typical     9         10.452    2.799    0.373
   G3     fast        15         8.740    2.457    0.329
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
   G1 to G0  2.981 (1000)     2.741 (1000)     2.308 (1000)
   G1 to G2  no path          no path          no path
   G1 to G3  no path          no path          no path
   G2 to G0  5.438 (97)       5.231 (97)       4.483 (97)
   G2 to G1  2.755 (256)      2.653 (256)      2.262 (256)
   G2 to G3  no path          no path          no path
   G3 to G0  8.267 (17)       7.904 (17)       6.780 (17)
   G3 to G1  5.632 (858)      5.363 (858)      4.578 (858)
   G3 to G2  3.056 (830)      2.804 (830)      2.357 (830)
   ========  ===============  ===============  ===============

Worst hold path across each boundary at the fast corner:

- G1 to G0: u_core/u_scan_sequencer/image_done$_DFF_PN0_/Q to u_core/u_ctrl_regs/image_done_seen$_DFFE_PN0P_/D, 2.308 ns
- G2 to G0: u_core/g_engine[1].u_engine/coef_req$_DFFE_PN0P_/Q to u_core/u_rls_estimator/coef_gnt[1]$_DFF_PN0_/D, 4.483 ns
- G2 to G1: u_core/g_engine[0].u_engine/line_done$_DFF_PN0_/Q to u_core/u_scan_sequencer/done_seen[0]$_DFF_PN0_/D, 2.262 ns
- G3 to G0: u_core/u_link_rx/img_ready$_DFF_PN0_/Q to u_core/u_sync_link_ready/stage[0]$_DFF_PN0_/D, 6.780 ns
- G3 to G1: u_core/u_bank_xbar/rsp_data[139]$_DFF_PN0_/Q to u_core/g_engine[2].u_engine/prefetch/word_mem[139]$_DFFE_PN0P_/D, 4.578 ns
- G3 to G2: u_core/u_bank_xbar/rsp_data[114]$_DFF_PN0_/Q to u_core/g_engine[1].u_engine/prefetch/word_mem[306]$_DFFE_PN0P_/D, 2.357 ns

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
   img_data[0]     6.229   28.957    7.245   29.272    7.820   29.447
   img_data[1]     6.290   31.104    7.286   30.624    7.845   30.352
   img_data[2]     5.777   30.781    6.982   30.429    7.645   30.203
   img_data[3]     6.520   30.991    7.422   30.551    7.943   30.280
   img_data[4]     6.306   29.136    7.288   29.407    7.850   29.558
   img_data[5]     6.123   29.224    7.181   29.476    7.785   29.614
   img_data[6]     6.687   29.277    7.553   29.547    8.044   29.685
   img_data[7]     6.341   29.457    7.315   29.661    7.870   29.766
   vid_data[0]    20.988    6.613   23.883    3.934   25.357    2.643
   vid_data[1]    21.223    6.447   24.020    3.847   25.430    2.598
   vid_data[2]    21.029    6.603   23.899    3.937   25.356    2.656
   vid_data[3]    21.120    6.518   23.960    3.880   25.400    2.615
   vid_data[4]    20.664    6.826   23.673    4.069   25.218    2.738
   vid_data[5]    20.840    6.673   23.790    3.970   25.303    2.665
   vid_data[6]    20.681    6.775   23.688    4.030   25.239    2.704
   vid_data[7]    21.539    6.088   24.234    3.607   25.589    2.426
   ============  =======  =======  =======  =======  =======  =======
