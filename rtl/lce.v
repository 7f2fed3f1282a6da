module lce #(
    parameter COMMIT_WINDOW = 128
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         mgmt_clk,
    input  wire         mgmt_rst_n,

    input  wire         scan_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,

    input  wire         dma_desc_valid,
    input  wire [127:0] dma_desc_data,
    output wire         dma_desc_ready,

    input  wire         dma_pay_tvalid,
    input  wire [511:0] dma_pay_tdata,
    input  wire [63:0]  dma_pay_tkeep,
    input  wire         dma_pay_tlast,
    output wire         dma_pay_tready,

    output wire         xport_wr_valid,
    output wire [127:0] xport_wr_data,
    input  wire         xport_wr_ready,

    output wire         xport_pay_tvalid,
    output wire [511:0] xport_pay_tdata,
    output wire [63:0]  xport_pay_tkeep,
    output wire         xport_pay_tlast,
    input  wire         xport_pay_tready,

    input  wire         xport_cpl_valid,
    input  wire [63:0]  xport_cpl_data,
    output wire         xport_cpl_ready,

    output wire         host_cpl_valid,
    output wire [63:0]  host_cpl_data,
    input  wire         host_cpl_ready,

    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [9:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire         reg_err,
    output wire [31:0]  reg_rdata
);

    // chains are stitched in the layout
    assign scan_out = 16'd0;

    // resets
    wire rst;
    wire mgmt_rst;

    lce_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_pin (rst_n),
        .scan_mode (scan_mode),
        .rst       (rst)
    );

    lce_reset_sync u_mgmt_reset (
        .clk       (mgmt_clk),
        .rst_n_pin (mgmt_rst_n),
        .scan_mode (scan_mode),
        .rst       (mgmt_rst)
    );

    // registers and bridge
    wire        m_req;
    wire        m_we;
    wire [9:0]  m_addr;
    wire [31:0] m_wdata;
    wire        m_done;
    wire        m_err;
    wire [31:0] m_rdata;

    wire        creg_valid;
    wire        creg_we;
    wire [9:0]  creg_addr;
    wire [31:0] creg_wdata;
    wire        creg_sel_wr_arb;
    wire        creg_sel_commit;
    wire        wr_arb_creg_done;
    wire        wr_arb_creg_err;
    wire [31:0] wr_arb_creg_rdata;
    wire        commit_creg_done;
    wire        commit_creg_err;
    wire [31:0] commit_creg_rdata;

    wire        start;
    wire        sweep_done;
    wire        framing_error;
    wire        descriptor_error;
    // the A1 overrun flag taps this pulse, which has no load in A0
    (* keep *)
    wire        reject_end_of_log;
    wire        accept_en = start & sweep_done;

    lce_regs u_regs (
        .mgmt_clk  (mgmt_clk),
        .mgmt_rst  (mgmt_rst),
        .reg_req   (reg_req),
        .reg_we    (reg_we),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_err   (reg_err),
        .reg_rdata (reg_rdata),
        .m_req     (m_req),
        .m_we      (m_we),
        .m_addr    (m_addr),
        .m_wdata   (m_wdata),
        .m_done    (m_done),
        .m_err     (m_err),
        .m_rdata   (m_rdata)
    );

    lce_reg_bridge u_bridge (
        .clk               (clk),
        .rst               (rst),
        .mgmt_clk          (mgmt_clk),
        .mgmt_rst          (mgmt_rst),
        .m_req             (m_req),
        .m_we              (m_we),
        .m_addr            (m_addr),
        .m_wdata           (m_wdata),
        .m_done            (m_done),
        .m_err             (m_err),
        .m_rdata           (m_rdata),
        .creg_valid        (creg_valid),
        .creg_we           (creg_we),
        .creg_addr         (creg_addr),
        .creg_wdata        (creg_wdata),
        .creg_sel_wr_arb   (creg_sel_wr_arb),
        .creg_sel_commit   (creg_sel_commit),
        .wr_arb_creg_done  (wr_arb_creg_done),
        .wr_arb_creg_err   (wr_arb_creg_err),
        .wr_arb_creg_rdata (wr_arb_creg_rdata),
        .commit_creg_done  (commit_creg_done),
        .commit_creg_err   (commit_creg_err),
        .commit_creg_rdata (commit_creg_rdata),
        .sweep_done        (sweep_done),
        .framing_error     (framing_error),
        .descriptor_error  (descriptor_error),
        .start             (start)
    );

    // descriptors
    wire         res_valid;
    wire [127:0] res_data;
    wire         res_ready;
    wire         ing_valid;
    wire [127:0] ing_data;
    wire         ing_ready;

    lce_desc_fifo u_desc_fifo (
        .clk            (clk),
        .rst            (rst),
        .dma_desc_valid (dma_desc_valid),
        .dma_desc_data  (dma_desc_data),
        .dma_desc_ready (dma_desc_ready),
        .accept_en      (accept_en),
        .res_valid      (res_valid),
        .res_data       (res_data),
        .res_ready      (res_ready),
        .ing_valid      (ing_valid),
        .ing_data       (ing_data),
        .ing_ready      (ing_ready)
    );

    // ingress and staging
    wire         stg_wr_valid;
    wire [8:0]   stg_wr_pos;
    wire [511:0] stg_wr_data;
    wire         stg_wr_ready;
    wire [9:0]   stg_free_ptr;
    wire         stg_rd_valid;
    wire [8:0]   stg_rd_pos;
    wire         stg_rd_ready;
    wire         stg_rd_data_valid;
    wire [511:0] stg_rd_data;

    wire [8:0]   tbl_retire_cnt;
    wire         rec_valid;
    wire [15:0]  rec_tag;
    wire [5:0]   rec_log;
    wire [9:0]   rec_len_words;
    wire [31:0]  rec_crc;
    wire         rec_ready;
    wire [8:0]   ing_rec_cnt;

    lce_ingress u_ingress (
        .clk            (clk),
        .rst            (rst),
        .start          (start),
        .ready_sweep    (sweep_done),
        .dma_pay_tvalid (dma_pay_tvalid),
        .dma_pay_tdata  (dma_pay_tdata),
        .dma_pay_tkeep  (dma_pay_tkeep),
        .dma_pay_tlast  (dma_pay_tlast),
        .dma_pay_tready (dma_pay_tready),
        .ing_valid      (ing_valid),
        .ing_data       (ing_data),
        .ing_ready      (ing_ready),
        .stg_wr_valid   (stg_wr_valid),
        .stg_wr_pos     (stg_wr_pos),
        .stg_wr_data    (stg_wr_data),
        .stg_wr_ready   (stg_wr_ready),
        .stg_free_ptr   (stg_free_ptr),
        .tbl_retire_cnt (tbl_retire_cnt),
        .rec_valid      (rec_valid),
        .rec_tag        (rec_tag),
        .rec_log        (rec_log),
        .rec_len_words  (rec_len_words),
        .rec_crc        (rec_crc),
        .rec_ready      (rec_ready),
        .ing_rec_cnt    (ing_rec_cnt),
        .framing_error  (framing_error)
    );

    lce_staging u_staging (
        .clk               (clk),
        .rst               (rst),
        .stg_wr_valid      (stg_wr_valid),
        .stg_wr_pos        (stg_wr_pos),
        .stg_wr_data       (stg_wr_data),
        .stg_wr_ready      (stg_wr_ready),
        .stg_rd_valid      (stg_rd_valid),
        .stg_rd_pos        (stg_rd_pos),
        .stg_rd_ready      (stg_rd_ready),
        .stg_rd_data_valid (stg_rd_data_valid),
        .stg_rd_data       (stg_rd_data)
    );

    // reservation
    wire [63:0]  log_enable;
    wire [63:0]  log_failed;
    wire [191:0] log_mask;
    wire         enable_write;
    wire         config_fenced;

    wire         ctx_pop_req;
    wire [5:0]   ctx_pop_log;
    wire         ctx_pop_ack;
    wire         ctx_pop_valid;
    wire [47:0]  ctx_pop_base;
    wire         ctx_ret_req;
    wire [5:0]   ctx_ret_log;
    wire         ctx_ret_ack;
    wire         ctx_ret_valid;
    wire [47:0]  ctx_ret_base;
    wire [31:0]  ctx_ret_size;
    wire [31:0]  ctx_ret_committed;
    wire [5:0]   ret_log;
    wire [8:0]   ret_outstanding;

    wire         faa_valid;
    wire [127:0] faa_data;
    wire         faa_ready;
    wire         faa_res_valid;
    wire [7:0]   faa_res_index;
    wire [31:0]  faa_res_offset;
    wire         faa_res_error;

    wire         log_fail_valid;
    wire [5:0]   log_fail_log;
    wire         assign_valid;
    wire [5:0]   assign_log;

    wire         ret_cpl_valid;
    wire [63:0]  ret_cpl_data;
    wire         ret_cpl_ready;

    wire         rec_out_valid;
    wire         rec_out_ready;
    wire         rec_out_skip;
    wire [5:0]   rec_out_log;
    wire [31:0]  rec_out_seq;
    wire [7:0]   rec_out_slot;
    wire [47:0]  rec_out_addr;
    wire [9:0]   rec_out_len_words;
    wire [31:0]  rec_out_crc;
    wire [2:0]   rec_out_mask;

    lce_reserve #(
        .COMMIT_WINDOW (COMMIT_WINDOW)
    ) u_reserve (
        .clk               (clk),
        .rst               (rst),
        .res_valid         (res_valid),
        .res_data          (res_data),
        .res_ready         (res_ready),
        .log_enable        (log_enable),
        .log_failed        (log_failed),
        .log_mask          (log_mask),
        .enable_write      (enable_write),
        .config_fenced     (config_fenced),
        .ctx_pop_req       (ctx_pop_req),
        .ctx_pop_log       (ctx_pop_log),
        .ctx_pop_ack       (ctx_pop_ack),
        .ctx_pop_valid     (ctx_pop_valid),
        .ctx_pop_base      (ctx_pop_base),
        .faa_valid         (faa_valid),
        .faa_data          (faa_data),
        .faa_ready         (faa_ready),
        .faa_res_valid     (faa_res_valid),
        .faa_res_index     (faa_res_index),
        .faa_res_offset    (faa_res_offset),
        .faa_res_error     (faa_res_error),
        .rec_valid         (rec_valid),
        .rec_tag           (rec_tag),
        .rec_log           (rec_log),
        .rec_len_words     (rec_len_words),
        .rec_crc           (rec_crc),
        .rec_ready         (rec_ready),
        .ing_rec_cnt       (ing_rec_cnt),
        .ctx_ret_req       (ctx_ret_req),
        .ctx_ret_log       (ctx_ret_log),
        .ctx_ret_ack       (ctx_ret_ack),
        .ctx_ret_valid     (ctx_ret_valid),
        .ctx_ret_base      (ctx_ret_base),
        .ctx_ret_size      (ctx_ret_size),
        .ctx_ret_committed (ctx_ret_committed),
        .ret_log           (ret_log),
        .ret_outstanding   (ret_outstanding),
        .log_fail_valid    (log_fail_valid),
        .log_fail_log      (log_fail_log),
        .assign_valid      (assign_valid),
        .assign_log        (assign_log),
        .ret_cpl_valid     (ret_cpl_valid),
        .ret_cpl_data      (ret_cpl_data),
        .ret_cpl_ready     (ret_cpl_ready),
        .rec_out_valid     (rec_out_valid),
        .rec_out_ready     (rec_out_ready),
        .rec_out_skip      (rec_out_skip),
        .rec_out_log       (rec_out_log),
        .rec_out_seq       (rec_out_seq),
        .rec_out_slot      (rec_out_slot),
        .rec_out_addr      (rec_out_addr),
        .rec_out_len_words (rec_out_len_words),
        .rec_out_crc       (rec_out_crc),
        .rec_out_mask      (rec_out_mask),
        .tbl_retire_cnt    (tbl_retire_cnt),
        .reject_end_of_log (reject_end_of_log),
        .descriptor_error  (descriptor_error)
    );

    // record writes
    wire         wr_valid;
    wire [127:0] wr_data;
    wire         wr_ready;

    lce_replica_writer u_replica_writer (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .rec_out_valid     (rec_out_valid),
        .rec_out_ready     (rec_out_ready),
        .rec_out_skip      (rec_out_skip),
        .rec_out_log       (rec_out_log),
        .rec_out_seq       (rec_out_seq),
        .rec_out_slot      (rec_out_slot),
        .rec_out_addr      (rec_out_addr),
        .rec_out_len_words (rec_out_len_words),
        .rec_out_crc       (rec_out_crc),
        .rec_out_mask      (rec_out_mask),
        .log_failed        (log_failed),
        .wr_valid          (wr_valid),
        .wr_data           (wr_data),
        .wr_ready          (wr_ready),
        .stg_rd_valid      (stg_rd_valid),
        .stg_rd_pos        (stg_rd_pos),
        .stg_rd_ready      (stg_rd_ready),
        .stg_rd_data_valid (stg_rd_data_valid),
        .stg_rd_data       (stg_rd_data),
        .stg_free_ptr      (stg_free_ptr),
        .xport_pay_tvalid  (xport_pay_tvalid),
        .xport_pay_tdata   (xport_pay_tdata),
        .xport_pay_tkeep   (xport_pay_tkeep),
        .xport_pay_tlast   (xport_pay_tlast),
        .xport_pay_tready  (xport_pay_tready)
    );

    // commit
    wire         ack_valid;
    wire         ack_ready;
    wire [1:0]   ack_replica;
    wire [5:0]   ack_log;
    wire [7:0]   ack_slot;
    wire         fail_valid;
    wire [5:0]   fail_log;
    wire [1:0]   fail_replica;

    wire         mk_valid;
    wire [127:0] mk_data;
    wire         mk_ready;
    wire         cm_cpl_valid;
    wire [63:0]  cm_cpl_data;
    wire         cm_cpl_ready;

    lce_commit #(
        .COMMIT_WINDOW (COMMIT_WINDOW)
    ) u_commit (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .sweep_done        (sweep_done),
        .log_enable        (log_enable),
        .log_failed        (log_failed),
        .log_mask          (log_mask),
        .enable_write      (enable_write),
        .config_fenced     (config_fenced),
        .ret_log           (ret_log),
        .ret_outstanding   (ret_outstanding),
        .ctx_pop_req       (ctx_pop_req),
        .ctx_pop_log       (ctx_pop_log),
        .ctx_pop_ack       (ctx_pop_ack),
        .ctx_pop_valid     (ctx_pop_valid),
        .ctx_pop_base      (ctx_pop_base),
        .ctx_ret_req       (ctx_ret_req),
        .ctx_ret_log       (ctx_ret_log),
        .ctx_ret_ack       (ctx_ret_ack),
        .ctx_ret_valid     (ctx_ret_valid),
        .ctx_ret_base      (ctx_ret_base),
        .ctx_ret_size      (ctx_ret_size),
        .ctx_ret_committed (ctx_ret_committed),
        .ack_valid         (ack_valid),
        .ack_ready         (ack_ready),
        .ack_replica       (ack_replica),
        .ack_log           (ack_log),
        .ack_slot          (ack_slot),
        .assign_valid      (assign_valid),
        .assign_log        (assign_log),
        .fail_valid        (fail_valid),
        .fail_log          (fail_log),
        .fail_replica      (fail_replica),
        .log_fail_valid    (log_fail_valid),
        .log_fail_log      (log_fail_log),
        .mk_valid          (mk_valid),
        .mk_data           (mk_data),
        .mk_ready          (mk_ready),
        .cm_cpl_valid      (cm_cpl_valid),
        .cm_cpl_data       (cm_cpl_data),
        .cm_cpl_ready      (cm_cpl_ready),
        .creg_valid        (creg_valid),
        .creg_we           (creg_we),
        .creg_addr         (creg_addr),
        .creg_wdata        (creg_wdata),
        .creg_sel_commit   (creg_sel_commit),
        .commit_creg_done  (commit_creg_done),
        .commit_creg_err   (commit_creg_err),
        .commit_creg_rdata (commit_creg_rdata)
    );

    // work requests
    wire [2:0] cred_loaded;
    wire       cred_return_valid;
    wire [1:0] cred_return_replica;

    lce_wr_arb u_wr_arb (
        .clk                 (clk),
        .rst                 (rst),
        .faa_valid           (faa_valid),
        .faa_data            (faa_data),
        .faa_ready           (faa_ready),
        .wr_valid            (wr_valid),
        .wr_data             (wr_data),
        .wr_ready            (wr_ready),
        .mk_valid            (mk_valid),
        .mk_data             (mk_data),
        .mk_ready            (mk_ready),
        .cred_return_valid   (cred_return_valid),
        .cred_return_replica (cred_return_replica),
        .cred_loaded         (cred_loaded),
        .creg_valid          (creg_valid),
        .creg_we             (creg_we),
        .creg_addr           (creg_addr),
        .creg_wdata          (creg_wdata),
        .creg_sel_wr_arb     (creg_sel_wr_arb),
        .wr_arb_creg_done    (wr_arb_creg_done),
        .wr_arb_creg_err     (wr_arb_creg_err),
        .wr_arb_creg_rdata   (wr_arb_creg_rdata),
        .xport_wr_valid      (xport_wr_valid),
        .xport_wr_data       (xport_wr_data),
        .xport_wr_ready      (xport_wr_ready)
    );

    // transport completions
    lce_cpl_decode u_cpl_decode (
        .clk                 (clk),
        .rst                 (rst),
        .ready_sweep         (sweep_done),
        .cred_loaded         (cred_loaded),
        .xport_cpl_valid     (xport_cpl_valid),
        .xport_cpl_data      (xport_cpl_data),
        .xport_cpl_ready     (xport_cpl_ready),
        .cred_return_valid   (cred_return_valid),
        .cred_return_replica (cred_return_replica),
        .faa_res_valid       (faa_res_valid),
        .faa_res_index       (faa_res_index),
        .faa_res_offset      (faa_res_offset),
        .faa_res_error       (faa_res_error),
        .ack_valid           (ack_valid),
        .ack_ready           (ack_ready),
        .ack_replica         (ack_replica),
        .ack_log             (ack_log),
        .ack_slot            (ack_slot),
        .fail_valid          (fail_valid),
        .fail_log            (fail_log),
        .fail_replica        (fail_replica)
    );

    // host completions
    lce_host_cpl u_host_cpl (
        .clk            (clk),
        .rst            (rst),
        .ret_cpl_valid  (ret_cpl_valid),
        .ret_cpl_data   (ret_cpl_data),
        .ret_cpl_ready  (ret_cpl_ready),
        .cm_cpl_valid   (cm_cpl_valid),
        .cm_cpl_data    (cm_cpl_data),
        .cm_cpl_ready   (cm_cpl_ready),
        .host_cpl_valid (host_cpl_valid),
        .host_cpl_data  (host_cpl_data),
        .host_cpl_ready (host_cpl_ready)
    );

endmodule
