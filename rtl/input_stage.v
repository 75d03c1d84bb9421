// Input registers for the converter words, phase word and divider sync.
module input_stage (
    input              clk,
    input              rst_n,
    input              adc_valid,
    input      [55:0]  adc_ch0_data,
    input      [55:0]  adc_ch1_data,
    input      [31:0]  kclk_phase,
    input              div_sync,
    input              write_odd,          // history write pointer bit 0
    output reg         word_valid,
    output reg [55:0]  ch0_even_samples,
    output reg [55:0]  ch0_odd_samples,
    output reg [55:0]  ch1_even_samples,
    output reg [55:0]  ch1_odd_samples,
    output reg [31:0]  phase,
    output reg         div_sync_captured
);

// WORD VALID
always @(posedge clk or negedge rst_n)
    if (!rst_n)
        word_valid <= 1'b0;
    else
        word_valid <= adc_valid;

// WORD PARITY
// A word captured at this edge is written at the next one, to write pointer + word_valid. Each copy of the
// samples loads only with words of its parity, so the write data of the idle banks holds still.
wire odd_word;

assign odd_word = write_odd ^ word_valid;

// DATA
always @(posedge clk)
    phase <= kclk_phase;

always @(posedge clk)
    if (adc_valid & ~odd_word) begin
        ch0_even_samples <= adc_ch0_data;
        ch1_even_samples <= adc_ch1_data;
    end

always @(posedge clk)
    if (adc_valid & odd_word) begin
        ch0_odd_samples <= adc_ch0_data;
        ch1_odd_samples <= adc_ch1_data;
    end

// DIVIDER SYNC
// No reset, so a pulse during either reset still restarts the dividers
always @(posedge clk)
    div_sync_captured <= div_sync;

endmodule
