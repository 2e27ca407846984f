// ----------------------------------------------------------------------------
// wrf_fill.v  Line fills over the AXI4 read port
// ----------------------------------------------------------------------------

module wrf_fill (
  // Each domain's reset is also the asynchronous input of a reset
  // synchronizer in the other domain.
  /* verilator lint_off SYNCASYNCNET */
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire         clk_fabric,
  input  wire         rst_fabric_n,
  /* verilator lint_on SYNCASYNCNET */
  input  wire         scan_en,
  input  wire         test_mode,

  input  wire         fr_valid,
  output wire         fr_ready,
  input  wire [6:0]   fr_line,
  input  wire [33:0]  fr_addr,
  input  wire [9:0]   fr_pitch,

  output reg          fd_valid,
  output reg  [6:0]   fd_line,
  output reg          fd_error,

  output reg          fw_valid,
  input  wire         fw_ready,
  output reg  [2:0]   fw_bank,
  output reg  [7:0]   fw_addr,
  output reg  [127:0] fw_data,

  output wire         fill_busy,
  output reg          ev_axi_error,

  output wire [3:0]   axi_arid,
  output reg  [39:0]  axi_araddr,
  output wire [7:0]   axi_arlen,
  output wire [2:0]   axi_arsize,
  output wire [1:0]   axi_arburst,
  output reg          axi_arvalid,
  input  wire         axi_arready,
  input  wire [3:0]   axi_rid,
  input  wire [127:0] axi_rdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [1:0]   axi_rresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         axi_rlast,
  input  wire         axi_rvalid,
  output wire         axi_rready
);

  localparam RING_BITS    = 4;
  localparam REQUEST_BITS = 2;
  localparam DATA_BITS    = 3;
  localparam OUTSTANDING  = 6'd32;

  // --------------------------------------------------------------------------
  // Resets across the crossing
  // --------------------------------------------------------------------------

  wire fabric_in_core_n;
  wire core_in_fabric_n;
  wire core_half_rst_n;
  wire fabric_half_rst_n;

  wrf_reset_sync u_fabric_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_fabric_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_in_core_n)
  );

  wrf_reset_sync u_core_reset_fabric (
    .clk       (clk_fabric),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_in_fabric_n)
  );

  // Either reset clears both halves of each FIFO, and each half stays in
  // reset until its own domain has seen both resets released.
  assign core_half_rst_n = rst_core_n & fabric_in_core_n;
  assign fabric_half_rst_n = rst_fabric_n & core_in_fabric_n;

  // --------------------------------------------------------------------------
  // Core side: request ring
  // --------------------------------------------------------------------------

  // Each entry holds line[50:44], address[43:10] and pitch[9:0], stored
  // inverted, because the flops have an inverted output only and the
  // entry multiplexers then need no inverter on each stored bit.
  wire [51*(1<<RING_BITS)-1:0] ring_n;
  reg  [RING_BITS:0]   ring_tail;
  reg  [RING_BITS:0]   ring_sent;
  reg  [RING_BITS:0]   ring_recv;
  reg  [RING_BITS:0]   ring_done;
  wire [RING_BITS:0]   ring_count;
  wire                 ring_push;

  assign ring_count = ring_tail - ring_done;
  assign fr_ready = rst_core_n & ~ring_count[RING_BITS];
  assign ring_push = fr_valid & fr_ready;
  assign fill_busy = ring_tail != ring_done;

  genvar entry;

  generate
    for (entry = 0; entry < (1 << RING_BITS); entry = entry + 1) begin : g_ring
      wire        entry_clk;
      reg  [50:0] ring_entry_n;

      wrf_clock_gate u_entry_gate (
        .clk       (clk_core),
        .enable    (ring_push & (ring_tail[RING_BITS-1:0] == entry)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        ring_entry_n <= ~{fr_line, fr_addr, fr_pitch};
      end

      assign ring_n[51*entry +: 51] = ring_entry_n;
    end
  endgenerate

  // Entries at the send and receive pointers, one-hot AND-OR selects of
  // the inverted entries
  reg  [50:0]          sent_word;
  reg  [50:0]          recv_word;
  integer              pick;

  always @(*) begin
    sent_word = 51'd0;
    recv_word = 51'd0;
    for (pick = 0; pick < (1 << RING_BITS); pick = pick + 1) begin
      sent_word = sent_word | ({51{ring_sent[RING_BITS-1:0] == pick[RING_BITS-1:0]}} & ring_n[51*pick +: 51]);
      recv_word = recv_word | ({51{ring_recv[RING_BITS-1:0] == pick[RING_BITS-1:0]}} & ring_n[51*pick +: 51]);
    end
    sent_word = ~sent_word;
    recv_word = ~recv_word;
  end

  // --------------------------------------------------------------------------
  // Core side: requests into the crossing
  // --------------------------------------------------------------------------

  wire [REQUEST_BITS:0] request_used;
  wire                 send;

  assign send = core_half_rst_n & (ring_sent != ring_tail) & ~request_used[REQUEST_BITS];

  // --------------------------------------------------------------------------
  // Core side: beats out of the crossing into the banks
  // --------------------------------------------------------------------------

  wire                 beat_ready;
  wire [128:0]         beat_out;
  wire                 pop;
  wire [6:0]           recv_line;
  reg  [3:0]           recv_beat;
  reg                  recv_error;
  reg                  fw_last;
  reg  [6:0]           fw_line;
  reg                  fw_error;
  wire                 complete;

  assign pop = core_half_rst_n & beat_ready & (~fw_valid | fw_ready);
  assign recv_line = recv_word[50:44];

  // No line completes during a fabric reset. Its last beat may still be
  // written, and the whole line is fetched again.
  assign complete = fw_valid & fw_ready & fw_last & fabric_in_core_n;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      ring_tail <= {(RING_BITS+1){1'b0}};
      ring_done <= {(RING_BITS+1){1'b0}};
    end else begin
      if (ring_push) begin
        ring_tail <= ring_tail + 1'b1;
      end
      if (complete) begin
        ring_done <= ring_done + 1'b1;
      end
    end
  end

  // A fabric reset drops every request sent and every beat received, so the
  // lines from ring_done on are fetched again.
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      ring_sent <= {(RING_BITS+1){1'b0}};
      ring_recv <= {(RING_BITS+1){1'b0}};
    end else if (!fabric_in_core_n) begin
      ring_sent <= ring_done;
      ring_recv <= ring_done;
    end else begin
      if (send) begin
        ring_sent <= ring_sent + 1'b1;
      end
      if (pop && recv_beat == 4'd15) begin
        ring_recv <= ring_recv + 1'b1;
      end
    end
  end

  always @(posedge clk_core) begin
    if (!core_half_rst_n) begin
      recv_beat <= 4'd0;
      recv_error <= 1'b0;
    end else if (pop) begin
      recv_beat <= recv_beat + 1'b1;
      recv_error <= (recv_beat != 4'd15) & (recv_error | beat_out[128]);
    end
  end

  // Bank write register
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      fw_valid <= 1'b0;
      fw_last <= 1'b0;
    end else if (pop) begin
      fw_valid <= 1'b1;
      fw_last <= recv_beat == 4'd15;
    end else if (fw_ready || !fabric_in_core_n) begin
      fw_valid <= fw_valid & ~fw_ready;
      fw_last <= 1'b0;
    end
  end

  wire                 write_clk;

  wrf_clock_gate u_write_gate (
    .clk       (clk_core),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always @(posedge write_clk) begin
    fw_bank <= {recv_line[2], recv_beat[1:0]};
    fw_addr <= {recv_line[6:3], recv_line[1:0], recv_beat[3:2]};
    fw_data <= beat_out[127:0];
    fw_line <= recv_line;
    fw_error <= recv_error | beat_out[128];
  end

  // Completion and error events
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      fd_valid <= 1'b0;
      ev_axi_error <= 1'b0;
    end else begin
      fd_valid <= complete;
      ev_axi_error <= pop & beat_out[128];
    end
  end

  always @(posedge clk_core) begin
    if (complete) begin
      fd_line <= fw_line;
      fd_error <= fw_error;
    end
  end

  // --------------------------------------------------------------------------
  // Crossing FIFOs
  // --------------------------------------------------------------------------

  wire                 request_valid;
  wire [43:0]          request_out;
  wire                 take_request;
  wire                 push;
  wire [DATA_BITS:0]   data_used;
  reg                  beat_valid;
  reg                  beat_error;
  reg  [127:0]         beat_data;

  wrf_async_fifo #(
    .WIDTH     (44),
    .ADDR_BITS (REQUEST_BITS)
  ) u_request_fifo (
    .scan_en   (scan_en),
    .wr_clk    (clk_core),
    .wr_rst_n  (core_half_rst_n),
    .wr_push   (send),
    .wr_data   (sent_word[43:0]),
    .wr_used   (request_used),
    .rd_clk    (clk_fabric),
    .rd_rst_n  (fabric_half_rst_n),
    .rd_pop    (take_request),
    .rd_valid  (request_valid),
    .rd_data   (request_out)
  );

  wrf_async_fifo #(
    .WIDTH     (129),
    .ADDR_BITS (DATA_BITS)
  ) u_data_fifo (
    .scan_en   (scan_en),
    .wr_clk    (clk_fabric),
    .wr_rst_n  (fabric_half_rst_n),
    .wr_push   (push),
    .wr_data   ({beat_error, beat_data}),
    .wr_used   (data_used),
    .rd_clk    (clk_core),
    .rd_rst_n  (core_half_rst_n),
    .rd_pop    (pop),
    .rd_valid  (beat_ready),
    .rd_data   (beat_out)
  );

  // --------------------------------------------------------------------------
  // Fabric side: burst issue
  // --------------------------------------------------------------------------

  reg                  line_active;
  reg  [33:0]          burst_addr;
  reg  [9:0]           line_pitch;
  reg  [1:0]           burst_index;
  reg  [5:0]           outstanding;
  reg                  draining;
  wire                 issue_open;
  wire                 ar_done;
  wire                 burst_done;
  wire                 issue;
  wire [5:0]           accepted;

  assign axi_arid = 4'd0;
  assign axi_arlen = 8'd3;
  assign axi_arsize = 3'd4;
  assign axi_arburst = 2'd1;

  assign issue_open = fabric_half_rst_n & ~draining;
  assign take_request = issue_open & ~line_active & request_valid;
  assign ar_done = axi_arvalid & axi_arready;
  assign accepted = outstanding + {5'd0, ar_done};
  assign issue = issue_open & line_active & (~axi_arvalid | axi_arready) & (accepted < OUTSTANDING);

  always @(posedge clk_fabric) begin
    if (!fabric_half_rst_n) begin
      line_active <= 1'b0;
    end else if (take_request) begin
      line_active <= 1'b1;
    end else if (issue && burst_index == 2'd3) begin
      line_active <= 1'b0;
    end
  end

  always @(posedge clk_fabric) begin
    if (take_request) begin
      burst_addr <= request_out[43:10];
      line_pitch <= request_out[9:0];
      burst_index <= 2'd0;
    end else if (issue) begin
      burst_addr <= burst_addr + {24'd0, line_pitch};
      burst_index <= burst_index + 1'b1;
    end
  end

  // An address already offered stays valid through a core reset, as AXI4
  // requires, and its burst is drained with the others.
  always @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      axi_arvalid <= 1'b0;
    end else if (issue) begin
      axi_arvalid <= 1'b1;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  wire                 address_clk;

  wrf_clock_gate u_address_gate (
    .clk       (clk_fabric),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always @(posedge address_clk) begin
    axi_araddr <= {burst_addr, 6'd0};
  end

  always @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      outstanding <= 6'd0;
    end else begin
      outstanding <= accepted - {5'd0, burst_done};
    end
  end

  // After a core reset the bursts still outstanding are read and dropped
  // before any new burst is issued.
  always @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      draining <= 1'b0;
    end else if (!core_in_fabric_n) begin
      draining <= 1'b1;
    end else if (outstanding == 6'd0 && !axi_arvalid && !beat_valid) begin
      draining <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Fabric side: read data
  // --------------------------------------------------------------------------

  reg  [1:0]           beat_index;
  reg                  beat_last;
  wire                 discard;
  wire                 beat_take;

  // Room for two beats, because a beat is registered before it is pushed
  assign discard = draining | ~core_in_fabric_n;
  assign axi_rready = rst_fabric_n & (discard | (data_used <= 4'd6));
  assign beat_take = axi_rvalid & axi_rready;
  assign burst_done = beat_valid & beat_last;
  assign push = fabric_half_rst_n & beat_valid & ~discard;

  always @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      beat_valid <= 1'b0;
      beat_index <= 2'd0;
    end else begin
      beat_valid <= beat_take;
      if (beat_take) begin
        beat_index <= beat_index + 1'b1;
      end
    end
  end

  wire                 beat_clk;

  wrf_clock_gate u_beat_gate (
    .clk       (clk_fabric),
    .enable    (beat_take),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  // Error beat: an error response, a nonzero ID or a misplaced rlast
  always @(posedge beat_clk) begin
    beat_data <= axi_rdata;
    beat_error <= axi_rresp[1] | (|axi_rid) | (axi_rlast ^ (beat_index == 2'd3));
    beat_last <= beat_index == 2'd3;
  end

endmodule
