`timescale 1ns/1ps

module scan_tb;

    localparam integer CHAINS = 16;
    localparam integer MAX_CYCLES = 4096;
    localparam real PERIOD = 10.0;

    reg clk = 1'b0;
    reg mgmt_clk = 1'b0;
    reg [15:0] scan_in = 16'd0;
    wire [15:0] scan_out;

    // shift mode with the other inputs low
    // the resets reach only D pins, so they can stay released
    lce dut (
        .clk (clk),
        .mgmt_clk (mgmt_clk),
        .rst_n (1'b1),
        .mgmt_rst_n (1'b1),
        .scan_mode (1'b1),
        .scan_en (1'b1),
        .scan_in (scan_in),
        .scan_out (scan_out),
        .dma_desc_valid (1'b0),
        .dma_desc_data (128'd0),
        .dma_pay_tvalid (1'b0),
        .dma_pay_tdata (512'd0),
        .dma_pay_tkeep (64'd0),
        .dma_pay_tlast (1'b0),
        .xport_wr_ready (1'b0),
        .xport_pay_tready (1'b0),
        .xport_cpl_valid (1'b0),
        .xport_cpl_data (64'd0),
        .host_cpl_ready (1'b0),
        .reg_req (1'b0),
        .reg_we (1'b0),
        .reg_addr (10'd0),
        .reg_wdata (32'd0)
    );

    // length, inverting and clock code of each chain
    reg [15:0] table_words [0:3 * CHAINS - 1];
    integer length [0:CHAINS - 1];
    reg inverting [0:CHAINS - 1];
    integer longest;

    reg [MAX_CYCLES - 1:0] shifted [0:CHAINS - 1];
    reg [31:0] lfsr [0:CHAINS - 1];
    integer checked [0:CHAINS - 1];
    integer wrong [0:CHAINS - 1];
    integer unknown [0:CHAINS - 1];
    integer first_bad [0:CHAINS - 1];

    integer chain;
    integer cycle;
    integer cycles;
    integer failures;
    reg expected;
    reg [8 * 64 - 1:0] table_file;

    initial begin
        if (!$value$plusargs("chains=%s", table_file)) begin
            $display("scan-sim FAIL: no chain table (+chains=)");
            $finish;
        end
        for (chain = 0; chain < 3 * CHAINS; chain = chain + 1) table_words[chain] = 16'hxxxx;
        $readmemh(table_file, table_words);

        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = table_words[3 * chain];
            inverting[chain] = table_words[3 * chain + 1][0];
            if (^table_words[3 * chain] === 1'bx || length[chain] < 1) begin
                $display("scan-sim FAIL: chain %0d has no length in the table", chain);
                $finish;
            end
            if (length[chain] > longest) longest = length[chain];
            lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
            checked[chain] = 0;
            wrong[chain] = 0;
            unknown[chain] = 0;
            first_bad[chain] = -1;
        end

        // a pattern longer than the longest chain has to come out whole
        cycles = 2 * longest + 64;
        if (cycles > MAX_CYCLES) begin
            $display("scan-sim FAIL: chains too long for the testbench (%0d cycles)", cycles);
            $finish;
        end

        // scan_in changes at the falling edge, and scan_out is read just before the next rising edge
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
                scan_in[chain] = lfsr[chain][0];
                shifted[chain][cycle] = lfsr[chain][0];
            end
            #(PERIOD / 2);
            clk = 1'b1;
            mgmt_clk = 1'b1;
            #(PERIOD / 2 - 0.5);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain] - 1) begin
                    expected = shifted[chain][cycle - length[chain] + 1] ^ inverting[chain];
                    checked[chain] = checked[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        if (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1)
                            wrong[chain] = wrong[chain] + 1;
                        else
                            unknown[chain] = unknown[chain] + 1;
                        if (first_bad[chain] < 0) first_bad[chain] = cycle;
                    end
                end
            end
            #0.5;
            clk = 1'b0;
            mgmt_clk = 1'b0;
        end

        $display("%5s  %-9s %6s %8s %6s %7s  %s", "chain", "clock", "length", "checked", "wrong", "unknown", "result");
        failures = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (wrong[chain] + unknown[chain] > 0 || checked[chain] <= length[chain]) failures = failures + 1;
            $display("%5d  %-9s %6d %8d %6d %7d  %0s", chain,
                table_words[3 * chain + 2] == 0 ? "clk" : table_words[3 * chain + 2] == 1 ? "mgmt_clk" : "?",
                length[chain], checked[chain], wrong[chain], unknown[chain],
                wrong[chain] + unknown[chain] > 0 ? "FAIL" : checked[chain] <= length[chain] ? "FAIL (too few bits)" : "pass");
            if (first_bad[chain] >= 0)
                $display("       first bad bit after shift %0d", first_bad[chain]);
        end
        if (failures == 0)
            $display("scan-sim PASS: %0d chains, %0d shifts each", CHAINS, cycles);
        else
            $display("scan-sim FAIL: %0d of %0d chains", failures, CHAINS);
        $finish;
    end

endmodule
