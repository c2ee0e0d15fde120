.. Written by make shift-group-report (scripts/shift_group_report.tcl) from run 33's final database.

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
   G0     slow        2          3.281             0.356
   G0     typical     9          2.146             0.241
   G0     fast        15         1.489             0.177
   G1     slow        2          6.052    2.771    0.270
   G1     typical     9          4.953    2.806    0.209
   G1     fast        15         3.900    2.411    0.167
   G2     slow        2          8.740    2.688    0.154
   G2     typical     9          7.647    2.694    0.119
   G2     fast        15         6.258    2.358    0.097
   G3     slow        2         11.472    2.733    0.477
   G3     typical     9         10.381    2.734    0.383
   G3     fast        15         8.663    2.406    0.324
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
   G1 to G0  2.820 (1000)     2.713 (1000)     2.278 (1000)
   G1 to G2  no path          no path          no path
   G1 to G3  no path          no path          no path
   G2 to G0  5.474 (97)       5.314 (97)       4.530 (97)
   G2 to G1  3.122 (256)      2.830 (256)      2.365 (256)
   G2 to G3  no path          no path          no path
   G3 to G0  7.841 (17)       7.716 (17)       6.657 (17)
   G3 to G1  5.431 (858)      5.203 (858)      4.464 (858)
   G3 to G2  2.791 (830)      2.621 (830)      2.233 (830)
   ========  ===============  ===============  ===============

Worst hold path across each boundary at the fast corner:

- G1 to G0: u_core/u_mark_timer/overflow_flag$_DFFE_PN0P_/Q to u_core/u_ctrl_regs/flags[9]$_DFF_PN0_/D, 2.278 ns
- G2 to G0: u_core/g_engine[0].u_engine/coef_req$_DFFE_PN0P_/Q to u_core/u_rls_estimator/coef_gnt[0]$_DFF_PN0_/D, 4.530 ns
- G2 to G1: u_core/g_engine[1].u_engine/prefetch/word_mem[57]$_DFFE_PN0P_/Q to u_core/g_engine[3].u_engine/prefetch/word_mem[147]$_DFFE_PN0P_/SCD, 2.365 ns
- G3 to G0: u_core/u_link_rx/img_ready$_DFF_PN0_/Q to u_core/u_sync_link_ready/stage[0]$_DFF_PN0_/D, 6.657 ns
- G3 to G1: u_core/u_bank_xbar/rsp_data[200]$_DFF_PN0_/Q to u_core/g_engine[3].u_engine/prefetch/word_mem[200]$_DFFE_PN0P_/D, 4.464 ns
- G3 to G2: u_core/u_bank_xbar/rsp_data[215]$_DFF_PN0_/Q to u_core/g_engine[1].u_engine/prefetch/word_mem[308]$_DFFE_PN0P_/SCD, 2.233 ns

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
   img_data[0]     6.305   28.871    7.289   29.210    7.849   29.399
   img_data[1]     6.339   31.061    7.317   30.593    7.869   30.332
   img_data[2]     6.468   31.050    7.392   30.600    7.923   30.321
   img_data[3]     6.603   30.923    7.478   30.513    7.982   30.256
   img_data[4]     6.273   29.013    7.269   29.326    7.834   29.496
   img_data[5]     6.039   29.216    7.132   29.479    7.751   29.621
   img_data[6]     6.099   29.234    7.178   29.482    7.788   29.620
   img_data[7]     6.135   29.428    7.184   29.633    7.776   29.742
   vid_data[0]    21.283    6.408   24.049    3.823   25.452    2.581
   vid_data[1]    21.315    6.386   24.066    3.812   25.459    2.575
   vid_data[2]    20.929    6.658   23.831    3.959   25.330    2.659
   vid_data[3]    20.973    6.654   23.854    3.971   25.328    2.677
   vid_data[4]    20.573    6.867   23.604    4.098   25.179    2.754
   vid_data[5]    21.002    6.589   23.871    3.938   25.338    2.658
   vid_data[6]    21.131    6.520   23.957    3.888   25.398    2.619
   vid_data[7]    21.807    5.962   24.409    3.520   25.702    2.363
   ============  =======  =======  =======  =======  =======  =======
