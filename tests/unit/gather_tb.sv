// ----------------------------------------------------------------------------
// gather_tb.sv  Unit testbench of the gather and its banks
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module gather_tb;

    // ------------------------------------------------------------------------
    // Clock, reset and bookkeeping
    // ------------------------------------------------------------------------

    localparam NBLK   = 4096;
    localparam PHASES = 28;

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

    // Reference sample of the test frame, also defined past its edges
    function automatic [9:0] pix(input integer x, input integer y);
        reg [31:0] h;
        begin
            h = x * 7 + y * 131 + (x >> 4) * (y & 15);
            pix = h[9:0];
        end
    endfunction

    function automatic integer sext18(input [17:0] v);
        begin
            sext18 = {{14{v[17]}}, v};
        end
    endfunction

    function automatic integer zext16(input [15:0] v);
        begin
            zext16 = {16'd0, v};
        end
    endfunction

    function automatic integer clip(input integer lo, input integer hi, input integer v);
        begin
            clip = (v < lo) ? lo : (v > hi) ? hi : v;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Blocks
    // ------------------------------------------------------------------------

    reg  [17:0]   b_x0     [0:NBLK-1];
    reg  [17:0]   b_y0     [0:NBLK-1];
    reg  [15:0]   b_last_x [0:NBLK-1];
    reg  [15:0]   b_last_y [0:NBLK-1];
    reg  [12:0]   b_gx_lo  [0:NBLK-1];
    reg  [12:0]   b_gx_hi  [0:NBLK-1];
    reg  [13:0]   b_ly_lo  [0:NBLK-1];
    reg  [105:0]  b_header [0:NBLK-1];
    reg           b_qerror [0:NBLK-1];
    reg           b_error  [0:NBLK-1];
    reg  [69:0]   b_line   [0:NBLK-1];
    reg  [9:0]    b_used   [0:NBLK-1];
    integer       hdr_cycle  [0:NBLK-1];
    integer       last_cycle [0:NBLK-1];

    // Phase: a region of 4 x 8 lines, one way, one frame
    integer       ph_lx0    [0:PHASES];
    integer       ph_ly0    [0:PHASES];
    integer       ph_last_x [0:PHASES];
    integer       ph_last_y [0:PHASES];
    integer       ph_bad0   [0:PHASES];
    integer       ph_bad1   [0:PHASES];

    // ------------------------------------------------------------------------
    // Queue head model
    // ------------------------------------------------------------------------

    integer       q_head = 0;
    integer       q_tail = 0;
    reg           q_allow = 1'b0;
    reg           q_hold = 1'b0;
    reg           steady = 1'b0;
    wire          q_take;
    wire          q_valid     = (q_head < q_tail) & q_allow;
    wire [17:0]   q_x0        = b_x0[q_head];
    wire [17:0]   q_y0        = b_y0[q_head];
    wire [15:0]   q_last_x    = b_last_x[q_head];
    wire [15:0]   q_last_y    = b_last_y[q_head];
    wire [12:0]   q_gx_lo     = b_gx_lo[q_head];
    wire [12:0]   q_gx_hi     = b_gx_hi[q_head];
    wire [13:0]   q_ly_lo     = b_ly_lo[q_head];
    wire [105:0]  q_header    = b_header[q_head];
    wire          q_error     = b_qerror[q_head];
    wire [69:0]   q_line      = b_line[q_head];
    wire [9:0]    q_line_used = b_used[q_head];

    // A head once offered stays until taken.
    always @(negedge clk)
        q_allow <= steady | q_hold | (rnd(4) != 0);

    always @(posedge clk) begin
        q_hold <= q_valid & ~q_take;
        if (rst_n & q_valid & q_take)
            q_head <= q_head + 1;
    end

    // ------------------------------------------------------------------------
    // Line state and references
    // ------------------------------------------------------------------------

    reg  [127:0]  line_ready = 128'd0;
    reg  [127:0]  line_error = 128'd0;
    integer       ref_push [0:127];
    integer       ref_rel  [0:127];

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    wire          rel_valid;
    reg           rel_ready = 1'b0;
    wire [69:0]   rel_line;
    wire [9:0]    rel_used;
    reg           fw_valid = 1'b0;
    wire          fw_ready;
    reg  [2:0]    fw_bank = 3'd0;
    reg  [7:0]    fw_addr = 8'd0;
    reg  [127:0]  fw_data = 128'd0;
    wire [3:0]    row_valid;
    wire          row_header;
    wire [6:0]    row_addr;
    wire [239:0]  row_data;
    reg  [3:0]    slot_free = 4'd0;
    wire          gather_busy;

    wrf_gather dut (
        .clk_core    (clk),
        .rst_core_n  (rst_n),
        .scan_en     (1'b0),
        .q_valid     (q_valid),
        .q_take      (q_take),
        .q_x0        (q_x0),
        .q_y0        (q_y0),
        .q_last_x    (q_last_x),
        .q_last_y    (q_last_y),
        .q_gx_lo     (q_gx_lo),
        .q_gx_hi     (q_gx_hi),
        .q_ly_lo     (q_ly_lo),
        .q_header    (q_header),
        .q_error     (q_error),
        .q_line      (q_line),
        .q_line_used (q_line_used),
        .line_ready  (line_ready),
        .line_error  (line_error),
        .rel_valid   (rel_valid),
        .rel_ready   (rel_ready),
        .rel_line    (rel_line),
        .rel_used    (rel_used),
        .fw_valid    (fw_valid),
        .fw_ready    (fw_ready),
        .fw_bank     (fw_bank),
        .fw_addr     (fw_addr),
        .fw_data     (fw_data),
        .row_valid   (row_valid),
        .row_header  (row_header),
        .row_addr    (row_addr),
        .row_data    (row_data),
        .slot_free   (slot_free),
        .gather_busy (gather_busy)
    );

    // ------------------------------------------------------------------------
    // Partition model: slot release
    // ------------------------------------------------------------------------

    integer       free_due   [0:255];
    integer       free_head  [0:3];
    integer       free_tail  [0:3];
    integer       free_count [0:3];
    integer       free_min  = 20;
    integer       free_span = 60;
    integer       fp;

    always @(negedge clk) begin
        for (fp = 0; fp < 4; fp = fp + 1) begin
            if (!rst_n) begin
                slot_free[fp]  <= 1'b0;
                free_head[fp]  = free_tail[fp];
            end else if (free_head[fp] < free_tail[fp] && free_due[64*fp + free_head[fp] % 64] <= cycle) begin
                slot_free[fp]  <= 1'b1;
                free_head[fp]  = free_head[fp] + 1;
                free_count[fp] = free_count[fp] + 1;
            end else begin
                slot_free[fp]  <= 1'b0;
            end
        end
    end

    always @(negedge clk)
        rel_ready <= steady | (rnd(3) != 0);

    // ------------------------------------------------------------------------
    // Monitors: bank reads, row bus, release
    // ------------------------------------------------------------------------

    integer       bus_block = 0;
    integer       bus_base  = 0;
    integer       bus_word  = 0;
    integer       bus_words = 0;
    integer       hdr_count [0:3];
    integer       free_last [0:3];
    integer       rel_ptr   = 0;
    integer       rel_count = 0;
    integer       reads     = 0;
    integer       waits_fw  = 0;
    integer       waits_credit = 0;
    integer       waits_line   = 0;
    integer       clamp_left   = 0;
    integer       clamp_right  = 0;
    integer       flagged      = 0;
    reg  [7:0]    read_hist = 8'd0;
    reg           rst_prev  = 1'b1;
    reg  [239:0]  expect_row;
    integer       mb, mk, mp, ml, mx, my;
    reg  [6:0]    mline;
    reg           any_read;

    always @(posedge clk) begin
        rst_prev <= rst_n;

        // Quiet outputs once reset has been seen on an edge
        if (!rst_n && !rst_prev) begin
            if (row_valid !== 4'd0 || rel_valid !== 1'b0 || q_take !== 1'b0 || fw_ready !== 1'b0 || gather_busy === 1'bx)
                fail("output active in reset", bus_block);
        end

        if (rst_n && dut.pend_valid && dut.pend_done && !dut.act_valid && !dut.has_credit[dut.part_ptr])
            waits_credit = waits_credit + 1;
        if (rst_n && dut.look_valid && !dut.look_ok)
            waits_line = waits_line + 1;

        if (!rst_n) begin
            bus_block <= q_head;
            bus_base  <= q_head;
            bus_word  <= 0;
            rel_ptr   <= q_head;
            read_hist <= 8'd0;
            for (mp = 0; mp < 4; mp = mp + 1) begin
                hdr_count[mp] = free_count[mp];
                free_last[mp] = 0;
            end
        end else begin
            // Release, in block order over blocks that hold lines. It is
            // counted first, so that a read on the same edge is an error.
            if (rel_valid && rel_ready) begin
                ml = rel_ptr;
                while (ml < q_tail && b_used[ml] == 10'd0)
                    ml = ml + 1;
                if (ml >= bus_block + 1)
                    fail("release before the block's rows", ml);
                if (rel_used != b_used[ml])
                    fail("release line map", ml);
                for (mk = 0; mk < 10; mk = mk + 1) begin
                    if (b_used[ml][mk] && rel_line[7*mk +: 7] != b_line[ml][7*mk +: 7])
                        fail("release line map", ml);
                end
                for (mk = 0; mk < 10; mk = mk + 1) begin
                    if (b_used[ml][mk]) begin
                        mline = b_line[ml][7*mk +: 7];
                        ref_rel[mline] = ref_rel[mline] + 1;
                    end
                end
                rel_count = rel_count + 1;
                rel_ptr <= ml + 1;
            end

            // Bank reads: only of referenced, filled lines
            any_read = 1'b0;
            for (mb = 0; mb < 8; mb = mb + 1) begin
                if (dut.bank_ce[mb] && !dut.bank_we[mb]) begin
                    any_read = 1'b1;
                    reads = reads + 1;
                    mline = {dut.bank_addr[8*mb+4 +: 4], mb[2], dut.bank_addr[8*mb+2 +: 2]};
                    if (!line_ready[mline] || line_error[mline] || ref_push[mline] - ref_rel[mline] <= 0)
                        fail("read of a line not held ready", bus_block);
                end
            end
            read_hist <= {read_hist[6:0], any_read};

            // Row bus
            if (row_valid != 4'd0) begin
                mp = (bus_block - bus_base) % 4;
                bus_words = bus_words + 1;
                if (row_valid != (4'd1 << mp))
                    fail("row_valid to the wrong partition", bus_block);
                if (row_header != (bus_word == 0))
                    fail("row_header", bus_block);
                if (row_addr != {3'(((bus_block - bus_base) / 4) % 8), 4'(bus_word)})
                    fail("row_addr", bus_block);
                if (bus_word == 0) begin
                    if (b_error[bus_block])
                        flagged = flagged + 1;
                    else if (sext18(b_x0[bus_block]) < 0)
                        clamp_left = clamp_left + 1;
                    else if (sext18(b_x0[bus_block]) + 23 > zext16(b_last_x[bus_block]))
                        clamp_right = clamp_right + 1;
                    expect_row = {134'd0, b_header[bus_block] | ({105'd0, b_error[bus_block]} << 97)};
                    hdr_cycle[bus_block] = cycle;
                    hdr_count[mp] = hdr_count[mp] + 1;
                    if (hdr_count[mp] - free_count[mp] > 8)
                        fail("more than eight slots in use", bus_block);
                end else if (b_error[bus_block]) begin
                    expect_row = 240'd0;
                end else begin
                    my = clip(0, zext16(b_last_y[bus_block]), sext18(b_y0[bus_block]) + bus_word - 1);
                    for (mk = 0; mk < 24; mk = mk + 1) begin
                        mx = clip(0, zext16(b_last_x[bus_block]), sext18(b_x0[bus_block]) + mk);
                        expect_row[10*mk +: 10] = pix(mx, my);
                    end
                end
                if (row_data !== expect_row) begin
                    fail("row_data", bus_block);
                    if (errors < 4)
                        $display("  word %0d got %h\n  expected    %h", bus_word, row_data, expect_row);
                end

                // Bank read to pin register is four edges, and a header or
                // a flagged block reads nothing
                if (read_hist[3] != (bus_word != 0 && !b_error[bus_block]))
                    fail("bank read not four edges before its row word", bus_block);

                if (bus_word == 15) begin
                    last_cycle[bus_block] = cycle;
                    ml = cycle + free_min + rnd(free_span + 1);
                    if (ml <= free_last[mp])
                        ml = free_last[mp] + 1;
                    free_last[mp] = ml;
                    free_due[64*mp + free_tail[mp] % 64] = ml;
                    free_tail[mp] = free_tail[mp] + 1;
                    bus_block <= bus_block + 1;
                    bus_word  <= 0;
                end else begin
                    bus_word  <= bus_word + 1;
                end
            end else if (read_hist[3]) begin
                fail("bank read without a row word four edges later", bus_block);
            end

        end
    end

    // ------------------------------------------------------------------------
    // Fill writes
    // ------------------------------------------------------------------------

    task automatic fill_word(input [2:0] bank, input [7:0] addr, input [127:0] data);
        begin
            while (rnd(4) == 0)
                @(negedge clk);
            fw_valid = 1'b1;
            fw_bank  = bank;
            fw_addr  = addr;
            fw_data  = data;
            #1;
            while (!fw_ready) begin
                waits_fw = waits_fw + 1;
                @(negedge clk);
                #1;
            end
            @(negedge clk);
            fw_valid = 1'b0;
        end
    endtask

    task automatic fill_line(input integer line, input integer lx, input integer ly);
        integer row, beat, seg, k;
        reg [127:0] data;
        begin
            for (row = 0; row < 4; row = row + 1) begin
                for (beat = 0; beat < 4; beat = beat + 1) begin
                    seg = 4 * lx + beat;
                    data = {$random(seed), $random(seed), $random(seed), $random(seed)};
                    for (k = 0; k < 12; k = k + 1)
                        data[10*k +: 10] = pix(12 * seg + k, 4 * ly + row);
                    fill_word({line[2], beat[1:0]}, {line[6:3], line[1:0], row[1:0]}, data);
                end
            end
        end
    endtask

    // Line of a phase's region in set s
    function automatic integer region_lx(input integer k, input integer s);
        begin
            region_lx = ph_lx0[k] + ((s - ph_lx0[k]) & 3);
        end
    endfunction

    function automatic integer region_ly(input integer k, input integer s);
        begin
            region_ly = ph_ly0[k] + (((s >> 2) - ph_ly0[k]) & 7);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Phases
    // ------------------------------------------------------------------------

    integer       phase_started = 0;
    integer       phase_pushed  = 0;
    integer       used_blocks   = 0;
    reg           stop_push = 1'b0;
    reg           pushing   = 1'b0;

    task automatic make_phase(input integer k, input reg clean);
        integer kind;
        begin
            kind = rnd(5);
            case (kind)
                0: begin
                    ph_lx0[k]    = 1 + rnd(1300);
                    ph_last_x[k] = 48 * (ph_lx0[k] + 4) + rnd(2000);
                end
                1: begin
                    ph_lx0[k]    = 0;
                    ph_last_x[k] = 192 + rnd(5000);
                end
                2: begin
                    // Half of these cross a multiple of 1024 columns.
                    if (rnd(2) == 0)
                        ph_lx0[k] = rnd(1363);
                    else
                        ph_lx0[k] = (1024 * (1 + rnd(63))) / 48 - rnd(4);
                    ph_last_x[k] = 48 * ph_lx0[k] + rnd(192);
                end
                3: begin
                    ph_lx0[k]    = 0;
                    ph_last_x[k] = rnd(40);
                end
                default: begin
                    ph_lx0[k]    = 1362;
                    ph_last_x[k] = 48 * 1362 + rnd(192);
                end
            endcase
            if (ph_last_x[k] > 65535)
                ph_last_x[k] = 65535;

            kind = rnd(5);
            case (kind)
                0: begin
                    ph_ly0[k]    = 1 + rnd(16000);
                    ph_last_y[k] = 4 * (ph_ly0[k] + 8) + rnd(1000);
                end
                1: begin
                    ph_ly0[k]    = 0;
                    ph_last_y[k] = 32 + rnd(1000);
                end
                2: begin
                    // Half of these cross a multiple of 256 rows.
                    if (rnd(2) == 0)
                        ph_ly0[k] = rnd(16384);
                    else
                        ph_ly0[k] = 64 * (1 + rnd(255)) - 1 - rnd(4);
                    ph_last_y[k] = 4 * ph_ly0[k] + rnd(32);
                end
                3: begin
                    ph_ly0[k]    = 0;
                    ph_last_y[k] = rnd(20);
                end
                default: begin
                    ph_ly0[k]    = 16383;
                    ph_last_y[k] = 65532 + rnd(4);
                end
            endcase
            if (ph_last_y[k] > 65535)
                ph_last_y[k] = 65535;

            ph_bad0[k] = -1;
            ph_bad1[k] = -1;
            if (!clean && rnd(3) == 0) begin
                ph_bad0[k] = rnd(32);
                ph_bad1[k] = rnd(32);
            end
        end
    endtask

    task automatic push_block(input integer k, input reg allow_error);
        integer n, xlo, xhi, ylo, yhi, x0, y0, cx0, cx1, cy0, cy1;
        integer gx_lo, gx_hi, ly_lo, ly_hi, i, j, e, lx, ly, line, pick;
        reg [127:0] wide;
        begin
            n = q_tail;
            xlo = (ph_lx0[k] == 0) ? -24 : 48 * ph_lx0[k];
            xhi = (ph_last_x[k] <= 48 * ph_lx0[k] + 191) ? ph_last_x[k] + 1 : 48 * ph_lx0[k] + 168;
            ylo = (ph_ly0[k] == 0) ? -15 : 4 * ph_ly0[k];
            yhi = (ph_last_y[k] <= 4 * ph_ly0[k] + 31) ? ph_last_y[k] + 1 : 4 * ph_ly0[k] + 17;

            pick = rnd(8);
            x0 = (pick == 0) ? xlo : (pick == 1) ? xhi : (pick == 2) ? xlo + rnd(25) :
                 (pick == 3) ? xhi - rnd(25) : xlo + rnd(xhi - xlo + 1);
            x0 = clip(xlo, xhi, x0);

            // Now and then a column below the block record's bound of -24,
            // where every sample is still column 0
            if (xlo == -24 && rnd(4) == 0)
                x0 = -25 - rnd(16);
            pick = rnd(8);
            y0 = (pick == 0) ? ylo : (pick == 1) ? yhi : (pick == 2) ? ylo + rnd(16) :
                 (pick == 3) ? yhi - rnd(16) : ylo + rnd(yhi - ylo + 1);
            y0 = clip(ylo, yhi, y0);

            cx0 = clip(0, ph_last_x[k], x0);
            cx1 = clip(0, ph_last_x[k], x0 + 23);
            cy0 = clip(0, ph_last_y[k], y0);
            cy1 = clip(0, ph_last_y[k], y0 + 14);
            gx_lo = cx0 / 12;
            gx_hi = cx1 / 12;
            ly_lo = cy0 >> 2;
            ly_hi = cy1 >> 2;

            b_x0[n]     = x0[17:0];
            b_y0[n]     = y0[17:0];
            b_last_x[n] = ph_last_x[k][15:0];
            b_last_y[n] = ph_last_y[k][15:0];
            b_gx_lo[n]  = gx_lo[12:0];
            b_gx_hi[n]  = gx_hi[12:0];
            b_ly_lo[n]  = ly_lo[13:0];
            wide = {$random(seed), $random(seed), $random(seed), $random(seed)};
            b_line[n]   = wide[69:0];
            b_used[n]   = 10'd0;
            b_qerror[n] = allow_error && (rnd(16) == 0);
            b_error[n]  = b_qerror[n];
            wide = {$random(seed), $random(seed), $random(seed), $random(seed)};
            // Bits 5:0 of the six shear and phase terms are zero in every header.
            b_header[n] = wide[105:0] & {20'hFFFFF, {5{6'd0, 10'h3FF}}, 6'd0};
            b_header[n][97] = b_qerror[n];

            if (!b_qerror[n]) begin
                for (j = 0; j <= ly_hi - ly_lo; j = j + 1) begin
                    for (i = 0; i <= (gx_hi >> 2) - (gx_lo >> 2); i = i + 1) begin
                        lx = (gx_lo >> 2) + i;
                        ly = ly_lo + j;
                        if (lx < ph_lx0[k] || lx > ph_lx0[k] + 3 || ly < ph_ly0[k] || ly > ph_ly0[k] + 7)
                            fail("test generator left its region", n);
                        e = 2 * j + i;
                        line = 4 * (4 * (ly & 7) + (lx & 3)) + (k % 4);
                        b_line[n][7*e +: 7] = line[6:0];
                        b_used[n][e] = 1'b1;
                        ref_push[line] = ref_push[line] + 1;
                        if ((line >> 2) == ph_bad0[k] || (line >> 2) == ph_bad1[k])
                            b_error[n] = 1'b1;
                    end
                end
                if (b_used[n] != 10'd0)
                    used_blocks = used_blocks + 1;
            end
            q_tail = q_tail + 1;
        end
    endtask

    task automatic fill_phases;
        integer k, s, line, order, step;
        begin
            for (k = 0; k < PHASES; k = k + 1) begin
                make_phase(k, k == PHASES - 1);

                // The way is reused four phases on, once its blocks are gone.
                while (k >= 4 && phase_pushed < k - 3)
                    @(negedge clk);
                for (s = 0; s < 32; s = s + 1) begin
                    line = 4 * s + (k % 4);
                    while (ref_push[line] != ref_rel[line])
                        @(negedge clk);
                    line_ready[line] = 1'b0;
                    line_error[line] = 1'b0;
                end
                phase_started = k + 1;

                order = rnd(32);
                step = 1 + 2 * rnd(16);
                for (s = 0; s < 32; s = s + 1) begin
                    order = (order + step) % 32;
                    line = 4 * order + (k % 4);
                    if (order == ph_bad0[k] || order == ph_bad1[k]) begin
                        repeat (rnd(40)) @(negedge clk);
                        line_error[line] = 1'b1;
                    end else begin
                        fill_line(line, region_lx(k, order), region_ly(k, order));
                        line_ready[line] = 1'b1;
                    end
                end
            end
        end
    endtask

    task automatic push_phases;
        integer k, i, count;
        begin
            for (k = 0; k < PHASES; k = k + 1) begin
                while (phase_started <= k)
                    @(negedge clk);
                // Some phases hold the slots long enough to run out of credits.
                if (k % 7 == 3) begin
                    free_min  = 2000;
                    free_span = 300;
                    count     = 40;
                end else begin
                    free_min  = 20;
                    free_span = 60;
                    count     = 10 + rnd(12);
                end
                for (i = 0; i < count; i = i + 1) begin
                    @(negedge clk);
                    while (q_tail - q_head >= 8)
                        @(negedge clk);
                    push_block(k, 1'b1);
                end
                phase_pushed = k + 1;
            end
        end
    endtask

    task automatic push_some(input integer k, input integer count, input reg allow_error);
        integer i;
        begin
            pushing = 1'b1;
            for (i = 0; i < count && !stop_push; i = i + 1) begin
                @(negedge clk);
                while (q_tail - q_head >= 8 && !stop_push)
                    @(negedge clk);
                if (!stop_push)
                    push_block(k, allow_error);
            end
            pushing = 1'b0;
        end
    endtask

    task automatic wait_idle;
        integer quiet;
        begin
            quiet = 0;
            while (quiet < 50) begin
                @(negedge clk);
                if (bus_block == q_tail && rel_count == used_blocks && !gather_busy &&
                    free_head[0] == free_tail[0] && free_head[1] == free_tail[1] &&
                    free_head[2] == free_tail[2] && free_head[3] == free_tail[3])
                    quiet = quiet + 1;
                else
                    quiet = 0;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------

    integer       first, count, k, line, last_phase;
    integer       timeout_cycle;

    initial begin
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);
        for (line = 0; line < 128; line = line + 1) begin
            ref_push[line] = 0;
            ref_rel[line]  = 0;
        end
        for (k = 0; k < 4; k = k + 1) begin
            free_head[k]  = 0;
            free_tail[k]  = 0;
            free_count[k] = 0;
            hdr_count[k]  = 0;
            free_last[k]  = 0;
        end

        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        // Random traffic over fills, line waits, errors and credit stalls
        fork
            fill_phases;
            push_phases;
        join
        wait_idle;
        $display("phases done: %0d blocks, %0d bank reads, %0d fill waits", q_tail, reads, waits_fw);

        // Sustained rate on ready lines
        last_phase = PHASES - 1;
        steady = 1'b1;
        free_min  = 40;
        free_span = 0;
        first = q_tail;
        count = 48;
        push_some(last_phase, count, 1'b0);
        wait_idle;
        $display("sustained: %0d blocks from cycle %0d to %0d", count, hdr_cycle[first], last_cycle[first + count - 1]);
        if (last_cycle[first + count - 1] - hdr_cycle[first] != 16 * count - 1)
            fail("sustained rate is not one word a cycle", first);
        steady = 1'b0;
        free_min  = 20;
        free_span = 60;

        // Core reset in mid-traffic, with a block offered through the release
        fork
            push_some(last_phase, 16, 1'b1);
        join_none
        while (bus_words < 16 * (first + count) + 2 * 16 + 7)
            @(negedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        stop_push = 1'b1;
        while (pushing)
            @(negedge clk);
        repeat (6) @(negedge clk);
        q_tail = q_head;
        used_blocks = rel_count;
        for (line = 0; line < 128; line = line + 1)
            ref_push[line] = ref_rel[line];
        stop_push = 1'b0;
        steady = 1'b1;
        push_block(last_phase, 1'b0);
        @(negedge clk);
        rst_n = 1'b1;
        timeout_cycle = cycle;
        while (q_head == q_tail - 1 && cycle < timeout_cycle + 3)
            @(negedge clk);
        if (q_head != q_tail)
            fail("block not taken within two cycles after reset", q_head);
        steady = 1'b0;
        push_some(last_phase, 12, 1'b1);
        wait_idle;

        $display("total: %0d blocks, %0d row words, %0d flagged, %0d left and %0d right clamps",
                 q_tail, bus_words, flagged, clamp_left, clamp_right);
        $display("waits: %0d cycles on credits, %0d line lookups not ready", waits_credit, waits_line);
        if (errors == 0)
            $display("PASS gather_tb");
        else
            $fatal(1, "FAIL gather_tb: %0d errors", errors);
        $finish;
    end

    initial begin
        #(10 * 400000);
        $fatal(1, "FAIL gather_tb: timeout");
    end

endmodule
