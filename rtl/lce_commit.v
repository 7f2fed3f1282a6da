module lce_commit #(
    parameter COMMIT_WINDOW = 256
) (
    input              clk,
    input              rst,
    input              scan_en,
    output reg         sweep_done,

    input              ack_valid,
    output             ack_ready,
    input      [1:0]   ack_replica,
    input      [5:0]   ack_log,
    input      [7:0]   ack_slot,

    input              fail_valid,
    input      [5:0]   fail_log,
    input      [1:0]   fail_replica,
    input              log_fail_valid,
    input      [5:0]   log_fail_log,

    input              assign_valid,
    input      [5:0]   assign_log,
    input      [5:0]   ret_log,
    output     [8:0]   ret_outstanding,

    input              ctx_ret_req,
    input      [5:0]   ctx_ret_log,
    output             ctx_ret_ack,
    output reg         ctx_ret_valid,
    output     [47:0]  ctx_ret_base,
    output     [31:0]  ctx_ret_size,
    output     [31:0]  ctx_ret_committed,

    input              ctx_pop_req,
    input      [5:0]   ctx_pop_log,
    output             ctx_pop_ack,
    output reg         ctx_pop_valid,
    output     [47:0]  ctx_pop_base,

    output     [63:0]  log_enable,
    output     [63:0]  log_failed,
    output     [191:0] log_mask,
    output             enable_write,
    input              config_fenced,

    output             mk_valid,
    output     [127:0] mk_data,
    input              mk_ready,

    output reg         cm_cpl_valid,
    output reg [63:0]  cm_cpl_data,
    input              cm_cpl_ready,

    input              creg_valid,
    input              creg_we,
    input      [9:0]   creg_addr,
    input      [31:0]  creg_wdata,
    input              creg_sel_commit,
    output reg         commit_creg_done,
    output reg         commit_creg_err,
    output reg [31:0]  commit_creg_rdata
);

    localparam WINDOW_BITS = (COMMIT_WINDOW == 256) ? 8 : 7;
    localparam [255:0] WINDOW_ROW = {256{1'b1}} >> (256 - COMMIT_WINDOW);
    localparam [8:0] WINDOW_COUNT = (COMMIT_WINDOW == 256) ? 9'd256 : 9'd128;

    localparam [3:0] KIND_COMMITTED = 4'd3;
    localparam [3:0] KIND_FAILED = 4'd4;
    localparam [3:0] OPCODE_MARKER = 4'd3;

    genvar log_index;
    genvar replica;

    // one-hot of the lowest set bit, through a log-depth prefix OR
    function [63:0] lowest_of_64;
        input [63:0] bits;
        reg [63:0] prefix;
        integer step;
        begin
            prefix = bits;
            for (step = 1; step < 64; step = step * 2)
                prefix = prefix | (prefix << step);
            lowest_of_64 = bits & ~(prefix << 1);
        end
    endfunction

    function [5:0] encode_64;
        input [63:0] onehot;
        integer position;
        begin
            encode_64 = 6'd0;
            for (position = 0; position < 64; position = position + 1)
                if (onehot[position])
                    encode_64 = encode_64 | position[5:0];
        end
    endfunction

    // per-log state
    reg  [63:0]  enable;
    wire [63:0]  failed;
    wire [63:0]  fail_report_pending;
    wire [127:0] fail_replica_flat;
    wire [191:0] mask_flat;
    wire [511:0] ptr_flat;
    wire [191:0] ptr_acked_flat;
    wire [575:0] outstanding_flat;
    wire [63:0]  log_busy;
    wire [63:0]  scan_pending;

    assign log_enable = enable;
    assign log_failed = failed;
    assign log_mask = mask_flat;
    assign ret_outstanding = outstanding_flat[9*ret_log +: 9];

    // memory clear after reset
    reg  [5:0] sweep_row;
    wire       sweeping = ~sweep_done;

    always @(posedge clk) begin
        if (rst) begin
            sweep_row <= 6'd0;
            sweep_done <= 1'b0;
        end else if (sweeping) begin
            sweep_row <= sweep_row + 6'd1;
            sweep_done <= &sweep_row;
        end
    end

    // register access state
    reg        reg_decode;
    reg        reg_waiting;
    reg        reg_reading;
    reg        reg_we_q;
    reg [9:0]  reg_addr_q;
    reg [31:0] reg_wdata_q;

    wire [5:0] reg_log = reg_addr_q[7:2];
    wire [1:0] reg_field = reg_addr_q[1:0];
    wire       context_rmw_write = reg_reading & reg_we_q;
    wire       mask_write = context_rmw_write & (reg_field == 2'd1);

    // acknowledgment read-modify-write, read in the accept cycle and write in the next
    reg        ack_write_valid;
    reg [1:0]  ack_write_replica;
    reg [5:0]  ack_write_log;
    reg [7:0]  ack_write_slot;

    // scan stages after the start cycle
    reg        scan_reread;
    reg        scan_write;
    reg [5:0]  scan_log;
    reg [7:0]  scan_start_slot;
    reg [2:0]  scan_mask;

    // result of the last scan
    reg [2:0]  marker_pending;
    reg        commit_cpl_pending;
    reg [5:0]  commit_log;
    reg [31:0] commit_value;
    reg [47:0] marker_address;
    reg        update_valid;
    reg [7:0]  update_stop;
    reg        update_full;
    reg [8:0]  update_count;
    reg [8:0]  update_held;

    // scan start
    // The pick is registered to keep the priority encoder off the memory address path.
    // Logs are served round robin from the one after the last scanned, because a fixed
    // priority let low logs under steady traffic hold off a high log's scan indefinitely.
    // A log completed by the acknowledgment write of the last cycle is not in it yet
    // and comes from the bypass. Either can name a log that has failed since, and
    // such a scan is aborted in its write cycle.
    reg        pick_ready;
    reg [5:0]  pick_waiting;
    reg        fresh_valid;
    reg [5:0]  fresh_log;
    reg [5:0]  last_scan_log;

    wire [63:0] pending_after_last = scan_pending & ~((64'd2 << last_scan_log) - 64'd1);
    wire [63:0] pick_next = |pending_after_last ? lowest_of_64(pending_after_last) : lowest_of_64(scan_pending);

    wire [5:0]  pick_log = pick_ready ? pick_waiting : fresh_log;
    wire [63:0] pick_onehot = 64'd1 << pick_log;
    wire outputs_idle = ~|marker_pending & ~commit_cpl_pending;
    wire scan_wanted = sweep_done & (pick_ready | fresh_valid) & ~scan_reread & ~scan_write & outputs_idle;
    wire scan_start = scan_wanted & ~ack_write_valid & ~context_rmw_write;
    wire scan_abort = failed[scan_log];
    wire ack_set;

    always @(posedge clk) begin
        if (rst) begin
            pick_ready <= 1'b0;
            fresh_valid <= 1'b0;
        end else begin
            pick_ready <= |scan_pending;
            fresh_valid <= ack_set;
        end
    end

    always @(posedge clk) begin
        pick_waiting <= encode_64(pick_next);
        fresh_log <= ack_write_log;
    end

    // A scan start and an acknowledgment accept never share a cycle, so they share
    // one read of the pointer and mask.
    wire [5:0] read_log = scan_wanted ? pick_log : ack_log;
    wire [7:0] read_ptr = ptr_flat[8*read_log +: 8];
    wire [2:0] read_mask = mask_flat[3*read_log +: 3];

    always @(posedge clk) begin
        if (rst) begin
            scan_reread <= 1'b0;
            scan_write <= 1'b0;
        end else begin
            scan_reread <= scan_start;
            scan_write <= scan_reread;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            last_scan_log <= 6'd0;
        end else if (scan_start) begin
            last_scan_log <= pick_log;
        end
    end

    always @(posedge clk) begin
        if (scan_start) begin
            scan_log <= pick_log;
            scan_start_slot <= read_ptr;
            scan_mask <= read_mask;
        end
    end

    // bitmap memories
    wire [255:0] bitmap0_rdata;
    wire [255:0] bitmap1_rdata;
    wire [255:0] bitmap2_rdata;
    wire [767:0] bitmap_rdata = {bitmap2_rdata, bitmap1_rdata, bitmap0_rdata};

    wire [COMMIT_WINDOW-1:0] scan_clear;
    wire [7:0]               scan_stop;
    wire                     scan_wrapped;
    wire                     scan_advanced;

    lce_commit_scan #(
        .COMMIT_WINDOW (COMMIT_WINDOW)
    ) u_scan (
        .clk         (clk),
        .scan_en     (scan_en),
        .load        (scan_reread),
        .mask        (scan_mask),
        .start_slot  (scan_start_slot),
        .row0        (bitmap0_rdata),
        .row1        (bitmap1_rdata),
        .row2        (bitmap2_rdata),
        .clear_slots (scan_clear),
        .stop_slot   (scan_stop),
        .wrapped     (scan_wrapped),
        .advanced    (scan_advanced)
    );

    // Write data is (row & keep) | set for every bitmap. Keep and set are shared by
    // the three ports, and only the port that writes uses them. The slot decoder
    // serves the acknowledgment write and the update, which never share a cycle.
    reg [7:0]   decode_slot;
    reg [255:0] slot_onehot;
    reg [255:0] write_keep;
    reg [255:0] write_set;

    always @* begin
        decode_slot = update_valid ? update_stop : ack_write_slot;
        slot_onehot = WINDOW_ROW & (256'd1 << decode_slot);
        write_keep = 256'd0;
        write_set = 256'd0;
        if (scan_write) begin
            write_keep[COMMIT_WINDOW-1:0] = ~scan_clear;
        end else if (~sweeping) begin
            write_keep = {256{1'b1}};
            write_set = slot_onehot;
        end
    end

    wire        ack_take = ack_valid & ack_ready;
    wire [2:0]  bitmap_ce;
    wire [2:0]  bitmap_we;
    wire [17:0] bitmap_addr;
    wire [767:0] bitmap_wdata;

    generate
        for (replica = 0; replica < 3; replica = replica + 1) begin : g_bitmap_port
            localparam [1:0] REPLICA = replica;
            wire [255:0] rdata = bitmap_rdata[256*replica +: 256];
            wire ack_reads = ack_take & (ack_replica == REPLICA);
            wire ack_writes = ack_write_valid & (ack_write_replica == REPLICA);
            reg  [5:0]   addr;

            always @* begin
                if (sweeping)
                    addr = sweep_row;
                else if (scan_reread | scan_write)
                    addr = scan_log;
                else if (ack_writes)
                    addr = ack_write_log;
                else if (scan_start)
                    addr = pick_log;
                else
                    addr = ack_log;
            end

            assign bitmap_ce[replica] = sweeping | scan_start | scan_reread | scan_write | ack_reads | ack_writes;
            assign bitmap_we[replica] = sweeping | (scan_write & ~scan_abort) | ack_writes;
            assign bitmap_addr[6*replica +: 6] = addr;
            assign bitmap_wdata[256*replica +: 256] = (rdata & write_keep) | write_set;
        end
    endgenerate

    lce_sram_64x256 u_bitmap0 (
        .clk   (clk),
        .ce    (bitmap_ce[0]),
        .we    (bitmap_we[0]),
        .addr  (bitmap_addr[5:0]),
        .wdata (bitmap_wdata[255:0]),
        .rdata (bitmap0_rdata)
    );

    lce_sram_64x256 u_bitmap1 (
        .clk   (clk),
        .ce    (bitmap_ce[1]),
        .we    (bitmap_we[1]),
        .addr  (bitmap_addr[11:6]),
        .wdata (bitmap_wdata[511:256]),
        .rdata (bitmap1_rdata)
    );

    lce_sram_64x256 u_bitmap2 (
        .clk   (clk),
        .ce    (bitmap_ce[2]),
        .we    (bitmap_we[2]),
        .addr  (bitmap_addr[17:12]),
        .wdata (bitmap_wdata[767:512]),
        .rdata (bitmap2_rdata)
    );

    // acknowledgment path
    assign ack_ready = sweep_done & ~scan_wanted & ~scan_reread & ~scan_write &
                       ~(ack_write_valid & (ack_write_replica == ack_replica));

    always @(posedge clk) begin
        if (rst)
            ack_write_valid <= 1'b0;
        else
            ack_write_valid <= ack_take;
    end

    // The pointer compare must see the pointer of the write cycle, because a scan of
    // the same log may have moved it while the acknowledgment waited for its port.
    // Only the update stage moves a pointer, so its result is forwarded here.
    reg        ack_write_match;
    reg [2:0]  ack_write_mask;
    wire [7:0] ack_log_ptr = (update_valid & (commit_log == ack_log)) ? update_stop : read_ptr;

    always @(posedge clk) begin
        if (ack_take) begin
            ack_write_replica <= ack_replica;
            ack_write_log <= ack_log;
            ack_write_slot <= ack_slot;
            ack_write_match <= ack_slot == ack_log_ptr;
            ack_write_mask <= read_mask;
        end
    end

    wire [2:0] ack_log_acked = ptr_acked_flat[3*ack_write_log +: 3];
    wire       ack_at_ptr = ack_write_valid & ack_write_match;
    wire [2:0] ack_acked_next = ack_log_acked | (3'b001 << ack_write_replica);
    wire       ack_complete = &(ack_acked_next | ~ack_write_mask);

    assign ack_set = ack_at_ptr & ack_complete;

    // context memory
    wire [255:0] context_rdata;
    wire [47:0]  row_base = context_rdata[47:0];
    wire [31:0]  row_size = context_rdata[79:48];
    wire [2:0]   row_mask = context_rdata[82:80];
    wire [31:0]  row_committed = context_rdata[127:96];

    wire context_idle = sweep_done & ~scan_reread & ~scan_write & ~context_rmw_write;
    wire reg_grant = reg_waiting & context_idle & ~scan_wanted & ~ctx_ret_req & ~ctx_pop_req;

    assign ctx_ret_ack = ctx_ret_req & context_idle & ~scan_start;
    assign ctx_pop_ack = ctx_pop_req & context_idle & ~scan_start & ~ctx_ret_req;

    // The low bits of the committed sequence equal the pointer, so only the upper
    // part needs an incrementer, and the run length stays off the memory write path.
    wire [31-WINDOW_BITS:0] committed_high = row_committed[31:WINDOW_BITS];
    wire [31-WINDOW_BITS:0] committed_high_next = committed_high + 1'b1;
    wire [31:0]             committed_next = {scan_wrapped ? committed_high_next : committed_high, scan_stop[WINDOW_BITS-1:0]};
    wire [255:0]            scan_row = {128'd0, committed_next, 13'd0, row_mask, row_size, row_base};

    wire [47:0]  field_base = (reg_field == 2'd0) ? {row_base[47:32], reg_wdata_q} :
                              (reg_field == 2'd1) ? {reg_wdata_q[15:0], row_base[31:0]} : row_base;
    wire [31:0]  field_size = (reg_field == 2'd2) ? reg_wdata_q : row_size;
    wire [2:0]   field_mask = (reg_field == 2'd1) ? reg_wdata_q[18:16] : row_mask;
    wire [255:0] register_row = {128'd0, row_committed, 13'd0, field_mask, field_size, field_base};

    reg [5:0]   context_addr;
    reg [255:0] context_wdata;

    always @* begin
        if (sweeping)
            context_addr = sweep_row;
        else if (scan_reread | scan_write)
            context_addr = scan_log;
        else if (context_rmw_write)
            context_addr = reg_log;
        else if (scan_start)
            context_addr = pick_log;
        else if (ctx_ret_ack)
            context_addr = ctx_ret_log;
        else if (ctx_pop_ack)
            context_addr = ctx_pop_log;
        else
            context_addr = reg_log;
    end

    always @* begin
        if (sweeping)
            context_wdata = 256'd0;
        else if (scan_write)
            context_wdata = scan_row;
        else
            context_wdata = register_row;
    end

    wire context_ce = sweeping | scan_start | scan_reread | scan_write | context_rmw_write |
                      ctx_ret_ack | ctx_pop_ack | reg_grant;
    wire context_we = sweeping | (scan_write & ~scan_abort) | context_rmw_write;

    lce_sram_64x256 u_context (
        .clk   (clk),
        .ce    (context_ce),
        .we    (context_we),
        .addr  (context_addr),
        .wdata (context_wdata),
        .rdata (context_rdata)
    );

    // context read responses, two cycles after the grant
    reg ret_reading;
    reg pop_reading;

    always @(posedge clk) begin
        if (rst) begin
            ret_reading <= 1'b0;
            pop_reading <= 1'b0;
            ctx_ret_valid <= 1'b0;
            ctx_pop_valid <= 1'b0;
        end else begin
            ret_reading <= ctx_ret_ack;
            pop_reading <= ctx_pop_ack;
            ctx_ret_valid <= ret_reading;
            ctx_pop_valid <= pop_reading;
        end
    end

    wire response_clk;

    lce_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (ret_reading | pop_reading),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    reg [47:0] response_base;
    reg [31:0] response_size;
    reg [31:0] response_committed;

    always @(posedge response_clk) begin
        response_base <= row_base;
        response_size <= row_size;
        response_committed <= row_committed;
    end

    assign ctx_ret_base = response_base;
    assign ctx_ret_size = response_size;
    assign ctx_ret_committed = response_committed;
    assign ctx_pop_base = response_base;

    // result of a scan, loaded in its write cycle
    wire commit_clk;

    lce_clock_gate u_commit_gate (
        .clk         (clk),
        .enable      (scan_write),
        .test_enable (scan_en),
        .gated_clk   (commit_clk)
    );

    // run length and the count it is taken from, read while the scan holds the log
    wire [WINDOW_BITS-1:0] scan_distance = scan_stop[WINDOW_BITS-1:0] - scan_start_slot[WINDOW_BITS-1:0];
    wire                   scan_full = scan_distance == {WINDOW_BITS{1'b0}};
    wire [8:0]             scan_count = scan_full ? WINDOW_COUNT : {{(9-WINDOW_BITS){1'b0}}, scan_distance};
    wire [8:0]             scan_outstanding = outstanding_flat[9*scan_log +: 9] +
                                              {8'd0, assign_valid & (assign_log == scan_log)};

    always @(posedge commit_clk) begin
        commit_log <= scan_log;
        commit_value <= committed_next;
        marker_address <= row_base + 48'd8;
        update_stop <= scan_stop;
        update_full <= scan_full;
        update_count <= scan_count;
        update_held <= scan_outstanding;
    end

    // per-log update one cycle after the scan write
    always @(posedge clk) begin
        if (rst)
            update_valid <= 1'b0;
        else
            update_valid <= scan_write & ~scan_abort & scan_advanced;
    end

    // The memories still show the rows as read before the clear. Only the slot at a
    // full-window advance was cleared, so its bits are dropped.
    wire [2:0] update_acked = {|(bitmap2_rdata & slot_onehot), |(bitmap1_rdata & slot_onehot), |(bitmap0_rdata & slot_onehot)} &
                              {3{~update_full}};

    wire [8:0] update_outstanding = update_held - update_count + {8'd0, assign_valid & (assign_log == commit_log)};
    wire [8:0] assign_outstanding = outstanding_flat[9*assign_log +: 9] + 9'd1;

    // markers in replica order, then the completion
    wire [2:0]  marker_select = {marker_pending[2] & ~marker_pending[1] & ~marker_pending[0],
                                 marker_pending[1] & ~marker_pending[0],
                                 marker_pending[0]};
    wire [1:0]  marker_replica = {marker_select[2], marker_select[1]};
    wire        cm_cpl_free = ~cm_cpl_valid | cm_cpl_ready;
    wire        load_commit = cm_cpl_free & commit_cpl_pending & ~|marker_pending;
    wire        load_report = cm_cpl_free & ~commit_cpl_pending & |fail_report_pending;
    wire [63:0] report_onehot = lowest_of_64(fail_report_pending);
    wire [5:0]  report_log = encode_64(report_onehot);
    wire [1:0]  report_replica = fail_replica_flat[2*report_log +: 2];

    assign mk_valid = |marker_pending;
    assign mk_data = {8'd0, commit_value, marker_address, 16'd0, 2'b10, commit_log, 8'd0, 2'd0, marker_replica, OPCODE_MARKER};

    always @(posedge clk) begin
        if (rst) begin
            marker_pending <= 3'd0;
            commit_cpl_pending <= 1'b0;
        end else if (scan_write & ~scan_abort & scan_advanced) begin
            marker_pending <= scan_mask;
            commit_cpl_pending <= 1'b1;
        end else begin
            if (mk_valid & mk_ready)
                marker_pending <= marker_pending & ~marker_select;
            if (load_commit)
                commit_cpl_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst)
            cm_cpl_valid <= 1'b0;
        else if (load_commit | load_report)
            cm_cpl_valid <= 1'b1;
        else if (cm_cpl_ready)
            cm_cpl_valid <= 1'b0;
    end

    wire cpl_clk;

    lce_clock_gate u_cpl_gate (
        .clk         (clk),
        .enable      (load_commit | load_report),
        .test_enable (scan_en),
        .gated_clk   (cpl_clk)
    );

    always @(posedge cpl_clk) begin
        if (load_commit)
            cm_cpl_data <= {commit_value, 20'd0, commit_log, 2'd0, KIND_COMMITTED};
        else
            cm_cpl_data <= {32'd0, 20'd0, report_log, report_replica, KIND_FAILED};
    end

    // per-log flops
    generate
        for (log_index = 0; log_index < 64; log_index = log_index + 1) begin : g_log
            localparam [5:0] LOG = log_index;

            reg       failed_flag;
            reg       report_pending;
            reg [1:0] report_cause;
            reg [2:0] mask;
            reg [7:0] ptr;
            reg [2:0] ptr_acked;
            reg [8:0] outstanding;
            reg       pending;

            wire fail_here = fail_valid & (fail_log == LOG);
            wire log_fail_here = log_fail_valid & (log_fail_log == LOG);
            wire first_fail = (fail_here | log_fail_here) & ~failed_flag;
            wire ack_here = ack_at_ptr & (ack_write_log == LOG);
            wire update_here = update_valid & (commit_log == LOG);
            wire assign_here = assign_valid & (assign_log == LOG);

            always @(posedge clk) begin
                if (rst) begin
                    failed_flag <= 1'b0;
                    report_pending <= 1'b0;
                    mask <= 3'd0;
                    ptr <= 8'd0;
                    ptr_acked <= 3'd0;
                    outstanding <= 9'd0;
                    pending <= 1'b0;
                end else begin
                    if (fail_here | log_fail_here)
                        failed_flag <= 1'b1;

                    if (first_fail)
                        report_pending <= 1'b1;
                    else if (load_report & report_onehot[log_index])
                        report_pending <= 1'b0;

                    if (mask_write & (reg_log == LOG))
                        mask <= reg_wdata_q[18:16];

                    if (update_here) begin
                        ptr <= update_stop;
                        ptr_acked <= update_acked;
                    end else if (ack_here) begin
                        ptr_acked <= ack_acked_next;
                    end

                    if (update_here)
                        outstanding <= update_outstanding;
                    else if (assign_here)
                        outstanding <= assign_outstanding;

                    if (failed_flag | (scan_start & pick_onehot[log_index]))
                        pending <= 1'b0;
                    else if (ack_here & ack_set)
                        pending <= 1'b1;
                end
            end

            always @(posedge clk) begin
                if (first_fail)
                    report_cause <= fail_here ? fail_replica : 2'd0;
            end

            assign failed[log_index] = failed_flag;
            assign fail_report_pending[log_index] = report_pending;
            assign fail_replica_flat[2*log_index +: 2] = report_cause;
            assign mask_flat[3*log_index +: 3] = mask;
            assign ptr_flat[8*log_index +: 8] = ptr;
            assign ptr_acked_flat[3*log_index +: 3] = ptr_acked;
            assign outstanding_flat[9*log_index +: 9] = outstanding;
            assign log_busy[log_index] = |outstanding;
            assign scan_pending[log_index] = pending;
        end
    endgenerate

    // register access
    // A log's configuration is fixed from the pop of each append until its commit
    // or rejection, because the fetch-and-add, the retire, the acknowledgments,
    // the scans and the markers each read it again.
    wire reg_is_enable = reg_addr_q[9:1] == 9'h00C;
    wire reg_is_failed = reg_addr_q[9:1] == 9'h00D;
    wire reg_is_context = reg_addr_q[9:8] == 2'b10;
    wire reg_log_in_use = enable[reg_log] | log_busy[reg_log] | config_fenced;
    wire reg_context_refused = (reg_field == 2'd3) | reg_log_in_use | ((reg_field == 2'd1) & ~reg_wdata_q[16]);
    wire reg_refused = ~sweep_done | ~(reg_is_enable | reg_is_failed | reg_is_context) |
                       (reg_we_q & (reg_is_failed | (reg_is_context & reg_context_refused)));
    wire reg_local = reg_refused | ~reg_is_context;

    wire [31:0] local_rdata = reg_is_enable ? (reg_addr_q[0] ? enable[63:32] : enable[31:0]) :
                                              (reg_addr_q[0] ? failed[63:32] : failed[31:0]);
    reg  [31:0] field_rdata;

    always @* begin
        case (reg_field)
            2'd0:    field_rdata = row_base[31:0];
            2'd1:    field_rdata = {13'd0, row_mask, row_base[47:32]};
            2'd2:    field_rdata = row_size;
            default: field_rdata = row_committed;
        endcase
    end

    always @(posedge clk) begin
        if (creg_valid & creg_sel_commit) begin
            reg_we_q <= creg_we;
            reg_addr_q <= creg_addr;
            reg_wdata_q <= creg_wdata;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            reg_decode <= 1'b0;
            reg_waiting <= 1'b0;
            reg_reading <= 1'b0;
            commit_creg_done <= 1'b0;
        end else begin
            reg_decode <= creg_valid & creg_sel_commit;
            if (reg_decode & ~reg_local)
                reg_waiting <= 1'b1;
            else if (reg_grant)
                reg_waiting <= 1'b0;
            reg_reading <= reg_grant;
            commit_creg_done <= (reg_decode & reg_local) | reg_reading;
        end
    end

    always @(posedge clk) begin
        if (reg_decode & reg_local) begin
            commit_creg_err <= reg_refused;
            commit_creg_rdata <= (reg_refused | reg_we_q) ? 32'd0 : local_rdata;
        end else if (reg_reading) begin
            commit_creg_err <= 1'b0;
            commit_creg_rdata <= reg_we_q ? 32'd0 : field_rdata;
        end
    end

    assign enable_write = reg_decode & ~reg_refused & reg_we_q & reg_is_enable;

    always @(posedge clk) begin
        if (rst) begin
            enable <= 64'd0;
        end else if (enable_write) begin
            if (reg_addr_q[0])
                enable[63:32] <= reg_wdata_q;
            else
                enable[31:0] <= reg_wdata_q;
        end
    end

endmodule
