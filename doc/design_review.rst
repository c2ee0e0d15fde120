Banburyn-LVC design review
==========================

The plan was reviewed against the statement of work before design work began.
Each row below is a case that was shown to fail under the plan, with the fix
that the specification now carries and the test or run that covers it. Rows R
are serious and rows M minor. Rows S1 to S4 come from the second review, which
settled the start, reset and video clock rules, and those rules are now part of
the specification. Rows E1 and E2 come from the review of the video output
clear, first planned as an ECO and now in the RTL, and rows F1 to F3 from
faults found at the chip's ports after release 1.0.

The status column gives the result of each cover and the run that gave it.
Run 12 was the first ``make signoff`` from a clean checkout, and most rows
give its figures. Runs 22, 26, 33 and 42 were the next clean ``make signoff``
runs that passed timing. In each, setup and hold pass in every mode and
corner, the clock targets and IR drop pass, and every bench run passes on the
synthesized and the final netlist, ``test=mbist`` included. Where a row's
cover is one of those checks, run 42's result stands over the earlier ones
(runs/r42, release 1.2: hold buffers 0.88% of the cell area with every
stage's hold delay cells, stagger spacing 2.350 to 2.757 ns, least hold
+0.101 ns in shift, +0.100 ns in capture and func).
Run 29, between them, missed the skew target at slow and hold in shift and
capture (runs/r29).

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 26 16 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - In shift, scan flops check D and the clock gate checks its enable
       whatever scan enable is. A functional path from a G0 register to a bank
       address pin in G2 then carries 5.0 ns of hold, and hundreds of such
       endpoints would take more than the 10% hold-buffer budget, with repair
       run against func never fixing them.
     - serious
     - The shift SDC carries a commented hold exception to the D and enable
       pins of each later group. Scan data pins stay timed, capture mode times
       the functional paths, and the SRAM enables are gated off in test modes.
     - signoff early (shift exceptions), signoff timing (func, shift, capture
       at slow and fast), ``scripts/hold_buffers``
     - Pass for this case. Run 12: hold passes in func, shift and capture at
       slow, typical and fast (least +0.010 ns in capture at fast, +0.060 ns
       in shift at fast), the exceptions and constrained checks pass, and hold
       buffers take 1.91% of the cell area. The same timing run fails func
       setup at slow (-3.490 ns), which lies outside this case. The early run
       passed on the placed design (run 04).
   * - R2
     - If ``scan_en`` rises at 21 ns after a capture, the G1 to G3 taps are
       still high until 22.5, 25 and 27.5 ns. Their group multiplexers switch
       to a low clock and back, those groups take an extra edge, and the first
       shift of every pattern is corrupt.
     - serious
     - ``scan_en`` changes only while every group clock is low, from 29.0 ns to
       38.0 ns after the rising edge of ``test_clk``. The interface document
       states the window.
     - ``scripts/scan_shift_sim`` (``scan_en`` at both window ends and inside)
     - Partly covered. Run 12, final netlist: all 8 chains shift clean with
       ``scan_en`` changed at 29.0 ns and 37.9 ns, and 3,082 bits are
       corrupted at 21.0 ns, as they must be. No change inside the window was
       simulated, and the simulation has the delay cells' typical delays and
       no wire delay, so it does not cover the slow and fast corners.
   * - R3
     - A link reset alone zeroes the FIFO write pointer while the read pointer
       stays at 2, so the core reads 14 stale words. A datapath reset alone
       re-reads entries and leaves ``img_ready`` high. Either leaves the
       writer's word count off by up to 36 transfers for every later line.
     - serious
     - Either reset clears the whole link path and both pointers, rewinds the
       writer to word 0 of its current line (incomplete), and keeps
       ``img_ready`` low until both sides are out of reset. Every reset lasts
       at least 8 ``img_clk`` cycles and the source resends the line.
     - ``test=reset``
     - bench run passes
   * - R4
     - An engine reads words 0 and 1 of its set, the estimator's burst for that
       set is granted, and the engine reads words 2 and 3, so the line prints
       with a mix of old and new coefficients. A set load after ``bd`` also
       breaks the 12-cycle latency, and a second ``bd`` within a line advances
       base by 8.
     - serious
     - The store port is granted per transaction, so an engine load and an
       estimator burst are each uninterrupted. Engines load and prefetch right
       after their last pixel. A ``bd`` earlier than 30,976 + max offset cycles
       is ignored and sets ``early_bd``.
     - ``test=estimator`` (update racing an engine load), ``test=bd`` (``bd``
       bounce, early ``bd``, ``bd`` to first pixel)
     - bench runs pass
   * - R5
     - A register clocked by ``vid_div`` toggles at 30 MHz instead of 60. A
       separate toggle flop can leave reset in the opposite phase and leave
       0.33 ns of setup, and a datapath reset can cut a ``vid_clk`` pulse
       short.
     - serious
     - ``vid_clk`` leaves a ``core_clk`` flop beside the pads that loads the
       divider's next state. The divider and that flop are reset by ``rst_n``
       only.
     - signoff timing (func at slow and fast), ``test=video``
     - Timing passes, bench fails on the final netlist. Run 12: output setup
       at the video ports +5.240 ns at slow and output hold +0.063 ns at
       fast. ``test=video`` passes on the RTL and the synthesized netlist and
       fails in all four seeds on the final netlist on the launch-time check
       alone. Run 14 replaced that check with the interface's window at
       ``vid_clk`` and analysed the sample of ``vid_clk`` high while ``rst_n``
       was low (``test=reset`` seed 2): a hold delay cell on the reset path
       delays the clear by 0.41 ns, and the interface now bounds it at 15 ns.
       With the new bench all four seeds pass on run 12's final netlist,
       outside the sign-off, which has not run them again.
   * - R6
     - Registration of -1.8 lines plus a bow of -0.5 makes beam 0 address line
       base-3, whose bank is being filled with line base+9. A wrapped or
       diverging estimate does the same at plus or minus 3 lines.
     - serious
     - Engines clamp the sub-scan position to the read window and set a sticky
       range flag. Complete flags carry the line number. The estimator floors
       the denominator, saturates, and reinitializes a set whose covariance
       diagonal goes non-positive.
     - ``test=estimator`` (numeric extremes, range saturation at plus or minus
       2.0 and beyond)
     - bench run passes
   * - R7
     - The estimator SRAM has no reset and MBIST leaves all ones in it. Every
       covariance word then reads -1, the gain takes the wrong sign and the
       estimate diverges.
     - serious
     - After reset and after every MBIST run the estimator writes all 32 sets,
       and no engine starts a line before ``coeff_ready``.
     - ``test=mbist`` (reinit, then printing and an update), ``test=reset``
     - bench runs pass
   * - R8
     - MBIST started over SPI while printing drops the functional writes during
       ``A_BIST_EN``, but the complete flags still set, so the beams print
       march patterns with no underrun flag.
     - serious
     - MBIST starts only while ``dp_hold`` is 1 and ``img_ready`` is low, and
       is refused with a flag otherwise. Memory enables are low for one cycle
       around every ``A_BIST_EN`` change. At the end every complete flag is
       cleared and the estimator reinitializes.
     - ``test=mbist`` (refused while printing, pass on the final netlist)
     - Fail on the final netlist. Run 12: ``test=mbist`` passes on the RTL and
       the synthesized netlist. On the final netlist all four seeds fail on
       the video launch-time check alone. Every MBIST step of those runs
       completed with no other error, but the row's pass on the final netlist
       is not met. Run 14 reran the four seeds on that netlist with the
       corrected bench, outside the sign-off, and they pass. The row stays
       open until the sign-off's gate-level check passes.
   * - R9
     - ``rst_n`` asserted with ``test_mode`` high clears the stagger code, and
       calibration cannot run in test modes, so the stagger falls to a fixed
       code that cannot meet 2.5 plus or minus 0.5 ns at both corners.
     - serious
     - The code registers are not reset while ``test_mode`` is high.
       ``STATUS.cal_done`` is read over SPI before ``test_mode`` rises.
     - ``test=reset`` (``rst_n`` in test mode keeps the code),
       ``scripts/shift_groups``
     - Pass. Run 12: ``test=reset`` passes on the RTL and the synthesized
       netlist, with the code kept through ``rst_n`` in test mode.
       ``shift_groups`` passes on the final layout at all three corners:
       calibration reaches codes 1, 8 and 15 at slow, typical and fast, the
       shift SDC holds the same codes, and the group spacing is 2.373 to
       2.626 ns. Run 26: ``shift_groups`` failed, because calibration on its
       layout reaches codes 2 and 9 at slow and typical while the shift SDC
       held 1 and 8. With the SDC changed to 2, 9 and 15 it passes on run 26's
       database, with spacing 2.363 to 2.822 ns (run 28). Run 29: passes,
       calibration reaches 2, 9 and 15 again and the spacing is 2.368 to
       2.954 ns.
   * - R10
     - With ``test_clk`` as the only shift clock, the scan-in registers (G3)
       and scan-out registers (G0) sit 7.5 ns apart and the port-register check
       fails in shift. The stagger metric was undefined, since 0.6 ns of
       in-group skew alone spreads flop-to-flop spacing over 1.2 ns.
     - serious
     - One generated clock per group multiplexer output (``test_g0`` to
       ``test_g3``). Spacing is measured between mean group arrivals, with a
       budget of 0.125 ns trim, 0.125 ns OCV and 0.25 ns tree mismatch.
     - signoff timing (shift at slow and fast), ``scripts/shift_groups``
     - Pass for this case, in-group skew fails. Run 12: shift timing passes at
       slow, typical and fast (setup at least +5.919 ns, hold at least +0.060
       ns), and the scan ports pass their register skew check (``test_g3``
       0.104 ns, ``test_g0`` 0.293 ns at slow). Group spacing is 2.373 to
       2.626 ns at every corner. The own check clock-targets fails the 0.6 ns
       skew within a group: G3 1.735 ns at slow, 1.381 ns at typical and
       1.171 ns at fast, G0 0.622 ns at slow.
   * - M1
     - A ``facet_index`` edge within a cycle of ``bd`` resolves in either
       order, so one facet is numbered 0 in one revolution and 1 in the next.
     - minor
     - ``facet_index`` arms a flag that is settled at a cutoff 30,720 cycles
       after ``bd``, and the next accepted ``bd`` loads facet 0. The interface
       document states the separation at the pads.
     - ``test=bd`` (index edges at every offset near the cutoff)
     - bench run passes
   * - M2
     - Beam 3 at +2.0 lines reads lines base+5 and base+6, and base+6 is still
       being written.
     - minor
     - A second line with zero interpolation weight is not requested.
     - ``test=mbist`` (offset exactly +2.0 while line 6 is missing)
     - bench run passes
   * - M3
     - 46 pads need 4,320 um plus fillers, not 4.2 mm, so the die is about 4.33
       by 2.0 mm.
     - minor
     - The die width is derived from the pads, corners, supply fillers and the
       platform's IO offset (4,332 um, die 4,340 um).
     - ``scripts/check_floorplan`` (outline, pad order)
     - done (runs/r04)
   * - M4
     - Scan flops are 63.5 um2, so the cells come to about 0.72 mm2 and the
       placed count may exceed 31,000.
     - minor
     - The core is sized from the first synthesis. The planned size is
       corrected if far off, never padded or cut.
     - runs/ first synthesis record
     - done (runs/r01)
   * - M5
     - Hold delay was counted on 18 image inputs where 17 are timed against
       ``img_clk``, the bus edge has 22 outputs, and 512x64 clock-to-DOUT is
       6.48 ns.
     - minor
     - Counts corrected in the specification.
     - none needed
     - done
   * - M6
     - ``rst_n`` released in the middle of an SPI frame makes the slave decode
       the frame's tail as a command, which may start MBIST or a reset.
     - minor
     - A frame is accepted only after ``spi_cs_n`` has been sampled high since
       reset. The earliest frame start (100 ns after ``rst_n`` rises) is
       stated.
     - ``test=spi`` (frames across reset release)
     - bench run passes
   * - M7
     - SRAM address and data hold at slow (0.85 and 1.05 ns) needs delay on
       about 2,000 pins.
     - minor
     - Bit masks tied high and registers placed beside the macros, which leaves
       address, data and enables to repair.
     - ``scripts/hold_buffers``
     - Pass, with a setup cost. Run 12: hold buffers take 1.91% of the cell
       area, and hold passes at every corner, SRAM address and data pins
       included. The hold delay that the repair put at the source of the
       write-data bus shared by three banks is one cause of the func setup
       miss at slow (-3.490 ns).
   * - S1
     - After ``print_start``, printing from the next ``bd`` with base advancing
       would print lines 0 to 5 before they are complete and before the
       estimator has initialized, and base would run past the end of the image
       without stopping.
     - serious
     - Base is held at line 0 until lines 0 to 3+RANGE inside the image are
       complete and ``coeff_ready`` is 1, and printing begins at the next
       accepted ``bd``. Printing ends once base >= ``IMAGE_LINES`` + RANGE, and
       lines outside the image print blank without underrun.
     - ``test=start`` (start, stop, image end)
     - bench run passes
   * - S2
     - A datapath reset that clears the writer but keeps base or the complete
       flags leaves tags of the old image that match lines of the new one, so a
       beam prints old data as complete, or the writer waits for a window that
       base never opens.
     - serious
     - A datapath reset clears base, the writer's line number and every
       complete flag together, and the source restarts the image from line 0.
     - ``test=start`` (datapath reset mid-print), ``test=reset``
     - bench runs pass
   * - S3
     - After a link reset alone the source has no way to know where the writer
       stands. If ``img_ready`` rose at once, a source resuming mid-line would
       fill word 0 with the wrong transfers and shift the line.
     - serious
     - The writer rewinds to word 0 of its current line and ``WRITER_LINE``
       gives that line over SPI. ``img_ready`` stays low until the host sets
       ``CONTROL.link_enable`` again, and the source restarts from
       ``WRITER_LINE``.
     - ``test=start`` (link reset at a line boundary), ``test=reset``
     - bench runs pass
   * - S4
     - With ``vid_clk`` defined at the forwarding flop, its latency stops
       before the 30 mA pad (about 4 ns at slow into 10 pF), so the 7.5 ns
       output budget and the hold check are measured against an edge that the
       receiver never sees.
     - serious
     - ``vid_clk`` is a generated clock on the output port with ``core_clk`` as
       master through the forwarding flop, so its latency includes the pad, and
       hold is checked at the port.
     - signoff timing (func at slow and fast), ``test=video``
     - Timing passes, bench fails on the final netlist. Run 12: with the pad
       in the latency of ``vid_clk``, output setup at the video ports is
       +5.240 ns at slow and output hold +0.063 ns at fast. ``test=video`` as
       for R5.
   * - E1
     - The timer leaves preset and clear arcs out by default, so every path that
       a pad report finds at the video outputs starts at a ``vid_div`` clock
       pin. The report passes on a layout whose outputs are cleared through
       ``rst_dp_n``, and on one that moves the reset pins without the clear
       gates.
     - serious
     - ``make clear-paths`` enables the preset and clear arcs, first shows
       that it finds the clear path from ``dp_reset`` through the datapath
       synchronizer to an asynchronous pin, and then lists the paths from
       ``dp_reset`` and ``dp_hold`` to the 20 video pads, which must be none.
       It also times the clear term to the 20 D pins, setup at slow and hold at
       fast.
     - clear-path report, seen failing on release 1.0.1
     - ``make clear-paths-fail``: the report fails at both corners on a copy
       whose first ``vid_lv`` register is off the clear term. Its search for
       clear paths to the pads was seen failing in its ECO form on release
       1.0.1's layout (run 38: the clear path to all 20 outputs, 14.084 ns at
       slow). On run 42's final database it finds no clear path to the pads,
       with the clear term at +4.002 ns of setup at slow and +0.172 ns of
       hold at fast.
   * - E2
     - In zero-delay RTL the engines clear at the write edge, so the video
       registers load 0 at the next rising ``vid_div`` edge with or without the
       clear term. A bench run passes on RTL that only moves the reset pins,
       and a mutant that ties the clear term to 0 survives.
     - serious
     - The bench run ``test=dp_clear`` writes ``dp_reset`` and ``dp_hold`` at
       both phases of ``vid_div`` in mid-line, holds the datapath
       synchronizer's output high across the next rising ``vid_clk`` edge, and
       requires every output change to follow a rising ``vid_clk`` edge and the
       outputs to be 0 from the first one after the write.
     - wrapper bench ``tb/dp_clear_tb.sv`` (``make clear-bench``, own check
       ``clear-bench-netlist``)
     - ``make clear-bench``: the run passes on the RTL, fails in all four
       phases with the clear removed and with the clear tied to 0, and fails in
       the main bench without the wrapper. The own check
       ``clear-bench-netlist`` passes in all four phases on run 42's final
       netlist. Holding the synchronizer's
       output reaches inside the design, which the sign-off's bench may not,
       so the sign-off does not run it, and its mutant that ties the clear term
       to 0 survives there (README, known weaknesses).
   * - F1
     - An MBIST aborted by clearing ``dp_hold`` leaves background words in
       estimator set 0: ``rst_dp_n`` is released two cycles after ``dp_hold``
       falls, while ``A_BIST_EN`` stays high for the abort and three drain
       cycles, so the first initialization writes are lost.
     - serious
     - A register of ``mbist`` holds the datapath reset request for the whole
       run, until the run has left the BIST ports.
     - ``test=mbist_abort`` (aborts after 520, 5,000 and 10,200 cycles, reads
       sets 0, 1, 7, 9, 16, 24 and 31, prints facet 0)
     - Fails before the mend (11 errors, set 0 word 0 reads ``ffffffff``,
       ``00000000`` and ``55555555``), passes after it (``make
       mend-bench-fail``, ``make mend-bench``).
   * - F2
     - ``scan_en`` high with ``test_mode`` low corrupts the registers behind
       clock gates and, in the netlist, shifts every scan flop.
     - serious
     - One AND of ``scan_en`` and ``test_mode`` (``u_core/u_scan_enable``)
       drives every SCE; scan insertion, the stitching check and the floorplan
       check follow its output.
     - ``test=scan_enable`` (every wide register read back and one image
       printed with ``scan_en`` held high and toggling), on RTL and, in the
       sign-off's gatesim, on the final netlist; ``make floorplan-check-fail``
     - Fails before the mend (30 errors, ``IMAGE_LINES`` reads 0 for
       0x2407), passes after it, and passes in the sign-off's gatesim on the
       synthesized and the final netlist of run 42.
   * - F3
     - A link reset lets the line writer sample the FIFO's empty flag and head
       word while ``rst_fifo_rd_n`` clears them, on an untimed path, so
       ``WRITER_LINE`` can advance while the bank does not.
     - serious
     - The writer pops nothing and loads no data while the link reset request
       is 1. At the datapath reset, every register outside ``rst_dp_n`` takes
       datapath outputs through a synchronous mask.
     - ``test=link_clear`` in the wrapper ``tb/link_clear_tb.sv``, which
       makes the writer's FIFO inputs random in every cycle of the request
       (``make link-clear-bench``)
     - Fails before the mend (13 errors, ``WRITER_LINE`` reads 4 for 3),
       passes after it (``make link-clear-bench-fail``). The wrapper runs on
       RTL alone and gives every flop of the writer the same random value.
