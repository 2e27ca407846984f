// ----------------------------------------------------------------------------
// wrf_hfilter.v  Horizontal eight-tap warp filter
// ----------------------------------------------------------------------------

module wrf_hfilter #(
    parameter H_LANES = 2
) (
    input  wire                  clk_core,
    input  wire                  rst_core_n,

    input  wire                  in_valid,
    input  wire [149:0]          in_window,
    input  wire [3:0]            in_row,
    input  wire [2:0]            in_col,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [15:0]           in_sx4,
    input  wire [15:0]           in_alpha,
    input  wire [15:0]           in_beta,
    // verilator lint_on UNUSEDSIGNAL

    output reg                   out_valid,
    output reg  [3:0]            out_row,
    output reg  [2:0]            out_col,
    output reg  [16*H_LANES-1:0] out_value
);

    // An issue with in_valid high in cycle n leaves with out_valid high in
    // cycle n + 5. Lane l gives h(r, c + l), so c + H_LANES - 1 must not
    // exceed 7.

    // ------------------------------------------------------------------------
    // Widths
    // ------------------------------------------------------------------------
    // Every phase of Warped_Filters sums to 128 and has at most 47 in negative
    // taps (so at most 175 in positive ones). With samples of 0 to 1023 the
    // sum lies in -48081 to 179025, which fits 19 bits signed, and h after
    // Round2(sum, 3) lies in -6010 to 22378, which fits 16 bits signed.
    localparam SPAN      = 7 + H_LANES;
    localparam SUM_WIDTH = 19;
    localparam PP_WIDTH  = 12;

    // Taps 0 and 7 of every phase lie in -2 to 4 and taps 1 and 6 in -18 to
    // 8, so their upper Booth digits are always zero and are left out.
    function integer digits;
        input integer tap;
        begin
            if (tap == 0 || tap == 7) begin
                digits = 2;
            end else if (tap == 1 || tap == 6) begin
                digits = 3;
            end else begin
                digits = 4;
            end
        end
    endfunction

    function integer first_operand;
        input integer tap;
        integer t;
        begin
            first_operand = 0;
            for (t = 0; t < tap; t = t + 1) begin
                first_operand = first_operand + digits(t);
            end
        end
    endfunction

    // Each partial product enters the tree as {~sign, low bits}, which is its
    // value plus 2^11. The constant operand takes those offsets back out and
    // carries the rounding term of Round2(sum, 3).
    function [SUM_WIDTH-1:0] bias;
        input [SUM_WIDTH-1:0] round_term;
        integer t;
        integer j;
        begin
            bias = round_term;
            for (t = 0; t < 8; t = t + 1) begin
                for (j = 0; j < digits(t); j = j + 1) begin
                    bias = bias - (1 << (PP_WIDTH - 1 + 2 * j));
                end
            end
        end
    endfunction

    // Radix-4 Booth digit: bits {y[2j+1], y[2j], y[2j-1]} select 0, +-x or
    // +-2x of the sample, with -x taken from its registered negation.
    function [PP_WIDTH-1:0] booth;
        input [2:0]  code;
        input [9:0]  sample;
        input [10:0] negated;
        reg plus_one;
        reg plus_two;
        reg minus_one;
        reg minus_two;
        begin
            plus_one  = ~code[2] & (code[1] ^ code[0]);
            plus_two  = ~code[2] & code[1] & code[0];
            minus_one = code[2] & (code[1] ^ code[0]);
            minus_two = code[2] & ~code[1] & ~code[0];
            booth = ({PP_WIDTH{plus_one}}  & {2'b00, sample})
                  | ({PP_WIDTH{plus_two}}  & {1'b0, sample, 1'b0})
                  | ({PP_WIDTH{minus_one}} & {negated[10], negated})
                  | ({PP_WIDTH{minus_two}} & {negated, 1'b0});
        end
    endfunction

    function [SUM_WIDTH-1:0] majority;
        input [SUM_WIDTH-1:0] a;
        input [SUM_WIDTH-1:0] b;
        input [SUM_WIDTH-1:0] c;
        begin
            majority = ((a & b) | (a & c) | (b & c)) << 1;
        end
    endfunction

    function [11:0] carry12;
        input [11:0] a;
        input [11:0] b;
        input [11:0] c;
        begin
            carry12 = ((a & b) | (a & c) | (b & c)) << 1;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Valid, row and column
    // ------------------------------------------------------------------------
    reg [3:0] valid_pipe;
    reg [3:0] row_1;
    reg [3:0] row_2;
    reg [3:0] row_3;
    reg [3:0] row_4;
    reg [2:0] col_1;
    reg [2:0] col_2;
    reg [2:0] col_3;
    reg [2:0] col_4;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            valid_pipe <= 4'd0;
            out_valid  <= 1'b0;
        end else begin
            valid_pipe <= {valid_pipe[2:0], in_valid};
            out_valid  <= valid_pipe[3];
        end
    end

    always @(posedge clk_core) begin
        row_1   <= in_row;
        row_2   <= row_1;
        row_3   <= row_2;
        row_4   <= row_3;
        out_row <= row_4;
        col_1   <= in_col;
        col_2   <= col_1;
        col_3   <= col_2;
        col_4   <= col_3;
        out_col <= col_4;
    end

    // ------------------------------------------------------------------------
    // Samples
    // ------------------------------------------------------------------------
    // Lane l reads samples c + l to c + l + 7. Columns past sample 14 read
    // zero and only occur when an issue runs past column 7. The negated
    // samples give the -x and -2x Booth multiples without a carry-in.
    wire [159:0]       window_padded = {10'd0, in_window};
    reg  [SPAN*10-1:0] sample_1;
    reg  [SPAN*10-1:0] sample_2;
    reg  [SPAN*10-1:0] sample_3;
    reg  [SPAN*11-1:0] negated_3;

    integer i;

    always @(posedge clk_core) begin
        sample_1 <= window_padded[in_col*10 +: SPAN*10];
        sample_2 <= sample_1;
        sample_3 <= sample_2;
        for (i = 0; i < SPAN; i = i + 1) begin
            negated_3[i*11 +: 11] <= 11'd0 - {1'b0, sample_2[i*10 +: 10]};
        end
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------
    // alpha and beta are multiples of 64 and the low six bits of sx4 never
    // carry into bit 10, so the phase is formed from bits 15:6 alone:
    // position = sx4/64 + alpha/64 * (c + l - 4) + beta/64 * (r - 7) + 1032
    // modulo 2^12, and Round2(sx, 10) + 64 is position[11:4].
    //
    // The products are summed as shifted copies. In four bits signed, r - 8
    // is r with bit 3 inverted, so beta * (r - 7) is (r[0] + 1) b + r[1] 2b
    // + r[2] 4b - ~r[3] 8b, and -8b = (~b << 3) + 8. Likewise alpha * (c - 4)
    // is c[0] a + c[1] 2a - ~c[2] 4a, with -4a = (~a << 2) + 4, and lane 1
    // adds one more a. The corrections join the constant, whose bits 4:2
    // hold 2 + 2 ~r[3] + ~c[2] next to bit 10.
    wire [11:0] alpha_step = {{2{in_alpha[15]}}, in_alpha[15:6]};
    wire [11:0] beta_step  = {{2{in_beta[15]}}, in_beta[15:6]};

    localparam [SUM_WIDTH-1:0] BIAS = bias(4);

    genvar lane;
    genvar t;
    genvar j;
    genvar g;

    generate
        for (lane = 0; lane < H_LANES; lane = lane + 1) begin : lane_g

            // Stage 1, phase terms to carry-save form
            wire [11:0] term0 [0:8];
            wire [11:0] term1 [0:5];
            wire [11:0] term2 [0:3];
            wire [11:0] term3 [0:2];
            wire [11:0] term4 [0:1];

            assign term0[0] = {2'b00, in_sx4[15:6]};
            assign term0[1] = in_row[0] ? {beta_step[10:0], 1'b0} : beta_step;
            assign term0[2] = in_row[1] ? {beta_step[10:0], 1'b0} : 12'd0;
            assign term0[3] = in_row[2] ? {beta_step[9:0], 2'b00} : 12'd0;
            assign term0[4] = in_row[3] ? 12'd0 : {~beta_step[8:0], 3'b000};
            assign term0[6] = in_col[1] ? {alpha_step[10:0], 1'b0} : 12'd0;
            assign term0[7] = in_col[2] ? 12'd0 : {~alpha_step[9:0], 2'b00};
            assign term0[8] = {7'b0100000, ~in_row[3], in_row[3], ~in_col[2], 2'b00};

            if (lane == 0) begin : first_g
                assign term0[5] = in_col[0] ? alpha_step : 12'd0;
            end else begin : second_g
                assign term0[5] = in_col[0] ? {alpha_step[10:0], 1'b0} : alpha_step;
            end

            for (g = 0; g < 3; g = g + 1) begin : term1_g
                assign term1[2*g]   = term0[3*g] ^ term0[3*g+1] ^ term0[3*g+2];
                assign term1[2*g+1] = carry12(term0[3*g], term0[3*g+1], term0[3*g+2]);
            end

            for (g = 0; g < 2; g = g + 1) begin : term2_g
                assign term2[2*g]   = term1[3*g] ^ term1[3*g+1] ^ term1[3*g+2];
                assign term2[2*g+1] = carry12(term1[3*g], term1[3*g+1], term1[3*g+2]);
            end

            assign term3[0] = term2[0] ^ term2[1] ^ term2[2];
            assign term3[1] = carry12(term2[0], term2[1], term2[2]);
            assign term3[2] = term2[3];
            assign term4[0] = term3[0] ^ term3[1] ^ term3[2];
            assign term4[1] = carry12(term3[0], term3[1], term3[2]);

            reg [11:0] position_sum_1;
            reg [11:0] position_carry_1;

            always @(posedge clk_core) begin
                position_sum_1   <= term4[0];
                position_carry_1 <= term4[1];
            end

            // Stage 2, phase
            // verilator lint_off UNUSEDSIGNAL
            wire [11:0] position = position_sum_1 + position_carry_1;
            // verilator lint_on UNUSEDSIGNAL
            reg  [7:0]  phase_2;

            always @(posedge clk_core) begin
                phase_2 <= position[11:4];
            end

            // Stage 3, coefficient lookup
            wire [63:0] taps_3;

            wrf_coeff u_coeff (
                .clk_core (clk_core),
                .phase    (phase_2),
                .taps     (taps_3)
            );

            // Stage 4, partial products and carry-save tree to four operands
            wire [SUM_WIDTH-1:0] level0 [0:26];
            wire [SUM_WIDTH-1:0] level1 [0:17];
            wire [SUM_WIDTH-1:0] level2 [0:11];
            wire [SUM_WIDTH-1:0] level3 [0:7];
            wire [SUM_WIDTH-1:0] level4 [0:5];
            wire [SUM_WIDTH-1:0] level5 [0:3];

            for (t = 0; t < 8; t = t + 1) begin : tap_g
                wire [7:0]  tap     = taps_3[8*t +: 8];
                // verilator lint_off UNUSEDSIGNAL
                wire [8:0]  code    = {tap, 1'b0};
                // verilator lint_on UNUSEDSIGNAL
                wire [9:0]  sample  = sample_3[(lane+t)*10 +: 10];
                wire [10:0] negated = negated_3[(lane+t)*11 +: 11];

                for (j = 0; j < digits(t); j = j + 1) begin : digit_g
                    wire [PP_WIDTH-1:0] product = booth(code[2*j +: 3], sample, negated);
                    wire [PP_WIDTH-1:0] biased  = {~product[PP_WIDTH-1], product[PP_WIDTH-2:0]};
                    assign level0[first_operand(t) + j] = {{(SUM_WIDTH-PP_WIDTH){1'b0}}, biased} << (2 * j);
                end
            end

            assign level0[26] = BIAS;

            for (g = 0; g < 9; g = g + 1) begin : level1_g
                assign level1[2*g]   = level0[3*g] ^ level0[3*g+1] ^ level0[3*g+2];
                assign level1[2*g+1] = majority(level0[3*g], level0[3*g+1], level0[3*g+2]);
            end

            for (g = 0; g < 6; g = g + 1) begin : level2_g
                assign level2[2*g]   = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
                assign level2[2*g+1] = majority(level1[3*g], level1[3*g+1], level1[3*g+2]);
            end

            for (g = 0; g < 4; g = g + 1) begin : level3_g
                assign level3[2*g]   = level2[3*g] ^ level2[3*g+1] ^ level2[3*g+2];
                assign level3[2*g+1] = majority(level2[3*g], level2[3*g+1], level2[3*g+2]);
            end

            for (g = 0; g < 2; g = g + 1) begin : level4_g
                assign level4[2*g]   = level3[3*g] ^ level3[3*g+1] ^ level3[3*g+2];
                assign level4[2*g+1] = majority(level3[3*g], level3[3*g+1], level3[3*g+2]);
            end

            assign level4[4] = level3[6];
            assign level4[5] = level3[7];

            for (g = 0; g < 2; g = g + 1) begin : level5_g
                assign level5[2*g]   = level4[3*g] ^ level4[3*g+1] ^ level4[3*g+2];
                assign level5[2*g+1] = majority(level4[3*g], level4[3*g+1], level4[3*g+2]);
            end

            reg [SUM_WIDTH-1:0] operand_4 [0:3];

            always @(posedge clk_core) begin
                operand_4[0] <= level5[0];
                operand_4[1] <= level5[1];
                operand_4[2] <= level5[2];
                operand_4[3] <= level5[3];
            end

            // Stage 5, last compression, carry-propagate add and rounding
            wire [SUM_WIDTH-1:0] level6_sum   = operand_4[0] ^ operand_4[1] ^ operand_4[2];
            wire [SUM_WIDTH-1:0] level6_carry = majority(operand_4[0], operand_4[1], operand_4[2]);
            wire [SUM_WIDTH-1:0] level7_sum   = level6_sum ^ level6_carry ^ operand_4[3];
            wire [SUM_WIDTH-1:0] level7_carry = majority(level6_sum, level6_carry, operand_4[3]);
            // verilator lint_off UNUSEDSIGNAL
            wire [SUM_WIDTH-1:0] total        = level7_sum + level7_carry;
            // verilator lint_on UNUSEDSIGNAL

            always @(posedge clk_core) begin
                out_value[16*lane +: 16] <= total[SUM_WIDTH-1:3];
            end
        end
    endgenerate

endmodule
