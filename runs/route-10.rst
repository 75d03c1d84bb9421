route-10: three clock rounds and data nets from 0.45 ns (branch leaf-gates)
==========================================================================

Route-9 failed sign-off on 17 slew pins on two nets (runs/route-9.rst). 9005dab adds a third clock round, and
1601bfd takes data nets into the hold round's repair from 0.45 ns up instead of from the SDC's 0.5 ns. Nothing here
is merged into main.

Build: a second clone of the repository at 1601bfd, at 8 threads. Its build folder was copied from route-9's clone
after route-9's stages up to ``5_3_antenna`` had run, and those stages were stamped as up to date without running
(the stamps name the clone's path, so a copy at another path would otherwise have rebuilt from synthesis; the
stages' inputs are the same files at both commits). ``make signoff SIGNOFF_FLAGS=--record`` then ran the whole ECO
stage, the final database, GDS, sign-off and the own checks. The block up to the antenna stage is therefore
route-9's, built from synthesis in a clean clone.

Stage times: ECO clock rounds 804, 308 and 947 s, each survey 16 to 29 s, hold round 620 s, final database 28 s.

ECO stage (stage logs)::

    round 1: 0 drivers sized up, 26 nets split; 6 delay cells; 2 delay cells for 0.388 ns of root offset
             register clock pins worst 0.228 ns, 9 of 3809 over 0.210 ns
    round 2: register clock pins worst 0.201 ns, 0 of 3809 over 0.210 ns
    round 3: eco_clock_twin_11, a twin of eco_clock_twin_8, takes 3 tree loads of eco_clock_twin_8_net
    5_4_3_eco_clock_after: no clock pin over the slew limit; 66 pins over it on data nets
    data slew: 33 nets, 13 buffers, 22 drivers sized up
    hold: 8 delay cells added, 0 endpoints not covered
    5_4_eco_after: setup +0.656 ns, hold +0.327 ns at ss; pins over their limit: slew 0, capacitance 0, fanout 0

Sign-off, the ``--record`` run on 1601bfd (build/signoff/kclock_resampler/report.json)::

    PASS  electrical   19 of 19 items passed (slew at ss: 0 pins over; worst u_history.u_ch0_bank2.u_macro/addr0[3]
          0.3221 ns)
    PASS  clocks       16 of 16 items passed (slew at tt 128.12 ps, u_history.data_fraction[7]; 0 of 3809 over)
    PASS  drc, lvs, antenna (0 nets), routing
    setup +0.656 ns at ss; hold func +0.056 ns at ff, shift +0.171 ns at ss and +0.037 ns at ff; IR 6.9 and 7.04 mV;
    power 128.3 mW
    SIGNOFF PASS kclock_resampler: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run wrote its figures to the clone's runs/signoff.csv, which is committed on the branch only.

Own checks (make signoff ended with status 1)::

    four_state: PASS; scan_shift: PASS, 8 chains of 477 476 476 476 476 476 476 476 flops
    FAIL ss_100C_1v60 clk_core insertion delay over 3575 pins 5.900 ns, at most 3.500
    FAIL ss_100C_1v60 clk_core skew 1.073 ns, at most 0.600
    FAIL ss_100C_1v60 clk_half insertion delay over 136 pins 5.134 ns; clk_half skew 0.071 ns passes
    FAIL ss_100C_1v60 clk_qtr insertion delay over 130 pins 5.069 ns; clk_qtr skew 0.219 ns passes
    FAIL ss_100C_1v60 clk_core and clk_half crossing skew 0.804 ns, at most 0.700
         (worst u_tracking_loop.status_bits[2] to u_axi_regs.rdata_q[10])
    PASS ss_100C_1v60 clk_core and clk_qtr crossing skew 0.493 ns
    PASS ff_n40C_1v95 insertion 2.116, 1.836 and 1.823 ns; skew 0.366, 0.025 and 0.078 ns; crossings 0.294, 0.147 ns
    PASS idle_power: drained idle 9.596 mW is 14.4% of full load 66.773 mW, at most 15% (idle from reset 9.590 mW)
    PASS utilization: 45.27% (91986 cells and taps 493389 um2, macros 1525700 um2, core 4460505 um2)
    FAIL views_sdc kclock_resampler_func.sdc ss_100C_1v60 clk_qtr reference u_packer.m_axis_tdata[66]/CLK,
         -17.2 ps from the mean 4.6646 ns (at most 10); the same register is -7.4 ps from the mean at ff
    views-check: failed (every other view check passed)

So the leaf-gate build passes sign-off and meets idle power, but misses clk_core's skew and the clk_half crossing
at ss, which main's route-5 meets (0.573 and 0.328 ns), and its clk_qtr reference register lies 17.2 ps from the
mean at ss. The clock figures are within 7 ps of route-9's, whose final database was read for the cause (route-10's
was not): the two registers behind the first clock round's
``eco_clock_repeater_8`` (``u_tracking_loop.status_clear_delayed[2]`` and ``status_bits[2]``, the worst crossing's
launch), and a spread of about 0.75 ns among the others, with the tracking loop's ``position`` registers earliest.
The branch is not merged: it would trade one missed target for two that main meets.

Pictures: runs/images/route-10-placement.png (cells by top-level instance) and runs/images/route-10-clock.png (clock
nets as routed; the legend of the eleven leaf-gate branches overlaps in this picture). The edge decoder, the
tracking loop and the AXI registers sit at the north edge above the ch0 macro row, near the AXI pins, and the
eleven gates with them, so the free branch runs from the west pin to the north edge.
