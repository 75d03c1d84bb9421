synth-stock: stock synthesis settings
=====================================

The first placed run of the full RTL used the stock ORFS synthesis settings for sky130hd, with the adder map file and
ABC's area script. It gave 19,640 cells and 233,820 um2, and clk_core missed by 8.28 ns at placement (TNS -293.6 ns,
194 endpoints). The stock adder map builds every adder from the kit's full-adder cells, so the 23-bit and 16-bit
adders of the loop and the timestamp became ripple chains of about 1.2 ns per bit at ss.

We set ``ABC_AREA = 1`` (its script maps for delay), an empty ``ADDER_MAP_FILE`` and ``SYNTH_ARGS = -noabc`` in
flow/config.mk, which leaves the adders to ABC as parallel-prefix logic. The next run is synth-taps and place-1.

.. list-table::
   :header-rows: 1

   * - Settings
     - Cells
     - Area (um2)
     - clk_core WNS at placement (ns)
   * - stock
     - 19,640
     - 233,820
     - -8.28
   * - delay script, no adder map
     - 37,167
     - 251,543
     - +1.035 (place-1)

The cell count nearly doubles with the delay script, mostly from inverters and small gates, while the area grows by 8%.
