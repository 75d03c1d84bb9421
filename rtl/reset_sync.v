// Reset synchronizer with synchronous assertion and release.
module reset_sync (
    input  clk,
    input  scan_mode,
    input  rst_in_n,
    output rst_out_n
);

reg [1:0] stages;

// No asynchronous clear on either flop, so the reset also asserts on a clock edge
always @(posedge clk)
    stages <= {stages[0], rst_in_n};

// Scan shift must not reset the chains it loads
assign rst_out_n = stages[1] | scan_mode;

endmodule
