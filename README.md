# K-clock resampler (kclock_resampler)

The k-clock resampler of a swept-source OCT acquisition chip, as a flat sky130hd block. It takes four 14-bit samples
per channel per clk_core cycle from two polarization channels, finds the fringe edges of the Mach-Zehnder k-clock in a
32-bit phase word, smooths their times with a second-order tracking loop, and interpolates both channels at those
times with a 6-tap cubic Farrow filter. The history of 2,048 samples per channel is held in eight
sky130_sram_1kbyte_1rw1r_32x256_8 macros. K-samples leave four per channel per clk_qtr cycle on a 128-bit stream to the
FFT line processor. Control and status sit behind an AXI4-Lite slave on clk_half. clk_core runs at 80 MHz, and
clk_half and clk_qtr are made inside the block by two clock gates.

![placed layout](runs/images/place.png)

The block is **not signed off**. It has been taken once through clock tree, routing and GDS, and the first full
sign-off run (runs/route-1.rst) left setup, hold, slew, clock-slew and antenna misses, listed with their figures in
signoff/pending. The clock tree misses the 3.5 ns insertion limit at ss.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput | 1 k-sample per channel per clk_core cycle | 1.000 (`FIGURE ksamples_per_cycle`, run `test=workload`) | `make ci-function`, 79bce88 |
| Size | about 38,000 cells, TAPS 4 to 6 | 37,261 cells at TAPS = 6 | [synth-taps](runs/synth-taps.rst), 23810ea |
| Setup, clk_core 12.5 ns at ss 1.60 V 100 C | slack >= 0 (within 5% at placement) | +1.035 ns placed, ideal clocks; -0.041 ns routed and extracted (one path, the clk_qtr gate enable) | [place-1](runs/place-1.rst), 1d3e7c5; [route-1](runs/route-1.rst), 2be1219 |
| Setup, clk_half 25 ns and clk_qtr 50 ns at ss | slack >= 0 | +5.461 ns and +5.005 ns placed, ideal clocks | [place-1](runs/place-1.rst), 1d3e7c5 |
| Hold at ss and ff | slack >= 0, 50 ps uncertainty | func met at every corner routed; shift -0.430 ns at ss and -0.192 ns at ff | [route-1](runs/route-1.rst), 2be1219 |
| Insertion delay, clk_core, clk_half, clk_qtr | at most 3.5 ns | 6.235, 5.960 and 5.665 ns at ss (miss); 2.275, 2.140 and 2.020 ns at ff | `make clock-check` on [route-1](runs/route-1.rst), d00ce48 |
| Skew within a clock / clk_core to divided clocks | 0.6 ns / 0.7 ns at both corners | ss: 1.075 (clk_core, miss), 0.171, 0.258 / 0.405 and 0.461; ff: 0.402, 0.061, 0.085 / 0.112 and 0.133 | `make clock-check` on [route-1](runs/route-1.rst), d00ce48 |
| Idle standard-cell power | at most 15% of full load | not measured yet |  |
| Static IR drop | 3% per rail, 6 mW per SRAM | sign-off `ir` passes, fed over all met5 pin shapes (optimistic feed); estimate in the specification about 12 mV | [route-1](runs/route-1.rst), 2be1219 |
| Utilization | 45% | 46.2% placed (check tolerance +/- 3%) | [place-1](runs/place-1.rst), 1d3e7c5 |
| Outline | 1.5:1, long side east-west | core 2,509.76 x 1,672.80 um (1.500:1) | [place-1](runs/place-1.rst), 1d3e7c5 |
| Layers | signals met1 to met4, power met4 and met5 | as set, held by `make check-floorplan` | [place-1](runs/place-1.rst), 1d3e7c5 |
| Scan | 8 chains | 8 chains of 476 and 477 flops; `make scan-shift` passes on the routed netlist | [place-1](runs/place-1.rst), [route-1](runs/route-1.rst) |
| Trigger synchronizer MTBF | 20,000 units for ten years (2.0e5 years) | 5.2e39 years with 2 stages | `tclsh spice/sync_mtbf/mtbf.tcl`, 2765913 |
| Coverage | 90% of lines and branches | 100% of counted lines and branches (constant functions left out, with reasons) | `make ci-function`, 79bce88 |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, and 19 of 20 | `make ci-function`, 79bce88 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL on the first full run: 24 checks pass (drc, lvs, equiv, rtl, gatesim, crossings, ir, power among them); slack, electrical, clocks, antenna and record fail | [route-1](runs/route-1.rst), 2be1219 |

## Documents

- [Specification](doc/specification.rst): function, arithmetic, pipeline, clocks, resets, floorplan and budgets
- [Interface specification](doc/interface.rst): ports, registers, and the outcome where requests meet
- [Design review](doc/design_review.rst): findings on the plan and the tests or runs that cover them
- [Runs](runs/runs.rst): table of flow and sign-off runs, with a record of each

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it is signed off.
It also needs OpenROAD-flow-scripts with OpenROAD and Yosys, the sky130A PDK with its SRAM macros under `$PDK_ROOT`,
Verilator, Icarus Verilog, ngspice, KLayout, Python 3 with NumPy, and make.

## Test

```
make ci
```

This runs `signoff run signoff/kclock_resampler.toml --only lock,design,bench,coverage,mutants`, the model's own
checks, the flow from synthesis through global and detailed placement, `signoff run --early` on the placed database,
and the floorplan and scan target check with its fault cases. `.ci/run` installs what it needs and calls it.

Other targets: `make synth`, `make floorplan`, `make place`, `make report` (slack by clock and the congestion
report), `make image`.

## Open items

- The misses of the first full sign-off run (runs/route-1.rst) stand in signoff/pending with their figures: one setup
  path on the clk_qtr gate enable, hold in shift mode, slew against the design-wide 0.5 ns limit, clock slew behind
  one leaf, and 52 antenna nets.
- The clock tree misses the 3.5 ns insertion limit at ss on all three clocks and the 0.6 ns skew limit on clk_core
  (`make clock-check`, with sign-off's extracted parasitics). The flow's own clock report, from another extraction,
  reads 4.5 ns, and the difference is not understood yet. There is no own script for idle power yet. The four-state and scan shift simulations (`make four-state`, `make scan-shift`) pass.
- Three mutants survive the bench. Two (13 and 95) only keep the idle gate open, which changes no port and shows only
  in power. The third (28) changes a beat only when a line end meets three complete beats in the packer queue, which
  depends on the arrival latency that the specification leaves free.
- The placer puts most of channel 1's logic in the middle band, not in the south band that the plan draws.
- The power grid uses met4 and met5 straps at the kit's stock pitch, which the IR estimate in the specification rests
  on; it has not been sized from a measured drop.
