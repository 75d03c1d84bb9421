# K-clock resampler (kclock_resampler)

The k-clock resampler of a swept-source OCT acquisition chip, as a flat sky130hd block. It takes four 14-bit samples
per channel per clk_core cycle from two polarization channels, finds the fringe edges of the Mach-Zehnder k-clock in a
32-bit phase word, smooths their times with a second-order tracking loop, and interpolates both channels at those
times with a 6-tap cubic Farrow filter. The history of 2,048 samples per channel is held in eight
sky130_sram_1kbyte_1rw1r_32x256_8 macros. K-samples leave four per channel per clk_qtr cycle on a 128-bit stream to the
FFT line processor. Control and status sit behind an AXI4-Lite slave on clk_half. clk_core runs at 80 MHz, and
clk_half and clk_qtr are made inside the block by two clock gates.

![routed layout](runs/images/route-14.png)

Release 1.1 (tag `v1.1`, commit a26cf94) is **not signed off**. `signoff run --release` gives SIGNOFF PASS on
route-14 (runs/release-1.1.rst), a block built from a clean clone with an empty build folder by `make signoff`
(runs/route-14.rst), but one target that the project checks itself is missed after three attempts and stands open in
signoff/pending: the 3.5 ns insertion limit at ss (`make clock-check`), so `make signoff` ends with status 2. Idle power, which release 1.0 missed, passes at 14.2%, since
sweep control's and the edge decoder's registers that hold in idle sit on the gated clock branch (a42a2b9, an RTL
change after the freeze at c718fbc, with a proof). Release 1.0 (tag `v1.0`, route-5) is superseded.

## Targets and results

| Target | Specification | Release 1.1 (route-14, a26cf94) | Release 1.0 (route-5, d6eca68) | Run |
|---|---|---|---|---|
| Throughput | 1 k-sample per channel per clk_core cycle | 1.000 (`FIGURE ksamples_per_cycle`, run `test=workload`) | 1.000 | [route-14](runs/route-14.rst), [route-5](runs/route-5.rst) |
| Size | about 38,000 cells, TAPS 4 to 6 | 37,331 cells at TAPS = 6 | 37,253 cells | same |
| Setup, clk_core 12.5 ns at ss 1.60 V 100 C | slack >= 0 | +0.465 ns, extracted (func, all clocks) | +0.184 ns | same |
| Hold at ss and ff | slack >= 0, 50 ps uncertainty | func +0.364, +0.137, +0.055 ns at ss, tt, ff; shift +0.323, +0.136, +0.055 ns | func +0.044 ns at ff; shift +0.176, +0.078, +0.032 ns | same |
| Clock slew at register clock pins | at most 150 ps at tt | 131.24 ps, 0 of 3,809 pins over | 130.7 ps, 0 over | same |
| Slew, capacitance, fanout (sign-off's electrical check) | within the Liberty and SDC limits | 0 pins over | 0 pins over | same |
| Insertion delay, clk_core, clk_half, clk_qtr | at most 3.5 ns | 5.304, 5.183 and 5.034 ns at ss (miss); 1.933, 1.850 and 1.813 ns at ff | 5.464, 5.124 and 5.210 ns at ss (miss); 1.979, 1.845 and 1.874 ns at ff | `make clock-check` in the same |
| Skew within a clock / clk_core to divided clocks | 0.6 ns / 0.7 ns at both corners | ss: 0.546, 0.054, 0.212 / 0.300 and 0.238; ff: 0.204, 0.020, 0.075 / 0.084 and 0.091 | ss: 0.573, 0.074, 0.234 / 0.328 and 0.342; ff: 0.197, 0.025, 0.080 / 0.122 and 0.110 | `make clock-check` in the same |
| Idle standard-cell power | at most 15% of full load | 14.2% (9.539 of 67.212 mW at tt after a drained sweep; 9.530 mW from reset) | 16.6% (11.186 of 67.202 mW, miss) | `make idle-power` in the same |
| Static IR drop | 3% per rail, 6 mW per SRAM | 0.39% (7.10 mV), fed at both ends of each met5 strap | 0.40% (7.12 mV) | same |
| Utilization | 45% | 45.16% final (`make utilization`, 45 +- 1%) | 45.20% | same |
| Outline | 1.5:1, long side east-west | core 2,586.58 x 1,724.48 um (1.500:1), die 2,627.06 x 1,800.64 um, 4.730 mm2 | the same | [route-14](runs/route-14.rst) |
| Layers | signals met1 to met4, power met4 and met5 | as set, held by `make check-floorplan` | the same | [place-1](runs/place-1.rst), 1d3e7c5 |
| Scan | 8 chains | 8 chains of 476 and 477 flops; `make scan-shift` passes on the final netlist | the same, passes | [route-14](runs/route-14.rst), [route-5](runs/route-5.rst) |
| Trigger synchronizer MTBF | 20,000 units for ten years (2.0e5 years) | 5.2e39 years with 2 stages | the same | `tclsh spice/sync_mtbf/mtbf.tcl`, 2765913 |
| Coverage | 90% of lines and branches | 100% of counted lines and branches (constant functions left out, with reasons) | 100% and 100% | [release 1.1](runs/release-1.1.rst), [release 1.0](runs/release-1.0.rst) |
| Mutants | 26 of 30, and 14 of 20 in control | 96.7% and 95.0% by the design's own bench, as the release counts them; 100% with the gate probe bench | the same | [release 1.1](runs/release-1.1.rst), [release 1.0](runs/release-1.0.rst) |
| Hand-off views | GDS, abstract LEF, Liberty at ss and ff, block SDC, netlist, SPEF | `make views views-check` pass; `make views-fault` catches each bad input | the same | [route-14](runs/route-14.rst), [integration notes](doc/integration.rst) |
| Sign-off | SIGNOFF PASS and the own checks pass | not signed off (insertion at ss); SIGNOFF PASS with `--release`, 30 checks pass | not signed off (insertion at ss, idle power); SIGNOFF PASS with `--release`, 30 checks pass | [release 1.1](runs/release-1.1.rst), tag `v1.1`; [release 1.0](runs/release-1.0.rst), tag `v1.0` |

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
status 2 while `make clock-check` misses the insertion limit. In route-14 it took about 3 h 50 at 8 threads: 1 h 45
to the routed block (global route 37 minutes, detailed route 30), 1 h 10 in the ECO stage's three rounds and their
surveys, 45 minutes in sign-off and 15 in the own checks. `make views` writes the hand-off views (GDS, abstract LEF, Liberty at ss, tt and ff, stand-alone SDCs,
netlists and SPEFs) into build/views from the final database and sign-off's SPEFs. Each own check has a fault target (`make clock-check-fault`,
`make idle-power-fault`, `make utilization-fault`, `make views-fault` and so on) that must see it fail on a bad input.
Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds`, `make report`,
`make image`, `make images`.

## Open items

- The clock tree misses the 3.5 ns insertion limit at ss by 1.5 to 1.8 ns on all three clocks after three tree
  structures (`make clock-check` on route-14: 5.304, 5.183 and 5.034 ns); skew and the crossings pass, and ff passes.
  The specification's Clock tree section gives the stage budget: the west pin lies about 3.1 mm from the farthest
  sinks, which puts the floor near 3.4 ns. clk_core also carries 0.39 ns of root delay from the ECO stage, because
  the tree stage balances it with `scan_mode` free (specification, ECO on the routed block). A tree stage that
  balances with `scan_mode` held low (route-6, branch tree-func) gave 4.792 ns of insertion at ss, but clk_core's
  skew rose to 0.647 ns; it is not merged.
- clk_core's skew at ss passes at 0.546 ns only because the ECO stage's skew round adds 14 delay cells ahead of the
  earliest leaves after the tree, route and clock round have left 0.647 ns (route-14). The tree stage itself does
  not balance gated region 6 (latest, 5.26 to 5.30 ns) against regions 1, 5 and 7 and the free branch's west leaves
  (4.69 to 4.78 ns) once routed. The round trades setup on the paths that those leaves launch (1.46 ns or more of
  slack was there) and adds hold work at ff.
- The ECO stage's data-net repair took two nets on route-14, both long nets of repair buffers that run from the
  middle band over an SRAM row; the placer's and resizer's buffering of such nets is not changed.
- Idle power passes at 14.2% (route-14). The check measures one corner (tt), from zero-delay simulation. Earlier
  attempts are in runs/route-5.rst to runs/route-12.rst: a write-path parity split (16.6% and 20.6%), eleven leaf
  clock gates (14.0% and 14.4%, with clk_core's skew at 1.073 ns), and a fifth root gate that stopped in global
  routing.
- Setup at ss has 0.465 ns of margin on route-14.
- Until route-4, `make clock-check` read the flow's constraints with `scan_mode` free, which put clk_core 0.4 ns
  later at ss than sign-off sees it; route-3's clock figures in runs/route-3.rst come from that reading.
- The mutants that survived route-2 (13, 95 and 28) are caught by the gate probe bench, which counts for the mutant
  and coverage checks but not at a release; by the design's own bench alone 29 of 30 and 19 of 20 are caught.
- The placer puts both interpolators in the middle band, not in the outer bands that the plan draws
  (runs/images/route-14-placement.png), which spreads the gated clock branch over the whole die.
- The power grid uses met4 and met5 straps at the kit's stock pitch. The ir check passes at 7.10 mV, with the SRAMs at
  the 6 mW estimate.
- Only main is kept between sessions here: branch commits that older run records cite are not in the repository
  (runs/runs.rst).
