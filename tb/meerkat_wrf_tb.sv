// ----------------------------------------------------------------------------
// meerkat_wrf_tb.sv  Self-checking top-level testbench of Meerkat-WRF
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module meerkat_wrf_tb;

  // --------------------------------------------------------------------------
  // Sizes and bounds
  // --------------------------------------------------------------------------

  localparam integer CONFIG_MAX      = 1024;
  localparam integer DESC_MAX        = 4096;
  localparam integer EXPECT_MAX      = 8 * DESC_MAX;
  localparam integer SEND_MAX        = 2 * DESC_MAX + 64;
  localparam integer LITE_MAX        = 8192;
  localparam integer ACCEPT_SPACING  = 16;
  localparam integer RESET_EDGE_DESC = 5;
  localparam integer RESET_EDGE_LITE = 6;
  localparam integer RESET_ENTRY     = 3;
  localparam integer REQUEST_BOUND   = 256;
  localparam integer MID_BURSTS      = 40;
  localparam integer MID_ROWS        = 64;
  localparam integer WATCHDOG_CYCLES = 40000;
  localparam integer RUN_CYCLES      = 3000000;

  localparam [11:0] REG_ID          = 12'h000;
  localparam [11:0] REG_CTRL        = 12'h004;
  localparam [11:0] REG_STATUS      = 12'h008;
  localparam [11:0] REG_IRQ_STATUS  = 12'h00C;
  localparam [11:0] REG_IRQ_ENABLE  = 12'h010;
  localparam [11:0] REG_ERR_SLOT    = 12'h014;
  localparam [11:0] REG_ERR_SHEAR   = 12'h018;
  localparam [11:0] REG_ERR_AXI     = 12'h01C;
  localparam [11:0] REG_SLOT_VALID  = 12'h020;
  localparam [11:0] REG_BLOCK_COUNT = 12'h024;
  localparam [11:0] REG_SLOT_BASE   = 12'h100;

  localparam [31:0] ID_VALUE        = 32'h5752_4631;

  localparam [1:0]  RESP_OKAY       = 2'b00;
  localparam [1:0]  RESP_SLVERR     = 2'b10;

  localparam [1:0]  LITE_READ       = 2'd0;
  localparam [1:0]  LITE_WRITE      = 2'd1;
  localparam [1:0]  LITE_BOTH       = 2'd2;

  // --------------------------------------------------------------------------
  // Run options and case files
  // --------------------------------------------------------------------------

  string  test_name;
  string  case_name;
  string  case_dir;
  string  phase;
  integer seed;
  real    period_ns;
  reg     bench_failed;

  reg [31:0]  case_count  [0:3];
  reg [43:0]  case_config [0:CONFIG_MAX-1];
  reg [259:0] case_desc   [0:DESC_MAX-1];
  reg [139:0] case_expect [0:EXPECT_MAX-1];
  reg [31:0]  case_errors [0:2];
  integer     config_count;
  integer     desc_count;
  integer     expect_count;
  integer     axi_error_count;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  reg     clk_core;
  reg     clk_lite;
  reg     clk_fabric;
  reg     rst_core_n;
  reg     rst_lite_n;
  reg     rst_fabric_n;
  integer core_cycle;
  integer lite_cycle;
  integer fabric_cycle;

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(posedge clk_lite)
    lite_cycle <= lite_cycle + 1;

  always @(posedge clk_fabric)
    fabric_cycle <= fabric_cycle + 1;

  // clk_lite changes in the same step as clk_core so that no flop of either
  // clock sees the other's new values on a shared edge.
  task automatic run_core_clock(input integer period_ps);
    real high_ns;
    real low_ns;
    high_ns = (period_ps / 2) / 1000.0;
    low_ns  = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clk_core = 1'b1;
      clk_lite = !clk_lite;
      #(high_ns);
      clk_core = 1'b0;
    end
  endtask

  task automatic run_fabric_clock;
    #0.3;
    forever begin
      clk_fabric = 1'b1;
      #0.625;
      clk_fabric = 1'b0;
      #0.625;
    end
  endtask

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  reg          desc_valid;
  wire         desc_ready;
  reg  [255:0] desc_data;

  wire         pred_valid;
  reg          pred_ready;
  wire [127:0] pred_data;
  wire         pred_last;
  wire [7:0]   pred_tag;
  wire         pred_error;

  wire [3:0]   axi_arid;
  wire [39:0]  axi_araddr;
  wire [7:0]   axi_arlen;
  wire [2:0]   axi_arsize;
  wire [1:0]   axi_arburst;
  wire         axi_arvalid;
  wire         axi_arready;
  wire [3:0]   axi_rid;
  wire [127:0] axi_rdata;
  wire [1:0]   axi_rresp;
  wire         axi_rlast;
  wire         axi_rvalid;
  wire         axi_rready;

  reg  [11:0]  lite_awaddr;
  reg          lite_awvalid;
  wire         lite_awready;
  reg  [31:0]  lite_wdata;
  reg  [3:0]   lite_wstrb;
  reg          lite_wvalid;
  wire         lite_wready;
  wire [1:0]   lite_bresp;
  wire         lite_bvalid;
  reg          lite_bready;
  reg  [11:0]  lite_araddr;
  reg          lite_arvalid;
  wire         lite_arready;
  wire [31:0]  lite_rdata;
  wire [1:0]   lite_rresp;
  wire         lite_rvalid;
  reg          lite_rready;
  wire         lite_irq;

  wire [31:0]  scan_out;

  meerkat_wrf dut (
    .clk_core     (clk_core),
    .clk_lite     (clk_lite),
    .clk_fabric   (clk_fabric),
    .rst_core_n   (rst_core_n),
    .rst_lite_n   (rst_lite_n),
    .rst_fabric_n (rst_fabric_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (32'd0),
    .scan_out     (scan_out),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .pred_valid   (pred_valid),
    .pred_ready   (pred_ready),
    .pred_data    (pred_data),
    .pred_last    (pred_last),
    .pred_tag     (pred_tag),
    .pred_error   (pred_error),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .lite_awaddr  (lite_awaddr),
    .lite_awvalid (lite_awvalid),
    .lite_awready (lite_awready),
    .lite_wdata   (lite_wdata),
    .lite_wstrb   (lite_wstrb),
    .lite_wvalid  (lite_wvalid),
    .lite_wready  (lite_wready),
    .lite_bresp   (lite_bresp),
    .lite_bvalid  (lite_bvalid),
    .lite_bready  (lite_bready),
    .lite_araddr  (lite_araddr),
    .lite_arvalid (lite_arvalid),
    .lite_arready (lite_arready),
    .lite_rdata   (lite_rdata),
    .lite_rresp   (lite_rresp),
    .lite_rvalid  (lite_rvalid),
    .lite_rready  (lite_rready),
    .lite_irq     (lite_irq)
  );

  // --------------------------------------------------------------------------
  // Memory model
  // --------------------------------------------------------------------------

  reg  [15:0] memory_latency;
  reg  [6:0]  memory_arready_gap;
  reg  [6:0]  memory_rvalid_gap;
  reg  [1:0]  memory_fault;
  reg         memory_keep;
  reg  [31:0] memory_seed;
  integer     memory_request_limit;
  integer     bursts_issued;
  integer     bursts_outstanding;
  integer     error_beats;
  integer     stale_beats;
  integer     stale_bursts;
  integer     foreign_beats;
  wire        memory_failed;

  wrf_tb_axi_memory u_memory (
    .clk                (clk_fabric),
    .rst_n              (rst_fabric_n),
    .latency            (memory_latency),
    .arready_gap        (memory_arready_gap),
    .rvalid_gap         (memory_rvalid_gap),
    .fault              (memory_fault),
    .keep_on_reset      (memory_keep),
    .seed               (memory_seed),
    .request_limit      (memory_request_limit),
    .axi_arid           (axi_arid),
    .axi_araddr         (axi_araddr),
    .axi_arlen          (axi_arlen),
    .axi_arsize         (axi_arsize),
    .axi_arburst        (axi_arburst),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_rid            (axi_rid),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .bursts_issued      (bursts_issued),
    .bursts_outstanding (bursts_outstanding),
    .error_beats        (error_beats),
    .stale_beats        (stale_beats),
    .stale_bursts       (stale_bursts),
    .foreign_beats      (foreign_beats),
    .failed             (memory_failed)
  );

  // --------------------------------------------------------------------------
  // Handshake checks
  // --------------------------------------------------------------------------

  wire [9:0] port_failed;

  wrf_tb_handshake_check #(.WIDTH(256), .NAME("desc")) u_check_desc (
    .clk     (clk_core),
    .enable  (rst_core_n),
    .valid   (desc_valid),
    .ready   (desc_ready),
    .payload (desc_data),
    .failed  (port_failed[0])
  );

  wrf_tb_handshake_check #(.WIDTH(138), .NAME("pred")) u_check_pred (
    .clk     (clk_core),
    .enable  (rst_core_n),
    .valid   (pred_valid),
    .ready   (pred_ready),
    .payload ({pred_error, pred_last, pred_tag, pred_data}),
    .failed  (port_failed[1])
  );

  wrf_tb_handshake_check #(.WIDTH(57), .NAME("axi_ar")) u_check_axi_ar (
    .clk     (clk_fabric),
    .enable  (rst_fabric_n),
    .valid   (axi_arvalid),
    .ready   (axi_arready),
    .payload ({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst}),
    .failed  (port_failed[2])
  );

  wrf_tb_handshake_check #(.WIDTH(135), .NAME("axi_r")) u_check_axi_r (
    .clk     (clk_fabric),
    .enable  (rst_fabric_n),
    .valid   (axi_rvalid),
    .ready   (axi_rready),
    .payload ({axi_rid, axi_rdata, axi_rresp, axi_rlast}),
    .failed  (port_failed[3])
  );

  wrf_tb_handshake_check #(.WIDTH(12), .NAME("lite_aw")) u_check_lite_aw (
    .clk     (clk_lite),
    .enable  (rst_lite_n),
    .valid   (lite_awvalid),
    .ready   (lite_awready),
    .payload (lite_awaddr),
    .failed  (port_failed[4])
  );

  wrf_tb_handshake_check #(.WIDTH(36), .NAME("lite_w")) u_check_lite_w (
    .clk     (clk_lite),
    .enable  (rst_lite_n),
    .valid   (lite_wvalid),
    .ready   (lite_wready),
    .payload ({lite_wdata, lite_wstrb}),
    .failed  (port_failed[5])
  );

  wrf_tb_handshake_check #(.WIDTH(2), .NAME("lite_b")) u_check_lite_b (
    .clk     (clk_lite),
    .enable  (rst_lite_n),
    .valid   (lite_bvalid),
    .ready   (lite_bready),
    .payload (lite_bresp),
    .failed  (port_failed[6])
  );

  wrf_tb_handshake_check #(.WIDTH(12), .NAME("lite_ar")) u_check_lite_ar (
    .clk     (clk_lite),
    .enable  (rst_lite_n),
    .valid   (lite_arvalid),
    .ready   (lite_arready),
    .payload (lite_araddr),
    .failed  (port_failed[7])
  );

  wrf_tb_handshake_check #(.WIDTH(34), .NAME("lite_r")) u_check_lite_r (
    .clk     (clk_lite),
    .enable  (rst_lite_n),
    .valid   (lite_rvalid),
    .ready   (lite_rready),
    .payload ({lite_rdata, lite_rresp}),
    .failed  (port_failed[8])
  );

  assign port_failed[9] = memory_failed;

  // --------------------------------------------------------------------------
  // Failure report and random source
  // --------------------------------------------------------------------------

  string fail_text;
  string fail_phase;
  event  failure;

  // Every check reports through here, the first message is printed. The
  // phase is kept with it because the test may move on before the report.
  task automatic fail(input string message);
    if (!bench_failed) begin
      fail_text  = message;
      fail_phase = phase;
    end
    bench_failed = 1'b1;
    -> failure;
  endtask

  always @(failure) begin
    $display("BENCH FAIL %s (test %s, case %s, phase %s, %0t ps)",
             fail_text, test_name, case_name, fail_phase, $realtime);
    $finish;
  end

  reg [31:0] random_state;

  function automatic integer random_percent;
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    random_percent = random_state % 100;
  endfunction

  // --------------------------------------------------------------------------
  // Descriptor stream and expected rows
  // --------------------------------------------------------------------------

  reg [256:0] send_entry  [0:SEND_MAX-1];
  integer     send_source [0:SEND_MAX-1];
  integer     send_count;
  integer     send_next;
  integer     expect_next;
  integer     blocks_returned;
  integer     accepts;
  integer     first_accept_cycle;
  integer     last_accept_cycle;
  real        last_accept_time;
  integer     last_row_cycle;
  integer     progress_cycle;
  integer     desc_gap;
  integer     pred_gap;
  reg         stream_restart;
  reg         pred_judged;

  // A block's rows come from expect.hex (source is its case index) or are
  // the eight zero rows of a block with an error (source -1).
  task automatic queue_block(input [256:0] entry, input integer source);
    if (send_count >= SEND_MAX)
      fail("too many descriptors for the bench");
    else begin
      send_entry[send_count]  = entry;
      send_source[send_count] = source;
      send_count = send_count + 1;
    end
  endtask

  task automatic queue_case_block(input integer index);
    queue_block(case_desc[index][256:0], index);
  endtask

  task automatic queue_error_block(input [255:0] descriptor);
    queue_block({1'b0, descriptor}, -1);
  endtask

  task automatic queue_flagged_block(input integer index);
    queue_block(case_desc[index][256:0], -1);
  endtask

  function automatic [139:0] expected_row(input integer row);
    integer entry;
    entry = row / 8;
    if (send_source[entry] >= 0)
      expected_row = case_expect[8 * send_source[entry] + row % 8];
    else
      expected_row = {2'b00, 1'b1, row % 8 == 7, send_entry[entry][47:40], 128'd0};
  endfunction

  function automatic integer case_row(input integer row);
    case_row = send_source[row / 8] >= 0 ? 8 * send_source[row / 8] + row % 8 : -1;
  endfunction

  // Called between clock edges, so no process sees a half-updated stream
  task automatic restart_stream;
    send_count      = 0;
    send_next       = 0;
    expect_next     = 0;
    blocks_returned = 0;
    accepts         = 0;
    stream_restart  = 1'b1;
  endtask

  task automatic wait_stream_done;
    while (expect_next < 8 * send_count || send_next < send_count)
      @(posedge clk_core);
  endtask

  // Descriptor driver, barriers wait for every earlier row
  always @(posedge clk_core) begin : descriptor_driver
    reg taken;
    taken = desc_valid && desc_ready;
    if (taken) begin
      if (accepts > 0 && core_cycle - last_accept_cycle < ACCEPT_SPACING)
        fail($sformatf("descriptors accepted %0d cycles apart, at most one every %0d allowed",
                       core_cycle - last_accept_cycle, ACCEPT_SPACING));
      if (accepts == 0)
        first_accept_cycle = core_cycle;
      last_accept_cycle = core_cycle;
      last_accept_time  = $realtime;
      accepts           = accepts + 1;
      send_next         = send_next + 1;
      progress_cycle    = core_cycle;
    end
    if (stream_restart) begin
      stream_restart = 1'b0;
      desc_valid <= 1'b0;
    end
    else if (!desc_valid || taken) begin
      if (send_next < send_count
          && (!send_entry[send_next][256] || expect_next == 8 * send_next)
          && random_percent() >= desc_gap) begin
        desc_valid <= 1'b1;
        desc_data  <= send_entry[send_next][255:0];
      end
      else begin
        desc_valid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Prediction checker
  // --------------------------------------------------------------------------

  function automatic string row_text(input [139:0] row);
    row_text = $sformatf("error %0d last %0d tag %02h data %032h", row[137], row[136], row[135:128], row[127:0]);
  endfunction

  // The power-on reset takes effect only at the second or third edge of
  // clk_core, and until then pred_valid holds whatever the flops started
  // with, so rows are judged from the fourth edge on.
  always @(posedge clk_core) begin : prediction_checker
    reg [139:0] got;
    reg [139:0] expected;
    if (pred_judged && pred_valid && pred_ready) begin
      got = {2'b00, pred_error, pred_last, pred_tag, pred_data};
      if (expect_next >= 8 * send_count)
        fail($sformatf("row %0d of the stream not expected, got %s", expect_next, row_text(got)));
      else begin
        expected = expected_row(expect_next);
        if (got != expected)
          fail($sformatf("case %s row %0d (stream row %0d) expected %s got %s",
                         case_name, case_row(expect_next), expect_next, row_text(expected), row_text(got)));
      end
      if (pred_last)
        blocks_returned = blocks_returned + 1;
      expect_next    = expect_next + 1;
      last_row_cycle = core_cycle;
      progress_cycle = core_cycle;
    end
    pred_ready <= prediction_ready(random_percent() >= pred_gap);
  end

  // Back-pressure patterns on pred_ready. The random draw is made in every
  // cycle, so the other tests see the same random stream in every pattern.
  localparam [1:0] PRED_RANDOM = 2'd0;
  localparam [1:0] PRED_HOLD   = 2'd1;
  localparam [1:0] PRED_PERIOD = 2'd2;

  reg [1:0] pred_pattern;
  integer   pred_period;
  integer   pred_high;

  function automatic prediction_ready(input random_ready);
    case (pred_pattern)
      PRED_HOLD:   prediction_ready = 1'b0;
      PRED_PERIOD: prediction_ready = core_cycle % pred_period < pred_high;
      default:     prediction_ready = random_ready;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------

  // Access: kind, write address, data, strobes and read address; check:
  // response check, data check and expected value
  reg [61:0]  lite_access     [0:LITE_MAX-1];
  reg [33:0]  lite_check      [0:LITE_MAX-1];
  string      lite_name       [0:LITE_MAX-1];
  reg [31:0]  lite_result     [0:LITE_MAX-1];
  reg [1:0]   lite_rresp_seen [0:LITE_MAX-1];
  reg [1:0]   lite_bresp_seen [0:LITE_MAX-1];
  integer     lite_aw_cycle   [0:LITE_MAX-1];
  integer     lite_ar_cycle   [0:LITE_MAX-1];
  real        lite_ar_time    [0:LITE_MAX-1];
  real        lite_aw_time    [0:LITE_MAX-1];
  integer     lite_ar_last;
  integer     lite_count;
  integer     lite_next;
  integer     lite_ready_gap;
  reg         lite_busy;
  reg         lite_abort;
  reg         lite_judged;
  reg         aw_pending;
  reg         w_pending;
  reg         ar_pending;
  reg         b_pending;
  reg         r_pending;

  function automatic [61:0] lite_word(input [1:0] kind, input [11:0] addr, input [31:0] data, input [3:0] strb,
                                      input [11:0] read_addr);
    lite_word = {kind, addr, data, strb, read_addr};
  endfunction

  // Results are checked as each access completes, so that the tests can
  // queue accesses without waiting for each.
  task automatic lite_complete(input integer handle);
    reg [61:0] access;
    reg [33:0] check;
    access = lite_access[handle];
    check  = lite_check[handle];
    if (check[33]) begin
      if (access[61:60] != LITE_READ && lite_bresp_seen[handle] != RESP_OKAY)
        fail($sformatf("write to %s (%03h) answered %0d, expected OKAY",
                       lite_name[handle], access[59:48], lite_bresp_seen[handle]));
      if (access[61:60] != LITE_WRITE && lite_rresp_seen[handle] != RESP_OKAY)
        fail($sformatf("read of %s (%03h) answered %0d, expected OKAY",
                       lite_name[handle], access[11:0], lite_rresp_seen[handle]));
      if (access[61:60] != LITE_WRITE && check[32] && lite_result[handle] != check[31:0])
        fail($sformatf("register %s (%03h) expected %h got %h",
                       lite_name[handle], access[11:0], check[31:0], lite_result[handle]));
    end
  endtask

  // One access at a time, in the order issued. Responses are judged from
  // the fourth edge of clk_lite after power-on, as rows on pred_ are.
  always @(posedge clk_lite) begin : lite_engine
    reg [61:0] command;
    if (lite_judged && lite_bvalid && lite_bready && !(lite_busy && b_pending && !w_pending))
      fail("lite write response with no write waiting for it");
    if (lite_judged && lite_rvalid && lite_rready && !(lite_busy && r_pending && !ar_pending))
      fail("lite read response with no read waiting for it");

    if (lite_abort) begin
      lite_abort = 1'b0;
      if (lite_busy)
        lite_next = lite_next + 1;
      lite_busy  = 1'b0;
      aw_pending = 1'b0;
      w_pending  = 1'b0;
      ar_pending = 1'b0;
      b_pending  = 1'b0;
      r_pending  = 1'b0;
      lite_awvalid <= 1'b0;
      lite_wvalid  <= 1'b0;
      lite_arvalid <= 1'b0;
    end
    else begin
      if (lite_busy) begin
        if ((lite_awvalid && lite_awready) != (lite_wvalid && lite_wready))
          fail("lite_awready and lite_wready did not rise together");
        if (lite_awvalid && lite_awready) begin
          aw_pending = 1'b0;
          lite_aw_cycle[lite_next] = lite_cycle;
          lite_aw_time[lite_next]  = $realtime;
          lite_awvalid <= 1'b0;
        end
        if (lite_wvalid && lite_wready) begin
          w_pending = 1'b0;
          lite_wvalid <= 1'b0;
        end
        if (lite_arvalid && lite_arready) begin
          ar_pending = 1'b0;
          lite_ar_cycle[lite_next] = lite_cycle;
          lite_ar_time[lite_next]  = $realtime;
          lite_ar_last = lite_next;
          lite_arvalid <= 1'b0;
        end
        if (b_pending && lite_bvalid && lite_bready) begin
          b_pending = 1'b0;
          lite_bresp_seen[lite_next] = lite_bresp;
        end
        if (r_pending && lite_rvalid && lite_rready) begin
          r_pending = 1'b0;
          lite_result[lite_next]     = lite_rdata;
          lite_rresp_seen[lite_next] = lite_rresp;
        end
        if (!aw_pending && !w_pending && !ar_pending && !b_pending && !r_pending) begin
          lite_complete(lite_next);
          lite_next      = lite_next + 1;
          lite_busy      = 1'b0;
          progress_cycle = core_cycle;
        end
      end
      if (!lite_busy && lite_next < lite_count) begin
        command    = lite_access[lite_next];
        lite_busy  = 1'b1;
        aw_pending = command[61:60] != LITE_READ;
        w_pending  = command[61:60] != LITE_READ;
        b_pending  = command[61:60] != LITE_READ;
        ar_pending = command[61:60] != LITE_WRITE;
        r_pending  = command[61:60] != LITE_WRITE;
        lite_awvalid <= aw_pending;
        lite_wvalid  <= w_pending;
        lite_awaddr  <= command[59:48];
        lite_wdata   <= command[47:16];
        lite_wstrb   <= command[15:12];
        lite_arvalid <= ar_pending;
        lite_araddr  <= command[11:0];
      end
    end
    lite_bready <= random_percent() >= lite_ready_gap;
    lite_rready <= random_percent() >= lite_ready_gap;
  end

  task automatic lite_issue(input [61:0] access, input [33:0] check, input string name, output integer handle);
    handle = lite_count;
    if (handle >= LITE_MAX)
      fail("too many register accesses for the bench");
    else begin
      lite_access[handle]  = access;
      lite_check[handle]   = check;
      lite_name[handle]    = name;
      lite_count = lite_count + 1;
    end
  endtask

  task automatic lite_wait(input integer handle);
    while (lite_next <= handle)
      @(posedge clk_lite);
  endtask

  task automatic lite_sync;
    while (lite_next < lite_count)
      @(posedge clk_lite);
  endtask

  // --------------------------------------------------------------------------
  // Register shadow
  // --------------------------------------------------------------------------

  reg [31:0] shadow [0:1023];

  function automatic [31:0] writable_mask(input [11:0] addr);
    writable_mask = 32'd0;
    if (addr[11:2] == REG_IRQ_ENABLE[11:2])
      writable_mask = 32'h0000_0007;
    if (addr[11:2] == REG_SLOT_VALID[11:2])
      writable_mask = 32'h0000_00FF;
    if (addr[11:8] == 4'h1) begin
      case (addr[4:2])
        3'd0, 3'd2, 3'd4: writable_mask = 32'hFFFF_FFC0;
        3'd1, 3'd3, 3'd5: writable_mask = 32'h0000_00FF;
        3'd6:             writable_mask = 32'hFFC0_FFC0;
        default:          writable_mask = 32'hFFFF_FFFF;
      endcase
    end
  endfunction

  function automatic [31:0] strobe_mask(input [3:0] strb);
    strobe_mask = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  task automatic shadow_clear;
    integer index;
    for (index = 0; index < 1024; index = index + 1)
      shadow[index] = 32'd0;
  endtask

  task automatic shadow_write(input [11:0] addr, input [31:0] data, input [3:0] strb);
    reg [31:0] mask;
    mask = writable_mask(addr) & strobe_mask(strb);
    shadow[addr[11:2]] = (shadow[addr[11:2]] & ~mask) | (data & mask);
  endtask

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  // Writes and checked reads are queued, a plain read waits for its value
  task automatic reg_write_strobed(input [11:0] addr, input [31:0] data, input [3:0] strb);
    integer handle;
    lite_issue(lite_word(LITE_WRITE, addr, data, strb, 12'd0), {1'b1, 1'b0, 32'd0}, "write", handle);
    shadow_write(addr, data, strb);
  endtask

  task automatic reg_write(input [11:0] addr, input [31:0] data);
    reg_write_strobed(addr, data, 4'hF);
  endtask

  task automatic reg_expect(input [11:0] addr, input [31:0] expected, input string name);
    integer handle;
    lite_issue(lite_word(LITE_READ, 12'd0, 32'd0, 4'd0, addr), {1'b1, 1'b1, expected}, name, handle);
  endtask

  task automatic reg_read(input [11:0] addr, output [31:0] data);
    integer handle;
    lite_issue(lite_word(LITE_READ, 12'd0, 32'd0, 4'd0, addr), {1'b1, 1'b0, 32'd0}, "read", handle);
    lite_wait(handle);
    data = lite_result[handle];
  endtask

  task automatic wait_lite_cycles(input integer count);
    repeat (count) @(posedge clk_lite);
  endtask

  // lite_irq is sampled a few cycles after the write that changes it
  task automatic irq_expect(input expected, input string when);
    lite_sync();
    repeat (4) @(posedge clk_lite);
    if (lite_irq != expected)
      fail($sformatf("lite_irq %0d, expected %0d, %s", lite_irq, expected, when));
  endtask

  task automatic program_case_config;
    integer index;
    for (index = 0; index < config_count; index = index + 1)
      reg_write(case_config[index][43:32], case_config[index][31:0]);
    lite_sync();
  endtask

  task automatic check_shadow;
    integer slot;
    integer word;
    reg [11:0] addr;
    reg_expect(REG_IRQ_ENABLE, shadow[REG_IRQ_ENABLE[11:2]], "IRQ_ENABLE");
    reg_expect(REG_SLOT_VALID, shadow[REG_SLOT_VALID[11:2]], "SLOT_VALID");
    for (slot = 0; slot < 8; slot = slot + 1)
      for (word = 0; word < 8; word = word + 1) begin
        addr = REG_SLOT_BASE + 12'(32 * slot + 4 * word);
        reg_expect(addr, shadow[addr[11:2]], $sformatf("slot %0d word %0d", slot, word));
      end
  endtask

  task automatic wait_idle;
    reg [31:0] status;
    integer    polls;
    polls = 0;
    do begin
      if (polls > 200)
        fail("STATUS.IDLE stayed 0 after the last row");
      if (polls > 0)
        wait_lite_cycles(8);
      reg_read(REG_STATUS, status);
      polls = polls + 1;
    end while (!status[0]);
  endtask

  // --------------------------------------------------------------------------
  // Reset windows
  // --------------------------------------------------------------------------

  reg     core_reset_window;
  reg     lite_reset_window;
  reg     fabric_reset_window;
  reg     drain_watch;
  reg     ar_was_waiting;
  integer requests_seen;
  integer beats_seen;
  reg     region_check;
  reg [39:0] region_low;
  reg [39:0] region_high;
  reg     fetch_id_known;
  reg [3:0] fetch_id;
  integer interleaved_beats;

  // Reads of each 64-byte row address, and the latest request addresses
  localparam integer ROW_ADDRESSES = 16384;
  localparam integer REQUEST_LOG   = 1024;

  integer    row_reads   [0:ROW_ADDRESSES-1];
  reg [19:0] request_log [0:REQUEST_LOG-1];

  task automatic clear_row_reads;
    integer index;
    for (index = 0; index < ROW_ADDRESSES; index = index + 1)
      row_reads[index] = 0;
  endtask

  task automatic check_no_row_read_twice(input string when);
    integer index;
    for (index = 0; index < ROW_ADDRESSES; index = index + 1)
      if (row_reads[index] > 1)
        fail($sformatf("row address %h read %0d times %s", index << 6, row_reads[index], when));
  endtask

  always @(posedge clk_core) begin
    if (core_reset_window && desc_ready)
      fail("desc_ready high during the core reset");
    if (core_reset_window && pred_valid)
      fail("pred_valid high during the core reset");
  end

  always @(posedge clk_lite) begin
    if (core_reset_window && (lite_awready || lite_arready))
      fail("lite_awready or lite_arready high during the core reset");
    if (lite_reset_window && (lite_awready || lite_wready || lite_bvalid || lite_bresp != 2'd0
                              || lite_arready || lite_rvalid || lite_rdata != 32'd0
                              || lite_rresp != 2'd0 || lite_irq))
      fail("a lite_ output high during the AXI4-Lite reset");
  end

  // After a core reset the fabric side drains what it had issued before it
  // asks for anything new.
  always @(posedge clk_fabric) begin
    if (fabric_reset_window && (axi_arvalid || axi_rready))
      fail("axi_arvalid or axi_rready high during the fabric reset");
    if (drain_watch && rst_core_n && bursts_outstanding == 0 && !(axi_arvalid && ar_was_waiting)) begin
      drain_watch = 1'b0;
      u_memory.clear_error_marks();
    end
    if (drain_watch && bursts_outstanding > 0 && !axi_rready)
      fail($sformatf("axi_rready low during the core reset drain, %0d bursts outstanding", bursts_outstanding));
    if (drain_watch && axi_arvalid && !ar_was_waiting)
      fail($sformatf("new AXI4 request during the core reset drain, %0d bursts outstanding", bursts_outstanding));
    if (region_check && axi_arvalid && axi_arready && (axi_araddr < region_low || axi_araddr >= region_high))
      fail($sformatf("request %h outside the frame buffer %h to %h", axi_araddr, region_low, region_high));
    if (axi_arvalid && axi_arready) begin
      row_reads[axi_araddr[19:6]]                = row_reads[axi_araddr[19:6]] + 1;
      request_log[requests_seen % REQUEST_LOG] = axi_araddr[19:0];
      requests_seen  = requests_seen + 1;
      progress_cycle = core_cycle;
    end
    if (axi_rvalid && axi_rready) begin
      beats_seen     = beats_seen + 1;
      progress_cycle = core_cycle;
      if (fetch_id_known && axi_rid == fetch_id && stale_bursts > 0)
        interleaved_beats = interleaved_beats + 1;
    end
    if (!rst_fabric_n)
      fetch_id_known = 1'b0;
    else if (axi_arvalid && axi_arready) begin
      fetch_id_known = 1'b1;
      fetch_id       = axi_arid;
    end
    ar_was_waiting = axi_arvalid && !axi_arready;
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------

  always @(posedge clk_core) begin
    if (core_cycle - progress_cycle > WATCHDOG_CYCLES)
      fail($sformatf("watchdog, no progress for %0d core cycles, %0d of %0d rows returned, %0d of %0d descriptors accepted",
                     WATCHDOG_CYCLES, expect_next, 8 * send_count, send_next, send_count));
    if (core_cycle > RUN_CYCLES)
      fail($sformatf("watchdog, run longer than %0d core cycles", RUN_CYCLES));
  end

  // --------------------------------------------------------------------------
  // Case loading
  // --------------------------------------------------------------------------

  task automatic require_file(input string path);
    integer handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", path));
    else
      $fclose(handle);
  endtask

  task automatic load_case;
    integer index;
    phase    = "case loading";
    case_dir = {"tests/cases/", case_name};
    require_file({case_dir, "/count.hex"});
    require_file({case_dir, "/config.hex"});
    require_file({case_dir, "/memory.hex"});
    require_file({case_dir, "/desc.hex"});
    require_file({case_dir, "/expect.hex"});
    require_file({case_dir, "/axi_error.hex"});
    require_file({case_dir, "/errors.hex"});

    for (index = 0; index < 4; index = index + 1)
      case_count[index] = 32'hFFFF_FFFF;
    for (index = 0; index < 3; index = index + 1)
      case_errors[index] = 32'hFFFF_FFFF;
    $readmemh({case_dir, "/count.hex"}, case_count);
    $readmemh({case_dir, "/errors.hex"}, case_errors);
    if (case_count[3] == 32'hFFFF_FFFF)
      fail("count.hex holds fewer than four words");
    if (case_errors[2] == 32'hFFFF_FFFF)
      fail("errors.hex holds fewer than three words");

    config_count    = case_count[0];
    desc_count      = case_count[1];
    expect_count    = case_count[2];
    axi_error_count = case_count[3];
    if (config_count > CONFIG_MAX || desc_count > DESC_MAX || desc_count == 0)
      fail($sformatf("count.hex gives %0d writes and %0d descriptors, the bench holds %0d and %0d",
                     config_count, desc_count, CONFIG_MAX, DESC_MAX));
    if (expect_count != 8 * desc_count)
      fail($sformatf("count.hex gives %0d rows for %0d descriptors", expect_count, desc_count));

    for (index = 0; index < DESC_MAX; index = index + 1)
      case_desc[index] = {260{1'b1}};
    for (index = 0; index < EXPECT_MAX; index = index + 1)
      case_expect[index] = {140{1'b1}};
    if (config_count > 0)
      $readmemh({case_dir, "/config.hex"}, case_config);
    $readmemh({case_dir, "/desc.hex"}, case_desc);
    $readmemh({case_dir, "/expect.hex"}, case_expect);
    for (index = 0; index < desc_count; index = index + 1)
      if (case_desc[index][259:257] != 3'd0)
        fail($sformatf("desc.hex entry %0d missing or malformed", index));
    for (index = 0; index < expect_count; index = index + 1)
      if (case_expect[index][139:138] != 2'd0)
        fail($sformatf("expect.hex entry %0d missing or malformed", index));
    if (desc_count < DESC_MAX && case_desc[desc_count] != {260{1'b1}})
      fail("desc.hex holds more descriptors than count.hex gives");

    u_memory.load_memory({case_dir, "/memory.hex"});
    u_memory.load_errors({case_dir, "/axi_error.hex"}, axi_error_count);
    $display("case %s: %0d register writes, %0d descriptors, %0d rows, %0d error addresses",
             case_name, config_count, desc_count, expect_count, axi_error_count);
  endtask

  // --------------------------------------------------------------------------
  // Common steps
  // --------------------------------------------------------------------------

  task automatic configure_traffic(input integer latency, input integer arready_gap, input integer rvalid_gap,
                                   input integer descriptor_gap, input integer prediction_gap, input integer lite_gap);
    memory_latency     = 16'(latency);
    memory_arready_gap = 7'(arready_gap);
    memory_rvalid_gap  = 7'(rvalid_gap);
    desc_gap           = descriptor_gap;
    pred_gap           = prediction_gap;
    lite_ready_gap     = lite_gap;
  endtask

  task automatic power_on_reset;
    phase = "power-on reset";
    fork
      begin
        repeat (RESET_ENTRY) @(posedge clk_core);
        #0.1;
        pred_judged = 1'b1;
      end
      begin
        repeat (RESET_ENTRY) @(posedge clk_lite);
        #0.1;
        lite_judged = 1'b1;
      end
      begin
        repeat (10) @(posedge clk_core);
        #0.2;
        rst_core_n = 1'b1;
      end
      begin
        repeat (6) @(posedge clk_lite);
        #0.3;
        rst_lite_n = 1'b1;
      end
      begin
        repeat (10) @(posedge clk_fabric);
        #0.2;
        rst_fabric_n = 1'b1;
      end
    join
    wait_lite_cycles(8);
  endtask

  task automatic queue_whole_case;
    integer index;
    for (index = 0; index < desc_count; index = index + 1)
      queue_case_block(index);
  endtask

  // Enough bursts have completed that every core/fabric FIFO has wrapped,
  // and blocks are leaving while others wait for their lines
  task automatic wait_mid_traffic;
    while (!(bursts_issued - bursts_outstanding >= MID_BURSTS && bursts_outstanding > 0 && expect_next >= MID_ROWS)) begin
      if (expect_next >= 8 * send_count)
        fail($sformatf("case ended after %0d bursts, before mid-traffic", bursts_issued));
      @(posedge clk_fabric);
    end
  endtask

  task automatic wait_outstanding(input integer bursts);
    while (bursts_outstanding < bursts) begin
      if (expect_next >= 8 * send_count)
        fail($sformatf("case ended before %0d bursts were outstanding", bursts));
      @(posedge clk_fabric);
    end
  endtask

  function automatic integer saturated(input integer value);
    saturated = value > 32'hFFFF ? 32'hFFFF : value;
  endfunction

  // Counters against errors.hex, IRQ_STATUS, lite_irq, BLOCK_COUNT and registers
  task automatic final_checks(input integer extra_slot, input integer extra_shear, input [2:0] irq_enable);
    integer slot_errors;
    integer shear_errors;
    integer axi_errors;
    reg [2:0] irq_bits;
    phase = "final checks";
    wait_idle();
    reg_expect(REG_STATUS, 32'h1, "STATUS");
    reg_expect(REG_CTRL, 32'h0, "CTRL");
    slot_errors  = saturated(case_errors[0] + extra_slot);
    shear_errors = saturated(case_errors[1] + extra_shear);
    axi_errors   = saturated(case_errors[2]);
    reg_expect(REG_ERR_SLOT, slot_errors, "ERR_SLOT");
    reg_expect(REG_ERR_SHEAR, shear_errors, "ERR_SHEAR");
    reg_expect(REG_ERR_AXI, axi_errors, "ERR_AXI");
    irq_bits = {axi_errors != 0, shear_errors != 0, slot_errors != 0};
    reg_expect(REG_IRQ_STATUS, {29'd0, irq_bits}, "IRQ_STATUS");
    irq_expect((irq_bits & irq_enable) != 3'd0, "at the end of the run");
    reg_expect(REG_BLOCK_COUNT, blocks_returned, "BLOCK_COUNT");
    reg_expect(REG_ID, ID_VALUE, "ID");
    check_shadow();
    if (bursts_outstanding != 0)
      fail($sformatf("%0d bursts outstanding at the end", bursts_outstanding));
  endtask

  // First transfer of a valid held through the release, counted in edges of
  // the port's clock from the rise of the reset input
  task automatic report_release(input string port, input integer edges, input integer expected);
    $display("%s transfer on edge %0d after the reset ended (expected %0d)", port, edges, expected);
    if (edges != expected)
      fail($sformatf("%s transfer on edge %0d after the reset ended, expected edge %0d", port, edges, expected));
  endtask

  // A write and a read held through a reset: the write first, both OKAY
  task automatic check_held_access(input integer handle, input [31:0] expected);
    if (lite_bresp_seen[handle] != RESP_OKAY || lite_rresp_seen[handle] != RESP_OKAY)
      fail("access held through the reset not answered OKAY");
    if (lite_ar_cycle[handle] <= lite_aw_cycle[handle])
      fail("read held through the reset taken before the write held with it");
    if (lite_result[handle] != expected)
      fail($sformatf("SLOT_VALID read %h after the reset, expected %h", lite_result[handle], expected));
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  task automatic run_case_test(input [2:0] irq_enable);
    phase = "configuration";
    program_case_config();
    if (irq_enable != 3'd0)
      reg_write(REG_IRQ_ENABLE, {29'd0, irq_enable});
    lite_sync();
    phase = "stream";
    queue_whole_case();
    wait_stream_done();
    final_checks(0, 0, irq_enable);
  endtask

  task automatic run_workload;
    integer cycles;
    configure_traffic(40, 0, 0, 0, 0, 0);
    phase = "configuration";
    program_case_config();
    phase = "stream";
    queue_whole_case();
    wait_stream_done();
    cycles = last_row_cycle - first_accept_cycle + 1;
    $display("workload: %0d blocks in %0d core cycles from the first descriptor accepted to the last row",
             desc_count, cycles);
    $display("FIGURE samples_per_kcycle %0d", (64 * 1000 * desc_count) / cycles);
    final_checks(0, 0, 3'd0);
  endtask

  // Counters and the interrupt, then clearing by write-1 and by write
  task automatic run_errors;
    reg [31:0] status;
    integer    bit_index;
    configure_traffic(40, 10, 10, 10, 10, 20);
    run_case_test(3'h7);
    phase = "interrupt clearing";
    reg_read(REG_IRQ_STATUS, status);
    if (status[2:0] == 3'd0)
      fail("errors case raised no interrupt bit");
    reg_write(REG_IRQ_STATUS, 32'h0);
    reg_expect(REG_IRQ_STATUS, status, "IRQ_STATUS after writing 0");
    reg_write_strobed(REG_IRQ_STATUS, 32'h7, 4'h0);
    reg_expect(REG_IRQ_STATUS, status, "IRQ_STATUS after a write without strobes");
    for (bit_index = 0; bit_index < 3; bit_index = bit_index + 1) begin
      if (status[bit_index]) begin
        irq_expect(1'b1, $sformatf("before clearing bit %0d", bit_index));
        reg_write(REG_IRQ_STATUS, 32'h1 << bit_index);
        status[bit_index] = 1'b0;
        reg_expect(REG_IRQ_STATUS, status, $sformatf("IRQ_STATUS after clearing bit %0d", bit_index));
      end
    end
    irq_expect(1'b0, "after clearing every bit");
    reg_write(REG_ERR_SLOT, 32'h0);
    reg_write(REG_ERR_SHEAR, 32'hFFFF_FFFF);
    reg_write(REG_ERR_AXI, 32'h1234_5678);
    reg_expect(REG_ERR_SLOT, 32'h0, "ERR_SLOT after a write");
    reg_expect(REG_ERR_SHEAR, 32'h0, "ERR_SHEAR after a write");
    reg_expect(REG_ERR_AXI, 32'h0, "ERR_AXI after a write");
  endtask

  // --------------------------------------------------------------------------
  // Register accesses cut by a reset
  // --------------------------------------------------------------------------

  real    cut_fall_time;
  integer cut_rounds;
  integer cut_errors;
  integer cut_made;
  integer cut_late;

  // One read or write of IRQ_ENABLE, which holds 5, with the reset input
  // falling delay core edges after the access's valid rose. The register
  // file sees a request one core edge after its handshake and is in reset
  // from the third core edge after the input fell, so an access taken on
  // the second edge or later was never made and must be answered SLVERR.
  // An access taken earlier may also be made, and a read then returns 5.
  // Every reset clears the handshake, so extra sets its parity.
  task automatic cut_access(input [1:0] kind, input integer extra, input integer delay);
    integer handle;
    integer edges;
    integer index;
    real    taken_time;
    real    release_time;
    reg [1:0]  response;
    reg [31:0] data;
    string  access;

    reg_expect(REG_IRQ_ENABLE, shadow[REG_IRQ_ENABLE[11:2]], "IRQ_ENABLE");
    reg_write(REG_IRQ_ENABLE, 32'h5);
    reg_expect(REG_ID, ID_VALUE, "ID");
    for (index = 0; index < extra; index = index + 1)
      reg_expect(REG_ID, ID_VALUE, "ID");
    lite_sync();

    access = $sformatf("of IRQ_ENABLE after %0d accesses, rst_core_n falling %0d core edges after its valid",
                       3 + extra, delay);
    access = {kind == LITE_READ ? "read " : "write ", access};
    if (kind == LITE_READ)
      lite_issue(lite_word(LITE_READ, 12'd0, 32'd0, 4'd0, REG_IRQ_ENABLE), {1'b0, 1'b0, 32'd0}, "IRQ_ENABLE",
                 handle);
    else
      lite_issue(lite_word(LITE_WRITE, REG_IRQ_ENABLE, 32'h3, 4'hF, 12'd0), {1'b0, 1'b0, 32'd0}, "IRQ_ENABLE",
                 handle);
    do begin
      @(posedge clk_core);
      #0.05;
    end while (!(kind == LITE_READ ? lite_arvalid : lite_awvalid));
    if (delay == 0)
      #0.05;
    else begin
      repeat (delay) @(posedge clk_core);
      #0.1;
    end
    rst_core_n = 1'b0;
    phase = access;
    cut_fall_time = $realtime;
    shadow_clear();
    wait_lite_cycles(RESET_ENTRY);
    #0.1;
    core_reset_window = 1'b1;
    repeat (6) @(posedge clk_core);
    @(negedge clk_core);
    #0.1;
    rst_core_n        = 1'b1;
    core_reset_window = 1'b0;
    release_time      = $realtime;
    lite_wait(handle);

    // Answers by the core edge of the handshake
    taken_time = kind == LITE_READ ? lite_ar_time[handle] : lite_aw_time[handle];
    edges      = $rtoi((taken_time - cut_fall_time + 0.1) / period_ns + 0.5);
    response   = kind == LITE_READ ? lite_rresp_seen[handle] : lite_bresp_seen[handle];
    data       = lite_result[handle];
    cut_rounds = cut_rounds + 1;
    if (taken_time > release_time) begin
      cut_late = cut_late + 1;
      if (response != RESP_OKAY || (kind == LITE_READ && data != 32'h0))
        fail($sformatf("%s, taken after the release, answered %0d with %h, expected OKAY with 0",
                       access, response, data));
      if (kind == LITE_WRITE)
        shadow_write(REG_IRQ_ENABLE, 32'h3, 4'hF);
    end
    else if (response == RESP_SLVERR) begin
      cut_errors = cut_errors + 1;
    end
    else if (response != RESP_OKAY) begin
      fail($sformatf("%s answered %0d", access, response));
    end
    else if (edges >= 2) begin
      fail($sformatf("%s, taken on core edge %0d after the fall, answered OKAY%s, expected SLVERR", access, edges,
                     kind == LITE_READ ? $sformatf(" with %h", data) : ""));
    end
    else if (kind == LITE_READ && data != 32'h5) begin
      fail($sformatf("%s, taken on core edge %0d after the fall, answered OKAY with %h, expected 5 or SLVERR",
                     access, edges, data));
    end
    else begin
      cut_made = cut_made + 1;
    end
  endtask

  task automatic cut_accesses;
    integer delay;
    integer extra;
    cut_rounds = 0;
    cut_errors = 0;
    cut_made   = 0;
    cut_late   = 0;
    for (delay = 0; delay <= 4; delay = delay + 1)
      for (extra = 0; extra < 2; extra = extra + 1) begin
        cut_access(LITE_READ, extra, delay);
        cut_access(LITE_WRITE, extra, delay);
      end
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the core resets");
    lite_sync();
    $display("%0d register accesses around a core reset: %0d SLVERR, %0d made before it, %0d taken after it",
             cut_rounds, cut_errors, cut_made, cut_late);
  endtask

  // Core reset with a register read accepted and not answered, then a
  // descriptor and a register write held through the release.
  task automatic run_reset_core;
    integer    read_handle;
    integer    write_handle;
    integer    release_core;
    integer    release_lite;
    reg [31:0] slot_valid_before;
    reg [255:0] probe;
    reg [39:0] held_address;
    integer    held_requests;

    cut_accesses();

    configure_traffic(100, 10, 10, 0, 0, 0);
    phase = "configuration";
    program_case_config();
    phase = "stream before the reset";
    queue_whole_case();
    wait_mid_traffic();
    wait_outstanding(16);

    // A request waits on axi_ar when the reset arrives
    memory_arready_gap = 7'd100;
    repeat (30) @(posedge clk_fabric);

    slot_valid_before = shadow[REG_SLOT_VALID[11:2]];
    lite_issue(lite_word(LITE_READ, 12'd0, 32'd0, 4'd0, REG_SLOT_VALID), {1'b0, 1'b0, 32'd0}, "SLOT_VALID", read_handle);
    do begin
      @(posedge clk_lite);
      #0.05;
    end while (lite_ar_last != read_handle);
    $display("core reset after %0d bursts, %0d outstanding, %0d rows returned, axi_arvalid %0d",
             bursts_issued, bursts_outstanding, expect_next, axi_arvalid);
    if (bursts_outstanding < 8)
      fail($sformatf("only %0d bursts outstanding at the core reset, at least 8 needed", bursts_outstanding));
    if (!axi_arvalid || axi_arready)
      fail("no request waiting on axi_ar at the core reset");
    held_address  = axi_araddr;
    held_requests = requests_seen;
    rst_core_n = 1'b0;
    phase = "core reset";

    // Hold the outstanding bursts until well after the release, so that the
    // new stream asks for lines while the fabric side still drains.
    memory_latency = 16'd600;

    // axi_arready stays low for ten fabric cycles into the reset, then the
    // waiting request must be the next one taken, with its address
    fork
      begin
        repeat (10) @(posedge clk_fabric);
        if (!axi_arvalid || axi_araddr != held_address)
          fail($sformatf("request %h waiting at the core reset was withdrawn", held_address));
        drain_watch = 1'b1;
        memory_arready_gap = 7'd10;
        while (requests_seen == held_requests)
          @(posedge clk_fabric);
        if (request_log[held_requests % REQUEST_LOG] != held_address[19:0])
          fail($sformatf("request %h taken after the core reset, the waiting one was %h",
                         request_log[held_requests % REQUEST_LOG], held_address));
        $display("request %h waiting at the core reset taken after it, with %0d bursts outstanding",
                 held_address, bursts_outstanding);
      end
    join_none
    wait_lite_cycles(RESET_ENTRY);
    #0.1;
    core_reset_window = 1'b1;
    @(negedge clk_core);
    restart_stream();
    shadow_clear();
    probe = 256'd0;
    probe[33:32] = 2'd3;
    probe[47:40] = 8'hC3;
    probe[159:128] = 32'h0001_0000;
    probe[255:224] = 32'h0001_0000;
    queue_error_block(probe);

    wait_lite_cycles(12);
    if (lite_next <= read_handle)
      fail("register read accepted before the core reset was not answered during it");
    if (lite_rresp_seen[read_handle] == RESP_OKAY) begin
      if (lite_result[read_handle] != slot_valid_before)
        fail($sformatf("read across the core reset answered OKAY with %h, expected %h or SLVERR",
                       lite_result[read_handle], slot_valid_before));
      $display("read across the core reset answered OKAY before the reset took effect");
    end
    else if (lite_rresp_seen[read_handle] != RESP_SLVERR) begin
      fail($sformatf("read across the core reset answered %0d", lite_rresp_seen[read_handle]));
    end
    else begin
      $display("read across the core reset answered SLVERR");
    end
    lite_issue(lite_word(LITE_BOTH, REG_IRQ_ENABLE, 32'h4, 4'hF, REG_SLOT_VALID), {1'b0, 1'b0, 32'd0},
               "IRQ_ENABLE", write_handle);

    repeat (20) @(posedge clk_core);
    @(negedge clk_core);
    #0.1;
    rst_core_n        = 1'b1;
    core_reset_window = 1'b0;
    release_core      = core_cycle;
    release_lite      = lite_cycle;
    phase = "core reset release";

    while (accepts == 0)
      @(posedge clk_core);
    report_release("desc", first_accept_cycle - release_core + 1, RESET_EDGE_DESC);
    lite_wait(write_handle);
    report_release("lite_aw", lite_aw_cycle[write_handle] - release_lite + 1, RESET_EDGE_LITE);
    check_held_access(write_handle, 32'h0);
    shadow_write(REG_IRQ_ENABLE, 32'h4, 4'hF);
    wait_stream_done();
    fork
      begin
        while (drain_watch)
          @(posedge clk_fabric);
        memory_latency = 16'd40;
      end
    join_none

    phase = "configuration after the reset";
    program_case_config();
    phase = "stream after the reset";
    queue_whole_case();
    wait_stream_done();
    final_checks(1, 0, 3'h4);
  endtask

  // The interconnect is not reset with the fabric side, so the bursts
  // outstanding at the reset return after its release with their old IDs,
  // interleaved beat by beat with the new bursts. A second reset follows
  // while beats of the first are still held.
  task automatic fabric_reset_pulse(input integer count);
    integer issued_at_release;
    integer release_fabric;
    integer stale_at_release;
    $display("fabric reset %0d after %0d bursts, %0d outstanding, %0d rows returned, axi_arvalid %0d",
             count, bursts_issued, bursts_outstanding, expect_next, axi_arvalid);
    rst_fabric_n = 1'b0;
    phase = $sformatf("fabric reset %0d", count);
    repeat (RESET_ENTRY) @(posedge clk_fabric);
    #0.1;
    fabric_reset_window = 1'b1;
    repeat (11) @(posedge clk_fabric);
    #0.3;
    rst_fabric_n        = 1'b1;
    fabric_reset_window = 1'b0;
    memory_arready_gap  = 7'd0;
    memory_latency      = 16'd8;
    memory_rvalid_gap   = 7'd90;
    issued_at_release   = requests_seen;
    release_fabric      = fabric_cycle;
    stale_at_release    = stale_bursts;
    phase = $sformatf("fabric reset %0d release", count);
    while (requests_seen == issued_at_release) begin
      if (fabric_cycle - release_fabric > REQUEST_BOUND)
        fail($sformatf("no AXI4 request within %0d fabric cycles after the fabric reset", REQUEST_BOUND));
      @(posedge clk_fabric);
    end
    $display("first AXI4 request %0d fabric cycles after the fabric reset ended, ID %0d, %0d bursts held from before",
             fabric_cycle - release_fabric, axi_arid, stale_at_release);
    if (stale_at_release < 8)
      fail($sformatf("only %0d bursts held through the fabric reset, at least 8 needed", stale_at_release));
    memory_rvalid_gap = 7'd10;
  endtask

  task automatic run_reset_fabric;
    configure_traffic(120, 0, 10, 0, 0, 0);
    memory_keep = 1'b1;
    phase = "configuration";
    program_case_config();
    phase = "stream before the reset";
    queue_whole_case();
    wait_mid_traffic();
    while (bursts_issued - bursts_outstanding < 80 || bursts_outstanding < 16) begin
      if (expect_next >= 8 * send_count)
        fail("case ended before 20 lines were fetched with four more in flight");
      @(posedge clk_fabric);
    end

    // Requests queue up behind axi_arready before the reset
    memory_arready_gap = 7'd100;
    repeat (40) @(posedge clk_fabric);
    @(posedge clk_fabric);
    #0.2;
    if (bursts_outstanding < 16)
      fail($sformatf("only %0d bursts outstanding at the fabric reset, at least 16 needed", bursts_outstanding));
    fabric_reset_pulse(1);

    // Second reset with beats of both earlier IDs still to come
    while (interleaved_beats < 8 || stale_bursts < 4) begin
      if (expect_next >= 8 * send_count || stale_bursts == 0)
        fail($sformatf("%0d new beats interleaved with %0d held bursts, the second reset needs 8 and 4",
                       interleaved_beats, stale_bursts));
      @(posedge clk_fabric);
    end
    memory_rvalid_gap = 7'd90;
    while (bursts_outstanding - stale_bursts < 2)
      @(posedge clk_fabric);
    @(posedge clk_fabric);
    #0.2;
    fabric_reset_pulse(2);

    phase = "stream after the reset";
    wait_stream_done();
    $display("%0d beats held through the fabric resets and dropped, %0d new beats interleaved with them",
             stale_beats, interleaved_beats);
    final_checks(0, 0, 3'd0);
  endtask

  task automatic run_reset_lite;
    integer read_handle;
    integer write_handle;
    integer release_lite;
    configure_traffic(40, 10, 10, 0, 0, 0);
    phase = "configuration";
    program_case_config();
    phase = "stream before the reset";
    queue_whole_case();
    wait_mid_traffic();
    lite_issue(lite_word(LITE_READ, 12'd0, 32'd0, 4'd0, REG_SLOT_VALID), {1'b0, 1'b0, 32'd0}, "SLOT_VALID", read_handle);
    do begin
      @(posedge clk_lite);
      #0.05;
    end while (lite_ar_last != read_handle);
    $display("lite reset after %0d bursts, %0d outstanding, %0d rows returned",
             bursts_issued, bursts_outstanding, expect_next);
    rst_lite_n = 1'b0;
    phase = "lite reset";
    wait_lite_cycles(RESET_ENTRY);
    #0.1;
    lite_reset_window = 1'b1;
    @(negedge clk_lite);
    lite_abort = 1'b1;
    lite_issue(lite_word(LITE_BOTH, REG_IRQ_ENABLE, 32'h5, 4'hF, REG_SLOT_VALID), {1'b0, 1'b0, 32'd0},
               "IRQ_ENABLE", write_handle);
    wait_lite_cycles(8);
    @(negedge clk_core);
    #0.1;
    rst_lite_n        = 1'b1;
    lite_reset_window = 1'b0;
    release_lite      = lite_cycle;
    phase = "lite reset release";
    lite_wait(write_handle);
    report_release("lite_aw", lite_aw_cycle[write_handle] - release_lite + 1, RESET_EDGE_LITE);
    check_held_access(write_handle, shadow[REG_SLOT_VALID[11:2]]);
    shadow_write(REG_IRQ_ENABLE, 32'h5, 4'hF);
    reg_expect(REG_IRQ_ENABLE, 32'h5, "IRQ_ENABLE written after the lite reset");
    check_shadow();
    phase = "stream after the reset";
    wait_stream_done();
    final_checks(0, 0, 3'h5);
  endtask

  // --------------------------------------------------------------------------
  // Back-pressure test
  // --------------------------------------------------------------------------

  // pred_ready is held low until the unit has taken no descriptor for a
  // while, so that every slot, row buffer and output queue is full.
  task automatic pressure_hold(input integer extra_cycles);
    integer accepted;
    integer quiet;
    pred_pattern = PRED_HOLD;
    accepted = send_next;
    quiet    = 0;
    while (quiet < 600 && send_next < send_count) begin
      @(posedge clk_core);
      quiet = send_next == accepted ? quiet + 1 : 0;
      accepted = send_next;
    end
    repeat (extra_cycles) @(posedge clk_core);
    $display("%s: %0d descriptors accepted, %0d rows returned while pred_ready was held low",
             phase, send_next, expect_next);
  endtask

  task automatic pressure_drain(input [1:0] pattern, input integer period, input integer high, input integer rows);
    integer target;
    pred_pattern = pattern;
    pred_period  = period;
    pred_high    = high;
    target = expect_next + rows;
    while (expect_next < target && expect_next < 8 * send_count)
      @(posedge clk_core);
  endtask

  task automatic run_pressure;
    configure_traffic(40, 10, 10, 0, 0, 0);
    phase = "configuration";
    program_case_config();
    phase = "first hold";
    queue_whole_case();
    pressure_hold(1500);
    if (send_next >= send_count)
      fail("case too short to fill the unit under back-pressure");
    phase = "slow drain";
    pressure_drain(PRED_PERIOD, 13, 1, 96);
    phase = "second hold";
    pressure_hold(300);
    phase = "full drain";
    pred_gap = 0;
    pressure_drain(PRED_RANDOM, 1, 1, 160);
    phase = "third hold";
    pressure_hold(700);
    phase = "one row burst per block interval";
    pressure_drain(PRED_PERIOD, 64, 8, 160);
    phase = "fourth hold";
    pressure_hold(200);
    phase = "random drain";
    pred_gap = 30;
    pressure_drain(PRED_RANDOM, 1, 1, 8 * send_count);
    wait_stream_done();
    final_checks(0, 0, 3'd0);
  endtask

  // --------------------------------------------------------------------------
  // Tile cache test
  // --------------------------------------------------------------------------

  // Block indices of the cache case
  localparam integer CACHE_SAME_LINES = 0;
  localparam integer CACHE_REFETCH    = 2;
  localparam integer CACHE_FULL_SET   = 4;
  localparam integer CACHE_GROUPS     = 9;
  localparam integer CACHE_STALLS     = 29;
  localparam integer CACHE_PICTURES   = 33;
  localparam integer CACHE_BLOCKS     = 39;
  localparam integer PICTURE_PLACES   = 3;
  localparam integer PICTURE_BURSTS   = 92;

  task automatic expect_requests(input integer start, input integer count, input string when);
    if (requests_seen - start != count)
      fail($sformatf("%0d AXI4 requests %s, expected %0d", requests_seen - start, when, count));
  endtask

  task automatic wait_all_accepted;
    while (send_next < send_count)
      @(posedge clk_core);
  endtask

  task automatic queue_group(input integer group, input integer keys);
    integer key;
    for (key = 0; key < keys; key = key + 1)
      queue_case_block(CACHE_GROUPS + 5 * group + key);
  endtask

  task automatic share_line(input integer group, input integer key);
    integer start;
    integer returned;
    integer first;
    integer index;

    // Four keys in the four ways
    flush_and_wait();
    queue_group(group, 4);
    wait_stream_done();
    clear_row_reads();
    start    = requests_seen;
    returned = expect_next;
    first    = send_count;

    // Stall, shared key, stall, four more users, other keys, fifth key
    memory_request_limit = bursts_issued;
    queue_case_block(CACHE_STALLS + group);
    queue_case_block(CACHE_GROUPS + 5 * group + key);
    queue_case_block(CACHE_STALLS + (group ^ 2));
    for (index = 0; index < 4; index = index + 1)
      queue_case_block(CACHE_GROUPS + 5 * group + key);
    for (index = 0; index < 4; index = index + 1)
      if (index != key)
        queue_case_block(CACHE_GROUPS + 5 * group + index);
    queue_case_block(CACHE_GROUPS + 5 * group + 4);

    // Eight blocks wait behind the first, whose fetch alone is then let through
    while (send_next < first + 9)
      @(posedge clk_core);
    repeat (60) @(posedge clk_core);
    memory_request_limit = memory_request_limit + 32;
    while (expect_next < returned + 16)
      @(posedge clk_core);
    wait_all_accepted();
    repeat (150) @(posedge clk_core);
    if (expect_next != returned + 16)
      fail("a block passed the one that waits for memory");
    memory_request_limit = -1;
    wait_stream_done();
    expect_requests(start, 96, "for two waiting blocks and the fifth key");
    check_no_row_read_twice("with a shared line");
  endtask

  task automatic run_cache;
    integer    start;
    integer    beats;
    integer    returned;
    integer    index;
    integer    group;
    integer    key;
    integer    handle;
    integer    polls;
    integer    block;
    integer    lines;
    reg [31:0] value;
    reg [19:0] address;
    reg [39:0] base_old;
    reg [39:0] base_new;
    reg [39:0] bytes;

    configure_traffic(40, 0, 0, 0, 0, 0);
    phase = "configuration";
    program_case_config();
    if (desc_count != CACHE_BLOCKS)
      fail($sformatf("case %s has %0d blocks, the cache test needs %0d", case_name, desc_count, CACHE_BLOCKS));
    clear_row_reads();

    // Every shared line fetched once, right after reset
    phase = "two blocks on ten lines";
    start = requests_seen;
    queue_case_block(CACHE_SAME_LINES);
    queue_case_block(CACHE_SAME_LINES + 1);
    wait_stream_done();
    expect_requests(start, 40, "for two blocks on the same ten lines");
    check_no_row_read_twice("by two blocks on the same ten lines");

    // The line with the error beat is read again, and only that line
    phase = "refetch after an error beat";
    start = requests_seen;
    queue_case_block(CACHE_REFETCH);
    wait_stream_done();
    expect_requests(start, 16, "for the block that meets an error beat");
    reg_expect(REG_ERR_AXI, 32'd1, "ERR_AXI after one error beat");
    lite_sync();
    start = requests_seen;
    queue_case_block(CACHE_REFETCH + 1);
    wait_stream_done();
    expect_requests(start, 4, "for the block after the error beat");
    if (row_reads[u_memory.error_word[0][15:2]] != 2)
      fail("row with the error beat not read again");
    for (index = 1; index <= 4; index = index + 1) begin
      address = request_log[(requests_seen - index) % REQUEST_LOG];
      if (row_reads[address[19:6]] != 2)
        fail($sformatf("row address %h read again after the error beat was not read before", address));
    end

    // The fifth key waits for a free way while all four hold pending lines
    phase = "five keys in four sets";
    flush_and_wait();
    clear_row_reads();
    start    = requests_seen;
    returned = expect_next;
    memory_arready_gap = 7'd100;
    for (index = 0; index < 5; index = index + 1)
      queue_case_block(CACHE_FULL_SET + index);
    wait_all_accepted();
    repeat (250) @(posedge clk_fabric);
    if (expect_next != returned)
      fail("a block left while axi_arready was low");
    memory_arready_gap = 7'd0;
    wait_stream_done();
    expect_requests(start, 80, "for five keys in four sets");
    check_no_row_read_twice("with five keys in four sets");

    // A flush waits for the release of the block ahead of it, and the same
    // block sent after the flush reads every line again
    for (index = 0; index < 3; index = index + 1) begin
      phase = $sformatf("flush after a release, block %0d", index);
      block = index == 0 ? CACHE_SAME_LINES : index == 1 ? CACHE_FULL_SET : CACHE_GROUPS + 1;
      lines = index == 0 ? 10 : index == 1 ? 4 : 8;
      flush_and_wait();
      start = requests_seen;
      queue_case_block(block);
      wait_all_accepted();
      repeat (30) @(posedge clk_core);
      lite_issue(lite_word(LITE_WRITE, REG_CTRL, 32'h1, 4'hF, 12'd0), {1'b1, 1'b0, 32'd0}, "CTRL", handle);
      lite_wait(handle);
      queue_case_block(block);
      wait_stream_done();
      expect_requests(start, 8 * lines, "for one block before and after a flush");
    end

    // Flush with four blocks waiting for their fills
    phase = "flush with blocks queued";
    flush_and_wait();
    memory_latency = 16'd400;
    start = requests_seen;
    beats = beats_seen;
    queue_group(0, 4);
    wait_all_accepted();

    // The last block reaches the tag stage 13 cycles after it is accepted
    repeat (100) @(posedge clk_core);
    if (beats_seen != beats)
      fail("a fill returned before the flush, the memory latency is too short for this test");
    desc_ready_seen_time = -1.0;
    lite_issue(lite_word(LITE_WRITE, REG_CTRL, 32'h1, 4'hF, 12'd0), {1'b1, 1'b0, 32'd0}, "CTRL", handle);
    lite_wait(handle);
    flush_watch = 1'b1;
    reg_expect(REG_CTRL, 32'h1, "CTRL with a flush waiting for queued blocks");
    reg_expect(REG_STATUS, 32'h2, "STATUS with a flush waiting for queued blocks");
    queue_group(0, 1);
    polls = 0;
    do begin
      if (polls > 500)
        fail("CTRL.FLUSH did not clear");
      reg_read(REG_CTRL, value);
      polls = polls + 1;
    end while (value[0]);
    wait_all_accepted();
    flush_watch = 1'b0;
    if (beats_at_ready - beats != 512)
      fail($sformatf("desc_ready high after %0d of the 512 beats of the queued blocks", beats_at_ready - beats));
    wait_stream_done();
    expect_requests(start, 160, "for four blocks, a flush and one of them again");
    memory_latency = 16'd40;

    // Right after that flush every way of every set takes a line, so a
    // second pass over the same 128 lines reads nothing
    phase = "every way after a flush";
    clear_row_reads();
    start = requests_seen;
    for (group = 0; group < 4; group = group + 1)
      queue_group(group, 4);
    wait_stream_done();
    expect_requests(start, 480, "to fill every way after the flush");
    check_no_row_read_twice("while filling every way");
    start = requests_seen;
    for (key = 3; key >= 0; key = key - 1)
      for (group = 3; group >= 0; group = group - 1)
        queue_case_block(CACHE_GROUPS + 5 * group + key);
    wait_stream_done();
    expect_requests(start, 0, "for 128 lines already in the cache");

    // Four queued blocks hold every way of eight sets behind a block that
    // waits for memory, and a fifth key must wait for their releases
    for (group = 0; group < 4; group = group + 1) begin
      phase = $sformatf("held ways, group %0d", group);
      queue_group(group, 4);
      wait_stream_done();
      clear_row_reads();
      start    = requests_seen;
      returned = expect_next;
      memory_arready_gap = 7'd100;
      queue_case_block(CACHE_STALLS + group);
      queue_group(group, 5);
      wait_all_accepted();
      repeat (300) @(posedge clk_core);
      if (expect_next != returned)
        fail("a block left while axi_arready was low");
      memory_arready_gap = 7'd0;
      wait_stream_done();
      expect_requests(start, 64, "for the waiting block and the fifth key");
      check_no_row_read_twice("with every way held");
    end

    // Five queued blocks share one line in each of eight sets. Once the
    // first of them is released the line keeps four references, so a new
    // key must wait while the other three ways are held too. After a flush
    // the keys take the ways in turn, so every way is shared once.
    for (group = 0; group < 4; group = group + 1) begin
      for (key = 0; key < 4; key = key + 1) begin
        phase = $sformatf("shared line, group %0d key %0d", group, key);
        share_line(group, key);
      end
    end

    // Blocks queued when the slot's base changes keep the old picture, and
    // those sent after the change and a flush read the new one
    base_old = luma_base(0);
    base_new = luma_base(1);
    bytes    = luma_bytes(0);
    if (bytes != luma_bytes(1))
      fail("the two pictures of the cache case differ in size");
    for (index = 0; index < 3; index = index + 1)
      new_base_round(index == 0 ? 0 : index == 1 ? 3 : 9, base_old, base_new, bytes);
    flush_behind_footprint(base_new, bytes);
    for (index = 0; index < 2; index = index + 1)
      flush_behind_accept(index, base_old, base_new, bytes);

    // New picture in the same buffer, then a flush
    phase = "new picture in the same buffer";
    flush_and_wait();
    set_region(base_old, bytes);
    queue_case_block(CACHE_PICTURES);
    wait_stream_done();
    u_memory.copy_words(32'(base_new >> 4), 32'(base_old >> 4), 32'(bytes >> 4));
    flush_and_wait();
    start = requests_seen;
    queue_block({1'b0, in_slot_zero(CACHE_PICTURES + 1)}, CACHE_PICTURES + 1);
    wait_stream_done();
    expect_requests(start, 20, "for the block after the new picture and a flush");
    region_check = 1'b0;

    final_checks(0, 0, 3'd0);
  endtask

  // A block still in the footprint unit when CTRL.FLUSH is written was
  // accepted before the flush, which must wait for it. Memory answers 1500
  // cycles after each request, so the lookups of group 0 wait for fills and
  // the last block accepted, the luma block of picture 0, stays in the
  // footprint unit. Slot 0 then takes slot 1's registers, and the same
  // footprint sent after the flush must read only picture 1.
  task automatic flush_behind_footprint(input [39:0] base_new, input [39:0] bytes);
    integer    word;
    integer    handle;
    integer    last;
    reg [11:0] addr;
    phase = "flush with a block in the footprint unit";
    flush_and_wait();
    memory_latency = 16'd1500;
    queue_group(0, 5);
    queue_case_block(CACHE_STALLS);
    queue_case_block(CACHE_PICTURES);
    wait_all_accepted();
    desc_ready_seen_time = -1.0;
    flush_watch = 1'b1;

    // Slot 1's registers into slot 0, then the flush
    for (word = 0; word < 8; word = word + 1) begin
      addr = REG_SLOT_BASE + 12'(4 * word);
      reg_write(addr, config_value(addr + 12'h20));
    end
    lite_issue(lite_word(LITE_WRITE, REG_CTRL, 32'h1, 4'hF, 12'd0), {1'b1, 1'b0, 32'd0}, "CTRL", handle);
    lite_wait(handle);
    if (desc_ready_seen_time >= 0.0 && desc_ready_seen_time < lite_aw_time[handle])
      fail("desc_ready rose before the flush, so the last block had left the footprint unit");
    $display("CTRL.FLUSH taken %.1f ns after the last block was accepted, with it in the footprint unit",
             lite_aw_time[handle] - last_accept_time);

    // The same footprint in slot 0 reads only the new buffer
    last = send_count;
    queue_block({1'b0, in_slot_zero(CACHE_PICTURES + 1)}, CACHE_PICTURES + 1);
    while (send_next <= last)
      @(posedge clk_core);
    set_region(base_new, bytes);
    flush_watch = 1'b0;
    $display("next block accepted %.1f ns after the flush was written", last_accept_time - lite_aw_time[handle]);
    wait_stream_done();
    region_check = 1'b0;
    memory_latency = 16'd40;
    for (word = 0; word < 8; word = word + 1) begin
      addr = REG_SLOT_BASE + 12'(4 * word);
      reg_write(addr, config_value(addr));
    end
    lite_sync();
  endtask

  // With the unit idle, the luma block of picture 0 is accepted one or two
  // cycles before a write of BASE_Y_LO that points slot 0 at picture 1,
  // and CTRL.FLUSH follows at once. The flush is requested while the block
  // is still being built in the footprint unit, and must wait for it.
  task automatic flush_behind_accept(input integer delay, input [39:0] base_old, input [39:0] base_new,
                                     input [39:0] bytes);
    integer base_handle;
    integer flush_handle;
    integer last;
    phase = $sformatf("base write %0d cycles after an accept, then a flush", 2 - delay);
    flush_and_wait();
    lite_sync();
    @(negedge clk_lite);
    last = send_count;
    lite_issue(lite_word(LITE_WRITE, REG_SLOT_BASE, base_new[31:0], 4'hF, 12'd0), {1'b1, 1'b0, 32'd0},
               "BASE_Y_LO", base_handle);
    shadow_write(REG_SLOT_BASE, base_new[31:0], 4'hF);
    lite_issue(lite_word(LITE_WRITE, REG_CTRL, 32'h1, 4'hF, 12'd0), {1'b1, 1'b0, 32'd0}, "CTRL", flush_handle);

    // The write is taken on the fourth core edge after its valid rises, and
    // the block queued now on the second
    do begin
      @(posedge clk_core);
      #0.05;
    end while (!lite_awvalid);
    repeat (delay) @(posedge clk_core);
    #0.05;
    queue_case_block(CACHE_PICTURES);
    lite_wait(flush_handle);
    if (send_next <= last || last_accept_time >= lite_aw_time[base_handle])
      fail("the block was not accepted before the write of BASE_Y_LO");
    $display("block accepted %.1f ns before BASE_Y_LO and %.1f ns before CTRL.FLUSH",
             lite_aw_time[base_handle] - last_accept_time, lite_aw_time[flush_handle] - last_accept_time);

    queue_block({1'b0, in_slot_zero(CACHE_PICTURES + 1)}, CACHE_PICTURES + 1);
    while (send_next <= last + 1)
      @(posedge clk_core);
    set_region(base_new, bytes);
    wait_stream_done();
    region_check = 1'b0;
    reg_write(REG_SLOT_BASE, base_old[31:0]);
    lite_sync();
  endtask

  // Slot 0 luma frame buffer of the case
  function automatic [31:0] config_value(input [11:0] addr);
    integer index;
    config_value = 32'd0;
    for (index = 0; index < config_count; index = index + 1)
      if (case_config[index][43:32] == addr)
        config_value = case_config[index][31:0];
  endfunction

  function automatic [39:0] luma_base(input integer slot);
    reg [11:0] offset;
    offset = REG_SLOT_BASE + 12'(32 * slot);
    luma_base = {config_value(offset + 12'h4), config_value(offset)} & 40'hFF_FFFF_FFC0;
  endfunction

  function automatic [39:0] luma_bytes(input integer slot);
    reg [11:0] offset;
    reg [31:0] pitch;
    reg [31:0] size;
    offset = REG_SLOT_BASE + 12'(32 * slot);
    pitch  = config_value(offset + 12'h18);
    size   = config_value(offset + 12'h1C);
    luma_bytes = 40'(pitch[15:6]) * 64 * 40'(4 * ((size[31:16] + 3) / 4));
  endfunction

  function automatic [255:0] in_slot_zero(input integer index);
    in_slot_zero        = case_desc[index][255:0];
    in_slot_zero[36:34] = 3'd0;
  endfunction

  task automatic set_region(input [39:0] base, input [39:0] bytes);
    region_low   = base;
    region_high  = base + bytes;
    region_check = 1'b1;
  endtask

  // Three blocks wait for their fills when BASE_Y_LO of slot 0 is written,
  // the given number of cycles after the last of them was accepted. A
  // flush follows, then the same footprints, which must read the new base.
  task automatic new_base_round(input integer delay, input [39:0] base_old, input [39:0] base_new,
                                input [39:0] bytes);
    integer start;
    integer first;
    integer index;
    integer base_handle;
    integer flush_handle;
    phase = $sformatf("new base %0d cycles after an accept, blocks queued", delay);
    flush_and_wait();
    set_region(base_old, bytes);
    memory_arready_gap = 7'd100;
    start = requests_seen;
    first = send_count;
    for (index = 0; index < PICTURE_PLACES; index = index + 1)
      queue_case_block(CACHE_PICTURES + 2 * index);
    wait_all_accepted();
    repeat (delay) @(posedge clk_core);
    lite_issue(lite_word(LITE_WRITE, REG_SLOT_BASE, base_new[31:0], 4'hF, 12'd0), {1'b1, 1'b0, 32'd0},
               "BASE_Y_LO", base_handle);
    shadow_write(REG_SLOT_BASE, base_new[31:0], 4'hF);
    lite_issue(lite_word(LITE_WRITE, REG_CTRL, 32'h1, 4'hF, 12'd0), {1'b1, 1'b0, 32'd0}, "CTRL", flush_handle);
    lite_wait(flush_handle);
    if (lite_aw_time[base_handle] <= last_accept_time)
      fail("BASE_Y_LO written before the last block was accepted");
    $display("BASE_Y_LO of slot 0 taken %.1f ns after the last of three blocks was accepted",
             lite_aw_time[base_handle] - last_accept_time);
    if (expect_next != 8 * first)
      fail("a block left before its fills were let through");
    repeat (40) @(posedge clk_core);

    memory_arready_gap = 7'd0;
    for (index = 0; index < PICTURE_PLACES; index = index + 1)
      queue_block({1'b0, in_slot_zero(CACHE_PICTURES + 2 * index + 1)}, CACHE_PICTURES + 2 * index + 1);
    while (send_next <= first + PICTURE_PLACES)
      @(posedge clk_core);
    phase = $sformatf("new base %0d cycles after an accept, blocks after the flush", delay);
    set_region(base_new, bytes);
    wait_stream_done();
    expect_requests(start, 2 * PICTURE_BURSTS, "for three blocks before and after a new base");
    region_check = 1'b0;
    reg_write(REG_SLOT_BASE, base_old[31:0]);
    lite_sync();
  endtask

  // --------------------------------------------------------------------------
  // Register test
  // --------------------------------------------------------------------------

  task automatic register_walk;
    integer    index;
    reg [11:0] addr;
    reg [31:0] pattern;
    for (index = 0; index < 66; index = index + 1) begin
      if (index == 0)
        addr = REG_IRQ_ENABLE;
      else if (index == 1)
        addr = REG_SLOT_VALID;
      else
        addr = REG_SLOT_BASE + 12'(4 * (index - 2));
      pattern = 32'h9E37_79B9 * (index + 1);
      reg_write(addr, 32'hFFFF_FFFF);
      reg_expect(addr, writable_mask(addr), "all ones");
      reg_write_strobed(addr | 12'h2, pattern, 4'b0101);
      reg_write_strobed(addr | 12'h1, ~pattern, 4'b1000);
      reg_expect(addr | 12'h3, shadow[addr[11:2]], "byte strobes");
      reg_write(addr, 32'h0);
      reg_expect(addr, 32'h0, "cleared");
    end
  endtask

  // First case block that returns real samples
  function automatic integer clean_block;
    integer index;
    clean_block = -1;
    for (index = desc_count - 1; index >= 0; index = index - 1)
      if (!case_expect[8 * index][137])
        clean_block = index;
  endfunction

  task automatic flush_and_wait;
    reg [31:0] value;
    integer    polls;
    reg_write(REG_CTRL, 32'h1);
    polls = 0;
    do begin
      if (polls > 500)
        fail("CTRL.FLUSH did not clear");
      reg_read(REG_CTRL, value);
      polls = polls + 1;
    end while (value[0]);
  endtask

  reg  flush_watch;
  real desc_ready_seen_time;

  integer beats_at_ready;

  always @(posedge clk_core)
    if (flush_watch && desc_ready && desc_ready_seen_time < 0.0) begin
      desc_ready_seen_time = $realtime;
      beats_at_ready       = beats_seen;
    end

  // Reset values, decoding, strobes and same-cycle access
  task automatic run_register_map;
    integer    index;
    integer    handle;
    reg [11:0] addr;
    reg [11:0] status_addr [0:9];
    reg [31:0] status_reset [0:9];
    reg [11:0] unmapped [0:4];

    configure_traffic(40, 0, 0, 0, 0, 30);

    phase = "reset values";
    status_addr[0] = REG_ID;           status_reset[0] = ID_VALUE;
    status_addr[1] = REG_CTRL;         status_reset[1] = 32'h0;
    status_addr[2] = REG_STATUS;       status_reset[2] = 32'h1;
    status_addr[3] = REG_IRQ_STATUS;   status_reset[3] = 32'h0;
    status_addr[4] = REG_IRQ_ENABLE;   status_reset[4] = 32'h0;
    status_addr[5] = REG_ERR_SLOT;     status_reset[5] = 32'h0;
    status_addr[6] = REG_ERR_SHEAR;    status_reset[6] = 32'h0;
    status_addr[7] = REG_ERR_AXI;      status_reset[7] = 32'h0;
    status_addr[8] = REG_SLOT_VALID;   status_reset[8] = 32'h0;
    status_addr[9] = REG_BLOCK_COUNT;  status_reset[9] = 32'h0;
    for (index = 0; index < 10; index = index + 1)
      reg_expect(status_addr[index], status_reset[index], "reset value");
    check_shadow();
    irq_expect(1'b0, "after reset");

    // Unmapped addresses read 0, read-only registers ignore writes
    phase = "address decoding";
    reg_expect(REG_ID | 12'h3, ID_VALUE, "ID at offset 3");
    unmapped[0] = 12'h028;
    unmapped[1] = 12'h0FC;
    unmapped[2] = 12'h200;
    unmapped[3] = 12'h800;
    unmapped[4] = 12'hFFC;
    for (index = 0; index < 5; index = index + 1) begin
      reg_write(unmapped[index], 32'hFFFF_FFFF);
      reg_expect(unmapped[index], 32'h0, "unmapped");
    end
    for (index = 0; index < 10; index = index + 1)
      if (writable_mask(status_addr[index]) == 32'd0 && status_addr[index] != REG_CTRL) begin
        reg_write(status_addr[index], ~status_reset[index]);
        reg_expect(status_addr[index], status_reset[index], "after a write");
      end
    check_shadow();

    phase = "read/write and strobes";
    register_walk();

    // The write goes first and the read sees its value
    phase = "write and read in one cycle";
    addr = REG_SLOT_BASE + 12'h0BC;
    lite_issue(lite_word(LITE_BOTH, addr, 32'h0123_4567, 4'hF, addr), {1'b1, 1'b1, 32'h0123_4567}, "read with its write", handle);
    shadow_write(addr, 32'h0123_4567, 4'hF);
    lite_wait(handle);
    if (lite_ar_cycle[handle] <= lite_aw_cycle[handle])
      fail("read taken before the write that waited with it");
    lite_issue(lite_word(LITE_BOTH, REG_IRQ_ENABLE, 32'h6, 4'hF, REG_IRQ_ENABLE), {1'b1, 1'b1, 32'h6}, "IRQ_ENABLE with its write", handle);
    shadow_write(REG_IRQ_ENABLE, 32'h6, 4'hF);
    lite_issue(lite_word(LITE_BOTH, REG_SLOT_VALID, 32'h5A, 4'hF, addr), {1'b1, 1'b1, 32'h0123_4567}, "other register with a write", handle);
    shadow_write(REG_SLOT_VALID, 32'h5A, 4'hF);
    lite_wait(handle);
    if (lite_ar_cycle[handle] <= lite_aw_cycle[handle])
      fail("read taken before the write that waited with it");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_SLOT_VALID, 32'h0);
    reg_write(addr, 32'h0);

    phase = "configuration";
    program_case_config();
    check_shadow();
  endtask

  // Errors, interrupt, flush and error beats, after run_register_map
  task automatic run_register_events;
    integer    index;
    integer    handle;
    integer    block;
    integer    issued;
    integer    busy_reads;
    integer    free_slot;
    integer    beats_before;
    integer    foreign;
    reg [31:0] value;
    reg [255:0] descriptor;

    // Slot and shear errors fetch nothing
    phase = "slot and shear errors";
    block = clean_block();
    if (block < 0)
      fail("case has no block without error");
    lite_sync();
    issued = bursts_issued;
    descriptor = case_desc[block][255:0];
    descriptor[33:32] = 2'd3;
    descriptor[47:40] = 8'hE0;
    queue_error_block(descriptor);
    free_slot = -1;
    for (index = 7; index >= 0; index = index - 1)
      if (!shadow[REG_SLOT_VALID[11:2]][index])
        free_slot = index;
    if (free_slot >= 0) begin
      descriptor = case_desc[block][255:0];
      descriptor[36:34] = 3'(free_slot);
      descriptor[47:40] = 8'hE1;
      queue_error_block(descriptor);
    end
    descriptor = case_desc[block][255:0];
    descriptor[159:128] = 32'h0;
    descriptor[47:40]   = 8'hE2;
    queue_error_block(descriptor);
    descriptor = case_desc[block][255:0];
    descriptor[159:128] = 32'd57345;
    descriptor[191:160] = 32'd8191;
    descriptor[223:192] = 32'd0;
    descriptor[255:224] = 32'd65536;
    descriptor[47:40]   = 8'hE3;
    queue_error_block(descriptor);
    wait_stream_done();
    if (bursts_issued != issued)
      fail("a block with a slot or shear error fetched from memory");
    reg_expect(REG_ERR_SLOT, free_slot >= 0 ? 2 : 1, "ERR_SLOT");
    reg_expect(REG_ERR_SLOT, free_slot >= 0 ? 2 : 1, "ERR_SLOT read twice");
    reg_expect(REG_ERR_SHEAR, 2, "ERR_SHEAR");
    reg_expect(REG_IRQ_STATUS, 32'h3, "IRQ_STATUS");
    irq_expect(1'b0, "with IRQ_ENABLE 0");

    // Enable, write-1-to-clear and counter clearing
    phase = "interrupt and clearing";
    reg_write(REG_IRQ_ENABLE, 32'h4);
    irq_expect(1'b0, "with only AXI_ERR enabled");
    reg_write(REG_IRQ_ENABLE, 32'h1);
    irq_expect(1'b1, "with SLOT_ERR enabled");
    reg_write_strobed(REG_IRQ_STATUS, 32'h3, 4'h0);
    reg_expect(REG_IRQ_STATUS, 32'h3, "IRQ_STATUS after a write without strobes");
    reg_write(REG_IRQ_STATUS, 32'h2);
    reg_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after clearing SHEAR_ERR");
    irq_expect(1'b1, "with SLOT_ERR still set");
    reg_write(REG_IRQ_ENABLE, 32'h2);
    irq_expect(1'b0, "with only SHEAR_ERR enabled");
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing SLOT_ERR");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_ERR_SLOT, 32'h0);
    reg_expect(REG_ERR_SLOT, 32'h0, "ERR_SLOT after a write");
    reg_expect(REG_ERR_SHEAR, 2, "ERR_SHEAR after clearing ERR_SLOT");
    reg_write_strobed(REG_ERR_SHEAR, 32'h0, 4'h1);
    reg_expect(REG_ERR_SHEAR, 32'h0, "ERR_SHEAR after a write");
    reg_expect(REG_BLOCK_COUNT, blocks_returned, "BLOCK_COUNT");
    lite_sync();

    // Flush while a fill is outstanding, with descriptors waiting
    phase = "flush";
    configure_traffic(400, 0, 0, 0, 0, 0);
    issued = bursts_issued;
    queue_case_block(block);
    while (bursts_issued == issued)
      @(posedge clk_fabric);
    beats_before = beats_seen;
    reg_expect(REG_STATUS, 32'h0, "STATUS while a block waits for its fill");
    desc_ready_seen_time = -1.0;
    lite_issue(lite_word(LITE_WRITE, REG_CTRL, 32'h1, 4'hF, 12'd0), {1'b1, 1'b0, 32'd0}, "CTRL", handle);
    lite_wait(handle);
    flush_watch = 1'b1;
    for (index = 0; index < desc_count && index < 4; index = index + 1)
      queue_case_block(index);
    reg_expect(REG_CTRL, 32'h1, "CTRL with a flush waiting for a fill");
    reg_expect(REG_STATUS, 32'h2, "STATUS with a flush waiting for a fill");
    lite_sync();
    if (beats_seen != beats_before)
      fail("the fill returned before the flush was checked, the memory latency is too short for this test");
    if (desc_ready_seen_time >= 0.0)
      fail("desc_ready high during a flush waiting for a fill");
    busy_reads = 0;
    value = 32'h1;
    while (value[0]) begin
      lite_issue(lite_word(LITE_READ, 12'd0, 32'd0, 4'd0, REG_CTRL), {1'b1, 1'b0, 32'd0}, "CTRL", handle);
      lite_wait(handle);
      value = lite_result[handle];
      if (value[0]) begin
        busy_reads = busy_reads + 1;
        if (desc_ready_seen_time >= 0.0 && desc_ready_seen_time <= lite_ar_time[handle])
          fail("desc_ready high while CTRL.FLUSH still read 1");
      end
      if (busy_reads > 2000)
        fail("CTRL.FLUSH did not clear");
    end
    flush_watch = 1'b0;
    wait_stream_done();
    configure_traffic(40, 0, 0, 0, 0, 0);
    wait_idle();
    reg_expect(REG_STATUS, 32'h1, "STATUS after the flush");

    // Every line is fetched again after a flush
    phase = "refetch after a flush";
    flush_and_wait();
    issued = bursts_issued;
    queue_case_block(block);
    wait_stream_done();
    if (bursts_issued < issued + 4)
      fail($sformatf("block after a flush issued %0d bursts, expected at least 4", bursts_issued - issued));

    // Error beats (SLVERR, missing rlast) flag the block and leave its lines
    // to be fetched again. Beats with another ID, here each burst's four
    // beats preceded by four with an error response, are dropped and not
    // counted, and the block is correct.
    phase = "AXI4 error beats";
    reg_write(REG_IRQ_ENABLE, 32'h4);
    beats_before = error_beats;
    for (index = 1; index < 4; index = index + 1) begin
      flush_and_wait();
      memory_fault = 2'(index);
      issued  = error_beats;
      foreign = foreign_beats;
      if (index == 2)
        queue_case_block(block);
      else
        queue_flagged_block(block);
      wait_stream_done();
      wait_idle();
      memory_fault = 2'd0;
      if (index == 2 && foreign_beats == foreign)
        fail("no beat with another ID was delivered");
      if (index != 2 && error_beats == issued)
        fail($sformatf("no error beat of kind %0d was delivered", index));
      reg_expect(REG_ERR_AXI, saturated(error_beats - beats_before), $sformatf("ERR_AXI after error beats of kind %0d", index));
    end
    reg_expect(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after error beats");
    irq_expect(1'b1, "with AXI_ERR set and enabled");
    issued = bursts_issued;
    queue_case_block(block);
    wait_stream_done();
    if (bursts_issued == issued)
      fail("line with an error beat was not fetched again");
    reg_write(REG_IRQ_STATUS, 32'h4);
    irq_expect(1'b0, "after clearing AXI_ERR");

    phase = "final checks";
    wait_idle();
    reg_expect(REG_STATUS, 32'h1, "STATUS");
    reg_expect(REG_BLOCK_COUNT, blocks_returned, "BLOCK_COUNT");
    check_shadow();
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  reg tests_started;
  reg register_map_done;

  initial begin : main
    integer period_ps;

    bench_failed         = 1'b0;
    clk_core             = 1'b0;
    clk_lite             = 1'b0;
    clk_fabric           = 1'b0;
    rst_core_n           = 1'b0;
    rst_lite_n           = 1'b0;
    rst_fabric_n         = 1'b0;
    core_cycle           = 0;
    lite_cycle           = 0;
    fabric_cycle         = 0;
    desc_valid           = 1'b0;
    desc_data            = 256'd0;
    pred_ready           = 1'b0;
    lite_awaddr          = 12'd0;
    lite_awvalid         = 1'b0;
    lite_wdata           = 32'd0;
    lite_wstrb           = 4'd0;
    lite_wvalid          = 1'b0;
    lite_bready          = 1'b0;
    lite_araddr          = 12'd0;
    lite_arvalid         = 1'b0;
    lite_rready          = 1'b0;
    send_count           = 0;
    send_next            = 0;
    expect_next          = 0;
    blocks_returned      = 0;
    accepts              = 0;
    first_accept_cycle   = 0;
    last_accept_cycle    = 0;
    last_row_cycle       = 0;
    progress_cycle       = 0;
    stream_restart       = 1'b0;
    pred_judged          = 1'b0;
    lite_count           = 0;
    lite_next            = 0;
    lite_ar_last         = -1;
    tests_started        = 1'b0;
    register_map_done    = 1'b0;
    lite_busy            = 1'b0;
    lite_abort           = 1'b0;
    lite_judged          = 1'b0;
    aw_pending           = 1'b0;
    w_pending            = 1'b0;
    ar_pending           = 1'b0;
    b_pending            = 1'b0;
    r_pending            = 1'b0;
    core_reset_window    = 1'b0;
    lite_reset_window    = 1'b0;
    fabric_reset_window  = 1'b0;
    drain_watch          = 1'b0;
    ar_was_waiting       = 1'b0;
    requests_seen        = 0;
    beats_seen           = 0;
    fetch_id_known       = 1'b0;
    fetch_id             = 4'd0;
    region_check         = 1'b0;
    region_low           = 40'd0;
    region_high          = 40'd0;
    last_accept_time     = 0.0;
    interleaved_beats    = 0;
    flush_watch          = 1'b0;
    desc_ready_seen_time = -1.0;
    memory_fault         = 2'd0;
    memory_keep          = 1'b0;
    memory_request_limit = -1;
    beats_at_ready       = 0;
    pred_pattern         = PRED_RANDOM;
    pred_period          = 1;
    pred_high            = 1;
    phase                = "start";
    shadow_clear();
    clear_row_reads();
    configure_traffic(40, 0, 0, 0, 0, 0);

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    if (!$value$plusargs("case=%s", case_name)) begin
      if (test_name == "workload" || test_name == "edges" || test_name == "shear" || test_name == "errors"
          || test_name == "cache")
        case_name = test_name;
      else
        case_name = "mixed";
    end
    random_state = 32'(seed) ^ 32'h9E37_79B9;
    if (random_state == 32'd0)
      random_state = 32'h1;
    memory_seed = 32'(seed) * 32'd7919;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    $display("test %s, case %s, seed %0d, clk_core period %0d ps", test_name, case_name, seed, period_ps);

    if (test_name != "workload" && test_name != "stalls" && test_name != "edges" && test_name != "shear"
        && test_name != "errors" && test_name != "reset_core" && test_name != "reset_fabric"
        && test_name != "reset_lite" && test_name != "registers" && test_name != "cache"
        && test_name != "pressure")
      fail($sformatf("unknown test %s", test_name));
    else begin
      load_case();
      fork
        run_core_clock(period_ps);
        run_fabric_clock();
      join_none
      power_on_reset();
      tests_started = 1'b1;
    end
  end

  task automatic finish_run;
    lite_sync();
    if (bench_failed || port_failed != 10'd0)
      fail("a check failed earlier");
    else begin
      $display("%0d bursts, %0d beats, %0d rows checked", bursts_issued, beats_seen, expect_next);
      $display("FIGURE cycles %0d", core_cycle);
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // Each test runs in its own process
  initial begin : test_workload
    wait (tests_started);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin : test_stalls
    wait (tests_started);
    if (test_name == "stalls") begin
      configure_traffic(150, 40, 40, 50, 50, 30);
      run_case_test(3'd0);
      finish_run();
    end
  end

  initial begin : test_edges_shear
    wait (tests_started);
    if (test_name == "edges" || test_name == "shear") begin
      configure_traffic(40, 10, 10, 10, 10, 10);
      run_case_test(3'd0);
      finish_run();
    end
  end

  initial begin : test_pressure
    wait (tests_started);
    if (test_name == "pressure") begin
      run_pressure();
      finish_run();
    end
  end

  initial begin : test_cache
    wait (tests_started);
    if (test_name == "cache") begin
      run_cache();
      finish_run();
    end
  end

  initial begin : test_errors
    wait (tests_started);
    if (test_name == "errors") begin
      run_errors();
      finish_run();
    end
  end

  initial begin : test_reset_core
    wait (tests_started);
    if (test_name == "reset_core") begin
      run_reset_core();
      finish_run();
    end
  end

  initial begin : test_reset_fabric
    wait (tests_started);
    if (test_name == "reset_fabric") begin
      run_reset_fabric();
      finish_run();
    end
  end

  initial begin : test_reset_lite
    wait (tests_started);
    if (test_name == "reset_lite") begin
      run_reset_lite();
      finish_run();
    end
  end

  initial begin : test_register_map
    wait (tests_started);
    if (test_name == "registers") begin
      run_register_map();
      register_map_done = 1'b1;
    end
  end

  initial begin : test_register_events
    wait (register_map_done);
    run_register_events();
    finish_run();
  end

endmodule
