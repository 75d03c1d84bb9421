// History SRAM with port 0 used for writes and port 1 for reads.
module sram_256x32 (
    input         write_clk,
    input         write_enable,
    input  [7:0]  write_address,
    input  [31:0] write_data,
    input         read_clk,
    input         read_enable,
    input  [7:0]  read_address,
    output [31:0] read_data
);

wire        write_select_n;
wire        read_select_n;
wire [31:0] port0_data;    // port 0 never reads

assign write_select_n = ~write_enable;
assign read_select_n = ~read_enable;

sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (write_clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (port0_data),
    .clk1   (read_clk),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (read_data)
);

endmodule
