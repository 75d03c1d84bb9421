// Cubic Farrow interpolator with fixed coefficients and Horner evaluation in the fraction.
module farrow_interpolator #(
    parameter TAPS = 6,
    parameter TAG_WIDTH = 8
) (
    input                  clk,
    input                  rst_n,
    input                  in_valid,
    input  [14*TAPS-1:0]   in_taps,
    input  [7:0]           in_fraction,
    input  [TAG_WIDTH-1:0] in_tag,
    output                 out_valid,
    output [15:0]          out_sample,
    output [TAG_WIDTH-1:0] out_tag
);

`include "farrow_coefficients.vh"

// WIDTHS FROM THE COEFFICIENTS

function integer floor_div;
    input integer numerator;
    input integer denominator;
    begin
        if (numerator >= 0)
            floor_div = numerator / denominator;
        else
            floor_div = -((denominator - 1 - numerator) / denominator);
    end
endfunction

function integer signed_width;
    input integer low;
    input integer high;
    integer limit;
    begin
        signed_width = 1;
        limit = 1;
        while (high > limit - 1 || low < -limit) begin
            signed_width = signed_width + 1;
            limit = limit * 2;
        end
    end
endfunction

function integer positive_part;
    input integer value;
    begin
        positive_part = (value > 0) ? value : 0;
    end
endfunction

function integer negative_part;
    input integer value;
    begin
        negative_part = (value < 0) ? value : 0;
    end
endfunction

// extreme sums of taps first..last over 14-bit inputs
function integer tap_sum_max;
    input integer first;
    input integer last;
    input integer power;
    integer m;
    integer c;
    begin
        tap_sum_max = 0;
        for (m = first; m <= last; m = m + 1) begin
            c = farrow_coefficient(TAPS, m, power);
            tap_sum_max = tap_sum_max + ((c > 0) ? c * 8191 : c * (-8192));
        end
    end
endfunction

function integer tap_sum_min;
    input integer first;
    input integer last;
    input integer power;
    integer m;
    integer c;
    begin
        tap_sum_min = 0;
        for (m = first; m <= last; m = m + 1) begin
            c = farrow_coefficient(TAPS, m, power);
            tap_sum_min = tap_sum_min + ((c > 0) ? c * (-8192) : c * 8191);
        end
    end
endfunction

function integer v_max;
    input integer power;
    begin
        v_max = floor_div(tap_sum_max(0, TAPS - 1, power), 1024);
    end
endfunction

function integer v_min;
    input integer power;
    begin
        v_min = floor_div(tap_sum_min(0, TAPS - 1, power), 1024);
    end
endfunction

function integer v_width;
    input integer power;
    begin
        v_width = signed_width(v_min(power), v_max(power));
    end
endfunction

function integer v_offset;
    input integer power;
    integer k;
    begin
        v_offset = 0;
        for (k = 0; k < power; k = k + 1)
            v_offset = v_offset + v_width(k);
    end
endfunction

// Horner value y after the step that adds V_power
function integer y_max;
    input integer power;
    integer k;
    begin
        y_max = v_max(3);
        for (k = 2; k >= power; k = k - 1)
            y_max = floor_div(positive_part(y_max) * 255 + v_max(k) * 256, 256);
    end
endfunction

function integer y_min;
    input integer power;
    integer k;
    begin
        y_min = v_min(3);
        for (k = 2; k >= power; k = k - 1)
            y_min = floor_div(negative_part(y_min) * 255 + v_min(k) * 256, 256);
    end
endfunction

// signed digits of a coefficient, one mask bit per tap and power of two
function [16*TAPS-1:0] digit_mask;
    input integer power;
    input integer negative;
    integer m;
    integer b;
    integer rest;
    begin
        digit_mask = 0;
        for (m = 0; m < TAPS; m = m + 1) begin
            rest = farrow_coefficient(TAPS, m, power);
            for (b = 0; b < 16; b = b + 1) begin
                if ((rest & 3) == 1) begin
                    digit_mask[16*m+b] = (negative == 0);
                    rest = rest - 1;
                end else if ((rest & 3) == 3) begin
                    digit_mask[16*m+b] = (negative != 0);
                    rest = rest + 1;
                end
                rest = rest / 2;
            end
        end
    end
endfunction

// number of positive or negative digits of one power
function [15:0] digit_count;
    input integer power;
    input integer negative;
    integer i;
    reg [16*TAPS-1:0] digits;
    begin
        digits = digit_mask(power, negative);
        digit_count = 0;
        for (i = 0; i < 16 * TAPS; i = i + 1)
            digit_count = digit_count + digits[i];
    end
endfunction

// row of each signed digit in the carry-save tree, 32 bits per digit
function [512*TAPS-1:0] digit_row;
    input integer power;
    integer i;
    integer row;
    reg [16*TAPS-1:0] digits;
    begin
        digits = digit_mask(power, 0) | digit_mask(power, 1);
        digit_row = 0;
        row = 0;
        for (i = 0; i < 16 * TAPS; i = i + 1) begin
            if (digits[i]) begin
                digit_row[32*i +: 32] = row;
                row = row + 1;
            end
        end
    end
endfunction

// rows left after each 3:2 level, 32 bits per level
function [511:0] row_counts;
    input integer rows;
    integer level;
    integer count;
    begin
        row_counts = 0;
        count = rows;
        for (level = 0; level < 16; level = level + 1) begin
            row_counts[32*level +: 32] = count;
            if (count > 2)
                count = count - count / 3;
        end
    end
endfunction

function integer tree_levels;
    input integer rows;
    integer count;
    begin
        tree_levels = 0;
        count = rows;
        while (count > 2) begin
            count = count - count / 3;
            tree_levels = tree_levels + 1;
        end
    end
endfunction

function integer y_width;
    input integer power;
    begin
        if (power == 3)
            y_width = v_width(3);
        else
            y_width = signed_width(y_min(power), y_max(power));
    end
endfunction

function integer y_offset;
    input integer power;
    integer k;
    begin
        y_offset = 0;
        for (k = 0; k < power; k = k + 1)
            y_offset = y_offset + y_width(k);
    end
endfunction

// y * mu + V * 256 in the step that adds V_power
function integer step_width;
    input integer power;
    begin
        step_width = signed_width(negative_part(y_min(power + 1)) * 255 + v_min(power) * 256,
                                  positive_part(y_max(power + 1)) * 255 + v_max(power) * 256);
    end
endfunction

localparam V3_WIDTH = v_width(3);
localparam V_BUS_WIDTH = v_offset(4);

localparam FIRST_LEVELS = 5;
localparam STAGE_INPUT = 1;
localparam STAGE_SUMS = 3;
localparam STAGE_HORNER = 2;
localparam STAGE_OUTPUT = 1;
localparam LATENCY = STAGE_INPUT + STAGE_SUMS + 3 * STAGE_HORNER + STAGE_OUTPUT;
localparam FRACTION_DELAY = STAGE_SUMS + 2 * STAGE_HORNER;
localparam Y_BUS_WIDTH = y_offset(4);
localparam Y0_WIDTH = y_width(0);

// INPUT REGISTERS

reg [14*TAPS-1:0] taps_q;
reg [7:0] fraction_input_q;

always @(posedge clk) begin
    taps_q <= in_taps;
    fraction_input_q <= in_fraction;
end

// COEFFICIENT SUMS

wire [V_BUS_WIDTH-1:0] v_bus;

genvar power;

generate
    for (power = 0; power < 4; power = power + 1) begin : coefficient_sum
        localparam [16*TAPS-1:0] POSITIVE = digit_mask(power, 0);
        localparam [16*TAPS-1:0] NEGATIVE = digit_mask(power, 1);
        localparam [512*TAPS-1:0] ROW = digit_row(power);
        localparam ROWS = digit_count(power, 0) + digit_count(power, 1) + 1;
        localparam [511:0] COUNTS = row_counts(ROWS);
        localparam LEVELS = tree_levels(ROWS);
        localparam SPLIT = (LEVELS < FIRST_LEVELS) ? LEVELS : FIRST_LEVELS;
        localparam SPLIT_ROWS = COUNTS[32*SPLIT +: 32];
        localparam WIDTH = signed_width(tap_sum_min(0, TAPS - 1, power), tap_sum_max(0, TAPS - 1, power));
        localparam VALUE_WIDTH = v_width(power);
        localparam [WIDTH-1:0] CORRECTION = {{(WIDTH - 16){1'b0}}, digit_count(power, 1)};

        reg [WIDTH*ROWS-1:0] first_rows;
        reg [WIDTH*ROWS-1:0] first_next;
        reg [WIDTH*SPLIT_ROWS-1:0] first_q;
        reg [WIDTH*SPLIT_ROWS-1:0] second_rows;
        reg [WIDTH*SPLIT_ROWS-1:0] second_next;
        reg [WIDTH-1:0] term;
        reg [WIDTH-1:0] row_a;
        reg [WIDTH-1:0] row_b;
        reg [WIDTH-1:0] row_c;
        reg [WIDTH-1:0] second_a;
        reg [WIDTH-1:0] second_b;
        reg [WIDTH-1:0] second_c;
        reg [VALUE_WIDTH-1:0] value_q;
        integer m;
        integer b;
        integer level;
        integer second_level;
        integer t;
        integer u;
        integer r;
        integer q;

        // one row per signed digit, negative digits inverted with their ones in the last row
        always @* begin
            first_rows = 0;
            for (m = 0; m < TAPS; m = m + 1) begin
                term = {{(WIDTH - 14){taps_q[14*m+13]}}, taps_q[14*m +: 14]};
                for (b = 0; b < 16; b = b + 1) begin
                    if (POSITIVE[16*m+b])
                        first_rows[WIDTH*ROW[32*(16*m+b) +: 32] +: WIDTH] = term << b;
                    if (NEGATIVE[16*m+b])
                        first_rows[WIDTH*ROW[32*(16*m+b) +: 32] +: WIDTH] = ~(term << b);
                end
            end
            first_rows[WIDTH*(ROWS-1) +: WIDTH] = CORRECTION;

            // 3:2 levels before the register
            for (level = 0; level < SPLIT; level = level + 1) begin
                first_next = 0;
                for (t = 0; t < COUNTS[32*level +: 32] / 3; t = t + 1) begin
                    row_a = first_rows[WIDTH*(3*t) +: WIDTH];
                    row_b = first_rows[WIDTH*(3*t+1) +: WIDTH];
                    row_c = first_rows[WIDTH*(3*t+2) +: WIDTH];
                    first_next[WIDTH*(2*t) +: WIDTH] = row_a ^ row_b ^ row_c;
                    first_next[WIDTH*(2*t+1) +: WIDTH] = ((row_a & row_b) | (row_a & row_c) | (row_b & row_c)) << 1;
                end
                for (r = 3 * (COUNTS[32*level +: 32] / 3); r < COUNTS[32*level +: 32]; r = r + 1)
                    first_next[WIDTH*(r-COUNTS[32*level +: 32]/3) +: WIDTH] = first_rows[WIDTH*r +: WIDTH];
                first_rows = first_next;
            end
        end

        // remaining 3:2 levels
        always @* begin
            second_rows = first_q;
            for (second_level = SPLIT; second_level < LEVELS; second_level = second_level + 1) begin
                second_next = 0;
                for (u = 0; u < COUNTS[32*second_level +: 32] / 3; u = u + 1) begin
                    second_a = second_rows[WIDTH*(3*u) +: WIDTH];
                    second_b = second_rows[WIDTH*(3*u+1) +: WIDTH];
                    second_c = second_rows[WIDTH*(3*u+2) +: WIDTH];
                    second_next[WIDTH*(2*u) +: WIDTH] = second_a ^ second_b ^ second_c;
                    second_next[WIDTH*(2*u+1) +: WIDTH] = ((second_a & second_b) | (second_a & second_c) | (second_b & second_c)) << 1;
                end
                for (q = 3 * (COUNTS[32*second_level +: 32] / 3); q < COUNTS[32*second_level +: 32]; q = q + 1)
                    second_next[WIDTH*(q-COUNTS[32*second_level +: 32]/3) +: WIDTH] = second_rows[WIDTH*q +: WIDTH];
                second_rows = second_next;
            end
        end

        // V = sum >>> 10, the low bits kept only as their carry
        wire [9:0] low_a = second_rows[0 +: 10];
        wire [9:0] low_b = second_rows[WIDTH +: 10];
        reg [2*VALUE_WIDTH-1:0] high_q;
        reg carry_q;

        always @(posedge clk) begin
            first_q <= first_rows[WIDTH*SPLIT_ROWS-1:0];
            high_q <= {second_rows[WIDTH+10 +: VALUE_WIDTH], second_rows[10 +: VALUE_WIDTH]};
            carry_q <= low_a > ~low_b;
            value_q <= high_q[0 +: VALUE_WIDTH] + high_q[VALUE_WIDTH +: VALUE_WIDTH] + {{(VALUE_WIDTH - 1){1'b0}}, carry_q};
        end

        assign v_bus[v_offset(power) +: VALUE_WIDTH] = value_q;
    end
endgenerate

// FRACTION DELAY

reg [8*FRACTION_DELAY-1:0] fraction_q;

always @(posedge clk)
    fraction_q <= {fraction_q[8*(FRACTION_DELAY-1)-1:0], fraction_input_q};

// HORNER STEPS

// A step forms y * mu + V * 256 in carry-save form and shifts the sum by 8, which equals
// ((y * mu) >>> 8) + V because V * 256 has no bits below the shift.
wire [Y_BUS_WIDTH-1:0] y_bus;

assign y_bus[y_offset(3) +: V3_WIDTH] = v_bus[v_offset(3) +: V3_WIDTH];

genvar step;

generate
    for (step = 0; step < 3; step = step + 1) begin : horner
        localparam POWER = 2 - step;
        localparam WIDTH = step_width(POWER);
        localparam IN_WIDTH = y_width(POWER + 1);
        localparam OUT_WIDTH = y_width(POWER);
        localparam VALUE_WIDTH = v_width(POWER);
        localparam [511:0] COUNTS = row_counts(9);
        localparam LEVELS = tree_levels(9);
        localparam DELAY = STAGE_HORNER * step;

        wire [IN_WIDTH-1:0] y_in = y_bus[y_offset(POWER + 1) +: IN_WIDTH];
        wire [WIDTH-1:0] y_extended = {{(WIDTH - IN_WIDTH + 1){y_in[IN_WIDTH-1]}}, y_in[IN_WIDTH-2:0]};
        wire [7:0] fraction = fraction_q[8*(STAGE_SUMS+DELAY-1) +: 8];
        wire [VALUE_WIDTH-1:0] value;
        wire [WIDTH-1:0] value_scaled = {{(WIDTH - VALUE_WIDTH - 7){value[VALUE_WIDTH-1]}}, value[VALUE_WIDTH-2:0], 8'd0};

        // V delayed to meet its step
        if (DELAY == 0) begin : direct
            assign value = v_bus[v_offset(POWER) +: VALUE_WIDTH];
        end else begin : delayed
            reg [VALUE_WIDTH*DELAY-1:0] value_q;
            always @(posedge clk)
                value_q <= {value_q[VALUE_WIDTH*(DELAY-1)-1:0], v_bus[v_offset(POWER) +: VALUE_WIDTH]};
            assign value = value_q[VALUE_WIDTH*(DELAY-1) +: VALUE_WIDTH];
        end

        reg [9*WIDTH-1:0] rows;
        reg [9*WIDTH-1:0] next;
        reg [WIDTH-1:0] row_a;
        reg [WIDTH-1:0] row_b;
        reg [WIDTH-1:0] row_c;
        reg [OUT_WIDTH-1:0] y_q;
        integer i;
        integer level;
        integer t;
        integer r;

        // partial products and 3:2 levels
        always @* begin
            for (i = 0; i < 8; i = i + 1)
                rows[WIDTH*i +: WIDTH] = (y_extended << i) & {WIDTH{fraction[i]}};
            rows[WIDTH*8 +: WIDTH] = value_scaled;
            for (level = 0; level < LEVELS; level = level + 1) begin
                next = 0;
                for (t = 0; t < COUNTS[32*level +: 32] / 3; t = t + 1) begin
                    row_a = rows[WIDTH*(3*t) +: WIDTH];
                    row_b = rows[WIDTH*(3*t+1) +: WIDTH];
                    row_c = rows[WIDTH*(3*t+2) +: WIDTH];
                    next[WIDTH*(2*t) +: WIDTH] = row_a ^ row_b ^ row_c;
                    next[WIDTH*(2*t+1) +: WIDTH] = ((row_a & row_b) | (row_a & row_c) | (row_b & row_c)) << 1;
                end
                for (r = 3 * (COUNTS[32*level +: 32] / 3); r < COUNTS[32*level +: 32]; r = r + 1)
                    next[WIDTH*(r-COUNTS[32*level +: 32]/3) +: WIDTH] = rows[WIDTH*r +: WIDTH];
                rows = next;
            end
        end

        // y = sum >>> 8, the low bits kept only as their carry
        wire [7:0] low_a = rows[0 +: 8];
        wire [7:0] low_b = rows[WIDTH +: 8];
        reg [2*OUT_WIDTH-1:0] high_q;
        reg carry_q;

        always @(posedge clk) begin
            high_q <= {rows[WIDTH+8 +: OUT_WIDTH], rows[8 +: OUT_WIDTH]};
            carry_q <= low_a > ~low_b;
            y_q <= high_q[0 +: OUT_WIDTH] + high_q[OUT_WIDTH +: OUT_WIDTH] + {{(OUT_WIDTH - 1){1'b0}}, carry_q};
        end

        assign y_bus[y_offset(POWER) +: OUT_WIDTH] = y_q;
    end
endgenerate

// SATURATION

wire [Y0_WIDTH-1:0] y0 = y_bus[y_offset(0) +: Y0_WIDTH];
wire signed [31:0] y0_wide = {{(33 - Y0_WIDTH){y0[Y0_WIDTH-1]}}, y0[Y0_WIDTH-2:0]};
reg [15:0] sample_q;

always @(posedge clk) begin
    if (y0_wide > 32767)
        sample_q <= 16'h7fff;
    else if (y0_wide < -32768)
        sample_q <= 16'h8000;
    else
        sample_q <= y0_wide[15:0];
end

assign out_sample = sample_q;

// VALID AND TAG

reg [LATENCY-1:0] valid_q;
reg [TAG_WIDTH*LATENCY-1:0] tag_q;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        valid_q <= 0;
        tag_q <= 0;
    end else begin
        valid_q <= {valid_q[LATENCY-2:0], in_valid};
        tag_q <= {tag_q[TAG_WIDTH*(LATENCY-1)-1:0], in_tag};
    end
end

assign out_valid = valid_q[LATENCY-1];
assign out_tag = tag_q[TAG_WIDTH*(LATENCY-1) +: TAG_WIDTH];

endmodule
