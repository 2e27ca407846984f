// ----------------------------------------------------------------------------
// wrf_gather.v  Bank reads, row rotation and row bus
// ----------------------------------------------------------------------------

module wrf_gather (
    input  wire           clk_core,
    input  wire           rst_core_n,
    input  wire           scan_en,

    // Block queue head
    input  wire           q_valid,
    output wire           q_take,
    input  wire [17:0]    q_x0,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [17:0]    q_y0,
    input  wire [12:0]    q_gx_lo,
    input  wire [12:0]    q_gx_hi,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [15:0]    q_last_x,
    input  wire [15:0]    q_last_y,
    input  wire [13:0]    q_ly_lo,
    input  wire [105:0]   q_header,
    input  wire           q_error,
    input  wire [69:0]    q_line,
    input  wire [9:0]     q_line_used,

    // Line state
    input  wire [127:0]   line_ready,
    input  wire [127:0]   line_error,

    // Line release
    output reg            rel_valid,
    input  wire           rel_ready,
    output wire [69:0]    rel_line,
    output wire [9:0]     rel_used,

    // Fill writes
    input  wire           fw_valid,
    output wire           fw_ready,
    input  wire [2:0]     fw_bank,
    input  wire [7:0]     fw_addr,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [127:0]   fw_data,
    // verilator lint_on UNUSEDSIGNAL

    // Row bus
    output reg  [3:0]     row_valid,
    output reg            row_header,
    output reg  [6:0]     row_addr,
    output wire [239:0]   row_data,
    input  wire [3:0]     slot_free,

    output wire           gather_busy
);

    // ------------------------------------------------------------------------
    // Header fields
    // ------------------------------------------------------------------------

    // Only the tag, the flags and bits 15 to 6 of the shear and phase terms
    // of a header can be nonzero, so only these are stored.
    function [69:0] header_pack;
        // verilator lint_off UNUSEDSIGNAL
        input [105:0] word;
        // verilator lint_on UNUSEDSIGNAL
        begin
            header_pack = {word[105:86], word[79:70], word[63:54], word[47:38], word[31:22], word[15:6]};
        end
    endfunction

    function [105:0] header_unpack;
        input [69:0] fields;
        begin
            header_unpack = {fields[69:50], 6'd0, fields[49:40], 6'd0, fields[39:30], 6'd0,
                             fields[29:20], 6'd0, fields[19:10], 6'd0, fields[9:0], 6'd0};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Pending block
    // ------------------------------------------------------------------------

    reg           pend_valid;
    reg           pend_done;
    reg  [17:0]   pend_x0_n;
    reg  [15:0]   pend_last_x_n;
    reg  [5:0]    pend_y0_n;
    reg  [15:0]   pend_last_y_n;
    reg  [13:0]   pend_ly_lo_n;
    reg  [2:0]    pend_gx_lo_n;
    reg  [2:0]    pend_gx_hi_n;
    reg  [69:0]   pend_header_n;
    reg           pend_error_n;
    reg  [4:0]    pend_set_n;
    reg  [19:0]   pend_way_n;
    reg  [9:0]    pend_used_n;

    reg           running;
    wire          issue_header;

    // No block is taken and no fill write accepted while in reset.
    always @(posedge clk_core) begin
        if (!rst_core_n)
            running <= 1'b0;
        else
            running <= 1'b1;
    end

    assign q_take = q_valid & ~pend_valid & running;

    always @(posedge clk_core) begin
        if (!rst_core_n)
            pend_valid <= 1'b0;
        else if (q_take)
            pend_valid <= 1'b1;
        else if (issue_header)
            pend_valid <= 1'b0;
    end

    wire          pend_clk;

    wrf_clock_gate u_pend_gate (
        .clk       (clk_core),
        .enable    (q_take),
        .scan_en   (scan_en),
        .gated_clk (pend_clk)
    );

    // The pending block is stored inverted and the active block plainly, so
    // that the copy between them and the release map need no inverters
    // behind the flops, which have an inverted output only.
    //
    // Map entry 2j + i lies in the set of entry 0 plus j line rows and i
    // line columns, so of the line map only that set and the ways are kept.
    integer       map_entry;

    always @(posedge pend_clk) begin
        pend_x0_n     <= ~q_x0;
        pend_last_x_n <= ~q_last_x;
        pend_y0_n     <= ~q_y0[5:0];
        pend_last_y_n <= ~q_last_y;
        pend_ly_lo_n  <= ~q_ly_lo;
        pend_gx_lo_n  <= ~q_gx_lo[2:0];
        pend_gx_hi_n  <= ~q_gx_hi[2:0];
        pend_header_n <= ~header_pack(q_header);
        pend_error_n  <= ~q_error;
        pend_set_n    <= ~q_line[6:2];
        for (map_entry = 0; map_entry < 10; map_entry = map_entry + 1)
            pend_way_n[2*map_entry +: 2] <= ~q_line[7*map_entry +: 2];
        pend_used_n   <= ~q_line_used;
    end

    wire [17:0]   pend_x0     = ~pend_x0_n;
    wire [15:0]   pend_last_x = ~pend_last_x_n;
    wire [5:0]    pend_y0     = ~pend_y0_n;
    wire [15:0]   pend_last_y = ~pend_last_y_n;
    wire [13:0]   pend_ly_lo  = ~pend_ly_lo_n;
    wire [2:0]    pend_gx_lo  = ~pend_gx_lo_n;
    wire [2:0]    pend_gx_hi  = ~pend_gx_hi_n;
    wire [105:0]  pend_header = header_unpack(~pend_header_n);
    wire          pend_error  = ~pend_error_n;
    wire [4:0]    pend_set    = ~pend_set_n;
    wire [19:0]   pend_way    = ~pend_way_n;
    wire [9:0]    pend_used   = ~pend_used_n;

    // ------------------------------------------------------------------------
    // Line check
    // ------------------------------------------------------------------------

    // The map entries are visited in turn, one a cycle, until ten in a row
    // are unused, ready or in error. A line keeps its state while this block
    // holds a reference, so a run of ten covers every entry.
    reg  [3:0]    check_index;
    reg           check_issued;
    reg  [6:0]    check_line;
    reg           check_used;
    reg           look_valid;
    reg           look_ok;
    reg           look_error;
    reg  [3:0]    check_run;
    reg           pend_line_error;

    wire          checking = pend_valid & ~pend_done;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            check_index  <= 4'd0;
            check_issued <= 1'b0;
        end else if (q_take) begin
            check_index  <= 4'd0;
            check_issued <= 1'b0;
        end else if (checking) begin
            check_index  <= (check_index == 4'd9) ? 4'd0 : check_index + 4'd1;
            check_issued <= 1'b1;
        end else begin
            check_issued <= 1'b0;
        end
    end

    reg  [1:0]    check_way;
    wire [6:0]    check_entry;

    always @(*) begin
        check_way = 2'd0;
        for (map_entry = 0; map_entry < 10; map_entry = map_entry + 1)
            check_way = check_way | ({2{check_index == map_entry[3:0]}} & pend_way[2*map_entry +: 2]);
    end

    assign check_entry = {pend_set[4:2] + check_index[3:1], pend_set[1:0] + {1'b0, check_index[0]}, check_way};

    // State of the checked line, one-hot AND-OR selects
    reg           check_ready;
    reg           check_failed;
    integer       check_pick;

    always @(*) begin
        check_ready  = 1'b0;
        check_failed = 1'b0;
        for (check_pick = 0; check_pick < 128; check_pick = check_pick + 1) begin
            check_ready  = check_ready | (check_line == check_pick[6:0] && line_ready[check_pick]);
            check_failed = check_failed | (check_line == check_pick[6:0] && line_error[check_pick]);
        end
    end

    always @(posedge clk_core) begin
        check_line <= check_entry;
        check_used <= pend_used[check_index];
        look_ok    <= ~check_used | check_ready | check_failed;
        look_error <= check_used & check_failed;
    end

    always @(posedge clk_core) begin
        if (!rst_core_n)
            look_valid <= 1'b0;
        else
            look_valid <= check_issued & checking;
    end

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            check_run <= 4'd0;
            pend_done <= 1'b0;
        end else if (q_take) begin
            check_run <= 4'd0;
            pend_done <= 1'b0;
        end else if (issue_header) begin
            pend_done <= 1'b0;
        end else if (look_valid & checking) begin
            check_run <= look_ok ? check_run + 4'd1 : 4'd0;
            pend_done <= look_ok & (check_run == 4'd9);
        end
    end

    always @(posedge clk_core) begin
        if (q_take)
            pend_line_error <= 1'b0;
        else if (look_valid & checking & look_error)
            pend_line_error <= 1'b1;
    end

    // ------------------------------------------------------------------------
    // Block setup
    // ------------------------------------------------------------------------

    // Column clamps: samples below left take column 0, samples at or above
    // right take column lastX. The spans lastX - x0 and lastY - 4 * ly_lo
    // are subtracted in two halves, and the borrow between them is applied
    // in the next cycle, which the line check leaves time for.
    wire [10:0]   right_low  = {1'b0, pend_last_x[9:0]} - {1'b0, pend_x0[9:0]};
    wire [8:0]    row_low    = {1'b0, pend_last_y[7:0]} - {1'b0, pend_ly_lo[5:0], 2'b00};
    wire          left_near  = (&pend_x0[17:5]) & (pend_x0[4:0] >= 5'd8);
    wire [4:0]    left_span  = 5'd0 - pend_x0[4:0];

    // Ring position of column x0, as bank and offset. The 96-sample ring
    // holds banks 0 to 7 in order, so column c sits at c mod 96.
    wire [3:0]    base_pos = pend_x0[3:0] + {pend_gx_lo[1:0], 2'b00};
    wire [5:0]    base_neg = pend_x0[5:0] + 6'd12;
    wire [5:0]    base_far = pend_x0[5:0] + 6'd24;

    // Column lastX, as its offset in segment gx_hi
    wire [3:0]    edge_pos = pend_last_x[3:0] + {pend_gx_hi[1:0], 2'b00};

    // Rows relative to the first line row
    wire [5:0]    row_start = pend_y0 - {pend_ly_lo[3:0], 2'b00};

    // Segments read: gx_lo to gx_hi, at most three
    wire [1:0]    seg_span = pend_gx_hi[1:0] - pend_gx_lo[1:0];

    reg  [9:0]    right_diff_low;
    reg           right_borrow;
    reg  [8:0]    right_diff_high;
    reg  [7:0]    row_diff_low;
    reg           row_borrow;
    reg  [7:0]    row_diff_high;
    reg  [4:0]    setup_left;
    reg  [4:0]    setup_right;
    reg  [2:0]    setup_shift_bank;
    reg  [3:0]    setup_shift_base;
    reg  [5:0]    setup_edge_index;
    reg  [5:0]    setup_row_start;
    reg  [4:0]    setup_row_last;
    reg  [7:0]    setup_bank_en;
    reg  [7:0]    setup_bank_col;
    reg  [7:0]    bank_en_next;
    reg  [7:0]    bank_col_next;
    reg  [2:0]    seg_bank;
    integer       seg;
    reg  [2:0]    shift_bank;
    reg  [3:0]    shift_base;

    // Past the last column every sample is clamped, so the shift there is
    // free and only has to stay inside the ring.
    always @(*) begin
        if (!pend_x0[17]) begin
            shift_bank = pend_gx_lo;
            shift_base = (base_pos > 4'd11) ? 4'd11 : base_pos;
        end else if (base_neg < 6'd12) begin
            shift_bank = 3'd7;
            shift_base = base_neg[3:0];
        end else begin
            shift_bank = 3'd6;
            shift_base = (base_far > 6'd11) ? 4'd11 : base_far[3:0];
        end
    end

    // Place of column lastX among the 36 samples left after the bank
    // shift. It is needed only when the row reaches lastX, and then lies in
    // the first three banks.
    wire [2:0]    edge_slot   = pend_gx_hi - shift_bank;
    wire [5:0]    edge_offset = (edge_pos > 4'd11) ? 6'd11 : {2'd0, edge_pos};

    always @(*) begin
        bank_en_next  = 8'd0;
        bank_col_next = 8'd0;
        for (seg = 0; seg < 3; seg = seg + 1) begin
            seg_bank = pend_gx_lo + seg[2:0];
            if (seg[1:0] <= seg_span) begin
                bank_en_next[seg_bank]  = 1'b1;
                bank_col_next[seg_bank] = ({1'b0, pend_gx_lo[1:0]} + seg[2:0]) > 3'd3;
            end
        end
    end

    // High half after the borrow: negative, or zero so that the low half
    // is the whole span
    wire          right_negative = right_diff_high[8] | ((right_diff_high == 9'd0) & right_borrow);
    wire          right_small    = ((right_diff_high == 9'd0) & ~right_borrow) |
                                   ((right_diff_high == 9'd1) & right_borrow);
    wire          row_small      = ((row_diff_high == 8'd0) & ~row_borrow) |
                                   ((row_diff_high == 8'd1) & row_borrow);

    always @(posedge clk_core) begin
        right_diff_low  <= right_low[9:0];
        right_borrow    <= right_low[10];
        right_diff_high <= {3'd0, pend_last_x[15:10]} - {pend_x0[17], pend_x0[17:10]};
        row_diff_low    <= row_low[7:0];
        row_borrow      <= row_low[8];
        row_diff_high   <= pend_last_y[15:8] - pend_ly_lo[13:6];

        if (right_negative)
            setup_right <= 5'd0;
        else if (!right_small || (right_diff_low > 10'd22))
            setup_right <= 5'd24;
        else
            setup_right <= right_diff_low[4:0] + 5'd1;

        if (!row_small || (row_diff_low > 8'd31))
            setup_row_last <= 5'd31;
        else
            setup_row_last <= row_diff_low[4:0];

        if (!pend_x0[17])
            setup_left <= 5'd0;
        else if (!left_near)
            setup_left <= 5'd24;
        else
            setup_left <= left_span;

        setup_shift_bank <= shift_bank;
        setup_shift_base <= shift_base;

        case (edge_slot)
            3'd0:    setup_edge_index <= edge_offset;
            3'd1:    setup_edge_index <= edge_offset + 6'd12;
            3'd2:    setup_edge_index <= edge_offset + 6'd24;
            default: setup_edge_index <= 6'd35;
        endcase

        setup_row_start <= row_start;

        setup_bank_en  <= bank_en_next;
        setup_bank_col <= bank_col_next;
    end

    // ------------------------------------------------------------------------
    // Credits and partition order
    // ------------------------------------------------------------------------

    reg  [3:0]    slot_free_q;
    reg  [3:0]    spend;
    reg  [3:0]    has_credit;
    reg  [15:0]   credit;
    reg  [1:0]    part_ptr;
    reg  [2:0]    slot_ptr [0:3];
    integer       credit_part;

    // A variable part-select write here came back from Yosys's netlist
    // writer as a 3-bit shift that Verilator kept at 3 bits, so each
    // partition keeps its slot pointer in a word of its own.
    wire [2:0]    part_slot   = slot_ptr[part_ptr];

    always @(posedge clk_core) begin
        if (!rst_core_n)
            slot_free_q <= 4'd0;
        else
            slot_free_q <= slot_free;
    end

    // A spent credit shows in has_credit two cycles later. That is safe
    // because the partitions take blocks in turn, so the next header for
    // the same partition is at least 64 cycles away.
    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            credit     <= {4{4'd8}};
            spend      <= 4'd0;
            has_credit <= 4'd0;
            slot_ptr[0] <= 3'd0;
            slot_ptr[1] <= 3'd0;
            slot_ptr[2] <= 3'd0;
            slot_ptr[3] <= 3'd0;
            part_ptr   <= 2'd0;
        end else begin
            for (credit_part = 0; credit_part < 4; credit_part = credit_part + 1) begin
                spend[credit_part]      <= issue_header & (part_ptr == credit_part[1:0]);
                has_credit[credit_part] <= (credit[4*credit_part +: 4] != 4'd0);
                if (slot_free_q[credit_part] & ~spend[credit_part])
                    credit[4*credit_part +: 4] <= credit[4*credit_part +: 4] + 4'd1;
                else if (~slot_free_q[credit_part] & spend[credit_part])
                    credit[4*credit_part +: 4] <= credit[4*credit_part +: 4] - 4'd1;
            end
            if (issue_header) begin
                slot_ptr[part_ptr] <= part_slot + 3'd1;
                part_ptr <= part_ptr + 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Word issue
    // ------------------------------------------------------------------------

    reg           act_valid;
    reg  [3:0]    act_word;
    reg  [1:0]    act_part;
    reg  [2:0]    act_slot;
    reg  [69:0]   act_header;
    reg           act_zero;
    reg  [4:0]    act_set;
    reg  [19:0]   act_way;
    reg  [9:0]    act_used;
    reg  [4:0]    act_left;
    reg  [4:0]    act_right;
    reg  [2:0]    act_shift_bank;
    reg  [3:0]    act_shift_base;
    reg  [5:0]    act_edge_index;
    reg  [5:0]    act_row;
    reg  [4:0]    act_row_last;
    reg  [7:0]    act_bank_en;
    reg  [7:0]    act_bank_col;

    reg  [1:0]    rel_arm;

    wire          block_error = pend_error | pend_line_error;
    wire          last_word   = (act_word == 4'd15);
    wire          rel_free    = ~rel_valid | rel_ready;
    wire          issue_row   = act_valid & (~last_word | ~(|act_used) | rel_free);
    wire          issue_last  = issue_row & last_word;

    assign issue_header = ~act_valid & pend_valid & pend_done & has_credit[part_ptr];

    // Row of the line window, clamped to the frame
    wire [4:0]    act_row_clamped = act_row[5] ? 5'd0 :
                                    (act_row[4:0] > act_row_last) ? act_row_last :
                                    act_row[4:0];

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            act_valid <= 1'b0;
            act_word  <= 4'd0;
        end else if (issue_header) begin
            act_valid <= 1'b1;
            act_word  <= 4'd1;
        end else if (issue_row) begin
            act_valid <= ~last_word;
            act_word  <= act_word + 4'd1;
        end
    end

    wire          act_clk;

    wrf_clock_gate u_act_gate (
        .clk       (clk_core),
        .enable    (issue_header),
        .scan_en   (scan_en),
        .gated_clk (act_clk)
    );

    always @(posedge act_clk) begin
        act_part       <= part_ptr;
        act_slot       <= part_slot;
        act_header     <= header_pack(pend_header | ({105'd0, block_error} << 97));
        act_zero       <= block_error;
        act_set        <= pend_set;
        act_way        <= pend_way;
        act_used       <= pend_used;
        act_left       <= setup_left;
        act_right      <= setup_right;
        act_shift_bank <= setup_shift_bank;
        act_shift_base <= setup_shift_base;
        act_edge_index <= setup_edge_index;
        act_row_last   <= setup_row_last;
        act_bank_en    <= setup_bank_en;
        act_bank_col   <= setup_bank_col;
    end

    always @(posedge clk_core) begin
        if (issue_header)
            act_row <= setup_row_start;
        else if (issue_row)
            act_row <= act_row + 6'd1;
    end

    // ------------------------------------------------------------------------
    // Line release
    // ------------------------------------------------------------------------

    // Armed when the last row issues and raised two cycles later, after its
    // bank read has been captured by the SRAM.
    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            rel_arm   <= 2'd0;
            rel_valid <= 1'b0;
        end else begin
            rel_arm <= {rel_arm[0], issue_last & (|act_used)};
            if (rel_arm[1])
                rel_valid <= 1'b1;
            else if (rel_ready)
                rel_valid <= 1'b0;
        end
    end

    wire          rel_clk;

    wrf_clock_gate u_rel_gate (
        .clk       (clk_core),
        .enable    (issue_last),
        .scan_en   (scan_en),
        .gated_clk (rel_clk)
    );

    reg  [4:0]    rel_set_n;
    reg  [19:0]   rel_way_n;
    wire [4:0]    rel_set = ~rel_set_n;
    reg  [9:0]    rel_used_n;

    always @(posedge rel_clk) begin
        rel_set_n  <= ~act_set;
        rel_way_n  <= ~act_way;
        rel_used_n <= ~act_used;
    end

    genvar        rel_entry;

    generate
        for (rel_entry = 0; rel_entry < 10; rel_entry = rel_entry + 1) begin : g_rel_line
            localparam integer ROW    = rel_entry / 2;
            localparam integer COLUMN = rel_entry % 2;

            assign rel_line[7*rel_entry +: 7] = {rel_set[4:2] + ROW[2:0], rel_set[1:0] + COLUMN[1:0],
                                                 ~rel_way_n[2*rel_entry +: 2]};
        end
    endgenerate
    assign rel_used = ~rel_used_n;

    // ------------------------------------------------------------------------
    // Issue stage
    // ------------------------------------------------------------------------

    reg           iss_valid;
    reg           iss_header;
    reg           iss_zero;
    reg  [1:0]    iss_part;
    reg  [6:0]    iss_addr;
    reg  [4:0]    iss_row;
    reg  [7:0]    iss_read;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            iss_valid <= 1'b0;
            iss_read  <= 8'd0;
        end else begin
            iss_valid <= issue_header | issue_row;
            iss_read  <= (issue_row & ~act_zero) ? act_bank_en : 8'd0;
        end
    end

    always @(posedge clk_core) begin
        iss_header <= issue_header;
        iss_zero   <= act_zero;
        iss_part   <= issue_header ? part_ptr : act_part;
        iss_addr   <= issue_header ? {part_slot, 4'd0} : {act_slot, act_word};
        iss_row    <= act_row_clamped;
    end

    // ------------------------------------------------------------------------
    // Bank ports
    // ------------------------------------------------------------------------

    // Line pair of the row's line row, without set bit 0, which the bank
    // already gives
    reg  [5:0]    pair_line0;
    reg  [5:0]    pair_line1;

    // Bit 1 of the second line column, lx + 1
    wire          pair_column = act_set[1] ^ act_set[0];
    reg  [1:0]    pair_way0;
    reg  [1:0]    pair_way1;

    always @(*) begin
        case (iss_row[4:2])
            3'd0:    pair_way0 = act_way[1:0];
            3'd1:    pair_way0 = act_way[5:4];
            3'd2:    pair_way0 = act_way[9:8];
            3'd3:    pair_way0 = act_way[13:12];
            3'd4:    pair_way0 = act_way[17:16];
            default: pair_way0 = 2'd0;
        endcase
        case (iss_row[4:2])
            3'd0:    pair_way1 = act_way[3:2];
            3'd1:    pair_way1 = act_way[7:6];
            3'd2:    pair_way1 = act_way[11:10];
            3'd3:    pair_way1 = act_way[15:14];
            3'd4:    pair_way1 = act_way[19:18];
            default: pair_way1 = 2'd0;
        endcase
        pair_line0 = {act_set[4:2] + iss_row[4:2], act_set[1], pair_way0};
        pair_line1 = {act_set[4:2] + iss_row[4:2], pair_column, pair_way1};
    end

    // A gather read takes the bank, and the fill write waits.
    assign fw_ready = running & ~iss_read[fw_bank];

    reg           port_valid;
    reg           port_header;
    reg           port_zero;
    reg  [1:0]    port_part;
    reg  [6:0]    port_addr;
    reg  [7:0]    bank_ce;
    reg  [7:0]    bank_we;
    reg  [63:0]   bank_addr;
    reg  [119:0]  bank_wdata;
    integer       port_bank;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            port_valid <= 1'b0;
            bank_ce    <= 8'd0;
            bank_we    <= 8'd0;
        end else begin
            port_valid <= iss_valid;
            for (port_bank = 0; port_bank < 8; port_bank = port_bank + 1) begin
                bank_ce[port_bank] <= iss_read[port_bank] | (fw_valid & fw_ready & (fw_bank == port_bank[2:0]));
                bank_we[port_bank] <= fw_valid & fw_ready & (fw_bank == port_bank[2:0]);
            end
        end
    end

    always @(posedge clk_core) begin
        port_header <= iss_header;
        port_zero   <= iss_zero;
        port_part   <= iss_part;
        port_addr   <= iss_addr;
        bank_wdata  <= fw_data[119:0];
        for (port_bank = 0; port_bank < 8; port_bank = port_bank + 1) begin
            if (!iss_read[port_bank])
                bank_addr[8*port_bank +: 8] <= fw_addr;
            else if (act_bank_col[port_bank])
                bank_addr[8*port_bank +: 8] <= {pair_line1, iss_row[1:0]};
            else
                bank_addr[8*port_bank +: 8] <= {pair_line0, iss_row[1:0]};
        end
    end

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    // verilator lint_off UNUSEDSIGNAL
    wire [1023:0] bank_rd;
    // verilator lint_on UNUSEDSIGNAL

    wrf_sram_256x128 u_bank0 (
        .clk     (clk_core),
        .ce_in   (bank_ce[0]),
        .we_in   (bank_we[0]),
        .addr_in (bank_addr[7:0]),
        .wd_in   ({8'd0, bank_wdata}),
        .rd_out  (bank_rd[127:0])
    );

    wrf_sram_256x128 u_bank1 (
        .clk     (clk_core),
        .ce_in   (bank_ce[1]),
        .we_in   (bank_we[1]),
        .addr_in (bank_addr[15:8]),
        .wd_in   ({8'd0, bank_wdata}),
        .rd_out  (bank_rd[255:128])
    );

    wrf_sram_256x128 u_bank2 (
        .clk     (clk_core),
        .ce_in   (bank_ce[2]),
        .we_in   (bank_we[2]),
        .addr_in (bank_addr[23:16]),
        .wd_in   ({8'd0, bank_wdata}),
        .rd_out  (bank_rd[383:256])
    );

    wrf_sram_256x128 u_bank3 (
        .clk     (clk_core),
        .ce_in   (bank_ce[3]),
        .we_in   (bank_we[3]),
        .addr_in (bank_addr[31:24]),
        .wd_in   ({8'd0, bank_wdata}),
        .rd_out  (bank_rd[511:384])
    );

    wrf_sram_256x128 u_bank4 (
        .clk     (clk_core),
        .ce_in   (bank_ce[4]),
        .we_in   (bank_we[4]),
        .addr_in (bank_addr[39:32]),
        .wd_in   ({8'd0, bank_wdata}),
        .rd_out  (bank_rd[639:512])
    );

    wrf_sram_256x128 u_bank5 (
        .clk     (clk_core),
        .ce_in   (bank_ce[5]),
        .we_in   (bank_we[5]),
        .addr_in (bank_addr[47:40]),
        .wd_in   ({8'd0, bank_wdata}),
        .rd_out  (bank_rd[767:640])
    );

    wrf_sram_256x128 u_bank6 (
        .clk     (clk_core),
        .ce_in   (bank_ce[6]),
        .we_in   (bank_we[6]),
        .addr_in (bank_addr[55:48]),
        .wd_in   ({8'd0, bank_wdata}),
        .rd_out  (bank_rd[895:768])
    );

    wrf_sram_256x128 u_bank7 (
        .clk     (clk_core),
        .ce_in   (bank_ce[7]),
        .we_in   (bank_we[7]),
        .addr_in (bank_addr[63:56]),
        .wd_in   ({8'd0, bank_wdata}),
        .rd_out  (bank_rd[1023:896])
    );

    // ------------------------------------------------------------------------
    // Bank output registers
    // ------------------------------------------------------------------------

    reg           ram_valid;
    reg           ram_header;
    reg           ram_zero;
    reg  [1:0]    ram_part;
    reg  [6:0]    ram_addr;
    reg           bout_valid;
    reg           bout_header;
    reg           bout_zero;
    reg  [1:0]    bout_part;
    reg  [6:0]    bout_addr;
    reg  [7:0]    bank_read;
    wire [959:0]  bank_q;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            ram_valid  <= 1'b0;
            bout_valid <= 1'b0;
            bank_read  <= 8'd0;
        end else begin
            ram_valid  <= port_valid;
            bout_valid <= ram_valid;
            bank_read  <= bank_ce & ~bank_we;
        end
    end

    always @(posedge clk_core) begin
        ram_header  <= port_header;
        ram_zero    <= port_zero;
        ram_part    <= port_part;
        ram_addr    <= port_addr;
        bout_header <= ram_header;
        bout_zero   <= ram_zero;
        bout_part   <= ram_part;
        bout_addr   <= ram_addr;
    end

    // A bank's register loads only in the cycle after it was read.
    genvar bank_index;
    generate
        for (bank_index = 0; bank_index < 8; bank_index = bank_index + 1) begin : g_bank_out
            wire          out_clk;
            reg  [119:0]  out_q;

            wrf_clock_gate u_out_gate (
                .clk       (clk_core),
                .enable    (bank_read[bank_index]),
                .scan_en   (scan_en),
                .gated_clk (out_clk)
            );

            always @(posedge out_clk)
                out_q <= bank_rd[128*bank_index +: 120];

            assign bank_q[120*bank_index +: 120] = out_q;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Rotation selects
    // ------------------------------------------------------------------------

    // Loaded as the header enters the bank output stage, so they change in
    // the one cycle between two blocks' rows that needs no rotation.
    reg  [7:0]    bank_hot;
    reg  [11:0]   base_hot;
    reg  [35:0]   edge_hot;
    reg  [4:0]    sel_left_end;
    reg  [4:0]    sel_right_end;
    reg  [23:0]   sel_left;
    reg  [23:0]   sel_right;
    reg  [23:0]   sel_mid;
    wire          sel_clk;
    integer       sel_sample;

    wrf_clock_gate u_sel_gate (
        .clk       (clk_core),
        .enable    (ram_valid & ram_header),
        .scan_en   (scan_en),
        .gated_clk (sel_clk)
    );

    // The shifts are held one-hot, so that the rotation selects come
    // straight from flops.
    always @(posedge sel_clk) begin
        for (sel_sample = 0; sel_sample < 8; sel_sample = sel_sample + 1)
            bank_hot[sel_sample] <= act_shift_bank == sel_sample[2:0];
        for (sel_sample = 0; sel_sample < 12; sel_sample = sel_sample + 1)
            base_hot[sel_sample] <= act_shift_base == sel_sample[3:0];
        for (sel_sample = 0; sel_sample < 36; sel_sample = sel_sample + 1)
            edge_hot[sel_sample] <= act_edge_index == sel_sample[5:0];
        sel_left_end   <= act_left;
        sel_right_end  <= act_right;
    end

    // Each sample is the left edge, the right edge or its rotated column
    always @(*) begin
        for (sel_sample = 0; sel_sample < 24; sel_sample = sel_sample + 1) begin
            sel_left[sel_sample]  = (sel_sample[4:0] < sel_left_end);
            sel_right[sel_sample] = (sel_sample[4:0] >= sel_left_end) & (sel_sample[4:0] >= sel_right_end);
            sel_mid[sel_sample]   = (sel_sample[4:0] >= sel_left_end) & (sel_sample[4:0] < sel_right_end);
        end
    end

    // ------------------------------------------------------------------------
    // Rotation
    // ------------------------------------------------------------------------

    // The ring is shifted by 12 * bank + base in two stages of one-hot
    // AND-OR selects, which map to fewer cells than a tree of 2:1
    // multiplexers. After the bank stage, segment holds the three segments
    // read.
    reg  [359:0]  segment;
    reg  [239:0]  shifted;
    reg  [9:0]    edge_sample;
    integer       pick;
    integer       column;

    always @(*) begin
        segment = 360'd0;
        for (column = 0; column < 36; column = column + 1) begin
            for (pick = 0; pick < 8; pick = pick + 1) begin
                segment[10*column +: 10] = segment[10*column +: 10] |
                                           ({10{bank_hot[pick]}} & bank_q[10*((12*pick + column) % 96) +: 10]);
            end
        end
    end

    // Base is at most 11, so every output column lies in the three segments.
    always @(*) begin
        shifted = 240'd0;
        for (column = 0; column < 24; column = column + 1) begin
            for (pick = 0; pick < 12; pick = pick + 1) begin
                shifted[10*column +: 10] = shifted[10*column +: 10] |
                                           ({10{base_hot[pick]}} & segment[10*(column + pick) +: 10]);
            end
        end
    end

    // Sample at column lastX, picked from the three segments
    always @(*) begin
        edge_sample = 10'd0;
        for (pick = 0; pick < 36; pick = pick + 1) begin
            edge_sample = edge_sample | ({10{edge_hot[pick]}} & segment[10*pick +: 10]);
        end
    end

    // Edge replication. Column 0 is always sample 0 of bank 0.
    reg  [239:0]  rotated;
    integer       out_sample;

    always @(*) begin
        for (out_sample = 0; out_sample < 24; out_sample = out_sample + 1) begin
            rotated[10*out_sample +: 10] = ({10{sel_left[out_sample]}}  & bank_q[9:0]) |
                                           ({10{sel_right[out_sample]}} & edge_sample) |
                                           ({10{sel_mid[out_sample]}}   & shifted[10*out_sample +: 10]);
        end
    end

    // ------------------------------------------------------------------------
    // Row register and repeater
    // ------------------------------------------------------------------------

    reg           rrow_valid;
    reg           rrow_header;
    reg  [1:0]    rrow_part;
    reg  [6:0]    rrow_addr;
    reg  [239:0]  rrow_data;
    integer       valid_part;

    always @(posedge clk_core) begin
        if (!rst_core_n)
            rrow_valid <= 1'b0;
        else
            rrow_valid <= bout_valid;
    end

    always @(posedge clk_core) begin
        rrow_header <= bout_header;
        rrow_part   <= bout_part;
        rrow_addr   <= bout_addr;
        if (bout_header)
            rrow_data <= {134'd0, header_unpack(act_header)};
        else if (bout_zero)
            rrow_data <= 240'd0;
        else
            rrow_data <= rotated;
    end

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            row_valid <= 4'd0;
        end else begin
            for (valid_part = 0; valid_part < 4; valid_part = valid_part + 1)
                row_valid[valid_part] <= rrow_valid & (rrow_part == valid_part[1:0]);
        end
    end

    // The repeater holds the row inverted, so that both registers and the
    // port need no inverters behind the flops, which have an inverted
    // output only.
    reg  [239:0]  row_data_n;

    always @(posedge clk_core) begin
        row_header <= rrow_header;
        row_addr   <= rrow_addr;
        row_data_n <= ~rrow_data;
    end

    assign row_data = ~row_data_n;

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    assign gather_busy = pend_valid | act_valid | iss_valid | port_valid |
                         ram_valid | bout_valid | rrow_valid | (|row_valid) |
                         rel_valid | (|rel_arm);

endmodule
