// ----------------------------------------------------------------------------
// latency_check_tb.v  Bank read to window write latency on RTL
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module latency_check_tb;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    reg clk_core   = 1'b0;
    reg clk_lite   = 1'b0;
    reg clk_fabric = 1'b0;

    always #0.4545 begin
        clk_core = ~clk_core;
        if (clk_core)
            clk_lite = ~clk_lite;
    end

    initial begin
        #0.3;
        forever #0.625 clk_fabric = ~clk_fabric;
    end

    reg rst_n = 1'b0;

    // ------------------------------------------------------------------------
    // Unit
    // ------------------------------------------------------------------------
    reg          desc_valid   = 1'b0;
    reg  [255:0] desc_data    = 256'd0;
    wire         desc_ready;
    wire         pred_valid;
    wire [127:0] pred_data;
    wire         pred_last;
    wire [7:0]   pred_tag;
    wire         pred_error;

    wire [3:0]   axi_arid;
    wire [39:0]  axi_araddr;
    wire [7:0]   axi_arlen;
    wire [2:0]   axi_arsize;
    wire [1:0]   axi_arburst;
    wire         axi_arvalid;
    wire         axi_rready;
    reg          axi_rvalid   = 1'b0;
    reg  [127:0] axi_rdata    = 128'd0;
    reg          axi_rlast    = 1'b0;

    reg  [11:0]  lite_awaddr  = 12'd0;
    reg          lite_awvalid = 1'b0;
    reg  [31:0]  lite_wdata   = 32'd0;
    reg          lite_wvalid  = 1'b0;
    reg  [11:0]  lite_araddr  = 12'd0;
    reg          lite_arvalid = 1'b0;
    wire         lite_awready;
    wire         lite_wready;
    wire [1:0]   lite_bresp;
    wire         lite_bvalid;
    wire         lite_arready;
    wire [31:0]  lite_rdata;
    wire [1:0]   lite_rresp;
    wire         lite_rvalid;
    wire         lite_irq;
    wire [31:0]  scan_out;

    meerkat_wrf dut (
        .clk_core     (clk_core),
        .clk_lite     (clk_lite),
        .clk_fabric   (clk_fabric),
        .rst_core_n   (rst_n),
        .rst_lite_n   (rst_n),
        .rst_fabric_n (rst_n),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (32'd0),
        .scan_out     (scan_out),
        .desc_valid   (desc_valid),
        .desc_ready   (desc_ready),
        .desc_data    (desc_data),
        .pred_valid   (pred_valid),
        .pred_ready   (1'b1),
        .pred_data    (pred_data),
        .pred_last    (pred_last),
        .pred_tag     (pred_tag),
        .pred_error   (pred_error),
        .axi_arid     (axi_arid),
        .axi_araddr   (axi_araddr),
        .axi_arlen    (axi_arlen),
        .axi_arsize   (axi_arsize),
        .axi_arburst  (axi_arburst),
        .axi_arvalid  (axi_arvalid),
        .axi_arready  (1'b1),
        .axi_rid      (4'd0),
        .axi_rdata    (axi_rdata),
        .axi_rresp    (2'd0),
        .axi_rlast    (axi_rlast),
        .axi_rvalid   (axi_rvalid),
        .axi_rready   (axi_rready),
        .lite_awaddr  (lite_awaddr),
        .lite_awvalid (lite_awvalid),
        .lite_awready (lite_awready),
        .lite_wdata   (lite_wdata),
        .lite_wstrb   (4'hf),
        .lite_wvalid  (lite_wvalid),
        .lite_wready  (lite_wready),
        .lite_bresp   (lite_bresp),
        .lite_bvalid  (lite_bvalid),
        .lite_bready  (1'b1),
        .lite_araddr  (lite_araddr),
        .lite_arvalid (lite_arvalid),
        .lite_arready (lite_arready),
        .lite_rdata   (lite_rdata),
        .lite_rresp   (lite_rresp),
        .lite_rvalid  (lite_rvalid),
        .lite_rready  (1'b1),
        .lite_irq     (lite_irq)
    );

    // ------------------------------------------------------------------------
    // Memory
    // ------------------------------------------------------------------------
    // Every burst is accepted at once and answered in order with four beats.
    // Each beat carries its own address, so that rows differ.
    reg [39:0] burst_addr [0:63];
    integer    burst_head  = 0;
    integer    burst_tail  = 0;
    integer    beat        = 0;
    reg [31:0] beat_addr;

    always @(posedge clk_fabric) begin
        if (axi_arvalid === 1'b1) begin
            burst_addr[burst_tail % 64] = axi_araddr;
            burst_tail = burst_tail + 1;
        end
        if (axi_rvalid && axi_rready === 1'b1) begin
            beat = beat + 1;
            if (beat == 4) begin
                beat = 0;
                burst_head = burst_head + 1;
            end
        end
        if (burst_head != burst_tail) begin
            axi_rvalid <= 1'b1;
            axi_rlast  <= (beat == 3);
            beat_addr   = burst_addr[burst_head % 64][31:0] + beat * 16;
            axi_rdata  <= {4{beat_addr}};
        end else begin
            axi_rvalid <= 1'b0;
            axi_rlast  <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Bank reads and window writes
    // ------------------------------------------------------------------------
    // An edge counts as a bank read when a bank captures an enable without a
    // write, and as a row write when a window buffer captures a write to any
    // word but a slot's header word.
    wire [7:0] bank_read = {
        dut.u_gather.u_bank7.ce_in & ~dut.u_gather.u_bank7.we_in,
        dut.u_gather.u_bank6.ce_in & ~dut.u_gather.u_bank6.we_in,
        dut.u_gather.u_bank5.ce_in & ~dut.u_gather.u_bank5.we_in,
        dut.u_gather.u_bank4.ce_in & ~dut.u_gather.u_bank4.we_in,
        dut.u_gather.u_bank3.ce_in & ~dut.u_gather.u_bank3.we_in,
        dut.u_gather.u_bank2.ce_in & ~dut.u_gather.u_bank2.we_in,
        dut.u_gather.u_bank1.ce_in & ~dut.u_gather.u_bank1.we_in,
        dut.u_gather.u_bank0.ce_in & ~dut.u_gather.u_bank0.we_in
    };

    `define ROW_WRITE(ram) (ram.ce_in & ram.we_in & (ram.addr_in[3:0] != 4'd0))

    wire [7:0] row_write = {
        `ROW_WRITE(dut.u_filter3.u_window.u_window1),
        `ROW_WRITE(dut.u_filter3.u_window.u_window0),
        `ROW_WRITE(dut.u_filter2.u_window.u_window1),
        `ROW_WRITE(dut.u_filter2.u_window.u_window0),
        `ROW_WRITE(dut.u_filter1.u_window.u_window1),
        `ROW_WRITE(dut.u_filter1.u_window.u_window0),
        `ROW_WRITE(dut.u_filter0.u_window.u_window1),
        `ROW_WRITE(dut.u_filter0.u_window.u_window0)
    };

    integer limit;
    integer edge_count  = 0;
    integer read_edge [0:255];
    integer reads       = 0;
    integer writes      = 0;
    integer latency;
    integer worst       = 0;
    integer best        = 1000;
    integer errors      = 0;

    always @(posedge clk_core) begin
        edge_count = edge_count + 1;
        if (rst_n && (|bank_read === 1'bx || |row_write === 1'bx)) begin
            $display("FAIL  latency  unknown bank or window enable at edge %0d", edge_count);
            errors = errors + 1;
        end
        if (|bank_read === 1'b1) begin
            read_edge[reads % 256] = edge_count;
            reads = reads + 1;
        end
        if (|row_write === 1'b1) begin
            if (writes >= reads) begin
                $display("FAIL  latency  row write at edge %0d without a bank read before it", edge_count);
                errors = errors + 1;
            end else begin
                latency = edge_count - read_edge[writes % 256];
                if (latency > worst)
                    worst = latency;
                if (latency < best)
                    best = latency;
            end
            writes = writes + 1;
        end
    end

    // ------------------------------------------------------------------------
    // AXI4-Lite and descriptors
    // ------------------------------------------------------------------------
    task lite_write;
        input [11:0] address;
        input [31:0] data;
        integer      cycles;
        begin
            @(posedge clk_lite);
            lite_awaddr  <= address;
            lite_wdata   <= data;
            lite_awvalid <= 1'b1;
            lite_wvalid  <= 1'b1;
            cycles = 0;
            @(posedge clk_lite);
            while (lite_awready !== 1'b1 && cycles < 64) begin
                cycles = cycles + 1;
                @(posedge clk_lite);
            end
            lite_awvalid <= 1'b0;
            lite_wvalid  <= 1'b0;
            while (lite_bvalid !== 1'b1 && cycles < 128) begin
                cycles = cycles + 1;
                @(posedge clk_lite);
            end
            if (lite_bvalid !== 1'b1 || lite_bresp !== 2'b00) begin
                $display("FAIL  latency  register write %h not answered OKAY", address);
                errors = errors + 1;
            end
        end
    endtask

    task send_block;
        input [15:0] x;
        input [15:0] y;
        input [7:0]  tag;
        integer      cycles;
        begin
            @(posedge clk_core);
            desc_data          <= 256'd0;
            desc_data[15:0]    <= x;
            desc_data[31:16]   <= y;
            desc_data[47:40]   <= tag;
            desc_data[159:128] <= 32'd65536;
            desc_data[255:224] <= 32'd65536;
            desc_valid         <= 1'b1;
            cycles = 0;
            @(posedge clk_core);
            while (desc_ready !== 1'b1 && cycles < 1000) begin
                cycles = cycles + 1;
                @(posedge clk_core);
            end
            desc_valid <= 1'b0;
            if (cycles >= 1000) begin
                $display("FAIL  latency  descriptor %0d not accepted", tag);
                errors = errors + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    // Two identical blocks with identity warp in a 64 x 64 frame in slot 0.
    // The first fetches its lines and the second hits every one of them.
    integer rows = 0;
    integer cycles;
    integer first_bursts;

    always @(posedge clk_core)
        if (pred_valid === 1'b1)
            rows = rows + 1;

    initial begin
        if (!$value$plusargs("limit=%d", limit))
            limit = 6;

        repeat (16) @(posedge clk_lite);
        #0.2;
        rst_n = 1'b1;
        repeat (16) @(posedge clk_lite);

        lite_write(12'h100, 32'h0000_0000);
        lite_write(12'h104, 32'h0000_0000);
        lite_write(12'h118, 32'h0000_0080);
        lite_write(12'h11C, 32'h0040_0040);
        lite_write(12'h020, 32'h0000_0001);

        send_block(16'd24, 16'd24, 8'd1);
        cycles = 0;
        while (rows < 8 && cycles < 20000) begin
            cycles = cycles + 1;
            @(posedge clk_core);
        end
        first_bursts = burst_tail;
        send_block(16'd24, 16'd24, 8'd2);
        while (rows < 16 && cycles < 40000) begin
            cycles = cycles + 1;
            @(posedge clk_core);
        end
        repeat (20) @(posedge clk_core);

        if (rows != 16) begin
            $display("FAIL  latency  %0d rows returned, wanted 16", rows);
            errors = errors + 1;
        end
        if (reads != 30 || writes != 30) begin
            $display("FAIL  latency  %0d bank read edges and %0d row writes, wanted 30 each", reads, writes);
            errors = errors + 1;
        end
        if (first_bursts == 0 || burst_tail != first_bursts) begin
            $display("FAIL  latency  %0d bursts for the first block and %0d for the second, wanted some and none",
                     first_bursts, burst_tail - first_bursts);
            errors = errors + 1;
        end
        if (worst > limit) begin
            $display("FAIL  latency  bank read to window write takes %0d cycles, limit %0d", worst, limit);
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS  latency  bank read to window write %0d to %0d cycles over %0d rows (%0d bursts, then all hits), limit %0d",
                     best, worst, writes, first_bursts, limit);
        $finish;
    end

endmodule
