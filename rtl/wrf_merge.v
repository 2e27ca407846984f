// ----------------------------------------------------------------------------
// wrf_merge.v  Output merge of the partitions in block order
// ----------------------------------------------------------------------------

module wrf_merge (
    input  wire           clk_core,
    input  wire           rst_core_n,

    // Partition outputs, partition p in slice p
    input  wire [3:0]     out_valid,
    output reg  [3:0]     out_ready,
    input  wire [511:0]   out_data,
    input  wire [3:0]     out_last,
    input  wire [31:0]    out_tag,
    input  wire [3:0]     out_error,

    // Prediction port
    output reg            pred_valid,
    input  wire           pred_ready,
    output wire [127:0]   pred_data,
    output wire           pred_last,
    output wire [7:0]     pred_tag,
    output wire           pred_error,

    output reg            ev_block_done
);

    // ------------------------------------------------------------------------
    // Partition select
    // ------------------------------------------------------------------------

    // The partition in turn is also kept one-hot, so that the row select
    // takes its selects straight from flops.
    reg  [1:0]    part;
    reg  [3:0]    part_hot;
    reg           skid_valid;
    reg           running;
    reg  [127:0]  in_data;
    integer       pick;

    always @(*) begin
        in_data = 128'd0;
        for (pick = 0; pick < 4; pick = pick + 1)
            in_data = in_data | ({128{part_hot[pick]}} & out_data[128*pick +: 128]);
    end

    wire          in_last  = out_last[part];
    wire [7:0]    in_tag   = out_tag[8*part +: 8];
    wire          in_error = out_error[part];
    wire          in_take  = out_valid[part] & ~skid_valid & running;

    always @(posedge clk_core) begin
        if (!rst_core_n)
            running <= 1'b0;
        else
            running <= 1'b1;
    end

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            part <= 2'd0;
            part_hot <= 4'd1;
        end else if (in_take & in_last) begin
            part <= part + 2'd1;
            part_hot <= {part_hot[2:0], part_hot[3]};
        end
    end

    // The ready to the partitions comes from flops only, and pred_ready
    // only steers the two output registers, to keep the port paths short.
    always @(*) begin
        out_ready       = 4'd0;
        out_ready[part] = ~skid_valid & running;
    end

    // ------------------------------------------------------------------------
    // Skid and output registers
    // ------------------------------------------------------------------------

    reg  [127:0]  skid_data;
    reg           skid_last;
    reg  [7:0]    skid_tag;
    reg           skid_error;

    // The output register is stored inverted, because the flops have an
    // inverted output only and the port then needs no inverters.
    reg  [127:0]  pred_data_n;
    reg           pred_last_n;
    reg  [7:0]    pred_tag_n;
    reg           pred_error_n;

    wire          pred_free = ~pred_valid | pred_ready;

    assign pred_data  = ~pred_data_n;
    assign pred_last  = ~pred_last_n;
    assign pred_tag   = ~pred_tag_n;
    assign pred_error = ~pred_error_n;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            pred_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (pred_free) begin
            pred_valid <= skid_valid | in_take;
            skid_valid <= 1'b0;
        end else if (in_take) begin
            skid_valid <= 1'b1;
        end
    end

    always @(posedge clk_core) begin
        if (pred_free) begin
            if (skid_valid) begin
                pred_data_n  <= ~skid_data;
                pred_last_n  <= ~skid_last;
                pred_tag_n   <= ~skid_tag;
                pred_error_n <= ~skid_error;
            end else begin
                pred_data_n  <= ~in_data;
                pred_last_n  <= ~in_last;
                pred_tag_n   <= ~in_tag;
                pred_error_n <= ~in_error;
            end
        end
        if (~skid_valid) begin
            skid_data  <= in_data;
            skid_last  <= in_last;
            skid_tag   <= in_tag;
            skid_error <= in_error;
        end
    end

    // ------------------------------------------------------------------------
    // Block event
    // ------------------------------------------------------------------------

    always @(posedge clk_core) begin
        if (!rst_core_n)
            ev_block_done <= 1'b0;
        else
            ev_block_done <= pred_valid & pred_ready & pred_last;
    end

endmodule
