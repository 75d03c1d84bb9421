`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MAX_CYCLES = 4096;
    localparam real SCAN_PERIOD_NS = 40.0;

    // PORTS
    // Functional inputs stay at 0 and both resets inactive. clk_core is held low.
    logic          clk_core = 1'b0;
    logic          core_rst_n = 1'b1;
    logic          axi_aresetn = 1'b1;
    logic          scan_clk = 1'b0;
    logic          scan_mode = 1'b1;
    logic          scan_en = 1'b1;
    logic [7:0]    scan_in = 8'd0;
    wire  [7:0]    scan_out;
    wire           m_axis_tvalid;
    wire           m_axis_tlast;
    wire  [127:0]  m_axis_tdata;
    wire           s_axi_awready;
    wire           s_axi_wready;
    wire           s_axi_bvalid;
    wire  [1:0]    s_axi_bresp;
    wire           s_axi_arready;
    wire           s_axi_rvalid;
    wire  [31:0]   s_axi_rdata;
    wire  [1:0]    s_axi_rresp;

    kclock_resampler dut (
        .clk_core      (clk_core),
        .core_rst_n    (core_rst_n),
        .adc_valid     (1'b0),
        .adc_ch0_data  (56'd0),
        .adc_ch1_data  (56'd0),
        .kclk_phase    (32'd0),
        .div_sync      (1'b0),
        .sweep_trig    (1'b0),
        .scan_clk      (scan_clk),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .axi_aresetn   (axi_aresetn),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (8'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b0),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (8'd0),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b0),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tdata  (m_axis_tdata)
    );

    // CHAIN LENGTHS
    // The driver passes the length and polarity that it traced in the netlist (+length3=476 +invert3=0).
    // A length of 0 means that the trace found no chain, and the bench only searches for the pattern.
    int length [CHAINS];
    int invert [CHAINS];
    int cycles_to_run;
    int longest;
    int value;

    // PATTERN
    // Each chain gets its own 16-bit maximal-length sequence
    logic [15:0] lfsr [CHAINS];
    logic        sent [CHAINS][MAX_CYCLES];
    logic        seen [CHAINS][MAX_CYCLES];

    function automatic logic [15:0] lfsr_next(input logic [15:0] state);
        return {state[14:0], state[15] ^ state[14] ^ state[12] ^ state[3]};
    endfunction

    // Finds the smallest delay at which every compared bit of the output equals the input
    function automatic int pattern_delay(input int chain, input int polarity);
        int delay;
        int k;
        bit match;
        for (delay = 1; delay < cycles_to_run - 64; delay++) begin
            match = 1'b1;
            for (k = delay; k < cycles_to_run && match; k++)
                if (seen[chain][k] !== (sent[chain][k-delay] ^ polarity[0]))
                    match = 1'b0;
            if (match)
                return delay;
        end
        return 0;
    endfunction

    always #(SCAN_PERIOD_NS / 2) scan_clk = ~scan_clk;

    int chain;
    int k;
    int mismatches;
    int unknowns;
    int first_bad;
    int found;
    int failures = 0;

    initial begin
        longest = 0;
        for (chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
                $display("scan_shift: FAIL, no +length%0d given", chain);
                $finish;
            end
            length[chain] = value;
            value = 0;
            void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
            invert[chain] = value;
            if (length[chain] > longest)
                longest = length[chain];
            lfsr[chain] = 16'hace1 + 16'd4099 * chain;
        end
        if (longest == 0)
            longest = MAX_CYCLES / 4;
        cycles_to_run = 2 * longest + 64;
        if (cycles_to_run > MAX_CYCLES) begin
            $display("scan_shift: FAIL, a chain of %0d flops is longer than the bench allows", longest);
            $finish;
        end

        // SHIFT
        // scan_out is sampled and scan_in changed at the falling edge, half a period from either rising edge
        for (k = 0; k < cycles_to_run; k++) begin
            @(negedge scan_clk);
            for (chain = 0; chain < CHAINS; chain++) begin
                seen[chain][k] = scan_out[chain];
                sent[chain][k] = lfsr[chain][0];
                scan_in[chain] = lfsr[chain][0];
                lfsr[chain] = lfsr_next(lfsr[chain]);
            end
        end

        // COMPARE
        for (chain = 0; chain < CHAINS; chain++) begin
            mismatches = 0;
            unknowns = 0;
            first_bad = -1;
            if (length[chain] > 0) begin
                for (k = length[chain]; k < cycles_to_run; k++) begin
                    if (seen[chain][k] !== 1'b0 && seen[chain][k] !== 1'b1)
                        unknowns++;
                    else if (seen[chain][k] !== (sent[chain][k-length[chain]] ^ invert[chain][0]))
                        mismatches++;
                    if (first_bad < 0 && seen[chain][k] !== (sent[chain][k-length[chain]] ^ invert[chain][0]))
                        first_bad = k;
                end
            end
            if (length[chain] > 0 && mismatches == 0 && unknowns == 0) begin
                $display("scan_shift: chain %0d passes, %0d bits seen after %0d cycles", chain,
                         cycles_to_run - length[chain], length[chain]);
            end else begin
                failures++;
                found = pattern_delay(chain, invert[chain]);
                if (length[chain] == 0)
                    $display("scan_shift: chain %0d fails, the trace gave no length", chain);
                else
                    $display("scan_shift: chain %0d fails, %0d mismatches and %0d X of %0d bits after %0d cycles, first at cycle %0d",
                             chain, mismatches, unknowns, cycles_to_run - length[chain], length[chain], first_bad);
                if (found > 0)
                    $display("scan_shift: chain %0d shows the pattern after %0d cycles", chain, found);
                else
                    $display("scan_shift: chain %0d shows the pattern at no delay", chain);
            end
        end

        if (failures == 0)
            $display("scan_shift: PASS, %0d chains shifted %0d cycles at %0.1f ns", CHAINS, cycles_to_run,
                     SCAN_PERIOD_NS);
        else
            $display("scan_shift: FAIL, %0d of %0d chains", failures, CHAINS);
        $finish;
    end

endmodule
