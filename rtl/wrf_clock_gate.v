// ----------------------------------------------------------------------------
// wrf_clock_gate.v  Clock gate with scan test enable
// ----------------------------------------------------------------------------

module wrf_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire gated_clk
);

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (scan_en),
        .GCLK (gated_clk)
    );

endmodule
