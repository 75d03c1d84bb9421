route-4: ECO stage on the routed block, from a clean checkout
============================================================

The block was built from a clone of the repository with an empty build folder, at 8 threads, with ``make signoff``.
The clone started at 040c792, whose flow stages up to the post-route antenna stage equal route-3's, and ran through
synthesis, placement, the clock tree and routing there. Before the ECO stage started, a clock round on route-3's
block showed that its root delay cells raised clk_core's skew (below), so that run was stopped, the fix was
committed as 5b5c625 and the clone was fast-forwarded to it. ``make signoff`` then went on from the content stamps:
every stage up to ``5_3_antenna`` was up to date, and the ECO stage, the final database, GDS, four-state, scan shift,
sign-off, the clock check, the idle-power check, utilization and the views ran. ``signoff run --record`` needs a run
of its own, since a release run compares with the record, so sign-off ran once with ``--record`` (runs/signoff.csv,
ab21021) and then with ``--release``. The RTL is route-3's: a write-path change tried in 273e63e was taken out in
190be46 before this run (below).

Stage times seen: ECO extraction 13 s, clock round 944 s, each of the six surveys 14 to 22 s, hold round 770 s.
Sign-off took about 20 minutes, most of it drc (1,130 s).

ECO stage
---------

The stage is described in the specification's section ECO on the routed block. Its figures in this run, from the
stage logs and the survey reports::

    clock round     9 nets split (8 twins, one repeater on the clk_half trunk), 0 drivers sized up
                    6 delay cells where twins left sinks below their clock's earliest sink
                    root offset 0.397 ns (scan_mode held) against 0.803 ns (free): 2 cells ahead of both branches
                    DRT-1231 on u_tracking_loop.counters[82]/RESET_B; its net's wires destroyed, second route clean
                    pins over the slew limit 20 -> 0; register clock pins over 0.21 ns at ss 36 -> 3
    hold round      20 delay cells, 0 endpoints left uncovered; antennas 2 -> 1 -> 0 in two repair loops
    surveys after   func ss setup +0.266, hold ss +0.362, tt +0.111, ff +0.044 ns
                    shift hold ss +0.226, tt +0.108, ff +0.042 ns

Setup at ss fell from +0.618 to +0.266 ns in the clock round, where the free and gated branches took the root
delay. The clock round was tried four times on route-3's block before this run (each to the router, about 20 minutes at
6 threads), each judged by ``make clock-check`` on the flow's own extraction at ss::

    clock round on route-3's block                   clk_core skew   crossings (half, qtr)
    no arrival restore                                 0.846           0.850, 0.297 (flow's old reading)
    each driver's whole gain put back                  0.610           0.353, 0.297 (flow's old reading)
    sinks lifted to their clock's earliest sink        0.575           0.569, 0.702
    and 3 root cells ahead of each gate                0.639           0.544, 0.559
    and 2 root cells in one chain (this run, 8 thr.)   0.579           0.321, 0.334

The first two lines were read with the clock check's old constraints (below), which put the crossings 0.4 ns
closer than sign-off sees them.

The clock check's reading
-------------------------

The clock check read the flow's constraints, which free ``scan_mode`` and ``scan_en`` so that repair sees the scan
paths. With ``scan_mode`` free, OpenSTA times clk_core through the root mux at 0.803 ns at ss, against 0.397 ns with
the functional case analysis that sign-off applies, while the divided clocks keep their latency. On route-3's block
the functional reading gives clk_core insertion 4.955 ns instead of 5.361, the same skew of 0.533 ns, and crossings of
0.937 and 0.709 ns instead of 0.532 and 0.303. The check now reads the functional SDC after the parasitics, as
sign-off does (040c792). The clock tree stage still balances with ``scan_mode`` free, which is why the ECO stage puts
the root delay back.

Write-path parity split (273e63e, taken out)
--------------------------------------------

The idle breakdown of route-3 put about 4.5 mW of idle power on the repair buffers of the write data nets. 273e63e
gave the input stage an even and an odd copy of the samples, each loaded only by words of its parity, and a probe
bound to the macros that fails a run in which a bank's write data changes with a word of the other parity (seen to
fail on a copy that loads both on every word). ``signoff run --only lock,design,bench,coverage,mutants`` passed on it
(30 of 30 and 20 of 20 mutants, 100% coverage). A clone of it was built to GDS with ``make gds``, sign-off's tt SPEF
came from ``signoff run --only slack``, and ``make idle-power`` ran on it::

    figure                                   273e63e           route-3
    idle / drained idle / full load (mW)     11.256 / 11.261 / 67.825    11.061 / 11.059 / 67.004
    idle share                               16.6%             16.5%
    u_history with its buffers, idle (mW)    1.998             4.680
    u_input_stage with its buffers, idle     3.586             1.035
    clk_core skew at ss                      0.635 ns          0.533 ns
    setup at ss                              +0.335 ns         +0.618 ns

The write data nets lost 2.68 mW as intended, but the placer moved the copies east along the macro rows (median x
712 to 979 um, against 43 to 62 um for route-3's input registers), so the full-rate port nets became the long ones.
Holding the copies at the west pins needs a placement region, which was not tried. The change was taken out, and
this run uses route-3's RTL.

Sign-off
--------

Lines from build/signoff/kclock_resampler/report.json of the ``--record`` run::

    PASS  lock, design, size, structure, equiv, bench, crossings, grid, macros, parasitics, corners, coverage,
          gatesim, power, constrained, exceptions, sdc, placement, mutants, rtl, routing, ir, lvs, drc, goals
    FAIL  antenna, electrical, slack: nothing fails under their pending rows (rows removed in ab21021)
    OPEN  clocks      slew/tt 184.74 ps (at most 150), u_input_stage.ch0_samples[20]/CLK; 3 of 3809 pins
    SIGNOFF FAIL kclock_resampler (not signed off): 25 passed; failed: antenna, slack, electrical; open: clocks

With the pending rows renewed, the only item left open is clocks. The three pins sit on two leaf nets that also
reach SRAM clock pins round the macro halo (clock_trim_024595 and a twin's net); the clock round splits a net once,
and these two are still slow after it.

The ``--release`` run, on ab21021 with the renewed pending rows, into a folder of its own::

    PASS  29 checks, record among them (16 of 16 figures within 2% of runs/signoff.csv)
    PASS  mutants      by the design's own bench: survivors 13 and 95 (the idle gate's busy terms), 29 of 30, 19 of 20
    FAIL  clocks       slew/tt 184.74 ps (at most 150), u_input_stage.ch0_samples[20]/CLK; 3 of 3809 pins
    SIGNOFF FAIL kclock_resampler (not signed off): 29 passed; failed: clocks

So release 1.0 was not made, and no tag was set.

Own checks::

    four_state: PASS, 3313 checks with no X or Z
    scan_shift: PASS, 8 chains of 477 476 476 476 476 476 476 476 flops shift their pattern
    FAIL ss_100C_1v60 clk_core insertion delay over 3575 pins 5.465 ns, at most 3.500
    PASS ss_100C_1v60 clk_core skew 0.581 ns, at most 0.600
    FAIL ss_100C_1v60 clk_half insertion delay over 136 pins 5.125 ns, at most 3.500
    FAIL ss_100C_1v60 clk_qtr insertion delay over 130 pins 5.209 ns, at most 3.500
    PASS ss_100C_1v60 clk_core and clk_half crossing skew over 23785 paths 0.321 ns, at most 0.700
    PASS ss_100C_1v60 clk_core and clk_qtr crossing skew over 4423 paths 0.334 ns, at most 0.700
    PASS ff_n40C_1v95 insertion 1.980, 1.845 and 1.874 ns; skew 0.208, 0.025 and 0.080 ns; crossings 0.119 and 0.108 ns
    FAIL idle_power: idle 11.161 mW is 16.6% of full load 67.178 mW, at most 15% (drained idle 11.159 mW)
    PASS utilization: 45.20% (91474 cells and taps 490398 um2, macros 1525700 um2, core 4460505 um2)
    views-check: every check passed

The worst crossings at ss are u_tracking_loop.period[7] to u_axi_regs.nominal_period_q[5] (clk_core to clk_half)
and u_core_reset_sync.stages[1] to u_packer.m_axis_tdata[15] (clk_core to clk_qtr).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
     - route-4
   * - Setup, func, ss (ns)
     - +0.618
     - +0.266
   * - Hold, func ff / shift ss / shift tt / shift ff (ns)
     - -0.015 / -0.013 / -0.061 / -0.042
     - +0.044 / +0.226 / +0.108 / +0.042
   * - Pins over the slew limit at ss
     - 20
     - 0
   * - Clock pins over 150 ps at tt (worst)
     - 18 (312 ps)
     - 3 (184.7 ps)
   * - Antenna nets
     - 47
     - 0
   * - Insertion at ss, clk_core / clk_half / clk_qtr (ns), functional reading
     - 4.955 / 5.514 / 5.228
     - 5.465 / 5.125 / 5.209
   * - clk_core skew at ss (ns)
     - 0.533
     - 0.581
   * - Crossing skew at ss, half / qtr (ns), functional reading
     - 0.937 / 0.709
     - 0.321 / 0.334
   * - Utilization (own check)
     - 45.18%
     - 45.20%
   * - Idle power
     - 16.5%
     - 16.6%
   * - Power on the workload (mW)
     - 128.6
     - 128.8
   * - IR drop
     - 7.1 mV
     - 7.1 mV (0.40%)

Route-3's insertion and crossing figures in this table are from the clock check's functional reading on route-3's
block with the flow's extraction (its record gives the old reading).

Not run or open
---------------

- clocks: 3 register clock pins at up to 184.7 ps at tt. A second pass of the clock round on this run's 5_4_eco
  database, run by hand in a scratch folder with the root delay left out and the names of the first pass kept free
  (a42d952's script stopped on a twin net name that the first pass had taken; fixed afterwards), split two more nets
  (a twin of ``eco_clock_twin_1`` and one of ``clock_trim_024598``) in 544 s. Its survey at tt read the worst
  register clock pin at 0.169 ns, still over 150 ps, with 1 pin over 0.21 ns at ss, and setup at ss fell to
  +0.105 ns; clk_core skew and the crossings were unchanged. Sign-off did not run on it.
- Insertion at ss stays 1.6 to 2.0 ns over, now also carrying the 0.4 ns root delay; the specification's Clock tree
  section gives the stage budget.
- Idle power is 1.6 points over. The parity split with a placement region for the input stage, clock gates near the
  leaves for free-branch registers that hold in idle, and a lighter free-branch tree remain untried.
- The clock tree stage balances clk_core with ``scan_mode`` free; the root delay of the ECO stage stands in for a
  tree stage that reads the functional case analysis.

Pictures: runs/images/route-4.png (routed layout), route-4-placement.png (cells by top-level instance) and
route-4-clock.png (clock nets by branch), from 6_final of this run by ``make image REPORT_STAGE=6_final``.
