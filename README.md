# K-clock resampler (kclock_resampler)

The k-clock resampler of a swept-source OCT acquisition chip, as a flat sky130hd block. It takes four 14-bit samples
per channel per clk_core cycle from two polarization channels, finds the fringe edges of the Mach-Zehnder k-clock in a
32-bit phase word, smooths their times with a second-order tracking loop, and interpolates both channels at those
times with a 6-tap cubic Farrow filter. The history of 2,048 samples per channel is held in eight
sky130_sram_1kbyte_1rw1r_32x256_8 macros. K-samples leave four per channel per clk_qtr cycle on a 128-bit stream to the
FFT line processor. Control and status sit behind an AXI4-Lite slave on clk_half. clk_core runs at 80 MHz, and
clk_half and clk_qtr are made inside the block by two clock gates.

![routed layout](runs/images/route-5.png)

Release 1.0 (tag `v1.0`, commit d6eca68) is **signed off**: `signoff run --release` gives SIGNOFF PASS with 30 checks
passing on route-5 (runs/release-1.0.rst), a block built from a clean clone with an empty build folder by
`make signoff`. Two targets that the project checks itself are missed there and stand open in signoff/pending: the
insertion limit at ss and idle power.

Main has moved on since the release and is **not signed off**. Sweep control's registers that hold in idle now sit
on the gated clock branch (a42a2b9, an RTL change after the freeze at c718fbc, with a proof). Its build, route-11,
meets idle power at 13.9%, but fails sign-off's electrical check on 32 pins at ss and misses clk_core's skew at ss by
1 ps (runs/route-11.rst). The table gives both: the release's figures, and main's from route-11.

## Targets and results

| Target | Specification | Release 1.0 (route-5) | Main (route-11, a42a2b9) | Run |
|---|---|---|---|---|
| Throughput | 1 k-sample per channel per clk_core cycle | 1.000 (`FIGURE ksamples_per_cycle`, run `test=workload`) | 1.000 | [route-5](runs/route-5.rst), [route-11](runs/route-11.rst) |
| Size | about 38,000 cells, TAPS 4 to 6 | 37,253 cells at TAPS = 6 | 37,331 cells | same |
| Setup, clk_core 12.5 ns at ss 1.60 V 100 C | slack >= 0 | +0.184 ns, extracted (func, all clocks) | +0.272 ns | same |
| Hold at ss and ff | slack >= 0, 50 ps uncertainty | func +0.044 ns at ff; shift +0.176 ns at ss, +0.078 ns at tt, +0.032 ns at ff | func +0.051 ns at ff; shift +0.331, +0.118 and +0.051 ns | same |
| Clock slew at register clock pins | at most 150 ps at tt | 130.7 ps, 0 of 3,809 pins over | 134.67 ps, 0 over | same |
| Slew, capacitance, fanout (sign-off's electrical check) | within the Liberty and SDC limits | 0 pins over | 32 pins over the slew limit at ss (miss) | same |
| Insertion delay, clk_core, clk_half, clk_qtr | at most 3.5 ns | 5.464, 5.124 and 5.210 ns at ss (miss); 1.979, 1.845 and 1.874 ns at ff | 5.581, 5.354 and 5.144 ns at ss (miss); 2.008, 1.910 and 1.854 ns at ff | `make clock-check` in the same |
| Skew within a clock / clk_core to divided clocks | 0.6 ns / 0.7 ns at both corners | ss: 0.573, 0.074, 0.234 / 0.328 and 0.342; ff: 0.197, 0.025, 0.080 / 0.122 and 0.110 | ss: 0.601 (miss), 0.176, 0.072 / 0.295 and 0.264; ff: 0.211, 0.062, 0.024 / 0.103 and 0.117 | `make clock-check` in the same |
| Idle standard-cell power | at most 15% of full load | 16.6% (11.186 of 67.202 mW at tt, miss); 11.183 mW after a drained sweep | 13.9% (9.522 of 68.375 mW after a drained sweep; 9.514 mW from reset) | `make idle-power` in the same |
| Static IR drop | 3% per rail, 6 mW per SRAM | 0.40% (7.12 mV), fed at both ends of each met5 strap | 0.40% (7.13 mV) | same |
| Utilization | 45% | 45.20% final (`make utilization`, 45 +- 1%) | 45.18% | same |
| Outline | 1.5:1, long side east-west | core 2,586.58 x 1,724.48 um (1.500:1), die 2,627.06 x 1,800.64 um, 4.730 mm2 | the same | [route-5](runs/route-5.rst) |
| Layers | signals met1 to met4, power met4 and met5 | as set, held by `make check-floorplan` | the same | [place-1](runs/place-1.rst), 1d3e7c5 |
| Scan | 8 chains | 8 chains of 476 and 477 flops; `make scan-shift` passes on the final netlist | the same, passes | [route-5](runs/route-5.rst), [route-11](runs/route-11.rst) |
| Trigger synchronizer MTBF | 20,000 units for ten years (2.0e5 years) | 5.2e39 years with 2 stages | the same | `tclsh spice/sync_mtbf/mtbf.tcl`, 2765913 |
| Coverage | 90% of lines and branches | 100% of counted lines and branches (constant functions left out, with reasons) | 100% and 100% | [release 1.0](runs/release-1.0.rst), route-11's sign-off |
| Mutants | 26 of 30, and 14 of 20 in control | 29 of 30 and 19 of 20 by the design's own bench, as the release counts them; 30 of 30 and 20 of 20 with the gate probe bench | the same (96.7% and 95.0% by the design's own bench) | [release 1.0](runs/release-1.0.rst), route-11's sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 30 checks pass | SIGNOFF FAIL, 28 pass, electrical fails (miss) | [release 1.0](runs/release-1.0.rst), tag `v1.0`; [route-11](runs/route-11.rst) |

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
checks, the clock gating proofs with their fault cases (`make prove prove-fault`), the flow from synthesis through global and detailed placement, `signoff run --early` on the placed database,
the floorplan and scan target check with its fault cases, a comparison of the committed IR feed points with the
grid, and the four-state and scan shift simulations with their fault cases. `.ci/run` installs what it needs and
calls it.

`make signoff` builds the block from synthesis to GDS with the ECO stage on the routed block, runs the four-state and
scan shift simulations on it, `signoff run signoff/kclock_resampler.toml` in both modes, then `make clock-check`,
`make idle-power`, `make utilization` and `make views views-check`, and fails if any of them fails. In route-5 it took
about 100 minutes at 8 threads: 45 to the routed block, 20 in the ECO stage, 25 in sign-off and 10 in the own
checks. `make views` writes the hand-off views (GDS, abstract LEF, Liberty at ss, tt and ff, stand-alone SDCs,
netlists and SPEFs) into build/views from the final database and sign-off's SPEFs. Each own check has a fault target (`make clock-check-fault`,
`make idle-power-fault`, `make utilization-fault`, `make views-fault` and so on) that must see it fail on a bad input.
Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds`, `make report`,
`make image`, `make images`.

## Open items

- The clock tree misses the 3.5 ns insertion limit at ss by 1.6 to 2.0 ns on all three clocks after three tree
  structures (`make clock-check`); skew and the crossings pass. The specification's Clock tree section gives the
  stage budget: the west pin lies about 3.1 mm from the farthest sinks, which puts the floor near 3.4 ns. clk_core
  also carries 0.4 ns of root delay from the ECO stage, because the tree stage balances it with `scan_mode` free
  (specification, ECO on the routed block). A tree stage that balances with `scan_mode` held low (route-6, branch
  tree-func) gave 4.792 ns of insertion and +0.580 ns of setup at ss, but clk_core's skew rose to 0.647 ns and one
  data net broke the slew limit after the ECO stage, which repairs clock nets only; it is not merged.
- Main is not signed off. route-11 fails sign-off's electrical check on 32 pins at ss: a repair buffer's net into
  `u_history.ch1_taps[11]` and ten antenna diodes (0.994 ns against 0.5 ns), the idle gate's output (0.642 ns), and
  the clock pins of three SRAMs (0.514 to 0.538 ns). Its views' check fails too: no clk_half register lies within
  10 ps of the clock's mean arrival at both corners (the reference picked is 42.0 ps off at ss). The gate's net carries sixteen
  trunk heads, because the gated branch grew to 3,255 sinks and the tree stage now splits it into sixteen regions of
  at most 400 instead of eight; the ECO stage's clock round has no move for a net that a gate drives. clk_core's skew
  at ss is 0.601 ns against 0.6. route-13 (tree regions of at most 420 sinks, so eight trunk heads again, and the ECO
  stage's new repair of data nets) cleared the gate's and the SRAMs' clock pins and left 2 pins at 0.51 ns after the
  ECO stage, with setup +0.465 ns; it stopped before sign-off (runs/route-13.rst). Next: the data-net repair from a
  lower threshold or with the diodes' nets, a full run of route-13's commit, then release 1.1.
- Idle power: main meets it at 13.9% of full load (route-11, 9.522 of 68.375 mW after a drained sweep), since the
  edge decoder's registers that hold in idle stop with the idle gate; the decoder falls from 0.75 to 0.04 mW in idle.
  The release (route-5) measured 16.6%, and that is still the signed-off block's figure, so the pending row stays until
  a build of main passes sign-off. Earlier attempts: a write-path parity split (273e63e, taken out in 190be46; 16.6%
  and 20.6%, runs/route-5.rst) and eleven leaf clock gates (branch leaf-gates; 14.0% on route-7 and 14.4% on
  route-10, whose clk_core skew at ss came out at 1.073 ns; runs/route-9.rst, runs/route-10.rst). A fifth root gate
  for the tracking loop's status counters (route-12) stopped in global routing in five builds and was taken out;
  route-11 does not need it. The check measures one corner (tt), from zero-delay simulation.
- Setup at ss has 0.184 ns of margin on the release and 0.272 ns on route-11. The release's worst path starts at
  `u_edge_decoder.u_sweep_sync.stages[1]`, whose clock comes through a repeater that the ECO stage's clock round adds
  for slew.
- Until route-4, `make clock-check` read the flow's constraints with `scan_mode` free, which put clk_core 0.4 ns
  later at ss than sign-off sees it; route-3's clock figures in runs/route-3.rst come from that reading.
- The mutants that survived route-2 (13, 95 and 28) are caught by the gate probe bench, which counts for the mutant
  and coverage checks but not at a release; by the design's own bench alone 29 of 30 and 19 of 20 are caught.
- The placer puts both interpolators in the middle band, not in the outer bands that the plan draws
  (runs/images/route-5-placement.png), which spreads the gated clock branch over the whole die.
- The power grid uses met4 and met5 straps at the kit's stock pitch. The ir check passes at 7.12 mV, with the SRAMs at
  the 6 mW estimate.
