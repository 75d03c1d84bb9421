route-9: leaf gates with a full final global route and data-net repair in the ECO stage (branch leaf-gates)
============================================================================================================

Route-8 stopped on congestion in the incremental global route after the antenna round, and route-7 failed sign-off
on data-net slew and clock slew. This record covers a development build on route-8's tree database (dev-9) and the
clean-clone build route-9. Both are on branch leaf-gates; nothing here is merged into main.

dev-9: global route and ECO changes on route-8's tree
-----------------------------------------------------

Scratch work in route-7's clone folder, at 8 threads, from route-8's ``4_2_shift_hold`` database (the stages up to
it were stamped as up to date without running, so the folder is not a clean build).

- A full ``global_route`` of route-8's final ``5_1_grt`` placement, with the stage's layer adjustments, had no
  overflow (17.15% usage): the congestion of route-8 came from the incremental route, not from the placement.
- b9e17ba and d85a730: the stage ends the incremental route with ``-allow_congestion``, routes the final placement
  once in full, and repairs antennas once more on that route. In dev-9 the incremental route again ended in
  congestion (GRT-0115, now a warning), the full route had no overflow (17.14%), 322 antenna violations on the new
  routes took 767 diodes over five iterations, and none was left. Detailed route: 0 violations, 45 antenna nets,
  4 after the antenna stage.
- c892994: a second clock round. After the first round 24 register clock pins were over 0.21 ns at ss (worst
  0.259 ns); after the second none (worst 0.200 ns). Five SRAM clock pins on one twin stayed at 0.69 to 0.83 ns.
- The same commit put ``repair_design`` on the extracted block ahead of the hold repair. It repaired 27 nets from
  estimates that saw no wire on its new nets; after routing one of its buffers (wire29149) was at 2.22 ns, and 52
  pins were over the limit against 95 before. It was replaced (c0ca989) by a repair of each net over its slew,
  capacitance or fanout limit by sizing or one buf_8 (specification, ECO on the routed block). Rerun on dev-9's
  second-round database, that repair sized 10 drivers and added 10 buffers on 18 nets; after routing no data net
  was over a limit, and only the SRAM clock net (29 pins with its diodes) was left.

route-9: clean clone
--------------------

The block was built in a clone of the repository with an empty build folder, at 8 threads. ``make cts`` ran on
0a23d8e; ``make signoff SIGNOFF_FLAGS=--record`` on the same commit then routed the block and ran the ECO stage with
``repair_design``, and was stopped during sign-off once the electrical check had failed (52 slew pins, worst
place14379/A 2.217 ns at ss; 3 capacitance pins, worst wire29149/X 120.8 fF). The clone was then moved to c0ca989,
which changes only the ECO stage and the specification, and ``make signoff SIGNOFF_FLAGS=--record`` went on from the
content stamps: every stage up to ``5_3_antenna`` was up to date.

Tree stage and global route (stage logs)::

    leaf gate u_edge_decoder.u_gate_sweep.u_cell: 122 sinks, placed at (1030, 1700) um
    leaf gate u_tracking_loop.u_gate_clamp_count.u_cell: 16 sinks, placed at (1384, 1694) um
    global route: incremental route after the antenna round GRT-0115; full route 0 overflow, 17.14% usage
    antenna violations after 5_1_grt: 0
    5_1_grt at ss, global routes: clk_core 3575 sinks 5.392 to 5.785 ns, skew 0.393 ns

ECO stage::

    5_4_1_eco_clock_after: setup +0.654 ns, register clock pins worst 0.228 ns, 9 of 3809 over 0.210 ns
    5_4_2_eco_clock_after: setup +0.654 ns, register clock pins worst 0.201 ns, 0 of 3809 over 0.210 ns
    data slew: 18 nets, 10 buffers, 10 drivers sized up
    hold: 8 delay cells added, 0 endpoints not covered
    5_4_eco_after: setup +0.646 ns, hold +0.329 ns at ss, 17 pins over the slew limit, capacitance 0, fanout 0

Sign-off (build/signoff/kclock_resampler/report.json)::

    FAIL  electrical   17 of 19 items passed
          slew/func/ss_100C_1v60: 17 pins over; worst eco_clock_repeater_14/A 0.5369 ns (at most 0.5)
    PASS  clocks       16 of 16 items passed (slew at tt 128.31 ps, u_history.data_fraction[7]; 0 of 3809 over)
    setup +0.646 ns at ss; hold func +0.057 ns at ff, shift +0.037 ns at ff; IR 7.04 mV; power 128.3 mW
    SIGNOFF FAIL kclock_resampler (not signed off): 28 passed; failed: electrical

The 17 pins are two nets. Six lie on one clock net, a twin from the second round that drives the repeaters of
five SRAM clock pins spread from 220 to 490 um around it (0.53 to 0.54 ns). Eleven lie on a data net with ten
diodes (place16752/A, 0.51 ns) that was under 0.5 ns before the hold round and over it after the round's rerouting.
9005dab adds a third clock round and 1601bfd takes data nets from 0.45 ns up; both are in route-10.

Own checks::

    four_state: PASS; scan_shift: PASS, 8 chains of 477 476 476 476 476 476 476 476 flops
    FAIL ss_100C_1v60 clk_core insertion delay over 3575 pins 5.907 ns, at most 3.500
    FAIL ss_100C_1v60 clk_core skew 1.071 ns, at most 0.600
    FAIL ss_100C_1v60 clk_half insertion delay over 136 pins 5.137 ns; clk_half skew 0.071 ns passes
    FAIL ss_100C_1v60 clk_qtr insertion delay over 130 pins 5.069 ns; clk_qtr skew 0.219 ns passes
    FAIL ss_100C_1v60 clk_core and clk_half crossing skew 0.808 ns, at most 0.700
    PASS ss_100C_1v60 clk_core and clk_qtr crossing skew 0.493 ns
    PASS ff_n40C_1v95 insertion 2.119, 1.837 and 1.823 ns; skew 0.366, 0.025 and 0.078 ns; crossings 0.296, 0.147 ns
    PASS idle_power: drained idle 9.585 mW is 14.4% of full load 66.756 mW, at most 15% (idle from reset 14.3%)
    PASS utilization: 45.26%
    FAIL views_sdc kclock_resampler_func.sdc ss_100C_1v60 clk_qtr reference
         u_packer.m_axis_tdata[66]/CLK, -17.2 ps from the mean (at most 10)

clk_core's skew at ss, read from the final database with sign-off's ss SPEF: the two latest sinks,
``u_tracking_loop.status_clear_delayed[2]`` and ``status_bits[2]`` at 5.907 and 5.893 ns, hang on
``eco_clock_repeater_8``, which the first clock round put halfway to them (574 um of span) on a free-branch net that
comes after seven trim cells (six clkbuf_2 and one that the second round sized to clkbuf_4); the next latest sink is
at 5.582 ns and the earliest, ``u_tracking_loop.position[12]``, at 4.837 ns.
Without the two, the spread is still 0.745 ns. Main's route-5 had 0.573 ns. The leaf-gate tree therefore misses
skew and the clk_half crossing at ss, which main meets; this is not yet understood beyond these two findings.

Idle breakdown (make idle-power, mW): standard cells 9.579 idle, 9.585 drained, 66.756 full load; clock 3.088 in
idle. The edge decoder and the tracking loop draw 0.079 and 0.058 mW in idle (route-5: 1.162 mW together).

Pictures: route-10 (runs/route-10.rst) has the same block up to the antenna stage; its placement and clock
pictures serve for this run too.
