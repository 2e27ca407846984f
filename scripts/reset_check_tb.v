// ----------------------------------------------------------------------------
// reset_check_tb.v  Four-state check of the top's outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_check_tb;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    reg clk_core   = 1'b0;
    reg clk_lite   = 1'b0;
    reg clk_fabric = 1'b0;

    // clk_lite toggles in the same step as each rising clk_core edge, so that
    // both domains see their edges in one simulation cycle.
    always #0.4545 begin
        clk_core = ~clk_core;
        if (clk_core)
            clk_lite = ~clk_lite;
    end

    // The fabric clock starts out of phase with the core clock, as it is
    // asynchronous to it.
    initial begin
        #0.3;
        forever #0.625 clk_fabric = ~clk_fabric;
    end

    // ------------------------------------------------------------------------
    // Inputs
    // ------------------------------------------------------------------------
    reg          rst_core_n   = 1'b0;
    reg          rst_lite_n   = 1'b0;
    reg          rst_fabric_n = 1'b0;

    reg          desc_valid   = 1'b0;
    reg  [255:0] desc_data    = 256'd0;
    reg          pred_ready   = 1'b1;

    reg          axi_arready  = 1'b0;
    reg  [3:0]   axi_rid      = 4'd0;
    reg  [127:0] axi_rdata    = 128'd0;
    reg  [1:0]   axi_rresp    = 2'd0;
    reg          axi_rlast    = 1'b0;
    reg          axi_rvalid   = 1'b0;

    reg  [11:0]  lite_awaddr  = 12'd0;
    reg          lite_awvalid = 1'b0;
    reg  [31:0]  lite_wdata   = 32'd0;
    reg  [3:0]   lite_wstrb   = 4'd0;
    reg          lite_wvalid  = 1'b0;
    reg          lite_bready  = 1'b1;
    reg  [11:0]  lite_araddr  = 12'd0;
    reg          lite_arvalid = 1'b0;
    reg          lite_rready  = 1'b1;

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    wire [31:0]  scan_out;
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
    wire         lite_awready;
    wire         lite_wready;
    wire [1:0]   lite_bresp;
    wire         lite_bvalid;
    wire         lite_arready;
    wire [31:0]  lite_rdata;
    wire [1:0]   lite_rresp;
    wire         lite_rvalid;
    wire         lite_irq;

    meerkat_wrf dut (
        .clk_core     (clk_core),
        .clk_lite     (clk_lite),
        .clk_fabric   (clk_fabric),
        .rst_core_n   (rst_core_n),
        .rst_lite_n   (rst_lite_n),
        .rst_fabric_n (rst_fabric_n),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (32'd0),
        .scan_out     (scan_out),
        .desc_valid   (desc_valid),
        .desc_ready   (desc_ready),
        .desc_data    (desc_data),
        .pred_valid   (pred_valid),
        .pred_ready   (pred_ready),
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
        .axi_arready  (axi_arready),
        .axi_rid      (axi_rid),
        .axi_rdata    (axi_rdata),
        .axi_rresp    (axi_rresp),
        .axi_rlast    (axi_rlast),
        .axi_rvalid   (axi_rvalid),
        .axi_rready   (axi_rready),
        .lite_awaddr  (lite_awaddr),
        .lite_awvalid (lite_awvalid),
        .lite_awready (lite_awready),
        .lite_wdata   (lite_wdata),
        .lite_wstrb   (lite_wstrb),
        .lite_wvalid  (lite_wvalid),
        .lite_wready  (lite_wready),
        .lite_bresp   (lite_bresp),
        .lite_bvalid  (lite_bvalid),
        .lite_bready  (lite_bready),
        .lite_araddr  (lite_araddr),
        .lite_arvalid (lite_arvalid),
        .lite_arready (lite_arready),
        .lite_rdata   (lite_rdata),
        .lite_rresp   (lite_rresp),
        .lite_rvalid  (lite_rvalid),
        .lite_rready  (lite_rready),
        .lite_irq     (lite_irq)
    );

    // ------------------------------------------------------------------------
    // Checked outputs
    // ------------------------------------------------------------------------
    // Handshake and constant outputs are checked at all times, payloads only
    // while their valid is high. pred_data and scan_out carry data alone and
    // are left out.
    reg        checking = 1'b0;
    integer    errors   = 0;
    integer    samples  = 0;
    reg [23:0] seen_x   = 24'd0;

    task check_port;
        input integer  index;
        input [8*16:1] name;
        input          unknown;
        begin
            if (unknown) begin
                if (!seen_x[index])
                    $display("FAIL  reset_sim  %0s is X or Z at %0t ps", name, $time);
                seen_x[index] = 1'b1;
                errors = errors + 1;
            end
        end
    endtask

    task check_outputs;
        begin
            samples = samples + 1;
            check_port(0,  "desc_ready",   ^desc_ready   === 1'bx);
            check_port(1,  "pred_valid",   ^pred_valid   === 1'bx);
            check_port(2,  "axi_arvalid",  ^axi_arvalid  === 1'bx);
            check_port(3,  "axi_rready",   ^axi_rready   === 1'bx);
            check_port(4,  "axi_arid",     ^axi_arid     === 1'bx);
            check_port(5,  "axi_arlen",    ^axi_arlen    === 1'bx);
            check_port(6,  "axi_arsize",   ^axi_arsize   === 1'bx);
            check_port(7,  "axi_arburst",  ^axi_arburst  === 1'bx);
            check_port(8,  "lite_awready", ^lite_awready === 1'bx);
            check_port(9,  "lite_wready",  ^lite_wready  === 1'bx);
            check_port(10, "lite_bvalid",  ^lite_bvalid  === 1'bx);
            check_port(11, "lite_arready", ^lite_arready === 1'bx);
            check_port(12, "lite_rvalid",  ^lite_rvalid  === 1'bx);
            check_port(13, "lite_irq",     ^lite_irq     === 1'bx);
            if (pred_valid === 1'b1) begin
                check_port(14, "pred_last",  ^pred_last  === 1'bx);
                check_port(15, "pred_tag",   ^pred_tag   === 1'bx);
                check_port(16, "pred_error", ^pred_error === 1'bx);
            end
            if (axi_arvalid === 1'b1)
                check_port(17, "axi_araddr", ^axi_araddr === 1'bx);
            if (lite_bvalid === 1'b1)
                check_port(18, "lite_bresp", ^lite_bresp === 1'bx);
            if (lite_rvalid === 1'b1) begin
                check_port(19, "lite_rresp", ^lite_rresp === 1'bx);
                check_port(20, "lite_rdata", ^lite_rdata === 1'bx);
            end
        end
    endtask

    // Outputs are sampled mid-cycle in each clock domain.
    always @(negedge clk_core)   if (checking) check_outputs;
    always @(negedge clk_lite)   if (checking) check_outputs;
    always @(negedge clk_fabric) if (checking) check_outputs;

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    integer rows       = 0;
    integer error_rows = 0;

    always @(posedge clk_core)
        if (pred_valid === 1'b1 && pred_ready) begin
            rows = rows + 1;
            if (pred_error === 1'b1)
                error_rows = error_rows + 1;
        end

    integer wait_cycles;

    initial begin
        $display("      reset_sim  checked at all times: desc_ready pred_valid axi_arvalid axi_rready");
        $display("      reset_sim                        axi_arid axi_arlen axi_arsize axi_arburst");
        $display("      reset_sim                        lite_awready lite_wready lite_bvalid lite_arready");
        $display("      reset_sim                        lite_rvalid lite_irq");
        $display("      reset_sim  checked while valid:  pred_last pred_tag pred_error (pred_valid)");
        $display("      reset_sim                        axi_araddr (axi_arvalid), lite_bresp (lite_bvalid)");
        $display("      reset_sim                        lite_rresp lite_rdata (lite_rvalid)");
        $display("      reset_sim  not checked:          pred_data scan_out");

        // All three resets asserted together with the clocks running
        repeat (24) @(posedge clk_lite);
        checking = 1'b1;
        repeat (8) @(posedge clk_lite);

        // Released together, away from every clock edge
        #0.2;
        rst_core_n   = 1'b1;
        rst_lite_n   = 1'b1;
        rst_fabric_n = 1'b1;
        repeat (200) @(posedge clk_core);

        // Register read of ID
        @(posedge clk_lite);
        lite_araddr  <= 12'h000;
        lite_arvalid <= 1'b1;
        wait_cycles = 0;
        @(posedge clk_lite);
        while (lite_arready !== 1'b1 && wait_cycles < 64) begin
            wait_cycles = wait_cycles + 1;
            @(posedge clk_lite);
        end
        lite_arvalid <= 1'b0;
        wait_cycles = 0;
        while (lite_rvalid !== 1'b1 && wait_cycles < 64) begin
            wait_cycles = wait_cycles + 1;
            @(posedge clk_lite);
        end
        if (lite_rvalid !== 1'b1 || lite_rdata !== 32'h5752_4631) begin
            $display("FAIL  reset_sim  read of ID returned %h valid %b", lite_rdata, lite_rvalid);
            errors = errors + 1;
        end

        // One descriptor with plane 3, which leaves as eight error rows
        // without any fetch
        @(posedge clk_core);
        desc_data        <= 256'd0;
        desc_data[33:32] <= 2'd3;
        desc_data[47:40] <= 8'h5a;
        desc_valid       <= 1'b1;
        wait_cycles = 0;
        @(posedge clk_core);
        while (desc_ready !== 1'b1 && wait_cycles < 64) begin
            wait_cycles = wait_cycles + 1;
            @(posedge clk_core);
        end
        desc_valid <= 1'b0;
        wait_cycles = 0;
        while (rows < 8 && wait_cycles < 2000) begin
            wait_cycles = wait_cycles + 1;
            @(posedge clk_core);
        end
        if (rows != 8 || error_rows != 8) begin
            $display("FAIL  reset_sim  %0d rows, %0d with pred_error, after the slot error descriptor, wanted 8",
                     rows, error_rows);
            errors = errors + 1;
        end

        repeat (50) @(posedge clk_core);
        checking = 1'b0;

        if (errors == 0) begin
            $display("PASS  reset_sim  no X or Z on 21 outputs in %0d samples, ID read and 8 error rows seen",
                     samples);
        end else begin
            $display("FAIL  reset_sim  %0d unknown samples", errors);
        end
        $finish;
    end

endmodule
