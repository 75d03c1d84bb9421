synth-taps: cell count per TAPS
===============================

The number of interpolator taps sets the size, and the specification accepts 4 to 6 with the throughput unchanged.
We synthesized the whole top at each value with the project's settings (``make synth``, the delay script without the
adder map), TAPS 4 and 5 from copies of the RTL with the parameter edited in a scratch build folder, at commit
23810ea. Counts include buffers and inverters and exclude the eight macros.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Standard-cell area (um2)
     - Distance from 38,000
   * - 4
     - 22,402
     - 167,736
     - -15,598
   * - 5
     - 34,080
     - 232,704
     - -3,920
   * - 6
     - 37,261
     - 250,478
     - -739

TAPS stays at 6, the planned value, which comes nearest to the estimate. The 5-tap coefficients are large
(the fitted Hann-windowed sinc for an odd length is lopsided over the taps), so 5 taps costs nearly as much as 6.
The count at 4 taps is well below the requirements' figure of about 31,000, because the 4-tap coefficients are the
cubic Lagrange ones, whose signed digits are few.

The first synthesis at TAPS = 6, before the stream registers took the core reset synchronously, gave 37,167 cells.
The 37,261 above, and place-1, are from the later RTL.
