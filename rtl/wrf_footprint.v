// ----------------------------------------------------------------------------
// wrf_footprint.v  Descriptor check, shear setup and block projection
// ----------------------------------------------------------------------------

module wrf_footprint (
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire         scan_en,

    input  wire         desc_valid,
    output wire         desc_ready,
    input  wire [255:0] desc_data,
    input  wire         flush_active,

    input  wire [7:0]   slot_valid,
    input  wire [815:0] slot_base,
    input  wire [159:0] slot_pitch,
    input  wire [255:0] slot_size,

    output wire         fp_valid,
    input  wire         fp_ready,
    output wire         fp_occupied,
    output reg  [17:0]  fp_x0,
    output reg  [17:0]  fp_y0,
    output reg  [15:0]  fp_last_x,
    output reg  [15:0]  fp_last_y,
    output wire [2:0]   fp_slot,
    output wire [1:0]   fp_plane,
    output reg  [33:0]  fp_base,
    output reg  [9:0]   fp_pitch,
    output wire [1:0]   fp_error,
    output wire [105:0] fp_header,

    output reg          ev_accept,
    output reg          ev_slot_error,
    output reg          ev_shear_error
);

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    // A block takes thirteen cycles from acceptance to a complete record. The
    // next descriptor is taken 16 cycles after the last one at the earliest,
    // the rate that the tag stage and the gather are built for.
    localparam [3:0] STEP_DONE = 4'd12;
    localparam [3:0] STEP_FREE = 4'd14;

    reg        busy;
    reg  [3:0] step;
    reg        record_valid;
    reg        desc_ready_q;

    wire accept   = desc_valid & desc_ready;
    wire handover = record_valid & fp_ready;
    wire finish   = busy & (step >= STEP_FREE) & (~record_valid | fp_ready);

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            busy <= 1'b0;
            step <= 4'd0;
        end else if (accept) begin
            busy <= 1'b1;
            step <= 4'd0;
        end else begin
            if (finish)
                busy <= 1'b0;
            if (busy && step != 4'd15)
                step <= step + 4'd1;
        end
    end

    always @(posedge clk_core) begin
        if (!rst_core_n)
            record_valid <= 1'b0;
        else if (busy && step == STEP_DONE)
            record_valid <= 1'b1;
        else if (handover)
            record_valid <= 1'b0;
    end

    // The ready register resets to 1 and is masked by the reset, so that a
    // descriptor can be taken in the first cycle out of reset. The flush
    // masks it too, from the cycle of the CTRL.FLUSH write.
    always @(posedge clk_core) begin
        if (!rst_core_n)
            desc_ready_q <= 1'b1;
        else if (busy)
            desc_ready_q <= finish & ~flush_active;
        else
            desc_ready_q <= ~accept & ~flush_active;
    end

    assign desc_ready  = desc_ready_q & rst_core_n & ~flush_active;
    assign fp_valid    = record_valid;

    // An accepted block that the tag stage has not yet taken, for which the
    // flush waits.
    assign fp_occupied = busy | record_valid;

    // ------------------------------------------------------------------------
    // Descriptor register
    // ------------------------------------------------------------------------

    reg  [15:0] pos_x;
    reg  [15:0] pos_y;
    reg  [1:0]  plane;
    reg  [2:0]  slot;
    reg         compound;
    reg  [7:0]  tag;
    reg  [31:0] mat0;
    reg  [31:0] mat1;
    reg  [31:0] mat2;
    reg  [31:0] mat3;
    reg  [31:0] mat4;
    reg  [31:0] mat5;

    // Loaded in every cycle with desc_ready high, then held while the block
    // is worked on.
    wire desc_clk;

    wrf_clock_gate u_desc_gate (
        .clk       (clk_core),
        .enable    (desc_ready_q),
        .scan_en   (scan_en),
        .gated_clk (desc_clk)
    );

    always @(posedge desc_clk) begin
        pos_x    <= desc_data[15:0];
        pos_y    <= desc_data[31:16];
        plane    <= desc_data[33:32];
        slot     <= desc_data[36:34];
        compound <= desc_data[37];
        tag      <= desc_data[47:40];
        mat0     <= desc_data[95:64];
        mat1     <= desc_data[127:96];
        mat2     <= desc_data[159:128];
        mat3     <= desc_data[191:160];
        mat4     <= desc_data[223:192];
        mat5     <= desc_data[255:224];
    end

    wire unused_reserved = &{desc_data[63:48], desc_data[39:38]};

    assign fp_slot  = slot;
    assign fp_plane = plane;

    // ------------------------------------------------------------------------
    // Slot registers
    // ------------------------------------------------------------------------

    // Captured once, in the cycle after acceptance, so a later register write
    // does not reach a block already taken.
    wire load_slot = busy & (step == 4'd0);

    reg  [15:0] width;
    reg  [15:0] height;
    reg         slot_error;

    wire slot_clk;

    wrf_clock_gate u_slot_gate (
        .clk       (clk_core),
        .enable    (load_slot),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
    );

    // Fields of the block's slot and plane, one-hot AND-OR selects
    reg  [31:0] pick_size;
    reg  [9:0]  pick_pitch;
    reg  [33:0] pick_base;
    reg         pick_valid;
    integer     pick;

    always @(*) begin
        pick_size  = 32'd0;
        pick_pitch = 10'd0;
        pick_base  = 34'd0;
        pick_valid = 1'b0;
        for (pick = 0; pick < 8; pick = pick + 1) begin
            pick_size  = pick_size | ({32{slot == pick[2:0]}} & slot_size[32 * pick +: 32]);
            pick_valid = pick_valid | (slot == pick[2:0] && slot_valid[pick]);
            pick_pitch = pick_pitch | ({10{slot == pick[2:0] && plane == 2'd0}} & slot_pitch[20 * pick +: 10]) |
                                      ({10{slot == pick[2:0] && plane != 2'd0}} & slot_pitch[20 * pick + 10 +: 10]);
            pick_base  = pick_base | ({34{slot == pick[2:0] && plane == 2'd0}} & slot_base[102 * pick +: 34]) |
                                     ({34{slot == pick[2:0] && plane == 2'd1}} & slot_base[102 * pick + 34 +: 34]) |
                                     ({34{slot == pick[2:0] && plane[1]}} & slot_base[102 * pick + 68 +: 34]);
        end
    end

    always @(posedge slot_clk) begin
        width      <= pick_size[15:0];
        height     <= pick_size[31:16];
        fp_pitch   <= pick_pitch;
        fp_base    <= pick_base;
        slot_error <= plane == 2'd3 || !pick_valid || pick_size[15:0] == 16'd0 || pick_size[31:16] == 16'd0;
    end

    // Plane size, luma or subsampled chroma
    wire        subsampled  = plane != 2'd0;
    wire [15:0] width_half  = {1'b0, width[15:1]} + {15'd0, width[0]};
    wire [15:0] height_half = {1'b0, height[15:1]} + {15'd0, height[0]};
    wire [15:0] width_dn    = width - 16'd1;
    wire [15:0] height_dn   = height - 16'd1;

    reg  [16:0] edge_x;
    reg  [16:0] edge_y;

    always @(posedge clk_core) begin
        fp_last_x <= subsampled ? {1'b0, width_dn[15:1]} : width_dn;
        fp_last_y <= subsampled ? {1'b0, height_dn[15:1]} : height_dn;
        edge_x    <= subsampled ? {1'b0, width_half} : {1'b0, width};
        edge_y    <= subsampled ? {1'b0, height_half} : {1'b0, height};
    end

    // ------------------------------------------------------------------------
    // Parameter decode
    // ------------------------------------------------------------------------

    // Round2Signed(value, 6): the carry out of the low six bits after adding
    // 32, less one for a negative value
    function [9:0] round6;
        input [15:0] value;
        begin
            round6 = value[15:6] + {9'd0, value[5] & (~value[15] | value[4:0] != 5'd0)};
        end
    endfunction

    function [9:0] magnitude;
        input [9:0] value;
        begin
            magnitude = value[9] ? 10'd0 - value : value;
        end
    endfunction

    // Within the supported range the affine terms fit the widths below, and
    // mat2 - 65536 and mat5 - 65536 are their own low 14 bits.
    wire [13:0] alpha0  = mat2[13:0];
    wire [13:0] beta0   = mat3[13:0];
    wire [13:0] shear_y = mat4[13:0];
    wire [13:0] scale_y = mat5[13:0];

    wire mat2_in_range = $signed(mat2) >= 32'sd57345 && $signed(mat2) <= 32'sd73727;
    wire mat5_in_range = $signed(mat5) >= 32'sd57345 && $signed(mat5) <= 32'sd73727;
    wire mat3_in_range = $signed(mat3) >= -32'sd8191 && $signed(mat3) <= 32'sd8191;
    wire mat4_in_range = $signed(mat4) >= -32'sd8191 && $signed(mat4) <= 32'sd8191;
    wire mat0_in_range = mat0[31:24] == {8{mat0[23]}};
    wire mat1_in_range = mat1[31:24] == {8{mat1[23]}};

    reg         range_error;
    reg  [17:0] source_x;
    reg  [17:0] source_y;
    reg  [18:0] corner_x;
    reg  [18:0] corner_y;
    reg         long_divisor;
    reg  [8:0]  lut_index;
    reg  [9:0]  alpha;
    reg  [9:0]  beta;
    reg         gamma_negative;
    reg         delta_negative;

    always @(posedge clk_core) begin
        range_error    <= ~(mat0_in_range & mat1_in_range & mat2_in_range & mat3_in_range &
                            mat4_in_range & mat5_in_range);
        source_x       <= ({2'd0, pos_x} + 18'd4) << subsampled;
        source_y       <= ({2'd0, pos_y} + 18'd4) << subsampled;
        corner_x       <= ({3'd0, pos_x} - 19'd3) << subsampled;
        corner_y       <= ({3'd0, pos_y} - 19'd3) << subsampled;
        long_divisor   <= mat2[16];
        lut_index      <= mat2[16] ? {1'b0, mat2[15:8]} + {8'd0, mat2[7]} : {1'b0, mat2[14:7]} + {8'd0, mat2[6]};
        alpha          <= round6({{2{alpha0[13]}}, alpha0});
        beta           <= round6({{2{beta0[13]}}, beta0});
        gamma_negative <= shear_y[13];
        delta_negative <= (beta0[13] ^ shear_y[13]) && beta0 != 14'd0 && shear_y != 14'd0;
    end

    // ------------------------------------------------------------------------
    // Divisor table
    // ------------------------------------------------------------------------

    // Div_Lut of the setup shear process, AV1 Bitstream and Decoding Process
    // Specification, section 7.11.3.6. With mat2 between 57345 and 73727 only
    // entries 0 to 32 and 192 to 256 can be selected, so the others are left
    // out.
    function [14:0] div_lut;
        input [8:0] index;
        begin
            case (index)
            9'd0:   div_lut = 15'd16384;
            9'd1:   div_lut = 15'd16320;
            9'd2:   div_lut = 15'd16257;
            9'd3:   div_lut = 15'd16194;
            9'd4:   div_lut = 15'd16132;
            9'd5:   div_lut = 15'd16070;
            9'd6:   div_lut = 15'd16009;
            9'd7:   div_lut = 15'd15948;
            9'd8:   div_lut = 15'd15888;
            9'd9:   div_lut = 15'd15828;
            9'd10:  div_lut = 15'd15768;
            9'd11:  div_lut = 15'd15709;
            9'd12:  div_lut = 15'd15650;
            9'd13:  div_lut = 15'd15592;
            9'd14:  div_lut = 15'd15534;
            9'd15:  div_lut = 15'd15477;
            9'd16:  div_lut = 15'd15420;
            9'd17:  div_lut = 15'd15364;
            9'd18:  div_lut = 15'd15308;
            9'd19:  div_lut = 15'd15252;
            9'd20:  div_lut = 15'd15197;
            9'd21:  div_lut = 15'd15142;
            9'd22:  div_lut = 15'd15087;
            9'd23:  div_lut = 15'd15033;
            9'd24:  div_lut = 15'd14980;
            9'd25:  div_lut = 15'd14926;
            9'd26:  div_lut = 15'd14873;
            9'd27:  div_lut = 15'd14821;
            9'd28:  div_lut = 15'd14769;
            9'd29:  div_lut = 15'd14717;
            9'd30:  div_lut = 15'd14665;
            9'd31:  div_lut = 15'd14614;
            9'd32:  div_lut = 15'd14564;
            9'd192: div_lut = 15'd9362;
            9'd193: div_lut = 15'd9341;
            9'd194: div_lut = 15'd9321;
            9'd195: div_lut = 15'd9300;
            9'd196: div_lut = 15'd9279;
            9'd197: div_lut = 15'd9259;
            9'd198: div_lut = 15'd9239;
            9'd199: div_lut = 15'd9218;
            9'd200: div_lut = 15'd9198;
            9'd201: div_lut = 15'd9178;
            9'd202: div_lut = 15'd9158;
            9'd203: div_lut = 15'd9138;
            9'd204: div_lut = 15'd9118;
            9'd205: div_lut = 15'd9098;
            9'd206: div_lut = 15'd9079;
            9'd207: div_lut = 15'd9059;
            9'd208: div_lut = 15'd9039;
            9'd209: div_lut = 15'd9020;
            9'd210: div_lut = 15'd9001;
            9'd211: div_lut = 15'd8981;
            9'd212: div_lut = 15'd8962;
            9'd213: div_lut = 15'd8943;
            9'd214: div_lut = 15'd8924;
            9'd215: div_lut = 15'd8905;
            9'd216: div_lut = 15'd8886;
            9'd217: div_lut = 15'd8867;
            9'd218: div_lut = 15'd8849;
            9'd219: div_lut = 15'd8830;
            9'd220: div_lut = 15'd8812;
            9'd221: div_lut = 15'd8793;
            9'd222: div_lut = 15'd8775;
            9'd223: div_lut = 15'd8756;
            9'd224: div_lut = 15'd8738;
            9'd225: div_lut = 15'd8720;
            9'd226: div_lut = 15'd8702;
            9'd227: div_lut = 15'd8684;
            9'd228: div_lut = 15'd8666;
            9'd229: div_lut = 15'd8648;
            9'd230: div_lut = 15'd8630;
            9'd231: div_lut = 15'd8613;
            9'd232: div_lut = 15'd8595;
            9'd233: div_lut = 15'd8577;
            9'd234: div_lut = 15'd8560;
            9'd235: div_lut = 15'd8542;
            9'd236: div_lut = 15'd8525;
            9'd237: div_lut = 15'd8508;
            9'd238: div_lut = 15'd8490;
            9'd239: div_lut = 15'd8473;
            9'd240: div_lut = 15'd8456;
            9'd241: div_lut = 15'd8439;
            9'd242: div_lut = 15'd8422;
            9'd243: div_lut = 15'd8405;
            9'd244: div_lut = 15'd8389;
            9'd245: div_lut = 15'd8372;
            9'd246: div_lut = 15'd8355;
            9'd247: div_lut = 15'd8339;
            9'd248: div_lut = 15'd8322;
            9'd249: div_lut = 15'd8306;
            9'd250: div_lut = 15'd8289;
            9'd251: div_lut = 15'd8273;
            9'd252: div_lut = 15'd8257;
            9'd253: div_lut = 15'd8240;
            9'd254: div_lut = 15'd8224;
            9'd255: div_lut = 15'd8208;
            9'd256: div_lut = 15'd8192;
            default: div_lut = 15'd0;
            endcase
        end
    endfunction

    reg  [14:0] div_factor;
    reg         shape_error;

    // Horizontal shear limit, 4 |alpha| + 7 |beta| < 65536, in units of 64
    always @(posedge clk_core) begin
        div_factor  <= div_lut(lut_index);
        shape_error <= {magnitude(alpha), 2'b00} + {magnitude(beta), 3'b000} - {3'b000, magnitude(beta)} >= 13'd1024;
    end

    // ------------------------------------------------------------------------
    // Shared multiply-accumulate
    // ------------------------------------------------------------------------

    // One product a * b per cycle into a carry-save accumulator, modulo 2^42,
    // which holds every sum below. The operands are loaded at the listed step,
    // the partial products are reduced over the next two cycles, and the
    // converter gives each sum in binary two cycles after its last product.
    //   step 0  mat3 * mat4             P
    //   step 1  alpha0 * srcX           dstX
    //   step 2  mat3 * srcY             dstX
    //   step 3  divFactor * mat4        gamma sum
    //   step 5  P * divFactor           delta sum, P read from the converter
    //   step 6  mat4 * srcX             dstY
    //   step 7  (mat5 - 65536) * srcY   dstY
    reg  [27:0] mac_a;
    reg  [7:0]  booth_one;
    reg  [7:0]  booth_two;
    reg  [7:0]  booth_neg;
    reg  [41:0] product;

    reg  [27:0] operand_a;
    reg  [15:0] operand_b;

    always @(*) begin
        case (step)
        4'd0:    operand_a = {{14{beta0[13]}}, beta0};
        4'd1:    operand_a = {10'd0, source_x};
        4'd2:    operand_a = {10'd0, source_y};
        4'd3:    operand_a = {13'd0, div_factor};
        4'd5:    operand_a = product[27:0];
        4'd6:    operand_a = {10'd0, source_x};
        default: operand_a = {10'd0, source_y};
        endcase
        case (step)
        4'd0:    operand_b = {{2{shear_y[13]}}, shear_y};
        4'd1:    operand_b = {{2{alpha0[13]}}, alpha0};
        4'd2:    operand_b = {{2{beta0[13]}}, beta0};
        4'd3:    operand_b = {{2{shear_y[13]}}, shear_y};
        4'd5:    operand_b = {1'b0, div_factor};
        4'd6:    operand_b = {{2{shear_y[13]}}, shear_y};
        default: operand_b = {{2{scale_y[13]}}, scale_y};
        endcase
    end

    // Radix-4 Booth digits of b, then partial products inverted for a
    // negative digit with the +1 placed in the correction row. The
    // multiplicand fits 28 bits, so each product is 29 bits wide. Instead of
    // being sign-extended, each has its sign bit inverted, and the correction
    // row adds the sum of -2^(2d + 28), modulo 2^42, once for all eight.
    wire [16:0] booth_bits = {operand_b, 1'b0};
    wire [7:0]  digit_one;
    wire [7:0]  digit_two;
    wire [7:0]  digit_neg;
    wire [41:0] partial [0:7];
    wire [41:0] correction;

    genvar d;
    generate
        for (d = 0; d < 8; d = d + 1) begin : g_digit
            assign digit_one[d] = booth_bits[2 * d + 1] ^ booth_bits[2 * d];
            assign digit_two[d] = (booth_bits[2 * d + 2] & ~booth_bits[2 * d + 1] & ~booth_bits[2 * d]) |
                                  (~booth_bits[2 * d + 2] & booth_bits[2 * d + 1] & booth_bits[2 * d]);
            assign digit_neg[d] = booth_bits[2 * d + 2];

            wire [28:0] select = ({29{booth_one[d]}} & {mac_a[27], mac_a}) | ({29{booth_two[d]}} & {mac_a, 1'b0});
            wire [28:0] signed_select = select ^ {29{booth_neg[d]}};
            assign partial[d] = {13'd0, ~signed_select[28], signed_select[27:0]} << (2 * d);
            assign correction[2 * d]     = booth_neg[d];
            assign correction[2 * d + 1] = 1'b0;
        end
    endgenerate

    assign correction[41:16] = {14'h2AAB, 12'd0};

    always @(posedge clk_core) begin
        if (busy && step <= 4'd7) begin
            mac_a     <= operand_a;
            booth_one <= digit_one;
            booth_two <= digit_two;
            booth_neg <= digit_neg;
        end
    end

    // Carry-save rows: x + y + z = sum + carry
    function [83:0] compress;
        input [41:0] x;
        input [41:0] y;
        input [41:0] z;
        begin
            compress = {x ^ y ^ z, (x[40:0] & y[40:0]) | (x[40:0] & z[40:0]) | (y[40:0] & z[40:0]), 1'b0};
        end
    endfunction

    // First stage, nine rows to three
    wire [83:0] level1_0 = compress(partial[0], partial[1], partial[2]);
    wire [83:0] level1_1 = compress(partial[3], partial[4], partial[5]);
    wire [83:0] level1_2 = compress(partial[6], partial[7], correction);
    wire [83:0] level2_0 = compress(level1_0[83:42], level1_0[41:0], level1_1[83:42]);
    wire [83:0] level2_1 = compress(level1_1[41:0], level1_2[83:42], level1_2[41:0]);
    wire [83:0] level3_0 = compress(level2_0[83:42], level2_0[41:0], level2_1[83:42]);

    reg  [41:0] rows_0;
    reg  [41:0] rows_1;
    reg  [41:0] rows_2;

    always @(posedge clk_core) begin
        rows_0 <= level3_0[83:42];
        rows_1 <= level3_0[41:0];
        rows_2 <= level2_1[41:0];
    end

    // Accumulator start value for the first product of each sum
    reg         acc_load;
    reg         acc_first;
    reg  [41:0] start_sum;
    reg  [41:0] start_carry;

    always @(*) begin
        acc_load    = 1'b1;
        acc_first   = 1'b1;
        start_sum   = 42'd0;
        start_carry = 42'd0;
        case (step)
        4'd2: ;
        4'd3: begin
            start_sum   = {{7{corner_x[18]}}, corner_x, 16'd0};
            start_carry = {{10{mat0[31]}}, mat0};
        end
        4'd5:
            start_sum = (long_divisor ? 42'd8192 : 42'd4096) - {41'd0, gamma_negative};
        4'd7:
            start_sum = (long_divisor ? 42'h2000_0000 : 42'h1000_0000) - {41'd0, delta_negative};
        4'd8: begin
            start_sum   = {{7{corner_y[18]}}, corner_y, 16'd0};
            start_carry = {{10{mat1[31]}}, mat1};
        end
        4'd4,
        4'd9:
            acc_first = 1'b0;
        default:
            acc_load = 1'b0;
        endcase
    end

    reg  [41:0] acc_sum;
    reg  [41:0] acc_carry;

    wire [41:0] add_sum   = acc_first ? start_sum : acc_sum;
    wire [41:0] add_carry = acc_first ? start_carry : acc_carry;

    // Second stage, three rows and the accumulator to two
    wire [83:0] level4 = compress(rows_0, rows_1, rows_2);
    wire [83:0] level5 = compress(level4[83:42], level4[41:0], add_sum);
    wire [83:0] level6 = compress(level5[83:42], level5[41:0], add_carry);

    always @(posedge clk_core) begin
        if (busy && acc_load) begin
            acc_sum   <= level6[83:42];
            acc_carry <= level6[41:0];
        end
    end

    // Carry-propagate conversion over two cycles
    reg  [21:0] low_sum;
    reg  [20:0] high_sum;
    reg  [20:0] high_carry;

    always @(posedge clk_core) begin
        low_sum    <= {1'b0, acc_sum[20:0]} + {1'b0, acc_carry[20:0]};
        high_sum   <= acc_sum[41:21];
        high_carry <= acc_carry[41:21];
        product    <= {high_sum + high_carry + {20'd0, low_sum[21]}, low_sum[20:0]};
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    // The start values already hold the rounding terms and the -7 of the
    // footprint origin, so each result is a shift of the converted sum.
    wire [20:0] origin    = subsampled ? product[37:17] : product[36:16];
    wire [15:6] phase     = subsampled ? product[16:7] : product[15:6];
    wire [15:0] gamma_sum = long_divisor ? product[29:14] : product[28:13];
    wire [12:0] delta_sum = long_divisor ? {product[41], product[41:30]} : product[41:29];

    // Bits 5 to 0 of sx4 and sy4 cannot reach a filter phase, because the
    // shear terms are multiples of 64, so the header carries them as zero.
    reg  [15:6] sx4;
    reg  [15:6] sy4;
    reg  [9:0]  gamma;
    reg  [15:0] delta_full;
    reg  [9:0]  delta;
    reg  [16:0] skew_low;
    reg  [16:0] skew_high;
    reg         skew_error;

    always @(posedge clk_core) begin
        if (busy && step == 4'd7) begin
            sx4 <= phase;
            if ($signed(origin) < -21'sd24)
                fp_x0 <= -18'sd24;
            else if ($signed(origin) > $signed({4'd0, edge_x}))
                fp_x0 <= {1'b0, edge_x};
            else
                fp_x0 <= origin[17:0];
        end
    end

    always @(posedge clk_core) begin
        if (busy && step == 4'd12) begin
            sy4 <= phase;
            if ($signed(origin) < -21'sd15)
                fp_y0 <= -18'sd15;
            else if ($signed(origin) > $signed({4'd0, edge_y}))
                fp_y0 <= {1'b0, edge_y};
            else
                fp_y0 <= origin[17:0];
        end
    end

    // The vertical shear is invalid when |gamma| / 64 + Round2(|delta0|, 6)
    // reaches 256, that is when |mat5 - 65536 - q| >= 16352 - |gamma|, with q
    // the rounded delta sum. The bounds on q are set up from gamma first, so
    // the check takes no extra cycle after the delta sum.
    wire [16:0] skew_margin = 17'd16352 - {1'b0, magnitude(gamma), 6'd0};

    always @(posedge clk_core) begin
        if (busy && step == 4'd8)
            gamma <= round6(gamma_sum);
        skew_low  <= {{3{scale_y[13]}}, scale_y} - skew_margin;
        skew_high <= {{3{scale_y[13]}}, scale_y} + skew_margin;
        if (busy && step == 4'd10) begin
            delta_full <= {{2{scale_y[13]}}, scale_y} - {{3{delta_sum[12]}}, delta_sum};
            skew_error <= $signed({{4{delta_sum[12]}}, delta_sum}) <= $signed(skew_low) ||
                          $signed({{4{delta_sum[12]}}, delta_sum}) >= $signed(skew_high);
        end
        delta <= round6(delta_full);
    end

    // ------------------------------------------------------------------------
    // Record and events
    // ------------------------------------------------------------------------

    wire shear_error = range_error | shape_error | skew_error;

    assign fp_error  = slot_error ? 2'd1 : shear_error ? 2'd2 : 2'd0;
    assign fp_header = {tag, slot_error | shear_error, compound, sy4, 6'd0, sx4, 6'd0,
                        delta, 6'd0, gamma, 6'd0, beta, 6'd0, alpha, 6'd0};

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            ev_accept      <= 1'b0;
            ev_slot_error  <= 1'b0;
            ev_shear_error <= 1'b0;
        end else begin
            ev_accept      <= accept;
            ev_slot_error  <= handover & slot_error;
            ev_shear_error <= handover & ~slot_error & shear_error;
        end
    end

endmodule
