Release 1.0
===========

Release 1.0 of kclock_resampler is the block of route-5 (runs/route-5.rst), tagged ``v1.0`` on commit d6eca68. The
block was built at 158dbb8 from a clean clone with an empty build folder by ``make signoff`` at 8 threads, and
d6eca68 adds only the recorded figures (runs/signoff.csv) and the renewed pending rows on top of it. In the same
clone, checked out at d6eca68 with no local change, sign-off ran as a release into a folder of its own::

    signoff run signoff/kclock_resampler.toml --release -j 8 --out <folder>

Its verdict::

    PASS  lock, design, size, structure, equiv, bench, crossings, parasitics, antenna, electrical, slack, grid,
          corners, coverage, macros, gatesim, constrained, clocks, exceptions, sdc, placement, power, mutants, rtl,
          routing, ir, lvs, drc, goals, record (16 of 16 figures as recorded)
    N/A   rebuilt, frozen, levels, faults
    SIGNOFF PASS kclock_resampler: 30 passed; not applicable: frozen, rebuilt, levels, faults

Notes that the run printed: mutants 13 and 95 (the idle gate's busy terms) survive the design's own bench, which
the release counts; drc does not look inside the SRAM macros and did not check density; the SRAMs' power is the
estimate that the configuration states, so power and IR drop are estimates; rtl compares the netlist with
``scan_en`` and ``scan_mode`` low and leaves ``scan_out`` out.

Figures of the release:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup, func, ss
     - +0.184 ns
     - >= 0
   * - Hold, func ff / shift ss, tt, ff
     - +0.044 / +0.176, +0.078, +0.032 ns
     - >= 0
   * - Register clock pin slew at tt, worst
     - 130.7 ps
     - 150 ps
   * - Power on the workload at tt
     - 128.8 mW
     -
   * - IR drop, VDD / VSS
     - 6.79 / 7.12 mV (0.38% / 0.40%)
     - 3%
   * - Cells (sign-off's count, buffers and ties aside)
     - 36,275
     -
   * - Die
     - 2,627.06 by 1,800.64 um, 4.730 mm2
     -

The project's own checks ran in ``make signoff`` on the same build (runs/route-5.rst). Two of them miss and stand in
signoff/pending:

- Insertion delay at ss: 5.464, 5.124 and 5.210 ns on clk_core, clk_half and clk_qtr against 3.5 ns, after three
  tree structures (specification, Clock tree). At ff the three clocks arrive within 1.979 ns.
- Idle power: 16.6% of full load (11.186 of 67.202 mW) against 15%, also after a drained sweep.

Skew (0.573 ns at ss), crossing skew (0.328 and 0.342 ns), utilization (45.20%), four-state, scan shift, the views
and their checks pass, and ``make views-fault`` caught each of its bad inputs on this build. ``.ci/run`` passed on
d6eca68 in a clean clone with an empty HOME.

The hand-off views (GDS, abstract LEF, Liberty at ss, tt and ff, stand-alone func and shift SDCs, netlists with and
without supplies, SPEFs) are built by ``make views`` into build/views and are not committed. The integration notes
give their figures from this build.
