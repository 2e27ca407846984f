// ----------------------------------------------------------------------------
// cache_sync_tb.sv  Unit testbench of the synchronizers
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module cache_sync_tb;

  reg          clk = 1'b0;
  reg          rst_in_n = 1'b0;
  reg          test_mode = 1'b0;
  reg  [3:0]   d = 4'd0;
  wire         rst_out_n;
  wire [3:0]   q;
  integer      errors = 0;

  always #500 clk = ~clk;

  wrf_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (rst_out_n)
  );

  wrf_sync #(.WIDTH(4)) u_sync (
    .clk   (clk),
    .rst_n (rst_out_n),
    .d     (d),
    .q     (q)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors = errors + 1;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  initial begin
    // Power-on: defined low from the second edge
    repeat (2) @(posedge clk);
    #1;
    check(!rst_out_n, "reset not low two edges after power-on");

    // Release on the fourth edge after the input rises
    #100;
    rst_in_n = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    check(!rst_out_n, "reset released before the fourth edge");
    @(posedge clk);
    #1;
    check(rst_out_n, "reset not released on the fourth edge");

    // Data appears on the second edge
    d = 4'ha;
    @(posedge clk);
    #1;
    check(q == 4'h0, "data through after one edge");
    @(posedge clk);
    #1;
    check(q == 4'ha, "data not through after two edges");

    // Assertion is retimed too: no change before the next edge, low on the
    // second edge, and the synchronizer cleared on the third
    #200;
    rst_in_n = 1'b0;
    #1;
    check(rst_out_n, "reset asserted between clock edges");
    @(posedge clk);
    #1;
    check(rst_out_n, "reset asserted on the first edge");
    @(posedge clk);
    #1;
    check(!rst_out_n, "reset not asserted on the second edge");
    @(posedge clk);
    #1;
    check(q == 4'h0, "synchronizer not cleared by its reset");

    // A pulse shorter than a cycle is still seen for two cycles
    rst_in_n = 1'b1;
    repeat (6) @(posedge clk);
    #100;
    rst_in_n = 1'b0;
    #50;
    rst_in_n = 1'b1;
    @(posedge clk);
    #1;
    check(rst_out_n, "short pulse seen on the first edge");
    @(posedge clk);
    #1;
    check(!rst_out_n, "short pulse not seen on the second edge");
    @(posedge clk);
    #1;
    check(!rst_out_n, "short pulse not held for a second cycle");
    repeat (2) @(posedge clk);
    #1;
    check(rst_out_n, "short pulse held too long");

    // Scan bypass
    rst_in_n = 1'b0;
    test_mode = 1'b1;
    #1;
    check(!rst_out_n, "bypass does not follow the input low");
    rst_in_n = 1'b1;
    #1;
    check(rst_out_n, "bypass does not follow the input high");
    rst_in_n = 1'b0;
    #1;
    check(!rst_out_n, "bypass does not follow the input low again");

    if (errors == 0) begin
      $display("PASS cache_sync_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL cache_sync_tb: %0d errors", errors);
    end
  end

endmodule
