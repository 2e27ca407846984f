// ----------------------------------------------------------------------------
// wrf_rowbuf.v  Intermediate row ring and vertical issue
// ----------------------------------------------------------------------------

module wrf_rowbuf #(
    parameter H_LANES = 2
) (
    input  wire                  clk_core,
    input  wire                  rst_core_n,
    input  wire                  scan_en,

    input  wire                  issue_valid,
    input  wire [3:0]            issue_row,
    input  wire [2:0]            issue_col,
    output reg                   room_one,
    output reg                   room_two,

    input  wire                  h_valid,
    input  wire [3:0]            h_row,
    input  wire [2:0]            h_col,
    input  wire [16*H_LANES-1:0] h_value,

    input  wire                  block_pending,
    output wire                  block_take,
    input  wire [15:0]           block_sy4,
    input  wire [15:0]           block_gamma,
    input  wire [15:0]           block_delta,
    input  wire                  block_compound,
    input  wire                  block_error,
    input  wire [7:0]            block_tag,

    output reg                   v_valid,
    output wire [127:0]          v_column,
    output reg  [2:0]            v_row,
    output reg  [2:0]            v_col,
    output reg  [15:0]           v_sy4,
    output reg  [15:0]           v_gamma,
    output reg  [15:0]           v_delta,
    output reg                   v_compound,

    input  wire                  queue_room,
    output wire                  reserve,
    output wire                  reserve_last,
    output wire                  reserve_error,
    output wire [7:0]            reserve_tag
);

    // The ring has 24 rows in three entries of eight banks. A block takes 16
    // rows (15 and a spare), so its row r always lies in bank r mod 8, and the
    // eight rows read for one output lie in eight different banks. Blocks
    // start at entries 0, 2, 1 in turn.

    localparam integer GROUPS      = 8 / H_LANES;
    localparam integer GROUP_WIDTH = 16 * H_LANES;
    localparam integer LAST_ISSUE  = 8 - H_LANES;
    localparam [2:0]   LAST_COL    = LAST_ISSUE[2:0];

    function [1:0] entry_after;
        input [1:0] entry;
        begin
            entry_after = (entry == 2'd2) ? 2'd0 : entry + 2'd1;
        end
    endfunction

    function [1:0] entry_before;
        input [1:0] entry;
        begin
            entry_before = (entry == 2'd0) ? 2'd2 : entry - 2'd1;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------------
    // occupied counts rows reserved by horizontal issues and filled counts
    // rows written, both less the rows that the vertical pass has released.
    reg  [4:0] occupied;
    reg  [4:0] filled;
    reg        rows_ready;

    wire       row_reserve   = issue_valid & (issue_col == 3'd0);
    wire [4:0] reserve_count = row_reserve ? ((issue_row == 4'd14) ? 5'd2 : 5'd1) : 5'd0;
    wire       row_written   = h_valid & (h_col == LAST_COL);
    wire [4:0] written_count = row_written ? ((h_row == 4'd14) ? 5'd2 : 5'd1) : 5'd0;

    wire       issue_now;
    wire       row_end;
    reg  [2:0] read_row;
    reg  [2:0] read_col;
    reg  [1:0] read_base;

    // A finished output row frees its top row, and the last one frees the
    // block's remaining nine rows.
    wire [4:0] release_count = row_end ? ((read_row == 3'd7) ? 5'd9 : 5'd1) : 5'd0;
    wire [4:0] occupied_next = occupied + reserve_count - release_count;
    wire [4:0] filled_next   = filled + written_count - release_count;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            occupied   <= 5'd0;
            filled     <= 5'd0;
            room_one   <= 1'b1;
            room_two   <= 1'b1;
            rows_ready <= 1'b0;
        end else begin
            occupied   <= occupied_next;
            filled     <= filled_next;
            room_one   <= occupied_next <= 5'd23;
            room_two   <= occupied_next <= 5'd22;
            rows_ready <= filled_next >= 5'd8;
        end
    end

    // ------------------------------------------------------------------------
    // Ring writes
    // ------------------------------------------------------------------------
    reg  [1:0] write_base;

    wire [1:0] write_entry     = h_row[3] ? entry_after(write_base) : write_base;
    wire [2:0] write_group     = h_col >> (H_LANES - 1);
    wire [1:0] write_base_next = entry_before(write_base);

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            write_base <= 2'd0;
        end else if (row_written && h_row == 4'd14) begin
            write_base <= write_base_next;
        end
    end

    wire [3071:0] ring;

    genvar e;
    genvar k;
    genvar g;

    generate
        for (e = 0; e < 3; e = e + 1) begin : entry_g
            for (k = 0; k < 8; k = k + 1) begin : bank_g
                for (g = 0; g < GROUPS; g = g + 1) begin : group_g
                    localparam [1:0] ENTRY = e;
                    localparam [2:0] BANK  = k;
                    localparam [2:0] GROUP = g;

                    wire                   load = h_valid & (h_row[2:0] == BANK) & (write_entry == ENTRY) & (write_group == GROUP);
                    wire                   value_clk;
                    reg  [GROUP_WIDTH-1:0] value;

                    wrf_clock_gate u_gate (
                        .clk       (clk_core),
                        .enable    (load),
                        .scan_en   (scan_en),
                        .gated_clk (value_clk)
                    );

                    always @(posedge value_clk) begin
                        value <= h_value;
                    end

                    assign ring[(8*e+k)*128 + g*GROUP_WIDTH +: GROUP_WIDTH] = value;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Vertical issue
    // ------------------------------------------------------------------------
    // Output row r reads block rows r to r + 7. Bank k holds row k or k + 8
    // of the block, the latter when k < r.
    reg         v_block;
    reg  [15:0] header_sy4;
    reg  [15:0] header_gamma;
    reg  [15:0] header_delta;
    reg         header_compound;
    reg         header_error;
    reg  [7:0]  header_tag;

    wire       block_end      = row_end & (read_row == 3'd7);
    wire [1:0] following_base = entry_before(read_base);

    assign issue_now  = v_block & ((read_col != 3'd0) | (rows_ready & queue_room));
    assign row_end    = issue_now & (read_col == 3'd7);
    assign block_take = block_pending & (~v_block | block_end);

    // The read selects are kept one-hot beside the counters, so that they
    // fan out across the ring straight from flops.
    wire [2:0]  col_next    = issue_now ? read_col + 3'd1 : read_col;
    wire [2:0]  row_next    = row_end ? read_row + 3'd1 : read_row;
    wire [1:0]  base_next   = block_end ? following_base : read_base;
    wire [7:0]  upper_next  = ~(8'hFF << row_next);
    wire [1:0]  lower_entry = base_next;
    wire [1:0]  upper_entry = entry_after(base_next);
    reg  [7:0]  column_select;
    reg  [23:0] entry_select;

    integer i;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            v_block       <= 1'b0;
            read_row      <= 3'd0;
            read_col      <= 3'd0;
            read_base     <= 2'd0;
            column_select <= 8'd1;
            entry_select  <= {8{3'b001}};
        end else begin
            if (block_take) begin
                v_block <= 1'b1;
            end else if (block_end) begin
                v_block <= 1'b0;
            end
            read_col      <= col_next;
            read_row      <= row_next;
            read_base     <= base_next;
            column_select <= 8'd1 << col_next;
            for (i = 0; i < 8; i = i + 1) begin
                entry_select[3*i +: 3] <= 3'd1 << (upper_next[i] ? upper_entry : lower_entry);
            end
        end
    end

    wire header_clk;

    wrf_clock_gate u_header_gate (
        .clk       (clk_core),
        .enable    (block_take),
        .scan_en   (scan_en),
        .gated_clk (header_clk)
    );

    always @(posedge header_clk) begin
        header_sy4      <= block_sy4;
        header_gamma    <= block_gamma;
        header_delta    <= block_delta;
        header_compound <= block_compound;
        header_error    <= block_error;
        header_tag      <= block_tag;
    end

    // Bank reads
    reg [15:0]  entry_value [0:2];
    reg [127:0] banks;

    integer b;
    integer n;
    integer c;

    always @* begin
        for (b = 0; b < 8; b = b + 1) begin
            for (n = 0; n < 3; n = n + 1) begin
                entry_value[n] = 16'd0;
                for (c = 0; c < 8; c = c + 1) begin
                    entry_value[n] = entry_value[n] | (ring[(8*n+b)*128 + 16*c +: 16] & {16{column_select[c]}});
                end
            end
            banks[16*b +: 16] = (entry_value[0] & {16{entry_select[3*b]}})
                              | (entry_value[1] & {16{entry_select[3*b+1]}})
                              | (entry_value[2] & {16{entry_select[3*b+2]}});
        end
    end

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            v_valid <= 1'b0;
        end else begin
            v_valid <= issue_now;
        end
    end

    reg [127:0] v_banks;

    always @(posedge clk_core) begin
        v_banks    <= banks;
        v_row      <= read_row;
        v_col      <= read_col;
        v_sy4      <= header_sy4;
        v_gamma    <= header_gamma;
        v_delta    <= header_delta;
        v_compound <= header_compound;
    end

    // Tap t takes bank (r + t) mod 8, a rotation by r banks. It is done after
    // the issue register because the vertical filter registers its column
    // input without logic in front.
    wire [127:0] rotate_one  = v_row[0] ? {v_banks[15:0], v_banks[127:16]} : v_banks;
    wire [127:0] rotate_two  = v_row[1] ? {rotate_one[31:0], rotate_one[127:32]} : rotate_one;
    wire [127:0] rotate_four = v_row[2] ? {rotate_two[63:0], rotate_two[127:64]} : rotate_two;

    assign v_column = rotate_four;

    // ------------------------------------------------------------------------
    // Output queue reservation
    // ------------------------------------------------------------------------
    assign reserve       = issue_now & (read_col == 3'd0);
    assign reserve_last  = read_row == 3'd7;
    assign reserve_error = header_error;
    assign reserve_tag   = header_tag;

endmodule
