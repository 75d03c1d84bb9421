// AXI4-Lite slave and register file of the resampler.
module axi_regs #(
    parameter TAPS = 6
) (
    input             clk,
    input             rst_n,

    input             awvalid,
    output            awready,
    input      [7:0]  awaddr,
    input             wvalid,
    output            wready,
    input      [31:0] wdata,
    input      [3:0]  wstrb,
    output            bvalid,
    input             bready,
    output     [1:0]  bresp,
    input             arvalid,
    output            arready,
    input      [7:0]  araddr,
    output            rvalid,
    input             rready,
    output     [31:0] rdata,
    output     [1:0]  rresp,

    output            enable,
    output            delay_hold,
    output     [2:0]  kp,
    output     [3:0]  ki,
    output     [19:0] nominal_period,
    output     [10:0] delay,
    output     [10:0] delay_min,
    output     [10:0] delay_max,
    output     [8:0]  offset,
    output     [10:0] blank,
    output     [9:0]  line_length,

    input             sweep_active,
    input             no_edge,
    input             divider_restart,
    input             packer_overflow,
    input      [10:0] active_delay,
    input      [10:0] measured_delay,
    input             measured_valid,
    input      [15:0] clamp_count,
    input      [15:0] drop_count,
    input      [15:0] short_line_count,
    input      [15:0] overrange_count,
    input      [15:0] marker_count,
    input      [15:0] line_count,

    output     [2:0]  status_clear,
    output     [5:0]  counter_clear
);

// REGISTER MAP

localparam [5:0] ADDRESS_ID             = 6'h00;
localparam [5:0] ADDRESS_CTRL           = 6'h01;
localparam [5:0] ADDRESS_LOOP_GAIN      = 6'h02;
localparam [5:0] ADDRESS_NOMINAL_PERIOD = 6'h03;
localparam [5:0] ADDRESS_DELAY          = 6'h04;
localparam [5:0] ADDRESS_DELAY_LIMIT    = 6'h05;
localparam [5:0] ADDRESS_MEASURE        = 6'h06;
localparam [5:0] ADDRESS_LINE_LENGTH    = 6'h07;
localparam [5:0] ADDRESS_STATUS         = 6'h08;
localparam [5:0] ADDRESS_DELAY_STATUS   = 6'h09;
localparam [5:0] ADDRESS_CLAMP_COUNT    = 6'h0a;
localparam [5:0] ADDRESS_DROP_COUNT     = 6'h0b;
localparam [5:0] ADDRESS_SHORT_COUNT    = 6'h0c;
localparam [5:0] ADDRESS_OVERRANGE      = 6'h0d;
localparam [5:0] ADDRESS_MARKER_COUNT   = 6'h0e;
localparam [5:0] ADDRESS_LINE_COUNT     = 6'h0f;

localparam [7:0] TAPS_FIELD = TAPS;
localparam [31:0] ID_VALUE = {16'h4b52, 8'd1, TAPS_FIELD};

// WRITE CHANNEL

reg write_ready_q;
reg bvalid_q;

wire write_fire = write_ready_q & awvalid & wvalid;
wire [5:0] write_word = awaddr[7:2];

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        write_ready_q <= 1'b0;
        bvalid_q <= 1'b0;
    end else begin
        write_ready_q <= awvalid & wvalid & ~bvalid_q & ~write_ready_q;
        if (write_fire)
            bvalid_q <= 1'b1;
        else if (bready)
            bvalid_q <= 1'b0;
    end
end

assign awready = write_ready_q;
assign wready = write_ready_q;
assign bvalid = bvalid_q;
assign bresp = 2'b00;

// CONFIGURATION REGISTERS

reg        enable_q;
reg        delay_hold_q;
reg [2:0]  kp_q;
reg [3:0]  ki_q;
reg [19:0] nominal_period_q;
reg [10:0] delay_q;
reg [10:0] delay_min_q;
reg [10:0] delay_max_q;
reg [8:0]  offset_q;
reg [10:0] blank_q;
reg [9:0]  line_length_q;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        enable_q <= 1'b1;
        delay_hold_q <= 1'b0;
        kp_q <= 3'd3;
        ki_q <= 4'd7;
        nominal_period_q <= 20'h08000;
        delay_q <= 11'd0;
        delay_min_q <= 11'd0;
        delay_max_q <= 11'd1500;
        offset_q <= 9'd0;
        blank_q <= 11'd16;
        line_length_q <= 10'd256;
    end else if (write_fire) begin
        case (write_word)
            ADDRESS_CTRL: begin
                if (wstrb[0]) begin
                    enable_q <= wdata[0];
                    delay_hold_q <= wdata[1];
                end
            end
            ADDRESS_LOOP_GAIN: begin
                if (wstrb[0])
                    kp_q <= wdata[2:0];
                if (wstrb[1])
                    ki_q <= wdata[11:8];
            end
            ADDRESS_NOMINAL_PERIOD: begin
                if (wstrb[0])
                    nominal_period_q[7:0] <= wdata[7:0];
                if (wstrb[1])
                    nominal_period_q[15:8] <= wdata[15:8];
                if (wstrb[2])
                    nominal_period_q[19:16] <= wdata[19:16];
            end
            ADDRESS_DELAY: begin
                if (wstrb[0])
                    delay_q[7:0] <= wdata[7:0];
                if (wstrb[1])
                    delay_q[10:8] <= wdata[10:8];
            end
            ADDRESS_DELAY_LIMIT: begin
                if (wstrb[0])
                    delay_min_q[7:0] <= wdata[7:0];
                if (wstrb[1])
                    delay_min_q[10:8] <= wdata[10:8];
                if (wstrb[2])
                    delay_max_q[7:0] <= wdata[23:16];
                if (wstrb[3])
                    delay_max_q[10:8] <= wdata[26:24];
            end
            ADDRESS_MEASURE: begin
                if (wstrb[0])
                    offset_q[7:0] <= wdata[7:0];
                if (wstrb[1])
                    offset_q[8] <= wdata[8];
                if (wstrb[2])
                    blank_q[7:0] <= wdata[23:16];
                if (wstrb[3])
                    blank_q[10:8] <= wdata[26:24];
            end
            ADDRESS_LINE_LENGTH: begin
                if (wstrb[0])
                    line_length_q[7:0] <= wdata[7:0];
                if (wstrb[1])
                    line_length_q[9:8] <= wdata[9:8];
            end
            default: begin
            end
        endcase
    end
end

assign enable = enable_q;
assign delay_hold = delay_hold_q;
assign kp = kp_q;
assign ki = ki_q;
assign nominal_period = nominal_period_q;
assign delay = delay_q;
assign delay_min = delay_min_q;
assign delay_max = delay_max_q;
assign offset = offset_q;
assign blank = blank_q;
assign line_length = line_length_q;

// CLEAR STROBES

// A counter clears on a write that strobes either of its two bytes, whatever the data.
wire counter_bytes = wstrb[0] | wstrb[1];
reg [2:0] status_clear_q;
reg [5:0] counter_clear_q;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        status_clear_q <= 3'd0;
        counter_clear_q <= 6'd0;
    end else begin
        status_clear_q <= {3{write_fire & (write_word == ADDRESS_STATUS) & wstrb[1]}} & wdata[10:8];
        counter_clear_q[0] <= write_fire & (write_word == ADDRESS_CLAMP_COUNT) & counter_bytes;
        counter_clear_q[1] <= write_fire & (write_word == ADDRESS_DROP_COUNT) & counter_bytes;
        counter_clear_q[2] <= write_fire & (write_word == ADDRESS_SHORT_COUNT) & counter_bytes;
        counter_clear_q[3] <= write_fire & (write_word == ADDRESS_OVERRANGE) & counter_bytes;
        counter_clear_q[4] <= write_fire & (write_word == ADDRESS_MARKER_COUNT) & counter_bytes;
        counter_clear_q[5] <= write_fire & (write_word == ADDRESS_LINE_COUNT) & counter_bytes;
    end
end

assign status_clear = status_clear_q;
assign counter_clear = counter_clear_q;

// READ CHANNEL

reg read_ready_q;
reg rvalid_q;
reg [31:0] rdata_q;
reg [31:0] read_value;

wire read_fire = read_ready_q & arvalid;

always @* begin
    case (araddr[7:2])
        ADDRESS_ID:             read_value = ID_VALUE;
        ADDRESS_CTRL:           read_value = {30'd0, delay_hold_q, enable_q};
        ADDRESS_LOOP_GAIN:      read_value = {20'd0, ki_q, 5'd0, kp_q};
        ADDRESS_NOMINAL_PERIOD: read_value = {12'd0, nominal_period_q};
        ADDRESS_DELAY:          read_value = {21'd0, delay_q};
        ADDRESS_DELAY_LIMIT:    read_value = {5'd0, delay_max_q, 5'd0, delay_min_q};
        ADDRESS_MEASURE:        read_value = {5'd0, blank_q, 7'd0, offset_q};
        ADDRESS_LINE_LENGTH:    read_value = {22'd0, line_length_q};
        ADDRESS_STATUS:         read_value = {21'd0, packer_overflow, divider_restart, no_edge, 7'd0, sweep_active};
        ADDRESS_DELAY_STATUS:   read_value = {measured_valid, 4'd0, measured_delay, 5'd0, active_delay};
        ADDRESS_CLAMP_COUNT:    read_value = {16'd0, clamp_count};
        ADDRESS_DROP_COUNT:     read_value = {16'd0, drop_count};
        ADDRESS_SHORT_COUNT:    read_value = {16'd0, short_line_count};
        ADDRESS_OVERRANGE:      read_value = {16'd0, overrange_count};
        ADDRESS_MARKER_COUNT:   read_value = {16'd0, marker_count};
        ADDRESS_LINE_COUNT:     read_value = {16'd0, line_count};
        default:                read_value = 32'd0;
    endcase
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        read_ready_q <= 1'b0;
        rvalid_q <= 1'b0;
        rdata_q <= 32'd0;
    end else begin
        read_ready_q <= arvalid & ~rvalid_q & ~read_ready_q;
        if (read_fire) begin
            rvalid_q <= 1'b1;
            rdata_q <= read_value;
        end else if (rready) begin
            rvalid_q <= 1'b0;
        end
    end
end

assign arready = read_ready_q;
assign rvalid = rvalid_q;
assign rdata = rdata_q;
assign rresp = 2'b00;

endmodule
