// ----------------------------------------------------------------------------
// wrf_vfilter.v  Vertical eight-tap warp filter
// ----------------------------------------------------------------------------

module wrf_vfilter (
    input  wire         clk_core,
    input  wire         rst_core_n,

    input  wire         in_valid,
    input  wire [127:0] in_column,
    input  wire [2:0]   in_row,
    input  wire [2:0]   in_col,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [15:0]  in_sy4,
    input  wire [15:0]  in_gamma,
    input  wire [15:0]  in_delta,
    // verilator lint_on UNUSEDSIGNAL
    input  wire         in_compound,

    output reg          out_valid,
    output reg  [2:0]   out_row,
    output reg  [2:0]   out_col,
    output reg  [15:0]  out_sample
);

    // An issue with in_valid high in cycle n leaves with out_valid high in
    // cycle n + 4.

    // ------------------------------------------------------------------------
    // Widths
    // ------------------------------------------------------------------------
    // Every phase sums to 128 with at most 47 in negative taps, so for any
    // 16-bit input the sum v lies within +-(175 + 47) * 32768 and fits 24 bits
    // signed. With h in -6010 to 22378, as the horizontal pass gives, v lies
    // in -2103516 to 4198620.
    localparam SUM_WIDTH = 24;
    localparam PP_WIDTH  = 18;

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
    // value plus 2^17. The constant operand takes those offsets back out and
    // carries the rounding term, 2^6 for Round2(v, 7) and 2^10 for
    // Round2(v, 11).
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

    // Radix-4 Booth digit: bits {y[2j+1], y[2j], y[2j-1]} select 0, +-h or
    // +-2h, with -h taken from its registered negation.
    function [PP_WIDTH-1:0] booth;
        input [2:0]  code;
        input [15:0] value;
        input [16:0] negated;
        reg plus_one;
        reg plus_two;
        reg minus_one;
        reg minus_two;
        begin
            plus_one  = ~code[2] & (code[1] ^ code[0]);
            plus_two  = ~code[2] & code[1] & code[0];
            minus_one = code[2] & (code[1] ^ code[0]);
            minus_two = code[2] & ~code[1] & ~code[0];
            booth = ({PP_WIDTH{plus_one}}  & {{2{value[15]}}, value})
                  | ({PP_WIDTH{plus_two}}  & {value[15], value, 1'b0})
                  | ({PP_WIDTH{minus_one}} & {negated[16], negated})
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

    // A compound sample carries an offset of 24576 (2^14 + 2^13), added here
    // ahead of the rounding, so that every value fits 16 bits unsigned.
    localparam [SUM_WIDTH-1:0] BIAS_COMPOUND = bias(64 + (24576 << 7));
    localparam [SUM_WIDTH-1:0] BIAS_SINGLE   = bias(1024);

    // ------------------------------------------------------------------------
    // Valid, row and column
    // ------------------------------------------------------------------------
    reg       valid_1;
    reg       valid_2;
    reg       valid_3;
    reg [2:0] row_1;
    reg [2:0] row_2;
    reg [2:0] row_3;
    reg [2:0] col_1;
    reg [2:0] col_2;
    reg [2:0] col_3;
    reg       compound_1;
    reg       compound_2;
    reg       compound_3;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            valid_1   <= 1'b0;
            valid_2   <= 1'b0;
            valid_3   <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            valid_1   <= in_valid;
            valid_2   <= valid_1;
            valid_3   <= valid_2;
            out_valid <= valid_3;
        end
    end

    always @(posedge clk_core) begin
        row_1      <= in_row;
        row_2      <= row_1;
        row_3      <= row_2;
        out_row    <= row_3;
        col_1      <= in_col;
        col_2      <= col_1;
        col_3      <= col_2;
        out_col    <= col_3;
        compound_1 <= in_compound;
        compound_2 <= compound_1;
        compound_3 <= compound_2;
    end

    // ------------------------------------------------------------------------
    // Stage 1, phase
    // ------------------------------------------------------------------------
    // gamma and delta are multiples of 64 and the low six bits of sy4 never
    // carry into bit 10, so the phase is formed from bits 15:6 alone:
    // position = sy4/64 + gamma/64 * (c - 4) + delta/64 * (r - 4) + 1032
    // modulo 2^12, and Round2(sy, 10) + 64 is position[11:4]. For 0 to 7,
    // c - 4 in three bits signed is c with bit 2 inverted, so gamma * (c - 4)
    // is c[0] g + c[1] 2g - ~c[2] 4g, and -4g = (~g << 2) + 4. The two
    // corrections of 4 join the constant, whose bits 4:2 hold 2 + ~c[2] +
    // ~r[2] next to bit 10.
    wire [11:0] gamma_step = {{2{in_gamma[15]}}, in_gamma[15:6]};
    wire [11:0] delta_step = {{2{in_delta[15]}}, in_delta[15:6]};
    wire [11:0] term0 [0:7];
    wire [11:0] term1 [0:5];
    wire [11:0] term2 [0:3];
    wire [11:0] term3 [0:2];
    wire [11:0] term4 [0:1];

    genvar t;
    genvar j;
    genvar g;

    assign term0[0] = {2'b00, in_sy4[15:6]};
    assign term0[1] = in_col[0] ? gamma_step : 12'd0;
    assign term0[2] = in_col[1] ? {gamma_step[10:0], 1'b0} : 12'd0;
    assign term0[3] = in_col[2] ? 12'd0 : {~gamma_step[9:0], 2'b00};
    assign term0[4] = in_row[0] ? delta_step : 12'd0;
    assign term0[5] = in_row[1] ? {delta_step[10:0], 1'b0} : 12'd0;
    assign term0[6] = in_row[2] ? 12'd0 : {~delta_step[9:0], 2'b00};
    assign term0[7] = {7'b0100000, ~(in_col[2] | in_row[2]), in_col[2] | in_row[2], in_col[2] ^ in_row[2], 2'b00};

    for (g = 0; g < 2; g = g + 1) begin : term1_g
        assign term1[2*g]   = term0[3*g] ^ term0[3*g+1] ^ term0[3*g+2];
        assign term1[2*g+1] = carry12(term0[3*g], term0[3*g+1], term0[3*g+2]);
    end

    assign term1[4] = term0[6];
    assign term1[5] = term0[7];

    for (g = 0; g < 2; g = g + 1) begin : term2_g
        assign term2[2*g]   = term1[3*g] ^ term1[3*g+1] ^ term1[3*g+2];
        assign term2[2*g+1] = carry12(term1[3*g], term1[3*g+1], term1[3*g+2]);
    end

    assign term3[0] = term2[0] ^ term2[1] ^ term2[2];
    assign term3[1] = carry12(term2[0], term2[1], term2[2]);
    assign term3[2] = term2[3];
    assign term4[0] = term3[0] ^ term3[1] ^ term3[2];
    assign term4[1] = carry12(term3[0], term3[1], term3[2]);

    // verilator lint_off UNUSEDSIGNAL
    wire [11:0] position = term4[0] + term4[1];
    // verilator lint_on UNUSEDSIGNAL

    reg [7:0]   phase_1;
    reg [127:0] column_1;

    always @(posedge clk_core) begin
        phase_1  <= position[11:4];
        column_1 <= in_column;
    end

    // ------------------------------------------------------------------------
    // Stage 2, coefficient lookup and negated inputs
    // ------------------------------------------------------------------------
    wire [63:0]  taps_2;
    reg  [127:0] column_2;
    reg  [135:0] negated_2;

    wrf_coeff u_coeff (
        .clk_core (clk_core),
        .phase    (phase_1),
        .taps     (taps_2)
    );

    integer i;

    always @(posedge clk_core) begin
        column_2 <= column_1;
        for (i = 0; i < 8; i = i + 1) begin
            negated_2[i*17 +: 17] <= 17'd0 - {column_1[i*16+15], column_1[i*16 +: 16]};
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3, partial products and carry-save tree to three operands
    // ------------------------------------------------------------------------
    wire [SUM_WIDTH-1:0] level0 [0:26];
    wire [SUM_WIDTH-1:0] level1 [0:17];
    wire [SUM_WIDTH-1:0] level2 [0:11];
    wire [SUM_WIDTH-1:0] level3 [0:7];
    wire [SUM_WIDTH-1:0] level4 [0:5];
    wire [SUM_WIDTH-1:0] level5 [0:3];

    generate
        for (t = 0; t < 8; t = t + 1) begin : tap_g
            wire [7:0]  tap     = taps_2[8*t +: 8];
            // verilator lint_off UNUSEDSIGNAL
            wire [8:0]  code    = {tap, 1'b0};
            // verilator lint_on UNUSEDSIGNAL
            wire [15:0] value   = column_2[16*t +: 16];
            wire [16:0] negated = negated_2[17*t +: 17];

            for (j = 0; j < digits(t); j = j + 1) begin : digit_g
                wire [PP_WIDTH-1:0] product = booth(code[2*j +: 3], value, negated);
                wire [PP_WIDTH-1:0] biased  = {~product[PP_WIDTH-1], product[PP_WIDTH-2:0]};
                assign level0[first_operand(t) + j] = {{(SUM_WIDTH-PP_WIDTH){1'b0}}, biased} << (2 * j);
            end
        end

        assign level0[26] = compound_2 ? BIAS_COMPOUND : BIAS_SINGLE;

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
    endgenerate

    wire [SUM_WIDTH-1:0] level6_sum   = level5[0] ^ level5[1] ^ level5[2];
    wire [SUM_WIDTH-1:0] level6_carry = majority(level5[0], level5[1], level5[2]);

    reg [SUM_WIDTH-1:0] operand_3 [0:2];

    always @(posedge clk_core) begin
        operand_3[0] <= level6_sum;
        operand_3[1] <= level6_carry;
        operand_3[2] <= level5[3];
    end

    // ------------------------------------------------------------------------
    // Stage 4, last compression, carry-propagate add, rounding and clip
    // ------------------------------------------------------------------------
    wire [SUM_WIDTH-1:0] level7_sum   = operand_3[0] ^ operand_3[1] ^ operand_3[2];
    wire [SUM_WIDTH-1:0] level7_carry = majority(operand_3[0], operand_3[1], operand_3[2]);
    // verilator lint_off UNUSEDSIGNAL
    wire [SUM_WIDTH-1:0] total        = level7_sum + level7_carry;
    // verilator lint_on UNUSEDSIGNAL

    // A compound sample is Round2(v, 7) + 24576, between 8142 and 57378. A
    // single reference sample is Round2(v, 11) clipped to 0 to 1023.
    wire       below_zero = total[23];
    wire       above_max  = |total[22:21];
    wire [9:0] clipped    = below_zero ? 10'd0 : (above_max ? 10'd1023 : total[20:11]);

    always @(posedge clk_core) begin
        if (compound_3) begin
            out_sample <= total[22:7];
        end else begin
            out_sample <= {6'd0, clipped};
        end
    end

endmodule
