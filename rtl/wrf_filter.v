// ----------------------------------------------------------------------------
// wrf_filter.v  Filter partition
// ----------------------------------------------------------------------------

module wrf_filter #(
    parameter H_LANES = 2
) (
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [5:0]   scan_in,
    output wire [5:0]   scan_out,

    input  wire         row_valid,
    input  wire         row_header,
    input  wire [6:0]   row_addr,
    input  wire [239:0] row_data,
    output wire         slot_free,

    output wire         out_valid,
    input  wire         out_ready,
    output wire [127:0] out_data,
    output wire         out_last,
    output wire [7:0]   out_tag,
    output wire         out_error
);

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------
    // The flow swaps in scan flops and stitches the six chains after
    // synthesis.
    assign scan_out = 6'd0;

    // ------------------------------------------------------------------------
    // Row bus input register
    // ------------------------------------------------------------------------
    reg         word_valid;
    reg [6:0]   word_addr;
    reg [239:0] word_data;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= row_valid;
        end
    end

    always @(posedge clk_core) begin
        word_addr <= row_addr;
        word_data <= row_data;
    end

    // ------------------------------------------------------------------------
    // Window buffers
    // ------------------------------------------------------------------------
    // With its buffer free of writes, a block's first row leaves 56 cycles
    // after its last word reaches the pins (88 at H_LANES = 1).
    wire         room_one;
    wire         room_two;
    wire         h_issue_valid;
    wire [149:0] h_issue_window;
    wire [3:0]   h_issue_row;
    wire [2:0]   h_issue_col;
    wire [15:0]  h_issue_sx4;
    wire [15:0]  h_issue_alpha;
    wire [15:0]  h_issue_beta;
    wire         block_pending;
    wire         block_take;
    wire [15:0]  block_sy4;
    wire [15:0]  block_gamma;
    wire [15:0]  block_delta;
    wire         block_compound;
    wire         block_error;
    wire [7:0]   block_tag;

    wrf_window #(
        .H_LANES (H_LANES)
    ) u_window (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .scan_en        (scan_en),
        .word_valid     (word_valid),
        .word_addr      (word_addr),
        .word_data      (word_data),
        .slot_free      (slot_free),
        .room_one       (room_one),
        .room_two       (room_two),
        .issue_valid    (h_issue_valid),
        .issue_window   (h_issue_window),
        .issue_row      (h_issue_row),
        .issue_col      (h_issue_col),
        .issue_sx4      (h_issue_sx4),
        .issue_alpha    (h_issue_alpha),
        .issue_beta     (h_issue_beta),
        .block_pending  (block_pending),
        .block_take     (block_take),
        .block_sy4      (block_sy4),
        .block_gamma    (block_gamma),
        .block_delta    (block_delta),
        .block_compound (block_compound),
        .block_error    (block_error),
        .block_tag      (block_tag)
    );

    // ------------------------------------------------------------------------
    // Horizontal filter
    // ------------------------------------------------------------------------
    wire                  h_valid;
    wire [3:0]            h_row;
    wire [2:0]            h_col;
    wire [16*H_LANES-1:0] h_value;

    wrf_hfilter #(
        .H_LANES (H_LANES)
    ) u_hfilter (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .in_valid   (h_issue_valid),
        .in_window  (h_issue_window),
        .in_row     (h_issue_row),
        .in_col     (h_issue_col),
        .in_sx4     (h_issue_sx4),
        .in_alpha   (h_issue_alpha),
        .in_beta    (h_issue_beta),
        .out_valid  (h_valid),
        .out_row    (h_row),
        .out_col    (h_col),
        .out_value  (h_value)
    );

    // ------------------------------------------------------------------------
    // Row buffer
    // ------------------------------------------------------------------------
    wire         v_issue_valid;
    wire [127:0] v_issue_column;
    wire [2:0]   v_issue_row;
    wire [2:0]   v_issue_col;
    wire [15:0]  v_issue_sy4;
    wire [15:0]  v_issue_gamma;
    wire [15:0]  v_issue_delta;
    wire         v_issue_compound;
    wire         queue_room;
    wire         reserve;
    wire         reserve_last;
    wire         reserve_error;
    wire [7:0]   reserve_tag;

    wrf_rowbuf #(
        .H_LANES (H_LANES)
    ) u_rowbuf (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .scan_en        (scan_en),
        .issue_valid    (h_issue_valid),
        .issue_row      (h_issue_row),
        .issue_col      (h_issue_col),
        .room_one       (room_one),
        .room_two       (room_two),
        .h_valid        (h_valid),
        .h_row          (h_row),
        .h_col          (h_col),
        .h_value        (h_value),
        .block_pending  (block_pending),
        .block_take     (block_take),
        .block_sy4      (block_sy4),
        .block_gamma    (block_gamma),
        .block_delta    (block_delta),
        .block_compound (block_compound),
        .block_error    (block_error),
        .block_tag      (block_tag),
        .v_valid        (v_issue_valid),
        .v_column       (v_issue_column),
        .v_row          (v_issue_row),
        .v_col          (v_issue_col),
        .v_sy4          (v_issue_sy4),
        .v_gamma        (v_issue_gamma),
        .v_delta        (v_issue_delta),
        .v_compound     (v_issue_compound),
        .queue_room     (queue_room),
        .reserve        (reserve),
        .reserve_last   (reserve_last),
        .reserve_error  (reserve_error),
        .reserve_tag    (reserve_tag)
    );

    // ------------------------------------------------------------------------
    // Vertical filter
    // ------------------------------------------------------------------------
    wire        v_valid;
    wire [2:0]  v_row;
    wire [2:0]  v_col;
    wire [15:0] v_sample;

    wrf_vfilter u_vfilter (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .in_valid    (v_issue_valid),
        .in_column   (v_issue_column),
        .in_row      (v_issue_row),
        .in_col      (v_issue_col),
        .in_sy4      (v_issue_sy4),
        .in_gamma    (v_issue_gamma),
        .in_delta    (v_issue_delta),
        .in_compound (v_issue_compound),
        .out_valid   (v_valid),
        .out_row     (v_row),
        .out_col     (v_col),
        .out_sample  (v_sample)
    );

    // ------------------------------------------------------------------------
    // Output queue
    // ------------------------------------------------------------------------
    wrf_outq u_outq (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .scan_en       (scan_en),
        .reserve       (reserve),
        .reserve_last  (reserve_last),
        .reserve_error (reserve_error),
        .reserve_tag   (reserve_tag),
        .room          (queue_room),
        .v_valid       (v_valid),
        .v_col         (v_col),
        .v_sample      (v_sample),
        .out_valid     (out_valid),
        .out_ready     (out_ready),
        .out_data      (out_data),
        .out_last      (out_last),
        .out_tag       (out_tag),
        .out_error     (out_error)
    );

    // ------------------------------------------------------------------------
    // Unused inputs
    // ------------------------------------------------------------------------
    // No reset synchronizer sits here for test_mode to bypass, row_header
    // repeats word 0 of the slot address, and the queue knows the row of each
    // sample from its reservation.
    wire unused = &{1'b0, test_mode, scan_in, row_header, v_row};

endmodule
