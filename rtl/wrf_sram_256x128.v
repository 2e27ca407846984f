// ----------------------------------------------------------------------------
// wrf_sram_256x128.v  Tile cache bank, one 256x128 SRAM macro
// ----------------------------------------------------------------------------

module wrf_sram_256x128 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [127:0] wd_in,
    output wire [127:0] rd_out
);

    fakeram_256x128 u_ram (
        .clk     (clk),
        .ce_in   (ce_in),
        .we_in   (we_in),
        .addr_in (addr_in),
        .wd_in   (wd_in),
        .rd_out  (rd_out)
    );

endmodule
