route-16: the ECO slew round (sign-off's electrical check passes)
==================================================================

route-15's clone (a clean clone with an empty HOME, built at c2323d7) was fast-forwarded to 2ba9106, which adds the
ECO stage's slew round (specification, ECO on the routed block), and ran ``make signoff SIGNOFF_FLAGS=--record`` at
8 threads. Every stage up to the antenna stage was up to date by its content stamps, since 2ba9106 changes
flow/eco.tcl and flow/backend.mk only, and both are inputs of the ECO stage alone; the ECO stage ran again from its
extraction. Its clock, skew and hold rounds gave route-15's figures again (the skew round's surveys and its after
report are the same line for line, and the hold round ended, as in route-15, at +0.587 ns of setup at ss with the
same 6 pins over the slew limit). The slew round then mended those pins. That run's sign-off failed only on the two
electrical rows of signoff/pending, which nothing failed under any more ("remove the row"). 8e4cfc8 removes them,
and ``make signoff SIGNOFF_FLAGS=--record`` ran again in the same clone with every stage up to date; the figures
below are from that second run unless said otherwise.

90ad313 then gave the hold round's data-net repair and the slew round shared helpers in flow/eco.tcl, with no change
of behaviour intended. ``make signoff SIGNOFF_FLAGS=--record`` ran a third time in the same clone at 90ad313: the ECO
stage ran again from its extraction, its hold and slew rounds' logs and after reports came out the same line for line
(times aside), and the final DEF has the same SHA-256 (9c2f17ea) as at 2ba9106. Sign-off gave SIGNOFF OPEN again with
the same figures (only the RTL simulation's run time differs), and the own checks' lines (clock-check, macro-timing,
sram-derate) are the same; idle power, utilization, four-state, scan shift and views-check pass with the same
figures.

Sign-off (build/signoff/kclock_resampler/report.json, second run)::

    PASS  lock, design, size, structure, bench, equiv, crossings, parasitics, electrical, slack, antenna, corners,
          grid, macros, coverage, constrained, clocks, exceptions, gatesim, placement, power, mutants, rtl, ir,
          routing, lvs, drc, goals
    OPEN  sdc: derate/func and derate/shift, "sky130_sram_1kbyte_1rw1r_32x256_8 -early -cell_check: the derate
          helps, by 10%" ('tool:' rows in signoff/pending)
    SIGNOFF OPEN kclock_resampler (not signed off): 28 passed; open: sdc; not applicable: frozen, rebuilt,
          levels, faults, record

The first run read the same except electrical: FAIL on pending/slew/func/ss_100C_1v60 and
pending/slew/shift/ss_100C_1v60, "nothing fails under the pending row ...: remove the row", with all 18 of its
slew, capacitance and fanout items passing (SIGNOFF FAIL, 27 passed).

The sdc check's derate rows are 'tool:' rows (signoff/pending): sign-off reads the SRAM's early -cell_check derate
below 1 as one that helps, while the macro's hold constraints are all negative, so the factor makes them harder;
``make sram-derate`` stands in. Sign-off notes that paths touching the SRAM are estimates, since its timing view is
typical only.

The slew round (5_4_eco.log). On the hold round's extraction two data nets had a load pin over 0.45 ns at ss:

- ``eco_slew_net_1128886``: a buf_8 of the hold round, 335 um from csb1 of u_ch1_bank2, with 85 antenna diodes
  beside the pin; 0.0925 pF of load pins against 0.0686 pF of wire. A buf_8 (``eco_slew2_0``) went beside the pin
  and its diodes, at (1842.2, 256.9) um.
- ``eco_slew_net_628881``: a buf_8 of the hold round beside its driver, under 420 um of wire over an SRAM to one
  buf_4 and four diodes; 0.0065 pF of load pins against 0.1652 pF of wire. The buf_8 became a buf_16.

The round changed 88 cells (the new buffer, the resized one and the 85 diodes that moved to the new net) and routed
4 nets again; 0 detailed route violations and 0 antenna violations after it; 349 s. After it the flow's own report
at ss shows 0 pins over the slew limit. Setup at ss fell from +0.587 to +0.415 ns: the read address path into
u_ch1_bank2's csb1 now runs through the new buf_8, which takes 0.420 ns to drive the 85 diodes.

Own checks in the first ``make signoff`` (the second gave the same figures):

- ``make clock-check``: at ss insertion 5.320, 5.024 and 5.081 ns on clk_core, clk_half and clk_qtr against 3.5 ns
  (miss, pending since route-5); skew 0.502, 0.043 and 0.178 ns; crossings 0.298 and 0.225 ns. At ff all pass:
  insertion 1.928, 1.805 and 1.824 ns, skew 0.176, 0.019 and 0.063 ns, crossings 0.127 and 0.126 ns. The same as
  route-15: the slew round touches no clock net.
- ``make macro-timing`` (sign-off's SPEF, the constraints' SRAM derates of each corner), worst slack in ns:

  ========  ======  ==============  ==============  =============  =============
  Mode      Corner  Setup into      Setup out of    Hold into      Hold out of
  ========  ======  ==============  ==============  =============  =============
  func      ss      +0.415          +1.450          +0.807         +6.340
  func      tt      +6.043          +3.496          +0.398         +6.414
  func      ff      +8.205          +4.208          +0.234         +6.330
  shift     ss      +27.915         +15.164         +0.807         +20.123
  shift     tt      +33.543         +17.227         +0.398         +20.181
  shift     ff      +35.705         +17.945         +0.234         +20.092
  ========  ======  ==============  ==============  =============  =============

  Setup into the macros is the read address path, ``u_tracking_loop.position[15]`` to
  ``u_history.u_ch1_bank2.u_macro/csb1`` (edge n+3 to n+4), and is also the block's worst setup path at ss; setup
  out of them is dout1 from the falling edge into ``u_history.ch1_words[110]`` (edge n+5); hold into them is the
  write data, ``u_input_stage.ch0_samples[20]`` to ``u_ch0_bank0`` din0[22]; hold out of them is dout1 into
  ``u_history.ch0_words[71]``. All are estimates, since they rest on the macro's typical view.
- ``make sram-derate``: early factors 0.9, 0.9 and 0.59 at most 1, late factors 2.2, 1.1 and 1.1 at least 1, the
  macro's 126 hold constraint values at most -0.056 ns and its 126 setup values at least 0.103 ns: pass.
- ``make idle-power``: idle after a drained sweep 9.560 mW, 14.2% of full load 67.406 mW (from reset 9.551 mW):
  pass.
- ``make utilization``: 45.19% (cells and taps 489,885 um2): pass.
- Four-state and scan shift simulations: pass.
- ``make views views-check``: every check passed; the abstract's 399 pins and 63 straps per supply match the
  database, and each Liberty model (ss, tt, ff) lies within 10 ps of flat timing on every compared port.
  ``make views-fault`` ran after the second run on the same views: the damaged abstract, both bad models, the
  stale SDC and the tight reference limit were caught (exit 0).

``make signoff`` ended with status 2 both times: the clock check's insertion at ss, and sign-off (the stale
electrical rows in the first run; its sdc items open as 'tool:' rows in the second).

Figures from sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-16
     - route-15
   * - Setup, func ss / tt / ff
     - +0.415 (``u_tracking_loop.position[15]`` to u_ch1_bank2 csb1) / +3.496 / +4.208 ns
     - +0.587 (``s_axi_araddr[7]`` to ``u_axi_regs.rdata_q[15]``) / +3.496 / +4.208 ns
   * - Hold, func ss / tt / ff
     - +0.324 / +0.128 / +0.053 ns
     - +0.324 / +0.128 / +0.053 ns
   * - Hold, shift ss / tt / ff
     - +0.318 / +0.128 / +0.053 ns
     - +0.318 / +0.128 / +0.053 ns
   * - Pins over the slew, capacitance and fanout limits, all corners
     - 0 (worst slew at ss: u_ch0_bank2 addr0[4], 0.378 ns against the SDC's 0.5 ns)
     - 6 (slew at ss)
   * - Register clock pin slew at tt, worst
     - 132.37 ps
     - 132.37 ps
   * - Power on the workload at tt
     - 128.235 mW
     - 128.235 mW
   * - IR drop, worst rail
     - 7.092 mV (0.39%)
     - 7.092 mV (0.39%)
   * - Cells (synthesis) / cell area
     - 37,331 / 442,589 um2
     - 37,331 / 442,562 um2
   * - Wire length / vias
     - 2.295 m / 334,097
     - 2.295 m / 334,089

Stage times at 8 threads: ECO extraction 18 s, clock round 735 s, skew round 303 s, hold round 1,059 s, slew round
349 s, each set of six surveys under 30 s, final 30 s; sign-off about 30 minutes (drc 1,352 s).

Seen and not mended (no change under this work): the antenna repair leaves 3,000 diodes on 796 nets, up to 85 on
one net (csb1 of u_ch1_bank2) and 20 to 31 on a dozen others, most of them nets to a single buffer input. Those
diodes are what made csb1's net pin-heavy, and they cost the read address path 0.42 ns at ss.

Pictures: runs/images/route-16.png (layout), runs/images/route-16-placement.png and runs/images/route-16-clock.png,
from ``make image REPORT_STAGE=6_final`` on this build.
