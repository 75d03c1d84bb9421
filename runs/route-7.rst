route-7: leaf clock gates for the free-branch registers that hold in idle (branch leaf-gates)
==========================================================================================

Route-5's idle figure of 16.6% had 285 free-branch registers among its causes: they hold in both idle cases behind
load enables that stay low, yet their clock pins and the leaf nets that serve only them drew about 1.5 mW (design
review C4). Commit 2ce9595 gives them clock gates of their own in the RTL, eleven ``sdlclkp_4`` cells whose enables
are the registers' load conditions, listed in the specification's Clocks section on that branch. The tree stage in
3496d19 places each gate at the middle of its registers, builds a tree below it as a region of the free branch, and splits free-branch regions wider
than 2.5 mm of half-perimeter, because the 200 registers left on the free branch span the die from the west pins to
the north macro row.

The block was built from a clone of 3496d19 with an empty build folder by ``make signoff SIGNOFF_FLAGS=--record`` at
8 threads. The bench's new ``test=counters`` stopped the idle power check's Verilator build with an internal error,
so ``make idle-power`` was run again on the same final block after fd074a4 moved the test's stream monitor into an
always block. Stage times: global placement 248 s, clock tree 198 s, global route 963 s, detailed route 643 s, ECO
clock round 808 s, hold round 764 s, drc 1,088 s.

Tree stage (4_cts log, placement estimates at ss)::

    clk_free regions: 100, 50 and 50 sinks; eleven leaf gates with 8 to 122 registers each
    leaf gate regions end at 4.00 to 4.68 ns, the other branches' latest region at 5.07 ns
    clock_trim target at ss: 5.059 ns (route-5: 4.916), 605 trim cells (route-5: 423)

Every gate's clock pin came out on the north free region's tap net, since no net of the tree below it let the gated
registers end in time. That net then joined eleven gate pins over about 700 um to the tree root, and after
detailed routing the ECO clock round twinned the tap and split the nets below it into eight twins and three
repeaters. Three sinks on one of those nets ended 0.35 to 0.69 ns after the latest sink of the ECO round's window
on placement estimates, and on sign-off's parasitics ``u_tracking_loop.status_clear_delayed[2]`` ends at 6.365 ns at
ss.

Sign-off (build/signoff/kclock_resampler/report.json)::

    FAIL  clocks       slew/func/tt_025C_1v80: 179.96 ps (at most 150), u_history.fill_count[0]$_DFFE_PN0P_/CLK; 15 of 3809 pins over
    FAIL  electrical   slew/func/ss_100C_1v60: 42 pins over; worst place16415/A 1.069 ns (at most 0.5)
    SIGNOFF FAIL kclock_resampler (not signed off): 27 passed; failed: clocks, electrical

The electrical misses are four nets around x = 1,270 to 1,380 um: two data nets that cross the south macro row
(a buf_8 at (1268, 213) driving four loads 435 um north, and a buf_16 driving 22 loads), an ECO twin that drives
five SRAM clock pins, and one trim cell. The ECO stage repairs clock nets only.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5 (release 1.0)
     - route-7
   * - Idle power, worse case
     - 16.6% (11.186 of 67.202 mW)
     - 14.0% (9.338 of 66.814 mW, drained)
   * - Edge decoder / tracking loop in idle (mW)
     - 0.754 / 0.408
     - 0.088 / 0.059
   * - Free branch in idle: tree builder buffers / leaf trims / register clock pins (mW)
     - 1.719 / 0.714 / 1.877
     - 0.673 / 0.333 / 0.822
   * - Setup, func, ss (ns)
     - +0.184
     - +0.772
   * - Hold, func ff / shift ff (ns)
     - +0.044 / +0.032
     - +0.027 / +0.027
   * - clk_core insertion / skew at ss (ns), make clock-check
     - 5.464 / 0.573
     - 6.365 / 1.634
   * - clk_core insertion / skew at ff (ns)
     - 1.979 / 0.197
     - 2.269 / 0.554
   * - Crossing skew at ss, half / qtr (ns)
     - 0.328 / 0.342
     - 1.253 / 0.450
   * - Power at full load, tt (sign-off)
     - 128.8 mW
     - 128.2 mW
   * - IR drop, worse rail
     - 7.12 mV (0.40%)
     - 7.03 mV (0.39%)
   * - Utilization (own check)
     - 45.20%
     - 45.24%

The gates take idle under the 15% limit: the two units' registers fall from 1.162 to 0.147 mW and the free branch's
tree from 2.433 to 1.006 mW. The sign-off check's slack passes, but the late tracking-loop registers break the own
clock check's skew and crossing figures, and the views check fails its clk_half reference pin in the block SDC
(``u_axi_regs.bvalid_q``, 39.1 ps from the mean at ss, 11.8 ps at ff). The cause of that miss was not looked into
on this run.

Four-state, scan shift (8 chains of 476 and 477 flops) and the utilization check passed. The bench, coverage and
mutant checks passed inside sign-off (lines and branches 100%). Not run: views-fault, the release run. The clock
tree stage now puts the gates' clock pins in groups within 400 um, each behind a clkbuf_16 of its own fed from the
nearest free tap (bae530e); that build is route-8. Picture: runs/images/route-7-clock.png (clock nets by branch),
from 6_final by ``make image REPORT_STAGE=6_final``.
