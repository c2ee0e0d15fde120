.. Written by make shift-group-report (scripts/shift_group_report.tcl) from run 29's final database.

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
   G0     slow        2          3.301             0.391
   G0     typical     9          2.164             0.265
   G0     fast        15         1.506             0.193
   G1     slow        2          6.061    2.760    0.357
   G1     typical     9          4.958    2.794    0.254
   G1     fast        15         3.911    2.405    0.197
   G2     slow        2          8.711    2.650    0.357
   G2     typical     9          7.642    2.684    0.241
   G2     fast        15         6.279    2.368    0.177
   G3     slow        2         11.665    2.954    0.700
   G3     typical     9         10.537    2.894    0.551
   G3     fast        15         8.804    2.525    0.470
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
   G1 to G0  2.876 (1000)     2.752 (1000)     2.315 (1000)
   G1 to G2  no path          no path          no path
   G1 to G3  no path          no path          no path
   G2 to G0  5.434 (97)       5.293 (97)       4.521 (97)
   G2 to G1  2.881 (256)      2.712 (256)      2.312 (256)
   G2 to G3  no path          no path          no path
   G3 to G0  8.368 (17)       8.134 (17)       6.972 (17)
   G3 to G1  5.437 (858)      5.233 (858)      4.507 (858)
   G3 to G2  2.877 (830)      2.663 (830)      2.246 (830)
   ========  ===============  ===============  ===============

Worst hold path across each boundary at the fast corner:

- G1 to G0: u_core/u_mark_timer/overflow_flag$_DFFE_PN0P_/Q to u_core/u_ctrl_regs/flags[9]$_DFF_PN0_/D, 2.315 ns
- G2 to G0: u_core/g_engine[0].u_engine/coef_req$_DFFE_PN0P_/Q to u_core/u_rls_estimator/coef_gnt[0]$_DFF_PN0_/D, 4.521 ns
- G2 to G1: u_core/g_engine[0].u_engine/line_done$_DFF_PN0_/Q to u_core/u_scan_sequencer/done_seen[0]$_DFF_PN0_/D, 2.312 ns
- G3 to G0: u_core/u_line_writer/writer_line[5]$_DFFE_PN0P_/Q to u_core/u_ctrl_regs/reg_rdata[5]$_DFFE_PN0P_/D, 6.972 ns
- G3 to G1: u_core/u_bank_xbar/rsp_data[129]$_DFF_PN0_/Q to u_core/g_engine[2].u_engine/prefetch/word_mem[65]$_DFFE_PN0P_/D, 4.507 ns
- G3 to G2: u_core/u_bank_xbar/rsp_data[215]$_DFF_PN0_/Q to u_core/g_engine[1].u_engine/prefetch/word_mem[308]$_DFFE_PN0P_/SCD, 2.246 ns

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
   img_data[0]     6.689   28.883    7.621   29.228    8.141   29.418
   img_data[1]     6.733   30.624    7.655   30.219    8.165   30.004
   img_data[2]     6.922   30.552    7.768   30.186    8.242   29.963
   img_data[3]     6.975   30.508    7.801   30.152    8.266   29.937
   img_data[4]     6.634   29.070    7.586   29.363    8.116   29.526
   img_data[5]     6.518   29.340    7.525   29.555    8.087   29.674
   img_data[6]     6.510   29.333    7.526   29.553    8.091   29.675
   img_data[7]     6.561   29.381    7.544   29.617    8.090   29.738
   vid_data[0]    20.686    6.967   23.676    4.173   25.197    2.817
   vid_data[1]    21.308    6.392   24.061    3.817   25.455    2.579
   vid_data[2]    20.924    6.663   23.826    3.964   25.326    2.663
   vid_data[3]    20.409    7.184   23.503    4.303   25.087    2.901
   vid_data[4]    20.535    6.879   23.581    4.104   25.168    2.756
   vid_data[5]    21.098    6.515   23.936    3.889   25.383    2.621
   vid_data[6]    21.156    6.500   23.975    3.873   25.416    2.605
   vid_data[7]    21.815    5.956   24.413    3.516   25.707    2.359
   ============  =======  =======  =======  =======  =======  =======
