route-8: leaf gate groups behind their own clock buffers (branch leaf-gates, stopped at global route)
=====================================================================================================

Route-7 hung all eleven leaf gates on the north free tap's net. Commits bae530e and 9365e12 group the gates' clock
pins within 400 um instead, each group behind a clkbuf_16 at its middle that the nearest free tap drives. The build
reused route-7's clone and build folder from the tree stage on (stages up to 3_4_place unchanged by their stamps),
by ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads.

Tree stage (4_cts log, placement estimates at ss)::

    leaf gate group 0: 5 gates, 552 um from clk_free_tap224659
    leaf gate group 1: 6 gates, 487 um from clk_free_tap224659
    leaf gate regions end at 4.30 to 5.02 ns, the north free region at 5.02 ns
    clock_trim target at ss: 5.068 ns, 607 trim cells

The first global route had no overflow (16.9% usage, met1 22.6%). The leaf trim on global routes added 83 cells,
and after the repairs that follow it (83 buffers for slew, capacitance and fanout, 10 for setup, hold left at
-1.720 ns in the mixed-mode session, as in earlier runs) the incremental global route ended on GRT-0116
(congestion) after 13 extra iterations::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: route.tcl, 138 GRT-0116
    stage 5_1_grt: failed after 654 s

No congestion map of the incremental route was written, so the congested region was not found. The run stopped
there: nothing was routed in detail, and no sign-off or own check ran on it.
