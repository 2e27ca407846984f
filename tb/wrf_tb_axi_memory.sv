// ----------------------------------------------------------------------------
// wrf_tb_axi_memory.sv  AXI4 read slave with latency, gaps and errors
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module wrf_tb_axi_memory (
  input              clk,
  input              rst_n,

  // Behaviour
  input      [15:0]  latency,
  input      [6:0]   arready_gap,
  input      [6:0]   rvalid_gap,
  input      [1:0]   fault,
  input      [31:0]  seed,
  input  integer     request_limit,

  // AXI4 read channels
  input      [3:0]   axi_arid,
  input      [39:0]  axi_araddr,
  input      [7:0]   axi_arlen,
  input      [2:0]   axi_arsize,
  input      [1:0]   axi_arburst,
  input              axi_arvalid,
  output reg         axi_arready,
  output reg [3:0]   axi_rid,
  output reg [127:0] axi_rdata,
  output reg [1:0]   axi_rresp,
  output reg         axi_rlast,
  output reg         axi_rvalid,
  input              axi_rready,

  // Traffic counts
  output integer     bursts_issued,
  output integer     bursts_outstanding,
  output integer     error_beats,
  output reg         failed
);

  localparam integer WORDS           = 65536;
  localparam integer DEPTH           = 64;
  localparam integer ERROR_MAX       = 1024;
  localparam integer OUTSTANDING_MAX = 32;

  reg [127:0] memory [0:WORDS-1];

  // Word addresses that answer SLVERR on their first read
  reg [39:0]  error_word [0:ERROR_MAX-1];
  reg         error_used [0:ERROR_MAX-1];
  integer     error_count;

  // Accepted bursts in order
  reg [39:0]  queue_addr [0:DEPTH-1];
  integer     queue_time [0:DEPTH-1];
  integer     queue_head;
  integer     queue_count;
  integer     beat;
  integer     cycle;
  integer     offered_error;
  integer     accepted;
  reg         seeded;
  reg [31:0]  random_state;

  integer     index;

  initial begin
    failed             = 1'b0;
    seeded             = 1'b0;
    bursts_issued      = 0;
    bursts_outstanding = 0;
    error_beats        = 0;
    error_count        = 0;
    queue_head         = 0;
    queue_count        = 0;
    beat               = 0;
    cycle              = 0;
    offered_error      = -1;
    accepted           = 0;
    axi_arready        = 1'b0;
    axi_rvalid         = 1'b0;
    axi_rid            = 4'd0;
    axi_rdata          = 128'd0;
    axi_rresp          = 2'd0;
    axi_rlast          = 1'b0;
    for (index = 0; index < WORDS; index = index + 1)
      memory[index] = 128'd0;
    for (index = 0; index < ERROR_MAX; index = index + 1) begin
      error_word[index] = 40'd0;
      error_used[index] = 1'b0;
    end
  end

  // Case files
  task load_memory(input string path);
    $readmemh(path, memory);
  endtask

  task load_errors(input string path, input integer count);
    if (count > ERROR_MAX) begin
      $display("BENCH FAIL %s: %0d error addresses, the bench holds %0d", path, count, ERROR_MAX);
      failed = 1'b1;
      $finish;
    end
    error_count = count;
    if (count > 0)
      $readmemh(path, error_word);
    for (index = 0; index < ERROR_MAX; index = index + 1)
      error_used[index] = 1'b0;
  endtask

  // Lets a replayed stream meet the same error beats as the first pass
  task clear_error_marks;
    for (index = 0; index < ERROR_MAX; index = index + 1)
      error_used[index] = 1'b0;
  endtask

  function automatic integer random_percent;
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    random_percent = random_state % 100;
  endfunction

  function automatic integer listed_error(input [35:0] word);
    integer position;
    listed_error = -1;
    for (position = 0; position < error_count; position = position + 1)
      if (listed_error < 0 && !error_used[position] && error_word[position] == {4'd0, word})
        listed_error = position;
  endfunction

  task fail(input string message);
    $display("BENCH FAIL axi: %s at %0t ps", message, $realtime);
    failed = 1'b1;
    $finish;
  endtask

  // Request and response channels
  always @(posedge clk) begin : serve
    integer   available;
    reg [35:0] word;

    if (!seeded) begin
      random_state = seed ^ 32'h2545f491;
      if (random_state == 32'd0)
        random_state = 32'h1;
      seeded = 1'b1;
    end
    cycle = cycle + 1;

    if (!rst_n) begin
      queue_head    = 0;
      queue_count   = 0;
      beat          = 0;
      offered_error = -1;
      axi_rvalid         <= 1'b0;
      axi_arready        <= arready_gap == 7'd0;
      bursts_outstanding <= 0;
    end
    else begin
      available = queue_count;

      // Beat taken
      if (axi_rvalid && axi_rready) begin
        if (offered_error >= 0)
          error_used[offered_error] = 1'b1;
        if (axi_rresp[1] || axi_rid != 4'd0 || axi_rlast != (beat == 3))
          error_beats <= error_beats + 1;
        if (beat == 3) begin
          beat        = 0;
          queue_head  = (queue_head + 1) % DEPTH;
          queue_count = queue_count - 1;
          available   = available - 1;
        end
        else begin
          beat = beat + 1;
        end
      end

      // Request taken
      if (axi_arvalid && axi_arready) begin
        if (axi_arid != 4'd0)
          fail($sformatf("arid %0d, expected 0", axi_arid));
        if (axi_arlen != 8'd3)
          fail($sformatf("arlen %0d, expected 3", axi_arlen));
        if (axi_arsize != 3'd4)
          fail($sformatf("arsize %0d, expected 4", axi_arsize));
        if (axi_arburst != 2'd1)
          fail($sformatf("arburst %0d, expected 1 (INCR)", axi_arburst));
        if (axi_araddr[5:0] != 6'd0)
          fail($sformatf("araddr %h not 64-byte aligned", axi_araddr));
        if (axi_araddr >= 40'h10_0000)
          fail($sformatf("araddr %h beyond the memory image", axi_araddr));
        // A burst whose last beat is taken on this edge has left the count
        if (queue_count >= OUTSTANDING_MAX)
          fail($sformatf("request with %0d bursts outstanding", queue_count));
        queue_addr[(queue_head + queue_count) % DEPTH] = axi_araddr;
        queue_time[(queue_head + queue_count) % DEPTH] = cycle;
        queue_count = queue_count + 1;
        accepted    = accepted + 1;
        bursts_issued <= bursts_issued + 1;
      end
      bursts_outstanding <= queue_count;

      // Next beat, after the latency and any gap
      if (!axi_rvalid || axi_rready) begin
        offered_error = -1;
        if (available > 0 && cycle >= queue_time[queue_head] + {16'd0, latency} && random_percent() >= rvalid_gap) begin
          word = queue_addr[queue_head][39:4] + 36'(beat);
          offered_error = listed_error(word);
          axi_rvalid <= 1'b1;
          axi_rid    <= fault == 2'd2 ? 4'd1 : 4'd0;
          axi_rdata  <= memory[word[15:0]];
          axi_rresp  <= (fault == 2'd1 || offered_error >= 0) ? 2'b10 : 2'b00;
          axi_rlast  <= beat == 3 && fault != 2'd3;
        end
        else begin
          axi_rvalid <= 1'b0;
        end
      end

      // A limit of -1 accepts any number of requests
      axi_arready <= queue_count < DEPTH - 1 && random_percent() >= arready_gap
                     && (request_limit < 0 || accepted < request_limit);
    end
  end

endmodule
