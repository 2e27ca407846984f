// ----------------------------------------------------------------------------
// wrf_window.v  Window buffers, slot bookkeeping and horizontal issue
// ----------------------------------------------------------------------------

module wrf_window #(
    parameter H_LANES = 2
) (
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire         scan_en,

    input  wire         word_valid,
    input  wire [6:0]   word_addr,
    input  wire [239:0] word_data,
    output reg          slot_free,

    input  wire         room_one,
    input  wire         room_two,

    output wire         issue_valid,
    output wire [149:0] issue_window,
    output wire [3:0]   issue_row,
    output wire [2:0]   issue_col,
    output wire [15:0]  issue_sx4,
    output wire [15:0]  issue_alpha,
    output wire [15:0]  issue_beta,

    output reg          block_pending,
    input  wire         block_take,
    output wire [15:0]  block_sy4,
    output wire [15:0]  block_gamma,
    output wire [15:0]  block_delta,
    output wire         block_compound,
    output wire         block_error,
    output wire [7:0]   block_tag
);

    localparam integer LAST_ISSUE = 8 - H_LANES;
    localparam [2:0]   LAST_COL   = LAST_ISSUE[2:0];
    localparam [2:0]   COL_STEP   = H_LANES;

    // ------------------------------------------------------------------------
    // Buffer writes
    // ------------------------------------------------------------------------
    // Slot s lies in buffer s[0] at words {s[2:1], word}.
    wire       write_buffer  = word_addr[4];
    wire [5:0] write_address = {word_addr[6:5], word_addr[3:0]};
    wire       write_zero    = word_valid & ~write_buffer;
    wire       write_one     = word_valid & write_buffer;
    wire       slot_written  = word_valid & (word_addr[3:0] == 4'd15);

    // ------------------------------------------------------------------------
    // Read sequence
    // ------------------------------------------------------------------------
    // Word 0 of a slot goes to the header register and words 1 to 15 to the
    // next-row register. A write to the same buffer takes the port, and the
    // read is tried again in the next cycle.
    reg  [7:0]   slot_full;
    reg  [2:0]   read_slot;
    reg  [3:0]   read_word;
    reg          read_pending;
    reg          pending_header;
    reg          pending_buffer;
    reg  [3:0]   pending_row;
    reg          next_valid;
    reg  [149:0] next_window;
    reg  [3:0]   next_row;
    reg          ahead_valid;
    reg  [105:0] ahead_header;

    wire [5:0] read_address = {read_slot[2:1], read_word};
    wire       read_header  = read_word == 4'd0;
    wire       read_blocked = word_valid & (write_buffer == read_slot[0]);
    wire       row_room     = ~next_valid & ~(read_pending & ~pending_header);
    wire       read_room    = read_header ? ~ahead_valid : row_room;
    wire       read_go      = slot_full[read_slot] & ~read_blocked & read_room;
    wire       read_last    = read_go & (read_word == 4'd15);
    wire       read_zero    = read_go & ~read_slot[0];
    wire       read_one     = read_go & read_slot[0];

    wire [7:0] slot_set   = slot_written ? (8'd1 << word_addr[6:4]) : 8'd0;
    wire [7:0] slot_clear = read_last ? (8'd1 << read_slot) : 8'd0;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            slot_full <= 8'd0;
        end else begin
            slot_full <= (slot_full | slot_set) & ~slot_clear;
        end
    end

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            read_slot    <= 3'd0;
            read_word    <= 4'd0;
            read_pending <= 1'b0;
            slot_free    <= 1'b0;
        end else begin
            if (read_go) begin
                read_word <= read_word + 4'd1;
            end
            if (read_last) begin
                read_slot <= read_slot + 3'd1;
            end
            read_pending <= read_go;
            slot_free    <= read_last;
        end
    end

    always @(posedge clk_core) begin
        pending_header <= read_header;
        pending_buffer <= read_slot[0];
        pending_row    <= read_word - 4'd1;
    end

    // ------------------------------------------------------------------------
    // Buffers
    // ------------------------------------------------------------------------
    wire [255:0] read_data_zero;
    wire [255:0] read_data_one;

    wrf_sram_64x256 u_window0 (
        .clk     (clk_core),
        .ce_in   (write_zero | read_zero),
        .we_in   (write_zero),
        .addr_in (write_zero ? write_address : read_address),
        .wd_in   ({16'd0, word_data}),
        .rd_out  (read_data_zero)
    );

    wrf_sram_64x256 u_window1 (
        .clk     (clk_core),
        .ce_in   (write_one | read_one),
        .we_in   (write_one),
        .addr_in (write_one ? write_address : read_address),
        .wd_in   ({16'd0, word_data}),
        .rd_out  (read_data_one)
    );

    // Only samples 0 to 14 reach the filter, and the header fits below them.
    wire [149:0] read_data = pending_buffer ? read_data_one[149:0] : read_data_zero[149:0];
    wire         unused    = &{1'b0, read_data_zero[255:150], read_data_one[255:150]};

    // ------------------------------------------------------------------------
    // Landing registers
    // ------------------------------------------------------------------------
    wire land_row    = read_pending & ~pending_header;
    wire land_header = read_pending & pending_header;
    wire next_clk;
    wire ahead_clk;

    wrf_clock_gate u_next_gate (
        .clk       (clk_core),
        .enable    (land_row),
        .scan_en   (scan_en),
        .gated_clk (next_clk)
    );

    wrf_clock_gate u_ahead_gate (
        .clk       (clk_core),
        .enable    (land_header),
        .scan_en   (scan_en),
        .gated_clk (ahead_clk)
    );

    always @(posedge next_clk) begin
        next_window <= read_data;
        next_row    <= pending_row;
    end

    always @(posedge ahead_clk) begin
        ahead_header <= read_data[105:0];
    end

    // ------------------------------------------------------------------------
    // Current row and issue
    // ------------------------------------------------------------------------
    // Row 14 also reserves the spare ring row that follows the block.
    reg          cur_valid;
    reg  [149:0] cur_window;
    reg  [3:0]   cur_row;
    reg  [2:0]   cur_col;
    reg  [105:0] active_header;

    wire ring_room    = (cur_row == 4'd14) ? room_two : room_one;
    wire cur_done     = issue_valid & (cur_col == LAST_COL);
    wire cur_free     = ~cur_valid | cur_done;
    wire header_ready = ahead_valid & (~block_pending | block_take);
    wire next_take    = cur_free & next_valid & ((next_row != 4'd0) | header_ready);
    wire block_start  = next_take & (next_row == 4'd0);

    assign issue_valid = cur_valid & ((cur_col != 3'd0) | ring_room);

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            next_valid    <= 1'b0;
            ahead_valid   <= 1'b0;
            cur_valid     <= 1'b0;
            cur_col       <= 3'd0;
            block_pending <= 1'b0;
        end else begin
            if (land_row) begin
                next_valid <= 1'b1;
            end else if (next_take) begin
                next_valid <= 1'b0;
            end

            if (land_header) begin
                ahead_valid <= 1'b1;
            end else if (block_start) begin
                ahead_valid <= 1'b0;
            end

            if (cur_free) begin
                cur_valid <= next_take;
            end

            if (next_take) begin
                cur_col <= 3'd0;
            end else if (issue_valid) begin
                cur_col <= cur_col + COL_STEP;
            end

            if (block_start) begin
                block_pending <= 1'b1;
            end else if (block_take) begin
                block_pending <= 1'b0;
            end
        end
    end

    wire cur_clk;
    wire active_clk;

    wrf_clock_gate u_cur_gate (
        .clk       (clk_core),
        .enable    (next_take),
        .scan_en   (scan_en),
        .gated_clk (cur_clk)
    );

    wrf_clock_gate u_active_gate (
        .clk       (clk_core),
        .enable    (block_start),
        .scan_en   (scan_en),
        .gated_clk (active_clk)
    );

    always @(posedge cur_clk) begin
        cur_window <= next_window;
        cur_row    <= next_row;
    end

    always @(posedge active_clk) begin
        active_header <= ahead_header;
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    assign issue_window   = cur_window;
    assign issue_row      = cur_row;
    assign issue_col      = cur_col;
    assign issue_alpha    = active_header[15:0];
    assign issue_beta     = active_header[31:16];
    assign issue_sx4      = active_header[79:64];

    assign block_gamma    = active_header[47:32];
    assign block_delta    = active_header[63:48];
    assign block_sy4      = active_header[95:80];
    assign block_compound = active_header[96];
    assign block_error    = active_header[97];
    assign block_tag      = active_header[105:98];

endmodule
