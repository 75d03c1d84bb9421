route-1: first pass to GDS and the first full sign-off run
==========================================================

The placed database of place-1 went through the back-end stages of flow/backend.mk at 8 threads: a scripted clock
structure (4_cts, 257 s), global route with antenna repair (5_1_grt, 678 s), detailed route (5_2_route, 1,806 s),
fill and outputs (6_final, 71 s) and KLayout streaming (6_gds, 9 s), at commit 2be1219. Then
``signoff run signoff/kclock_resampler.toml -j 8 --out build/signoff/full`` ran on 6_final.odb and 6_final.gds. The
purpose was to see every class of violation once on the real design.

Clock structure. The root mux stays at the clk_core pin and the four gates sit on the rows around it, fixed in place.
Each branch has a trunk of clkbuf_16 repeaters every 900 um to a buf_16 tap at the middle of its sinks, and
``clock_tree_synthesis -clk_nets`` builds the trees below the four taps with clusters of 30 sinks within 100 um. The
SRAM clock pins are taken off the tree and joined to the nearest leaf of their branch afterwards. 13 delay cells ahead
of the gates and 1,395 trim cells on early leaf groups line the branches up.

Clock figures from flow/clock_report.tcl, one corner loaded per session (ns)::

    stage, corner      clk_core           clk_half           clk_qtr            worst crossing skew
    4_cts, ss          5.53-5.87 (0.34)   5.69-5.87 (0.18)   5.61-5.87 (0.26)   0.27
    5_1_grt, ss        5.55-6.34 (0.78)   5.98-6.17 (0.20)   5.84-6.11 (0.27)   0.35
    6_final, ss        3.41-4.52 (1.11)   4.49-4.52 (0.03)   4.25-4.26 (0.00)   0.86
    6_final, ff        1.24-1.63 (0.39)   1.61-1.63 (0.02)   1.52-1.53 (0.00)   0.30

``make clock-check CLOCK_SIGNOFF_OUT=build/signoff/full`` reads sign-off's extracted parasitics instead, one corner
per session::

    FAIL ss_100C_1v60 clk_core insertion 6.235 ns (3.5), skew 1.075 ns (0.6); clk_half 5.960 (skew 0.171);
         clk_qtr 5.665 (skew 0.258); crossing skew 0.405 to clk_half and 0.461 to clk_qtr (0.7)
    PASS ff_n40C_1v95 insertion 2.275, 2.140 and 2.020 ns; skew 0.402, 0.061 and 0.085; crossings 0.112 and 0.133

Insertion delay misses the 3.5 ns limit at ss at every stage. The mux and gate take about 0.7 ns, each buffer level
about 0.45 ns, and the gated branch has two repeaters, a tap and five or six tree levels. About 1.5 ns of it is the
delay cells added to line the branches up, and a trim target raised in the second round added about 0.6 ns of that.
The 6_final figures come from OpenRCX with the platform's one-corner rules, and their drop from 6.3 ns at global
route to 4.5 ns points to clock parasitics that were not all extracted, so they are not trusted.

Routing. Global route had no overflow (met1 to met4 at 23, 19, 17 and 6%), and detailed route converged from 17,601
to 0 violations in the router's own check. Post-route antenna repair was left out because fill and decap went in
before detailed route, so 52 nets break the antenna rule.

Sign-off lines (build/signoff/full, report.json)::

    PASS  size, bench, equiv, crossings, grid, parasitics, macros, coverage, corners, placement, gatesim,
          exceptions, constrained, sdc
    FAIL  structure    6 constant outputs and 9 unread inputs not listed under [[allow]]
    FAIL  antenna      52 nets break an antenna rule: _02854_ on met3 at _63351_/A (ratio 450.62, at most 400.00) ...
    FAIL  electrical   slew/func/ss_100C_1v60: 746 pins over; worst place16466/A 1.707 ns (at most 0.5)
                       capacitance/func/ss_100C_1v60: 2 pins over; worst u_history.u_ch0_bank2.u_macro/dout1[3] 76.14 fF
    FAIL  slack        setup/func/ss_100C_1v60: -0.041105 ns, u_axi_regs.enable_q to u_clock_control.u_gate_qtr.u_cell/GATE
                       hold/shift/ss_100C_1v60: -0.43019 ns, s_axi_wdata[23] to u_axi_regs.delay_max_q[7]; 208 of 9104 miss
                       hold/shift/ff_n40C_1v95: -0.19205 ns, adc_ch0_data[43] to u_input_stage.ch0_samples[43]; 234 miss
    FAIL  clocks       slew/func/tt_025C_1v80: 931.59 ps (at most 150), u_edge_decoder.edge_time[5]/CLK; 37 of 3809 pins over

Diagnosis and class of each miss:

- setup (func, ss): one path, the clk_half register ``CTRL.ENABLE`` into the enable of the clk_qtr gate. The enable
  is launched by a register at the end of a tree of about 4.5 ns and captured by the gate near the root, so the whole
  insertion delay comes off its 12.5 ns. A shorter tree, or an enable register on the free branch close to the
  root, fixes it.
- hold (shift, all corners): inputs whose minimum delay is 0 in shift mode reach input registers at the west and AXI
  pins. The flow repairs hold in func only. The next run repairs hold with the shift constraints loaded as well.
- slew and capacitance (electrical): 746 pins at ss exceed the 0.5 ns that the constraints set on the whole design
  (to stand in for the SRAM pins' limit), many on antenna diodes and long nets. The next run sets that limit on the
  macro pins alone and repairs with the kit's own limits. Two dout1 pins drive 76 and 50 fF, and need a buffer beside
  the macro.
- clock slew (clocks): 37 clock pins at 932 ps at tt, behind one leaf of the edge-decoder registers, a tree fault.
- antenna: 52 nets, since repair was left out after detailed route.
- structure: AXI responses fixed at OKAY, two register bits that no field uses, and ignored address and data bits.
  These are by specification and are now listed under [[allow]] with reasons.

.. image:: images/route.png

The run ended (3,060 s for drc) with::

    PASS  routing, ir, lvs, drc, rtl, mutants, power, goals
    ERROR record       runs/signoff.csv has no row for kclock_resampler: run once with --record, and commit it
    figures: synth_cells=37253 die_area_um2=4.5851e+06 core_area_um2=4.1983e+06 cell_area_um2=4.2006e+05
             power_mw=126.66 setup_slack_ns=-0.041105 hold_slack_ns=-0.43019
    SIGNOFF FAIL kclock_resampler (not signed off): 24 passed; failed: structure, antenna, slack, clocks, electrical, record

DRC and LVS treat the SRAMs as the kit's black boxes, and density was not checked. IR drop passed with the supplies
fed over all 61 and 62 met5 pin shapes, which is the optimistic feed, and the SRAM power is the 6 mW estimate. The
structure failure is answered by the allow list added after this run (``--only structure`` then passed). There is no
record row yet, because a recorded run should come from a design that passes. Idle power has no own script yet.
