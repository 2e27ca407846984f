// ----------------------------------------------------------------------------
// arith_hfilter_tb.sv  Unit testbench of the horizontal filter
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module arith_hfilter_tb;

    parameter H_LANES = 2;

    localparam LATENCY     = 5;
    localparam MAX_VECTORS = 32768;

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------
    // {window[149:0], r[3:0], c[2:0], sx4, alpha, beta, second, h1, h0},
    // where second marks that h(r, c + 1) exists.
    reg [239:0] vectors [0:MAX_VECTORS-1];
    reg [31:0]  count_word [0:0];
    integer     count;

    initial begin : load
        reg [1023:0] path;
        if (!$value$plusargs("vectors=%s", path)) begin
            $fatal(1, "no +vectors= given");
        end
        $readmemh({path, "/hfilter_vectors.hex"}, vectors);
        $readmemh({path, "/hfilter_count.hex"}, count_word);
        count = count_word[0];
        if (count <= 0 || count > MAX_VECTORS) begin
            $fatal(1, "bad vector count %0d", count);
        end
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    reg                   clk_core = 1'b0;
    reg                   rst_core_n = 1'b0;
    reg                   in_valid = 1'b0;
    reg  [149:0]          in_window = 150'd0;
    reg  [3:0]            in_row = 4'd0;
    reg  [2:0]            in_col = 3'd0;
    reg  [15:0]           in_sx4 = 16'd0;
    reg  [15:0]           in_alpha = 16'd0;
    reg  [15:0]           in_beta = 16'd0;
    wire                  out_valid;
    wire [3:0]            out_row;
    wire [2:0]            out_col;
    wire [16*H_LANES-1:0] out_value;

    wrf_hfilter #(
        .H_LANES (H_LANES)
    ) dut (
        .clk_core  (clk_core),
        .rst_core_n(rst_core_n),
        .in_valid  (in_valid),
        .in_window (in_window),
        .in_row    (in_row),
        .in_col    (in_col),
        .in_sx4    (in_sx4),
        .in_alpha  (in_alpha),
        .in_beta   (in_beta),
        .out_valid (out_valid),
        .out_row   (out_row),
        .out_col   (out_col),
        .out_value (out_value)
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
    reg     [239:0] word;
    reg     [159:0] noise;

    always @(posedge clk_core) begin
        cycle <= cycle + 1;
        if (cycle == 4) begin
            rst_core_n <= 1'b1;
        end
        if (rst_core_n && issued < count && ($urandom % 4 != 0)) begin
            word = vectors[issued];
            in_valid  <= 1'b1;
            in_window <= word[237:88];
            in_row    <= word[87:84];
            in_col    <= word[83:81];
            in_sx4    <= word[80:65];
            in_alpha  <= word[64:49];
            in_beta   <= word[48:33];
            issue_cycle[issued] = cycle + 1;
            issued = issued + 1;
        end else begin
            noise = {$urandom, $urandom, $urandom, $urandom, $urandom};
            in_valid  <= (cycle < 3);
            in_window <= noise[149:0];
            in_row    <= noise[3:0];
            in_col    <= noise[6:4];
            in_sx4    <= noise[31:16];
            in_alpha  <= noise[47:32];
            in_beta   <= noise[63:48];
        end
    end

    // ------------------------------------------------------------------------
    // Checker
    // ------------------------------------------------------------------------
    integer checked = 0;
    integer errors = 0;
    integer lane;
    reg [239:0] expect_word;
    reg [15:0]  expected;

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
                if (out_row != expect_word[87:84] || out_col != expect_word[83:81]) begin
                    $display("ERROR vector %0d: r, c %0d, %0d", checked, out_row, out_col);
                    errors = errors + 1;
                end
                for (lane = 0; lane < H_LANES; lane = lane + 1) begin
                    expected = expect_word[16*lane +: 16];
                    if ((lane == 0 || expect_word[32]) && out_value[16*lane +: 16] !== expected) begin
                        $display("ERROR vector %0d lane %0d (r %0d, c %0d): got %0d, expected %0d",
                                 checked, lane, out_row, out_col,
                                 $signed(out_value[16*lane +: 16]), $signed(expected));
                        errors = errors + 1;
                    end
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
            $fatal(1, "FAIL wrf_hfilter H_LANES=%0d: %0d errors", H_LANES, errors);
        end
        $display("PASS wrf_hfilter H_LANES=%0d: %0d issues checked", H_LANES, checked);
        $finish;
    end

endmodule
