route-6: clock tree balanced with the functional case analysis (branch tree-func, not merged)
============================================================================================

The clock tree stage read the constraints with ``scan_mode`` free, so that repair sees the scan paths, and OpenSTA
then times clk_core through the root mux 0.405 ns later at ss than sign-off does (design review C10). The tree
therefore balanced the divided branches to a late clk_core, and the ECO stage put two clkbuf_2 cells ahead of both
clk_core branches to make up for it. Commit 2a208db (branch ``tree-func``, on top of release 1.0) holds
``scan_mode`` low while the tree stage balances the regions and trims the leaves, and while the global-route stage
trims them again, lets repair read the scan paths as before, gives the stage clock reports the same case analysis,
and takes the root delay out of the ECO stage.

The block was built from a clone with an empty build folder by ``make signoff`` at 8 threads. Stage times: global
placement 282 s, global route 1,275 s, detailed route 759 s, ECO clock round 663 s, hold round 247 s, drc 1,136 s.

Clock reports at ss (the stage's own reports, functional reading in route-6)::

    4_cts,  placement       clk_core 4.646 to 5.209 ns (skew 0.563), clk_half 4.804 to 4.886, clk_qtr 4.688 to 4.799
    5_1_grt, global routes  clk_core 4.789 to 5.203 ns (skew 0.414), clk_half 5.037 to 5.139, clk_qtr 4.920 to 5.036

Sign-off (build/signoff/kclock_resampler/report.json)::

    PASS  28 checks, clocks among them (128.85 ps worst register clock pin at tt)
    FAIL  electrical   slew/func/ss_100C_1v60: 11 pins over; worst place22848/A 1.278 ns (at most 0.5)
    FAIL  record       setup_slack_ns 0.58002, recorded as 0.18369 (within 0.25)
    SIGNOFF FAIL kclock_resampler (not signed off): 28 passed; failed: electrical, record

The electrical miss is one data net, ``net22848``: a buf_12 repair buffer south of the northern macro row drives ten
loads about 430 um north of it, and the routed net goes round the macros. The ECO stage repairs clock nets only, so
it stayed. The record miss is the setup gain itself.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5 (release 1.0)
     - route-6
   * - Setup, func, ss (ns)
     - +0.184
     - +0.580
   * - Hold, func ff / shift ff (ns)
     - +0.044 / +0.032
     - +0.054 / +0.054
   * - Insertion at ss, clk_core / clk_half / clk_qtr (ns)
     - 5.464 / 5.124 / 5.210
     - 4.792 / 4.738 / 4.567
   * - Insertion at ff (ns)
     - 1.979 / 1.845 / 1.874
     - 1.738 / 1.699 / 1.649
   * - clk_core skew at ss / ff (ns)
     - 0.573 / 0.197
     - 0.647 / 0.237 (ss misses 0.6)
   * - Crossing skew at ss, half / qtr (ns)
     - 0.328 / 0.342
     - 0.560 / 0.300
   * - Data pins over the slew limit at ss
     - 0
     - 11 (one net)
   * - Idle power
     - 16.6% (11.186 of 67.202 mW)
     - 16.7% (11.076 of 66.256 mW)
   * - Utilization (own check)
     - 45.20%
     - 45.11%

The functional reading takes 0.67 ns off clk_core's insertion and gives 0.4 ns of setup back, as expected, but
clk_core's skew at ss rose over the limit and the worst clk_half crossing moved to 0.560 ns
(``u_tracking_loop.counters[75]`` to ``u_axi_regs.rdata_q[11]``). The change is therefore kept on its branch. Before
it can be merged, the ECO stage needs a slew repair for data nets on the routed block, and the skew at ss needs a
look at the leaf trim window on global routes, whose 0.414 ns of skew grew by 0.23 ns through detailed routing and
the ECO stage.

Four-state, scan shift, utilization and views-check passed. Not run: views-fault, the release run. Picture: runs/images/route-6-clock.png (clock nets by branch), from 6_final by
``make image REPORT_STAGE=6_final``.
