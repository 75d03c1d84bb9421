// Clock gating proof for the tracking loop's status registers (make prove).
//
// The status bits, the counters and the registers that delay the clear strobes are clocked by the status branch of
// clk_core, whose gate is open at an edge only when the loop's status_busy was high in the cycle before it
// (rtl/clock_control.v). Here all clock ports take one clock, as if the gate were always open, and the proof shows
// that none of those registers changes at an edge after a cycle in which status_busy was low. Closing the gate in
// such cycles therefore changes no register.
module tracking_loop_gating (
    input        clk,
    input        rst_n,
    input        edge_sample,
    input        edge_seed,
    input        edge_last,
    input        edge_short,
    input [13:0] edge_time,
    input [2:0]  sweep_kp,
    input [3:0]  sweep_ki,
    input [19:0] sweep_period,
    input        drop_event,
    input        line_end_event,
    input        short_line_event,
    input        no_edge_event,
    input        restart_event,
    input        overflow_event,
    input        clamp_event,
    input        overrange_event,
    input        marker_event,
    input [2:0]  status_clear,
    input [5:0]  counter_clear
);

wire status_busy;

tracking_loop u_dut (
    .clk              (clk),
    .clk_status       (clk),
    .rst_n            (rst_n),
    .edge_sample      (edge_sample),
    .edge_seed        (edge_seed),
    .edge_last        (edge_last),
    .edge_short       (edge_short),
    .edge_time        (edge_time),
    .sweep_kp         (sweep_kp),
    .sweep_ki         (sweep_ki),
    .sweep_period     (sweep_period),
    .position_sample  (),
    .position_last    (),
    .position_short   (),
    .position         (),
    .busy             (),
    .drop_event       (drop_event),
    .line_end_event   (line_end_event),
    .short_line_event (short_line_event),
    .no_edge_event    (no_edge_event),
    .restart_event    (restart_event),
    .overflow_event   (overflow_event),
    .clamp_event      (clamp_event),
    .overrange_event  (overrange_event),
    .marker_event     (marker_event),
    .status_clear     (status_clear),
    .counter_clear    (counter_clear),
    .no_edge          (),
    .divider_restart  (),
    .packer_overflow  (),
    .clamp_count      (),
    .drop_count       (),
    .short_line_count (),
    .overrange_count  (),
    .marker_count     (),
    .line_count       (),
    .status_busy      (status_busy)
);

// Every register of rtl/tracking_loop.v on the clk_status port. make prove counts the loop's flip-flop cells on that
// port and fails if the count differs from the 4 registers named here.
wire [107:0] status_state = {
    u_dut.status_clear_delayed, u_dut.counter_clear_delayed, u_dut.status_bits, u_dut.counters
};

reg past_valid = 1'b0;

always @(posedge clk)
    past_valid <= 1'b1;

always @(*)
    if (!past_valid)
        assume (!rst_n);

// All four have an asynchronous reset, which may change them with the clock stopped
always @(posedge clk)
    if (past_valid && !$past(status_busy) && $past(rst_n) && rst_n)
        assert (status_state == $past(status_state));

endmodule
