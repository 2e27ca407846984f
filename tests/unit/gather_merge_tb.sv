// ----------------------------------------------------------------------------
// gather_merge_tb.sv  Unit testbench of the output merge
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module gather_merge_tb;

    // ------------------------------------------------------------------------
    // Clock, reset and bookkeeping
    // ------------------------------------------------------------------------

    reg           clk = 1'b0;
    reg           rst_n = 1'b0;
    integer       cycle = 0;
    integer       errors = 0;
    integer       seed = 1;

    always #5 clk = ~clk;

    always @(posedge clk)
        cycle <= cycle + 1;

    task automatic fail(input [8*64-1:0] what, input integer n);
        begin
            errors = errors + 1;
            if (errors < 20)
                $display("ERROR cycle %0d block %0d: %0s", cycle, n, what);
        end
    endtask

    function automatic integer rnd(input integer range);
        begin
            rnd = $unsigned($random(seed)) % range;
        end
    endfunction

    // Row content of block n, row r
    function automatic [127:0] row_of(input integer n, input integer r);
        begin
            row_of = {n[15:0], r[15:0], 96'(n * 977 + r * 31)};
            row_of = row_of ^ {4{n[7:0] * 8'd29, r[7:0], n[15:0]}};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Partition models
    // ------------------------------------------------------------------------

    reg  [3:0]    out_valid = 4'd0;
    wire [3:0]    out_ready;
    reg  [511:0]  out_data;
    reg  [3:0]    out_last;
    reg  [31:0]   out_tag;
    reg  [3:0]    out_error;
    integer       src_block [0:3];
    integer       src_row   [0:3];
    reg           steady = 1'b0;
    reg  [3:0]    out_ready_seen = 4'd0;
    integer       sp;

    // A partition offers rows of its blocks 4m + p in order and holds each
    // row until it is taken.
    always @(negedge clk) begin
        for (sp = 0; sp < 4; sp = sp + 1) begin
            if (!rst_n) begin
                out_valid[sp] <= 1'b0;
            end else if (!out_valid[sp] || out_ready_seen[sp]) begin
                out_valid[sp]            <= steady | (rnd(3) != 0);
                out_data[128*sp +: 128]  <= row_of(src_block[sp], src_row[sp]);
                out_last[sp]             <= (src_row[sp] == 7);
                out_tag[8*sp +: 8]       <= src_block[sp][7:0];
                out_error[sp]            <= (src_block[sp] % 7 == 3);
            end
        end
    end

    // Handshakes, sampled on the edge
    always @(posedge clk) begin
        for (sp = 0; sp < 4; sp = sp + 1) begin
            out_ready_seen[sp] <= out_valid[sp] & out_ready[sp];
            if (!rst_n) begin
                src_block[sp] <= sp;
                src_row[sp]   <= 0;
            end else if (out_valid[sp] & out_ready[sp]) begin
                if (src_row[sp] == 7) begin
                    src_block[sp] <= src_block[sp] + 4;
                    src_row[sp]   <= 0;
                end else begin
                    src_row[sp]   <= src_row[sp] + 1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    wire          pred_valid;
    reg           pred_ready = 1'b0;
    wire [127:0]  pred_data;
    wire          pred_last;
    wire [7:0]    pred_tag;
    wire          pred_error;
    wire          ev_block_done;

    wrf_merge dut (
        .clk_core      (clk),
        .rst_core_n    (rst_n),
        .out_valid     (out_valid),
        .out_ready     (out_ready),
        .out_data      (out_data),
        .out_last      (out_last),
        .out_tag       (out_tag),
        .out_error     (out_error),
        .pred_valid    (pred_valid),
        .pred_ready    (pred_ready),
        .pred_data     (pred_data),
        .pred_last     (pred_last),
        .pred_tag      (pred_tag),
        .pred_error    (pred_error),
        .ev_block_done (ev_block_done)
    );

    reg           stall = 1'b0;

    always @(negedge clk)
        pred_ready <= ~stall & (steady | (rnd(4) != 0));

    // ------------------------------------------------------------------------
    // Prediction port monitor
    // ------------------------------------------------------------------------

    integer       exp_block = 0;
    integer       exp_row   = 0;
    integer       rows      = 0;
    integer       events    = 0;
    integer       done_seen = 0;
    reg           rst_prev  = 1'b1;
    reg           held      = 1'b0;
    reg  [137:0]  held_word;

    always @(posedge clk) begin
        rst_prev <= rst_n;
        if (!rst_n && !rst_prev && (pred_valid !== 1'b0 || out_ready !== 4'd0 || ev_block_done !== 1'b0))
            fail("port active in reset", exp_block);

        if (!rst_n) begin
            exp_block <= 0;
            exp_row   <= 0;
            held      <= 1'b0;
        end else begin
            // Payload stays put while it waits
            if (held && (!pred_valid || held_word != {pred_data, pred_last, pred_tag, pred_error}))
                fail("payload changed while waiting", exp_block);
            held      <= pred_valid & ~pred_ready;
            held_word <= {pred_data, pred_last, pred_tag, pred_error};

            if (ev_block_done)
                events = events + 1;

            if (pred_valid && pred_ready) begin
                rows = rows + 1;
                if (pred_data !== row_of(exp_block, exp_row) || pred_last !== (exp_row == 7) ||
                    pred_tag !== exp_block[7:0] || pred_error !== (exp_block % 7 == 3))
                    fail("row out of order or wrong", exp_block);
                if (exp_row == 7) begin
                    done_seen = done_seen + 1;
                    exp_block <= exp_block + 1;
                    exp_row   <= 0;
                end else begin
                    exp_row   <= exp_row + 1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------

    integer       start_cycle, start_rows;

    initial begin
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);

        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        // Random stalls on both sides
        while (exp_block < 300)
            @(negedge clk);

        // Full rate with every side ready
        steady = 1'b1;
        repeat (20) @(negedge clk);
        start_cycle = cycle;
        start_rows  = rows;
        repeat (400) @(negedge clk);
        $display("sustained: %0d rows in 400 cycles", rows - start_rows);
        if (rows - start_rows != 400)
            fail("not one row a cycle", exp_block);
        steady = 1'b0;

        // Core reset in mid-block with both registers full, then a row in
        // the first cycles after it
        while (exp_row != 3)
            @(negedge clk);
        steady = 1'b1;
        stall  = 1'b1;
        repeat (4) @(negedge clk);
        if (!dut.skid_valid)
            fail("skid register not filled before reset", exp_block);
        rst_n = 1'b0;
        stall = 1'b0;
        repeat (5) @(negedge clk);
        if (events != done_seen)
            fail("block events do not match blocks", exp_block);
        events = 0;
        done_seen = 0;
        steady = 1'b1;
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        if (exp_block != 0 || exp_row == 0)
            fail("no row within three cycles after reset", exp_block);
        steady = 1'b0;
        while (exp_block < 100)
            @(negedge clk);
        repeat (4) @(negedge clk);
        if (events != done_seen)
            fail("block events do not match blocks", exp_block);

        $display("total: %0d rows", rows);
        if (errors == 0)
            $display("PASS gather_merge_tb");
        else
            $fatal(1, "FAIL gather_merge_tb: %0d errors", errors);
        $finish;
    end

    initial begin
        #(10 * 200000);
        $fatal(1, "FAIL gather_merge_tb: timeout");
    end

endmodule
