// Clock gating proof for the edge decoder (make prove).
//
// The decoder's registers on its clk port are clocked by the gated clk_core branch, whose idle gate is open at an
// edge only when clock control's enable was high in the cycle before it. That enable takes the decoder's
// sweep_active, trigger_taken and busy outputs, among other terms (rtl/clock_control.v, rtl/kclock_resampler.v).
// Here both clock ports take one clock, as if the gate were always open, and the proof shows that no register on
// clk changes at an edge after a cycle in which those three terms were all low. Closing the gate in such cycles
// therefore changes no register, and the gated decoder behaves as the ungated one. The invariants between the
// timestamp stage's registers are proved as well, since the induction needs them.
module edge_decoder_gating (
    input        clk,
    input        rst_n,
    input        word_valid,
    input [31:0] phase,
    input [8:0]  write_index,
    input        sweep_trig,
    input        cfg_enable,
    input        cfg_delay_hold,
    input [2:0]  cfg_kp,
    input [3:0]  cfg_ki,
    input [19:0] cfg_nominal_period,
    input [10:0] cfg_delay,
    input [10:0] cfg_delay_min,
    input [10:0] cfg_delay_max,
    input [8:0]  cfg_offset,
    input [10:0] cfg_blank,
    input [9:0]  cfg_line_length
);

wire sweep_active;
wire trigger_taken;
wire busy;

edge_decoder u_dut (
    .clk                (clk),
    .clk_free           (clk),
    .rst_n              (rst_n),
    .word_valid         (word_valid),
    .phase              (phase),
    .write_index        (write_index),
    .sweep_trig         (sweep_trig),
    .cfg_enable         (cfg_enable),
    .cfg_delay_hold     (cfg_delay_hold),
    .cfg_kp             (cfg_kp),
    .cfg_ki             (cfg_ki),
    .cfg_nominal_period (cfg_nominal_period),
    .cfg_delay          (cfg_delay),
    .cfg_delay_min      (cfg_delay_min),
    .cfg_delay_max      (cfg_delay_max),
    .cfg_offset         (cfg_offset),
    .cfg_blank          (cfg_blank),
    .cfg_line_length    (cfg_line_length),
    .edge_sample        (),
    .edge_seed          (),
    .edge_last          (),
    .edge_short         (),
    .edge_time          (),
    .sweep_kp           (),
    .sweep_ki           (),
    .sweep_period       (),
    .busy               (busy),
    .word_mark          (),
    .trigger_taken      (trigger_taken),
    .sweep_active       (sweep_active),
    .active_delay       (),
    .measured_delay     (),
    .measured_valid     (),
    .drop_event         (),
    .line_end_event     (),
    .short_line_event   (),
    .no_edge_event      ()
);

wire gate_open = sweep_active | trigger_taken | busy;

// Every register of rtl/edge_decoder.v on the clk port, those without a reset and those with one. make prove counts
// the decoder's flip-flop cells on clk and fails if the count differs from the 26 registers named here, so that a
// register added on clk must be added here too.
wire [130:0] plain_state = {
    u_dut.sweep_kp, u_dut.sweep_ki, u_dut.sweep_period, u_dut.sweep_blank, u_dut.sweep_offset,
    u_dut.sweep_delay_lower, u_dut.sweep_delay_upper, u_dut.measure_floor, u_dut.measure_ceiling,
    u_dut.measure_limit, u_dut.line_last, u_dut.edge_time
};

wire [62:0] reset_state = {
    u_dut.measured_delay, u_dut.measured_valid, u_dut.active_delay, u_dut.state, u_dut.interval_count,
    u_dut.sample_count, u_dut.quiet_count, u_dut.word_mark, u_dut.edge_sample, u_dut.edge_seed, u_dut.edge_last,
    u_dut.edge_short, u_dut.line_end_event, u_dut.short_line_event
};

reg past_valid = 1'b0;

always @(posedge clk)
    past_valid <= 1'b1;

// A register with a reset may change in reset with its clock stopped, since the reset is asynchronous
always @(posedge clk)
    if (past_valid && !$past(gate_open)) begin
        assert (plain_state == $past(plain_state));
        if ($past(rst_n) && rst_n)
            assert (reset_state == $past(reset_state));
    end

// The block starts in reset; the invariants hold in reset as well as out of it
always @(*)
    if (!past_valid)
        assume (!rst_n);

always @(*) begin
    if (u_dut.edge_seed || u_dut.edge_last)
        assert (u_dut.edge_sample);
    if (u_dut.line_end_event)
        assert (u_dut.edge_last || u_dut.edge_short);
    if (u_dut.short_line_event)
        assert (u_dut.edge_short);
    if (u_dut.word_mark)
        assert (u_dut.state != 2'd0);
end

endmodule
