// ----------------------------------------------------------------------------
// wrf_reset_sync.v  Reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module wrf_reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  output wire rst_out_n
);

  reg stage1;
  reg stage2;
  reg retime1;
  reg retime2;

  // Cleared at once, released on the second edge after rst_in_n rises
  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The output is used as a synchronous reset, so assertion is retimed
  // too. Otherwise flops of one domain could see it at different edges.
  always @(posedge clk) begin
    retime1 <= stage2;
    retime2 <= retime1;
  end

  assign rst_out_n = test_mode ? rst_in_n : retime2;

endmodule
