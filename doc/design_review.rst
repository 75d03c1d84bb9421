Design review
=============

The plan was reviewed before design work by engineers outside it, who worked concrete cases through the requirements
and the plan and reported faults they could show. A second reading of the plan added cases S1 to S3, and a reading of
route-2's records, the specification and the flow added C1 to C9, and work on the ECO stage added C10. The table keeps
each finding in our terms, the fix that went into the specification, and the test or run that covers it. A bench run
is named by its plusargs (``test=NAME``), and a flow run by its record in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The first sweep after a core reset reads history that was never written. With the write pointer at 400 and a
       delay of 1,200, the read position wraps to 1,258 and about 200 k-samples come from unwritten words.
     - high
     - A fill counter, cleared by the core reset and saturating at 511 words, bounds the oldest readable entry, and
       the clamp in the History memory section of the specification uses it.
     - ``test=core_reset`` (sweep at delay 1,500 before the history is full)
   * - R2
     - clk_qtr from a divider register and branch muxes reaches about 4.0 to 4.3 ns of insertion delay at ss, over the
       3.5 ns limit, and clk_core would need padding to stay within 0.7 ns of it.
     - high
     - The divided clocks are clk_core through two ``sdlclkp`` gates enabled by the divider counter, as generated
       clocks on the gate outputs. Scan opens the gates through the test enable, so there are no branch muxes.
     - clock reports after CTS, global route and extraction at both corners, and ``make clock-check`` (runs/route-1.rst, runs/route-2.rst); crossing skew passes, the 3.5 ns insertion limit is missed at ss (5.50 ns on route-2)
   * - R3
     - The SRAM address and mask pins carry a 0.04 ns max_transition that no driver meets at ss into 8 fF, so
       ``electrical`` fails and repair_design stops with RSZ-0090. addr1[0] lies on the outer macro edge, about 1.6 mm
       from the loop.
     - high
     - The flow reads a run-time copy of the macro view without that limit, the constraints set a max transition on
       those pins, and the pins are listed under ``[[timing.macro_pin]]`` with the reason. The address distance in the
       budget is 1.6 mm.
     - runs/place-1.rst (``signoff --early`` passes ``sdc`` with the macro pins listed); runs/route-2.rst (no listed SRAM pin in the ``electrical`` misses, ``sdc`` passes)
   * - R4
     - The locked ``cells = 76000`` lets synthesis hold 114,000 cells, three times the 38,000 estimate.
     - high
     - No change. 38,000 is an estimate, and synthesis settings alone move the count by half. The size is held by
       choosing ``TAPS`` from the count at the first synthesis, without padding or cutting function.
     - runs/synth-taps.rst (22,402, 34,080 and 37,261 cells at 4, 5 and 6 taps)
   * - R5
     - Error subtraction, gain shift, update, delay subtraction and clamp in one loop cycle sum to about 17.4 ns at ss.
     - medium
     - The delay is subtracted at the timestamp, the recursion alone closes in one cycle with the prediction in
       carry-save form, and the clamp moved into the read-address cycle.
     - runs/place-1.rst (clk_core +1.035 ns at ss after placement); runs/route-2.rst (setup +0.592 ns at ss, extracted)
   * - R6
     - The delay measurement takes the wrong edge: a trigger while fringes of the old line still arrive gives an
       interval of a few samples, a stale previous-phase bit in a gated decoder makes a false edge at wake, and a first
       edge more than 2,048 samples late wraps the interval.
     - medium
     - The line and the measurement start at the first edge at least ``BLANK`` samples after the trigger, the decoder
       runs on the free clock, the interval counter saturates at 2,047, and with no edge by 1,500 samples plus the
       offset the delay is kept and ``NO_EDGE`` is set.
     - ``test=delay``
   * - R7
     - A ``div_sync`` restart that loads the counter forward shortens a clk_qtr period to 3 cycles, and other phases
       send 5 or 6 k-samples to a 4-lane beat.
     - medium
     - A restart only delays the next divided edges (clk_qtr at most 7 cycles), the packer queue holds three
       k-samples per channel beyond two beats, and a restart out of phase sets ``DIVIDER_RESTART``.
     - ``test=divider``
   * - R8
     - The clk_qtr gate can freeze ``m_axis_tvalid`` and ``m_axis_tlast`` high at the end of a line, so the FFT block
       reads the last beat again in every clk_qtr cycle of the idle time.
     - medium
     - The clk_qtr gate closes only after a clk_qtr edge has cleared ``tvalid``.
     - ``test=line_end``
   * - R9
     - A ``div_sync`` pulse during the core reset is lost if its register is reset, so the dividers keep their
       power-up phase.
     - medium
     - The ``div_sync`` register and the divider counter have no functional reset.
     - ``test=core_reset``
   * - R10
     - The ports on the divided clocks have no stated phase at the boundary, and a one-cycle difference from a
       neighbour puts AXI capture inside the input window.
     - high
     - ``div_sync`` carries the divided clocks' phase. The Interface specification states the clk_core edge of the
       first clk_half and clk_qtr edges after the sampling edge, and the integration notes ask the neighbours for the
       same convention.
     - ``test=divider``
   * - R11
     - With a gated decoder, the phase words of the trigger cycle and the next one or two are never decoded, so the
       delay comes out one k-clock period long and the line loses its first k-samples.
     - medium
     - The input stage, the edge decoder and sweep control run on the free clock, and the trigger opens the idle gate
       in the cycle in which it is taken.
     - ``test=wake``
   * - R12
     - Status counters on clk_half sample clk_core pulses every other cycle, so 10 consecutive clamps count as 5.
     - medium
     - The counters sit on clk_core and are read over the synchronous path into the register file.
     - ``test=wake`` (clamp every cycle, counter reads N)
   * - R13
     - The limits hold neither the trigger synchronizer's stage count nor a bound on the asynchronous inputs' delay.
     - medium
     - No change to the limits. The crossing entries in the sign-off configuration follow the implementation, with
       the stage count from the MTBF calculation, and the specification states the ``max_delay`` bound that the
       constraints apply.
     - ``signoff --early`` (``constrained`` and ``sdc`` pass with max_delay 6.5 ns, runs/place-1.rst); runs/route-2.rst (``crossings``, ``constrained`` and ``sdc`` pass on the final netlist)
   * - S1
     - A delay measured in a sweep takes effect after that sweep's first edges, so the loop smooths a step of the
       delay into the line. With the active delay at 400, a measurement of 440 and edges 4 samples apart, the loop
       sees 9,600, 9,604, then 9,568, and the read position stays about 35 samples off for tens of k-samples.
     - medium
     - The delay measured in one sweep becomes active at the next trigger, before any edge of that sweep is
       timestamped, and the loop is seeded afresh from the line's first edge.
     - ``test=delay`` (measured delay applied at the next trigger)
   * - S2
     - Nothing defines the end of a sweep. After 1,026 edges the packer holds two k-samples per channel, ``tlast`` is
       never sent, the next line is shifted by two lanes, and the idle gate either never closes or closes on held
       samples.
     - medium
     - ``LINE_LENGTH`` sets the line in beats, with ``tlast`` on the last one, and later edges are ignored. A line ends
       short at a new trigger or after 256 valid words without an edge, padded with zero lanes (or a zero beat) and
       marked by ``tlast``.
     - ``test=line_end``
   * - S3
     - An asynchronous reset assertion corrupts the domain that stays out of reset. ``axi_aresetn`` asserted just
       before a clk_core edge clears the gain and limit registers while the loop samples them, and ``core_rst_n``
       clears ``m_axis_tvalid`` and the counters at any moment relative to the FFT block and the AXI read register.
     - medium
     - Both reset synchronizers assert and release synchronously, so every reset change follows a clock edge and is
       timed. The configuration is sampled at the trigger, so an AXI reset in mid-sweep does not reach the loop.
     - ``test=axi_reset``, ``test=core_reset``; sign-off timing with the resets' paths
   * - C1
     - Insertion delay at ss was 5.504, 5.483 and 5.143 ns against 3.5 ns in route-2, and rested on one tree
       structure: one trunk and tap per branch, the tree builder's five or six levels below it, delay chains ahead of
       the faster gates and 503 leaf trims.
     - high
     - Three structures were judged on route-2's placement (specification, Clock tree), and the regional tree was
       kept: regions of at most 400 sinks, each with its own trunk and tap, balanced at the taps, with the common
       part ahead of the gate. The stage budget in the specification shows the limit at the floor of what the west
       pin and the outline allow, about 3.4 ns for an ideal repeater chain to the farthest sink. Open at ss.
     - ``make clock-check`` in runs/route-5.rst: 5.464, 5.124 and 5.210 ns at ss (miss), 1.979, 1.845 and 1.874 ns
       at ff
   * - C2
     - clk_core skew was 0.612 ns at ss against 0.6 ns in route-2.
     - medium
     - The regional tree and the leaf trim on placement and on global routes. The ECO stage puts back the arrival
       that its clock edits gain, and the 0.4 ns by which the tree stage's reading of clk_core was late (C10).
     - ``make clock-check`` in runs/route-5.rst: 0.573 ns at ss, 0.197 ns at ff; crossings 0.328 and 0.342 ns.
       After the RTL change of C4 the tree, route and clock round left 0.649 ns at ss (route-13); the ECO stage's
       skew round (ec102fa) delays the earliest leaves on the clock round's own extraction: 0.546 ns at ss and
       0.204 ns at ff, crossings 0.300 and 0.238 ns, in runs/route-14.rst (release 1.1)
   * - C3
     - Clock and pin slew on routed clock nets: 85 pins over 0.5 ns at ss and 34 clock pins over 150 ps at tt in
       route-2.
     - medium
     - The ECO stage's clock round sizes, twins or repeats the drivers of slow clock nets on the routed block. A slow
       net's SRAM clock pins go to a twin of their own, and its register pins are cut into groups within 400 um of the
       driver, with a repeater for a group beyond it.
     - sign-off in runs/route-5.rst: 0 pins over the slew limit at ss; 0 register clock pins over 150 ps at tt
       (worst 130.7 ps; route-4 left 3 at 184.7 ps)
   * - C4
     - Idle power was 16.3% of full load, and its causes were not broken down.
     - high
     - ``make idle-power`` now measures idle from reset and after a drained sweep, holds the worse to 15%, and breaks
       idle and full-load power down by unit, group and part of the tree. The largest causes are the write data
       chains to the SRAMs (4.1 mW in idle), the free branch's tree (2.7 mW) and about 290 free-branch registers that
       hold in idle and are clocked every cycle (1.1 mW of clock pins). Clock gates near the leaves for those
       registers are the next step, an RTL change with this breakdown as its reason. A write-path change that loaded the
       samples by word parity (273e63e) saved 2.68 mW on the write data nets but measured 16.6%, because the placer
       moved the copies away from the west pins, and was taken out (190be46). Built again with the copies moved into a
       120 um band at the west pins, it measured 20.6%, because each bit then needs two long repeater chains to the
       banks (runs/route-5.rst). An analysis of route-5's idle VCDs against its final netlist finds 285
       free-branch registers (180 in the edge decoder, 99 in the tracking loop, 6 in clock control) that hold in both
       idle cases behind load enables that stay low. The largest group, 122 registers, loads on ``trigger_taken``.
       Their clock pins draw 1.097 mW in idle, and 13 leaf nets that serve only them another 0.444 mW, by the per-pin
       figures of the idle power logs. Eleven clock gates for them, with the registers' load conditions as enables
       (branch leaf-gates, 2ce9595), measured 14.0% on route-7 (9.338 of 66.814 mW after a drained sweep): the edge
       decoder and tracking loop fell from 1.162 to 0.147 mW in idle and the free branch's tree from 2.433 to 1.006
       mW. That build fails sign-off on clock slew (15 pins, 180 ps at tt) and data slew (42 pins), and its
       regrouped tree (route-8) stopped on global-route congestion. With a full final global route, three clock
       rounds and a data-net repair in the ECO stage, route-10 on the branch passes sign-off and measures 14.4%, but
       misses clk_core's skew (1.073 ns) and the clk_half crossing (0.804 ns) at ss, which main meets, so the gates
       are not on main. Main then moved the edge decoder's 26 registers that hold in idle (194 flip-flops) to the
       gated branch behind the idle gate's own enable, with a k-induction proof that the enable covers every change of
       them (a42a2b9, ``make prove``): route-11 measures 13.9% (9.522 of 68.375 mW), and the decoder draws 0.04 mW in
       idle instead of 0.75. That build failed sign-off's electrical check (32 pins at ss); route-14, with the ECO
       stage's split data-net repair and skew round, passes sign-off and measures 14.2%, and is release 1.1. Closed.
     - ``make idle-power`` in runs/route-5.rst: 16.6% (11.186 of 67.202 mW), drained 11.183 mW; runs/route-7.rst:
       14.0% on branch leaf-gates; runs/route-10.rst: 14.4% (9.596 of 66.773 mW) on branch leaf-gates;
       runs/route-11.rst: 13.9% (9.522 of 68.375 mW) on main at a42a2b9, sign-off failing on slew;
       runs/route-14.rst: 14.2% (9.539 of 67.212 mW after a drained sweep, 9.530 mW from reset), SIGNOFF PASS,
       release 1.1
   * - C5
     - Shift hold at ff missed by 0.036 ns after routing, and the flow had no stage on the routed block.
     - high
     - A scripted ECO stage on the routed block (specification, ECO on the routed block): a clock round, six surveys
       of one mode and corner each, and a hold round of delay cells chosen from the surveys' figures, each round routed
       and repaired for antennas.
     - sign-off in runs/route-5.rst: hold +0.044 ns (func, ff), +0.176, +0.078 and +0.032 ns (shift, ss, tt, ff)
   * - C6
     - One antenna net was left after the post-route repair in route-2.
     - medium
     - The ECO stage repairs antennas on the routed wires in each round, and routes again after destroying the wires
       of a net whose pin the router found without an access point (DRT-1231).
     - sign-off in runs/route-5.rst: 0 nets (47 in route-3)
   * - C7
     - The core held 47.8% of cells, taps and macros against 45%, and the die margins had no stated reason.
     - medium
     - The outline is taken from route-2's final area with taps at 45% (core 2,586.58 by 1,724.48 um), the die
       margin in y follows from the macro grid and is 38.08 um, and ``make utilization`` measures the final figure
       within 1%.
     - ``make utilization`` in runs/route-5.rst: 45.20%; die 4.730 mm2
   * - C8
     - Mutants 13 and 95 (the idle gate's busy terms) and 28 (a line end with three complete beats queued) survived.
     - medium
     - A probe bound to the clock gate cells lets the bench check when the idle and clk_qtr gates pass edges, and the
       interface specification states the outcome of a line end at a full queue, which ``test=line_end`` drives.
     - ``signoff run --only mutants``: 30 of 30 and 20 of 20 with the extra bench (96.7% and 95% by the design's own
       bench alone)
   * - C9
     - The committed pictures showed the power straps over everything and hardly any cells.
     - low
     - ``make images`` draws the placement by top-level instance, the clock nets by branch and the routed layout with
       the straps dimmed.
     - runs/images/route-5-placement.png, route-5-clock.png and route-5.png
   * - C10
     - The clock check, and the clock tree stage, read the flow's constraints with ``scan_mode`` free. OpenSTA then
       times clk_core through the root mux 0.405 ns later at ss than with the functional case analysis, while the
       divided clocks keep their latency, so the tree balanced them to a clk_core later than sign-off sees, and the
       check reported route-3's crossings at 0.532 and 0.303 ns where the functional reading gives 0.937 and 0.709 ns.
     - high
     - The clock check reads the functional SDC after the parasitics, as sign-off does. The ECO stage measures the
       offset and puts delay cells for it ahead of the free and gated branches. A tree stage that balances with
       ``scan_mode`` held low (route-6, branch tree-func) took clk_core's insertion at ss from 5.464 to 4.792 ns and
       setup from +0.184 to +0.580 ns, but left clk_core's skew at 0.647 ns and one data net over the slew limit, so
       it is not merged. Open.
     - ``make clock-check`` in runs/route-5.rst: crossings 0.328 and 0.342 ns at ss
