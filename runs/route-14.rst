route-14: the skew round and the split data-net repair (SIGNOFF PASS)
=====================================================================

A clean clone of 6cd0a25 with an empty build folder and an empty HOME ran ``make signoff SIGNOFF_FLAGS=--record`` at
8 threads. While global routing ran, the clone was fast-forwarded to ec102fa and then 9d049fc, which change only the
ECO stage (flow/eco.tcl, the ECO part of flow/backend.mk) and documents; once the antenna stage had ended, make was
stopped and started again at 9d049fc, and every stage up to the antenna stage was up to date by its content stamps.
The block is therefore the build of 9d049fc. The stages up to detailed routing gave the same reports as route-13's
(4_cts.txt and 5_1_grt.txt are identical), since 6cd0a25 changed only the form of a shared procedure.

Sign-off (build/signoff/kclock_resampler/report.json)::

    PASS  lock, design, size, structure, equiv, crossings, antenna, bench, grid, macros, coverage, parasitics,
          electrical, slack, gatesim, corners, power, placement, mutants, clocks, constrained, exceptions, sdc, rtl,
          routing, ir, lvs, drc, goals
    N/A   frozen, rebuilt, levels, faults, record (the run writes the record)
    SIGNOFF PASS kclock_resampler: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks in the same ``make signoff``:

- ``make clock-check`` (sign-off's SPEFs): at ss, insertion 5.304, 5.183 and 5.034 ns on clk_core, clk_half and
  clk_qtr against 3.5 ns (miss, pending since route-5); skew 0.546, 0.054 and 0.212 ns against 0.6 ns; crossings
  0.300 ns (clk_half, ``u_tracking_loop.status_bits[2]`` to ``u_axi_regs.rdata_q[10]``) and 0.238 ns (clk_qtr,
  ``u_core_reset_sync.stages[1]`` to ``u_packer.m_axis_tdata[106]``) against 0.7 ns. At ff all pass: insertion
  1.933, 1.850 and 1.813 ns, skew 0.204, 0.020 and 0.075 ns, crossings 0.084 and 0.091 ns.
- ``make idle-power``: idle after a drained sweep 9.539 mW, 14.2% of full load 67.212 mW (from reset 9.530 mW),
  against 15%: pass.
- ``make utilization``: 45.16% (cells and taps 488,720 um2, macros 1,525,700 um2, core 4,460,505 um2): pass.
- Four-state and scan shift simulations: pass.
- ``make views views-check``: every check passed: the GDS is sign-off's; the abstract's outline, 399 pins and met5
  supply straps match the database; each Liberty model (ss, tt, ff) within 10 ps of flat timing on every compared
  port; both SDCs stand alone and read without messages in OpenSTA at ss and ff, with each reference register within
  2.1 ps of its clock's mean arrival (clk_half: ``u_axi_regs.rdata_q[11]``, +0.5 ps at ss and -0.4 ps at ff, where
  route-11's was 42.0 ps off).

``make signoff`` ended with status 2, since ``make clock-check`` fails on the insertion limit at ss, which stands in
signoff/pending.

Figures from sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-14
     - route-13 (stopped)
   * - Setup, func, ss
     - +0.465 ns
     - +0.465 ns (ECO surveys)
   * - Hold, func ss / tt / ff
     - +0.364 / +0.137 / +0.055 ns
     - +0.339 / +0.128 / +0.050 ns (ECO surveys)
   * - Hold, shift ss / tt / ff
     - +0.323 / +0.136 / +0.055 ns
     - +0.313 / +0.128 / +0.050 ns (ECO surveys)
   * - Pins over the slew, capacitance and fanout limits at ss
     - 0
     - 2 (electrical failed)
   * - Register clock pin slew at tt, worst
     - 131.24 ps
     - not read
   * - clk_core skew at ss (make clock-check)
     - 0.546 ns
     - 0.649 ns
   * - Power on the workload at tt
     - 128.169 mW
     - not read
   * - IR drop, worst rail
     - 7.096 mV (0.39%)
     - not read
   * - Cells (synthesis) / cell area
     - 37,331 / 441,425 um2
     - the same synthesis
   * - Wire length / vias
     - 2.316 m / 334,941
     - not read

Stage times at 8 threads: synthesis 85 s, global placement 491 s, resize 332 s, tree 342 s, global route 2,222 s,
detailed route 1,810 s, antenna 525 s, ECO clock round 1,372 s, skew round 1,412 s, hold round 610 s, with the
surveys and the extractions between them; sign-off 2,601 s (drc the longest).

ECO stage (reports/5_4_*.txt, func mode, ss, the flow's extraction):

- Clock round, as in route-13: register clock pins from 0.472 ns worst (76 over 0.21 ns) to 0.208 ns (0 over), 12
  nets split, 2 root delay cells for 0.393 ns; after it clk_core's sinks span 4.686 to 5.333 ns, 0.647 ns.
- Skew round: 14 clkbuf_2 cells ahead of 14 leaf drivers whose earliest sink lay more than 0.55 ns before the latest
  (the free branch's leaf 26 and leaves of gated regions 1, 5 and 7; launch slack 1.46 ns and more); after it
  4.757 to 5.303 ns, 0.547 ns, setup +0.464 ns, hold +0.241 ns at ss.
- Hold round: the data-net repair took two nets with a load pin over 0.45 ns: ``wire23722``'s net (ten diodes and
  ``u_edge_decoder.edge_time[2]``) got a buf_8 168 um along it, and ``place22834``'s clkbuf_16 net was cut into a
  south group (one load, a buf_8 176 um south) and a north group (two loads over the SRAM ``u_ch0_bank1``, a buf_8
  in the channel east of it, 305 um off); 6 hold delay cells, 0 endpoints left. After it 0 pins over any limit at ss,
  setup +0.465 ns, clk_core 0.546 ns.

These are the figures of the trial on route-13's databases (runs/route-13.rst), to the picosecond.

Pictures: runs/images/route-14.png (layout), runs/images/route-14-placement.png (cells by top-level instance) and
runs/images/route-14-clock.png (clock nets by branch), from ``make image REPORT_STAGE=6_final`` on this build.
