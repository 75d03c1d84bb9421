// Sample history with write pointer, fill counter, read clamp, bank split and window alignment.
module history #(
    parameter TAPS = 6
) (
    input                     clk_free,
    input                     clk,                // gated clk_core branch
    input                     rst_n,

    // write side
    input                     word_valid,
    input      [55:0]         ch0_samples,
    input      [55:0]         ch1_samples,
    input                     word_mark,
    output     [8:0]          write_index,

    // read position stage
    input                     read_sample,
    input                     read_last,
    input                     read_short,
    input      [22:0]         read_position,

    // window to the interpolators
    output reg                window_valid,
    output reg [2:0]          window_tag,         // short end, last, sample
    output reg [14*TAPS-1:0]  ch0_taps,
    output reg [14*TAPS-1:0]  ch1_taps,
    output reg [7:0]          window_fraction,
    output reg                clamp_event,
    output reg                overrange_event,
    output reg                marker_event,
    output                    busy
);

localparam [10:0] LEAD = TAPS / 2 - 1;        // window start below floor(p)
localparam [10:0] WINDOW = TAPS;

// WRITE POINTER AND FILL COUNTER
reg [8:0] write_pointer;
reg [8:0] fill_count;                         // saturates at 511

always @(posedge clk_free or negedge rst_n)
    if (!rst_n)
        write_pointer <= 9'd0;
    else if (word_valid)
        write_pointer <= write_pointer + 9'd1;

always @(posedge clk_free or negedge rst_n)
    if (!rst_n)
        fill_count <= 9'd0;
    else if (word_valid && fill_count != 9'd511)
        fill_count <= fill_count + 9'd1;

assign write_index = write_pointer;

// ENTRIES
function [15:0] entry;
    input [13:0] sample;
    input        mark;
    begin
        entry = {mark, sample == 14'h2000 || sample == 14'h1FFF, sample};
    end
endfunction

wire [31:0] ch0_low_pair;
wire [31:0] ch0_high_pair;
wire [31:0] ch1_low_pair;
wire [31:0] ch1_high_pair;

assign ch0_low_pair = {entry(ch0_samples[27:14], 1'b0), entry(ch0_samples[13:0], word_mark)};
assign ch0_high_pair = {entry(ch0_samples[55:42], 1'b0), entry(ch0_samples[41:28], 1'b0)};
assign ch1_low_pair = {entry(ch1_samples[27:14], 1'b0), entry(ch1_samples[13:0], word_mark)};
assign ch1_high_pair = {entry(ch1_samples[55:42], 1'b0), entry(ch1_samples[41:28], 1'b0)};

// Even words go to banks 0 and 1, odd words to banks 2 and 3
wire [3:0] bank_write;

assign bank_write[0] = word_valid & ~write_pointer[0];
assign bank_write[1] = word_valid & ~write_pointer[0];
assign bank_write[2] = word_valid & write_pointer[0];
assign bank_write[3] = word_valid & write_pointer[0];

// CLAMP
wire [10:0] newest;                            // 4 V
wire [10:0] fill_samples;                      // 4 F
wire [10:0] start_raw;
wire [10:0] age;
wire        too_new;
wire        too_old;
wire        short_history;
wire        clamped;
wire [10:0] start_new;
wire [10:0] start_old;
wire [2:0]  start_low;

assign newest = {write_pointer, 2'b00};
assign fill_samples = {fill_count, 2'b00};
assign start_raw = read_position[22:12] - LEAD;
assign age = newest - start_raw;
assign too_new = age < WINDOW || age >= 11'd1792;
assign too_old = age > fill_samples;
assign short_history = fill_samples < WINDOW;
assign clamped = too_new | too_old | short_history;
assign start_new = newest - WINDOW;
assign start_old = {write_pointer - fill_count, 2'b00};
assign start_low = too_new ? start_new[2:0] : too_old ? start_old[2:0] : start_raw[2:0];

// BANK SPLIT
// Addresses are formed for each clamp outcome in parallel, so the clamp decision only drives the last mux
function [31:0] bank_rows;
    input [9:0] first_pair;
    reg   [7:0] row;
    reg   [7:0] next_row;
    integer     bank;
    begin
        row = first_pair[9:2];
        next_row = first_pair[9:2] + 8'd1;
        for (bank = 0; bank < 4; bank = bank + 1)
            bank_rows[8*bank +: 8] = (bank < first_pair[1:0]) ? next_row : row;
    end
endfunction

wire [31:0] rows_raw;
wire [31:0] rows_new;
wire [31:0] rows_old;
wire [31:0] read_rows;

assign rows_raw = bank_rows(start_raw[10:1]);
assign rows_new = bank_rows(start_new[10:1]);
assign rows_old = bank_rows(start_old[10:1]);
assign read_rows = too_new ? rows_new : too_old ? rows_old : rows_raw;

// READ ENABLES
// Only banks that hold window pairs are read. The pair after a window that starts on an
// even sample can be the one written at the same edge, whose read data is undefined.
localparam integer LAST_PAIR_EVEN = (TAPS - 1) / 2;
localparam integer LAST_PAIR_ODD = TAPS / 2;

wire [1:0] last_pair;
wire [3:0] bank_read;

assign last_pair = start_low[0] ? LAST_PAIR_ODD[1:0] : LAST_PAIR_EVEN[1:0];

genvar read_bank;
generate
    for (read_bank = 0; read_bank < 4; read_bank = read_bank + 1) begin : read_banks
        wire [1:0] bank_pair;
        assign bank_pair = read_bank - start_low[2:1];
        assign bank_read[read_bank] = read_sample & (bank_pair <= last_pair);
    end
endgenerate

// MACROS
wire [127:0] ch0_bank_data;                   // bank b in bits 32b+31 to 32b
wire [127:0] ch1_bank_data;

sram_256x32 u_ch0_bank0 (
    .write_clk     (clk_free),
    .write_enable  (bank_write[0]),
    .write_address (write_pointer[8:1]),
    .write_data    (ch0_low_pair),
    .read_clk      (clk),
    .read_enable   (bank_read[0]),
    .read_address  (read_rows[7:0]),
    .read_data     (ch0_bank_data[31:0])
);

sram_256x32 u_ch0_bank1 (
    .write_clk     (clk_free),
    .write_enable  (bank_write[1]),
    .write_address (write_pointer[8:1]),
    .write_data    (ch0_high_pair),
    .read_clk      (clk),
    .read_enable   (bank_read[1]),
    .read_address  (read_rows[15:8]),
    .read_data     (ch0_bank_data[63:32])
);

sram_256x32 u_ch0_bank2 (
    .write_clk     (clk_free),
    .write_enable  (bank_write[2]),
    .write_address (write_pointer[8:1]),
    .write_data    (ch0_low_pair),
    .read_clk      (clk),
    .read_enable   (bank_read[2]),
    .read_address  (read_rows[23:16]),
    .read_data     (ch0_bank_data[95:64])
);

sram_256x32 u_ch0_bank3 (
    .write_clk     (clk_free),
    .write_enable  (bank_write[3]),
    .write_address (write_pointer[8:1]),
    .write_data    (ch0_high_pair),
    .read_clk      (clk),
    .read_enable   (bank_read[3]),
    .read_address  (read_rows[31:24]),
    .read_data     (ch0_bank_data[127:96])
);

sram_256x32 u_ch1_bank0 (
    .write_clk     (clk_free),
    .write_enable  (bank_write[0]),
    .write_address (write_pointer[8:1]),
    .write_data    (ch1_low_pair),
    .read_clk      (clk),
    .read_enable   (bank_read[0]),
    .read_address  (read_rows[7:0]),
    .read_data     (ch1_bank_data[31:0])
);

sram_256x32 u_ch1_bank1 (
    .write_clk     (clk_free),
    .write_enable  (bank_write[1]),
    .write_address (write_pointer[8:1]),
    .write_data    (ch1_high_pair),
    .read_clk      (clk),
    .read_enable   (bank_read[1]),
    .read_address  (read_rows[15:8]),
    .read_data     (ch1_bank_data[63:32])
);

sram_256x32 u_ch1_bank2 (
    .write_clk     (clk_free),
    .write_enable  (bank_write[2]),
    .write_address (write_pointer[8:1]),
    .write_data    (ch1_low_pair),
    .read_clk      (clk),
    .read_enable   (bank_read[2]),
    .read_address  (read_rows[23:16]),
    .read_data     (ch1_bank_data[95:64])
);

sram_256x32 u_ch1_bank3 (
    .write_clk     (clk_free),
    .write_enable  (bank_write[3]),
    .write_address (write_pointer[8:1]),
    .write_data    (ch1_high_pair),
    .read_clk      (clk),
    .read_enable   (bank_read[3]),
    .read_address  (read_rows[31:24]),
    .read_data     (ch1_bank_data[127:96])
);

// ADDRESS STAGE
reg       address_sample;
reg       address_last;
reg       address_short;
reg       address_empty;
reg [7:0] address_fraction;
reg [2:0] address_start;                      // window start modulo 8
reg [3:0] address_banks;                      // banks read at this edge

always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
        address_sample <= 1'b0;
        address_last <= 1'b0;
        address_short <= 1'b0;
        address_banks <= 4'd0;
        clamp_event <= 1'b0;
    end else begin
        address_sample <= read_sample;
        address_banks <= bank_read;
        address_last <= read_last;
        address_short <= read_short;
        clamp_event <= read_sample & clamped;
    end

always @(posedge clk)
    if (read_sample) begin
        address_empty <= short_history;
        address_fraction <= clamped ? 8'd0 : read_position[11:4];
        address_start <= start_low;
    end

// DATA STAGE
// dout1 is only defined after a read, so each bank's data registers load only then
reg         data_sample;
reg         data_last;
reg         data_short;
reg         data_empty;
reg [7:0]   data_fraction;
reg [2:0]   data_start;
reg [127:0] ch0_words;                        // bank b in bits 32b+31 to 32b
reg [127:0] ch1_words;

always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
        data_sample <= 1'b0;
        data_last <= 1'b0;
        data_short <= 1'b0;
    end else begin
        data_sample <= address_sample;
        data_last <= address_last;
        data_short <= address_short;
    end

always @(posedge clk)
    if (address_sample) begin
        data_empty <= address_empty;
        data_fraction <= address_fraction;
        data_start <= address_start;
    end

genvar load_bank;
generate
    for (load_bank = 0; load_bank < 4; load_bank = load_bank + 1) begin : load_banks
        always @(posedge clk)
            if (address_banks[load_bank]) begin
                ch0_words[32*load_bank +: 32] <= ch0_bank_data[32*load_bank +: 32];
                ch1_words[32*load_bank +: 32] <= ch1_bank_data[32*load_bank +: 32];
            end
    end
endgenerate

// WINDOW ALIGNMENT
// Pair P0 + k sits in bank (P0 + k) mod 4, and tap m is entry (s0 mod 2) + m
wire [127:0]       ch0_entries;
wire [127:0]       ch1_entries;
wire [16*TAPS-1:0] ch0_shifted;
wire [16*TAPS-1:0] ch1_shifted;
wire [TAPS-1:0]    tap_overrange;
wire [TAPS-1:0]    tap_marker;
wire [14*TAPS-1:0] ch0_window;
wire [14*TAPS-1:0] ch1_window;
wire               window_overrange;
wire               window_marker;

genvar pair;
generate
    for (pair = 0; pair < 4; pair = pair + 1) begin : pairs
        wire [1:0] pair_bank;
        assign pair_bank = data_start[2:1] + pair;
        assign ch0_entries[32*pair +: 32] = ch0_words[32*pair_bank +: 32];
        assign ch1_entries[32*pair +: 32] = ch1_words[32*pair_bank +: 32];
    end
endgenerate

assign ch0_shifted = data_start[0] ? ch0_entries[16*TAPS+15:16] : ch0_entries[16*TAPS-1:0];
assign ch1_shifted = data_start[0] ? ch1_entries[16*TAPS+15:16] : ch1_entries[16*TAPS-1:0];

// A history shorter than the window reads as zeros
genvar tap;
generate
    for (tap = 0; tap < TAPS; tap = tap + 1) begin : taps
        assign ch0_window[14*tap +: 14] = data_empty ? 14'd0 : ch0_shifted[16*tap +: 14];
        assign ch1_window[14*tap +: 14] = data_empty ? 14'd0 : ch1_shifted[16*tap +: 14];
        assign tap_overrange[tap] = ch0_shifted[16*tap + 14] | ch1_shifted[16*tap + 14];
        assign tap_marker[tap] = ch0_shifted[16*tap + 15] | ch1_shifted[16*tap + 15];
    end
endgenerate

assign window_overrange = ~data_empty & (|tap_overrange);
assign window_marker = ~data_empty & (|tap_marker);

// WINDOW STAGE
always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
        window_valid <= 1'b0;
        window_tag <= 3'd0;
        overrange_event <= 1'b0;
        marker_event <= 1'b0;
    end else begin
        window_valid <= data_sample | data_short;
        window_tag <= {data_short, data_last, data_sample};
        overrange_event <= data_sample & window_overrange;
        marker_event <= data_sample & window_marker;
    end

always @(posedge clk)
    if (data_sample) begin
        ch0_taps <= ch0_window;
        ch1_taps <= ch1_window;
        window_fraction <= data_fraction;
    end

assign busy = address_sample | address_short | data_sample | data_short | window_valid;

endmodule
