// Input registers for the converter words, phase word and divider sync.
module input_stage (
    input              clk,
    input              rst_n,
    input              adc_valid,
    input      [55:0]  adc_ch0_data,
    input      [55:0]  adc_ch1_data,
    input      [31:0]  kclk_phase,
    input              div_sync,
    output reg         word_valid,
    output reg [55:0]  ch0_samples,
    output reg [55:0]  ch1_samples,
    output reg [31:0]  phase,
    output reg         div_sync_captured
);

// WORD VALID
always @(posedge clk or negedge rst_n)
    if (!rst_n)
        word_valid <= 1'b0;
    else
        word_valid <= adc_valid;

// DATA
always @(posedge clk) begin
    ch0_samples <= adc_ch0_data;
    ch1_samples <= adc_ch1_data;
    phase <= kclk_phase;
end

// DIVIDER SYNC
// No reset, so a pulse during either reset still restarts the dividers
always @(posedge clk)
    div_sync_captured <= div_sync;

endmodule
