Release 1.1
===========

Release 1.1 of kclock_resampler is the block of route-14 (runs/route-14.rst), tagged ``v1.1`` on commit a26cf94. The
block was built at 9d049fc from a clean clone with an empty build folder by ``make signoff`` at 8 threads, and
a26cf94 adds only the run records, the recorded figures (runs/signoff.csv), the renewed pending rows and the
pictures on top of it. In the same clone, checked out at a26cf94 with no local change, sign-off ran as a release
into a folder of its own::

    signoff run signoff/kclock_resampler.toml --release -j 8 --out <folder>

Its verdict::

    PASS  lock, design, size, structure, bench, crossings, coverage, antenna, equiv, grid, macros, parasitics,
          electrical, slack, corners, gatesim, placement, power, exceptions, constrained, clocks, sdc, mutants, rtl,
          routing, ir, lvs, drc, goals, record (16 of 16 figures as recorded)
    N/A   frozen, rebuilt, levels, faults
    SIGNOFF PASS kclock_resampler: 30 passed; not applicable: frozen, rebuilt, levels, faults

Notes that the run printed, among others: mutants 13 and 95 (the idle gate's busy terms) survive the design's own
bench, which the release counts; drc does not look inside the SRAM macros and did not check density; lvs leaves
the SRAMs as black boxes; the SRAMs' timing views are typical only, so paths that touch them are estimates; their
power is the estimate that the configuration states, so power and IR drop are estimates; rtl compares the netlist
with ``scan_en`` and ``scan_mode`` low and leaves ``scan_out`` out; power comes from activity without cell delays,
so glitch power is left out. The run took about 52 minutes at 8 threads (lvs 1,372 s, drc the longest).

Against release 1.0 (route-5), the RTL moves the edge decoder's registers that hold in idle onto the gated clock
branch (a42a2b9, with a proof in ``make prove``), and the flow gains the tree stage's region limit of 420 sinks
(5e54fcb), the ECO stage's data-net repair (6c4a5be, 450e6a5, ec102fa) and its skew round (ec102fa, 9d049fc).

Figures of the release:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup, func, ss
     - +0.465 ns
     - >= 0
   * - Hold, func ss, tt, ff / shift ss, tt, ff
     - +0.364, +0.137, +0.055 / +0.323, +0.136, +0.055 ns
     - >= 0
   * - Register clock pin slew at tt, worst
     - 131.24 ps
     - 150 ps
   * - Power on the workload at tt
     - 128.169 mW
     -
   * - IR drop, worst rail
     - 7.096 mV (0.39%)
     - 3%
   * - Cells (synthesis)
     - 37,331
     -
   * - Die
     - 2,627.06 by 1,800.64 um, 4.730 mm2
     -

The project's own checks ran in ``make signoff`` on the same build (runs/route-14.rst). One of them misses and
stands in signoff/pending:

- Insertion delay at ss: 5.304, 5.183 and 5.034 ns on clk_core, clk_half and clk_qtr against 3.5 ns, after three
  tree structures (specification, Clock tree). At ff the three clocks arrive within 1.933 ns.

Skew (0.546 ns at ss), crossing skew (0.300 and 0.238 ns), idle power (14.2%, 9.539 of 67.212 mW after a drained
sweep), utilization (45.16%), four-state, scan shift, the views and their checks pass, and ``make views-fault``
caught each of its bad inputs on this build. ``.ci/run`` passed on 36740b2 in a clean clone with an empty HOME
(``make ci`` does not read the ECO stage or the records that a26cf94 changes), and again on ed21e3d, the commit that
adds this record (exit 0, about 25 minutes).

The hand-off views (GDS, abstract LEF, Liberty at ss, tt and ff, stand-alone func and shift SDCs, netlists with and
without supplies, SPEFs) are built by ``make views`` into build/views and are not committed. The integration notes
give their figures from this build.
