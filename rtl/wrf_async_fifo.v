// ----------------------------------------------------------------------------
// wrf_async_fifo.v  Asynchronous FIFO with Gray-coded pointers
// ----------------------------------------------------------------------------

module wrf_async_fifo #(
  parameter WIDTH     = 8,
  parameter ADDR_BITS = 2
) (
  input  wire                 scan_en,

  input  wire                 wr_clk,
  input  wire                 wr_rst_n,
  input  wire                 wr_push,
  input  wire [WIDTH-1:0]     wr_data,
  output wire [ADDR_BITS:0]   wr_used,

  input  wire                 rd_clk,
  input  wire                 rd_rst_n,
  input  wire                 rd_pop,
  output wire                 rd_valid,
  output wire [WIDTH-1:0]     rd_data
);

  localparam DEPTH = 1 << ADDR_BITS;

  wire [WIDTH*DEPTH-1:0] mem;
  reg  [ADDR_BITS:0] wr_bin;
  reg  [ADDR_BITS:0] wr_gray;
  reg  [ADDR_BITS:0] rd_bin;
  reg  [ADDR_BITS:0] rd_gray;

  // --------------------------------------------------------------------------
  // Write half
  // --------------------------------------------------------------------------

  wire [ADDR_BITS:0] wr_bin_next;
  wire [ADDR_BITS:0] rd_gray_seen;
  reg  [ADDR_BITS:0] rd_bin_seen;
  integer            wr_bit;

  assign wr_bin_next = wr_bin + 1'b1;

  always @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_bin <= {(ADDR_BITS+1){1'b0}};
      wr_gray <= {(ADDR_BITS+1){1'b0}};
    end else if (wr_push) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // One clock gate for each entry. The words are stored inverted, because
  // the flops have an inverted output only and the read multiplexer then
  // needs no inverter on each stored bit.
  genvar entry;

  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      wire             entry_clk;
      reg  [WIDTH-1:0] word_n;

      wrf_clock_gate u_entry_gate (
        .clk       (wr_clk),
        .enable    (wr_push & (wr_bin[ADDR_BITS-1:0] == entry)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        word_n <= ~wr_data;
      end

      assign mem[WIDTH*entry +: WIDTH] = ~word_n;
    end
  endgenerate

  wrf_sync #(.WIDTH(ADDR_BITS + 1)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_seen)
  );

  always @(*) begin
    for (wr_bit = 0; wr_bit <= ADDR_BITS; wr_bit = wr_bit + 1) begin
      rd_bin_seen[wr_bit] = ^(rd_gray_seen >> wr_bit);
    end
  end

  assign wr_used = wr_bin - rd_bin_seen;

  // --------------------------------------------------------------------------
  // Read half
  // --------------------------------------------------------------------------

  wire [ADDR_BITS:0] rd_bin_next;
  wire [ADDR_BITS:0] wr_gray_seen;

  assign rd_bin_next = rd_bin + 1'b1;

  // The read entry is also kept one-hot, so that the read multiplexer
  // takes its selects straight from flops.
  reg  [DEPTH-1:0]   rd_hot;

  always @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_bin <= {(ADDR_BITS+1){1'b0}};
      rd_gray <= {(ADDR_BITS+1){1'b0}};
      rd_hot <= {{(DEPTH-1){1'b0}}, 1'b1};
    end else if (rd_pop) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      rd_hot <= {rd_hot[DEPTH-2:0], rd_hot[DEPTH-1]};
    end
  end

  wrf_sync #(.WIDTH(ADDR_BITS + 1)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_seen)
  );

  assign rd_valid = rd_gray != wr_gray_seen;

  // Read word, a one-hot AND-OR select
  reg  [WIDTH-1:0]   read_word;
  integer            rd_entry;

  always @(*) begin
    read_word = {WIDTH{1'b0}};
    for (rd_entry = 0; rd_entry < DEPTH; rd_entry = rd_entry + 1) begin
      read_word = read_word | ({WIDTH{rd_hot[rd_entry]}} & mem[WIDTH*rd_entry +: WIDTH]);
    end
  end

  assign rd_data = read_word;

endmodule
