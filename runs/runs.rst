Runs
====

Every flow run that decided something, newest last. Timing is at ss 1.60 V 100 C for setup and ff 1.95 V -40 C for
hold, with scan flops, clock gates, 5% OCV and the specification's uncertainty, and with ideal clocks before the clock
tree. Area is standard cells and taps. Overflow is from a global-route estimate at placement.

Runs marked with a branch were built on a branch that was never merged. Those branches (tree-func, idle-parity and
leaf-gates) and the commits on them that the records name are not in this repository, which keeps main only; their
records stand for what ran, and cannot be rebuilt from here.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - clk_core WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - `synth-stock <synth-stock.rst>`_
     - c7db047
     - placement
     - -8.28
     - -293.6
     - not read
     - not run
     - not run
     - 233,820
   * - `synth-taps <synth-taps.rst>`_
     - 23810ea
     - synthesis
     -
     -
     -
     -
     -
     - 250,478 (TAPS = 6)
   * - `place-1 <place-1.rst>`_
     - 1d3e7c5
     - detailed placement
     - +1.035
     - 0
     - +0.093
     - 0
     - not run
     - 415,228
   * - `route-1 <route-1.rst>`_
     - 2be1219
     - GDS, sign-off
     - -0.041 (extracted, sign-off)
     - -0.041
     - -0.430 (shift, ss)
     - 0
     - 0 (router); 52 antenna nets
     - 415,228 (placed, before the tree)
   * - `route-2 <route-2.rst>`_
     - 131e78c
     - GDS, sign-off, from a clean checkout
     - +0.592 (extracted, sign-off)
     - 0
     - -0.036 (shift, ff)
     - 0
     - 0 (router, drc); 1 antenna net
     - 437,601 (final)
   * - `route-3 <route-3.rst>`_
     - e189ca5
     - GDS, sign-off, in the working checkout
     - +0.618 (extracted, sign-off)
     - 0
     - -0.061 (shift, tt)
     - not read (log lost)
     - 0 (router, drc); 47 antenna nets
     - 442,227 (final, without taps)
   * - `route-4 <route-4.rst>`_
     - 5b5c625
     - GDS, ECO stage, sign-off, from a clean clone
     - +0.266 (extracted, sign-off)
     - 0
     - +0.042 (shift, ff)
     - 0 (global route)
     - 0 (router, drc); 0 antenna nets
     - 443,102 (final, without taps)
   * - `route-5 <route-5.rst>`_, `release 1.0 <release-1.0.rst>`_
     - 158dbb8 (release run on d6eca68, tag v1.0)
     - GDS, ECO stage, sign-off and release run, from a clean clone
     - +0.184 (extracted, sign-off)
     - 0
     - +0.032 (shift, ff)
     - 0 (global route)
     - 0 (router, drc); 0 antenna nets
     - 443,042 (final, without taps)
   * - `route-6 <route-6.rst>`_ (branch tree-func, not merged)
     - 2a208db
     - GDS, ECO stage, sign-off, from a clean clone
     - +0.580 (extracted, sign-off)
     - 0
     - +0.054 (func and shift, ff)
     - 0 (global route)
     - 0 (router, drc); 0 antenna nets; 11 data pins over the slew limit
     - 438,960 (final, without taps)
   * - `route-7 <route-7.rst>`_ (branch leaf-gates, not merged)
     - 3496d19 (idle power again after fd074a4)
     - GDS, ECO stage, sign-off, from a clean clone
     - +0.772 (extracted, sign-off)
     - 0
     - +0.027 (func and shift, ff)
     - 0 (global route)
     - 0 (router, drc); 0 antenna nets; 42 pins over the slew limit, 15 clock pins over 150 ps at tt
     - 492,293 (final, with taps)
   * - `route-8 <route-8.rst>`_ (branch leaf-gates, not merged)
     - 9365e12
     - global route, stopped on congestion after repair
     - not read
     - not read
     - not read
     - 0 (first global route); GRT-0116 on the incremental route
     - not run
     - not read
   * - `route-9 <route-9.rst>`_ (branch leaf-gates, not merged)
     - 0a23d8e to the antenna stage, c0ca989 for the ECO stage and sign-off
     - GDS, ECO stage, sign-off, from a clean clone
     - +0.646 (extracted, sign-off)
     - 0
     - +0.037 (shift, ff)
     - 0 (final full global route)
     - 0 (router, drc); 0 antenna nets; 17 pins over the slew limit on two nets
     - 493,218 (final, with taps)
   * - `route-10 <route-10.rst>`_ (branch leaf-gates, not merged)
     - 1601bfd (route-9's block up to the antenna stage)
     - GDS, ECO stage, sign-off (SIGNOFF PASS), from a clone
     - +0.656 (extracted, sign-off)
     - 0
     - +0.037 (shift, ff)
     - 0 (final full global route)
     - 0 (router, drc); 0 antenna nets; 0 pins over the slew limit
     - 493,389 (final, with taps)
   * - `route-11 <route-11.rst>`_
     - a42a2b9
     - GDS, ECO stage, sign-off (SIGNOFF FAIL, electrical), from a clean clone
     - +0.272 (extracted, sign-off)
     - 0
     - +0.051 (func and shift, ff)
     - not read
     - 0 (router, drc); 0 antenna nets; 32 pins over the slew limit at ss
     - 489,478 (final, with taps)
   * - `route-12 <route-12.rst>`_ (taken out again)
     - 6241522 to 7857b48
     - global route, stopped in five builds
     - -0.550 at the status gate's enable (first build, global routes)
     - not read
     - not read
     - GRT-0116 on the incremental route after antenna repair (fourth build)
     - not run
     - not read
   * - `route-13 <route-13.rst>`_
     - 5e54fcb, 450e6a5 for the ECO stage (route-11's block up to placement)
     - ECO stage; stopped at the end of the session
     - +0.465 (extracted, ECO stage)
     - 0
     - +0.050 (func and shift, ff, ECO surveys)
     - not read
     - 2 pins over the slew limit at ss after the ECO stage; sign-off stopped during drc, with electrical failing on
       those 2 pins; clk_core skew 0.649 ns at ss (make clock-check, next session)
     - not read
   * - `route-14 <route-14.rst>`_, `release 1.1 <release-1.1.rst>`_
     - 9d049fc (a clean clone of 6cd0a25, fast-forwarded before the ECO stage; release run on a26cf94, tag v1.1)
     - GDS, ECO stage, sign-off (SIGNOFF PASS), own checks and release run, from a clean clone
     - +0.465 (extracted, sign-off)
     - 0
     - +0.055 (func and shift, ff)
     - not read
     - 0 (router, drc); 0 antenna nets; 0 pins over any electrical limit
     - 488,720 (final, with taps)
   * - `route-15 <route-15.rst>`_
     - c2323d7 (a clean clone of 57ee4c6, fast-forwarded to the commits that mended each stop; every earlier stage up
       to date by its stamps at each restart)
     - GDS, ECO stage, sign-off (SIGNOFF FAIL: electrical), own checks
     - +0.587 (extracted, sign-off; SRAM derated by corner)
     - 0
     - +0.053 (func and shift, ff)
     - 0 in the global route stage's full routes (16.58% and 16.67%); GRT-0116, EST-0005 and EST-0104 in the first
       three builds of the stage
     - 0 (router, drc); 0 antenna nets; 6 pins over the slew limit at ss
     - 489,857 (final, with taps)
   * - `route-16 <route-16.rst>`_
     - 2ba9106 (route-15's clone fast-forwarded; every stage up to the antenna stage up to date by its stamps; the
       record's second sign-off run at 8e4cfc8, which removes two pending rows only; the ECO stage and sign-off again
       at 90ad313, a refactor of flow/eco.tcl, with the same final DEF and figures)
     - ECO stage from its extraction, GDS, sign-off (SIGNOFF OPEN: sdc 'tool:' rows), own checks
     - +0.415 (extracted, sign-off; SRAM derated by corner; an SRAM read address path)
     - 0
     - +0.053 (func and shift, ff)
     - as route-15 (no global route ran)
     - 0 (router, drc); 0 antenna nets; 0 pins over any electrical limit
     - 489,885 (final, with taps)
