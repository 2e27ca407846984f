// ----------------------------------------------------------------------------
// meerkat_wrf.v  Warped-motion reference fetch unit, top level
// ----------------------------------------------------------------------------

module meerkat_wrf (
    input  wire         clk_core,
    input  wire         clk_lite,
    input  wire         clk_fabric,
    input  wire         rst_core_n,
    input  wire         rst_lite_n,
    input  wire         rst_fabric_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [31:0]  scan_in,
    output wire [31:0]  scan_out,

    input  wire         desc_valid,
    output wire         desc_ready,
    input  wire [255:0] desc_data,

    output wire         pred_valid,
    input  wire         pred_ready,
    output wire [127:0] pred_data,
    output wire         pred_last,
    output wire [7:0]   pred_tag,
    output wire         pred_error,

    output wire [3:0]   axi_arid,
    output wire [39:0]  axi_araddr,
    output wire [7:0]   axi_arlen,
    output wire [2:0]   axi_arsize,
    output wire [1:0]   axi_arburst,
    output wire         axi_arvalid,
    input  wire         axi_arready,
    input  wire [3:0]   axi_rid,
    input  wire [127:0] axi_rdata,
    input  wire [1:0]   axi_rresp,
    input  wire         axi_rlast,
    input  wire         axi_rvalid,
    output wire         axi_rready,

    input  wire [11:0]  lite_awaddr,
    input  wire         lite_awvalid,
    output wire         lite_awready,
    input  wire [31:0]  lite_wdata,
    input  wire [3:0]   lite_wstrb,
    input  wire         lite_wvalid,
    output wire         lite_wready,
    output wire [1:0]   lite_bresp,
    output wire         lite_bvalid,
    input  wire         lite_bready,
    input  wire [11:0]  lite_araddr,
    input  wire         lite_arvalid,
    output wire         lite_arready,
    output wire [31:0]  lite_rdata,
    output wire [1:0]   lite_rresp,
    output wire         lite_rvalid,
    input  wire         lite_rready,
    output wire         lite_irq
);

    // ------------------------------------------------------------------------
    // Reset synchronizers
    // ------------------------------------------------------------------------

    // Each reset is taken into its own domain and into every domain that it
    // talks to, straight from its port.
    wire core_reset_n;
    wire core_in_lite_n;
    wire core_in_fabric_n;
    wire lite_reset_n;
    wire lite_in_core_n;
    wire fabric_reset_n;
    wire fabric_in_core_n;

    wrf_reset_sync u_reset_core (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_reset_n)
    );

    wrf_reset_sync u_reset_core_lite (
        .clk       (clk_lite),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_in_lite_n)
    );

    wrf_reset_sync u_reset_core_fabric (
        .clk       (clk_fabric),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_in_fabric_n)
    );

    wrf_reset_sync u_reset_lite (
        .clk       (clk_lite),
        .rst_in_n  (rst_lite_n),
        .test_mode (test_mode),
        .rst_out_n (lite_reset_n)
    );

    wrf_reset_sync u_reset_lite_core (
        .clk       (clk_core),
        .rst_in_n  (rst_lite_n),
        .test_mode (test_mode),
        .rst_out_n (lite_in_core_n)
    );

    wrf_reset_sync u_reset_fabric (
        .clk       (clk_fabric),
        .rst_in_n  (rst_fabric_n),
        .test_mode (test_mode),
        .rst_out_n (fabric_reset_n)
    );

    wrf_reset_sync u_reset_fabric_core (
        .clk       (clk_core),
        .rst_in_n  (rst_fabric_n),
        .test_mode (test_mode),
        .rst_out_n (fabric_in_core_n)
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    wire [7:0]   slot_valid;
    wire [815:0] slot_base;
    wire [159:0] slot_pitch;
    wire [255:0] slot_size;
    wire         flush_active;
    wire         flush_req;
    wire         flush_busy;
    wire         fill_busy;
    wire         ev_accept;
    wire         ev_slot_error;
    wire         ev_shear_error;
    wire         ev_axi_error;
    wire         ev_block_done;

    wrf_regs u_regs (
        .clk_lite           (clk_lite),
        .rst_lite_n         (lite_reset_n),
        .rst_core_in_lite_n (core_in_lite_n),
        .clk_core           (clk_core),
        .rst_core_n         (core_reset_n),
        .rst_lite_in_core_n (lite_in_core_n),
        .scan_en            (scan_en),
        .lite_awaddr        (lite_awaddr),
        .lite_awvalid       (lite_awvalid),
        .lite_awready       (lite_awready),
        .lite_wdata         (lite_wdata),
        .lite_wstrb         (lite_wstrb),
        .lite_wvalid        (lite_wvalid),
        .lite_wready        (lite_wready),
        .lite_bresp         (lite_bresp),
        .lite_bvalid        (lite_bvalid),
        .lite_bready        (lite_bready),
        .lite_araddr        (lite_araddr),
        .lite_arvalid       (lite_arvalid),
        .lite_arready       (lite_arready),
        .lite_rdata         (lite_rdata),
        .lite_rresp         (lite_rresp),
        .lite_rvalid        (lite_rvalid),
        .lite_rready        (lite_rready),
        .lite_irq           (lite_irq),
        .slot_valid         (slot_valid),
        .slot_base          (slot_base),
        .slot_pitch         (slot_pitch),
        .slot_size          (slot_size),
        .flush_active       (flush_active),
        .flush_req          (flush_req),
        .flush_busy         (flush_busy),
        .fill_busy          (fill_busy),
        .ev_accept          (ev_accept),
        .ev_slot_error      (ev_slot_error),
        .ev_shear_error     (ev_shear_error),
        .ev_axi_error       (ev_axi_error),
        .ev_block_done      (ev_block_done)
    );

    // ------------------------------------------------------------------------
    // Footprint
    // ------------------------------------------------------------------------

    wire         fp_valid;
    wire         fp_ready;
    wire         fp_occupied;
    wire [17:0]  fp_x0;
    wire [17:0]  fp_y0;
    wire [15:0]  fp_last_x;
    wire [15:0]  fp_last_y;
    wire [2:0]   fp_slot;
    wire [1:0]   fp_plane;
    wire [33:0]  fp_base;
    wire [9:0]   fp_pitch;
    wire [1:0]   fp_error;
    wire [105:0] fp_header;

    wrf_footprint u_footprint (
        .clk_core       (clk_core),
        .rst_core_n     (core_reset_n),
        .scan_en        (scan_en),
        .desc_valid     (desc_valid),
        .desc_ready     (desc_ready),
        .desc_data      (desc_data),
        .flush_active   (flush_active),
        .slot_valid     (slot_valid),
        .slot_base      (slot_base),
        .slot_pitch     (slot_pitch),
        .slot_size      (slot_size),
        .fp_valid       (fp_valid),
        .fp_ready       (fp_ready),
        .fp_occupied    (fp_occupied),
        .fp_x0          (fp_x0),
        .fp_y0          (fp_y0),
        .fp_last_x      (fp_last_x),
        .fp_last_y      (fp_last_y),
        .fp_slot        (fp_slot),
        .fp_plane       (fp_plane),
        .fp_base        (fp_base),
        .fp_pitch       (fp_pitch),
        .fp_error       (fp_error),
        .fp_header      (fp_header),
        .ev_accept      (ev_accept),
        .ev_slot_error  (ev_slot_error),
        .ev_shear_error (ev_shear_error)
    );

    // ------------------------------------------------------------------------
    // Tags and block queue
    // ------------------------------------------------------------------------

    wire         q_valid;
    wire         q_take;
    wire [17:0]  q_x0;
    wire [17:0]  q_y0;
    wire [15:0]  q_last_x;
    wire [15:0]  q_last_y;
    wire [12:0]  q_gx_lo;
    wire [12:0]  q_gx_hi;
    wire [13:0]  q_ly_lo;
    wire [105:0] q_header;
    wire         q_error;
    wire [69:0]  q_line;
    wire [9:0]   q_line_used;
    wire [127:0] line_ready;
    wire [127:0] line_error;
    wire         rel_valid;
    wire         rel_ready;
    wire [69:0]  rel_line;
    wire [9:0]   rel_used;
    wire         fr_valid;
    wire         fr_ready;
    wire [6:0]   fr_line;
    wire [33:0]  fr_addr;
    wire [9:0]   fr_pitch;
    wire         fd_valid;
    wire [6:0]   fd_line;
    wire         fd_error;

    wrf_tags u_tags (
        .clk_core    (clk_core),
        .rst_core_n  (core_reset_n),
        .scan_en     (scan_en),
        .fp_valid    (fp_valid),
        .fp_ready    (fp_ready),
        .fp_occupied (fp_occupied),
        .fp_x0       (fp_x0),
        .fp_y0       (fp_y0),
        .fp_last_x   (fp_last_x),
        .fp_last_y   (fp_last_y),
        .fp_slot     (fp_slot),
        .fp_plane    (fp_plane),
        .fp_base     (fp_base),
        .fp_pitch    (fp_pitch),
        .fp_error    (fp_error),
        .fp_header   (fp_header),
        .q_valid     (q_valid),
        .q_take      (q_take),
        .q_x0        (q_x0),
        .q_y0        (q_y0),
        .q_last_x    (q_last_x),
        .q_last_y    (q_last_y),
        .q_gx_lo     (q_gx_lo),
        .q_gx_hi     (q_gx_hi),
        .q_ly_lo     (q_ly_lo),
        .q_header    (q_header),
        .q_error     (q_error),
        .q_line      (q_line),
        .q_line_used (q_line_used),
        .line_ready  (line_ready),
        .line_error  (line_error),
        .rel_valid   (rel_valid),
        .rel_ready   (rel_ready),
        .rel_line    (rel_line),
        .rel_used    (rel_used),
        .fr_valid    (fr_valid),
        .fr_ready    (fr_ready),
        .fr_line     (fr_line),
        .fr_addr     (fr_addr),
        .fr_pitch    (fr_pitch),
        .fd_valid    (fd_valid),
        .fd_line     (fd_line),
        .fd_error    (fd_error),
        .flush_req   (flush_req),
        .flush_busy  (flush_busy)
    );

    // ------------------------------------------------------------------------
    // Fill
    // ------------------------------------------------------------------------

    wire         fw_valid;
    wire         fw_ready;
    wire [2:0]   fw_bank;
    wire [7:0]   fw_addr;
    wire [127:0] fw_data;

    wrf_fill u_fill (
        .clk_core             (clk_core),
        .rst_core_n           (core_reset_n),
        .clk_fabric           (clk_fabric),
        .rst_fabric_n         (fabric_reset_n),
        .rst_fabric_in_core_n (fabric_in_core_n),
        .rst_core_in_fabric_n (core_in_fabric_n),
        .scan_en              (scan_en),
        .fr_valid             (fr_valid),
        .fr_ready             (fr_ready),
        .fr_line              (fr_line),
        .fr_addr              (fr_addr),
        .fr_pitch             (fr_pitch),
        .fd_valid             (fd_valid),
        .fd_line              (fd_line),
        .fd_error             (fd_error),
        .fw_valid             (fw_valid),
        .fw_ready             (fw_ready),
        .fw_bank              (fw_bank),
        .fw_addr              (fw_addr),
        .fw_data              (fw_data),
        .fill_busy            (fill_busy),
        .ev_axi_error         (ev_axi_error),
        .axi_arid             (axi_arid),
        .axi_araddr           (axi_araddr),
        .axi_arlen            (axi_arlen),
        .axi_arsize           (axi_arsize),
        .axi_arburst          (axi_arburst),
        .axi_arvalid          (axi_arvalid),
        .axi_arready          (axi_arready),
        .axi_rid              (axi_rid),
        .axi_rdata            (axi_rdata),
        .axi_rresp            (axi_rresp),
        .axi_rlast            (axi_rlast),
        .axi_rvalid           (axi_rvalid),
        .axi_rready           (axi_rready)
    );

    // ------------------------------------------------------------------------
    // Gather and tile cache banks
    // ------------------------------------------------------------------------

    wire [3:0]   row_valid;
    wire         row_header;
    wire [6:0]   row_addr;
    wire [239:0] row_data;
    wire [3:0]   slot_free;
    wire         gather_busy;

    wrf_gather u_gather (
        .clk_core    (clk_core),
        .rst_core_n  (core_reset_n),
        .scan_en     (scan_en),
        .q_valid     (q_valid),
        .q_take      (q_take),
        .q_x0        (q_x0),
        .q_y0        (q_y0),
        .q_gx_lo     (q_gx_lo),
        .q_gx_hi     (q_gx_hi),
        .q_last_x    (q_last_x),
        .q_last_y    (q_last_y),
        .q_ly_lo     (q_ly_lo),
        .q_header    (q_header),
        .q_error     (q_error),
        .q_line      (q_line),
        .q_line_used (q_line_used),
        .line_ready  (line_ready),
        .line_error  (line_error),
        .rel_valid   (rel_valid),
        .rel_ready   (rel_ready),
        .rel_line    (rel_line),
        .rel_used    (rel_used),
        .fw_valid    (fw_valid),
        .fw_ready    (fw_ready),
        .fw_bank     (fw_bank),
        .fw_addr     (fw_addr),
        .fw_data     (fw_data),
        .row_valid   (row_valid),
        .row_header  (row_header),
        .row_addr    (row_addr),
        .row_data    (row_data),
        .slot_free   (slot_free),
        .gather_busy (gather_busy)
    );

    // ------------------------------------------------------------------------
    // Filter partitions
    // ------------------------------------------------------------------------

    wire [3:0]   out_valid;
    wire [3:0]   out_ready;
    wire [511:0] out_data;
    wire [3:0]   out_last;
    wire [31:0]  out_tag;
    wire [3:0]   out_error;

    wrf_filter u_filter0 (
        .clk_core   (clk_core),
        .rst_core_n (core_reset_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[5:0]),
        .scan_out   (scan_out[5:0]),
        .row_valid  (row_valid[0]),
        .row_header (row_header),
        .row_addr   (row_addr),
        .row_data   (row_data),
        .slot_free  (slot_free[0]),
        .out_valid  (out_valid[0]),
        .out_ready  (out_ready[0]),
        .out_data   (out_data[127:0]),
        .out_last   (out_last[0]),
        .out_tag    (out_tag[7:0]),
        .out_error  (out_error[0])
    );

    wrf_filter u_filter1 (
        .clk_core   (clk_core),
        .rst_core_n (core_reset_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[11:6]),
        .scan_out   (scan_out[11:6]),
        .row_valid  (row_valid[1]),
        .row_header (row_header),
        .row_addr   (row_addr),
        .row_data   (row_data),
        .slot_free  (slot_free[1]),
        .out_valid  (out_valid[1]),
        .out_ready  (out_ready[1]),
        .out_data   (out_data[255:128]),
        .out_last   (out_last[1]),
        .out_tag    (out_tag[15:8]),
        .out_error  (out_error[1])
    );

    wrf_filter u_filter2 (
        .clk_core   (clk_core),
        .rst_core_n (core_reset_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[17:12]),
        .scan_out   (scan_out[17:12]),
        .row_valid  (row_valid[2]),
        .row_header (row_header),
        .row_addr   (row_addr),
        .row_data   (row_data),
        .slot_free  (slot_free[2]),
        .out_valid  (out_valid[2]),
        .out_ready  (out_ready[2]),
        .out_data   (out_data[383:256]),
        .out_last   (out_last[2]),
        .out_tag    (out_tag[23:16]),
        .out_error  (out_error[2])
    );

    wrf_filter u_filter3 (
        .clk_core   (clk_core),
        .rst_core_n (core_reset_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[23:18]),
        .scan_out   (scan_out[23:18]),
        .row_valid  (row_valid[3]),
        .row_header (row_header),
        .row_addr   (row_addr),
        .row_data   (row_data),
        .slot_free  (slot_free[3]),
        .out_valid  (out_valid[3]),
        .out_ready  (out_ready[3]),
        .out_data   (out_data[511:384]),
        .out_last   (out_last[3]),
        .out_tag    (out_tag[31:24]),
        .out_error  (out_error[3])
    );

    // ------------------------------------------------------------------------
    // Output merge
    // ------------------------------------------------------------------------

    wrf_merge u_merge (
        .clk_core      (clk_core),
        .rst_core_n    (core_reset_n),
        .out_valid     (out_valid),
        .out_ready     (out_ready),
        .out_data      (out_data),
        .out_last      (out_last),
        .out_tag       (out_tag),
        .out_error     (out_error),
        .pred_valid    (pred_valid),
        .pred_ready    (pred_ready),
        .pred_data     (pred_data),
        .pred_last     (pred_last),
        .pred_tag      (pred_tag),
        .pred_error    (pred_error),
        .ev_block_done (ev_block_done)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // Chains 24 to 31 belong to the top's own registers and are stitched by
    // the flow, which drives these outputs.
    assign scan_out[31:24] = 8'd0;

    wire unused_top = &{scan_in[31:24], gather_busy};

endmodule
