// Root scan mux, clock dividers, idle gate and wake logic.
module clock_control (
    input  clk_core,
    input  scan_clk,
    input  scan_mode,
    input  scan_en,
    input  rst_n,                  // synchronized core reset
    input  div_sync,               // input register
    input  sweep_active,
    input  trigger_taken,
    input  pipeline_busy,
    input  interp_in_valid,
    input  interp_out_valid,
    output clk_free,
    output clk_gated,
    output clk_half,
    output clk_qtr,
    output qtr_edge,
    output restart_event
);

// ROOT
wire root_clk;

clock_mux u_root_mux (
    .clk0    (clk_core),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (root_clk)
);

clock_gate u_gate_free (
    .clk       (root_clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .gated_clk (clk_free)
);

// DIVIDER
// The counter has no reset. A captured pulse loads 1, which is where an aligned
// counter already goes, and masks both enables for one cycle, so no divided edge
// comes early and the next ones fall 2 and 4 edges after the capture.
reg  [1:0] divider;
wire       half_phase;
wire       qtr_phase;

always @(posedge clk_free)
    divider <= div_sync ? 2'd1 : divider + 2'd1;

assign half_phase = divider[0] & ~div_sync;
assign qtr_phase = (divider == 2'd3) & ~div_sync;
assign restart_event = div_sync & (divider != 2'd0);

// WAKE LOGIC
// The interpolator latency is not visible here, so the slots inside it are counted
reg  [5:0] interp_slots;
wire       active;

always @(posedge clk_free or negedge rst_n)
    if (!rst_n)
        interp_slots <= 6'd0;
    else if (interp_in_valid & ~interp_out_valid)
        interp_slots <= interp_slots + 6'd1;
    else if (~interp_in_valid & interp_out_valid)
        interp_slots <= interp_slots - 6'd1;

assign active = sweep_active | trigger_taken | pipeline_busy | (interp_slots != 6'd0);
// The clk_qtr gate stays open in the core reset, so the stream registers clear at a clk_qtr edge
assign qtr_edge = qtr_phase & (active | ~rst_n);

// GATES
clock_gate u_gate_core (
    .clk       (root_clk),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (clk_gated)
);

clock_gate u_gate_half (
    .clk       (root_clk),
    .enable    (half_phase),
    .scan_en   (scan_en),
    .gated_clk (clk_half)
);

clock_gate u_gate_qtr (
    .clk       (root_clk),
    .enable    (qtr_edge),
    .scan_en   (scan_en),
    .gated_clk (clk_qtr)
);

endmodule
