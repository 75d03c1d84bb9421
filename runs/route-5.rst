route-5: clock slew closed in the ECO stage, from a clean checkout
=================================================================

The block was built from a clone of the repository with an empty build folder, at 8 threads. The clone started at
004fa86 and ran ``make route`` there, through synthesis, placement, the clock tree, routing and the post-route antenna
stage. It was then fast-forwarded to 158dbb8, which changes only the ECO stage's clock round (``flow/eco.tcl``, the
``ECO_CLOCK_SPAN`` setting in ``flow/backend.mk``) and the specification, and ``make signoff SIGNOFF_FLAGS=--record``
went on from the content stamps: every stage up to ``5_3_antenna`` was up to date, and the ECO stage, the final
database, GDS, four-state, scan shift, sign-off, the clock check, the idle-power check, utilization and the views ran.
The record and the renewed pending rows were committed as d6eca68, and ``signoff run --release`` ran on d6eca68 in
the same clone, into a folder of its own. The RTL is route-3's (c718fbc).

Stage times seen: global placement 288 s, global route 1,036 s, detailed route 642 s, antenna 150 s, ECO clock round
673 s, each survey 13 to 21 s, hold round 502 s, sign-off about 25 minutes (drc 1,387 s).

Clock round
-----------

route-4 left 3 register clock pins at up to 184.7 ps at tt. They sat on two leaf nets, both from one CTS cluster
that had joined three registers in the west strip (``u_input_stage.ch0_samples[19]`` and ``[20]``,
``u_edge_decoder.u_sweep_sync.stages[1]``) with the clock pins of two SRAMs round the macro halo, over 950 um of
half-perimeter. The old twin took one geometric half of the loads and left both halves slow. The 253 leaf nets that
drive register clock pins from a clkbuf_16 on route-4's block spread over at most 311 um and stayed under 0.131 ns at
tt, so the clock round now puts a slow net's SRAM clock pins on a twin of their own and cuts its register pins into
groups within 400 um of the driver, with a repeater halfway to a group that lies beyond it (specification, ECO on the
routed block). Tree nets without register pins are cut in two as before.

From the stage log::

    eco_clock_twin_1, a twin of clock_trim_024598, takes 2 register loads of clock_trim_024595
    eco_clock_twin_2, a twin of clock_trim_024598, takes 2 macro loads of clock_trim_024595
    eco_clock_repeater_3, repeats clock_trim_024595 halfway to 2 loads that span 915 um with the driver
    clock slew: 0 drivers sized up, 11 nets split
    clock arrivals: 7 delay cells added
    clk_core branches: 2 delay cells ahead of the free and gated branches' gates for 0.406 ns
    register clock pins: worst slew 0.205 ns, 0 of 3809 over 0.210 ns        (route-4: 0.298 ns, 3 over)

The same round had run before on route-4's ``5_3_antenna`` in a scratch folder at 8 threads and made the same cells.
The router stopped once on ``u_tracking_loop.counters[82]/RESET_B`` without an access point (DRT-1231), as in
route-4, and routed clean after that net's wires were destroyed. The hold round added 17 delay cells and left no
endpoint uncovered.

Setup at ss fell from +0.264 ns after route-4's clock round to +0.184 ns. The worst path now starts at
``u_edge_decoder.u_sweep_sync.stages[1]``, whose clock comes through the new repeater, and ends at the clk_qtr
gate's enable.

Sign-off
--------

The ``--record`` run on 158dbb8 (build/signoff/kclock_resampler/report.json)::

    PASS  28 checks
    FAIL  clocks       pending/*: nothing fails under the pending row kclock_resampler:clocks: remove the row
          slew/func/tt_025C_1v80 130.7 ps (at most 150), u_edge_decoder.quiet_count[6]/CLK; 0 of 3809 pins over
    SIGNOFF FAIL kclock_resampler (not signed off): 28 passed; failed: clocks

The clocks row was removed in d6eca68, with the clock check and idle power rows renewed to this run's figures. The
``--release`` run on d6eca68 (runs/release-1.0.rst)::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS kclock_resampler: 30 passed; not applicable: frozen, rebuilt, levels, faults

d6eca68 is tagged ``v1.0``.

Own checks::

    four_state: PASS, 3313 checks with no X or Z
    scan_shift: 8 chains of 477 476 476 476 476 476 476 476 flops shift their pattern
    FAIL ss_100C_1v60 clk_core insertion delay over 3575 pins 5.464 ns, at most 3.500
    PASS ss_100C_1v60 clk_core skew 0.573 ns, at most 0.600
    FAIL ss_100C_1v60 clk_half insertion delay over 136 pins 5.124 ns, at most 3.500
    FAIL ss_100C_1v60 clk_qtr insertion delay over 130 pins 5.210 ns, at most 3.500
    PASS ss_100C_1v60 clk_core and clk_half crossing skew over 23785 paths 0.328 ns, at most 0.700
    PASS ss_100C_1v60 clk_core and clk_qtr crossing skew over 4423 paths 0.342 ns, at most 0.700
    PASS ff_n40C_1v95 insertion 1.979, 1.845 and 1.874 ns; skew 0.197, 0.025 and 0.080 ns; crossings 0.122 and 0.110 ns
    FAIL idle_power: idle 11.186 mW is 16.6% of full load 67.202 mW, at most 15% (drained idle 11.183 mW)
    PASS utilization: 45.20% (91443 cells and taps 490338 um2, macros 1525700 um2, core 4460505 um2)
    views-check: every check passed
    views-fault: the damaged abstract, both bad models, the stale SDC and the tight reference limit were caught

The worst crossings at ss are ``u_axi_regs.enable_q`` to ``u_edge_decoder.interval_count[9]`` (clk_core and
clk_half) and ``u_core_reset_sync.stages[1]`` to ``u_packer.m_axis_tdata[15]`` (clk_core and clk_qtr).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4
     - route-5
   * - Setup, func, ss (ns)
     - +0.266
     - +0.184
   * - Hold, func ff / shift ss / shift tt / shift ff (ns)
     - +0.044 / +0.226 / +0.108 / +0.042
     - +0.044 / +0.176 / +0.078 / +0.032
   * - Register clock pins over 150 ps at tt (worst)
     - 3 (184.7 ps)
     - 0 (130.7 ps)
   * - Pins over the slew limit, antenna nets
     - 0, 0
     - 0, 0
   * - Insertion at ss, clk_core / clk_half / clk_qtr (ns)
     - 5.465 / 5.125 / 5.209
     - 5.464 / 5.124 / 5.210
   * - clk_core skew at ss (ns)
     - 0.581
     - 0.573
   * - Crossing skew at ss, half / qtr (ns)
     - 0.321 / 0.334
     - 0.328 / 0.342
   * - Idle power
     - 16.6% (11.161 of 67.178 mW)
     - 16.6% (11.186 of 67.202 mW)
   * - Utilization (own check)
     - 45.20%
     - 45.20%
   * - Power on the workload, IR drop
     - 128.8 mW, 7.1 mV
     - 128.8 mW, 7.1 mV (0.40%)

Write-path parity split with the copies in a west band
------------------------------------------------------

In parallel, the parity split of 273e63e was built again with its sample copies moved, after global placement, into
a band 120 um wide along the west edge, next to the pins (branch ``idle-parity``, not merged). An inclusive placement
region for the copies had made the global placer diverge at its first iteration (GPL-0304). The build ran at 6
threads to GDS with this run's ECO stage, sign-off's parasitics came from ``signoff run --only slack`` (which
passed), and ``make idle-power`` ran on it::

    figure                                     route-5          copies in the west band
    idle / drained idle / full load (mW)       11.186 / 11.183 / 67.202    14.534 / 14.538 / 70.606
    idle share                                 16.6%            20.6%
    wire* repair buffers: cells, idle (mW)     1,298, 1.506     2,279, 4.727
    u_input_stage, idle (mW)                   0.876            1.397

With the copies at the pins, each bit needs two long repeater chains to the banks, one from each copy, and the
thousand extra wire repeaters cost more than the halved toggle rate saves. Together with 273e63e's free placement
(16.6%), the parity split has now been tried two ways and helps in neither, so it stays out.

Not run or open
---------------

- Insertion at ss stays 1.6 to 2.0 ns over the 3.5 ns limit after three tree structures, and still carries the
  0.4 ns root delay that the ECO stage adds because the tree stage balances with ``scan_mode`` free.
- Idle power is 1.6 points over. Clock gates near the leaves for free-branch registers that hold in idle, and a
  lighter free-branch tree, remain untried.
- The setup margin at ss is 0.184 ns. The repeater ahead of ``u_edge_decoder.u_sweep_sync.stages[1]`` makes it
  the launch of the worst path.

Pictures: runs/images/route-5.png (routed layout), route-5-placement.png (cells by top-level instance) and
route-5-clock.png (clock nets by branch), from 6_final of this run by ``make image REPORT_STAGE=6_final``.
