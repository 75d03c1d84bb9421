// Flip-flop synchronizer for a single asynchronous level.
module sync_cell #(
    parameter STAGES = 2
) (
    input  clk,
    input  async_in,
    output sync_out
);

reg [STAGES-1:0] stages;   // stage 1 in bit 0

always @(posedge clk)
    stages <= {stages[STAGES-2:0], async_in};

assign sync_out = stages[STAGES-1];

endmodule
