// ----------------------------------------------------------------------------
// arith_vfilter_tb.sv  Unit testbench of the vertical filter
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module arith_vfilter_tb;

    localparam LATENCY     = 4;
    localparam MAX_VECTORS = 32768;

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------
    // {column[127:0], r[2:0], c[2:0], sy4, gamma, delta, compound, pred}
    reg [199:0] vectors [0:MAX_VECTORS-1];
    reg [31:0]  count_word [0:0];
    integer     count;

    initial begin : load
        reg [1023:0] path;
        if (!$value$plusargs("vectors=%s", path)) begin
            $fatal(1, "no +vectors= given");
        end
        $readmemh({path, "/vfilter_vectors.hex"}, vectors);
        $readmemh({path, "/vfilter_count.hex"}, count_word);
        count = count_word[0];
        if (count <= 0 || count > MAX_VECTORS) begin
            $fatal(1, "bad vector count %0d", count);
        end
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    reg          clk_core = 1'b0;
    reg          rst_core_n = 1'b0;
    reg          in_valid = 1'b0;
    reg  [127:0] in_column = 128'd0;
    reg  [2:0]   in_row = 3'd0;
    reg  [2:0]   in_col = 3'd0;
    reg  [15:0]  in_sy4 = 16'd0;
    reg  [15:0]  in_gamma = 16'd0;
    reg  [15:0]  in_delta = 16'd0;
    reg          in_compound = 1'b0;
    wire         out_valid;
    wire [2:0]   out_row;
    wire [2:0]   out_col;
    wire [15:0]  out_sample;

    wrf_vfilter dut (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .in_valid   (in_valid),
        .in_column  (in_column),
        .in_row     (in_row),
        .in_col     (in_col),
        .in_sy4     (in_sy4),
        .in_gamma   (in_gamma),
        .in_delta   (in_delta),
        .in_compound(in_compound),
        .out_valid  (out_valid),
        .out_row    (out_row),
        .out_col    (out_col),
        .out_sample (out_sample)
    );

    always #5 clk_core = ~clk_core;

    // ------------------------------------------------------------------------
    // Driver
    // ------------------------------------------------------------------------
    // Issues come in bursts with random gaps. While in_valid is low, and
    // during reset, the inputs carry random values that must not leave.
    integer cycle = 0;
    integer issued = 0;
    integer issue_cycle [0:MAX_VECTORS-1];
    reg     [199:0] word;
    reg     [191:0] noise;

    always @(posedge clk_core) begin
        cycle <= cycle + 1;
        if (cycle == 4) begin
            rst_core_n <= 1'b1;
        end
        if (rst_core_n && issued < count && ($urandom % 4 != 0)) begin
            word = vectors[issued];
            in_valid    <= 1'b1;
            in_column   <= word[198:71];
            in_row      <= word[70:68];
            in_col      <= word[67:65];
            in_sy4      <= word[64:49];
            in_gamma    <= word[48:33];
            in_delta    <= word[32:17];
            in_compound <= word[16];
            issue_cycle[issued] = cycle + 1;
            issued = issued + 1;
        end else begin
            noise = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
            in_valid    <= (cycle < 3);
            in_column   <= noise[127:0];
            in_row      <= noise[130:128];
            in_col      <= noise[133:131];
            in_sy4      <= noise[149:134];
            in_gamma    <= noise[165:150];
            in_delta    <= noise[181:166];
            in_compound <= noise[182];
        end
    end

    // ------------------------------------------------------------------------
    // Checker
    // ------------------------------------------------------------------------
    integer checked = 0;
    integer errors = 0;
    reg [199:0] expect_word;

    always @(posedge clk_core) begin
        if (out_valid) begin
            if (checked >= issued) begin
                $display("ERROR cycle %0d: output without an issue", cycle);
                errors = errors + 1;
            end else begin
                expect_word = vectors[checked];
                if (cycle != issue_cycle[checked] + LATENCY) begin
                    $display("ERROR vector %0d: latency %0d", checked, cycle - issue_cycle[checked]);
                    errors = errors + 1;
                end
                if (out_row != expect_word[70:68] || out_col != expect_word[67:65]) begin
                    $display("ERROR vector %0d: r, c %0d, %0d", checked, out_row, out_col);
                    errors = errors + 1;
                end
                if (out_sample !== expect_word[15:0]) begin
                    $display("ERROR vector %0d (r %0d, c %0d, compound %0d): got %0d, expected %0d",
                             checked, out_row, out_col, expect_word[16],
                             $signed(out_sample), $signed(expect_word[15:0]));
                    errors = errors + 1;
                end
            end
            checked = checked + 1;
        end
    end

    initial begin
        wait (issued == count);
        repeat (LATENCY + 4) @(posedge clk_core);
        if (checked != count) begin
            $display("ERROR %0d outputs for %0d issues", checked, count);
            errors = errors + 1;
        end
        if (errors != 0) begin
            $fatal(1, "FAIL wrf_vfilter: %0d errors", errors);
        end
        $display("PASS wrf_vfilter: %0d issues checked", checked);
        $finish;
    end

endmodule
