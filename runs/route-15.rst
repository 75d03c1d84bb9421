route-15: the SRAM derated by corner (SIGNOFF FAIL on 6 slew pins)
===================================================================

A clean clone of 57ee4c6 with an empty build folder and an empty HOME ran ``make signoff SIGNOFF_FLAGS=--record`` at
8 threads. 57ee4c6 derates the SRAM's delay arcs and its setup and hold checks by corner (late 2.2 at ss, early 0.59
at ff; specification, Timing budgets). The build stopped three times in the global route stage, and once more was
stopped by hand in the ECO stage; each time the clone was fast-forwarded to the commit that mended it and make was
started again, and the content stamps kept every earlier stage up to date:

1. 57ee4c6: GRT-0116 on the first incremental route after the repairs on global routes, where the stage's first
   route of the same placement had no overflow (16.47%).
2. 4d838fa (incremental routes end with ``-allow_congestion``, a full route at the end): that incremental route ended
   congested (GRT-0115), the antenna round put 2,149 diodes on it, and ``estimate_parasitics`` stopped on EST-0005.
3. fcb7abc (a full route after each incremental one, in the same session): the full route had no overflow (16.58%),
   and ``estimate_parasitics`` after the antenna round stopped on EST-0104, as in route-12.
4. 90979ea (the stage in three sessions; specification, Global route): full routes of 16.58% and 16.67% with no
   overflow, 1 antenna violation left after the stage, 0 after the antenna stage, 0 detailed route violations. The
   ECO stage then left the clk_qtr gate's enable at -0.238 ns at ss after its clock round (below), and make was
   stopped in the hold round.
5. c2323d7 (the hold round thins repeater chains on paths short of setup): the ECO stage ran again from its first
   round and sign-off and the own checks followed. ``make views`` stopped on STA-0469 at the ss model, and after
   0aa2685's change to flow/handoff/timing_model.tcl (an input of the views only) ``make views views-check`` ran
   on the same database.

The block is therefore the build of c2323d7; later commits change documents, records, signoff/pending and the views'
model session only.

Sign-off (build/signoff/kclock_resampler/report.json)::

    PASS  lock, design, size, structure, equiv, crossings, antenna, bench, grid, macros, coverage, parasitics,
          slack, gatesim, corners, power, placement, mutants, clocks, constrained, exceptions, rtl, routing, ir,
          lvs, drc, goals
    FAIL  electrical: slew/func/ss_100C_1v60 and slew/shift/ss_100C_1v60, 6 pins over; worst
          u_history.u_ch1_bank2.u_macro/csb1 0.584 ns (at most 0.5), ANTENNA_2129/DIODE 0.5096 ns
    OPEN  sdc: derate/func and derate/shift, "sky130_sram_1kbyte_1rw1r_32x256_8 -early -cell_check: the derate
          helps, by 10%" ('tool:' rows in signoff/pending)
    SIGNOFF FAIL kclock_resampler (not signed off): 27 passed; failed: electrical; open: sdc

The run's signoff/pending did not yet hold the electrical rows, which 0f0abc3 adds; with them the same result reads
SIGNOFF OPEN. Sign-off notes that paths touching the SRAM are estimates, since its timing view is typical only.

Own checks in the same ``make signoff``:

- ``make clock-check``: at ss insertion 5.320, 5.024 and 5.081 ns on clk_core, clk_half and clk_qtr against 3.5 ns
  (miss, pending since route-5); skew 0.502, 0.043 and 0.178 ns; crossings 0.298 and 0.225 ns. At ff all pass:
  insertion 1.928, 1.805 and 1.824 ns, skew 0.176, 0.019 and 0.063 ns, crossings 0.127 and 0.126 ns.
- ``make macro-timing`` (sign-off's SPEF, the constraints' SRAM derates of each corner), worst slack in ns:

  ========  ======  ==============  ==============  =============  =============
  Mode      Corner  Setup into      Setup out of    Hold into      Hold out of
  ========  ======  ==============  ==============  =============  =============
  func      ss      +0.622          +1.450          +0.807         +6.340
  func      tt      +6.148          +3.496          +0.398         +6.414
  func      ff      +8.272          +4.208          +0.234         +6.330
  shift     ss      +28.122         +15.164         +0.807         +20.123
  shift     tt      +33.648         +17.227         +0.398         +20.181
  shift     ff      +35.772         +17.945         +0.234         +20.092
  ========  ======  ==============  ==============  =============  =============

  Setup into the macros is the read address path, ``u_tracking_loop.position[15]`` to
  ``u_history.u_ch1_bank2.u_macro/csb1`` (edge n+3 to n+4); setup out of them is dout1 from the falling edge into
  ``u_history.ch1_words[110]`` (edge n+5); hold into them is the write data, ``u_input_stage.ch0_samples[20]`` to
  ``u_ch0_bank0`` din0[22]; hold out of them is dout1 into ``u_history.ch0_words[71]``. All are estimates, since they
  rest on the macro's typical view.
- ``make sram-derate``: early factors 0.9, 0.9 and 0.59 at most 1, late factors 2.2, 1.1 and 1.1 at least 1, the
  macro's 126 hold constraint values at most -0.056 ns and its 126 setup values at least 0.103 ns: pass.
- ``make idle-power``: idle after a drained sweep 9.559 mW, 14.2% of full load 67.405 mW (from reset 9.551 mW):
  pass.
- ``make utilization``: 45.19% (cells and taps 489,857 um2): pass.
- Four-state and scan shift simulations: pass.
- ``make views views-check`` (run by hand after 0aa2685, on the same database and sign-off's SPEFs): every check
  passed; the abstract's 399 pins and 63 straps per supply match the database, each Liberty model (ss, tt, ff) lies
  within 10 ps of flat timing on every compared port, and each SDC's reference register lies within 4.7 ps of its
  clock's mean arrival. The hand-off SDCs carry the SRAM's derates as the envelope of ss and ff (early 0.59, late
  2.2), as the constraints give them with both corners loaded. ``make views-fault`` was not run on this build.

``make signoff`` ended with status 2: sign-off's electrical check, the clock check's insertion at ss, and the views' stop.

Figures from sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-15
     - route-14 (release 1.1, SRAM at its typical view less or more 10%)
   * - Setup, func ss / tt / ff
     - +0.587 (``s_axi_araddr[7]`` to ``u_axi_regs.rdata_q[15]``) / +3.496 / +4.208 ns
     - +0.465 ns at ss
   * - Hold, func ss / tt / ff
     - +0.324 / +0.128 / +0.053 ns
     - +0.364 / +0.137 / +0.055 ns
   * - Hold, shift ss / tt / ff
     - +0.318 / +0.128 / +0.053 ns
     - +0.323 / +0.136 / +0.055 ns
   * - Pins over the slew, capacitance and fanout limits at ss
     - 6 (slew)
     - 0
   * - Register clock pin slew at tt, worst
     - 132.37 ps
     - 131.24 ps
   * - Power on the workload at tt
     - 128.235 mW
     - 128.169 mW
   * - IR drop, worst rail
     - 7.092 mV (0.39%)
     - 7.096 mV (0.39%)
   * - Cells (synthesis) / cell area
     - 37,331 / 442,562 um2
     - 37,331 / 441,425 um2
   * - Wire length / vias
     - 2.295 m / 334,089
     - 2.316 m / 334,941

Stage times at 8 threads: synthesis 56 s, global placement 262 s, resize 137 s, tree 164 s, global route 1,140 s
(three sessions), detailed route 765 s, antenna 289 s, ECO clock round 678 s, skew round 270 s; sign-off about
30 minutes (drc 1,400 s).

The clk_qtr gate's enable. On the routed block before the ECO stage setup was +0.225 ns at ss. The clock round puts
two clkbuf_2 cells (0.401 ns) ahead of the free and gated branches' gates (specification, root offset), which moves
every clk_core leaf later, while the clk_qtr gate's clock pin sits ahead of them at 2.64 ns. Its enable, from
``u_edge_decoder.state[1]`` at 5.26 ns, ran through 18 buf_6 repeaters about 60 um apart from x = 1,462 to
2,472 um, 0.22 ns each, to the gate at the east edge, and the gate's setup came out at -0.238 ns. In a scratch
session on the skew round's database, sizing the chain up did not help (buf_8 -0.223, buf_12 -0.308, buf_16
-0.435 ns on the extracted wires), while taking out every second buffer gave +1.62 ns on placement estimates. The
hold round now does that on any path under 0.1 ns of setup slack: here 9 repeaters on that one path. After the hold
round setup is +0.587 ns at ss, on an AXI input path.

The 6 slew pins. The hold round's data-net repair took 19 nets with a load pin over 0.45 ns. After it,
``u_history.u_ch1_bank2.u_macro/csb1`` lies at 0.584 ns, and ``place20839/A`` with four diodes on its net at
0.510 ns; place20839/A was at 0.52 ns before the round and is still over after it. The repair does not look at its
own result again; a second pass on the round's extraction was not built in this session.

Pictures: runs/images/route-15.png (layout), runs/images/route-15-placement.png and runs/images/route-15-clock.png,
from ``make image REPORT_STAGE=6_final`` on this build.
