route-11: sweep control's registers on the gated branch
=======================================================

Commit a42a2b9 moves the 26 edge decoder registers that load only on a taken trigger or while sweep control is out of
IDLE (194 flip-flops) from the free clk_core branch to the gated one (specification, Clocks; the proof
formal/edge_decoder_gating.sv, ``make prove``). The block was built from a clone of the repository at a42a2b9 with an
empty build folder by ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads, with an empty HOME. The run ended with
a failure at sign-off's verdict and ran every own check after it.

Stage times: global placement 611 s, clock tree 425 s, global route 2,033 s, detailed route 1,455 s, antenna 419 s,
ECO clock round 1,227 s, hold round 565 s, sign-off about 50 minutes (drc 2,815 s, lvs 1,402 s).

Clock tree
----------

The gated branch now has 3,255 sinks. The tree stage splits a branch at medians while it has fewer regions than its
sinks over 400, so the branch went from eight regions to sixteen of 203 or 204 sinks, each with its own trunk and tap;
the free branch has one region of 288 sinks. Branch arrivals at ss on placement estimates after the tree stage
(4_cts log): free 5.128 to 5.490 ns, gated 5.105 to 5.403 ns, clk_half 5.158 to 5.339 ns, clk_qtr 5.132 to 5.222 ns.

The sixteen trunk heads hang on the idle gate's output. After the ECO stage's clock round that net's slew at ss is
0.64 ns at the gate and at every trunk head, over the 0.5 ns limit, and the round reported ``clock slew: no repair for
clk_gated``: it has no move for a net whose driver is the gate (reports/5_4_1_eco_clock_after.txt).

Sign-off
--------

The ``--record`` run on a42a2b9 (build/signoff/kclock_resampler/report.json)::

    FAIL  electrical   15 of 19 items passed: slew at ss 32 pins over (func and shift), at tt 11;
          worst ANTENNA_1300/DIODE 0.9944 ns at ss (at most 0.5)
    PASS  slack, clocks (slew at tt 134.67 ps, 0 of 3809 over), antenna (0 nets), drc, lvs, ir, power and the rest
    SIGNOFF FAIL kclock_resampler (not signed off): 28 passed; failed: electrical

The 32 pins at ss lie on three kinds of net: the net of the repair buffer ``wire26867`` into
``u_history.ch1_taps[11]`` and ten antenna diodes (0.787 ns at the buffer's output, 0.994 ns at its loads); the idle
gate's output with its sixteen trunk heads (0.642 ns); and the clock pins of three SRAMs (clk0 of ``u_ch0_bank1``,
``u_ch0_bank2`` and ``u_ch1_bank2``, 0.514 to 0.538 ns). The ECO stage then repaired clock nets and hold only.

Figures: setup +0.272 ns at ss (func); hold func +0.051 ns at ff, shift +0.331, +0.118 and +0.051 ns at ss, tt and
ff; power 129.1 mW on the workload; IR drop 6.91 and 7.13 mV (0.38% and 0.40%); 0 router and drc violations.

Own checks::

    four_state: PASS, 3313 checks with no X or Z; scan_shift: PASS, 8 chains of 477 476 476 476 476 476 476 476 flops
    FAIL ss_100C_1v60 clk_core insertion delay over 3575 pins 5.581 ns, at most 3.500
    FAIL ss_100C_1v60 clk_core skew 0.601 ns, at most 0.600
    FAIL ss_100C_1v60 clk_half insertion delay over 136 pins 5.354 ns; clk_half skew 0.176 ns passes
    FAIL ss_100C_1v60 clk_qtr insertion delay over 130 pins 5.144 ns; clk_qtr skew 0.072 ns passes
    PASS ss_100C_1v60 crossing skew clk_core and clk_half 0.295 ns, clk_core and clk_qtr 0.264 ns
    PASS ff_n40C_1v95 insertion 2.008, 1.910 and 1.854 ns; skew 0.211, 0.062 and 0.024 ns; crossings 0.103, 0.117 ns
    PASS idle_power: drained idle 9.522 mW is 13.9% of full load 68.375 mW, at most 15% (idle from reset 9.514 mW)
    PASS utilization: 45.18% (90940 cells and taps 489478 um2, macros 1525700 um2, core 4460505 um2)
    FAIL views_sdc kclock_resampler_func.sdc ss_100C_1v60 clk_half reference u_axi_regs.rdata_q[24], +42.0 ps from the
         mean 4.9771 ns (+13.9 ps at ff), at most 10

Idle power by unit (make idle-power, mW; route-5 in brackets where the integration notes give it)::

    unit                 idle    full load
    u_input_stage        0.902   0.902     (0.88)
    u_tracking_loop      0.408   1.425     (0.41)
    u_axi_regs           0.249   0.249     (0.25)
    u_history            0.183   2.987
    u_clock_control      0.088   0.130
    u_edge_decoder       0.039   0.742     (0.75)
    standard cells       9.514   68.375    (11.186 and 67.202)

In idle the clock tree draws 4.22 mW: register clock pins 1.409 mW, tree builder buffers 1.507 mW, leaf trims
0.474 mW, the rest in trunks, balance chains and other clock cells. The edge decoder falls from 0.75 to 0.04 mW, and
its share of the free branch's tree stops with it. The target is met with 1.1 points to spare, and without the
tracking loop's status counters, which still run on the free branch (route-12 tried a gate for them).

What is open on this block: the electrical check (32 pins on the four nets above), clk_core's skew at ss by 1 ps,
the insertion limit at ss, which has been pending since route-5, and the views' check: ``make views`` wrote the views
from the final database, and ``make views-check`` failed on the func SDC's clk_half reference register,
``u_axi_regs.rdata_q[24]``, 42.0 ps from clk_half's mean arrival at ss and 13.9 ps at ff against 10 ps. No clk_half
register lies nearer the mean at both corners, as on route-7's tree; every other view check passed.

ECO data-net repair, tried on this block
----------------------------------------

6c4a5be adds a repair of data-net slew to the ECO stage's hold round (specification, ECO on the routed block). Its
two procedures were run in a scratch OpenROAD session, not as a flow stage, on route-11's final database with
sign-off's SPEF at ss in func mode. The first version found the net through the report's name of its driver's pin
but could not look up the register's pin from the database's name, which already holds the escapes of the bus bit
(``STA-0363``); after the fix in the next commit the session printed::

    data slew: 1 data nets with a load pin over 0.45 ns
    data slew: eco_slew_0, a buf_8 beside wire26867/X, takes the 11 loads of net26845
    data slew: 1 buffers added

On placement estimates for the changed nets, the pins left over 0.5 ns were the idle gate's output and its sixteen
trunk heads (0.67 ns) and the three SRAM clock pins (0.52 ns). The first of these is a matter of the tree stage
(5e54fcb keeps the gated branch at eight regions); the SRAM clock pins are not repaired by anything new.

Pictures: runs/images/route-11-placement.png (cells by top-level instance) and runs/images/route-11-clock.png (clock
nets as routed).
