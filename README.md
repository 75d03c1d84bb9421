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
`make signoff`. Two targets that the project checks itself are missed and stand open in signoff/pending: the insertion
limit at ss and idle power. The RTL is frozen at c718fbc.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput | 1 k-sample per channel per clk_core cycle | 1.000 (`FIGURE ksamples_per_cycle`, run `test=workload`) | [route-5](runs/route-5.rst) |
| Size | about 38,000 cells, TAPS 4 to 6 | 37,253 cells at TAPS = 6 | [route-5](runs/route-5.rst) |
| Setup, clk_core 12.5 ns at ss 1.60 V 100 C | slack >= 0 | +0.184 ns, extracted (func, all clocks) | [route-5](runs/route-5.rst) |
| Hold at ss and ff | slack >= 0, 50 ps uncertainty | func +0.044 ns at ff; shift +0.176 ns at ss, +0.078 ns at tt, +0.032 ns at ff | [route-5](runs/route-5.rst) |
| Clock slew at register clock pins | at most 150 ps at tt | 130.7 ps, 0 of 3,809 pins over | [route-5](runs/route-5.rst) |
| Insertion delay, clk_core, clk_half, clk_qtr | at most 3.5 ns | 5.464, 5.124 and 5.210 ns at ss (miss); 1.979, 1.845 and 1.874 ns at ff | `make clock-check` in [route-5](runs/route-5.rst) |
| Skew within a clock / clk_core to divided clocks | 0.6 ns / 0.7 ns at both corners | ss: 0.573, 0.074, 0.234 / 0.328 and 0.342; ff: 0.197, 0.025, 0.080 / 0.122 and 0.110 | `make clock-check` in [route-5](runs/route-5.rst) |
| Idle standard-cell power | at most 15% of full load | 16.6% (11.186 of 67.202 mW at tt, miss); 11.183 mW after a drained sweep | `make idle-power` in [route-5](runs/route-5.rst) |
| Static IR drop | 3% per rail, 6 mW per SRAM | 0.40% (7.12 mV), fed at both ends of each met5 strap | [route-5](runs/route-5.rst) |
| Utilization | 45% | 45.20% final (`make utilization`, 45 +- 1%) | [route-5](runs/route-5.rst) |
| Outline | 1.5:1, long side east-west | core 2,586.58 x 1,724.48 um (1.500:1), die 2,627.06 x 1,800.64 um, 4.730 mm2 | [route-5](runs/route-5.rst) |
| Layers | signals met1 to met4, power met4 and met5 | as set, held by `make check-floorplan` | [place-1](runs/place-1.rst), 1d3e7c5 |
| Scan | 8 chains | 8 chains of 476 and 477 flops; `make scan-shift` passes on the final netlist | [route-5](runs/route-5.rst) |
| Trigger synchronizer MTBF | 20,000 units for ten years (2.0e5 years) | 5.2e39 years with 2 stages | `tclsh spice/sync_mtbf/mtbf.tcl`, 2765913 |
| Coverage | 90% of lines and branches | 100% of counted lines and branches (constant functions left out, with reasons) | [release 1.0](runs/release-1.0.rst) |
| Mutants | 26 of 30, and 14 of 20 in control | 29 of 30 and 19 of 20 by the design's own bench, as the release counts them; 30 of 30 and 20 of 20 with the gate probe bench | [release 1.0](runs/release-1.0.rst) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 30 checks pass | [release 1.0](runs/release-1.0.rst), tag `v1.0` |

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
- Idle power is 16.6% of full load against 15% (`make idle-power`), the same after a drained sweep. The breakdown
  names the repair buffers on the write data nets into the banks (about 4.6 mW in idle), the free branch's tree and
  the free-branch registers that hold in idle. A write-path change that loads the samples by word parity (273e63e)
  measured 16.6%, because the placer moved the copies away from the west pins, and was taken out (190be46). Built
  again with the copies moved to the west pins, it measured 20.6%, since each bit then needs two long repeater
  chains to the banks (runs/route-5.rst). A third change, eleven clock gates for the free-branch registers that hold
  in idle (branch leaf-gates), measured 14.0% (9.338 of 66.814 mW) on route-7, whose build failed sign-off on
  slew. On the branch, route-10 (a full final global route, three clock rounds in the ECO stage and a repair of data
  nets over their limits) passes sign-off (SIGNOFF PASS, 29 checks) and idle power (14.4%, 9.596 of 66.773 mW after
  a drained sweep), but misses clk_core's skew (1.073 ns) and the clk_half crossing (0.804 ns) at ss, which main
  meets, and views-check's 10 ps limit on the clk_qtr reference register (17.2 ps at ss). The gates are therefore
  not on main, and main's figure stays 16.6% (runs/route-9.rst, runs/route-10.rst). The check
  measures one corner (tt), from zero-delay simulation.
- Setup at ss has 0.184 ns of margin. Its worst path starts at `u_edge_decoder.u_sweep_sync.stages[1]`, whose clock
  comes through a repeater that the ECO stage's clock round adds for slew.
- Until route-4, `make clock-check` read the flow's constraints with `scan_mode` free, which put clk_core 0.4 ns
  later at ss than sign-off sees it; route-3's clock figures in runs/route-3.rst come from that reading.
- The mutants that survived route-2 (13, 95 and 28) are caught by the gate probe bench, which counts for the mutant
  and coverage checks but not at a release; by the design's own bench alone 29 of 30 and 19 of 20 are caught.
- The placer puts both interpolators in the middle band, not in the outer bands that the plan draws
  (runs/images/route-5-placement.png), which spreads the gated clock branch over the whole die.
- The power grid uses met4 and met5 straps at the kit's stock pitch. The ir check passes at 7.12 mV, with the SRAMs at
  the 6 mW estimate.
