// ----------------------------------------------------------------------------
// part_tb.sv  Filter partition testbench on the row bus
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module part_tb #(
    parameter H_LANES = 2
);

    localparam MAX_BLOCKS = 1024;

    // ------------------------------------------------------------------------
    // Options
    // ------------------------------------------------------------------------
    //   +vectors=DIR     words.hex, expect.hex and count.hex from part_vectors.py
    //   +seed=N          random seed
    //   +gap=P           percent of cycles without a word for this partition
    //   +stall=P         percent of cycles with out_ready low
    //   +reset_at=N      core reset in cycle N, held for eight cycles
    //   +throughput      no gaps or stalls, and the block interval is checked
    //   +merge           no gaps, out_ready low for 48 of every 64 cycles as
    //                    the in-order merge can leave it, interval checked
    reg [1023:0] vectors;
    integer      seed;
    integer      gap_percent;
    integer      stall_percent;
    integer      reset_at;
    reg          throughput;
    reg          merge;

    // ------------------------------------------------------------------------
    // Clock and device
    // ------------------------------------------------------------------------
    reg          clk_core;
    reg          rst_core_n;
    reg          row_valid;
    reg          row_header;
    reg  [6:0]   row_addr;
    reg  [239:0] row_data;
    wire         slot_free;
    wire         out_valid;
    reg          out_ready;
    wire [127:0] out_data;
    wire         out_last;
    wire [7:0]   out_tag;
    wire         out_error;
    wire [5:0]   scan_out;

    initial begin
        clk_core = 1'b0;
        forever begin
            #0.4545 clk_core = ~clk_core;
        end
    end

    wrf_filter #(
        .H_LANES (H_LANES)
    ) dut (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (6'd0),
        .scan_out   (scan_out),
        .row_valid  (row_valid),
        .row_header (row_header),
        .row_addr   (row_addr),
        .row_data   (row_data),
        .slot_free  (slot_free),
        .out_valid  (out_valid),
        .out_ready  (out_ready),
        .out_data   (out_data),
        .out_last   (out_last),
        .out_tag    (out_tag),
        .out_error  (out_error)
    );

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------
    reg [239:0] words  [0:16*MAX_BLOCKS-1];
    reg [139:0] expected [0:8*MAX_BLOCKS-1];
    reg [31:0]  count  [0:0];
    integer     blocks;

    // ------------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------------
    integer      cycle;
    integer      failures;
    integer      credits;
    integer      send_block;
    integer      send_word;
    integer      send_slot;
    integer      check_block;
    integer      check_row;
    integer      last_progress;
    integer      first_time;
    integer      last_time;
    reg          held_valid;
    reg [139:0]  held_payload;
    reg          reset_next;
    reg          reset_prev;
    reg          edge_reset;
    reg          edge_valid;
    reg          edge_ready;
    reg          edge_slot_free;
    reg [139:0]  edge_payload;

    wire [139:0] payload = {2'b00, out_error, out_last, out_tag, out_data};

    task fail;
        input [1023:0] message;
        begin
            failures = failures + 1;
            if (failures <= 10) begin
                $display("part_tb: cycle %0d: %0s", cycle, message);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Row bus driver
    // ------------------------------------------------------------------------
    // Words for other partitions are modelled as random traffic without
    // row_valid. A block starts only with a credit in hand.
    task drive_bus;
        reg send;
        begin
            send = 1'b0;
            if (reset_next && send_block < blocks) begin
                if (send_word != 0 || credits > 0) begin
                    send = throughput || ($urandom % 100) >= gap_percent;
                end
            end

            row_valid  = send;
            row_header = send ? (send_word == 0) : $urandom % 2;
            if (send) begin
                row_addr = {send_slot[2:0], send_word[3:0]};
                row_data = words[16*send_block + send_word];
                if (send_word == 0) begin
                    credits = credits - 1;
                end
                if (send_word == 15) begin
                    send_word  = 0;
                    send_block = send_block + 1;
                    send_slot  = (send_slot + 1) % 8;
                end else begin
                    send_word = send_word + 1;
                end
            end else begin
                row_addr = $urandom;
                row_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Main loop
    // ------------------------------------------------------------------------
    initial begin
        if (!$value$plusargs("vectors=%s", vectors)) begin
            vectors = "build/part/vectors";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("gap=%d", gap_percent)) begin
            gap_percent = 30;
        end
        if (!$value$plusargs("stall=%d", stall_percent)) begin
            stall_percent = 30;
        end
        if (!$value$plusargs("reset_at=%d", reset_at)) begin
            reset_at = -1;
        end
        throughput = $test$plusargs("throughput");
        merge      = $test$plusargs("merge");
        if (throughput || merge) begin
            gap_percent   = 0;
            stall_percent = 0;
        end
        void'($urandom(seed));

        $readmemh({vectors, "/count.hex"}, count);
        blocks = count[0];
        $readmemh({vectors, "/words.hex"}, words, 0, 16 * blocks - 1);
        $readmemh({vectors, "/expect.hex"}, expected, 0, 8 * blocks - 1);

        failures      = 0;
        cycle         = 0;
        credits       = 8;
        send_block    = 0;
        send_word     = 0;
        send_slot     = 0;
        check_block   = 0;
        check_row     = 0;
        last_progress = 0;
        first_time    = -1;
        last_time     = -1;
        held_valid    = 1'b0;
        held_payload  = 140'd0;
        rst_core_n    = 1'b0;
        reset_next    = 1'b0;
        reset_prev    = 1'b0;
        row_valid     = 1'b0;
        row_header    = 1'b0;
        row_addr      = 7'd0;
        row_data      = 240'd0;
        out_ready     = 1'b0;

        repeat (4) @(posedge clk_core);
        #0.1;
        rst_core_n = 1'b1;
        reset_next = 1'b1;

        // Inputs change just after the clock edge, and the outputs that the
        // next edge acts on are sampled at the falling edge before it.
        while (check_block < blocks && cycle - last_progress < 2000) begin
            @(negedge clk_core);
            edge_reset     = rst_core_n;
            edge_valid     = out_valid;
            edge_ready     = out_ready;
            edge_payload   = payload;
            edge_slot_free = slot_free;
            @(posedge clk_core);
            #0.1;
            cycle = cycle + 1;

            // Output checks
            if (!edge_reset && !reset_prev && (edge_valid !== 1'b0 || edge_slot_free !== 1'b0)) begin
                fail("out_valid or slot_free not low in reset");
            end
            if (edge_reset && (^{edge_valid, edge_slot_free} === 1'bx)) begin
                fail("out_valid or slot_free unknown");
            end
            if (edge_reset && held_valid && (!edge_valid || edge_payload !== held_payload)) begin
                fail("output changed while stalled");
            end
            if (edge_reset && edge_valid && edge_ready) begin
                if (check_block >= blocks) begin
                    fail("row after the last block");
                end else if (edge_payload !== expected[8*check_block + check_row]) begin
                    $display("part_tb: block %0d row %0d got %h expected %h", check_block, check_row,
                             edge_payload, expected[8*check_block + check_row]);
                    fail("row mismatch");
                end
                if (check_row == 0) begin
                    if (check_block == 8) begin
                        first_time = cycle;
                    end
                    if (check_block == blocks - 1) begin
                        last_time = cycle;
                    end
                end
                if (check_row == 7) begin
                    check_row   = 0;
                    check_block = check_block + 1;
                end else begin
                    check_row = check_row + 1;
                end
                last_progress = cycle;
            end
            held_valid   = edge_reset && edge_valid && !edge_ready;
            held_payload = edge_payload;
            reset_prev   = edge_reset;

            if (edge_reset && edge_slot_free) begin
                credits = credits + 1;
            end
            if (credits > 8) begin
                fail("more than eight credits returned");
            end

            // Reset in mid-traffic. Blocks sent before it are lost, and the
            // first word after it goes out in the first cycle out of reset.
            if (cycle == reset_at) begin
                rst_core_n = 1'b0;
                reset_next = 1'b0;
            end
            if (reset_at > 0 && cycle == reset_at + 8) begin
                rst_core_n  = 1'b1;
                reset_next  = 1'b1;
                credits     = 8;
                send_slot   = 0;
                send_word   = 0;
                check_block = send_block;
                check_row   = 0;
                held_valid  = 1'b0;
            end

            // Stimulus for the next edge
            drive_bus;
            if (merge) begin
                out_ready = (cycle % 64) >= 48;
            end else begin
                out_ready = throughput || ($urandom % 100) >= stall_percent;
            end
        end

        // No row may follow the last block.
        out_ready = 1'b1;
        repeat (200) begin
            @(negedge clk_core);
            cycle = cycle + 1;
            if (out_valid) begin
                fail("row after the last block");
            end
        end

        if (check_block < blocks) begin
            fail("watchdog, no row for 2000 cycles");
        end
        if (throughput || merge) begin
            $display("FIGURE cycles_per_block %0d.%02d", (last_time - first_time) / (blocks - 9),
                     ((last_time - first_time) * 100 / (blocks - 9)) % 100);
            // Under the merge pattern a row can wait up to 48 cycles for its
            // turn, so one pattern period is allowed on top.
            if ((last_time - first_time) > (H_LANES == 2 ? 64 : 120) * (blocks - 9) + (merge ? 64 : 0)) begin
                fail("block interval above the vertical or horizontal pass time");
            end
        end
        $display("part_tb: H_LANES %0d, %0d blocks, %0d cycles, %0d failures", H_LANES, blocks, cycle,
                 failures);
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
