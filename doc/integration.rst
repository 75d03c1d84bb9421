K-clock resampler integration notes
===================================

The k-clock resampler (``kclock_resampler``) is a flat sky130hd block of about 38,000 cells and eight
sky130_sram_1kbyte_1rw1r_32x256_8 macros, with a die of 2,627.06 by 1,800.64 um (route-14). It takes clk_core at 80 MHz and makes
clk_half and clk_qtr inside by two clock gates. These notes give what the chip needs to place, connect and time it.
Ports and registers are in the Interface specification, the function and the budgets in the K-clock resampler
specification.

Release 1.1 (tag ``v1.1``, commit a26cf94) is not signed off: of the own checks, the insertion limit at ss is missed
(README, signoff/pending), while ``signoff run --release`` passes on route-14 (runs/release-1.1.rst). These notes
describe release 1.1's views. Its timing of paths into and out of the SRAMs rests on the macro's typical view with
10% at every corner, so those setup and hold figures are estimates. Main times the macro by corner (K-clock
resampler specification, Timing budgets); its block, route-16 (runs/route-16.rst), is not released, because
sign-off's SRAM derate items stand open as 'tool:' rows and a release needs none open, and its SRAM paths are
estimates too. The figures below come
from route-14 (runs/route-14.rst), built from a clean clone with ``make signoff``, whose ``make views`` and ``make
views-check`` ran on the final database (``6_final.odb``, SHA-256 beginning e403d28f) with sign-off's SPEF of each
corner. The views' record names commit 9d049fc, with no uncommitted change to the constraints or the flow scripts
that the views read. Release 1.0 (tag ``v1.0``, route-5) is superseded; its figures are in runs/release-1.0.rst.

Views
-----

``make views`` writes the views into ``build/views`` from the final database as it stands (``VIEWS_DB``, by default
``build/flow/6_final.odb``), without rerunning any flow stage. Parasitics are sign-off's SPEF of each corner when it is
newer than the database, and otherwise are extracted with sign-off's rules. ``views.txt`` records the database, the
GDS and the parasitics that were used, with their checksums.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``kclock_resampler.gds``
     - copy of ``build/flow/6_final.gds``, the layout that sign-off checks
   * - ``kclock_resampler.lef``
     - abstract from OpenROAD's ``write_abstract_lef -bloat_occupied_layers``, with met5 left open (see Power)
   * - ``kclock_resampler_ss_100C_1v60.lib``, ``_ff_n40C_1v95.lib``, ``_tt_025C_1v80.lib``
     - timing models of the routed block in func mode, one OpenROAD session a corner, with supply pins
   * - ``kclock_resampler_func.sdc``, ``kclock_resampler_shift.sdc``
     - the block's constraints, resolved so that they read without the sign-off tool
   * - ``kclock_resampler.v``, ``kclock_resampler_power.v``
     - netlist without supplies (fill and tap cells left out), and with supplies and every cell
   * - ``kclock_resampler.ss_100C_1v60.spef``, ``.ff_n40C_1v95.spef``, ``.tt_025C_1v80.spef``
     - parasitics of the routed block

Where the views extract the typical corner themselves, they use the kit's nominal rules.

Pins
----

Signal pins lie on three edges, on met3 at the west and east edges and on met2 at the north edge. The budgets count
from the mean clock arrival at the block's registers (the reference register of each clock in the SDC).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Budget outside the block, max / min (ns)
   * - west
     - ``clk_core``, ``adc_valid``, ``adc_ch0_data``, ``adc_ch1_data``, ``kclk_phase``, ``div_sync``
     - 168 with the resets, trigger and scan ports
     - inputs 5.6 / 1.0 against clk_core
   * - west
     - ``core_rst_n``, ``sweep_trig``
     -
     - asynchronous, 6.5 ns at most from the pin to the first register
   * - west
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     -
     - shift mode 10.0 / 0.0 against scan_clk; ``scan_out`` 5.6 / 0.0 against clk_core in func mode
   * - north
     - ``axi_aresetn``, ``s_axi_*``
     - 99
     - inputs 13.0 / 0.0, outputs 12.5 / 0.0 against clk_half; ``axi_aresetn`` asynchronous, 6.5 ns
   * - east
     - ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tdata[127:0]``
     - 130
     - outputs 20.0 / 0.0 against clk_qtr

The SDCs set a sky130_fd_sc_hd__buf_4 as the driver of every data input and 10 fF on every output. The driving cell of
the mode's clock port is left out, because the chip's tree drives that pin.

Clocks
------

clk_core enters at the west edge and passes the root mux, a clock gate and the tree. clk_half and clk_qtr are gated
from it inside, so their rising edges coincide with clk_core rising edges, and ``div_sync`` sets their phase (Interface
specification, section Divided clocks at the boundary). In shift mode ``scan_clk`` takes the root mux.

The timing models carry the insertion delay from the clk_core pin to the registers as clock tree paths, without
derates. The mean arrivals are those that the SDC check measured with the views' SPEF.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock tree path in the model, min / max, rising edge (ns)
     - Mean arrival clk_core / clk_half / clk_qtr (ns)
     - Mean arrival scan_clk, shift (ns)
     - Run
   * - ss 1.60 V 100 C
     - 4.484 / 5.008
     - 4.752 / 4.868 / 4.619
     - 4.935
     - route-14
   * - tt 1.80 V 25 C
     - 2.470 / 2.761
     - not measured
     - not measured
     - route-14
   * - ff 1.95 V -40 C
     - 1.632 / 1.827
     - 1.732 / 1.740 / 1.667
     - 1.791
     - route-14

The specification's limit of 3.5 ns of insertion is missed at ss, as the README records. With derates, ``make
clock-check`` reads 5.304, 5.183 and 5.034 ns as the latest sinks of clk_core, clk_half and clk_qtr at ss, and 1.933,
1.850 and 1.813 ns at ff; the skew within clk_core is 0.546 ns at ss and 0.204 ns at ff. The fabric and the FFT block should match the mean arrivals above.

Crossing skew and idle power
----------------------------

Both figures come from route-14 (runs/route-14.rst), by ``make clock-check`` and ``make idle-power`` on the final
netlist with sign-off's SPEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - ss 1.60 V 100 C
     - ff 1.95 V -40 C
     - Limit
   * - Crossing skew, clk_core and clk_half (23,751 paths)
     - 0.300 ns, ``u_tracking_loop.status_bits[2]`` to ``u_axi_regs.rdata_q[10]``
     - 0.084 ns, same pair
     - 0.7 ns
   * - Crossing skew, clk_core and clk_qtr (4,425 paths)
     - 0.238 ns, ``u_core_reset_sync.stages[1]`` to ``u_packer.m_axis_tdata[106]``
     - 0.091 ns, same pair
     - 0.7 ns

Idle standard-cell power at tt is 9.530 mW from reset and 9.539 mW after a drained sweep, against 67.212 mW at full
load (``test=workload``), which is 14.2% against the specification's 15%. The SRAMs add 12.351 mW in idle and
23.817 mW at full load. In idle, the clock group draws 2.836 mW (the tree builder's buffers of the free and clk_half
branches 1.496 mW, their leaf trims 0.519 mW) and the register clock pins of those branches 1.408 mW; the repair
buffers (``place*`` and ``wire*``, mostly on the write data nets into the banks) draw 4.6 mW. By unit, the input
stage draws 0.90 mW, the tracking loop 0.41 mW, the register file 0.25 mW, the history 0.18 mW and the edge decoder
0.04 mW, and the interpolators and the packer draw nothing. The full breakdown is written by
``make idle-power`` to ``build/own/idle_power/breakdown.rpt``.

Timing models
-------------

OpenROAD's ``write_timing_model`` makes arcs only to clocks that enter at a port, so each model is written with
clk_core alone. clk_core then reaches the registers of clk_half and clk_qtr through their gates, with the same
latency, and every arc of an AXI or stream port counts from the clk_core edge that the divided clock's edge coincides
with. The chip must therefore give these paths the divided clocks' periods itself, with the phase that ``div_sync``
sets, by moving the launch edge of the outputs and the capture edge of the inputs:

- outputs captured on clk_qtr (``m_axis_*``): ``set_multicycle_path -setup -start 4`` and ``-hold -start 3``
- outputs captured on clk_half (``s_axi_*`` outputs): ``-setup -start 2`` and ``-hold -start 1``
- inputs launched on clk_half (``s_axi_*`` inputs): ``-setup -end 2`` and ``-hold -end 1``

A setup multiplier alone moves the capture edge (``-end`` is the default), and the hold check follows the moved edge.
For a stream output that would give 162.5 ns where the block gives 50 ns, and for an AXI output 37.5 ns where it
gives 25 ns.

The arcs count from the clk_core pin and include the block's insertion delay, so the chip must time the block with a
propagated clock. With an ideal clock, OpenSTA takes the model's clock tree delay out of every arc (it reports it as
"macro clock tree delay"). The models hold no OCV derates, so the chip's own derates apply to them.

The data inputs' driving cells are left out when the models are written, because their delay would enter every arc
and the chip counts its own driver again. On dev-1 (a rebuild of route-2 at commit 8c0d644) at ss, keeping the buf_4 added about 0.1 ns of setup and took up to
0.15 ns of hold from the adc inputs. The setup and hold arcs are scalars for an ideal edge at the pin. A slew of 0.1 ns
at every input moved the setup and hold arcs by about 46 ps at ss on dev-1.

Port figures of the route-14 models, with 10 fF on the outputs (the model of each corner; setup and hold are the
larger of the rise and fall constraints, clock to output the later of rise and fall, interpolated in the model's
tables):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, worst (ss / ff, ns)
     - Hold, worst (ss / ff, ns)
     - Clock to output (ss / ff, ns)
   * - ``adc_ch*_data``
     - -2.735 / -1.100
     - 3.853 / 1.426
     -
   * - ``kclk_phase``
     - -3.047 / -1.198
     - 3.616 / 1.337
     -
   * - ``adc_valid``, ``div_sync``
     - -2.867 / -1.160
     - 3.409 / 1.262
     -
   * - ``s_axi_*`` inputs
     - 5.041 / 1.429
     - 3.638 / 1.378
     -
   * - ``s_axi_*`` outputs
     -
     -
     - 6.022 to 6.535 / 2.101 to 2.273
   * - ``m_axis_*``
     -
     -
     - 5.517 to 6.065 / 1.947 to 2.135
   * - ``scan_out``
     -
     -
     - 5.723 to 7.427 / 2.036 to 2.555

The hold arcs are large because they count from the pin, ahead of about 4.9 ns of tree at ss. A chip that clocks the
neighbouring registers about as late as the block's own sees the specification's budgets.

``sweep_trig``, ``core_rst_n`` and ``axi_aresetn`` carry setup arcs that come from their 6.5 ns bound inside the block.
They are asynchronous, and the chip must time them as such.

Resets
------

``core_rst_n`` and ``axi_aresetn`` are active low and asynchronous. Each passes a two-flop synchronizer in its own
domain (clk_core and clk_half), so assertion and release both take effect at clock edges. The clocks must run while a
reset is asserted for it to reach the registers, and a pulse that no edge samples does not reach them: ``core_rst_n``
must be sampled low by at least 4 consecutive clk_core edges (7 when a ``div_sync`` restart can fall in the pulse),
and ``axi_aresetn`` by at least 2 (3 with a restart), as the Interface specification's Resets section gives. The dividers have no reset, and the chip must pulse ``div_sync`` once
after power-up, before the first AXI access or sweep. ``sweep_trig`` must stay high and low for at least two clk_core
periods each.

Scan
----

The block has 8 scan chains between ``scan_in[7:0]`` and ``scan_out[7:0]``, stitched by location. In shift mode
``scan_mode`` and ``scan_en`` are high, ``scan_clk`` (40 ns) drives every tree and every clock gate is open. In
functional use the chip must hold ``scan_mode``, ``scan_en`` and ``scan_in`` low, as the func SDC assumes.

Power
-----

The supply pins are the block's met5 straps, ``VDD`` (63 straps) and ``VSS`` (63 straps) in route-14's abstract,
1.6 um wide, one every 13.6 um alternating between the two nets, from y = 50.88 to 1,752.48 um. They run east-west
from x = 20.24 to 2,606.82 um, so their ends lie 20.24 um inside the west and east die edges. The chip's grid must
meet them at both ends, as the specification's IR estimate and sign-off's ir check assume. Nothing else of the block
lies on met5, so the abstract leaves met5 open outside the straps, and the chip's met5 can reach the strap ends across
the block's margin. met1 to met4 are obstructed over the whole block.

The timing models name ``VDD`` and ``VSS`` as supply pins at the corner's voltage. The netlist with supplies connects
them to every cell's VPWR, VGND, VPB and VNB and to the macros' vccd1 and vssd1.

Checks of the views
-------------------

``make views-check`` runs the checks below, and ``make views-fault`` shows each of them failing on a bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - What is compared
     - route-14
   * - GDS
     - the view against ``build/flow/6_final.gds``, byte for byte
     - same file
   * - abstract
     - read back by OpenROAD against the database: outline, all 399 pin names, directions, uses, shapes and layers,
       each signal pin on its edge, supply pins on met5 only, met1 to met4 obstructed over the core, no obstruction
       on met5
     - pass, 168 west, 99 north and 130 east
   * - timing models
     - each model in sta under a wrapper, against the flat routed block in OpenROAD at the same corner with the same
       SPEF: input setup and hold to clk_core for each data edge, and early and late clock to output, on every port
       with a budget (194 inputs, 173 outputs), within 10 ps; pins against the netlist and the abstract
     - pass at ss, tt and ff, largest difference 3.3 ps (ss, early clock to output, ``m_axis_tdata[100]``)
   * - SDCs
     - each SDC in sta on the netlist at ss and ff: no message while the netlist, the SDC and the SPEF are read, no
       command of the sign-off tool, and each budget's reference register within 10 ps of its clock's mean arrival
     - pass, largest offset 2.1 ps (shift, ff, scan_clk); clk_half 0.5 ps at ss

Each mode's SDC is resolved at ss and at ff, one corner a session as sign-off resolves it, and each budget's
reference register is the register clock pin whose larger offset from its clock's mean arrival over the two corners
is least (the rule of at_mean_arrival with both corners loaded). Sign-off may still pick other reference registers,
one corner at a time; the offsets above bound the difference. The SDCs were first resolved with both corners loaded
together, and with several corners in one session OpenSTA gives a divided clock the slow corner's latency up to its
divider at the fast corner too. On route-5's database the per-corner resolution (make views) picked the same four
reference registers as release 1.0's views. On route-7's database (branch leaf-gates, not merged) it picked the same
clk_half register as before, ``u_axi_regs.bvalid_q``, 39.1 ps from the mean at ss and 11.8 ps at ff, and views-check
failed there: clk_half's 136 register clock pins form two groups with none between 53 ps below the mean and 39 ps
above it, so no register meets the 10 ps limit. The limit then fails on the tree, not on the resolution. route-11
failed it the same way (42.0 ps at ss); on route-14 clk_half's pins spread over 54 ps at ss with registers at the
mean, and ``u_axi_regs.rdata_q[11]`` lies 0.5 ps from it.

The fault cases are an abstract without ``VSS``, with ``m_axis_tvalid`` turned into an input and met4 left open; the
ss model against the ff block; a model with 50 ps more setup on ``adc_valid`` for rising data; an SDC that sources
the sign-off tool and names a port and a pin that the netlist lacks; and a reference limit of 0.1 ps. Each was caught
on dev-1, a rebuild of route-2 on which the views were first written, and again by ``make views-fault`` on route-5
and on route-14. On route-14 the damaged abstract failed four items (``VSS`` missing, ``m_axis_tvalid`` an input, the supply pins and the
met4 obstruction), the ss model failed all 1,468 compared arcs against the ff block, the shifted model failed
``adc_valid`` setup for rising data by +50.0 ps, the stale SDC failed as not standing alone and with 3 messages while
it was read, and the 0.1 ps limit failed the three references of the func SDC at ff (offsets of 0.2 to 1.2 ps; 0.3
to 3.0 ps on route-5, which failed the same items).

Open items
----------

- The own-check miss of route-14 (README): insertion at ss, 5.304 ns on clk_core against 3.5 ns.
- The abstract's pins carry no antenna data. The chip's antenna repair does not see the gates behind the block's
  inputs.
- The timing models carry no power data.
- The models' setup and hold arcs are scalars for an ideal edge at the pin (see Timing models).
- The divided clocks reach the models only through clk_core, and the chip must give their paths the divided
  periods and the ``div_sync`` phase (multicycle paths in Timing models).
- On route-14 the views took sign-off's SPEF at every corner. Without it, the views extract each corner themselves,
  the typical one with the kit's nominal rules.
