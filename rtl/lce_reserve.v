module lce_reserve #(
    parameter COMMIT_WINDOW = 256
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         res_valid,
    input  wire [127:0] res_data,
    output wire         res_ready,

    input  wire [63:0]  log_enable,
    input  wire [63:0]  log_failed,
    input  wire [191:0] log_mask,
    input  wire         enable_write,
    output wire         config_fenced,

    output wire         ctx_pop_req,
    output wire [5:0]   ctx_pop_log,
    input  wire         ctx_pop_ack,
    input  wire         ctx_pop_valid,
    input  wire [47:0]  ctx_pop_base,

    output wire         faa_valid,
    output wire [127:0] faa_data,
    input  wire         faa_ready,

    input  wire         faa_res_valid,
    input  wire [7:0]   faa_res_index,
    input  wire [31:0]  faa_res_offset,
    input  wire         faa_res_error,

    input  wire         rec_valid,
    input  wire [15:0]  rec_tag,
    input  wire [5:0]   rec_log,
    input  wire [9:0]   rec_len_words,
    input  wire [31:0]  rec_crc,
    output wire         rec_ready,
    input  wire [8:0]   ing_rec_cnt,

    output wire         ctx_ret_req,
    output wire [5:0]   ctx_ret_log,
    input  wire         ctx_ret_ack,
    input  wire         ctx_ret_valid,
    input  wire [47:0]  ctx_ret_base,
    input  wire [31:0]  ctx_ret_size,
    input  wire [31:0]  ctx_ret_committed,

    output reg  [5:0]   ret_log,
    input  wire [8:0]   ret_outstanding,

    output wire         assign_valid,
    output wire [5:0]   assign_log,
    output wire         log_fail_valid,
    output wire [5:0]   log_fail_log,

    output wire         ret_cpl_valid,
    output wire [63:0]  ret_cpl_data,
    input  wire         ret_cpl_ready,

    output wire         rec_out_valid,
    input  wire         rec_out_ready,
    output wire         rec_out_skip,
    output wire [5:0]   rec_out_log,
    output wire [31:0]  rec_out_seq,
    output wire [7:0]   rec_out_slot,
    output wire [47:0]  rec_out_addr,
    output wire [9:0]   rec_out_len_words,
    output wire [31:0]  rec_out_crc,
    output wire [2:0]   rec_out_mask,

    output wire [8:0]   tbl_retire_cnt,
    // no load in A0, and kept so that the A1 overrun flag can start from one net
    (* keep *)
    output reg          reject_end_of_log,
    output reg          descriptor_error
);

localparam [1:0] STATUS_OK = 2'd0;
localparam [1:0] STATUS_DISABLED = 2'd1;
localparam [1:0] STATUS_FAA_FAILED = 2'd2;
localparam [1:0] STATUS_LOG_FAILED = 2'd3;
localparam [3:0] KIND_RESERVED = 4'd1;
localparam [3:0] KIND_REJECTED = 4'd2;
localparam [31:0] SLOT_MASK = COMMIT_WINDOW - 1;

reg [8:0] pop_count;
reg [8:0] read_count;
reg [8:0] retire_count;

assign tbl_retire_cnt = retire_count;

// pop stage
reg        pop_valid;
reg [7:0]  pop_index;
reg [5:0]  pop_log;
reg [11:0] pop_length;
reg [1:0]  pop_status;
reg        pop_acked;
reg        faa_pending;

wire [8:0] table_used = pop_count - retire_count;
wire       table_room = table_used < 9'd256;
wire       status_write = pop_valid & (pop_status != STATUS_OK) & ~faa_res_valid;
wire       pop_leaving = status_write | ctx_pop_valid;

assign res_ready = table_room & (~pop_valid | pop_leaving);

wire       pop = res_valid & res_ready;
wire [5:0] res_log = res_data[17:12];
wire       res_reserved_set = |res_data[31:18] | |res_data[127:48];
// A log whose mask lacks replica 0 was never configured since reset, and is
// treated as disabled, since its records would commit without being written.
wire [63:0] log_usable;

genvar log_index;
generate
    for (log_index = 0; log_index < 64; log_index = log_index + 1) begin : g_usable
        assign log_usable[log_index] = log_enable[log_index] & log_mask[3*log_index];
    end
endgenerate

wire [1:0] res_status = ~log_usable[res_log] ? STATUS_DISABLED
                      : log_failed[res_log] ? STATUS_LOG_FAILED
                      : STATUS_OK;

always @(posedge clk) begin
    if (rst) begin
        pop_count <= 9'd0;
        pop_valid <= 1'b0;
        pop_acked <= 1'b0;
        descriptor_error <= 1'b0;
    end else begin
        descriptor_error <= pop & res_reserved_set;
        if (pop)
            pop_count <= pop_count + 9'd1;
        if (pop)
            pop_valid <= 1'b1;
        else if (pop_leaving)
            pop_valid <= 1'b0;
        if (ctx_pop_req & ctx_pop_ack)
            pop_acked <= 1'b1;
        else if (ctx_pop_valid)
            pop_acked <= 1'b0;
    end
end

always @(posedge clk) begin
    if (pop) begin
        pop_index <= pop_count[7:0];
        pop_log <= res_log;
        pop_length <= res_data[11:0];
        pop_status <= res_status;
    end
end

// configuration fence
// Entries popped before the last enable write may belong to a log that it
// disabled, and they read that log's context until they retire. Configuration
// writes wait for the table to retire past the pop count of that write.
reg [8:0] fence_count;
reg       fence_valid;

always @(posedge clk) begin
    if (rst)
        fence_valid <= 1'b0;
    else if (enable_write)
        fence_valid <= 1'b1;
    else if (retire_count == fence_count)
        fence_valid <= 1'b0;
end

always @(posedge clk) begin
    if (enable_write)
        fence_count <= pop_count + {8'd0, pop};
end

assign config_fenced = fence_valid & (retire_count != fence_count);

// base address, then fetch-and-add
reg [7:0]  faa_index;
reg [12:0] faa_bytes;
reg [47:0] faa_base;

assign ctx_pop_req = pop_valid & (pop_status == STATUS_OK) & ~pop_acked & ~faa_pending;
assign ctx_pop_log = pop_log;

always @(posedge clk) begin
    if (rst)
        faa_pending <= 1'b0;
    else if (ctx_pop_valid)
        faa_pending <= 1'b1;
    else if (faa_ready)
        faa_pending <= 1'b0;
end

always @(posedge clk) begin
    if (ctx_pop_valid) begin
        faa_index <= pop_index;
        faa_bytes <= {1'b0, pop_length} + 13'd4;
        faa_base <= ctx_pop_base;
    end
end

assign faa_valid = faa_pending;
assign faa_data = {8'd0, 19'd0, faa_bytes, faa_base, 3'd0, 13'd8, 8'd0, faa_index, 4'd0, 4'd1};

// result flags, one per table entry
reg [255:0] result_valid;

wire retire_go;

wire [255:0] result_set = ({255'd0, faa_res_valid} << faa_res_index)
                        | ({255'd0, status_write} << pop_index);
wire [255:0] result_clear = {255'd0, retire_go} << retire_count[7:0];

always @(posedge clk) begin
    if (rst)
        result_valid <= 256'd0;
    else
        result_valid <= (result_valid | result_set) & ~result_clear;
end

// table read, in entry order
reg  next_valid;
reg  table_loading;

wire entry_ready = result_valid[read_count[7:0]] & (ing_rec_cnt != read_count);
wire table_read = ~next_valid & ~table_loading & entry_ready & ~faa_res_valid & ~status_write;

assign rec_ready = ~table_read;

wire        rec_write = rec_valid & ~table_read;
wire        table1_write = faa_res_valid | status_write;
wire [63:0] table0_rdata;
wire [63:0] table1_rdata;

wire [7:0]  table0_addr = table_read ? read_count[7:0] : ing_rec_cnt[7:0];
wire [63:0] table0_wdata = {rec_tag, rec_log, rec_len_words, rec_crc};

wire [7:0]  table1_addr = faa_res_valid ? faa_res_index
                        : status_write ? pop_index
                        : read_count[7:0];
wire [1:0]  table1_status = faa_res_valid ? {faa_res_error, 1'b0} : pop_status;
wire [31:0] table1_offset = faa_res_valid ? faa_res_offset : 32'd0;
wire [63:0] table1_wdata = {30'd0, table1_status, table1_offset};

lce_sram_256x64 u_table0 (
    .clk   (clk),
    .ce    (table_read | rec_write),
    .we    (rec_write),
    .addr  (table0_addr),
    .wdata (table0_wdata),
    .rdata (table0_rdata)
);

lce_sram_256x64 u_table1 (
    .clk   (clk),
    .ce    (table_read | table1_write),
    .we    (table1_write),
    .addr  (table1_addr),
    .wdata (table1_wdata),
    .rdata (table1_rdata)
);

// next entry
reg [15:0] next_tag;
reg [5:0]  next_log;
reg [9:0]  next_words;
reg [31:0] next_crc;
reg [1:0]  next_status;
reg [31:0] next_offset;

// context read
reg        lookup_valid;
reg [15:0] lookup_tag;
reg [5:0]  lookup_log;
reg [9:0]  lookup_words;
reg [31:0] lookup_crc;
reg [1:0]  lookup_status;
reg [31:0] lookup_offset;
reg [32:0] lookup_end;

// retire decision
reg        retire_valid;
reg [15:0] retire_tag;
reg [5:0]  retire_log;
reg [9:0]  retire_words;
reg [31:0] retire_crc;
reg [1:0]  retire_status;
reg [31:0] retire_offset;
reg [31:0] retire_seq;
reg [47:0] retire_addr;
reg [2:0]  retire_mask;
reg        retire_past_end;
reg        retire_failed;
reg        window_open;

// The context read is issued only when the decision stage is empty or retiring,
// so the outstanding count sampled with the response already holds the
// previous entry's assignment.
assign ctx_ret_req = next_valid & ~lookup_valid & (~retire_valid | retire_go);
assign ctx_ret_log = next_log;

wire lookup_start = ctx_ret_req & ctx_ret_ack;

always @(posedge clk) begin
    if (rst) begin
        read_count <= 9'd0;
        table_loading <= 1'b0;
        next_valid <= 1'b0;
        lookup_valid <= 1'b0;
        retire_valid <= 1'b0;
        ret_log <= 6'd0;
    end else begin
        table_loading <= table_read;
        if (table_loading)
            read_count <= read_count + 9'd1;
        if (table_loading)
            next_valid <= 1'b1;
        else if (lookup_start)
            next_valid <= 1'b0;
        if (lookup_start)
            lookup_valid <= 1'b1;
        else if (ctx_ret_valid)
            lookup_valid <= 1'b0;
        if (ctx_ret_valid)
            retire_valid <= 1'b1;
        else if (retire_go)
            retire_valid <= 1'b0;
        if (ctx_ret_req)
            ret_log <= next_log;
    end
end

always @(posedge clk) begin
    if (table_loading) begin
        next_crc <= table0_rdata[31:0];
        next_words <= table0_rdata[41:32];
        next_log <= table0_rdata[47:42];
        next_tag <= table0_rdata[63:48];
        next_offset <= table1_rdata[31:0];
        next_status <= table1_rdata[33:32];
    end
end

always @(posedge clk) begin
    if (lookup_start) begin
        lookup_tag <= next_tag;
        lookup_log <= next_log;
        lookup_words <= next_words;
        lookup_crc <= next_crc;
        lookup_status <= next_status;
        lookup_offset <= next_offset;
        lookup_end <= {1'b0, next_offset} + {21'd0, next_words, 2'd0} + 33'd4;
    end
end

always @(posedge clk) begin
    if (ctx_ret_valid) begin
        retire_tag <= lookup_tag;
        retire_log <= lookup_log;
        retire_words <= lookup_words;
        retire_crc <= lookup_crc;
        retire_status <= lookup_status;
        retire_offset <= lookup_offset;
        retire_seq <= ctx_ret_committed + {23'd0, ret_outstanding};
        retire_addr <= ctx_ret_base + {16'd0, lookup_offset} + 48'd64;
        retire_mask <= log_mask[3*ret_log +: 3];
        retire_past_end <= lookup_end > {1'b0, ctx_ret_size};
    end
end

// ret_log names the log of the entry in the decision stage from the cycle its
// context response arrives, so these two follow it without a separate select.
always @(posedge clk) begin
    retire_failed <= log_failed[ret_log];
    window_open <= {23'd0, ret_outstanding} < COMMIT_WINDOW;
end

// decide and retire
wire       status_reject = retire_status != STATUS_OK;
wire       failed_reject = ~status_reject & retire_failed;
wire       end_reject = ~status_reject & ~retire_failed & retire_past_end;
wire       reject = status_reject | retire_failed | retire_past_end;
wire [1:0] reason = status_reject ? retire_status : failed_reject ? STATUS_LOG_FAILED : 2'd0;
wire [3:0] kind = reject ? KIND_REJECTED : KIND_RESERVED;
wire [31:0] value = (status_reject | failed_reject) ? 32'd0 : retire_offset;

assign retire_go = retire_valid & ret_cpl_ready & rec_out_ready & (reject | window_open);

assign ret_cpl_valid = retire_go;
assign ret_cpl_data = {value, retire_tag, 4'd0, retire_log, reason, kind};

assign rec_out_valid = retire_go;
assign rec_out_skip = reject;
assign rec_out_log = retire_log;
assign rec_out_seq = retire_seq;
assign rec_out_slot = retire_seq[7:0] & SLOT_MASK[7:0];
assign rec_out_addr = retire_addr;
assign rec_out_len_words = retire_words;
assign rec_out_crc = retire_crc;
assign rec_out_mask = retire_mask;

assign assign_valid = retire_go & ~reject;
assign assign_log = retire_log;
assign log_fail_valid = retire_go & (retire_status == STATUS_FAA_FAILED);
assign log_fail_log = retire_log;

always @(posedge clk) begin
    if (rst) begin
        retire_count <= 9'd0;
        reject_end_of_log <= 1'b0;
    end else begin
        if (retire_go)
            retire_count <= retire_count + 9'd1;
        reject_end_of_log <= retire_go & end_reject;
    end
end

endmodule
