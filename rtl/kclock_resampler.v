// K-clock resampler top level.
module kclock_resampler #(
    parameter TAPS = 6
) (
    // converters and k-clock
    input          clk_core,
    input          core_rst_n,
    input          adc_valid,
    input  [55:0]  adc_ch0_data,
    input  [55:0]  adc_ch1_data,
    input  [31:0]  kclk_phase,
    input          div_sync,
    input          sweep_trig,

    // scan
    input          scan_clk,
    input          scan_mode,
    input          scan_en,
    input  [7:0]   scan_in,
    output [7:0]   scan_out,

    // AXI4-Lite slave
    input          axi_aresetn,
    input          s_axi_awvalid,
    output         s_axi_awready,
    input  [7:0]   s_axi_awaddr,
    input          s_axi_wvalid,
    output         s_axi_wready,
    input  [31:0]  s_axi_wdata,
    input  [3:0]   s_axi_wstrb,
    output         s_axi_bvalid,
    input          s_axi_bready,
    output [1:0]   s_axi_bresp,
    input          s_axi_arvalid,
    output         s_axi_arready,
    input  [7:0]   s_axi_araddr,
    output         s_axi_rvalid,
    input          s_axi_rready,
    output [31:0]  s_axi_rdata,
    output [1:0]   s_axi_rresp,

    // stream
    output         m_axis_tvalid,
    output         m_axis_tlast,
    output [127:0] m_axis_tdata
);

// The chains are stitched after synthesis and drive these ports then
assign scan_out = 8'd0;

// CLOCKS AND RESETS
wire clk_free;
wire clk_gated;
wire clk_half;
wire clk_qtr;
wire qtr_edge;
wire core_rst_sync_n;
wire axi_rst_sync_n;

reset_sync u_core_reset_sync (
    .clk       (clk_free),
    .scan_mode (scan_mode),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
);

reset_sync u_axi_reset_sync (
    .clk       (clk_half),
    .scan_mode (scan_mode),
    .rst_in_n  (axi_aresetn),
    .rst_out_n (axi_rst_sync_n)
);

// INPUT STAGE
wire         word_valid;
wire [55:0]  ch0_samples;
wire [55:0]  ch1_samples;
wire [31:0]  phase;
wire         div_sync_captured;

input_stage u_input_stage (
    .clk               (clk_free),
    .rst_n             (core_rst_sync_n),
    .adc_valid         (adc_valid),
    .adc_ch0_data      (adc_ch0_data),
    .adc_ch1_data      (adc_ch1_data),
    .kclk_phase        (kclk_phase),
    .div_sync          (div_sync),
    .word_valid        (word_valid),
    .ch0_samples       (ch0_samples),
    .ch1_samples       (ch1_samples),
    .phase             (phase),
    .div_sync_captured (div_sync_captured)
);

// REGISTER FILE
wire        cfg_enable;
wire        cfg_delay_hold;
wire [2:0]  cfg_kp;
wire [3:0]  cfg_ki;
wire [19:0] cfg_nominal_period;
wire [10:0] cfg_delay;
wire [10:0] cfg_delay_min;
wire [10:0] cfg_delay_max;
wire [8:0]  cfg_offset;
wire [10:0] cfg_blank;
wire [9:0]  cfg_line_length;
wire        sweep_active;
wire        no_edge;
wire        divider_restart;
wire        packer_overflow;
wire [10:0] active_delay;
wire [10:0] measured_delay;
wire        measured_valid;
wire [15:0] clamp_count;
wire [15:0] drop_count;
wire [15:0] short_line_count;
wire [15:0] overrange_count;
wire [15:0] marker_count;
wire [15:0] line_count;
wire [2:0]  status_clear;
wire [5:0]  counter_clear;

axi_regs #(
    .TAPS (TAPS)
) u_axi_regs (
    .clk              (clk_half),
    .rst_n            (axi_rst_sync_n),
    .awvalid          (s_axi_awvalid),
    .awready          (s_axi_awready),
    .awaddr           (s_axi_awaddr),
    .wvalid           (s_axi_wvalid),
    .wready           (s_axi_wready),
    .wdata            (s_axi_wdata),
    .wstrb            (s_axi_wstrb),
    .bvalid           (s_axi_bvalid),
    .bready           (s_axi_bready),
    .bresp            (s_axi_bresp),
    .arvalid          (s_axi_arvalid),
    .arready          (s_axi_arready),
    .araddr           (s_axi_araddr),
    .rvalid           (s_axi_rvalid),
    .rready           (s_axi_rready),
    .rdata            (s_axi_rdata),
    .rresp            (s_axi_rresp),
    .enable           (cfg_enable),
    .delay_hold       (cfg_delay_hold),
    .kp               (cfg_kp),
    .ki               (cfg_ki),
    .nominal_period   (cfg_nominal_period),
    .delay            (cfg_delay),
    .delay_min        (cfg_delay_min),
    .delay_max        (cfg_delay_max),
    .offset           (cfg_offset),
    .blank            (cfg_blank),
    .line_length      (cfg_line_length),
    .sweep_active     (sweep_active),
    .no_edge          (no_edge),
    .divider_restart  (divider_restart),
    .packer_overflow  (packer_overflow),
    .active_delay     (active_delay),
    .measured_delay   (measured_delay),
    .measured_valid   (measured_valid),
    .clamp_count      (clamp_count),
    .drop_count       (drop_count),
    .short_line_count (short_line_count),
    .overrange_count  (overrange_count),
    .marker_count     (marker_count),
    .line_count       (line_count),
    .status_clear     (status_clear),
    .counter_clear    (counter_clear)
);

// EDGE DECODER
wire [8:0]  write_index;
wire        edge_sample;
wire        edge_seed;
wire        edge_last;
wire        edge_short;
wire [13:0] edge_time;
wire [2:0]  sweep_kp;
wire [3:0]  sweep_ki;
wire [19:0] sweep_period;
wire        decoder_busy;
wire        word_mark;
wire        trigger_taken;
wire        drop_event;
wire        line_end_event;
wire        short_line_event;
wire        no_edge_event;

edge_decoder u_edge_decoder (
    .clk                (clk_gated),
    .clk_free           (clk_free),
    .rst_n              (core_rst_sync_n),
    .word_valid         (word_valid),
    .phase              (phase),
    .write_index        (write_index),
    .sweep_trig         (sweep_trig),
    .cfg_enable         (cfg_enable),
    .cfg_delay_hold     (cfg_delay_hold),
    .cfg_kp             (cfg_kp),
    .cfg_ki             (cfg_ki),
    .cfg_nominal_period (cfg_nominal_period),
    .cfg_delay          (cfg_delay),
    .cfg_delay_min      (cfg_delay_min),
    .cfg_delay_max      (cfg_delay_max),
    .cfg_offset         (cfg_offset),
    .cfg_blank          (cfg_blank),
    .cfg_line_length    (cfg_line_length),
    .edge_sample        (edge_sample),
    .edge_seed          (edge_seed),
    .edge_last          (edge_last),
    .edge_short         (edge_short),
    .edge_time          (edge_time),
    .sweep_kp           (sweep_kp),
    .sweep_ki           (sweep_ki),
    .sweep_period       (sweep_period),
    .busy               (decoder_busy),
    .word_mark          (word_mark),
    .trigger_taken      (trigger_taken),
    .sweep_active       (sweep_active),
    .active_delay       (active_delay),
    .measured_delay     (measured_delay),
    .measured_valid     (measured_valid),
    .drop_event         (drop_event),
    .line_end_event     (line_end_event),
    .short_line_event   (short_line_event),
    .no_edge_event      (no_edge_event)
);

// TRACKING LOOP AND STATUS
wire        position_sample;
wire        position_last;
wire        position_short;
wire [22:0] position;
wire        loop_busy;
wire        restart_event;
wire        overflow_event;
wire        clamp_event;
wire        overrange_event;
wire        marker_event;

tracking_loop u_tracking_loop (
    .clk              (clk_gated),
    .clk_free         (clk_free),
    .rst_n            (core_rst_sync_n),
    .edge_sample      (edge_sample),
    .edge_seed        (edge_seed),
    .edge_last        (edge_last),
    .edge_short       (edge_short),
    .edge_time        (edge_time),
    .sweep_kp         (sweep_kp),
    .sweep_ki         (sweep_ki),
    .sweep_period     (sweep_period),
    .position_sample  (position_sample),
    .position_last    (position_last),
    .position_short   (position_short),
    .position         (position),
    .busy             (loop_busy),
    .drop_event       (drop_event),
    .line_end_event   (line_end_event),
    .short_line_event (short_line_event),
    .no_edge_event    (no_edge_event),
    .restart_event    (restart_event),
    .overflow_event   (overflow_event),
    .clamp_event      (clamp_event),
    .overrange_event  (overrange_event),
    .marker_event     (marker_event),
    .status_clear     (status_clear),
    .counter_clear    (counter_clear),
    .no_edge          (no_edge),
    .divider_restart  (divider_restart),
    .packer_overflow  (packer_overflow),
    .clamp_count      (clamp_count),
    .drop_count       (drop_count),
    .short_line_count (short_line_count),
    .overrange_count  (overrange_count),
    .marker_count     (marker_count),
    .line_count       (line_count)
);

// HISTORY
wire                 window_valid;
wire [2:0]           window_tag;
wire [14*TAPS-1:0]   ch0_taps;
wire [14*TAPS-1:0]   ch1_taps;
wire [7:0]           window_fraction;
wire                 history_busy;

history #(
    .TAPS (TAPS)
) u_history (
    .clk_free        (clk_free),
    .clk             (clk_gated),
    .rst_n           (core_rst_sync_n),
    .word_valid      (word_valid),
    .ch0_samples     (ch0_samples),
    .ch1_samples     (ch1_samples),
    .word_mark       (word_mark),
    .write_index     (write_index),
    .read_sample     (position_sample),
    .read_last       (position_last),
    .read_short      (position_short),
    .read_position   (position),
    .window_valid    (window_valid),
    .window_tag      (window_tag),
    .ch0_taps        (ch0_taps),
    .ch1_taps        (ch1_taps),
    .window_fraction (window_fraction),
    .clamp_event     (clamp_event),
    .overrange_event (overrange_event),
    .marker_event    (marker_event),
    .busy            (history_busy)
);

// INTERPOLATORS
// Channel 0 carries the slot tag, channel 1 only its sample
wire        interp_valid;
wire [2:0]  interp_tag;
wire [15:0] ch0_ksample;
wire [15:0] ch1_ksample;

farrow_interpolator #(
    .TAPS      (TAPS),
    .TAG_WIDTH (3)
) u_interp_ch0 (
    .clk         (clk_gated),
    .rst_n       (core_rst_sync_n),
    .in_valid    (window_valid),
    .in_taps     (ch0_taps),
    .in_fraction (window_fraction),
    .in_tag      (window_tag),
    .out_valid   (interp_valid),
    .out_sample  (ch0_ksample),
    .out_tag     (interp_tag)
);

farrow_interpolator #(
    .TAPS      (TAPS),
    .TAG_WIDTH (1)
) u_interp_ch1 (
    .clk         (clk_gated),
    .rst_n       (core_rst_sync_n),
    .in_valid    (window_valid),
    .in_taps     (ch1_taps),
    .in_fraction (window_fraction),
    .in_tag      (1'b0),
    .out_valid   (),
    .out_sample  (ch1_ksample),
    .out_tag     ()
);

// PACKER
wire packer_busy;

packer u_packer (
    .clk            (clk_gated),
    .clk_qtr        (clk_qtr),
    .rst_n          (core_rst_sync_n),
    .qtr_edge       (qtr_edge),
    .in_valid       (interp_valid),
    .in_tag         (interp_tag),
    .ch0_sample     (ch0_ksample),
    .ch1_sample     (ch1_ksample),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tdata   (m_axis_tdata),
    .overflow_event (overflow_event),
    .busy           (packer_busy)
);

// CLOCK CONTROL
clock_control u_clock_control (
    .clk_core         (clk_core),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .rst_n            (core_rst_sync_n),
    .div_sync         (div_sync_captured),
    .sweep_active     (sweep_active),
    .trigger_taken    (trigger_taken),
    .pipeline_busy    (decoder_busy | loop_busy | history_busy | packer_busy),
    .interp_in_valid  (window_valid),
    .interp_out_valid (interp_valid),
    .clk_free         (clk_free),
    .clk_gated        (clk_gated),
    .clk_half         (clk_half),
    .clk_qtr          (clk_qtr),
    .qtr_edge         (qtr_edge),
    .restart_event    (restart_event)
);

endmodule
