// Two-input clock multiplexer.
module clock_mux (
    input  clk0,
    input  clk1,
    input  select,
    output clk_out
);

sky130_fd_sc_hd__mux2_4 u_cell (
    .A0 (clk0),
    .A1 (clk1),
    .S  (select),
    .X  (clk_out)
);

endmodule
