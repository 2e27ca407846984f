// ----------------------------------------------------------------------------
// cache_fill_tb.sv  Unit testbench of the fill unit
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module cache_fill_tb;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  // Half periods in ps, changed by plusargs to run the crossing at other
  // clock ratios
  integer      core_half = 455;
  integer      fabric_half = 625;

  initial begin
    void'($value$plusargs("core_half=%d", core_half));
    void'($value$plusargs("fabric_half=%d", fabric_half));
  end

  reg          clk_core = 1'b0;
  reg          clk_fabric = 1'b0;
  reg          core_pin_n = 1'b0;
  reg          fabric_pin_n = 1'b0;
  wire         rst_core_n;
  wire         rst_fabric_n;
  wire         rst_core_in_fabric_n;
  wire         rst_fabric_in_core_n;

  always #(core_half) clk_core = ~clk_core;
  always #(fabric_half) clk_fabric = ~clk_fabric;

  wrf_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (core_pin_n),
    .test_mode (1'b0),
    .rst_out_n (rst_core_n)
  );

  wrf_reset_sync u_fabric_reset (
    .clk       (clk_fabric),
    .rst_in_n  (fabric_pin_n),
    .test_mode (1'b0),
    .rst_out_n (rst_fabric_n)
  );

  wrf_reset_sync u_fabric_reset_core (
    .clk       (clk_core),
    .rst_in_n  (fabric_pin_n),
    .test_mode (1'b0),
    .rst_out_n (rst_fabric_in_core_n)
  );

  wrf_reset_sync u_core_reset_fabric (
    .clk       (clk_fabric),
    .rst_in_n  (core_pin_n),
    .test_mode (1'b0),
    .rst_out_n (rst_core_in_fabric_n)
  );

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  reg          fr_valid = 1'b0;
  wire         fr_ready;
  reg  [6:0]   fr_line = 7'd0;
  reg  [33:0]  fr_addr = 34'd0;
  reg  [9:0]   fr_pitch = 10'd0;
  wire         fd_valid;
  wire [6:0]   fd_line;
  wire         fd_error;
  wire         fw_valid;
  reg          fw_ready_random = 1'b0;
  wire         fw_ready;
  wire [2:0]   fw_bank;
  wire [7:0]   fw_addr;
  wire [127:0] fw_data;
  wire         fill_busy;
  wire         ev_axi_error;
  wire [3:0]   axi_arid;
  wire [39:0]  axi_araddr;
  wire [7:0]   axi_arlen;
  wire [2:0]   axi_arsize;
  wire [1:0]   axi_arburst;
  wire         axi_arvalid;
  reg          axi_arready = 1'b0;
  reg  [3:0]   axi_rid = 4'd0;
  reg  [127:0] axi_rdata = 128'd0;
  reg  [1:0]   axi_rresp = 2'd0;
  reg          axi_rlast = 1'b0;
  reg          axi_rvalid = 1'b0;
  wire         axi_rready;

  wrf_fill dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_fabric   (clk_fabric),
    .rst_fabric_n (rst_fabric_n),
    .rst_fabric_in_core_n (rst_fabric_in_core_n),
    .rst_core_in_fabric_n (rst_core_in_fabric_n),
    .scan_en      (1'b0),
    .fr_valid     (fr_valid),
    .fr_ready     (fr_ready),
    .fr_line      (fr_line),
    .fr_addr      (fr_addr),
    .fr_pitch     (fr_pitch),
    .fd_valid     (fd_valid),
    .fd_line      (fd_line),
    .fd_error     (fd_error),
    .fw_valid     (fw_valid),
    .fw_ready     (fw_ready),
    .fw_bank      (fw_bank),
    .fw_addr      (fw_addr),
    .fw_data      (fw_data),
    .fill_busy    (fill_busy),
    .ev_axi_error (ev_axi_error),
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
    .axi_rready   (axi_rready)
  );

  // --------------------------------------------------------------------------
  // Scoreboard state
  // --------------------------------------------------------------------------

  integer      errors = 0;
  integer      requests_made = 0;
  integer      lines_done = 0;
  integer      error_beats_sent = 0;
  integer      error_events = 0;
  integer      max_outstanding = 0;
  integer      completions = 0;
  integer      fd_count = 0;
  integer      drained_bursts = 0;
  integer      held_addresses = 0;
  integer      poison_writes = 0;
  integer      foreign_beats = 0;
  integer      held_beats = 0;

  // Requests in request order
  typedef struct {
    int          id;
    logic [6:0]  line;
    logic [33:0] addr;
    logic [9:0]  pitch;
  } request_t;

  request_t    expected [$];
  bit          error_seen [int];
  bit          line_busy [128];
  logic [127:0] bank [8][256];

  // Row address (64-byte units) to request id and row
  int          row_owner [longint];

  // Test controls
  int          request_percent = 60;
  int          ready_percent = 75;
  int          arready_percent = 70;
  int          latency_min = 5;
  int          latency_max = 60;
  int          error_percent = 6;
  bit          hold_last_beat = 1'b0;
  bit          request_enable = 1'b1;
  int          next_id = 0;
  logic [33:0] next_addr = 34'h100;

  // Beats that the fill unit must drop carry POISON in bits 127:120, which
  // no memory word has.
  localparam logic [7:0] POISON = 8'ha5;

  function automatic logic [127:0] memory_word(input logic [39:0] byte_addr);
    memory_word = {8'h5a,
                   byte_addr[23:0] ^ 24'h5a1234,
                   ~byte_addr[31:0],
                   byte_addr[31:0] * 32'd2654435761,
                   {byte_addr[39:32], byte_addr[23:0]} ^ 32'hdeadbeef};
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // --------------------------------------------------------------------------
  // Tag side: requests, bank writes, completions
  // --------------------------------------------------------------------------

  task automatic pick_request();
    int line;
    int tries;
    line = $urandom_range(0, 127);
    tries = 0;
    while (line_busy[line] && tries < 200) begin
      line = $urandom_range(0, 127);
      tries = tries + 1;
    end
    if (!line_busy[line]) begin
      fr_line <= line[6:0];
      fr_addr <= next_addr;
      fr_pitch <= 10'($urandom_range(1, 40));
      fr_valid <= 1'b1;
    end
  endtask

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      expected.delete();
      for (int l = 0; l < 128; l++) begin
        line_busy[l] = 1'b0;
      end
      completions = 0;
      fd_count = 0;
    end else begin
      // request handshake
      if (fr_valid && fr_ready) begin
        request_t r;
        r.id = next_id;
        r.line = fr_line;
        r.addr = fr_addr;
        r.pitch = fr_pitch;
        expected.push_back(r);
        error_seen[r.id] = 1'b0;
        line_busy[fr_line] = 1'b1;
        for (int k = 0; k < 4; k++) begin
          row_owner[longint'(fr_addr) + k * longint'(fr_pitch)] = r.id;
        end
        next_id = next_id + 1;
        next_addr = fr_addr + 4 * fr_pitch + 1;
        requests_made = requests_made + 1;
        fr_valid <= 1'b0;
      end
      if ((!fr_valid || fr_ready) && request_enable && $urandom_range(0, 99) < request_percent) begin
        pick_request();
      end

      // bank writes
      if (fw_valid && fw_ready) begin
        logic [6:0] wline;
        wline = {fw_addr[7:4], fw_bank[2], fw_addr[3:2]};
        if (!line_busy[wline]) begin
          fail($sformatf("bank write to line %0d with no fill outstanding", wline));
        end
        if (fw_data[127:120] == POISON) begin
          fail($sformatf("bank write to line %0d with a beat that had to be dropped", wline));
          poison_writes = poison_writes + 1;
        end
        bank[fw_bank][fw_addr] = fw_data;
      end

      if (dut.complete) begin
        completions = completions + 1;
      end

      // completions, in request order
      if (fd_valid) begin
        fd_count = fd_count + 1;
        if (expected.size() == 0) begin
          fail("completion with no request outstanding");
        end else begin
          request_t r;
          r = expected.pop_front();
          if (fd_line != r.line) begin
            fail($sformatf("completion for line %0d, expected %0d", fd_line, r.line));
          end
          if (fd_error != error_seen[r.id]) begin
            fail($sformatf("line %0d error %0d, expected %0d", r.line, fd_error, error_seen[r.id]));
          end
          if (!fd_error) begin
            for (int k = 0; k < 4; k++) begin
              for (int b = 0; b < 4; b++) begin
                logic [39:0] byte_addr;
                logic [2:0]  wbank;
                logic [7:0]  word;
                byte_addr = {(r.addr + k * r.pitch), 6'd0} + b * 16;
                wbank = {r.line[2], 2'(b)};
                word = {r.line[6:3], r.line[1:0], 2'(k)};
                if (bank[wbank][word] !== memory_word(byte_addr)) begin
                  fail($sformatf("line %0d row %0d beat %0d holds wrong data", r.line, k, b));
                end
              end
            end
          end
          line_busy[r.line] = 1'b0;
          lines_done = lines_done + 1;
        end
      end
    end
  end

  // Bank port back-pressure, optionally holding the last beat of a line
  always @(posedge clk_core) begin
    fw_ready_random <= $urandom_range(0, 99) < ready_percent;
  end

  assign fw_ready = fw_ready_random & ~(hold_last_beat & dut.fw_last);

  always @(posedge clk_core) begin
    if (rst_core_n && ev_axi_error) begin
      error_events = error_events + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Memory: AXI4 slave, in order within an ID
  // --------------------------------------------------------------------------

  // The memory is not reset with the fabric side. Bursts of an ID issued
  // before a fabric reset keep returning after it, and beats of different
  // IDs interleave.
  typedef struct {
    logic [39:0] addr;
    longint      ready_time;
    int          error_beat;
    int          error_kind;
    bit          old;
    bit          held;
  } burst_t;

  burst_t      bursts [16][$];
  int          beat [16];
  longint      fabric_cycle = 0;
  int          old_bursts = 0;
  bit          old_address = 1'b0;
  bit          core_seen = 1'b0;
  bit          fabric_seen = 1'b0;
  bit          fabric_window = 1'b0;
  logic [3:0]  window_id = 4'd0;
  logic [3:0]  fetch_id = 4'd0;
  bit          memory_reset = 1'b0;

  task automatic memory_clear();
    for (int i = 0; i < 16; i++) begin
      bursts[i].delete();
      beat[i] = 0;
    end
    old_bursts = 0;
    old_address = 1'b0;
  endtask

  always @(posedge clk_fabric) begin
    fabric_cycle = fabric_cycle + 1;
    // A burst counts from the cycle its address is offered, and the drain
    // after a core reset lasts until every burst issued before it is back.
    if (axi_arvalid && dut.outstanding == 6'd0) begin
      fail("address offered on axi_arvalid not counted as outstanding");
    end
    if ((old_bursts != 0 || old_address) && !dut.draining) begin
      fail("drain ended with a burst from before the core reset outstanding");
    end

    // What the fill unit drops, from the edge at which it sees each reset
    if (!rst_core_in_fabric_n && !core_seen) begin
      old_address = axi_arvalid;
      held_addresses = held_addresses + (axi_arvalid ? 1 : 0);
      foreach (bursts[axi_arid][i]) begin
        if (!bursts[axi_arid][i].old) begin
          bursts[axi_arid][i].old = 1'b1;
          old_bursts = old_bursts + 1;
          drained_bursts = drained_bursts + 1;
        end
      end
    end
    if (!rst_fabric_n && !fabric_seen) begin
      fetch_id = rst_core_in_fabric_n ? fetch_id + 1'b1 : 4'd0;
      old_address = 1'b0;
      old_bursts = 0;
      for (int i = 0; i < 16; i++) begin
        foreach (bursts[i][j]) begin
          bursts[i][j].old = 1'b0;
          bursts[i][j].held = 1'b0;
        end
      end
    end
    core_seen = !rst_core_in_fabric_n;
    fabric_seen = !rst_fabric_n;

    if (memory_reset) begin
      memory_clear();
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      // address channel
      if (axi_arvalid && axi_arready) begin
        burst_t b;
        if (old_bursts != 0 && !old_address) begin
          fail("burst issued while bursts from before a core reset are outstanding");
        end
        if (axi_arlen != 8'd3 || axi_arsize != 3'd4 || axi_arburst != 2'd1) begin
          fail("burst with wrong length, size or type");
        end
        if (axi_arid != fetch_id) begin
          fail($sformatf("burst with ID %0d, expected %0d", axi_arid, fetch_id));
        end
        b.addr = axi_araddr;
        b.ready_time = fabric_cycle + longint'($urandom_range(latency_min, latency_max));
        b.error_beat = ($urandom_range(0, 99) < error_percent) ? $urandom_range(0, 3) : -1;
        b.error_kind = $urandom_range(0, 1);
        b.old = old_address;
        b.held = old_address;
        if (b.old) begin
          old_bursts = old_bursts + 1;
          old_address = 1'b0;
        end
        bursts[axi_arid].push_back(b);
        if (bursts[axi_arid].size() > 32) begin
          fail("more than 32 bursts outstanding");
        end
        if (bursts[axi_arid].size() > max_outstanding) begin
          max_outstanding = bursts[axi_arid].size();
        end
      end
      axi_arready <= $urandom_range(0, 99) < arready_percent;

      // data channel: a beat stays until it is taken
      if (axi_rvalid && axi_rready) begin
        if (axi_rid != axi_arid) begin
          foreign_beats = foreign_beats + 1;
        end
        if (bursts[axi_rid][0].held) begin
          held_beats = held_beats + 1;
        end
        if (beat[axi_rid] == 3) begin
          if (bursts[axi_rid][0].old) begin
            old_bursts = old_bursts - 1;
          end
          void'(bursts[axi_rid].pop_front());
          beat[axi_rid] = 0;
        end else begin
          beat[axi_rid] = beat[axi_rid] + 1;
        end
      end
      if (!axi_rvalid || axi_rready) begin
        int ready_ids [$];
        ready_ids.delete();
        for (int i = 0; i < 16; i++) begin
          if (bursts[i].size() != 0 && bursts[i][0].ready_time <= fabric_cycle) begin
            ready_ids.push_back(i);
          end
        end
        if (ready_ids.size() != 0 && $urandom_range(0, 99) < 85) begin
          burst_t      b;
          logic [39:0] byte_addr;
          logic [3:0]  id;
          bit          current;
          bit          bad;
          id = 4'(ready_ids[$urandom_range(0, ready_ids.size() - 1)]);
          b = bursts[id][0];
          byte_addr = b.addr + beat[id] * 16;
          // Beats of the ID in use when a fabric reset begins are sent
          // without errors until the ID changes, because the reset may or
          // may not drop them.
          current = id == axi_arid && !b.old;
          bad = b.error_beat == beat[id] && !(fabric_window && id == window_id);
          axi_rvalid <= 1'b1;
          axi_rid <= id;
          axi_rdata <= memory_word(byte_addr);
          if (!current) begin
            axi_rdata[127:120] <= POISON;
          end
          axi_rresp <= (bad && b.error_kind == 0) ? 2'd2 : 2'd0;
          axi_rlast <= (beat[id] == 3) ^ (bad && b.error_kind == 1);
          if (bad && current) begin
            error_beats_sent = error_beats_sent + 1;
            if (row_owner.exists(longint'(b.addr[39:6]))) begin
              error_seen[row_owner[longint'(b.addr[39:6])]] = 1'b1;
            end
          end
        end else begin
          axi_rvalid <= 1'b0;
        end
      end
    end
    if (fabric_window && axi_arid != window_id) begin
      fabric_window = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // AXI4 master rules
  // --------------------------------------------------------------------------

  reg          ar_waiting = 1'b0;
  reg  [39:0]  ar_held;

  always @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      ar_waiting <= 1'b0;
    end else begin
      if (ar_waiting && (!axi_arvalid || axi_araddr != ar_held)) begin
        fail("arvalid or araddr changed before arready");
      end
      ar_waiting <= axi_arvalid && !axi_arready;
      ar_held <= axi_araddr;
    end
  end

  reg          fabric_reset_seen = 1'b0;

  always @(posedge clk_fabric) begin
    fabric_reset_seen <= !rst_fabric_n;
    if (fabric_reset_seen && !rst_fabric_n && (axi_arvalid || axi_rready)) begin
      fail("arvalid or rready high during a fabric reset");
    end
  end

  // --------------------------------------------------------------------------
  // Resets alone in mid-traffic
  // --------------------------------------------------------------------------

  // Resets seen in clk_fabric so far
  int          core_views = 0;
  int          fabric_views = 0;
  int          views;

  always @(negedge rst_core_in_fabric_n) begin
    core_views = core_views + 1;
  end

  always @(negedge rst_fabric_n) begin
    fabric_views = fabric_views + 1;
  end

  task automatic core_reset(input int cycles);
    @(posedge clk_core);
    #1;
    core_pin_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #1;
    core_pin_n = 1'b1;
  endtask

  task automatic fabric_reset(input int cycles, input bit release_hold);
    int pending;
    @(posedge clk_core);
    #1;
    fabric_pin_n = 1'b0;
    fabric_window = 1'b1;
    window_id = axi_arid;
    fork
      begin
        repeat (cycles) @(posedge clk_fabric);
        #1;
        fabric_pin_n = 1'b1;
      end
      begin
        // The fetches not complete when the core side stops start again
        // from their first beat. A held last beat is let go then, so that
        // its write is taken while the line cannot complete.
        wait (!dut.core_run);
        pending = completions - fd_count;
        for (int i = pending; i < expected.size(); i++) begin
          error_seen[expected[i].id] = 1'b0;
        end
        if (release_hold) begin
          hold_last_beat = 1'b0;
        end
      end
    join
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((expected.size() != 0 || fr_valid || fill_busy) && waited < limit) begin
      @(posedge clk_core);
      waited = waited + 1;
    end
    if (waited >= limit) begin
      fail($sformatf("fills not complete after %0d cycles", limit));
    end
  endtask

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------

  initial begin
    for (int b = 0; b < 8; b++) begin
      for (int w = 0; w < 256; w++) begin
        bank[b][w] = 128'd0;
      end
    end

    repeat (3) @(posedge clk_fabric);
    core_pin_n = 1'b1;
    fabric_pin_n = 1'b1;

    // Traffic with error beats
    repeat (4000) @(posedge clk_core);
    request_enable = 1'b0;
    wait_idle(20000);
    repeat (100) @(posedge clk_core);
    if (error_events != error_beats_sent) begin
      fail($sformatf("%0d error events for %0d error beats", error_events, error_beats_sent));
    end
    $display("traffic: %0d lines, %0d error beats, %0d error events", lines_done, error_beats_sent, error_events);

    // Thirty-two bursts outstanding
    latency_min = 300;
    latency_max = 300;
    arready_percent = 100;
    error_percent = 0;
    request_percent = 100;
    request_enable = 1'b1;
    repeat (600) @(posedge clk_core);
    request_enable = 1'b0;
    wait_idle(20000);
    if (max_outstanding != 32) begin
      fail($sformatf("at most %0d bursts outstanding, expected 32", max_outstanding));
    end
    $display("outstanding: at most %0d bursts", max_outstanding);

    // Core reset alone, three times in mid-traffic
    latency_min = 20;
    latency_max = 120;
    arready_percent = 60;
    error_percent = 6;
    request_percent = 60;
    for (int n = 0; n < 3; n++) begin
      request_enable = 1'b1;
      repeat (300 + 97 * n) @(posedge clk_core);
      if (n == 1) begin
        // An address left waiting for arready across the whole reset. It
        // must stay on the port and be drained with the others.
        arready_percent = 0;
        repeat (30) @(posedge clk_fabric);
        if (!axi_arvalid) begin
          fail("no address waiting for arready at the core reset");
        end
        core_reset(3 + n);
        wait (dut.core_run);
        repeat (40) @(posedge clk_core);
        if (!axi_arvalid || !old_address) begin
          fail("address waiting at the core reset withdrawn before arready");
        end
      end else begin
        core_reset(3 + n);
      end
      repeat (20) @(posedge clk_core);
      arready_percent = 60;
      repeat (500) @(posedge clk_core);
      request_enable = 1'b0;
      wait_idle(20000);
    end
    $display("core resets: %0d lines done, %0d bursts drained, %0d addresses held, %0d held beats",
             lines_done, drained_bursts, held_addresses, held_beats);
    if (drained_bursts == 0 || held_addresses == 0 || held_beats != 4 * held_addresses) begin
      fail("no burst drained, no address held, or a held burst not returned in full");
    end

    // Fabric reset alone, three times in mid-traffic
    for (int n = 0; n < 3; n++) begin
      request_enable = 1'b1;
      repeat (300 + 89 * n) @(posedge clk_core);
      fabric_reset(2 + n, 1'b0);
      repeat (500) @(posedge clk_core);
      request_enable = 1'b0;
      wait_idle(20000);
    end
    $display("fabric resets: %0d lines done, %0d beats of earlier IDs dropped", lines_done, foreign_beats);
    if (foreign_beats == 0) begin
      fail("no beat of a burst from before a fabric reset returned after it");
    end

    // Eighteen fabric resets in quick succession, so that the ID wraps while
    // bursts of earlier IDs still return
    latency_max = 200;
    request_enable = 1'b1;
    for (int n = 0; n < 18; n++) begin
      repeat (60 + 7 * n) @(posedge clk_core);
      fabric_reset(2 + n % 3, 1'b0);
    end
    repeat (400) @(posedge clk_core);
    request_enable = 1'b0;
    wait_idle(20000);
    $display("wrapping IDs: %0d lines done, ID %0d, %0d beats of earlier IDs dropped",
             lines_done, fetch_id, foreign_beats);
    latency_max = 120;

    // Resets in pairs, the second arriving while the crossing is still
    // being cleared after the first, at every spacing up to the end of the
    // handshake and in both orders. The two never overlap in clk_fabric,
    // because the memory is not reset here.
    latency_max = 120;
    request_enable = 1'b1;
    for (int gap = 0; gap < 48; gap = gap + 3) begin
      repeat (150) @(posedge clk_core);
      if (gap % 2 == 0) begin
        views = core_views;
        core_reset(3);
        wait (core_views > views && rst_core_in_fabric_n);
        repeat (gap) @(posedge clk_core);
        fabric_reset(2, 1'b0);
      end else begin
        views = fabric_views;
        fabric_reset(2, 1'b0);
        wait (fabric_views > views && rst_fabric_n);
        repeat (gap) @(posedge clk_core);
        core_reset(3);
      end
      wait (rst_core_in_fabric_n && rst_fabric_n);
      repeat (gap % 7) @(posedge clk_core);
      core_reset(2);
    end
    repeat (400) @(posedge clk_core);
    request_enable = 1'b0;
    wait_idle(20000);
    $display("reset pairs: %0d lines done, ID %0d", lines_done, fetch_id);

    // A second reset a few cycles after the core side has opened the
    // crossing again, before it has seen the fabric side open: the close
    // must wait for that answer and must not be taken for it
    request_enable = 1'b1;
    for (int delay = 0; delay < 12; delay++) begin
      repeat (200) @(posedge clk_core);
      if (delay % 3 == 2) begin
        fabric_reset(2, 1'b0);
      end else begin
        core_reset(2);
      end
      wait (!dut.core_open);
      wait (dut.core_open);
      repeat (delay / 3) @(posedge clk_core);
      if (delay % 3 == 0) begin
        fabric_reset(2, 1'b0);
      end else begin
        core_reset(2);
      end
    end
    repeat (400) @(posedge clk_core);
    request_enable = 1'b0;
    wait_idle(20000);
    $display("reset while opening: %0d lines done", lines_done);

    // Fabric reset while the last beat of a line waits for its bank write,
    // which is accepted in the first cycle of the reset
    error_percent = 0;
    ready_percent = 100;
    request_enable = 1'b1;
    hold_last_beat = 1'b1;
    wait (fw_valid && dut.fw_last);
    repeat (3) @(posedge clk_core);
    if (!(fw_valid && dut.fw_last)) begin
      fail("last beat of a line not held at the fabric reset");
    end
    fabric_reset(3, 1'b1);
    repeat (300) @(posedge clk_core);
    request_enable = 1'b0;
    wait_idle(20000);
    $display("reset on the last beat: %0d lines done", lines_done);

    // Both resets together clear the ID, with the memory reset as well
    request_enable = 1'b1;
    repeat (300) @(posedge clk_core);
    @(posedge clk_core);
    #1;
    core_pin_n = 1'b0;
    fabric_pin_n = 1'b0;
    memory_reset = 1'b1;
    repeat (8) @(posedge clk_fabric);
    #1;
    core_pin_n = 1'b1;
    fabric_pin_n = 1'b1;
    memory_reset = 1'b0;
    repeat (400) @(posedge clk_core);
    request_enable = 1'b0;
    wait_idle(20000);
    if (fetch_id != 4'd0 || axi_arid != 4'd0) begin
      fail($sformatf("ID %0d after both resets, expected 0", axi_arid));
    end
    $display("both resets: %0d lines done", lines_done);

    if (poison_writes != 0) begin
      fail($sformatf("%0d dropped beats written", poison_writes));
    end
    if (errors == 0) begin
      $display("PASS cache_fill_tb: %0d lines, %0d requests", lines_done, requests_made);
      $finish;
    end else begin
      $fatal(1, "FAIL cache_fill_tb: %0d errors", errors);
    end
  end

  initial begin
    #400000000;
    $fatal(1, "FAIL cache_fill_tb: time limit");
  end

endmodule
