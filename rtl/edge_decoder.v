// Fringe edge decoder, timestamp and sweep control. Bubble correction, the edge search, the trigger synchronizer and
// the drop and no-edge events run on the free clk_core branch. Every other register loads only on a taken trigger or
// while sweep control is out of IDLE, or holds a value that keeps busy high, so it takes the gated branch, whose idle
// gate is open in those cycles (specification, Clocks; the proof in formal/edge_decoder_gating.sv).
module edge_decoder #(
    parameter SYNC_STAGES = 2
) (
    input             clk,                   // gated clk_core branch
    input             clk_free,
    input             rst_n,

    // input stage
    input             word_valid,
    input      [31:0] phase,
    input      [8:0]  write_index,
    input             sweep_trig,            // asynchronous

    // configuration
    input             cfg_enable,
    input             cfg_delay_hold,
    input      [2:0]  cfg_kp,
    input      [3:0]  cfg_ki,
    input      [19:0] cfg_nominal_period,
    input      [10:0] cfg_delay,
    input      [10:0] cfg_delay_min,
    input      [10:0] cfg_delay_max,
    input      [8:0]  cfg_offset,
    input      [10:0] cfg_blank,
    input      [9:0]  cfg_line_length,

    // timestamp stage
    output reg        edge_sample,
    output reg        edge_seed,
    output reg        edge_last,
    output reg        edge_short,
    output reg [13:0] edge_time,
    output reg [2:0]  sweep_kp,
    output reg [3:0]  sweep_ki,
    output reg [19:0] sweep_period,
    output            busy,

    // history marker, wake and status
    output reg        word_mark,
    output            trigger_taken,
    output            sweep_active,
    output reg [10:0] active_delay,
    output reg [10:0] measured_delay,
    output reg        measured_valid,
    output reg        drop_event,
    output reg        line_end_event,
    output reg        short_line_event,
    output reg        no_edge_event
);

localparam [1:0] IDLE = 2'd0;
localparam [1:0] WAIT = 2'd1;
localparam [1:0] LINE = 2'd2;

localparam [10:0] DELAY_LIMIT = 11'd1500;
localparam [10:0] INTERVAL_START = 4 * SYNC_STAGES;

// BUBBLE CORRECTION
reg         previous_bit;                     // raw bit 31 of the previous valid word
wire [31:0] below;
wire [31:0] above;
wire [31:0] corrected;
wire [31:0] rising;

assign below = {phase[30:0], previous_bit};
assign above = {phase[31], phase[31:1]};      // bit 31 sees itself twice, so it passes unchanged
assign corrected = (below & phase) | (below & above) | (phase & above);
assign rising = corrected & ~{corrected[30:0], previous_bit};

always @(posedge clk_free or negedge rst_n)
    if (!rst_n)
        previous_bit <= 1'b1;
    else if (word_valid)
        previous_bit <= phase[31];

// EDGE SEARCH
function [2:0] lowest_bit;
    input [7:0] bits;
    integer position;
    begin
        lowest_bit = 3'd0;
        for (position = 7; position >= 0; position = position - 1)
            if (bits[position])
                lowest_bit = position[2:0];
    end
endfunction

wire [3:0] byte_has_edge;
wire [2:0] byte0_bit;
wire [2:0] byte1_bit;
wire [2:0] byte2_bit;
wire [2:0] byte3_bit;
wire [1:0] edge_byte;                         // floor(i / 8)
wire [2:0] edge_bit;                          // i mod 8
wire       edge_found;
wire       edge_multiple;

assign byte_has_edge[0] = |rising[7:0];
assign byte_has_edge[1] = |rising[15:8];
assign byte_has_edge[2] = |rising[23:16];
assign byte_has_edge[3] = |rising[31:24];
assign byte0_bit = lowest_bit(rising[7:0]);
assign byte1_bit = lowest_bit(rising[15:8]);
assign byte2_bit = lowest_bit(rising[23:16]);
assign byte3_bit = lowest_bit(rising[31:24]);
assign edge_byte = byte_has_edge[0] ? 2'd0 : byte_has_edge[1] ? 2'd1 : byte_has_edge[2] ? 2'd2 : 2'd3;
assign edge_bit = byte_has_edge[0] ? byte0_bit : byte_has_edge[1] ? byte1_bit : byte_has_edge[2] ? byte2_bit : byte3_bit;
assign edge_found = word_valid & (|byte_has_edge);
assign edge_multiple = |(rising & (rising - 32'd1));

// TIMESTAMP LESS DELAY
// x = t * 2^9 - D * 2^12, so only the whole-sample part of t takes part in the subtraction
wire [10:0] time_whole;

assign time_whole = {write_index, edge_byte} - active_delay;

// TRIGGER
wire trigger_level;
reg  trigger_level_delayed;                   // no reset: an edge is only seen while the core runs

sync_cell #(
    .STAGES (SYNC_STAGES)
) u_sweep_sync (
    .clk      (clk_free),
    .async_in (sweep_trig),
    .sync_out (trigger_level)
);

always @(posedge clk_free)
    trigger_level_delayed <= trigger_level;

assign trigger_taken = cfg_enable & trigger_level & ~trigger_level_delayed;

// SWEEP CONFIGURATION
reg [10:0] sweep_blank;
reg [8:0]  sweep_offset;
reg [10:0] sweep_delay_lower;
reg [10:0] sweep_delay_upper;
reg [11:0] measure_floor;                     // lower limit plus offset
reg [11:0] measure_ceiling;                   // upper limit plus offset
reg [11:0] measure_limit;                     // 1500 plus offset
reg [11:0] line_last;                         // index of the last k-sample of a full line

wire [10:0] delay_upper;
wire [10:0] delay_lower;
wire [9:0]  line_beats_less_one;

assign delay_upper = (cfg_delay_max > DELAY_LIMIT) ? DELAY_LIMIT : cfg_delay_max;
assign delay_lower = (cfg_delay_min > delay_upper) ? delay_upper : cfg_delay_min;
assign line_beats_less_one = cfg_line_length - 10'd1;

always @(posedge clk)
    if (trigger_taken) begin
        sweep_kp <= cfg_kp;
        sweep_ki <= cfg_ki;
        sweep_period <= cfg_nominal_period;
        sweep_blank <= cfg_blank;
        sweep_offset <= cfg_offset;
        sweep_delay_lower <= delay_lower;
        sweep_delay_upper <= delay_upper;
        measure_floor <= {1'b0, delay_lower} + {3'd0, cfg_offset};
        measure_ceiling <= {1'b0, delay_upper} + {3'd0, cfg_offset};
        measure_limit <= {1'b0, DELAY_LIMIT} + {3'd0, cfg_offset};
        line_last <= {line_beats_less_one, 2'b11};
    end

// INTERVAL
reg  [10:0] interval_count;
wire [11:0] interval_sum;
wire [10:0] interval;
wire [11:0] interval_next;

assign interval_sum = {1'b0, interval_count} + {10'd0, edge_byte};
assign interval = interval_sum[11] ? 11'd2047 : interval_sum[10:0];
assign interval_next = {1'b0, interval_count} + 12'd4;

// LINE DECISIONS
reg  [1:0]  state;
reg  [11:0] sample_count;                     // index of the next k-sample of the line
reg  [7:0]  quiet_count;                      // consecutive valid words without an edge

wire in_wait;
wire in_line;
wire line_start;
wire measure_ok;
wire measure_taken;
wire sweep_timeout;
wire line_edge;
wire line_full;
wire quiet_end;
wire line_open;
wire trigger_cut;
wire short_end;

assign in_wait = state == WAIT;
assign in_line = state == LINE;
assign line_start = in_wait & edge_found & (interval >= sweep_blank);
assign measure_ok = {1'b0, interval} <= measure_limit;
assign measure_taken = line_start & measure_ok;
assign sweep_timeout = in_wait & word_valid & ~line_start & (interval_count == 11'd2047);
assign line_edge = in_line & edge_found;
assign line_full = line_edge & (sample_count == line_last);
assign quiet_end = in_line & word_valid & ~edge_found & (quiet_count == 8'd255);

// A line still open after this word is cut short by a trigger taken at the next edge
assign line_open = line_start | (in_line & ~line_full & ~quiet_end);
assign trigger_cut = trigger_taken & line_open;
assign short_end = quiet_end | trigger_cut;

// DELAY MEASUREMENT
wire        interval_low;
wire        interval_high;
wire [10:0] interval_less_offset;
wire [10:0] measurement;
wire [10:0] measured_next;
wire        measured_valid_next;
wire [10:0] delay_programmed;
wire [10:0] delay_selected;

assign interval_low = {1'b0, interval} < measure_floor;
assign interval_high = {1'b0, interval} > measure_ceiling;
assign interval_less_offset = interval - {2'd0, sweep_offset};
assign measurement = interval_low ? sweep_delay_lower : interval_high ? sweep_delay_upper : interval_less_offset;

// A measurement in the cycle of a trigger belongs to the sweep that the trigger ends
assign measured_next = measure_taken ? measurement : measured_delay;
assign measured_valid_next = measure_taken | measured_valid;
assign delay_programmed = (cfg_delay > DELAY_LIMIT) ? DELAY_LIMIT : cfg_delay;
assign delay_selected = (cfg_delay_hold | ~measured_valid_next) ? delay_programmed : measured_next;

always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
        measured_delay <= 11'd0;
        measured_valid <= 1'b0;
        active_delay <= 11'd0;
    end else begin
        measured_delay <= measured_next;
        measured_valid <= measured_valid_next;
        if (trigger_taken)
            active_delay <= delay_selected;
    end

// SWEEP STATE
always @(posedge clk or negedge rst_n)
    if (!rst_n)
        state <= IDLE;
    else if (trigger_taken)
        state <= WAIT;
    else if (line_start)
        state <= LINE;
    else if (sweep_timeout | line_full | quiet_end)
        state <= IDLE;

always @(posedge clk or negedge rst_n)
    if (!rst_n)
        interval_count <= 11'd0;
    else if (trigger_taken)
        interval_count <= INTERVAL_START;
    else if (in_wait & word_valid)
        interval_count <= interval_next[11] ? 11'd2047 : interval_next[10:0];

always @(posedge clk or negedge rst_n)
    if (!rst_n)
        sample_count <= 12'd0;
    else if (line_start)
        sample_count <= 12'd1;
    else if (line_edge)
        sample_count <= sample_count + 12'd1;

always @(posedge clk or negedge rst_n)
    if (!rst_n)
        quiet_count <= 8'd0;
    else if (line_start | line_edge)
        quiet_count <= 8'd0;
    else if (in_line & word_valid)
        quiet_count <= quiet_count + 8'd1;

// Sample 0 of the first valid word from the trigger edge on carries the marker
always @(posedge clk or negedge rst_n)
    if (!rst_n)
        word_mark <= 1'b0;
    else if (trigger_taken)
        word_mark <= 1'b1;
    else if (word_valid)
        word_mark <= 1'b0;

assign sweep_active = state != IDLE;

// TIMESTAMP STAGE
always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
        edge_sample <= 1'b0;
        edge_seed <= 1'b0;
        edge_last <= 1'b0;
        edge_short <= 1'b0;
    end else begin
        edge_sample <= line_start | line_edge;
        edge_seed <= line_start;
        edge_last <= line_full;
        edge_short <= short_end;
    end

always @(posedge clk)
    if (line_start | line_edge)
        edge_time <= {time_whole, edge_bit};

assign busy = edge_sample | edge_short;

// STATUS EVENTS
// A drop can come in IDLE, and the no-edge event of a timeout comes after the return to IDLE, so both run free
always @(posedge clk_free or negedge rst_n)
    if (!rst_n) begin
        drop_event <= 1'b0;
        no_edge_event <= 1'b0;
    end else begin
        drop_event <= edge_found & edge_multiple;
        no_edge_event <= (line_start & ~measure_ok) | sweep_timeout;
    end

always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
        line_end_event <= 1'b0;
        short_line_event <= 1'b0;
    end else begin
        line_end_event <= line_full | short_end;
        short_line_event <= short_end;
    end

endmodule
