// ----------------------------------------------------------------------------
// wrf_fill.v  Line fills over the AXI4 read port
// ----------------------------------------------------------------------------

module wrf_fill (
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire         clk_fabric,
  input  wire         rst_fabric_n,
  input  wire         rst_fabric_in_core_n,
  input  wire         rst_core_in_fabric_n,
  input  wire         scan_en,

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
  output wire         axi_arvalid,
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
  // Crossing handshake
  // --------------------------------------------------------------------------

  // The FIFO halves are cleared only through this handshake, so that
  // neither half clears its pointers while the other can still read them.
  // core_open changes only when fabric_open has answered its last change,
  // and a core reset in the meantime waits in core_request. Only a reset
  // of both domains together clears core_open directly, to leave power-on
  // in a known state.
  reg                  core_request;
  reg                  core_open;
  reg                  fabric_open;
  reg                  fabric_stale;
  wire                 core_open_seen;
  wire                 fabric_open_seen;
  wire                 fabric_stale_seen;
  wire                 fabric_reset_seen;
  wire                 core_run;
  wire                 fabric_run;

  assign fabric_reset_seen = ~rst_fabric_n | ~rst_core_in_fabric_n;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_request <= 1'b1;
    end else if (!core_open && !fabric_open_seen && !fabric_stale_seen) begin
      core_request <= 1'b0;
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_n && !rst_fabric_in_core_n) begin
      core_open <= 1'b0;
    end else if (core_open && fabric_open_seen && (!rst_core_n || core_request || fabric_stale_seen)) begin
      core_open <= 1'b0;
    end else if (!core_open && !fabric_open_seen && rst_core_n && !fabric_stale_seen) begin
      core_open <= 1'b1;
    end
  end

  wrf_sync u_core_open_sync (
    .clk   (clk_fabric),
    .rst_n (1'b1),
    .d     (core_open),
    .q     (core_open_seen)
  );

  always @(posedge clk_fabric) begin
    fabric_open <= core_open_seen;
  end

  // A reset seen here holds core_open low until it has been seen low. Both
  // flops load at the same edge, so the mark goes only with fabric_open.
  always @(posedge clk_fabric) begin
    if (fabric_reset_seen) begin
      fabric_stale <= 1'b1;
    end else if (!core_open_seen) begin
      fabric_stale <= 1'b0;
    end
  end

  wrf_sync #(.WIDTH(2)) u_fabric_state_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     ({fabric_open, fabric_stale}),
    .q     ({fabric_open_seen, fabric_stale_seen})
  );

  assign core_run = rst_core_n & ~core_request & core_open & fabric_open_seen;
  assign fabric_run = ~fabric_reset_seen & ~fabric_stale & fabric_open;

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

  assign send = core_run & (ring_sent != ring_tail) & ~request_used[REQUEST_BITS];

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

  assign pop = core_run & beat_ready & (~fw_valid | fw_ready);
  assign recv_line = recv_word[50:44];

  // No line completes while the crossing is stopped. Its last beat may
  // still be written, and the whole line is fetched again.
  assign complete = fw_valid & fw_ready & fw_last & core_run;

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

  // A stopped crossing drops every request sent and every beat received,
  // so the lines from ring_done on are fetched again.
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      ring_sent <= {(RING_BITS+1){1'b0}};
      ring_recv <= {(RING_BITS+1){1'b0}};
    end else if (!core_run) begin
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
    if (!core_run) begin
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
    end else if (fw_ready || !core_run) begin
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
    .wr_rst_n  (fabric_open_seen),
    .wr_push   (send),
    .wr_data   (sent_word[43:0]),
    .wr_used   (request_used),
    .rd_clk    (clk_fabric),
    .rd_rst_n  (fabric_open),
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
    .wr_rst_n  (fabric_open),
    .wr_push   (push),
    .wr_data   ({beat_error, beat_data}),
    .wr_used   (data_used),
    .rd_clk    (clk_core),
    .rd_rst_n  (fabric_open_seen),
    .rd_pop    (pop),
    .rd_valid  (beat_ready),
    .rd_data   (beat_out)
  );

  // --------------------------------------------------------------------------
  // Fabric side: fetch ID
  // --------------------------------------------------------------------------

  // Beats of bursts issued before a fabric reset still carry the old ID
  reg  [3:0]           fetch_id;
  reg                  fabric_was_running;

  always @(posedge clk_fabric) begin
    fabric_was_running <= rst_fabric_n;
  end

  always @(posedge clk_fabric) begin
    if (!rst_fabric_n && !rst_core_in_fabric_n) begin
      fetch_id <= 4'd0;
    end else if (!rst_fabric_n && fabric_was_running) begin
      fetch_id <= fetch_id + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Fabric side: burst issue
  // --------------------------------------------------------------------------

  reg                  line_active;
  reg  [33:0]          burst_addr;
  reg  [9:0]           line_pitch;
  reg  [1:0]           burst_index;
  reg                  address_valid;
  reg  [5:0]           outstanding;
  reg                  draining;
  wire                 issue_open;
  wire                 burst_done;
  wire                 issue;

  assign axi_arid = fetch_id;
  assign axi_arlen = 8'd3;
  assign axi_arsize = 3'd4;
  assign axi_arburst = 2'd1;

  assign issue_open = fabric_run & ~draining;
  assign take_request = issue_open & ~line_active & request_valid;
  assign issue = issue_open & line_active & (~address_valid | axi_arready) & (outstanding < OUTSTANDING);

  always @(posedge clk_fabric) begin
    if (!fabric_run) begin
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
      address_valid <= 1'b0;
    end else if (issue) begin
      address_valid <= 1'b1;
    end else if (axi_arready) begin
      address_valid <= 1'b0;
    end
  end

  assign axi_arvalid = address_valid & rst_fabric_n;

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

  // A burst counts from the cycle its address is offered
  always @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      outstanding <= 6'd0;
    end else begin
      outstanding <= outstanding + {5'd0, issue} - {5'd0, burst_done};
    end
  end

  // After a core reset or a clearing of the crossing the bursts still
  // outstanding are read and dropped before any new burst is issued.
  always @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      draining <= 1'b0;
    end else if (!rst_core_in_fabric_n || !fabric_open) begin
      draining <= 1'b1;
    end else if (outstanding == 6'd0) begin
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
  wire                 beat_current;

  // Room for two beats, because a beat is registered before it is pushed.
  // The room is registered too, a cycle early, so that axi_rready leaves
  // flops for the north pins. At most one beat is pushed in that cycle,
  // so five used entries then are at most six when the beat is taken.
  reg                  room;

  always @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      room <= 1'b0;
    end else begin
      room <= data_used <= 4'd5;
    end
  end

  assign discard = draining | ~rst_core_in_fabric_n;
  assign axi_rready = rst_fabric_n & (discard | room);
  assign beat_take = axi_rvalid & axi_rready;
  assign beat_current = beat_take & (axi_rid == fetch_id);
  assign burst_done = beat_valid & beat_last;
  assign push = fabric_run & beat_valid & ~draining;

  always @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      beat_valid <= 1'b0;
      beat_index <= 2'd0;
    end else begin
      beat_valid <= beat_current;
      if (beat_current) begin
        beat_index <= beat_index + 1'b1;
      end
    end
  end

  wire                 beat_clk;

  wrf_clock_gate u_beat_gate (
    .clk       (clk_fabric),
    .enable    (beat_current),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  // Error beat: an error response or a misplaced rlast
  always @(posedge beat_clk) begin
    beat_data <= axi_rdata;
    beat_error <= axi_rresp[1] | (axi_rlast ^ (beat_index == 2'd3));
    beat_last <= beat_index == 2'd3;
  end

endmodule
