// ----------------------------------------------------------------------------
// wrf_tb_handshake_check.sv  Payload stability check on one valid/ready port
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module wrf_tb_handshake_check #(
  parameter integer WIDTH = 1,
  parameter         NAME  = "port"
) (
  input              clk,
  input              enable,
  input              valid,
  input              ready,
  input  [WIDTH-1:0] payload,
  output reg         failed
);

  reg             waiting;
  reg [WIDTH-1:0] waiting_payload;

  initial begin
    failed  = 1'b0;
    waiting = 1'b0;
  end

  // A transfer offered and refused must be offered again unchanged
  always @(posedge clk) begin
    if (enable && waiting && !valid) begin
      $display("BENCH FAIL %s: valid fell before ready at %0t ps", NAME, $realtime);
      failed = 1'b1;
      $finish;
    end
    if (enable && waiting && valid && payload != waiting_payload) begin
      $display("BENCH FAIL %s: payload changed while waiting at %0t ps, expected %h got %h",
               NAME, $realtime, waiting_payload, payload);
      failed = 1'b1;
      $finish;
    end
    waiting         <= enable && valid && !ready;
    waiting_payload <= payload;
  end

endmodule
