// ----------------------------------------------------------------------------
// cache_tags_tb.sv  Unit testbench of the tag stage
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module cache_tags_tb;

  // --------------------------------------------------------------------------
  // Clock, reset and device under test
  // --------------------------------------------------------------------------

  reg          clk_core = 1'b0;
  reg          rst_core_n = 1'b0;

  always #455 clk_core = ~clk_core;

  reg          fp_valid = 1'b0;
  wire         fp_ready;
  reg          fp_building = 1'b0;
  wire         fp_occupied = fp_valid | fp_building;
  reg  [17:0]  fp_x0 = 18'd0;
  reg  [17:0]  fp_y0 = 18'd0;
  reg  [15:0]  fp_last_x = 16'd0;
  reg  [15:0]  fp_last_y = 16'd0;
  reg  [2:0]   fp_slot = 3'd0;
  reg  [1:0]   fp_plane = 2'd0;
  reg  [33:0]  fp_base = 34'd0;
  reg  [9:0]   fp_pitch = 10'd0;
  reg  [1:0]   fp_error = 2'd0;
  reg  [105:0] fp_header = 106'd0;
  wire         q_valid;
  reg          q_take = 1'b0;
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
  reg          rel_valid = 1'b0;
  wire         rel_ready;
  reg  [69:0]  rel_line = 70'd0;
  reg  [9:0]   rel_used = 10'd0;
  wire         fr_valid;
  reg          fr_ready = 1'b0;
  wire [6:0]   fr_line;
  wire [33:0]  fr_addr;
  wire [9:0]   fr_pitch;
  reg          fd_valid = 1'b0;
  reg  [6:0]   fd_line = 7'd0;
  reg          fd_error = 1'b0;
  reg          flush_req = 1'b0;
  wire         flush_busy;

  wrf_tags dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_en     (1'b0),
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

  // --------------------------------------------------------------------------
  // Reference: the lines of a block
  // --------------------------------------------------------------------------

  typedef struct {
    int           x0;
    int           y0;
    int           last_x;
    int           last_y;
    int           slot;
    int           plane;
    longint       base;
    int           pitch;
    bit           error;
    logic [105:0] header;
    int           gx_lo;
    int           gx_hi;
    int           ly_lo;
    bit [9:0]     used;
    longint       addr [10];
    int           set [10];
    longint       load_time;
  } block_t;

  integer      errors = 0;
  longint      cycle = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic int clip(input int value, input int last);
    if (value < 0) begin
      return 0;
    end
    if (value > last) begin
      return last;
    end
    return value;
  endfunction

  function automatic void expand(ref block_t b);
    int lx_lo;
    int lx_hi;
    int ly_hi;
    b.gx_lo = clip(b.x0, b.last_x) / 12;
    b.gx_hi = clip(b.x0 + 23, b.last_x) / 12;
    b.ly_lo = clip(b.y0, b.last_y) / 4;
    ly_hi = clip(b.y0 + 14, b.last_y) / 4;
    lx_lo = b.gx_lo / 4;
    lx_hi = b.gx_hi / 4;
    b.used = 10'd0;
    if (!b.error) begin
      for (int j = 0; j <= ly_hi - b.ly_lo; j++) begin
        for (int i = 0; i <= lx_hi - lx_lo; i++) begin
          int ly;
          int lx;
          ly = b.ly_lo + j;
          lx = lx_lo + i;
          b.used[2*j+i] = 1'b1;
          b.addr[2*j+i] = (b.base + longint'(ly) * 4 * longint'(b.pitch) + longint'(lx)) & 64'h3_ffff_ffff;
          b.set[2*j+i] = ((ly % 8) << 2) | (lx % 4);
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Footprint side
  // --------------------------------------------------------------------------

  block_t      accepted [$];
  int          accepted_count = 0;
  int          loaded_count = 0;
  int          world_columns = 8;
  int          world_rows = 16;
  int          offer_percent = 70;
  int          error_percent = 5;
  bit          offer_enable = 1'b1;
  int          offer_budget = 1000000;
  bit          fixed_block = 1'b0;
  int          fixed_x0 = 0;
  int          fixed_y0 = 0;
  longint      first_accept = 0;
  longint      last_accept = 0;
  bit          flush_requested = 1'b0;

  function automatic longint plane_base(input int slot, input int plane);
    return 64'h1000_0000 * longint'(slot + 1) + 64'h0100_0000 * longint'(plane) + 64'h40 * longint'(slot);
  endfunction

  function automatic int plane_pitch(input int slot, input int plane);
    return 20 + 7 * slot + 3 * plane;
  endfunction

  task automatic offer();
    int slot;
    int plane;
    int last_x;
    int last_y;
    int x0;
    int y0;
    slot = $urandom_range(0, 1);
    plane = $urandom_range(0, 2);
    last_x = 48 * world_columns - 1 - 5 * plane;
    last_y = 4 * world_rows - 1 - 3 * plane;
    if (fixed_block) begin
      slot = 0;
      plane = 0;
      x0 = fixed_x0;
      y0 = fixed_y0;
    end else begin
      x0 = $urandom_range(0, last_x + 25) - 24;
      y0 = $urandom_range(0, last_y + 16) - 15;
    end
    fp_x0 <= 18'(x0);
    fp_y0 <= 18'(y0);
    fp_last_x <= 16'(last_x);
    fp_last_y <= 16'(last_y);
    fp_slot <= 3'(slot);
    fp_plane <= 2'(plane);
    fp_base <= 34'(plane_base(slot, plane));
    fp_pitch <= 10'(plane_pitch(slot, plane));
    fp_error <= ($urandom_range(0, 99) < error_percent) ? 2'($urandom_range(1, 2)) : 2'd0;
    fp_header <= {10'($urandom), $urandom, $urandom, $urandom};
    fp_valid <= 1'b1;
  endtask

  always @(posedge clk_core) begin
    cycle = cycle + 1;
    if (!rst_core_n) begin
      fp_valid <= 1'b0;
    end else begin
      if (fp_valid && fp_ready) begin
        block_t b;
        b.x0 = 32'($signed(fp_x0));
        b.y0 = 32'($signed(fp_y0));
        b.last_x = 32'(fp_last_x);
        b.last_y = 32'(fp_last_y);
        b.slot = 32'(fp_slot);
        b.plane = 32'(fp_plane);
        b.base = 64'(fp_base);
        b.pitch = 32'(fp_pitch);
        b.error = fp_error != 2'd0;
        b.header = fp_header;
        expand(b);
        accepted.push_back(b);
        accepted_count = accepted_count + 1;
        if (accepted_count == 1) begin
          first_accept = cycle;
        end
        last_accept = cycle;
        fp_valid <= 1'b0;
      end
      if ((!fp_valid || fp_ready) && offer_enable && offer_budget > 0 && !flush_requested
          && $urandom_range(0, 99) < offer_percent) begin
        offer();
        offer_budget = offer_budget - 1;
      end
    end
  end

  // Lookup start of each block, for the error rule
  always @(posedge clk_core) begin
    if (rst_core_n && dut.job_load) begin
      if (loaded_count < accepted.size()) begin
        accepted[loaded_count].load_time = cycle;
      end
      loaded_count = loaded_count + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Fill unit: in-order completion, some with an error beat
  // --------------------------------------------------------------------------

  typedef struct {
    logic [6:0]  line;
    longint      addr;
    longint      due;
  } fill_t;

  fill_t       fills [$];
  longint      content [128];
  bit          pending [128];
  longint      pending_addr [128];
  longint      failed_at [128];
  int          fill_error_percent = 5;
  int          fr_ready_percent = 70;
  int          fill_count = 0;
  int          fill_errors = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      fills.delete();
      for (int l = 0; l < 128; l++) begin
        pending[l] = 1'b0;
      end
      fd_valid <= 1'b0;
      fr_ready <= 1'b0;
    end else begin
      if (fr_valid && fr_ready) begin
        fill_t f;
        if (pending[fr_line]) begin
          fail($sformatf("fill requested for line %0d while it is pending", fr_line));
        end
        if (line_ready[fr_line] || line_error[fr_line]) begin
          fail($sformatf("fill request for line %0d that is not pending", fr_line));
        end
        for (int l = 0; l < 128; l++) begin
          if (l != fr_line && ((line_ready[l] && content[l] == fr_addr) || (pending[l] && pending_addr[l] == fr_addr))) begin
            fail($sformatf("address %h fetched into line %0d while line %0d holds it", fr_addr, fr_line, l));
          end
        end
        f.line = fr_line;
        f.addr = fr_addr;
        f.due = cycle + $urandom_range(2, 40);
        fills.push_back(f);
        pending[fr_line] = 1'b1;
        pending_addr[fr_line] = fr_addr;
        fill_count = fill_count + 1;
      end
      fr_ready <= $urandom_range(0, 99) < fr_ready_percent;
      fd_valid <= 1'b0;
      if (fills.size() != 0 && fills[0].due <= cycle && $urandom_range(0, 99) < 60) begin
        fill_t f;
        bit    bad;
        f = fills.pop_front();
        bad = $urandom_range(0, 99) < fill_error_percent;
        if (line_ready[f.line] || line_error[f.line]) begin
          fail($sformatf("completion for line %0d that is not pending", f.line));
        end
        fd_valid <= 1'b1;
        fd_line <= f.line;
        fd_error <= bad;
        pending[f.line] = 1'b0;
        if (bad) begin
          content[f.line] = -1;
          failed_at[f.line] = cycle;
          fill_errors = fill_errors + 1;
        end else begin
          content[f.line] = f.addr;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Gather: takes a block when its lines are filled, releases it later
  // --------------------------------------------------------------------------

  typedef struct {
    block_t      block;
    logic [69:0] line;
    logic [9:0]  used;
    bit          flagged;
    longint      due;
  } held_t;

  held_t       held [$];
  int          taken_count = 0;
  int          flagged_count = 0;
  int          take_percent = 70;
  int          hold_min = 1;
  int          hold_max = 20;
  int          held_limit = 2;

  function automatic bit head_filled();
    for (int e = 0; e < 10; e++) begin
      if (q_line_used[e] && !line_ready[q_line[7*e +: 7]] && !line_error[q_line[7*e +: 7]]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The lines of a block must still hold its data, or still be failed
  task automatic check_lines(input held_t h, input string when);
    for (int e = 0; e < 10; e++) begin
      if (h.used[e]) begin
        logic [6:0] l;
        l = h.line[7*e +: 7];
        if (l[6:2] != h.block.set[e]) begin
          fail($sformatf("%s: entry %0d in set %0d, expected %0d", when, e, l[6:2], h.block.set[e]));
        end
        if (line_ready[l]) begin
          if (content[l] != h.block.addr[e]) begin
            fail($sformatf("%s: line %0d holds %h, expected %h", when, l, content[l], h.block.addr[e]));
          end
        end else if (line_error[l]) begin
          if (!h.flagged) begin
            fail($sformatf("%s: line %0d failed after the block was taken", when, l));
          end
          if (h.block.load_time > failed_at[l]) begin
            fail($sformatf("%s: line %0d failed before the block was looked up", when, l));
          end
        end else begin
          fail($sformatf("%s: line %0d neither filled nor failed", when, l));
        end
      end
    end
  endtask

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      held.delete();
      accepted.delete();
      loaded_count = 0;
      q_take <= 1'b0;
      rel_valid <= 1'b0;
    end else begin
      // take
      if (q_take && q_valid) begin
        held_t h;
        if (accepted.size() == 0) begin
          fail("block taken that was never accepted");
        end else begin
          h.block = accepted.pop_front();
          loaded_count = loaded_count - 1;
          h.line = q_line;
          h.used = q_line_used;
          h.flagged = 1'b0;
          if (q_x0 != 18'(h.block.x0) || q_y0 != 18'(h.block.y0) || q_last_x != 16'(h.block.last_x)
              || q_last_y != 16'(h.block.last_y) || q_header != h.block.header || q_error != h.block.error) begin
            fail("queued block fields differ from the block record");
          end
          if (!q_error && (q_gx_lo != 13'(h.block.gx_lo) || q_gx_hi != 13'(h.block.gx_hi)
              || q_ly_lo != 14'(h.block.ly_lo))) begin
            fail($sformatf("segment or line range %0d..%0d, %0d differs, expected %0d..%0d, %0d",
                           q_gx_lo, q_gx_hi, q_ly_lo, h.block.gx_lo, h.block.gx_hi, h.block.ly_lo));
          end
          if (q_line_used != h.block.used) begin
            fail($sformatf("line map %b, expected %b", q_line_used, h.block.used));
          end
          for (int e = 0; e < 10; e++) begin
            if (q_line_used[e] && line_error[q_line[7*e +: 7]]) begin
              h.flagged = 1'b1;
            end
          end
          check_lines(h, "take");
          flagged_count = flagged_count + (h.flagged ? 1 : 0);
          h.due = cycle + $urandom_range(hold_min, hold_max);
          if (!q_error) begin
            held.push_back(h);
            if (held.size() > 7) begin
              fail("gather holds more than seven blocks");
            end
          end
          taken_count = taken_count + 1;
        end
      end
      q_take <= q_valid && head_filled() && held.size() + (q_take ? 1 : 0) < held_limit
                && $urandom_range(0, 99) < take_percent;
      if (q_take && q_valid) begin
        q_take <= 1'b0;
      end

      // release
      if (rel_valid && rel_ready) begin
        rel_valid <= 1'b0;
      end
      if ((!rel_valid || rel_ready) && held.size() != 0 && held[0].due <= cycle) begin
        held_t h;
        h = held.pop_front();
        check_lines(h, "release");
        rel_valid <= 1'b1;
        rel_line <= h.line;
        rel_used <= h.used;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Collisions worth counting
  // --------------------------------------------------------------------------

  int          same_line_updates = 0;
  int          lookup_waits = 0;
  int          most_references = 0;

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      if (dut.commit_valid && dut.drop_valid && dut.commit_line == dut.drop_line) begin
        same_line_updates = same_line_updates + 1;
      end
      if (dut.stage2_valid && !dut.resolve) begin
        lookup_waits = lookup_waits + 1;
      end
      for (int l = 0; l < 128; l++) begin
        if (int'(dut.line_refs[4*l +: 4]) > most_references) begin
          most_references = int'(dut.line_refs[4*l +: 4]);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence tasks
  // --------------------------------------------------------------------------

  task automatic drain(input int limit);
    int waited;
    offer_enable = 1'b0;
    waited = 0;
    while ((fp_valid || accepted.size() != 0 || held.size() != 0 || rel_valid || fills.size() != 0)
           && waited < limit) begin
      @(posedge clk_core);
      waited = waited + 1;
    end
    repeat (20) @(posedge clk_core);
    if (waited >= limit) begin
      fail($sformatf("blocks left after %0d cycles: %0d accepted, %0d held", limit, accepted.size(), held.size()));
    end
    for (int l = 0; l < 128; l++) begin
      if (dut.line_refs[4*l +: 4] != 4'd0) begin
        fail($sformatf("line %0d keeps %0d references when idle", l, dut.line_refs[4*l +: 4]));
      end
    end
    if (line_error != 128'd0) begin
      fail("failed line still flagged with no block referring to it");
    end
  endtask

  task automatic offer_blocks(input int count);
    offer_budget = count;
    offer_enable = 1'b1;
    while (offer_budget != 0 || fp_valid) begin
      @(posedge clk_core);
    end
    drain(4000);
  endtask

  // No record is offered from the request on. A record on offer or being
  // built before it is taken during the flush, which waits for its lines.
  task automatic request_flush();
    @(negedge clk_core);
    flush_requested = 1'b1;
    @(posedge clk_core);
    flush_req <= 1'b1;
    @(posedge clk_core);
    flush_req <= 1'b0;
    #1;
  endtask

  task automatic finish_flush();
    int waited;
    waited = 0;
    @(posedge clk_core);
    while (flush_busy && waited < 5000) begin
      @(posedge clk_core);
      waited = waited + 1;
    end
    if (flush_busy) begin
      fail("flush not done after 5000 cycles");
      return;
    end
    if (fp_occupied) begin
      fail("flush done with a record on offer or being built");
    end
    if (held.size() != 0 || accepted.size() != 0) begin
      fail("flush done while blocks hold lines");
    end
    if (line_ready != 128'd0 || line_error != 128'd0) begin
      fail("line left valid by a flush");
    end
    flush_requested = 1'b0;
  endtask

  task automatic flush();
    request_flush();
    finish_flush();
  endtask

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------

  int          fills_before;
  longint      pending_since;

  initial begin
    for (int l = 0; l < 128; l++) begin
      content[l] = -1;
      failed_at[l] = 0;
    end
    repeat (3) @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;

    // Random traffic in a small frame, so that sets overflow
    repeat (20000) @(posedge clk_core);
    drain(5000);
    $display("traffic: %0d blocks taken, %0d flagged, %0d fills, %0d failed, %0d same-line updates, %0d lookup waits",
             taken_count, flagged_count, fill_count, fill_errors, same_line_updates, lookup_waits);
    if (lookup_waits == 0 || flagged_count == 0) begin
      fail("traffic did not reach the collisions it is meant to reach");
    end

    // Flush with blocks in flight
    offer_budget = 1000000;
    offer_enable = 1'b1;
    repeat (200) @(posedge clk_core);
    flush();
    repeat (300) @(posedge clk_core);
    drain(5000);
    flush();
    $display("flush: %0d blocks taken", taken_count);

    // A record on offer while eight blocks wait for the gather, then one
    // still being built, when the flush is requested
    error_percent = 0;
    offer_percent = 100;
    take_percent = 0;
    accepted_count = 0;
    offer_budget = 9;
    offer_enable = 1'b1;
    while (accepted_count < 8 || !fp_valid) begin
      @(posedge clk_core);
    end
    repeat (20) @(posedge clk_core);
    if (fp_ready || accepted_count != 8) begin
      fail("record not held by a full queue");
    end
    request_flush();
    take_percent = 70;
    repeat (2000) begin
      if (accepted_count == 9 || !flush_busy) begin
        break;
      end
      @(posedge clk_core);
    end
    if (accepted_count != 9) begin
      fail("record on offer not taken during the flush");
    end
    finish_flush();
    offer_enable = 1'b0;
    #1;
    fp_building = 1'b1;
    request_flush();
    repeat (6) @(posedge clk_core);
    if (!flush_busy) begin
      fail("flush done while a record was being built");
    end
    #1;
    fp_building = 1'b0;
    offer();
    finish_flush();
    if (accepted_count != 10) begin
      fail($sformatf("%0d records taken around the two flushes, expected 10", accepted_count));
    end
    $display("flush with a record on offer and one being built: %0d blocks taken", taken_count);
    error_percent = 5;
    offer_percent = 70;

    // Two blocks on the same ten lines, back to back: one fetch a line
    fixed_block = 1'b1;
    fixed_x0 = 40;
    fixed_y0 = 3;
    error_percent = 0;
    fill_error_percent = 0;
    offer_percent = 100;
    fills_before = fill_count;
    offer_blocks(2);
    if (fill_count - fills_before != 10) begin
      fail($sformatf("two blocks on the same ten lines made %0d fetches", fill_count - fills_before));
    end

    // A failed fetch: the blocks that waited are flagged, the next refetches
    flush();
    fill_error_percent = 100;
    fills_before = fill_count;
    flagged_count = 0;
    offer_blocks(1);
    fill_error_percent = 0;
    offer_blocks(1);
    if (fill_count - fills_before != 20 || flagged_count != 1) begin
      fail($sformatf("failed fetch: %0d fetches and %0d flagged blocks, expected 20 and 1",
                     fill_count - fills_before, flagged_count));
    end

    // Throughput on hits: ten lines a block, the gather taking at once
    take_percent = 100;
    hold_min = 12;
    hold_max = 12;
    held_limit = 4;
    accepted_count = 0;
    offer_blocks(64);
    $display("throughput: %0d blocks in %0d cycles", accepted_count, last_accept - first_accept);
    if ((last_accept - first_accept) > 16 * (accepted_count - 1)) begin
      fail("tag stage slower than one block in 16 cycles on hits");
    end

    // Blocks on the same lines released at varied times, so that references
    // are taken and returned on one line in one cycle
    hold_min = 1;
    hold_max = 24;
    offer_blocks(100);
    $display("same lines: %0d same-line updates", same_line_updates);

    // The gather holding blocks long: fifteen references to each line
    hold_min = 300;
    hold_max = 300;
    held_limit = 12;
    offer_blocks(40);
    $display("long hold: %0d blocks taken, at most %0d references to a line", taken_count, most_references);
    if (most_references != 15) begin
      fail("reference counts did not reach fifteen");
    end

    // Full-size frame, for the range and address arithmetic
    fixed_block = 1'b0;
    world_columns = 1365;
    world_rows = 16383;
    hold_min = 1;
    hold_max = 20;
    held_limit = 2;
    offer_blocks(300);
    world_columns = 8;
    world_rows = 16;
    $display("full frame: %0d blocks taken", taken_count);

    // Core reset in mid-traffic, then a descriptor in the first cycle
    fixed_block = 1'b0;
    error_percent = 5;
    fill_error_percent = 5;
    offer_percent = 70;
    offer_budget = 1000000;
    take_percent = 70;
    hold_min = 1;
    hold_max = 20;
    held_limit = 2;
    offer_enable = 1'b1;
    repeat (500) @(posedge clk_core);
    #1;
    rst_core_n = 1'b0;
    repeat (2) @(posedge clk_core);
    #1;
    if (q_valid || fr_valid || line_ready != 128'd0 || line_error != 128'd0 || fp_ready || rel_ready) begin
      fail("outputs not cleared by the core reset");
    end
    rst_core_n = 1'b1;
    for (int l = 0; l < 128; l++) begin
      content[l] = -1;
    end
    @(posedge clk_core);
    #1;
    if (!fp_ready) begin
      fail("descriptor not accepted in the first cycle after the core reset");
    end
    repeat (2000) @(posedge clk_core);
    drain(5000);
    $display("core reset: %0d blocks taken", taken_count);

    $display("%0d same-line updates in all", same_line_updates);
    if (same_line_updates == 0) begin
      fail("no reference taken and returned on one line in one cycle");
    end

    if (errors == 0) begin
      $display("PASS cache_tags_tb: %0d blocks, %0d fills", accepted_count, fill_count);
      $finish;
    end else begin
      $fatal(1, "FAIL cache_tags_tb: %0d errors", errors);
    end
  end

  initial begin
    #200000000;
    $fatal(1, "FAIL cache_tags_tb: time limit");
  end

endmodule
