route-13: eight gated regions and the data-net repair (stopped at the end of the session)
========================================================================================

route-11's clone was fast-forwarded to 5e54fcb (tree regions of at most 420 sinks) and ``make signoff
SIGNOFF_FLAGS=--record`` ran there at 8 threads; the stages up to placement were up to date from route-11 by their
content stamps, and the tree stage and everything after it ran again. Before the ECO stage began, the clone was
fast-forwarded to 450e6a5, which changes only the ECO stage's data-net repair and documents. The session ended during
the run, so this record holds what the stage logs showed by then, and no sign-off or own-check figure.

Tree stage: the gated branch is back to eight regions of 406 or 407 sinks, the free branch has one of 288. Branch
arrivals at ss on placement estimates after the tree stage: free 4.990 to 5.321 ns, gated 4.953 to 5.513 ns,
clk_half 5.103 to 5.174 ns, clk_qtr 5.048 to 5.130 ns. On global routes after the trim: free 5.395 to 5.748 ns, gated
5.360 to 5.919 ns, clk_half 5.648 to 5.762 ns, clk_qtr 5.400 to 5.583 ns, so clk_core spreads over 0.56 ns there,
against 0.6 ns at sign-off.

Stage times: global route 2,246 s, detailed route 1,604 s, ECO clock round 1,434 s.

ECO clock round (reports/5_4_1_eco_clock_after.txt, func, ss, extracted)::

    clock slew: 0 drivers sized up, 12 nets split
    clk_core branches: 2 delay cells ahead of the free and gated branches' gates for 0.393 ns
    slow  setup 0.464 ns, hold 0.134 ns
    pins over their limit: slew 12, capacitance 0, fanout 0
    register clock pins: worst slew 0.208 ns, 0 of 3809 over 0.210 ns (before the round: 0.472 ns, 76 over)

The idle gate's output and the SRAM clock pins are no longer over the limit. The 12 pins are one data net, that of
the repair buffer ``wire23722`` into ``u_edge_decoder.edge_time[2]`` (scan input) and ten antenna diodes, at 0.51 ns,
which the hold round's data-net repair takes from 0.45 ns up.

Hold round (logs/5_4_eco.log and reports/5_4_eco_after.txt)::

    data slew: 2 data nets with a load pin over 0.45 ns
    data slew: eco_slew_0, a buf_8 beside wire23722/X, takes the 11 loads of net23721
    data slew: eco_slew_1, a buf_8 beside place22834/X, takes the 3 loads of net22833
    hold: 13 delay cells added, 0 endpoints not covered
    5_4_eco_after: slow setup 0.465 ns, hold 0.339 ns; pins over their limit: slew 2, capacitance 0, fanout 0
    surveys after the round: func hold 0.339, 0.128 and 0.050 ns at ss, tt and ff; shift 0.313, 0.128 and 0.050 ns

Two pins are still over the limit at ss after the round, at 0.51 ns: ``place22833/A`` and ``ANTENNA_335/DIODE``.
This record first said that the repair had not taken their net; a scratch session in the next session (below) found
that it had: they are loads of the buf_8 ``eco_slew_1`` put beside ``place22834``.

Sign-off and own checks, and trials on this block in the next session
---------------------------------------------------------------------

The stopped session's ``make signoff`` had gone on to sign-off on this block. Its log holds 27 checks when it was
stopped, during drc: all passed except electrical, which failed at ss in both modes on the two pins above
(``place22833/A`` and ``ANTENNA_335/DIODE``, 0.5088 ns against 0.5). drc did not finish, and no report.json was
written. With that run's SPEFs, which it had written, the next session ran:

``make clock-check``::

    FAIL ss_100C_1v60 clk_core insertion delay over 3575 pins 5.334 ns, at most 3.500
    FAIL ss_100C_1v60 clk_core skew 0.649 ns, at most 0.600
    FAIL ss_100C_1v60 clk_half insertion delay over 136 pins 5.182 ns, at most 3.500
    PASS ss_100C_1v60 clk_half skew 0.054 ns, at most 0.600
    FAIL ss_100C_1v60 clk_qtr insertion delay over 130 pins 5.034 ns, at most 3.500
    PASS ss_100C_1v60 clk_qtr skew 0.212 ns, at most 0.600
    PASS ss_100C_1v60 clk_core and clk_half crossing skew over 23751 paths (2 from ports or to gates) 0.300 ns, at most 0.700
    PASS ss_100C_1v60 clk_core and clk_qtr crossing skew over 4425 paths (2 from ports or to gates) 0.238 ns, at most 0.700
    ff_n40C_1v95: all pass; insertion 1.956, 1.850 and 1.813 ns, skew 0.251, 0.020 and 0.075 ns, crossings 0.084 and 0.091 ns

``make idle-power``::

    PASS idle_power: drained idle 9.538 mW is 14.2% of full load 67.177 mW, at most 15%
    (idle from reset 9.529 mW)

Scratch OpenROAD sessions on this block's databases (2 to 4 threads, outside make):

- The slow net: ``place22834`` is a clkbuf_16 in the middle band at (1216, 1130) um. The repair's buf_8 beside it
  drove 0.195 pF over 446 um north, over the SRAM ``u_ch0_bank1``, to ``place22833`` and a diode, and 345 um south to
  ``place22824``: a buf_8 is weaker than the clkbuf_16 that drove the same wire before.
- Arrivals of clk_core's 3,575 sinks at ss: sign-off's SPEF of the final block against the flow's extraction after the
  clock round (``5_4_1_eco_clock_slow.spef``) differ by at most 1.8 ps on the 3,559 sinks that both hold; against
  the routed block's extraction before the round (``5_3_antenna_slow.spef``) the sinks of leaves that the round left
  alone moved by -0.09 to +0.44 ns, since the round's twins and root delay cells shift whole subtrees. The early
  leaves: 277 sinks on 15 leaves lay more than 0.55 ns before the latest sink (5.333 ns): the free branch's leaf 26
  (20 sinks, 4.686 ns) and leaves of gated regions 1, 5 and 7 (4.717 to 4.780 ns). The latest sinks are one register
  behind the clock round's repeater ``eco_clock_repeater_3`` (5.334 ns) and leaves of gated region 6 (5.26 to
  5.30 ns).
- clk_half's 136 sinks at ss spread over 54 ps (5.128 to 5.182 ns), with registers within 1 ps of the mean at ss and
  ff, so the views' reference register that failed on route-11 would find one here; ``make views-check`` was not run
  on this block.
- The skew round of ec102fa on ``5_4_1_eco_clock.odb`` (4 threads, 2,113 s): 14 clkbuf_2 cells ahead of 14 leaf
  drivers; after it, on its own extraction, clk_core's sinks span 4.757 to 5.303 ns, 0.547 ns, setup +0.464 ns, hold
  +0.241 ns at ss. The six surveys then ran on it (the shift surveys first stopped on the new figures line, which
  9d049fc mends), and the hold round of ec102fa: data-net repair 3 buf_8 (``wire23722``'s net to a point 168 um off,
  ``place22834``'s net cut in a south group of one load and a north group of two, the north buffer in the channel
  east of the SRAM at (1297.3, 1353.9) um), 6 hold cells, 0 endpoints left. After it: 0 pins over the slew,
  capacitance or fanout limits at ss, setup +0.465 ns, clk_core skew 0.546 ns at ss; the surveys gave func hold
  +0.364, +0.137 and +0.055 ns and shift hold +0.323, +0.136 and +0.055 ns at ss, tt and ff. Sign-off did not run
  on that trial's database.
