K-clock resampler specification
===============================

The k-clock resampler (``kclock_resampler``) sits between the converters of a swept-source OCT acquisition chip and its
FFT line processor. The converters deliver the two polarization channels at a fixed time step, four samples per
channel per clk_core cycle (320 MS/s). The Mach-Zehnder k-clock is sampled outside the block by a multiphase sampler
into a 32-bit phase word per cycle. The block finds the rising fringe edges in that word, smooths their times into a
read position with a second-order tracking loop, and interpolates both channels at that position with a cubic Farrow
filter. The result is one k-linear sample (k-sample) per channel per fringe edge, at most one per clk_core cycle,
packed four per channel into 128-bit beats on clk_qtr.

We implement the block flat, as one level. Control and status sit behind a 32-bit AXI4-Lite slave on clk_half. Ports,
registers and what is observable at them are in the Interface specification. This document gives the function, the
arithmetic that the reference model (``model/``) reproduces bit for bit, and the physical plan.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit (module)
     - Clock branch
     - Function
   * - ``input_stage``
     - clk_core, free
     - input registers for samples, phase word, valid and ``div_sync``, at the west pins
   * - ``edge_decoder``
     - clk_core, free (bubble correction, edge search, trigger synchronizer, drop and no-edge events) and gated
       (the rest)
     - bubble correction, rising-edge search, timestamp less the active delay, trigger synchronizer and sweep control
   * - ``tracking_loop``
     - clk_core, gated
     - second-order loop recursion, read position
   * - ``history``
     - clk_core, free (write) and gated (read)
     - write pointer, fill counter, read-position clamp, bank split, eight SRAM wrappers, read data registers, window
       alignment
   * - ``farrow_interpolator`` (two)
     - clk_core, gated
     - ``TAPS``-tap Farrow filter, cubic in the fraction, fixed coefficients
   * - ``packer``
     - clk_core gated, and clk_qtr
     - k-sample queue, beat assembly with ``tlast`` and padding, stream output registers
   * - ``axi_regs``
     - clk_half
     - AXI4-Lite slave and register file
   * - ``clock_control``
     - clk_core, free
     - root scan mux, divider counter, divider and idle clock gates, wake logic
   * - wrappers
     -
     - ``sram_256x32``, ``clock_gate``, ``clock_mux``, ``sync_cell``, ``reset_sync``

Status counters sit on clk_core next to the events they count, and are read over the register file.

Pipeline
--------

We call the clk_core rising edge at which the input register captures a word edge *n*, and the word itself
*W(n)*. Only words with ``adc_valid`` high count. The write index *w(n)* of a valid word is the number of valid words
captured since the core reset was released, modulo 512. Sample *j* (0 to 3) of a valid word has the sample index
*4 w(n) + j* modulo 2048. A rising fringe edge found in *W(n)* passes these registers:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Content
   * - n
     - input registers
     - samples, phase word, valid of *W(n)*
   * - n+1
     - edge timestamp and sweep control
     - timestamp less the active delay, line and measurement decisions
   * - n+2
     - loop state
     - error, prediction, period (the recursion closes in this one cycle)
   * - n+3
     - read position
     - smoothed position of the edge
   * - n+4
     - SRAM read address
     - clamp and bank split of the read position, latched inside all eight macros
   * - n+5
     - history data registers
     - eight entries of the window
   * - n+6 onwards
     - alignment, interpolator, packer
     - latency is free

An edge therefore reaches registered history data at edge n+5, which is the limit of 5 clk_core cycles after the
input register that the delay-match range is counted from. The write of *W(n)* happens at edge n+1, so the word is
readable from edge n+2 on.

Edge decoder
------------

Let *r[0..31]* be the phase word of a valid word and *q* the raw bit 31 of the previous valid word (1 after reset).
Bubble correction is a three-bit majority:

- *c[0] = maj(q, r[0], r[1])*
- *c[i] = maj(r[i-1], r[i], r[i+1])* for i = 1 to 30
- *c[31] = r[31]*

A rising edge lies at bit *i* where *c[i] = 1* and the bit before it is 0, with *q* standing before bit 0. Where a
word holds more than one rising edge, the lowest one is taken and the word is counted once in ``DROP_COUNT``. Words
with ``adc_valid`` low have no edge and leave *q* unchanged.

The timestamp of an edge at bit *i* of *W(n)* is *t = 32 w(n) + i* in eighths of a sample (14 bits, modulo 2^14).
Positions inside the loop are in units of 2^-12 sample, 23 bits modulo 2^23 (2,048 samples). The loop input is

*x = (t * 2^9 - D * 2^12) mod 2^23*

where *D* is the active delay in whole samples.

Sweep control
-------------

Sweep control sees every trigger and edge while the gated branch is stopped: the trigger synchronizer, bubble
correction and the edge search run on the free clock, and a taken trigger opens the idle gate in the same cycle. Its
registers load only on a taken trigger or while the state is not IDLE, or hold a value that keeps the decoder busy,
so they sit on the gated branch and stop in idle (see Clocks). It has three states: IDLE, WAIT (the trigger has been
seen, the line has not started) and LINE.

*Trigger.* ``sweep_trig`` passes a synchronizer of *S* = 2 flip-flops on clk_core (section Trigger synchronizer).
If stage 1 first samples it high at edge *j*, the trigger is taken at edge *m = j + S*, on the rising edge of the
synchronized level. The trigger's sample index is *s_trig = 4 (w(m) - S)* modulo 2048, where *w(m)* is the write index
that a valid word captured at edge *m* has. Words captured at edges *m* and later belong to the new sweep. When the
trigger is taken and ``CTRL.ENABLE`` is 1:

1. A line in progress ends as a short line, after the k-samples of words captured before edge *m*.
2. The configuration is sampled for the whole sweep: loop gains, nominal period, delay, delay limits, offset,
   blanking and line length, and ``CTRL.DELAY_HOLD``.
3. The active delay becomes ``DELAY`` if ``DELAY_HOLD`` is set or no delay has been measured since the core reset,
   and otherwise the delay measured in the previous sweep. ``DELAY`` values above 1,500 are taken as 1,500.
4. The interval counter starts at *4 S* for *W(m)* and the state becomes WAIT.

With ``CTRL.ENABLE`` at 0 the trigger is ignored.

*Interval.* The interval counter gives each valid word its distance from the trigger. It is *4 S* for the first word
of the sweep and advances by 4 for each later valid word, saturating at 2,047. An edge at bit *i* of a word with
interval count *c* has the interval *I = min(c + floor(i / 8), 2047)* samples.

*Line start and delay measurement.* In WAIT, the first edge with *I* >= ``BLANK`` starts the line. If
*I* <= 1,500 + ``OFFSET``, the measured delay becomes *clamp(I - OFFSET)*, limited below by ``DELAY_MIN`` and then
above by the smaller of ``DELAY_MAX`` and 1,500. The measured delay takes effect at the next trigger. If *I* is larger,
the measurement fails, ``STATUS.NO_EDGE`` is set and the delay is kept. A valid word without a starting edge whose
interval count has reached 2,047 ends the sweep without a line (state IDLE) and sets ``STATUS.NO_EDGE``.

*Line.* The starting edge gives k-sample 0 of the line, and every later edge in LINE gives the next one. The line is
full after *N = 4 L* k-samples, with *L* = ``LINE_LENGTH`` beats (0 means 1,024). It ends short at a new trigger, or at
the 256th consecutive valid word without an edge. The state then becomes IDLE and edges are ignored until the next
trigger. Every line end counts in ``LINE_COUNT``, and a short one in ``SHORT_LINE_COUNT`` too.

The trigger also marks the history: bit 15 of the entry of sample 0 of the first valid word captured at or after edge
*m* is set.

Tracking loop
-------------

The loop sees the edges of a line only. Gains are shifts: ``KP`` (0 to 7) and ``KI`` (0 to 15). *T0* is
``NOMINAL_PERIOD`` in units of 2^-12 sample (20 bits). All sums are modulo 2^23 unless stated.

For the starting edge of a line (seed):

- read position *p = x*
- period *T = T0*
- prediction *s = x + T0*

For every later edge, with the state *s, T* of the edge before:

- error *e* = the low 16 bits of *(x - s)*, read as a signed number (plus or minus 8 samples)
- *p = s + (e >>> KP)*
- *s' = s + T + (e >>> KP) + (e >>> KI)*
- *T' = (T + (e >>> KI)) mod 2^20*

Here ``>>>`` is an arithmetic shift right (rounding towards minus infinity) and shifted values are sign-extended to 23
bits. Note that *s'* is computed from the unwrapped sum, not from *T'*. An error beyond plus or minus 8 samples wraps,
which only happens when the loop has lost lock.

In the RTL the prediction is kept in carry-save form, so the recursion holds one 16-bit carry-propagate adder for *e*,
the two shifts and a carry-save tree. This changes no bit of the result, because *e* is formed from the full modular sum
before it is shifted. The read position *p* is completed one cycle later (edge n+3).

History memory
--------------

Each channel has four SRAM banks of 256 words of 32 bits. An entry is 16 bits: the sample in bits 13 to 0, the
overrange flag in bit 14 (sample at -8,192 or +8,191) and the sweep marker in bit 15. Sample index *s* lies in pair
*s / 2*, bank *(s / 2) mod 4*, word *s / 8*. The lower sample of a pair is in bits 15 to 0 of the word.

*Write.* *W(n)* is written at edge n+1, two words per channel: pairs *2 w* and *2 w + 1*, which are banks 0 and 1
when *w* is even and banks 2 and 3 when *w* is odd, at word address *w / 2*.

*Clamp.* The window of a k-sample is *TAPS* consecutive samples from *s0 = floor(p) - (floor(TAPS / 2) - 1)*. The
clamp is computed in the cycle before the read edge n+4 with *V*, the number of valid words captured up to edge n+2,
modulo 512, and *F*, the same count saturating at 511:

- age *a = (4 V - s0) mod 2048*
- if *a < TAPS* or *a >= 1792*, the window is too new and *a* becomes *TAPS*
- else if *a > 4 F*, the window is too old and *a* becomes *4 F*
- *s0 = (4 V - a) mod 2048*

A clamped k-sample has its fraction set to 0 and counts in ``CLAMP_COUNT``. With *4 F < TAPS* (the history holds
fewer samples than a window) every tap reads 0 and the k-sample counts as clamped. The newest entry that a window can
reach was therefore written one edge before the read, and the oldest is never older than the core reset or the word
that the same edge may overwrite.

*Read.* With *P0 = s0 / 2*, bank *b* of both channels reads word *P0 / 4*, plus 1 when *b < P0 mod 4*. The eight
entries *E[0..7]* are the low and high halves of pairs *P0* to *P0 + 3*, in that order, and tap *m* of the window is
*E[(s0 mod 2) + m]*.

Farrow interpolator
-------------------

The fraction is *mu = floor(p / 2^4) mod 2^8* (8 bits, unsigned). For taps *x_m* (14-bit signed), the fixed
coefficients *C[m][k]* (signed, 12 fraction bits) give

- *V_k = (sum over m of C[m][k] x_m) >>> 10* for k = 0 to 3
- *y = V_3*, then three times *y = ((y mu) >>> 8) + V_k* for k = 2, 1, 0
- k-sample = *y* saturated to 16 bits

All intermediate values are exact, so the RTL sizes every width for the worst input. The k-sample is four times the
interpolated 14-bit value. A k-sample whose window holds an overrange entry counts in ``OVERRANGE_COUNT``, and one
whose window holds a sweep marker in ``MARKER_COUNT``.

The coefficients come from ``model/coefficients.py``, which also writes them into ``rtl/farrow_coefficients.vh``.
Tap offsets run from *-(floor(TAPS / 2) - 1)* to *TAPS - floor(TAPS / 2)* around *floor(p)*. For 4 taps they are the
cubic Lagrange polynomials. For 5 and 6 taps they are the least-squares cubic fit, over 256 fractions
*mu = (k + 0.5) / 256*, of a Hann-windowed sinc of length *TAPS*, normalized to unit gain at every fraction. Each is
rounded to the nearest multiple of 2^-12, halves away from zero. ``TAPS`` is 6 in this design.

Packer
------

K-sample *j* of a line goes to lane *j mod 4* of beat *j / 4*, channel 0 in ``tdata[16k+15:16k]`` and channel 1 in
``tdata[64+16k+15:64+16k]`` for lane *k*. A full line carries ``tlast`` on beat *L - 1*. A short line fills its last
beat with zero lanes, or adds a beat of zeros when its length is a multiple of four, and sets ``tlast`` there.

At every clk_qtr edge the packer presents the next complete beat, if there is one, for exactly one clk_qtr cycle.
``tdata`` keeps its value while ``tvalid`` is low, and ``tlast`` is low then. The queue holds 11 k-samples per
channel: two beats plus the three extra k-samples that a clk_qtr period lengthened by a divider restart can bring.
At one edge per cycle the stream takes lanes exactly as fast as k-samples come, so the queue drains only in
clk_core cycles without a k-sample, one lane each. The up to 3 k-samples that a restart out of phase leaves queued,
and the zero lanes that close a short line (up to 3, or a beat of zeros, 4), stay queued from line to line until such
cycles drain them. So at one edge per cycle a line end needs 4 valid words without a k-sample before the next line's
first k-sample, and 7 when one restart out of phase counts for the line. A restart captured at edge *E0* counts for
the line of the first word with a k-sample captured at or after edge *E0 - 17*, which can be the line before the one
in which it falls at the ports: the k-sample of *W(n)* enters the queue at edge *n + 18*, and the first clk_qtr edge
that the restart takes away is due at *E0 + 1* at the earliest. When the k-clock runs through the trigger, the first
word of the sweep has interval count 8 and an edge's interval is at most 3 above its word's count, so ``BLANK`` >= 24
gives 4 such words and ``BLANK`` >= 36 gives 7. With fewer, or with a second restart out of phase counted for one
line, the queue can overflow, depending on the line lengths and where the lines start against clk_qtr. A
k-sample that finds the queue full is dropped. The later k-samples of its line take the following lanes, one lane
earlier for each k-sample dropped, and the line still ends with its padding and ``tlast``. A line end that finds the
queue full is lost (Interface specification, Line end at a full queue). Both set ``STATUS.PACKER_OVERFLOW``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
   * - clk_core
     - port, west edge
     - 12.5 ns
     - 0.4 / 0.05 ns
   * - clk_half
     - root clock through a gate open one cycle in two
     - 25 ns
     - 0.8 / 0.05 ns
   * - clk_qtr
     - root clock through a gate open one cycle in four
     - 50 ns
     - 1.0 / 0.05 ns
   * - scan_clk
     - port, west edge, shift mode only
     - 40 ns
     - 0.4 / 0.05 ns

The requirements give no setup uncertainty for scan_clk, so we take clk_core's. The root mux selects clk_core or
scan_clk. Four ``sdlclkp`` gates follow it: one always open for the free clk_core branch, the idle gate for the gated
branch, and the two divider gates. Every clock therefore passes one mux and one gate before its tree, and the rising
edges of all three functional clocks coincide. clk_half and clk_qtr are generated clocks on the divider gates' outputs
(edges 1, 2, 5 and 1, 2, 9 of clk_core). All three are timed as one synchronous group, with no multicycle path.

*Divider.* A 2-bit counter on the free branch enables the divider gates. Neither it nor the ``div_sync`` register has
a functional reset, so a pulse is honoured in every reset state. Let *E0* be the clk_core edge at which the input
register captures ``div_sync`` high. The next clk_half edge is then *E0 + 2* and the next clk_qtr edge *E0 + 4*, and
they repeat every 2 and 4 cycles. No edge is moved earlier, so a clk_qtr period can only lengthen, to 7 cycles at most,
and a clk_half period to 3. A restart is aligned when *E0* is a clk_qtr edge. It then changes nothing, and otherwise it
sets ``STATUS.DIVIDER_RESTART``. Until the first pulse after power-up the divided clocks have no defined phase.

*Idle.* The idle gate stops sweep control's registers, the loop, the read side, the interpolators and the clk_core
side of the packer when sweep control is IDLE, the pipeline holds no k-sample or line end, the packer queue is empty
and ``tvalid`` is low. The clk_qtr gate also closes then, but only after a clk_qtr edge has cleared ``tvalid``. The
trigger opens both gates in the cycle in which it is taken. The dividers, clk_half, the input stage, the write path
and the wake logic keep running, so the history keeps recording and the next sweep can reach back by the full delay.
Of sweep control, the trigger synchronizer, the previous-phase bit, and the drop and no-edge event registers keep
running: a drop can come in IDLE, and the no-edge event of a timeout is registered at the edge that returns sweep
control to IDLE.

*Sweep control on the gated branch.* The other 26 registers of the edge decoder (194 flip-flops: the sweep
configuration, the active and measured delays, the state, the interval, sample and quiet counters, the history marker,
the timestamp stage and the line end events) are on the gated branch. Each of them loads only on a taken trigger or
while sweep control is out of IDLE, or holds a value that keeps the decoder's ``busy`` high, and the idle gate's
enable takes ``sweep_active``, ``trigger_taken`` and ``busy``. So in a cycle in which the gate is closed, none of them
would change if it were clocked, and stopping its clock changes nothing. ``make prove`` shows this by k-induction on
the decoder with both clock ports on one clock (formal/edge_decoder_gating.sv), and counts the flip-flops on the
gated port against the proof's list; ``make prove-fault`` sees the proof fail on a copy that loads the configuration
on the trigger level. Both run in ``make ci``. The reason for this change after the RTL freeze is the idle breakdown
of design review C4: these registers held in idle but were clocked every cycle on the free branch.

The idle gate passes no clk_core edge after the edge at which the last of these conditions comes true. After a line,
that is the clk_qtr edge that clears ``tvalid`` behind the line's last beat, and the clk_qtr gate passes no edge after
it either. From the edge at which a trigger is taken to the edge at which sweep control returns to IDLE, the idle gate
passes every edge, and the clk_qtr gate every edge of its phase. The testbench checks both through a probe bound to
the gate cells (``tb/clock_gate_probe.sv``), in the runs of the extra bench that sign-off's mutant and coverage checks
use.

Resets and modes
----------------

``core_rst_n`` resets the clk_core and clk_qtr logic, and ``axi_aresetn`` the AXI slave and the register file. Each
passes a ``reset_sync`` of two flip-flops in its own domain, which makes both its assertion and its release
synchronous. Every register change that a reset causes therefore follows a clock edge of that domain, and recovery and
removal are timed at every register. Registers read by the other reset domain change 12.5 ns or more before they are
sampled there. The stream registers, which drive ports on clk_qtr, take the core reset synchronously at clk_qtr
edges, and the clk_qtr gate stays open during the core reset for that reason. The Interface specification states what
each reset alone does.

The modes are ``func`` and ``shift``. In shift, ``scan_mode`` selects scan_clk at the root mux, ``scan_en`` opens every
clock gate through its test enable, so all trees carry scan_clk and the dividers are bypassed, and ``scan_mode`` holds
both reset synchronizer outputs inactive. The shift constraints create scan_clk alone. Scan has 8 chains, balanced and
stitched by location, with ``scan_in[7:0]`` and ``scan_out[7:0]`` on the west edge. No chain ends on a synchronizer's
first stage.

Trigger synchronizer
--------------------

The sweep trigger (``sweep_trig``) is asynchronous to clk_core and passes through two sky130_fd_sc_hd__dfxtp_1
flip-flops in series (``u_sweep_sync``, module sync_cell) before sweep control uses it. We size the chain
with the estimate of "Metastability and MTBF" (section "The odds"), which "Explaining two-flip-flop
synchronizer and MTBF" gives in the same form:

.. math:: \mathrm{MTBF} = \frac{e^{t/\tau}}{T_0 \, f_{clk} \, f_{data}}

Each stage that feeds another one has t_r = 12.5 - 0.714 - 0.236 = 11.55 ns to resolve. The clock-to-Q
(Q rising) and setup (D falling) are the worse edges of the ss, 1.60 V, 100 C Liberty at a 0.224 ns clock
transition, 0.09 ns data transition and 0.0044 pF load. The last stage feeds sweep control logic that uses its whole
cycle, so n stages give t = (n - 1) t_r, as in the two-flop example of the first document.

Tau and T0 were measured at the same corner by ``tclsh spice/sync_mtbf/mtbf.tcl`` (ngspice on the cell's
PDK netlist, about 100 s). It bisects the data-to-clock offset to the metastable point within 0.001 fs and
fits t_cq = t0 - tau ln(dt) over dt = 1 to 100 fs for each D edge. Q keeps its old value while the latch is
metastable, so only captures of the new value settle late. T0 is the offset window in which clock-to-Q
exceeds its nominal value, exp((t0 - t_cq,nom) / tau), averaged over both edges. We use tau = 101.0 ps (the
larger of the two edges) and T0 = 8.9 ps, with f_clk = 80 MHz and f_data = 400 kHz (two trigger edges per
sweep at 200 kHz). One synchronizer per chip in 20,000 units over ten years requires 2.0 x 10^5 years.

======  ==================  =====================  ===========================
Stages  Settling time (ns)  MTBF (years)           Largest tau that meets (ps)
======  ==================  =====================  ===========================
1       0                   1.1 x 10^-10 (3.5 ms)  none
2       11.55               5.2 x 10^39            329
3       23.10               2.4 x 10^89            658
======  ==================  =====================  ===========================

Two stages are used. A stage count is accepted only if it meets the requirement with tau doubled, and two
stages meet it up to 3.3 times the measured tau. The margin is needed because the netlist has no layout
parasitics. Its nominal clock-to-Q is 407 ps against 714 ps in the Liberty, so the real tau is likely larger
by a similar factor. The dfrtp_1 was not chosen because its reset devices give tau = 103.8 ps and an 822 ps
clock-to-Q, and the chain needs no reset because two clock edges flush it.

Scan insertion replaces both flip-flops by sky130_fd_sc_hd__sdfxtp cells, which were not characterized. Their
added input mux sits ahead of the latch and is not expected to change tau much, and the margin above covers it.

Floorplan
---------

Utilization is standard cells, taps and macros over the core area, at 45%. The outline is a 1.5:1 rectangle, long side
east-west. The plan's first estimate (251,500 um2 of standard cells from synthesis, 1,525,700 um2 of macros, and
allowances for scan, taps, the tree and repair) gave a core of 4.20 mm2. The first routed pass of the frozen RTL
(route-2 in the runs table) ended with 480,532 um2 of standard cells and taps, 42,931 um2 of them taps, which put that core at
47.8%. The outline is therefore taken from that pass: (480,532 + 1,525,700) / 0.45 = 4.458 mm2, or 2,586.58 by
1,724.48 um (5,623 sites by 634 rows).

Rows (2.72 um) and the macros' 6.9 um top-edge grid coincide only every 938.4 um, at y = 231.2 + 938.4 k from the
die's origin. The south macro row sits at y = 231.2 um and the north row 938.4 um above it, which gives bands of
193.1, 540.9 and 195.5 um from south to north, and leaves a die margin of 231.2 - 193.1 = 38.08 um in y. A smaller
margin would need narrower outer bands or a row grid off the die's origin. In x the die adds 20.24 um (44 sites) on
each side as a channel for the pins' wires outside the rows, with a 250 um west strip and a 237 um east strip. The
die is 2,627.06 by 1,800.64 um, 4.730 mm2. ``make utilization`` measures the final figure.

The two rows of macros face the middle band, where the loop and the write path sit: channel 0 in the north
row (R0, read data towards the north band and its interpolator), channel 1 in the south row (MX). Bank *b* of both
channels shares a column, because both get the same read address. The input stage, the clock root and the scan pins
sit at the west edge, the AXI slave under the north pins and the packer at the east edge. Signals route on met1 to
met4, power on met4 and met5, and only met5 crosses the macros.

Timing budgets
--------------

At ss, 1.60 V, 100 C, a full adder or a mux4 takes about 1.2 ns and a scan flip-flop adds about 0.18 ns to a path. Of
12.5 ns, 0.4 ns goes to uncertainty, about 0.6 ns to the 5% derate and about 1 ns to clock-to-output and setup, which
leaves about 10.5 ns of logic and wire.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - west pin to input register
     - 12.5 - 5.6 - 0.4 = 6.5 ns, so the input registers sit at the west pins
   * - timestamp less delay (n to n+1)
     - bubble correction, priority encoder and a 23-bit subtraction, about 9 ns
   * - loop recursion (n+1 to n+2)
     - 16-bit subtraction, shift, carry-save tree of five operands, about 10 ns
   * - read position to the macros' read address (n+3 to n+4)
     - clamp, bank split and up to 1.6 mm of wire, about 9 ns
   * - dout1 to history data register
     - from the falling edge, about 5.2 ns, so the registers sit at the pins
   * - AXI pin to register
     - 25 - 13.0 - 0.8 = 11.2 ns, and 25 - 12.5 - 0.8 = 11.7 ns to the pin
   * - packer to east pin
     - 50 - 20 - 1.0 = 29 ns
   * - ``sweep_trig``, ``core_rst_n`` and ``axi_aresetn`` to their first register
     - at most 6.5 ns, the west inputs' share of a cycle (12.5 - 5.6 - 0.4), so the synchronized event keeps the
       synchronizer's own uncertainty of one cycle

The SRAM address and mask pins carry a 0.04 ns max_transition in the macro's Liberty, which no cell meets at ss. The
flow gets a run-time copy of the view without it, and the constraints set a max transition on those pins. The macros
have a typical view only. The constraints scale its delay arcs and its setup and hold constraints by the kit's own
tt-to-corner ratio of a flip-flop's clock to output with the 5% derate on top, 2.2 late at ss and 0.59 early at ff,
and by the typical view less or more 10% otherwise. Figures of paths into and out of the macros are estimates.

Clock tree
----------

Insertion delay must be at most 3.5 ns on clk_core, clk_half and clk_qtr, and skew at most 0.6 ns within each clock
and 0.7 ns between clk_core and either divided clock at crossing registers, at both corners. The plan gave each clock
about 0.45 ns at ss for the root mux and 0.55 ns for its gate, which left about 2.5 ns for a trunk across the die and
its leaves.

The tree is built by the flow's own script on the placed block:

- The root mux stays at the clk_core pin. The free, gated and clk_half gates sit on the rows just above and below it.
  The clk_qtr gate sits at the middle of its sinks at the east edge, with a trunk of repeaters ahead of it, because
  its enable also feeds the packer there and must meet the gate's setup against a gate clock that is otherwise
  5 ns earlier than the leaves that launch the enable.
- The SRAM clock pins are taken off before the trees are built and joined afterwards to the nearest leaf of their
  branch.
- Each branch is split at medians into regions of at most 420 sinks (one for the free branch, eight for the gated
  branch, one each for clk_half and clk_qtr). The limit was 400 until route-11, where the gated branch's 3,255
  sinks made sixteen regions, whose trunk heads loaded the idle gate to 0.64 ns of slew at ss. Each region has a buf_16 tap at the middle of its sinks and a trunk of
  clkbuf_16 repeaters, one every 650 um, from its gate. The tree builder makes the tree below each tap, with
  clusters of at most 30 sinks within 100 um.
- Delay cells line the regions up to the latest one: the part that all regions of a branch need goes ahead of its
  gate, and the rest ahead of each tap. Delay cells on the early leaf nets then bring each net to just under the
  latest one, and every tree cell is held in place.
- On global routes, where the trunks run round the macros, the early leaf nets get delay cells once more.

The 3.5 ns limit is not met at ss. The table gives the stages from the pin to the latest sink of the farthest gated
region, with placement estimates, on the tree of route-3 (the runs table). The far region's tap lies about 2.5 mm
from the pin.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell and load
     - ss (ns)
     - ff (ns)
   * - pin to root mux output
     - mux2_4, four gates
     - 0.55
     - 0.19
   * - gate
     - sdlclkp_4, eight trunk heads
     - 0.58
     - 0.20
   * - trunk, four stages of 650 um
     - clkbuf_16, about 0.17 pF each
     - 1.85
     - 0.82
   * - tap
     - buf_16, one tree root
     - 0.25
     - 0.14
   * - tree root
     - clkbuf_16, two branches
     - 0.32
     - 0.12
   * - upper level
     - clkbuf_16, ten leaf buffers over the region
     - 0.63
     - 0.30
   * - leaf
     - clkbuf_16, up to 30 sinks
     - 0.50
     - 0.22
   * - total
     -
     - 4.68
     - 1.99

A clkbuf_16 stage that drives 650 um of met3 takes about 0.45 ns at ss, most of it the cell's own delay and the
wire's load rather than the wire's resistance, which gives about 0.7 ns per mm however the tree is drawn. The farthest
sinks lie about 3.1 mm of Manhattan distance from the west pin, so even an ideal chain of repeaters to them takes
about 2.1 ns, and the mux, a lightly loaded gate and one leaf level add about 1.3 ns. The limit therefore lies at the
floor of what this pin position and outline allow, and a tree with any branching misses it at ss. It is met at ff.
Three structures were judged on route-2's placement (runs/route-3.rst):

.. list-table::
   :header-rows: 1

   * - Structure
     - Latest sink at ss, placement
     - Skew after trim
   * - one trunk and tap per branch, tree builder below (route-2)
     - 5.62 ns
     - 0.45 ns
   * - gates at the middle of the sinks, own tree by median splits with repeaters on long arms
     - 6.68 ns before trim (8.1 on the free branch)
     - not trimmed
   * - regions of 400 sinks, each with its own trunk and tap, tree builder below
     - 5.32 ns
     - 0.65 ns

The regional tree was kept. A shorter tree needs the clock pin nearer the middle of the die, or the gated registers
drawn into a smaller area, which the interpolators, spread along the four macro columns, do not allow.

Global route
------------

The global route stage runs in three sessions. The first routes the block, trims the clock leaves on those routes
and repairs slew, setup and hold on an incremental route. The second routes that placement in full and repairs
antennas and timing once more on an incremental route, and the third routes the result in full and repairs
antennas on it. Each incremental route ends with congestion allowed, and each full route must end without overflow.
An incremental route can end congested where a full route of the same placement has none (route-8 and route-15),
and within one session the estimates after an incremental and a full route stopped on EST-0005 or EST-0104
(route-12 and route-15).

ECO on the routed block
-----------------------

The router lengthens some clock nets beyond their estimate, and a few hold paths miss by tens of picoseconds once
the block is extracted. A scripted ECO stage (``flow/eco.tcl``, between routing and the final report) mends both on
the routed database, with the same extraction rules and the same one-corner sessions as sign-off.

* Extraction of the routed block, in a session of its own, because extraction leaves the router's patches in a form
  that the router then refuses.
* Clock round at ss. A clock driver whose load pins exceed 0.45 ns of slew, or 0.21 ns at a register clock pin
  (about 150 ps at tt), is sized up. A clkbuf_16 that is still too slow has its loads put in groups: SRAM clock
  pins apart from the rest, and a group that holds register clock pins cut in two until each part lies within
  400 um (half-perimeter with the driver) or is a single load; otherwise the loads are cut in two once. The nearest
  group keeps the driver, each other group gets a twin on the driver's input net, and a group of registers beyond
  the 400 um gets a repeater halfway to it instead, which gives those sinks one level more. A net with a single load
  gets a repeater halfway. On route-4's block, the 253 leaf nets that drive register clock pins from a clkbuf_16
  spread over at most 311 um and stayed under 0.131 ns at tt, while the two that joined three registers in the west
  strip with two SRAM clock pins spread over 950 um and reached 0.175 and 0.185 ns. These edits speed up the sinks
  below them. Where a changed driver's sinks would fall below their clock's earliest sink, it gets
  clkbuf_2 delay cells ahead of its input, enough to lift them to it without passing the latest sink. Each sink's
  gain is taken from placement estimates before and after the edits and subtracted from its extracted arrival.
  Drivers are taken from the most sinks to the fewest, and each counts the cells already placed above it. Putting back each driver's whole gain instead
  overshot by up to 0.2 ns and left clk_core's skew at 0.610 ns on route-3's block.
* Root offset. The tree stage reads the constraints with ``scan_mode`` free, so that repair sees the scan paths,
  and OpenSTA then times clk_core through the root mux 0.405 ns later at ss than with the functional case analysis
  (0.80 against 0.40 ns at the mux output), while the divided clocks keep their latency. The tree therefore
  balanced the clk_half and clk_qtr branches against a clk_core 0.4 ns later than sign-off sees, and the crossings
  came out 0.937 and 0.709 ns apart. The clock round measures the offset at the gated branch's gate and puts one
  chain of clkbuf_2 cells for it ahead of both the free and the gated branch (two cells for 0.406 ns, since a cell
  takes about 0.2 ns there). A chain ahead of each gate gave the two branches 0.64 and 0.57 ns for three cells, and
  clk_core's skew rose by the difference.
* Skew round at ss, on the clock round's own extraction. The clock round's edits shift whole subtrees: on route-13's
  block the sinks of leaves that it left alone moved by -0.09 to +0.44 ns from the routed block's extraction to
  sign-off's, so the clock round cannot balance clk_core by its estimates, while its own extraction matched
  sign-off's within 2 ps on all 3,559 clk_core sinks that both held. route-13's skew after it was 0.647 ns against
  0.6: 277 sinks on 15 leaves (in the west of the free branch and in gated regions 1, 5 and 7) lay more than
  0.55 ns before the latest sink. Each leaf driver of clk_core, the SRAM clock pins included, whose earliest sink
  lies more than 0.55 ns before clk_core's latest sink gets clkbuf_2 delay cells ahead of its input, 0.16 ns each,
  as many as its sinks need, provided that its latest sink stays at or before clk_core's latest and that the
  registers that it clocks keep 0.1 ns of setup slack on the paths that they launch. The divided clocks' branches
  are left as they are; their crossings with clk_core stay under the 0.7 ns limit.
* Surveys. Six sessions, one per mode and corner (ss, tt, ff), list the endpoints within 0.05 ns of a hold miss
  and the endpoints with less than 2 ns of setup slack. Several corners in one session would give a divided clock
  the slow corner's latency up to its divider at the fast corner too, which read 1.6 ns of hold misses that sign-off
  does not see.
* Hold round. On each path under 0.1 ns of setup slack at ss, every second buffer of a run of three or more buffers
  with one load each, each within 100 um of the one before, is taken out first. The repair on global routes can
  leave a long net as such a chain: on route-15 the clk_qtr gate's enable ran through 18 buf_6 cells about 60 um
  apart, 0.22 ns each over 1 mm, and the gate's clock pin sits at the root, 2.6 ns ahead of the leaves that launch
  the enable, so the root offset's 0.4 ns put the gate's setup at -0.238 ns.
  Each data net with a load pin over 0.45 ns of slew at ss on the extracted block is repaired next. A
  net whose driver and loads lie within 100 um (half-perimeter) is slow through its driver, which takes the next
  larger size of its family. The loads of a longer net are cut in two where they spread over more than 100 um, and
  each group gets a buf_8 half-way between the driver and the group's middle, or just outside a macro's halo where
  the half-way point lies in it; antenna diodes go with their nearest load. On route-13's block a single buf_8
  beside the driver (the first form of this repair) left a clkbuf_16's net of 446 um north and 345 um south at
  0.509 ns. Each listed hold endpoint then gets one delay cell right ahead of its pin, the smallest of five that
  covers its worst deficit at every corner, provided that the cell's delay at ss leaves 0.1 ns of the endpoint's
  setup slack in either mode.
* Slew round at ss, on the hold round's own extraction. Each data net that still has a load pin over 0.45 ns is
  mended once more. A net whose load pins, antenna diodes included, carry more capacitance than its wire and lie
  within 100 um of each other gets a buf_8 beside them, just outside a macro's halo where their middle lies in it,
  so that the long wire drives a single input. Any other net has its driver made a buf_16 where it is a buffer, and
  gets a buf_16 beside its driver for all its loads where it is not. route-15's hold round left two nets over the
  limit of sign-off: a buf_8 driving csb1 of u_ch1_bank2 with 85 antenna diodes at the far end of 335 um
  (0.092 pF of pins, 0.069 pF of wire, 0.584 ns at the pin), and a buf_8 that the half-way rule had put beside its
  driver, since the half-way point lay over an SRAM, under 420 um of wire (0.510 ns).

Each round removes the fill, legalizes only the new and changed cells, destroys the wires of the nets whose pins
changed, routes them globally and in detail, and repairs antennas on the routed wires up to twice. Where the router
stops on a pin without an access point (DRT-1231), the wires of that pin's net are destroyed and the router runs
again. The surveys run again on the result and report.

Power
-----

Idle (no sweep, no fringe edges, AXI idle, converter valid) standard-cell power must be at most 15% of full-load
standard-cell power, both measured on the final netlist with extracted parasitics. Static IR drop is at most 3% per
rail, with 6 mW per SRAM.

The block is flat, so the whole 3% (54 mV at 1.8 V) is its own. We estimate the load at 48 mW for the macros and about
30 mW for the standard cells at full load, about 43 mA per rail. Each rail has a met5 strap every 27.2 um, 63 in all,
1.6 um wide and 2,586.58 um long, which is about 46 ohm at 0.0285 ohm per square. The chip's grid meets the block at the
west and east ends of the straps, so a strap carries about 0.7 mA spread along its length and drops about I R / 8, or
4 mV, at its middle. Current drawn under a macro row is denser, so we keep a factor of three for it and for the met4
straps and met1 rails below, which gives about 12 mV, a quarter of the limit. These figures are estimates from the
grid's pitch and the plan's power, and sign-off's ir check, fed at the strap ends, gives the measured drop.

RTL freeze
----------

The RTL is frozen at commit c718fbc. The first two passes to GDS (runs/route-1.rst and
runs/route-2.rst) called for no change to it: their misses lie in the clock tree, the flow and the outline. From here
on, an RTL change needs a reason from a report, a review finding or a failing test, and its commit names it.

One change was tried after the freeze, in commit 273e63e, and taken out again in 190be46. The idle breakdown of
route-3 charged about 4.5 mW of idle power to the buffers on the history's write data nets, which change with every
valid word although each word is written to one bank pair only. The change gave the input stage an even and an odd
copy of the samples, each loaded only by words of its parity. Its build to GDS saved 2.68 mW on those nets, but the
placer moved the copies east along the macro rows, so the full-rate port nets became the long ones, and idle came to
16.6% (11.256 of 67.825 mW by ``make idle-power``). A second build of the same RTL moved the copies after global
placement into a band 120 um wide at the west pins, since an inclusive placement region made the global placer
diverge. Idle then came to 20.6% (14.534 of 70.606 mW), because each bit needs two long repeater chains to the banks,
one from each copy, and 2,279 long-wire repeaters against route-5's 1,298 cost more than the halved toggle rate saved
(runs/route-5.rst). The change stays out.

A third change gave the free-branch registers that hold in idle eleven clock gates of their own near their leaves
(runs/route-7.rst to runs/route-10.rst). It met the idle target, but with the gates' own branches clk_core's skew at
ss came out at 1.073 ns (route-10), and it was not merged. The fourth change, described under Clocks, moves the edge
decoder's registers that hold in idle to the gated branch, which exists already, behind the idle gate's own enable,
which a proof shows to cover every change of those registers. Its build, route-11, measured 13.9% idle power. A
fifth root gate for the tracking loop's status registers was tried on top of it (route-12) and taken out again: its
builds stopped in global routing, and route-11's figure did not need it. route-14, the first build of the fourth
change to pass sign-off, measured 14.2% and is release 1.1.
