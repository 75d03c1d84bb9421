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

Two pins are still over the limit at ss after the round, at 0.51 ns: ``place22833/A`` and ``ANTENNA_335/DIODE``, on
the net that ``place22833`` reads, which the repair did not take, since its slew before the round was under 0.45 ns.
The run was in the final database stage when the session ended; sign-off, the clock check, idle power and the views
did not run on this block.
