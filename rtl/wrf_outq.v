// ----------------------------------------------------------------------------
// wrf_outq.v  Output queue of eight filtered rows
// ----------------------------------------------------------------------------

module wrf_outq (
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire         scan_en,

    input  wire         reserve,
    input  wire         reserve_last,
    input  wire         reserve_error,
    input  wire [7:0]   reserve_tag,
    output reg          room,

    input  wire         v_valid,
    input  wire [2:0]   v_col,
    input  wire [15:0]  v_sample,

    output reg          out_valid,
    input  wire         out_ready,
    output reg  [127:0] out_data,
    output reg          out_last,
    output reg  [7:0]   out_tag,
    output reg          out_error
);

    // Seven rows wait in the ring and the eighth in the output register, so
    // that out_* leave from flops. A row is reserved when the vertical pass
    // issues its first column, and its tag and flags are stored then.

    localparam integer DEPTH = 7;
    localparam [2:0]   LAST  = DEPTH[2:0] - 3'd1;

    function [2:0] step;
        input [2:0] pointer;
        begin
            step = (pointer == LAST) ? 3'd0 : pointer + 3'd1;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Pointers and counts
    // ------------------------------------------------------------------------
    reg  [2:0] reserve_pointer;
    reg  [2:0] write_pointer;
    reg  [2:0] read_pointer;
    reg  [2:0] reserved;
    reg  [2:0] complete;
    reg        complete_any;

    wire [2:0] reserve_pointer_next = step(reserve_pointer);
    wire [2:0] write_pointer_next   = step(write_pointer);
    wire [2:0] read_pointer_next    = step(read_pointer);
    wire       row_written          = v_valid & (v_col == 3'd7);
    wire       move                 = complete_any & (~out_valid | out_ready);
    wire [2:0] reserved_next        = reserved + {2'd0, reserve} - {2'd0, move};
    wire [2:0] complete_next        = complete + {2'd0, row_written} - {2'd0, move};

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            reserve_pointer <= 3'd0;
            write_pointer   <= 3'd0;
            read_pointer    <= 3'd0;
            reserved        <= 3'd0;
            complete        <= 3'd0;
            complete_any    <= 1'b0;
            room            <= 1'b1;
        end else begin
            if (reserve) begin
                reserve_pointer <= reserve_pointer_next;
            end
            if (row_written) begin
                write_pointer <= write_pointer_next;
            end
            if (move) begin
                read_pointer <= read_pointer_next;
            end
            reserved     <= reserved_next;
            complete     <= complete_next;
            complete_any <= complete_next != 3'd0;
            room         <= reserved_next != 3'd7;
        end
    end

    // ------------------------------------------------------------------------
    // Row flags
    // ------------------------------------------------------------------------
    reg [DEPTH-1:0] entry_last;
    reg [DEPTH-1:0] entry_error;
    reg [7:0]       entry_tag [0:DEPTH-1];

    integer i;

    always @(posedge clk_core) begin
        for (i = 0; i < DEPTH; i = i + 1) begin
            if (reserve && reserve_pointer == i[2:0]) begin
                entry_last[i]  <= reserve_last;
                entry_error[i] <= reserve_error;
                entry_tag[i]   <= reserve_tag;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Row samples
    // ------------------------------------------------------------------------
    // Rows of a block with an error are written as zeros.
    wire [15:0]  sample = v_sample & {16{~entry_error[write_pointer]}};
    wire [895:0] rows;

    genvar e;
    genvar c;

    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : entry_g
            for (c = 0; c < 8; c = c + 1) begin : column_g
                localparam [2:0] ENTRY  = e;
                localparam [2:0] COLUMN = c;

                wire       load = v_valid & (write_pointer == ENTRY) & (v_col == COLUMN);
                wire       value_clk;
                reg [15:0] value;

                wrf_clock_gate u_gate (
                    .clk       (clk_core),
                    .enable    (load),
                    .scan_en   (scan_en),
                    .gated_clk (value_clk)
                );

                always @(posedge value_clk) begin
                    value <= sample;
                end

                assign rows[128*e + 16*c +: 16] = value;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------
    wire out_clk;

    wrf_clock_gate u_out_gate (
        .clk       (clk_core),
        .enable    (move),
        .scan_en   (scan_en),
        .gated_clk (out_clk)
    );

    always @(posedge out_clk) begin
        out_data  <= rows[128*read_pointer +: 128];
        out_last  <= entry_last[read_pointer];
        out_tag   <= entry_tag[read_pointer];
        out_error <= entry_error[read_pointer];
    end

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            out_valid <= 1'b0;
        end else if (move) begin
            out_valid <= 1'b1;
        end else if (out_ready) begin
            out_valid <= 1'b0;
        end
    end

endmodule
