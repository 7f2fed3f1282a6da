`timescale 1ns/1ps

module reset_tb;

    localparam real CORE_PERIOD = 1.176;
    localparam real MGMT_PERIOD = 10.0;
    localparam real CHECKED_NS = 2000.0;
    localparam integer READ_TIMEOUT = 40;

    reg clk = 1'b0;
    reg mgmt_clk = 1'b0;
    reg rst_n = 1'b0;
    reg mgmt_rst_n = 1'b0;
    reg reg_req = 1'b0;
    reg [9:0] reg_addr = 10'd0;

    wire dma_desc_ready;
    wire dma_pay_tready;
    wire xport_wr_valid;
    wire [127:0] xport_wr_data;
    wire xport_pay_tvalid;
    wire [511:0] xport_pay_tdata;
    wire [63:0] xport_pay_tkeep;
    wire xport_pay_tlast;
    wire xport_cpl_ready;
    wire host_cpl_valid;
    wire [63:0] host_cpl_data;
    wire reg_ack;
    wire reg_err;
    wire [31:0] reg_rdata;
    wire [15:0] scan_out;

    // functional mode, no traffic, every sink ready
    lce dut (
        .clk (clk),
        .rst_n (rst_n),
        .mgmt_clk (mgmt_clk),
        .mgmt_rst_n (mgmt_rst_n),
        .scan_mode (1'b0),
        .scan_en (1'b0),
        .scan_in (16'd0),
        .scan_out (scan_out),
        .dma_desc_valid (1'b0),
        .dma_desc_data (128'd0),
        .dma_desc_ready (dma_desc_ready),
        .dma_pay_tvalid (1'b0),
        .dma_pay_tdata (512'd0),
        .dma_pay_tkeep (64'd0),
        .dma_pay_tlast (1'b0),
        .dma_pay_tready (dma_pay_tready),
        .xport_wr_valid (xport_wr_valid),
        .xport_wr_data (xport_wr_data),
        .xport_wr_ready (1'b1),
        .xport_pay_tvalid (xport_pay_tvalid),
        .xport_pay_tdata (xport_pay_tdata),
        .xport_pay_tkeep (xport_pay_tkeep),
        .xport_pay_tlast (xport_pay_tlast),
        .xport_pay_tready (1'b1),
        .xport_cpl_valid (1'b0),
        .xport_cpl_data (64'd0),
        .xport_cpl_ready (xport_cpl_ready),
        .host_cpl_valid (host_cpl_valid),
        .host_cpl_data (host_cpl_data),
        .host_cpl_ready (1'b1),
        .reg_req (reg_req),
        .reg_we (1'b0),
        .reg_addr (reg_addr),
        .reg_wdata (32'd0),
        .reg_ack (reg_ack),
        .reg_err (reg_err),
        .reg_rdata (reg_rdata)
    );

    always #(CORE_PERIOD / 2) clk = ~clk;
    always #(MGMT_PERIOD / 2) mgmt_clk = ~mgmt_clk;

    // Control outputs must never be X or Z once the resets end. The data buses (xport_wr_data, xport_pay_tdata,
    // host_cpl_data, reg_rdata) and the stream side-band (xport_pay_tkeep, xport_pay_tlast) come from flops
    // without reset, so they are checked only while their valid or reg_ack is high. scan_out is left out
    // because outside test mode it shows the last flop of each chain, which may be a data flop.
    wire [7:0] control = {dma_desc_ready, dma_pay_tready, xport_wr_valid, xport_pay_tvalid,
                          xport_cpl_ready, host_cpl_valid, reg_ack, reg_err};
    reg [8 * 16 - 1:0] control_name [0:7];
    initial begin
        control_name[7] = "dma_desc_ready";
        control_name[6] = "dma_pay_tready";
        control_name[5] = "xport_wr_valid";
        control_name[4] = "xport_pay_tvalid";
        control_name[3] = "xport_cpl_ready";
        control_name[2] = "host_cpl_valid";
        control_name[1] = "reg_ack";
        control_name[0] = "reg_err";
    end

    real reset_ns;
    real released_at;
    reg checking = 1'b0;
    integer samples = 0;
    integer unknown [0:7];
    integer data_unknown = 0;
    integer bit_index;

    // sampled half a core period after each rising edge
    always @(negedge clk) begin
        if (checking) begin
            samples = samples + 1;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
                if (control[bit_index] !== 1'b0 && control[bit_index] !== 1'b1) begin
                    if (unknown[bit_index] == 0)
                        $display("%0t ps: %0s is %b", $time, control_name[bit_index], control[bit_index]);
                    unknown[bit_index] = unknown[bit_index] + 1;
                end
            end
            if ((xport_wr_valid === 1'b1 && ^xport_wr_data === 1'bx)
                || (xport_pay_tvalid === 1'b1 && ^{xport_pay_tdata, xport_pay_tkeep, xport_pay_tlast} === 1'bx)
                || (host_cpl_valid === 1'b1 && ^host_cpl_data === 1'bx)
                || (reg_ack === 1'b1 && ^reg_rdata === 1'bx)) begin
                if (data_unknown == 0) $display("%0t ps: unknown data under a valid", $time);
                data_unknown = data_unknown + 1;
            end
        end
    end

    // a register read after the resets, answered from the management side and from the core
    integer reads_answered = 0;
    task read_register(input [9:0] address, input [31:0] expected, input check_value);
        integer waited;
        begin
            @(posedge mgmt_clk);
            #1;
            reg_addr = address;
            reg_req = 1'b1;
            waited = 0;
            while (reg_ack !== 1'b1 && waited < READ_TIMEOUT) begin
                @(posedge mgmt_clk);
                #1;
                waited = waited + 1;
            end
            if (reg_ack === 1'b1) begin
                reads_answered = reads_answered + 1;
                $display("read 0x%03h: %h, reg_err %b, after %0d cycles", address, reg_rdata, reg_err, waited);
                if (check_value && reg_rdata !== expected) begin
                    $display("read 0x%03h: expected %h", address, expected);
                    data_unknown = data_unknown + 1;
                end
            end else begin
                $display("read 0x%03h: no reg_ack within %0d cycles", address, READ_TIMEOUT);
            end
            reg_req = 1'b0;
        end
    endtask

    integer failures;
    initial begin
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) unknown[bit_index] = 0;
        if (!$value$plusargs("reset_ns=%f", reset_ns)) reset_ns = 100.0;
        $display("both resets held for %0.1f ns from time 0, clocks %0.3f ns and %0.1f ns",
                 reset_ns, CORE_PERIOD, MGMT_PERIOD);

        #(reset_ns);
        rst_n = 1'b1;
        mgmt_rst_n = 1'b1;
        released_at = $realtime;
        checking = 1'b1;

        // ID, then STATUS once the sweep has ended
        #(200.0);
        read_register(10'h000, 32'h4C434530, 1'b1);
        read_register(10'h011, 32'h0000_0001, 1'b1);

        #(released_at + CHECKED_NS - $realtime);
        checking = 1'b0;

        failures = data_unknown + (reads_answered != 2);
        $display("%-17s %8s  %s", "output", "unknown", "result");
        for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1) begin
            $display("%-17s %8d  %0s", control_name[bit_index], unknown[bit_index], unknown[bit_index] ? "FAIL" : "pass");
            failures = failures + (unknown[bit_index] != 0);
        end
        $display("samples %0d over %0.0f ns after release, register reads answered %0d of 2, unknown data under a valid %0d",
                 samples, CHECKED_NS, reads_answered, data_unknown);
        if (failures == 0 && samples > 0)
            $display("reset-sim PASS");
        else
            $display("reset-sim FAIL");
        $finish;
    end

endmodule
