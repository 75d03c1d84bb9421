# K-clock resampler (kclock_resampler)

The k-clock resampler of a swept-source OCT acquisition chip, as a flat sky130hd block. It takes four 14-bit samples
per channel per clk_core cycle from two polarization channels, finds the fringe edges of the Mach-Zehnder k-clock in a
32-bit phase word, smooths their times with a second-order tracking loop, and interpolates both channels at those
times with a 6-tap cubic Farrow filter. The history of 2,048 samples per channel is held in eight
sky130_sram_1kbyte_1rw1r_32x256_8 macros. K-samples leave four per channel per clk_qtr cycle on a 128-bit stream to the
FFT line processor. Control and status sit behind an AXI4-Lite slave on clk_half. clk_core runs at 80 MHz, and
clk_half and clk_qtr are made inside the block by two clock gates.

![placed layout](runs/images/place.png)

The block is **not signed off**. It has been taken through placement. Clock tree, routing, GDS and the full sign-off
run are the next work.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
@TARGETS@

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
