// ----------------------------------------------------------------------------
// fakeram7_64x256.v  Behavioural model of the 64x256 SRAM macro
// ----------------------------------------------------------------------------

// The kit ships this macro as an empty stub. The model follows the kit's
// fakeram_256x128 model, except that a write replaces the word instead of
// OR-ing into it. A read during a write returns the old word.

module fakeram7_64x256 (
    output reg  [255:0] rd_out,
    input  wire [5:0]   addr_in,
    input  wire         we_in,
    input  wire [255:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [255:0] mem [0:63];

    integer j;

    always @(posedge clk) begin
        if (ce_in) begin
            if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
                for (j = 0; j < 64; j = j + 1) begin
                    mem[j] <= {256{1'bx}};
                end
            end else if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {256{1'bx}};
        end
    end

endmodule
