Flip-flop resolution time near the metastable point, sky130_fd_sc_hd

* The driver fills in the fields between at-signs and writes the run deck.
.lib "@PDK_ROOT@/sky130A/libs.tech/combined/sky130.lib.spice" @CORNER@
.include "@PDK_ROOT@/sky130A/libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice"
.temp @TEMP@

* Tight tolerances and a 2 ps step keep the resolution time smooth down to
* offsets of a femtosecond. A 10 ps step gave errors of about 20 ps.
.options reltol=1e-6 abstol=1e-14 vntol=1e-9

* SUPPLY
.param vdd=@VDD@
vpwr vpwr 0 {vdd}
vgnd vgnd 0 0

* STIMULUS
* A preload edge at 0.5 ns stores dold, and the edge under test rises through
* 50 % at exactly edge. D crosses 50 % offset ahead of it. The ramps are
* linear, so their 20-80 % transition is 0.6 of the full ramp.
.param transition_clock=@TRANSITION_CLOCK@ transition_data=@TRANSITION_DATA@
.param ramp_clock={transition_clock/0.6} ramp_data={transition_data/0.6}
.param edge=3n tstop=6.5n offset=1n dold=0 dnew={vdd}
vclk clk 0 pwl(0 0 0.5n 0 {0.5n+ramp_clock} {vdd} 1.5n {vdd} {1.5n+ramp_clock} 0
+ {edge-ramp_clock/2} 0 {edge+ramp_clock/2} {vdd})
vd d 0 pwl(0 {dold} {edge-offset-ramp_data/2} {dold} {edge-offset+ramp_data/2} {dnew})

* FLIP-FLOP AND LOAD
@INSTANCE@
cload q 0 @LOAD@

* MEASUREMENTS
.save v(clk) v(d) v(q)
.tran 2p {tstop}
.meas tran data_cross when v(d)={vdd/2} cross=1
.meas tran q_final find v(q) at={tstop-10p}
.meas tran q_max max v(q) from={edge} to={tstop}
.meas tran q_min min v(q) from={edge} to={tstop}
.meas tran q_settle when v(q)={vdd/2} cross=last td={edge}

.end
