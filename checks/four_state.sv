`timescale 1ns/1ps

module four_state_tb;

    localparam real PERIOD_NS = 12.5;
    localparam int SETTLE_CYCLES = 20;
    localparam int RUN_CYCLES = 300;
    localparam int TIMEOUT_CYCLES = 64;
    localparam logic [7:0] STATUS_ADDRESS = 8'h20;

    // PORTS
    logic          clk_core = 1'b0;
    logic          core_rst_n = 1'b1;
    logic          adc_valid = 1'b0;
    logic [55:0]   adc_ch0_data = 56'd0;
    logic [55:0]   adc_ch1_data = 56'd0;
    logic [31:0]   kclk_phase = 32'd0;
    logic          div_sync = 1'b0;
    logic          sweep_trig = 1'b0;
    logic          scan_clk = 1'b0;
    logic          scan_mode = 1'b0;
    logic          scan_en = 1'b0;
    logic [7:0]    scan_in = 8'd0;
    wire  [7:0]    scan_out;
    logic          axi_aresetn = 1'b1;
    logic          s_axi_awvalid = 1'b0;
    wire           s_axi_awready;
    logic [7:0]    s_axi_awaddr = 8'd0;
    logic          s_axi_wvalid = 1'b0;
    wire           s_axi_wready;
    logic [31:0]   s_axi_wdata = 32'd0;
    logic [3:0]    s_axi_wstrb = 4'd0;
    wire           s_axi_bvalid;
    logic          s_axi_bready = 1'b0;
    wire  [1:0]    s_axi_bresp;
    logic          s_axi_arvalid = 1'b0;
    wire           s_axi_arready;
    logic [7:0]    s_axi_araddr = 8'd0;
    wire           s_axi_rvalid;
    logic          s_axi_rready = 1'b0;
    wire  [31:0]   s_axi_rdata;
    wire  [1:0]    s_axi_rresp;
    wire           m_axis_tvalid;
    wire           m_axis_tlast;
    wire  [127:0]  m_axis_tdata;

    kclock_resampler dut (
        .clk_core      (clk_core),
        .core_rst_n    (core_rst_n),
        .adc_valid     (adc_valid),
        .adc_ch0_data  (adc_ch0_data),
        .adc_ch1_data  (adc_ch1_data),
        .kclk_phase    (kclk_phase),
        .div_sync      (div_sync),
        .sweep_trig    (sweep_trig),
        .scan_clk      (scan_clk),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .axi_aresetn   (axi_aresetn),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tdata  (m_axis_tdata)
    );

    always #(PERIOD_NS / 2) clk_core = ~clk_core;

    // CHECKS
    // From the first check on, every clk_core cycle is checked, and the first finding of each output is printed
    int unknowns = 0;
    int checked = 0;
    bit watching = 1'b0;
    bit reported [13];
    string point;

    task automatic expect_known(input int index, input string name, input logic [127:0] value, input int width);
        logic [127:0] mask;
        mask = (width == 128) ? {128{1'b1}} : ((128'd1 << width) - 1);
        checked++;
        if ((^(value & mask)) === 1'bx) begin
            unknowns++;
            if (!reported[index])
                $display("four_state: %s is %0h %s", name, value & mask, point);
            reported[index] = 1'b1;
        end
    endtask

    task automatic check_outputs;
        expect_known(0, "m_axis_tvalid", m_axis_tvalid, 1);
        expect_known(1, "m_axis_tlast", m_axis_tlast, 1);
        expect_known(2, "m_axis_tdata", m_axis_tdata, 128);
        expect_known(3, "s_axi_awready", s_axi_awready, 1);
        expect_known(4, "s_axi_wready", s_axi_wready, 1);
        expect_known(5, "s_axi_bvalid", s_axi_bvalid, 1);
        expect_known(6, "s_axi_bresp", s_axi_bresp, 2);
        expect_known(7, "s_axi_arready", s_axi_arready, 1);
        expect_known(8, "s_axi_rvalid", s_axi_rvalid, 1);
        expect_known(9, "s_axi_rresp", s_axi_rresp, 2);
        expect_known(10, "scan_out", scan_out, 8);
    endtask

    int cycle = 0;
    int release_cycle = 0;
    int beats = 0;

    always @(posedge clk_core) begin
        cycle++;
        if (m_axis_tvalid === 1'b1 && m_axis_tlast !== 1'bx)
            beats++;
    end

    always @(negedge clk_core)
        if (watching) begin
            point = $sformatf("at cycle %0d after the reset release", cycle - release_cycle);
            check_outputs();
        end

    task automatic cycles(input int count);
        repeat (count) @(posedge clk_core);
        #1;
    endtask

    // STIMULUS
    logic [31:0] read_value = 32'd0;
    int wait_cycles;

    initial begin
        $timeformat(-9, 1, " ns", 0);
        cycles(3);

        // The dividers have no reset, so they get their phase first
        if (!$test$plusargs("skip_div_sync")) begin
            div_sync = 1'b1;
            cycles(1);
            div_sync = 1'b0;
        end
        cycles(4);

        if (!$test$plusargs("skip_core_reset"))
            core_rst_n = 1'b0;
        if (!$test$plusargs("skip_axi_reset"))
            axi_aresetn = 1'b0;
        cycles(12);
        core_rst_n = 1'b1;
        axi_aresetn = 1'b1;
        release_cycle = cycle;

        cycles(SETTLE_CYCLES);
        point = $sformatf("%0d cycles after the reset release", SETTLE_CYCLES);
        check_outputs();
        if (m_axis_tdata !== 128'd0) begin
            unknowns++;
            $display("four_state: m_axis_tdata is %0h after the core reset, not 0", m_axis_tdata);
        end
        watching = 1'b1;

        // A sweep with one fringe edge per word runs the gated branch, the interpolators and the packer
        fork
            repeat (RUN_CYCLES) begin
                @(negedge clk_core);
                adc_valid = 1'b1;
                adc_ch0_data = {$urandom, $urandom};
                adc_ch1_data = {$urandom, $urandom};
                kclk_phase = 32'hffff_0000;
            end
            begin
                cycles(8);
                sweep_trig = 1'b1;
                cycles(4);
                sweep_trig = 1'b0;
            end
            begin
                // One read of STATUS, whose fields come from the core domain
                cycles(RUN_CYCLES / 2);
                @(negedge clk_core);
                s_axi_araddr = STATUS_ADDRESS;
                s_axi_arvalid = 1'b1;
                s_axi_rready = 1'b1;
                wait_cycles = 0;
                while (s_axi_rvalid !== 1'b1 && wait_cycles < TIMEOUT_CYCLES) begin
                    @(negedge clk_core);
                    wait_cycles++;
                end
                s_axi_arvalid = 1'b0;
                read_value = s_axi_rdata;
                if (wait_cycles >= TIMEOUT_CYCLES) begin
                    unknowns++;
                    $display("four_state: the read of STATUS got no answer in %0d cycles", TIMEOUT_CYCLES);
                end
                point = "in the read of STATUS";
                expect_known(11, "s_axi_rdata", read_value, 32);
                expect_known(9, "s_axi_rresp", s_axi_rresp, 2);
                @(negedge clk_core);
                s_axi_rready = 1'b0;
            end
        join
        watching = 1'b0;
        point = $sformatf("at the end, %0d cycles after the reset release", cycle - release_cycle);
        check_outputs();

        if (unknowns == 0)
            $display("four_state: PASS, %0d checks with no X or Z, STATUS read %h, %0d beat cycles, at %t",
                     checked, read_value, beats, $realtime);
        else
            $display("four_state: FAIL, %0d of %0d checks failed, at %t", unknowns, checked, $realtime);
        $finish;
    end

endmodule
