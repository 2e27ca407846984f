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

  // One clock gate for each entry
  genvar entry;

  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      wire             entry_clk;
      reg  [WIDTH-1:0] word;

      wrf_clock_gate u_entry_gate (
        .clk       (wr_clk),
        .enable    (wr_push & (wr_bin[ADDR_BITS-1:0] == entry)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= wr_data;
      end

      assign mem[WIDTH*entry +: WIDTH] = word;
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

  always @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_bin <= {(ADDR_BITS+1){1'b0}};
      rd_gray <= {(ADDR_BITS+1){1'b0}};
    end else if (rd_pop) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  wrf_sync #(.WIDTH(ADDR_BITS + 1)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_seen)
  );

  assign rd_valid = rd_gray != wr_gray_seen;
  assign rd_data = mem[WIDTH*rd_bin[ADDR_BITS-1:0] +: WIDTH];

endmodule
