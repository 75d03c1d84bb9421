// Second-order tracking loop from edge timestamps to read positions, with the core status registers.
module tracking_loop (
    input             clk,                 // gated clk_core branch
    input             clk_free,
    input             rst_n,

    // timestamp stage
    input             edge_sample,
    input             edge_seed,
    input             edge_last,
    input             edge_short,
    input      [13:0] edge_time,           // loop input x in bits 22 to 9
    input      [2:0]  sweep_kp,
    input      [3:0]  sweep_ki,
    input      [19:0] sweep_period,

    // read position stage
    output reg        position_sample,
    output reg        position_last,
    output reg        position_short,
    output reg [22:0] position,
    output            busy,

    // status events
    input             drop_event,
    input             line_end_event,
    input             short_line_event,
    input             no_edge_event,
    input             restart_event,
    input             overflow_event,
    input             clamp_event,
    input             overrange_event,
    input             marker_event,

    // status registers
    input      [2:0]  status_clear,        // clk_half strobes
    input      [5:0]  counter_clear,       // clk_half strobes
    output            no_edge,
    output            divider_restart,
    output            packer_overflow,
    output     [15:0] clamp_count,
    output     [15:0] drop_count,
    output     [15:0] short_line_count,
    output     [15:0] overrange_count,
    output     [15:0] marker_count,
    output     [15:0] line_count
);

// LOOP INPUT
wire [22:0] loop_input;
wire [15:0] loop_input_plus2;

assign loop_input = {edge_time, 9'd0};

// Bits 8 to 0 of the input are always zero, so adding 2 only sets bit 1
assign loop_input_plus2 = {loop_input[15:2], 1'b1, loop_input[0]};

// LOOP STATE
reg [22:0] predict_sum;                    // prediction s in carry-save form
reg [22:0] predict_carry;
reg [19:0] period;
reg [2:0]  line_kp;
reg [3:0]  line_ki;

// ERROR
// x - s = x + ~sum + ~carry + 2, reduced to two vectors before the only carry-propagate adder
wire [15:0] error_sum;
wire [14:0] error_carry;
wire [15:0] error;

assign error_sum = loop_input_plus2 ^ ~predict_sum[15:0] ^ ~predict_carry[15:0];
assign error_carry = (loop_input_plus2[14:0] & ~predict_sum[14:0]) | (loop_input_plus2[14:0] & ~predict_carry[14:0]) | (~predict_sum[14:0] & ~predict_carry[14:0]);
assign error = error_sum + {error_carry, 1'b0};

// GAIN SHIFTS
wire signed [22:0] error_wide;
wire [22:0] error_kp;
wire [22:0] error_ki;

assign error_wide = {{7{error[15]}}, error};
assign error_kp = error_wide >>> line_kp;
assign error_ki = error_wide >>> line_ki;

// PREDICTION UPDATE
// s' = s + T + (e >>> KP) + (e >>> KI) in three carry-save levels, the first one independent of the error
wire [22:0] period_wide;
wire [22:0] base_sum;
wire [22:0] base_carry;
wire [22:0] step_sum;
wire [22:0] step_carry;
wire [22:0] next_sum;
wire [22:0] next_carry;

assign period_wide = {3'd0, period};
assign base_sum = predict_sum ^ predict_carry ^ period_wide;
assign base_carry = {(predict_sum[21:0] & predict_carry[21:0]) | (predict_sum[21:0] & period_wide[21:0]) | (predict_carry[21:0] & period_wide[21:0]), 1'b0};
assign step_sum = base_sum ^ base_carry ^ error_kp;
assign step_carry = {(base_sum[21:0] & base_carry[21:0]) | (base_sum[21:0] & error_kp[21:0]) | (base_carry[21:0] & error_kp[21:0]), 1'b0};
assign next_sum = step_sum ^ step_carry ^ error_ki;
assign next_carry = {(step_sum[21:0] & step_carry[21:0]) | (step_sum[21:0] & error_ki[21:0]) | (step_carry[21:0] & error_ki[21:0]), 1'b0};

// PERIOD UPDATE
wire [19:0] next_period;

assign next_period = period + error_ki[19:0];

// READ POSITION PARTS
wire [22:0] read_sum;
wire [22:0] read_carry;

assign read_sum = predict_sum ^ predict_carry ^ error_kp;
assign read_carry = {(predict_sum[21:0] & predict_carry[21:0]) | (predict_sum[21:0] & error_kp[21:0]) | (predict_carry[21:0] & error_kp[21:0]), 1'b0};

// STATE REGISTERS
// The seed and hold values are selected ahead of the last mux, whose select is an early flag
wire        update;
wire [22:0] hold_sum;
wire [22:0] hold_carry;
wire [19:0] hold_period;

assign update = edge_sample & ~edge_seed;
assign hold_sum = edge_seed ? loop_input : predict_sum;
assign hold_carry = edge_seed ? {3'd0, sweep_period} : predict_carry;
assign hold_period = edge_seed ? sweep_period : period;

always @(posedge clk) begin
    predict_sum <= update ? next_sum : hold_sum;
    predict_carry <= update ? next_carry : hold_carry;
    period <= update ? next_period : hold_period;
end

// Gains are taken at the seed, so the last edges of a line cut by a trigger keep the old ones
always @(posedge clk)
    if (edge_seed) begin
        line_kp <= sweep_kp;
        line_ki <= sweep_ki;
    end

// LOOP STAGE
reg        loop_sample;
reg        loop_last;
reg        loop_short;
reg [22:0] loop_sum;
reg [22:0] loop_carry;

always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
        loop_sample <= 1'b0;
        loop_last <= 1'b0;
        loop_short <= 1'b0;
    end else begin
        loop_sample <= edge_sample;
        loop_last <= edge_last;
        loop_short <= edge_short;
    end

always @(posedge clk)
    if (edge_sample) begin
        loop_sum <= edge_seed ? loop_input : read_sum;
        loop_carry <= edge_seed ? 23'd0 : read_carry;
    end

// READ POSITION STAGE
always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
        position_sample <= 1'b0;
        position_last <= 1'b0;
        position_short <= 1'b0;
    end else begin
        position_sample <= loop_sample;
        position_last <= loop_last;
        position_short <= loop_short;
    end

always @(posedge clk)
    if (loop_sample)
        position <= loop_sum + loop_carry;

assign busy = loop_sample | loop_short | position_sample | position_short;

// STATUS CLEARS
// Each clk_half strobe lasts two clk_core cycles, so only its first cycle clears
reg  [2:0] status_clear_delayed;
reg  [5:0] counter_clear_delayed;
wire [2:0] status_clear_pulse;
wire [5:0] counter_clear_pulse;

always @(posedge clk_free or negedge rst_n)
    if (!rst_n) begin
        status_clear_delayed <= 3'd0;
        counter_clear_delayed <= 6'd0;
    end else begin
        status_clear_delayed <= status_clear;
        counter_clear_delayed <= counter_clear;
    end

assign status_clear_pulse = status_clear & ~status_clear_delayed;
assign counter_clear_pulse = counter_clear & ~counter_clear_delayed;

// STICKY STATUS BITS
wire [2:0] status_event;
reg  [2:0] status_bits;
integer    bit_index;

assign status_event = {overflow_event, restart_event, no_edge_event};

always @(posedge clk_free or negedge rst_n)
    if (!rst_n)
        status_bits <= 3'd0;
    else
        for (bit_index = 0; bit_index < 3; bit_index = bit_index + 1)
            status_bits[bit_index] <= status_event[bit_index] | (status_bits[bit_index] & ~status_clear_pulse[bit_index]);

assign no_edge = status_bits[0];
assign divider_restart = status_bits[1];
assign packer_overflow = status_bits[2];

// COUNTERS
// A clear and an event at the same edge leave the counter at 1
wire [5:0]  count_event;
reg  [95:0] counters;
integer     counter_index;

assign count_event = {line_end_event, marker_event, overrange_event, short_line_event, drop_event, clamp_event};

always @(posedge clk_free or negedge rst_n)
    if (!rst_n)
        counters <= 96'd0;
    else
        for (counter_index = 0; counter_index < 6; counter_index = counter_index + 1)
            if (counter_clear_pulse[counter_index])
                counters[16*counter_index +: 16] <= {15'd0, count_event[counter_index]};
            else if (count_event[counter_index] && counters[16*counter_index +: 16] != 16'hFFFF)
                counters[16*counter_index +: 16] <= counters[16*counter_index +: 16] + 16'd1;

assign clamp_count = counters[15:0];
assign drop_count = counters[31:16];
assign short_line_count = counters[47:32];
assign overrange_count = counters[63:48];
assign marker_count = counters[79:64];
assign line_count = counters[95:80];

endmodule
