# K-clock resampler (kclock_resampler)

The k-clock resampler of a swept-source OCT acquisition chip, as a flat sky130hd block. It takes four 14-bit samples
per channel per clk_core cycle from two polarization channels, finds the fringe edges of the Mach-Zehnder k-clock in a
32-bit phase word, smooths their times with a second-order tracking loop, and interpolates both channels at those
times with a 6-tap cubic Farrow filter. The history of 2,048 samples per channel is held in eight
sky130_sram_1kbyte_1rw1r_32x256_8 macros. K-samples leave four per channel per clk_qtr cycle on a 128-bit stream to the
FFT line processor. Control and status sit behind an AXI4-Lite slave on clk_half. clk_core runs at 80 MHz, and
clk_half and clk_qtr are made inside the block by two clock gates.

![routed layout](runs/images/route-16.png)

Main (route-16, built at 2ba9106 and again at 90ad313 with the same final DEF) is **not signed off**. `make signoff` on it gives SIGNOFF OPEN
(runs/route-16.rst): every sign-off check passes but the sdc check's SRAM derate items, which stand open as 'tool:'
rows (below), and `make clock-check` misses the 3.5 ns insertion limit at ss after three attempts; both stand in
signoff/pending.
Main times the SRAMs by corner: their delay arcs and setup and hold checks are scaled from the typical view by the
kit's tt-to-corner ratio with the 5% OCV on top (2.2 late at ss, 0.59 early at ff; specification, Timing
budgets). Sign-off reads the early
check factor below 1 as one that helps, which is wrong for the macro's negative hold constraints; that item stands in
signoff/pending as a 'tool:' row, with `make sram-derate` in its place. Since a release needs `signoff run
--release` with nothing open, release 1.1 (tag `v1.1`, commit a26cf94, route-14) stays the latest release. It is
not signed off either: `signoff run --release` passes on it (runs/release-1.1.rst), but it misses the insertion limit
at ss, and its SRAM paths were timed on the typical view with 10% at every corner. Release 1.0 (tag `v1.0`, route-5)
is superseded.

Setup and hold figures of paths into and out of the SRAMs are estimates, since the kit has a typical view of the
macro only.

## Targets and results

| Target | Specification | Main (route-16, 2ba9106) | Release 1.1 (route-14, a26cf94) | Run |
|---|---|---|---|---|
| Throughput | 1 k-sample per channel per clk_core cycle | 1.000 (`FIGURE ksamples_per_cycle`, run `test=workload`) | 1.000 | [route-16](runs/route-16.rst), [route-14](runs/route-14.rst) |
| Size | about 38,000 cells, TAPS 4 to 6 | 37,331 cells at TAPS = 6 | 37,331 cells | same |
| Setup, clk_core 12.5 ns at ss 1.60 V 100 C | slack >= 0 | +0.415 ns, extracted (func, all clocks; the read address path into u_ch1_bank2, an estimate); SRAM paths +0.415 ns into and +1.450 ns out of the macros (estimates, SRAM derated by corner) | +0.465 ns (SRAM paths estimates at the typical view plus 10%) | same; `make macro-timing` |
| Hold at ss and ff | slack >= 0, 50 ps uncertainty | func +0.324, +0.128, +0.053 ns at ss, tt, ff; shift +0.318, +0.128, +0.053 ns; SRAM paths +0.234 ns at ff (estimate) | func +0.364, +0.137, +0.055 ns; shift +0.323, +0.136, +0.055 ns (SRAM paths estimates at the typical view less 10%) | same |
| Clock slew at register clock pins | at most 150 ps at tt | 132.37 ps, 0 of 3,809 pins over | 131.24 ps, 0 over | same |
| Slew, capacitance, fanout (sign-off's electrical check) | within the Liberty and SDC limits | 0 pins over at every corner (worst slew at ss 0.378 ns) | 0 pins over | same |
| Insertion delay, clk_core, clk_half, clk_qtr | at most 3.5 ns | 5.320, 5.024 and 5.081 ns at ss (miss); 1.928, 1.805 and 1.824 ns at ff | 5.304, 5.183 and 5.034 ns at ss (miss); 1.933, 1.850 and 1.813 ns at ff | `make clock-check` in the same |
| Skew within a clock / clk_core to divided clocks | 0.6 ns / 0.7 ns at both corners | ss: 0.502, 0.043, 0.178 / 0.298 and 0.225; ff: 0.176, 0.019, 0.063 / 0.127 and 0.126 | ss: 0.546, 0.054, 0.212 / 0.300 and 0.238; ff: 0.204, 0.020, 0.075 / 0.084 and 0.091 | `make clock-check` in the same |
| Idle standard-cell power | at most 15% of full load | 14.2% (9.560 of 67.406 mW at tt after a drained sweep; 9.551 mW from reset) | 14.2% (9.539 of 67.212 mW) | `make idle-power` in the same |
| Static IR drop | 3% per rail, 6 mW per SRAM | 0.39% (7.09 mV), fed at both ends of each met5 strap | 0.39% (7.10 mV) | same |
| Utilization | 45% | 45.19% final (`make utilization`, 45 +- 1%) | 45.16% | same |
| Outline | 1.5:1, long side east-west | core 2,586.58 x 1,724.48 um (1.500:1), die 2,627.06 x 1,800.64 um, 4.730 mm2 | the same | [route-16](runs/route-16.rst) |
| Layers | signals met1 to met4, power met4 and met5 | as set, held by `make check-floorplan` | the same | [place-1](runs/place-1.rst), 1d3e7c5 |
| Scan | 8 chains | 8 chains of 476 and 477 flops; `make scan-shift` passes on the final netlist | the same, passes | [route-16](runs/route-16.rst), [route-14](runs/route-14.rst) |
| Trigger synchronizer MTBF | 20,000 units for ten years (2.0e5 years) | 5.2e39 years with 2 stages | the same | `tclsh spice/sync_mtbf/mtbf.tcl`, 2765913 |
| Coverage | 90% of lines and branches | 100% of counted lines and branches (constant functions left out, with reasons) | 100% and 100% | [route-16](runs/route-16.rst), [release 1.1](runs/release-1.1.rst) |
| Mutants | 26 of 30, and 14 of 20 in control | 96.7% and 95.0% by the design's own bench, as a release counts them; 100% with the gate probe bench | the same | same |
| Hand-off views | GDS, abstract LEF, Liberty at ss and ff, block SDC, netlist, SPEF | `make views views-check` pass; `make views-fault` catches each bad input | the same | [route-16](runs/route-16.rst), [integration notes](doc/integration.rst) |
| Sign-off | SIGNOFF PASS and the own checks pass | not signed off: SIGNOFF OPEN (28 checks pass, sdc open on 'tool:' rows), insertion at ss | not signed off (insertion at ss); SIGNOFF PASS with `--release`, 30 checks pass | [route-16](runs/route-16.rst), [release 1.1](runs/release-1.1.rst), tag `v1.1` |

## Documents

- [Specification](doc/specification.rst): function, arithmetic, pipeline, clocks, resets, floorplan and budgets
- [Interface specification](doc/interface.rst): ports, registers, and the outcome where requests meet
- [Design review](doc/design_review.rst): findings on the plan and the tests or runs that cover them
- [Integration notes](doc/integration.rst): pins, clocks, resets, scan, power and the hand-off views
- [Runs](runs/runs.rst): table of flow and sign-off runs, with a record of each

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it is signed off.
It also needs OpenROAD-flow-scripts with OpenROAD and Yosys, SymbiYosys with Yices for the clock gating proofs, the
sky130A PDK with its SRAM macros under `$PDK_ROOT`, Verilator, Icarus Verilog, ngspice, KLayout, Python 3 with NumPy,
and make.

## Test

```
make ci
```

This runs `signoff run signoff/kclock_resampler.toml --only lock,design,bench,coverage,mutants`, the model's own
checks, the clock gating proofs with their fault cases (`make prove prove-fault`), the SRAM derate check with its
fault case (`make sram-derate sram-derate-fault`), the flow from synthesis through global and detailed placement, `signoff run --early` on the placed database,
the floorplan and scan target check with its fault cases, a comparison of the committed IR feed points with the
grid, and the four-state and scan shift simulations with their fault cases. `.ci/run` installs what it needs and
calls it.

`make signoff` builds the block from synthesis to GDS with the ECO stage on the routed block, runs the four-state
simulation on the RTL and the scan shift simulation on the final netlist, `signoff run signoff/kclock_resampler.toml` in both modes, then `make clock-check`, `make macro-timing` (a report
of the worst setup and hold slack into and out of the SRAMs in each mode at each corner), `make sram-derate`,
`make idle-power`, `make utilization` and `make views views-check`, and fails if any of them fails, so it ends with
status 2 while `make clock-check` misses the insertion limit or sign-off fails. route-15's record gives the stage times up to the antenna stage at 8 threads, route-16's those of the ECO stage. `make views` writes the hand-off views (GDS, abstract LEF, Liberty at ss, tt and ff, stand-alone SDCs,
netlists and SPEFs) into build/views from the final database and sign-off's SPEFs. Each own check has a fault target (`make clock-check-fault`,
`make idle-power-fault`, `make utilization-fault`, `make views-fault` and so on) that must see it fail on a bad input.
Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds`, `make report`,
`make image`, `make images`.

## Open items

- The antenna repair leaves 3,000 diodes on 796 nets of route-16, up to 85 on csb1 of u_ch1_bank2 and 20 to 31 on a
  dozen nets to a single buffer input. The ECO slew round's buf_8 beside csb1 takes 0.42 ns at ss to drive them,
  which makes the read address path into u_ch1_bank2 the worst setup path (+0.415 ns, an estimate). Why the repair
  adds so many diodes to one pin was not examined.
- Sign-off reads the SRAM's early -cell_check derate (0.90 at ss and tt, 0.59 at ff) as one that helps, which holds
  for positive hold constraints only; the macro's are all -0.056 ns, so a factor below 1 makes its hold checks
  harder. The sdc check's derate items stand in signoff/pending as 'tool:' rows, and `make sram-derate` stands in for
  them: it reads the factors from the constraints and the macro's constraint tables, and fails on a Liberty whose
  hold table starts above 0 (`make sram-derate-fault`). The SRAM's corner factors come from the kit's flip-flop
  (specification, Timing budgets), not from a characterized view of the macro, so every SRAM path figure is an
  estimate.
- The clock tree misses the 3.5 ns insertion limit at ss by 1.5 to 1.8 ns on all three clocks after three tree
  structures (`make clock-check` on route-16: 5.320, 5.024 and 5.081 ns); skew and the crossings pass, and ff passes.
  The specification's Clock tree section gives the stage budget: the west pin lies about 3.1 mm from the farthest
  sinks, which puts the floor near 3.4 ns. clk_core also carries 0.40 ns of root delay from the ECO stage, because
  the tree stage balances it with `scan_mode` free (specification, ECO on the routed block). A tree stage that
  balances with `scan_mode` held low (route-6, branch tree-func) gave 4.792 ns of insertion at ss, but clk_core's
  skew rose to 0.647 ns; it is not merged.
- The root delay moves clk_core's leaves 0.4 ns later against the clk_qtr gate's clock pin, which sits at the root.
  On route-15 that put the gate's enable at -0.238 ns; the hold round's repeater thinning mended it (+0.587 ns worst
  setup after the hold round on route-15 and on route-16), but the enable still runs about 1 mm from the edge decoder to the gate at the east edge.
- clk_core's skew at ss passes at 0.502 ns on route-16, as on route-15, with no cell from the ECO stage's skew round; on route-14 it
  needed 14 delay cells after the tree, route and clock round had left 0.647 ns. The tree stage itself does not
  balance the gated regions against each other once routed.
- The global route stage needs three sessions and two full routes (specification, Global route), because the
  incremental route after the repairs ended congested on route-8 and route-15 while a full route of the same
  placement had none.
- Idle power passes at 14.2% (route-16). The check measures one corner (tt), from zero-delay simulation. Earlier
  attempts are in runs/route-5.rst to runs/route-12.rst: a write-path parity split (16.6% and 20.6%), eleven leaf
  clock gates (14.0% and 14.4%, with clk_core's skew at 1.073 ns), and a fifth root gate that stopped in global
  routing.
- Until route-4, `make clock-check` read the flow's constraints with `scan_mode` free, which put clk_core 0.4 ns
  later at ss than sign-off sees it; route-3's clock figures in runs/route-3.rst come from that reading.
- The mutants that survived route-2 (13, 95 and 28) are caught by the gate probe bench, which counts for the mutant
  and coverage checks but not at a release; by the design's own bench alone 29 of 30 and 19 of 20 are caught.
- The placer puts both interpolators in the middle band, not in the outer bands that the plan draws
  (runs/images/route-16-placement.png), which spreads the gated clock branch over the whole die.
- The power grid uses met4 and met5 straps at the kit's stock pitch. The ir check passes at 7.09 mV, with the SRAMs at
  the 6 mW estimate.
- Only main is kept between sessions here: branch commits that older run records cite are not in the repository
  (runs/runs.rst).
