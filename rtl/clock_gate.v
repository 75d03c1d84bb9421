// Latch-based clock gate with a scan test enable.
module clock_gate (
    input  clk,
    input  enable,
    input  scan_en,
    output gated_clk
);

sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .GATE (enable),
    .SCE  (scan_en),
    .CLK  (clk),
    .GCLK (gated_clk)
);

endmodule
