K-clock resampler interface specification
=========================================

This document gives what is seen at the ports and registers of ``kclock_resampler``, fully enough to verify the
block from. Cycle numbers count clk_core rising edges. The function behind the ports is in the K-clock resampler
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - west
     -
     - 80 MHz core clock
   * - ``core_rst_n``
     - in
     - 1
     - west
     - asynchronous
     - core reset, active low
   * - ``adc_valid``
     - in
     - 1
     - west
     - clk_core
     - the samples and the phase word of this cycle are valid
   * - ``adc_ch0_data``, ``adc_ch1_data``
     - in
     - 56
     - west
     - clk_core
     - four 14-bit two's complement samples, sample 0 (oldest) in bits 13 to 0
   * - ``kclk_phase``
     - in
     - 32
     - west
     - clk_core
     - k-clock phase word, eight phases per sample, bit 0 earliest
   * - ``div_sync``
     - in
     - 1
     - west
     - clk_core
     - divider restart pulse, the divided clocks' phase at the boundary
   * - ``sweep_trig``
     - in
     - 1
     - west
     - asynchronous
     - sweep start, rising edge
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     - 1
     - west
     - scan_clk
     - scan clock, scan mode, shift enable (all 0 in functional use)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - west
     - scan_clk
     - scan chains
   * - ``axi_aresetn``
     - in
     - 1
     - north
     - asynchronous
     - AXI reset, active low
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - in, out
     -
     - north
     - clk_half
     - AXI4-Lite slave, 8-bit address, 32-bit data, with ``wstrb``, without ``awprot`` and ``arprot``
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 1
     - east
     - clk_qtr
     - stream beat valid, last beat of a line
   * - ``m_axis_tdata``
     - out
     - 128
     - east
     - clk_qtr
     - four k-samples per channel, lane *k* of channel 0 in bits *16k+15:16k*, of channel 1 in *64+16k+15:64+16k*

Every input is registered before it reaches logic, and every output comes from a register. There is no combinational
path from an input to an output.

Divided clocks at the boundary
------------------------------

clk_half and clk_qtr are made inside the block, and ``div_sync`` carries their phase in. If the input register
captures ``div_sync`` high at edge *E0*, the next clk_half rising edge is *E0 + 2* and the next clk_qtr rising edge is
*E0 + 4*. They then repeat every 2 and 4 edges until the next pulse. All rising edges of clk_half and clk_qtr coincide
with clk_core rising edges. A neighbour that restarts its own dividers from the same pulse with the same convention
sees the AXI and stream ports in phase. The chip must pulse ``div_sync`` once after power-up, before the first AXI
access or sweep, because the dividers have no reset.

Converter input
---------------

A word is accepted at every clk_core edge at which ``adc_valid`` is high and the core is out of reset. There is no
backpressure. Words captured while ``core_rst_n`` or its synchronized copy is low are discarded.

``sweep_trig`` is asynchronous. It must stay high and low for at least two clk_core periods each. The highest sweep
rate is 200 kHz. It is taken two clk_core edges after the synchronizer's first stage samples it high.

Stream output
-------------

The stream has no ``tready``: the FFT line processor must take every beat. A beat is valid for exactly one clk_qtr
cycle. ``tdata`` holds its last value while ``tvalid`` is low (0 after the core reset), and ``tlast`` is low then. The
stream ports change only at clk_qtr edges, in the core reset too. The
latency from a fringe edge to its beat is not specified. Beats leave in the order of their k-samples, and the last
beat of every line carries ``tlast``.

At one fringe edge per cycle, a line end needs 4 valid words without a k-sample before the next line's first
k-sample, and 7 when one ``div_sync`` restart out of phase counts for the line (specification, Packer). A restart
captured at edge *E0* counts for the line of the first word with a k-sample captured at or after edge *E0 - 17*, which
can be the line before the one in which it falls at the ports. When the k-clock runs through the trigger, ``BLANK``
of 24 or more gives 4 such words and 36 or more gives 7. With fewer, or with a second restart out of phase counted
for one line, the packer queue can overflow: k-samples are dropped and ``STATUS.PACKER_OVERFLOW`` is set.

Line end at a full queue
------------------------

The packer queue holds three beat slots per channel and takes at most 11 k-samples, so k-samples alone never
complete a third beat. Three beats are complete only when a line end has closed the last open slot, and any k-sample
that arrives after that finds the queue full and is dropped. When a line end arrives while three complete beats are
queued:

- the line end is lost, so that line gets no beat of zeros and no ``tlast``, and since its k-samples were dropped
  it leaves no beat at all
- the three queued beats leave unchanged and in order, one per clk_qtr edge, with the ``tlast`` they were queued
  with
- ``STATUS.PACKER_OVERFLOW`` is set
- the next line starts at lane 0 of an empty slot

A beat that leaves at the clk_core edge at which the line end arrives does not make room for it. Because the latency
from a fringe edge to its beat is not specified, whether a line end meets a full queue depends on that latency. The
case is fixed at the ports only while clk_qtr is held by ``div_sync`` pulses in consecutive cycles for the whole
span in which the k-samples and the line end can arrive.

AXI4-Lite slave
---------------

The slave handles one write and one read at a time, and both may complete in the same clk_half cycle.

- Write: when ``awvalid`` and ``wvalid`` are both high and ``bvalid`` is low, the slave raises ``awready`` and
  ``wready`` together for one cycle, one cycle later. The register is written at that handshake edge, where ``bvalid``
  rises with ``bresp`` = OKAY. ``bvalid`` stays high until ``bready``.
- Read: when ``arvalid`` is high and ``rvalid`` is low, the slave raises ``arready`` for one cycle, one cycle later.
  ``rdata`` is loaded at that handshake edge, where ``rvalid`` rises with ``rresp`` = OKAY. ``rvalid`` stays high until
  ``rready``.
- ``wstrb`` selects the bytes written. Address bits 1 and 0 are ignored.
- A read of an unmapped address returns 0, and a write to one is ignored. Both answer OKAY.

Registers
---------

Fields not listed read 0 and ignore writes. Configuration fields are sampled by sweep control when a trigger is
taken, so a write during a sweep takes effect at the next one.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields (reset value)
   * - 0x00
     - ``ID``
     - RO
     - [31:16] 0x4B52, [15:8] version 1, [7:0] ``TAPS``
   * - 0x04
     - ``CTRL``
     - RW
     - [0] ``ENABLE`` (1): triggers are taken. [1] ``DELAY_HOLD`` (0): the active delay is ``DELAY`` at every trigger
   * - 0x08
     - ``LOOP_GAIN``
     - RW
     - [2:0] ``KP`` (3), [11:8] ``KI`` (7), as shifts of the loop error
   * - 0x0C
     - ``NOMINAL_PERIOD``
     - RW
     - [19:0] ``T0`` (0x08000): starting edge period in units of 2^-12 sample
   * - 0x10
     - ``DELAY``
     - RW
     - [10:0] (0): programmed delay in samples, used with ``DELAY_HOLD`` or before the first measurement
   * - 0x14
     - ``DELAY_LIMIT``
     - RW
     - [10:0] ``DELAY_MIN`` (0), [26:16] ``DELAY_MAX`` (1500), in samples
   * - 0x18
     - ``MEASURE``
     - RW
     - [8:0] ``OFFSET`` (0), [26:16] ``BLANK`` (16), in samples
   * - 0x1C
     - ``LINE_LENGTH``
     - RW
     - [9:0] (256): beats per line, 0 means 1,024
   * - 0x20
     - ``STATUS``
     - RO, W1C
     - [0] ``SWEEP_ACTIVE`` (RO, sweep control not IDLE), [8] ``NO_EDGE``, [9] ``DIVIDER_RESTART``,
       [10] ``PACKER_OVERFLOW`` (sticky, write 1 to clear)
   * - 0x24
     - ``DELAY_STATUS``
     - RO
     - [10:0] active delay, [26:16] measured delay, [31] a delay has been measured since the core reset
   * - 0x28
     - ``CLAMP_COUNT``
     - RO, write clears
     - [15:0] k-samples whose window was clamped, counted once per fringe edge
   * - 0x2C
     - ``DROP_COUNT``
     - RO, write clears
     - [15:0] words with more than one rising edge
   * - 0x30
     - ``SHORT_LINE_COUNT``
     - RO, write clears
     - [15:0] lines ended before their length
   * - 0x34
     - ``OVERRANGE_COUNT``
     - RO, write clears
     - [15:0] k-samples whose window held an overrange sample, counted once per fringe edge when either channel's
       window holds one
   * - 0x38
     - ``MARKER_COUNT``
     - RO, write clears
     - [15:0] k-samples whose window held the sweep marker, counted once per fringe edge when either channel's
       window holds it
   * - 0x3C
     - ``LINE_COUNT``
     - RO, write clears
     - [15:0] lines ended, full or short

Counters saturate at 65,535. A write clears the counter when ``wstrb`` selects byte 0 or 1. Status bits, counters
and ``DELAY_STATUS`` belong to the core and read 0 while it is in reset.

Each counter and sticky bit shows its event at a clk_core edge counted as in the specification's Pipeline table, with
*W(n)* the word that holds the fringe edge, ends the line or fails the measurement: ``DROP_COUNT``, ``LINE_COUNT``,
``SHORT_LINE_COUNT`` and ``NO_EDGE`` at *n + 2* (for a line cut by a trigger taken at edge *m*, *n = m - 1*),
``CLAMP_COUNT`` at *n + 5*, ``OVERRANGE_COUNT`` and ``MARKER_COUNT`` at *n + 7*, ``PACKER_OVERFLOW`` at *n + 18*
for the dropped k-sample or lost line end of *W(n)*, and ``DIVIDER_RESTART`` at *E0 + 1*.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - read and write of one register at the same clk_half edge
     - the read returns the value before the write
   * - read of a counter or status bit while it changes
     - the read returns the value it had before the clk_half edge of the read handshake
   * - counter clear (write) and a counted event in the same clk_core cycle
     - the clear takes effect at the clk_core edge after the write handshake edge, and an event counted at that edge
       leaves the counter at 1
   * - W1C and the event that sets the bit in the same clk_core cycle
     - a W1C takes effect at the clk_core edge after the write handshake edge; an event at that edge leaves the bit
       set
   * - trigger during a line
     - the line ends short after the k-samples of words captured before the trigger was taken, then the new sweep
       starts
   * - trigger while waiting for the first edge
     - the measurement restarts from the new trigger, and the delay is kept
   * - configuration write during a sweep
     - takes effect at the next trigger
   * - ``div_sync`` during either reset
     - honoured as usual, because the divider and its input register have no reset; a restart captured while the
       core is in reset does not set ``DIVIDER_RESTART``
   * - ``div_sync`` in consecutive cycles
     - each captured pulse restarts the dividers, and the phase counts from the last one

Resets
------

Each reset is asserted and released through two flip-flops of its own domain, so it acts two edges of that domain
after the port changes. Neither flip-flop has an asynchronous clear, so a pulse that no edge of the domain samples
does not reach the block. ``core_rst_n`` must be sampled low by at least 4 consecutive clk_core edges, or 7 when a
``div_sync`` restart can fall in the pulse, so that a clk_qtr edge resets the stream registers. ``axi_aresetn`` must
be sampled low by at least 2 consecutive clk_core edges, or 3 with a restart, so that a clk_half edge samples it.
If *a* is the first clk_core edge that samples ``core_rst_n`` low, the word captured at edge *a* is the last one
written, and the core is in reset from just after edge *a + 1*.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Its own domain
     - The other domain
   * - ``core_rst_n`` low
     - write pointer, fill counter, sweep control, loop, pipeline, packer and counters cleared; the delay is 0 and no
       delay counts as measured; ``tvalid`` low and ``tdata`` 0; converter words discarded
     - the AXI slave keeps working and keeps its registers; core status, counters and ``DELAY_STATUS`` read 0
   * - ``axi_aresetn`` low
     - ready and valid outputs low, a transfer in progress is dropped, registers at their reset values
     - a sweep in progress continues with the configuration sampled at its trigger; the next trigger samples the
       reset values
   * - first cycle after the release
     - the first converter word accepted is captured at edge *r + 2*, where *r* is the first clk_core edge that
       samples the port high; an AXI request raised in the first clk_half cycle after the port rises is accepted once
       the synchronized reset is released; a trigger taken before edge *r + 2* is lost, also when ``sweep_trig``
       stays high past the release
     -

Dividers and clk_half keep running in both resets.
