route-12: a status branch for the tracking loop's counters (taken out)
=====================================================================

6241522 put the tracking loop's status bits, its six counters and the registers that delay the AXI clear strobes
(108 flip-flops) behind a fifth root gate, ``u_gate_status``, whose enable was high while a clear strobe, its delayed
copy, a status event or a count event was high, with a k-induction proof like the edge decoder's. The tree, global
route and ECO stages took the new branch. It was built in a clone with an empty build folder at 7 threads, beside
route-11. Every build stopped in the global route stage (``5_1_grt``), and the clone went on from the content stamps
of the stages before it:

1. 6241522, status gate at the root mux like the other gates: the repair on global routes ended at -0.550 ns at
   ``u_clock_control.u_gate_status.u_cell/GATE``. The gate's enable gathers events and strobes from the north and
   east edges into a gate clocked about 4 ns before the leaves that launch them, as the clk_qtr gate's enable did
   before that gate was moved to its sinks. The incremental route during that repair then stopped with
   ``GRT-0228 Horizontal edge usage exceeds the maximum allowed. (232, 243) usage=65535 limit=3000``.
2. 7fdb4b6, repair without the explicit incremental window and a full route after it: the repair ended at -0.550 ns
   at the same pin, and the build was stopped by hand.
3. 81ee162 with 7fdb4b6's route stage, status gate at the middle of its sinks with a trunk of four repeaters ahead of
   it (the tree stage ran again: clk_core 5.357 to 5.697 ns at ss on placement estimates, the status branch 5.469
   to 5.501 ns): the gate's enable met setup and the repair ended at -0.029 ns on two stream registers, but the
   antenna round after the full route stopped with ``EST-0104 inconsistent parasitics state``.
4. 095e39d, the route stage as in route-5 again: setup was met on global routes, but the incremental route after
   the antenna round ended with ``GRT-0116 Global routing finished with congestion``.

A fifth build, with that last route allowed to end congested and the placement then routed again in full (7857b48),
was stopped during its global route, once route-11 had measured 13.9% idle power without the status branch. The
branch was taken out again (8d90e0d, 95b574e and 6aa1c17), and main's tree has four gates as before: the status
branch added a fifth trunk across the die and an enable path that needs its gate away from the root, for a saving
that route-11 did not need.

None of these builds reached detailed routing, so no figure of them is recorded beyond those above.
