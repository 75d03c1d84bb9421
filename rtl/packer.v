// K-sample queue and beat assembly for the clk_qtr output stream.
module packer (
    input              clk,                  // gated clk_core branch
    input              clk_qtr,
    input              rst_n,
    input              qtr_edge,             // the next clk_core edge is also a clk_qtr edge

    // interpolator outputs
    input              in_valid,
    input      [2:0]   in_tag,               // short end, last, sample
    input      [15:0]  ch0_sample,
    input      [15:0]  ch1_sample,

    // stream
    output reg         m_axis_tvalid,
    output reg         m_axis_tlast,
    output reg [127:0] m_axis_tdata,

    output             overflow_event,
    output             busy
);

localparam [3:0] CAPACITY = 4'd11;           // k-samples per channel

// The queue is three beat slots in a ring. Complete beats wait from the head, and
// the write slot after them collects lanes. Closed beats keep their lane count, and
// lanes at or above it are sent as zeros.

// QUEUE STATE
reg [1:0]   head;
reg [1:0]   write_slot;
reg [1:0]   write_lane;                      // lanes filled in the write slot
reg [1:0]   complete;                        // complete beats, 0 to 3
reg [383:0] slot_data;                       // slot s in bits 128s+127 to 128s, in tdata order
reg [8:0]   slot_fill;                       // lane count of slot s in bits 3s+2 to 3s
reg [2:0]   slot_last;

function [1:0] next_slot;
    input [1:0] slot;
    begin
        next_slot = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
    end
endfunction

// SAMPLE
wire       sample_in;
wire       last_in;
wire       end_in;
wire [3:0] occupied;
wire       accept;
wire       sample_closes;
wire [1:0] slot_after_sample;
wire [2:0] lanes_after_sample;
wire [1:0] complete_after_sample;

assign sample_in = in_valid & in_tag[0];
assign last_in = in_valid & in_tag[1];
assign end_in = in_valid & (in_tag[1] | in_tag[2]);
assign occupied = {complete, 2'b00} + {2'b00, write_lane};
assign accept = sample_in & (occupied < CAPACITY);
assign sample_closes = accept & (write_lane == 2'd3);
assign slot_after_sample = sample_closes ? next_slot(write_slot) : write_slot;
assign lanes_after_sample = sample_closes ? 3'd0 : {1'b0, write_lane} + {2'b00, accept};
assign complete_after_sample = complete + {1'b0, sample_closes};

// LINE END
// A full line ends on the sample that completes its beat. Any other end closes the
// partial beat with zero lanes, or adds a zero beat when no lane is open.
wire end_closes;
wire end_pads;
wire end_zero_beat;
wire end_lost;

assign end_closes = end_in & ~(last_in & sample_closes);
assign end_pads = end_closes & (lanes_after_sample != 3'd0);
assign end_zero_beat = end_closes & (lanes_after_sample == 3'd0) & (complete_after_sample != 2'd3);
assign end_lost = end_closes & (lanes_after_sample == 3'd0) & (complete_after_sample == 2'd3);

// POP
wire pop;

assign pop = qtr_edge & (complete != 2'd0);

// QUEUE CONTROL
always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
        head <= 2'd0;
        write_slot <= 2'd0;
        write_lane <= 2'd0;
        complete <= 2'd0;
    end else begin
        if (pop)
            head <= next_slot(head);
        write_slot <= (end_pads | end_zero_beat) ? next_slot(slot_after_sample) : slot_after_sample;
        write_lane <= end_pads ? 2'd0 : lanes_after_sample[1:0];
        complete <= complete_after_sample + {1'b0, end_pads | end_zero_beat} - {1'b0, pop};
    end

// SLOTS
integer slot;
integer lane;

always @(posedge clk)
    for (slot = 0; slot < 3; slot = slot + 1) begin
        for (lane = 0; lane < 4; lane = lane + 1)
            if (accept && write_slot == slot[1:0] && write_lane == lane[1:0]) begin
                slot_data[128*slot + 16*lane +: 16] <= ch0_sample;
                slot_data[128*slot + 64 + 16*lane +: 16] <= ch1_sample;
            end
        if (accept && write_slot == slot[1:0]) begin
            slot_fill[3*slot +: 3] <= {1'b0, write_lane} + 3'd1;
            slot_last[slot] <= last_in & sample_closes;
        end
        if (end_zero_beat && slot_after_sample == slot[1:0]) begin
            slot_fill[3*slot +: 3] <= 3'd0;
            slot_last[slot] <= 1'b1;
        end
        if (end_pads && slot_after_sample == slot[1:0])
            slot_last[slot] <= 1'b1;
    end

// HEAD BEAT
wire [127:0] head_data;
wire [2:0]   head_fill;
wire [127:0] head_beat;

assign head_data = slot_data[128*head +: 128];
assign head_fill = slot_fill[3*head +: 3];

genvar head_lane;
generate
    for (head_lane = 0; head_lane < 4; head_lane = head_lane + 1) begin : head_lanes
        assign head_beat[16*head_lane +: 16] = (head_lane < head_fill) ? head_data[16*head_lane +: 16] : 16'd0;
        assign head_beat[64 + 16*head_lane +: 16] = (head_lane < head_fill) ? head_data[64 + 16*head_lane +: 16] : 16'd0;
    end
endgenerate

// STREAM REGISTERS
// The reset is synchronous here, so the ports only change at clk_qtr edges, where the FFT block's budget counts from
always @(posedge clk_qtr)
    if (!rst_n) begin
        m_axis_tvalid <= 1'b0;
        m_axis_tlast <= 1'b0;
        m_axis_tdata <= 128'd0;
    end else begin
        m_axis_tvalid <= complete != 2'd0;
        m_axis_tlast <= (complete != 2'd0) & slot_last[head];
        if (complete != 2'd0)
            m_axis_tdata <= head_beat;
    end

assign overflow_event = (sample_in & ~accept) | end_lost;
assign busy = (complete != 2'd0) | (write_lane != 2'd0) | m_axis_tvalid;

endmodule
