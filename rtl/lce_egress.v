module lce_egress (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         job_valid,
    output wire         job_ready,
    input  wire         job_stream,
    input  wire         job_free,
    input  wire [8:0]   job_start,
    input  wire [9:0]   job_words,
    input  wire [31:0]  job_crc,

    output wire         stg_rd_valid,
    output wire [8:0]   stg_rd_pos,
    input  wire         stg_rd_ready,
    input  wire         stg_rd_data_valid,
    input  wire [511:0] stg_rd_data,
    output reg  [9:0]   stg_free_ptr,

    output reg          xport_pay_tvalid,
    output reg  [511:0] xport_pay_tdata,
    output wire [63:0]  xport_pay_tkeep,
    output reg          xport_pay_tlast,
    input  wire         xport_pay_tready
);

// job queue
reg  [52:0] job_entry0;
reg  [52:0] job_entry1;
reg         job_read;
reg         job_write;
reg  [1:0]  job_count;

assign job_ready = job_count != 2'd2;

wire        job_push = job_valid && job_ready;
wire [52:0] job_head = job_read ? job_entry1 : job_entry0;
wire        head_present = job_count != 2'd0;
wire        head_stream;
wire        head_free;
wire [8:0]  head_start;
wire [9:0]  head_words;
wire [31:0] head_crc;

assign {head_stream, head_free, head_start, head_words, head_crc} = job_head;

always @(posedge clk) begin
    if (job_push && !job_write) begin
        job_entry0 <= {job_stream, job_free, job_start, job_words, job_crc};
    end
    if (job_push && job_write) begin
        job_entry1 <= {job_stream, job_free, job_start, job_words, job_crc};
    end
end

// staging reads
// A job streams words/16 + 1 beats. Its last beat carries the trailer, and
// when the payload fills whole beats that last beat is not read from staging.
// Every beat holds one of four output slots from issue until it leaves on the
// port, which covers the two-cycle read and the output register.
reg  [5:0]  beat_index;
reg  [8:0]  read_next;
reg  [2:0]  slots_used;

wire        last_beat = beat_index == head_words[9:4];
wire        data_beat = !last_beat || (head_words[3:0] != 4'd0);
wire        streaming = head_present && head_stream && (slots_used != 3'd4);
wire        beat_issue = streaming && (!data_beat || stg_rd_ready);
wire        job_done = (beat_issue && last_beat) || (head_present && !head_stream);
wire [6:0]  head_footprint = {1'b0, head_words[9:4]} + {6'd0, |head_words[3:0]};

assign stg_rd_valid = streaming && data_beat;
assign stg_rd_pos = (beat_index == 6'd0) ? head_start : read_next;

always @(posedge clk) begin
    if (beat_issue) begin
        read_next <= stg_rd_pos + 9'd1;
    end
end

// trailer position, aligned with the read data
reg         issued_valid;
reg         issued_last;
reg  [3:0]  issued_word;
reg  [31:0] issued_crc;
reg         arriving_valid;
reg         arriving_last;
reg  [3:0]  arriving_word;
reg  [31:0] arriving_crc;

always @(posedge clk) begin
    issued_last <= last_beat;
    issued_word <= head_words[3:0];
    issued_crc <= head_crc;
    arriving_last <= issued_last;
    arriving_word <= issued_word;
    arriving_crc <= issued_crc;
end

// trailer insertion
wire [511:0] incoming_data;
wire [15:0]  incoming_keep = arriving_last ? ~(16'hFFFE << arriving_word) : 16'hFFFF;

genvar word;
generate
    for (word = 0; word < 16; word = word + 1) begin : gen_word
        localparam [3:0] WORD_INDEX = word;
        wire trailer_here = arriving_last && (arriving_word == WORD_INDEX);
        assign incoming_data[32 * word +: 32] = trailer_here ? arriving_crc : (stg_rd_data_valid ? stg_rd_data[32 * word +: 32] : 32'd0);
    end
endgenerate

// output buffer and port register
// The buffer entries load only when the port stalls, so they are clock gated.
// Word 0 is present in every beat, so the entries hold keep bits 15 to 1.
// xport_pay_tready goes no further than the output register enable, the
// buffer pointers and the gate enables.
reg  [511:0] buffer0_data;
reg  [15:1]  buffer0_keep;
reg          buffer0_last;
reg  [511:0] buffer1_data;
reg  [15:1]  buffer1_keep;
reg          buffer1_last;
reg  [511:0] buffer2_data;
reg  [15:1]  buffer2_keep;
reg          buffer2_last;
reg  [1:0]   buffer_count;
reg  [1:0]   buffer_read;
reg  [1:0]   buffer_write;
reg  [15:0]  port_keep;

wire         buffer_empty = buffer_count == 2'd0;
wire         port_load = !xport_pay_tvalid || xport_pay_tready;
wire         port_transfer = xport_pay_tvalid && xport_pay_tready;
wire         buffer_pop = port_load && !buffer_empty;
wire         buffer_push = arriving_valid && (!buffer_empty || !port_load);
wire [1:0]   buffer_read_next = (buffer_read == 2'd2) ? 2'd0 : buffer_read + 2'd1;
wire [1:0]   buffer_write_next = (buffer_write == 2'd2) ? 2'd0 : buffer_write + 2'd1;

reg  [511:0] buffer_head_data;
reg  [15:0]  buffer_head_keep;
reg          buffer_head_last;

always @(*) begin
    case (buffer_read)
        2'd1: begin
            buffer_head_data = buffer1_data;
            buffer_head_keep = {buffer1_keep, 1'b1};
            buffer_head_last = buffer1_last;
        end
        2'd2: begin
            buffer_head_data = buffer2_data;
            buffer_head_keep = {buffer2_keep, 1'b1};
            buffer_head_last = buffer2_last;
        end
        default: begin
            buffer_head_data = buffer0_data;
            buffer_head_keep = {buffer0_keep, 1'b1};
            buffer_head_last = buffer0_last;
        end
    endcase
end

wire buffer0_clock;
wire buffer1_clock;
wire buffer2_clock;

lce_clock_gate u_buffer0_gate (
    .clk         (clk),
    .enable      (buffer_push && (buffer_write == 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (buffer0_clock)
);

lce_clock_gate u_buffer1_gate (
    .clk         (clk),
    .enable      (buffer_push && (buffer_write == 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (buffer1_clock)
);

lce_clock_gate u_buffer2_gate (
    .clk         (clk),
    .enable      (buffer_push && (buffer_write == 2'd2)),
    .test_enable (scan_en),
    .gated_clk   (buffer2_clock)
);

always @(posedge buffer0_clock) begin
    buffer0_data <= incoming_data;
    buffer0_keep <= incoming_keep[15:1];
    buffer0_last <= arriving_last;
end

always @(posedge buffer1_clock) begin
    buffer1_data <= incoming_data;
    buffer1_keep <= incoming_keep[15:1];
    buffer1_last <= arriving_last;
end

always @(posedge buffer2_clock) begin
    buffer2_data <= incoming_data;
    buffer2_keep <= incoming_keep[15:1];
    buffer2_last <= arriving_last;
end

always @(posedge clk) begin
    if (buffer_pop) begin
        xport_pay_tdata <= buffer_head_data;
    end else if (port_load && arriving_valid) begin
        xport_pay_tdata <= incoming_data;
    end
end

// keep and last are reset so that the port shows no unknown sideband
always @(posedge clk) begin
    if (rst) begin
        port_keep <= 16'd0;
        xport_pay_tlast <= 1'b0;
    end else if (buffer_pop) begin
        port_keep <= buffer_head_keep;
        xport_pay_tlast <= buffer_head_last;
    end else if (port_load && arriving_valid) begin
        port_keep <= incoming_keep;
        xport_pay_tlast <= arriving_last;
    end
end

genvar lane_group;
generate
    for (lane_group = 0; lane_group < 16; lane_group = lane_group + 1) begin : gen_keep
        assign xport_pay_tkeep[4 * lane_group +: 4] = {4{port_keep[lane_group]}};
    end
endgenerate

// control
always @(posedge clk) begin
    if (rst) begin
        job_read <= 1'b0;
        job_write <= 1'b0;
        job_count <= 2'd0;
        beat_index <= 6'd0;
        slots_used <= 3'd0;
        stg_free_ptr <= 10'd0;
        issued_valid <= 1'b0;
        arriving_valid <= 1'b0;
        buffer_count <= 2'd0;
        buffer_read <= 2'd0;
        buffer_write <= 2'd0;
        xport_pay_tvalid <= 1'b0;
    end else begin
        if (job_push) begin
            job_write <= ~job_write;
        end
        if (job_done) begin
            job_read <= ~job_read;
        end
        job_count <= job_count + {1'b0, job_push} - {1'b0, job_done};

        if (beat_issue) begin
            beat_index <= last_beat ? 6'd0 : beat_index + 6'd1;
        end
        if (job_done && head_free) begin
            stg_free_ptr <= stg_free_ptr + {3'd0, head_footprint};
        end

        issued_valid <= beat_issue;
        arriving_valid <= issued_valid;
        slots_used <= slots_used + {2'd0, beat_issue} - {2'd0, port_transfer};

        if (buffer_pop) begin
            buffer_read <= buffer_read_next;
        end
        if (buffer_push) begin
            buffer_write <= buffer_write_next;
        end
        buffer_count <= buffer_count + {1'b0, buffer_push} - {1'b0, buffer_pop};

        if (port_load) begin
            xport_pay_tvalid <= !buffer_empty || arriving_valid;
        end
    end
end

endmodule
