place-1: full RTL through detailed placement
============================================

The RTL at TAPS = 6 was taken through synthesis, floorplan, macro and pin placement, power grid, taps, scan
replacement, global placement, scan stitching in 8 chains, repair_design with the SRAM pin drivers, repair_timing and
detailed placement, at 8 threads (``make place``, about 19 minutes from a clean build). Each stage saved its database
in build/flow/.

Floorplan. The core is 2,509.76 by 1,672.80 um (4.198 mm2, 1.500:1) from 45% utilization of the first synthesis plus
allowances for scan, taps, tree and repair, and the die is 2,550.24 by 1,797.92 um. Rows and the macros' 6.9 um
top-edge grid coincide only every 938.4 um, so the macro rows sit at y = 231.2 um (channel 1, MX) and 1,169.6 um
(channel 0, R0), and the bands are 168.6, 540.9 and 168.3 um instead of the plan's 230, 470 and 230. Placed
utilization is 46.2% (cells and taps 415,228 um2, macros 1,525,700 um2), within the check's 45 +/- 3%.

The macro halo was narrowed from 10 to 6 um between two passes, so that the SRAM pin drivers can sit within about
20 um of their pins. The farthest driver is 21.4 um away (1 of 128 driven pins beyond 20 um).

Slack from ``make report`` (build/flow/reports/3_4_place_slack.txt)::

    clk_core  max   slow  worst    1.035 total      0.000 violating      0
    clk_core  min   fast  worst    0.169 total      0.000 violating      0
    clk_half  max   slow  worst    5.461 total      0.000 violating      0
    clk_half  min   fast  worst    0.093 total      0.000 violating      0
    clk_qtr   max   slow  worst    5.005 total      0.000 violating      0
    clk_qtr   min   fast  worst    0.152 total      0.000 violating      0

Worst paths by group (build/flow/reports/3_4_place.txt)::

    max_delay/setup group clk_core
    u_history.u_ch1_bank0.u_macro/csb1 (sky130_sram_1kbyte_1rw1r_32x256_8)   12.00   10.96    1.03 (MET)
    u_edge_decoder.active_delay[0]$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrbp_2)   11.41   10.15    1.26 (MET)
    max_delay/setup group clk_half
    u_axi_regs.rdata_q[9]$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrbp_1)   23.53   18.07    5.46 (MET)

The worst clk_core path runs from the read-position register ``u_tracking_loop.position[14]`` through the clamp and
bank split to ``csb1`` of a south macro, 10.96 ns over 38 cells. The next one is the timestamp path from the phase
word to the active delay. Both are the paths the plan named as tightest. The asynchronous inputs meet their 6.5 ns
bound with 5.9 ns to spare.

Global-route estimate (0.3 layer adjustment)::

    met1            660522        141403           21.41%             0 /  0 /  0
    met2            543880         97649           17.95%             0 /  0 /  0
    met3            412224         62402           15.14%             0 /  0 /  0
    met4            252865         12155            4.81%             0 /  0 /  0

``signoff run signoff/kclock_resampler.toml --early build/flow/3_4_place.odb`` gave SIGNOFF PARTIAL with lock,
exceptions, constrained, sdc and placement passing (18,958 timed endpoints, 7 exceptions, max_delay 6.5 ns).

.. image:: images/place.png

Not run or not judged here: clock tree, routing, extraction, and timing of the shift mode, whose hold at the scan
inputs reads 0.00 ns at ideal clocks because their minimum input delay is 0 in shift. The placer put most of channel
1's logic in the middle band rather than the south band that the plan draws, since no fences are used. The layout
picture is a KLayout render of the placed DEF, because OpenROAD's save_image failed (GUI-0078), and no congestion
heat map was drawn.
