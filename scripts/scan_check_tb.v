// ----------------------------------------------------------------------------
// scan_check_tb.v  Scan shift through every chain of a netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_check_tb;

`ifdef SCAN_TOP
    localparam integer CHAINS = 32;
`else
    localparam integer CHAINS = 6;
`endif
    localparam integer VERIFY = 256;

    // ------------------------------------------------------------------------
    // Shift clock
    // ------------------------------------------------------------------------
    // Every clock runs at the 200 MHz shift rate. Each chain stays in one
    // domain, so one waveform serves all three.
    reg clk = 1'b0;
    always #2.5 clk = ~clk;

    // scan_in is unknown until the first pattern bit, so that the edge
    // before it shifts in nothing known.
    reg  [CHAINS-1:0] scan_in = {CHAINS{1'bx}};
    wire [CHAINS-1:0] scan_out;

    // ------------------------------------------------------------------------
    // Netlist
    // ------------------------------------------------------------------------
    // Functional inputs are tied low and resets held inactive. test_mode
    // bypasses the reset synchronizers and scan_en opens every clock gate.
`ifdef SCAN_TOP
    meerkat_wrf dut (
        .clk_core     (clk),
        .clk_lite     (clk),
        .clk_fabric   (clk),
        .rst_core_n   (1'b1),
        .rst_lite_n   (1'b1),
        .rst_fabric_n (1'b1),
        .scan_en      (1'b1),
        .test_mode    (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .desc_valid   (1'b0),
        .desc_data    (256'd0),
        .pred_ready   (1'b0),
        .axi_arready  (1'b0),
        .axi_rid      (4'd0),
        .axi_rdata    (128'd0),
        .axi_rresp    (2'd0),
        .axi_rlast    (1'b0),
        .axi_rvalid   (1'b0),
        .lite_awaddr  (12'd0),
        .lite_awvalid (1'b0),
        .lite_wdata   (32'd0),
        .lite_wstrb   (4'd0),
        .lite_wvalid  (1'b0),
        .lite_bready  (1'b0),
        .lite_araddr  (12'd0),
        .lite_arvalid (1'b0),
        .lite_rready  (1'b0)
    );
`else
    wrf_filter dut (
        .clk_core     (clk),
        .rst_core_n   (1'b1),
        .scan_en      (1'b1),
        .test_mode    (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .row_valid    (1'b0),
        .row_header   (1'b0),
        .row_addr     (7'd0),
        .row_data     (240'd0),
        .out_ready    (1'b0)
    );
`endif

    // ------------------------------------------------------------------------
    // Patterns
    // ------------------------------------------------------------------------
    // Each chain gets its own pseudo-random sequence. Every flop starts
    // unknown, so the first known bit at scan_out gives the chain's length.
    // From then on scan_out must repeat scan_in delayed by that length, and
    // inverted when the length is odd, because every ASAP7 scan flop shifts
    // through its QN output.
    reg  [31:0] lfsr    [0:CHAINS-1];
    reg         sent    [0:CHAINS-1][0:65535];
    integer     length  [0:CHAINS-1];
    integer     checked [0:CHAINS-1];
    integer     wrong   [0:CHAINS-1];
    integer     cycle;
    integer     chain;
    integer     limit;
    integer     expected_flops;
    integer     total;
    integer     done;
    integer     failures;
    reg         want;

    initial begin
        if (!$value$plusargs("max_cycles=%d", limit))
            limit = 20000;
        if (!$value$plusargs("flops=%d", expected_flops))
            expected_flops = -1;
        if (limit + VERIFY > 65536)
            limit = 65536 - VERIFY;

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            lfsr[chain]    = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
            length[chain]  = -1;
            checked[chain] = 0;
            wrong[chain]   = 0;
        end

        done  = 0;
        cycle = 0;
        while (cycle < limit + VERIFY && done < CHAINS) begin
            // Drive the next bit well ahead of the rising edge
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
                scan_in[chain] = lfsr[chain][0];
                sent[chain][cycle] = lfsr[chain][0];
            end
            @(posedge clk);
            #1;

            // After edge number cycle, the last flop of a chain of length L
            // holds the bit sent before edge cycle - L + 1.
            done = 0;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (length[chain] < 0 && scan_out[chain] !== 1'bx && scan_out[chain] !== 1'bz)
                    length[chain] = cycle + 1;
                if (length[chain] > 0 && checked[chain] < VERIFY) begin
                    want = sent[chain][cycle - length[chain] + 1] ^ length[chain][0];
                    if (scan_out[chain] !== want)
                        wrong[chain] = wrong[chain] + 1;
                    checked[chain] = checked[chain] + 1;
                end
                if (checked[chain] >= VERIFY || (length[chain] < 0 && cycle >= limit))
                    done = done + 1;
            end
            cycle = cycle + 1;
            if (cycle % 500 == 0) begin
                $display("      scan_sim  %0d cycles, %0d of %0d chains done", cycle, done, CHAINS);
                $fflush;
            end
        end

        // --------------------------------------------------------------------
        // Report
        // --------------------------------------------------------------------
        failures = 0;
        total    = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (length[chain] < 0) begin
                $display("FAIL  scan_sim  chain %2d  no known bit at scan_out in %0d cycles", chain, cycle);
                failures = failures + 1;
            end else if (wrong[chain] != 0 || checked[chain] < VERIFY) begin
                $display("FAIL  scan_sim  chain %2d  %5d flops, %0d of %0d bits wrong", chain, length[chain],
                         wrong[chain], checked[chain]);
                failures = failures + 1;
                total = total + length[chain];
            end else begin
                $display("      scan_sim  chain %2d  %5d flops, %0d bits shifted through, %0s", chain,
                         length[chain], VERIFY, length[chain][0] ? "inverted" : "not inverted");
                total = total + length[chain];
            end
        end
        if (expected_flops >= 0 && total != expected_flops) begin
            $display("FAIL  scan_sim  %0d flops on the chains, the netlist has %0d scan flops", total, expected_flops);
            failures = failures + 1;
        end
        if (failures == 0)
            $display("PASS  scan_sim  %0d chains, %0d scan flops, %0d shift cycles", CHAINS, total, cycle);
        $finish;
    end

endmodule
