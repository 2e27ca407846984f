// ----------------------------------------------------------------------------
// arith_coeff_tb.sv  Unit testbench of the coefficient table
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module arith_coeff_tb;

    // Taps of every 8-bit phase index, tap t in bits 8t+7 to 8t
    reg [63:0] expected [0:255];

    initial begin : load
        reg [1023:0] path;
        if (!$value$plusargs("vectors=%s", path)) begin
            $fatal(1, "no +vectors= given");
        end
        $readmemh({path, "/coeff_vectors.hex"}, expected);
    end

    reg         clk_core = 1'b0;
    reg  [7:0]  phase = 8'd0;
    wire [63:0] taps;

    wrf_coeff dut (
        .clk_core(clk_core),
        .phase   (phase),
        .taps    (taps)
    );

    always #5 clk_core = ~clk_core;

    // Every index in turn, each checked one cycle after it is applied
    integer index;
    integer errors = 0;

    initial begin
        for (index = 0; index < 256; index = index + 1) begin
            phase = index;
            @(posedge clk_core);
            #1;
            if (taps !== expected[index]) begin
                $display("ERROR phase %0d: got %h, expected %h", index, taps, expected[index]);
                errors = errors + 1;
            end
        end
        if (errors != 0) begin
            $fatal(1, "FAIL wrf_coeff: %0d errors", errors);
        end
        $display("PASS wrf_coeff: 256 phases checked");
        $finish;
    end

endmodule
