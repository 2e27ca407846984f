// ----------------------------------------------------------------------------
// wrf_tags.v  Tile cache tags, lookup and block queue
// ----------------------------------------------------------------------------

module wrf_tags (
  input  wire         clk_core,
  input  wire         rst_core_n,

  input  wire         fp_valid,
  output wire         fp_ready,
  input  wire [17:0]  fp_x0,
  input  wire [17:0]  fp_y0,
  input  wire [15:0]  fp_last_x,
  input  wire [15:0]  fp_last_y,
  input  wire [2:0]   fp_slot,
  input  wire [1:0]   fp_plane,
  input  wire [33:0]  fp_base,
  input  wire [9:0]   fp_pitch,
  input  wire [1:0]   fp_error,
  input  wire [105:0] fp_header,

  output wire         q_valid,
  input  wire         q_take,
  output wire [17:0]  q_x0,
  output wire [17:0]  q_y0,
  output wire [15:0]  q_last_x,
  output wire [15:0]  q_last_y,
  output wire [12:0]  q_gx_lo,
  output wire [12:0]  q_gx_hi,
  output wire [13:0]  q_ly_lo,
  output wire [105:0] q_header,
  output wire         q_error,
  output wire [69:0]  q_line,
  output wire [9:0]   q_line_used,

  output wire [127:0] line_ready,
  output wire [127:0] line_error,

  input  wire         rel_valid,
  output wire         rel_ready,
  input  wire [69:0]  rel_line,
  input  wire [9:0]   rel_used,

  output reg          fr_valid,
  input  wire         fr_ready,
  output reg  [6:0]   fr_line,
  output reg  [33:0]  fr_addr,
  output reg  [9:0]   fr_pitch,

  input  wire         fd_valid,
  input  wire [6:0]   fd_line,
  input  wire         fd_error,

  input  wire         flush_req,
  output wire         flush_busy
);

  localparam QUEUE_BLOCKS = 4'd8;
  localparam HELD_LIMIT   = 3'd7;

  // --------------------------------------------------------------------------
  // Block counters
  // --------------------------------------------------------------------------

  // credits counts blocks accepted and not yet taken, which bounds the queue.
  // held counts blocks with lines taken and not yet released. Together they
  // keep every reference count at or below 15.
  reg  [3:0]   credits;
  reg  [2:0]   held;
  reg          flush_pending;
  wire         accept;
  wire         take;
  wire         take_counts;
  wire         release_done;
  wire         prep_busy;
  wire         flush_do;

  // --------------------------------------------------------------------------
  // Block queue
  // --------------------------------------------------------------------------

  // A slot is reserved when the block is accepted, and the lookup results
  // are added when its last line is committed.
  reg  [17:0]  queue_x0      [0:7];
  reg  [17:0]  queue_y0      [0:7];
  reg  [15:0]  queue_last_x  [0:7];
  reg  [15:0]  queue_last_y  [0:7];
  reg  [105:0] queue_header  [0:7];
  reg          queue_error   [0:7];
  reg  [12:0]  queue_gx_lo   [0:7];
  reg  [12:0]  queue_gx_hi   [0:7];
  reg  [13:0]  queue_ly_lo   [0:7];
  reg  [69:0]  queue_line    [0:7];
  reg  [9:0]   queue_used    [0:7];
  reg  [3:0]   reserve_ptr;
  reg  [3:0]   commit_ptr;
  reg  [3:0]   read_ptr;
  wire         push;
  wire [69:0]  push_line;
  wire [9:0]   push_used;
  wire         head_present;

  assign head_present = commit_ptr != read_ptr;
  assign q_valid = head_present & (q_error | (held != HELD_LIMIT));
  assign take = q_valid & q_take;
  assign take_counts = take & ~q_error;

  assign q_x0 = queue_x0[read_ptr[2:0]];
  assign q_y0 = queue_y0[read_ptr[2:0]];
  assign q_last_x = queue_last_x[read_ptr[2:0]];
  assign q_last_y = queue_last_y[read_ptr[2:0]];
  assign q_header = queue_header[read_ptr[2:0]];
  assign q_error = queue_error[read_ptr[2:0]];
  assign q_gx_lo = queue_gx_lo[read_ptr[2:0]];
  assign q_gx_hi = queue_gx_hi[read_ptr[2:0]];
  assign q_ly_lo = queue_ly_lo[read_ptr[2:0]];
  assign q_line = queue_line[read_ptr[2:0]];
  assign q_line_used = queue_used[read_ptr[2:0]];

  assign fp_ready = rst_core_n & ~prep_busy & (credits != QUEUE_BLOCKS) & ~flush_pending;
  assign accept = fp_valid & fp_ready;

  always @(posedge clk_core) begin
    if (accept) begin
      queue_x0[reserve_ptr[2:0]] <= fp_x0;
      queue_y0[reserve_ptr[2:0]] <= fp_y0;
      queue_last_x[reserve_ptr[2:0]] <= fp_last_x;
      queue_last_y[reserve_ptr[2:0]] <= fp_last_y;
      queue_header[reserve_ptr[2:0]] <= fp_header;
      queue_error[reserve_ptr[2:0]] <= |fp_error;
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      reserve_ptr <= 4'd0;
      commit_ptr <= 4'd0;
      read_ptr <= 4'd0;
    end else begin
      if (accept) begin
        reserve_ptr <= reserve_ptr + 1'b1;
      end
      if (push) begin
        commit_ptr <= commit_ptr + 1'b1;
      end
      if (take) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      credits <= 4'd0;
      held <= 3'd0;
    end else begin
      credits <= credits + {3'd0, accept} - {3'd0, take};
      held <= held + {2'd0, take_counts} - {2'd0, release_done};
    end
  end

  // --------------------------------------------------------------------------
  // Preparation: footprint bounds, segment and line ranges, row address
  // --------------------------------------------------------------------------

  reg          prep1_valid;
  reg          prep2_valid;
  reg          prep3_valid;
  reg          prep4_valid;
  reg          prep5_valid;
  reg  [17:0]  block_x0;
  reg  [17:0]  block_y0;
  reg  [15:0]  block_last_x;
  reg  [15:0]  block_last_y;
  reg  [2:0]   block_slot;
  reg  [1:0]   block_plane;
  reg  [33:0]  block_base;
  reg  [9:0]   block_pitch;
  reg          block_error;
  reg  [17:0]  x_end;
  reg  [17:0]  y_end;
  reg  [13:0]  quad_x_lo;
  reg  [13:0]  quad_x_hi;
  reg  [13:0]  quad_y_lo;
  /* verilator lint_off UNUSEDSIGNAL */
  reg  [13:0]  quad_y_hi;
  /* verilator lint_on UNUSEDSIGNAL */
  reg  [20:0]  third_lo_low;
  reg  [20:0]  third_lo_high;
  reg  [20:0]  third_hi_low;
  reg  [20:0]  third_hi_high;
  reg  [18:0]  row_low;
  reg  [18:0]  row_high;
  reg  [13:0]  span_ly_lo;
  reg  [12:0]  span_gx_lo;
  reg  [12:0]  span_gx_hi;
  reg  [23:0]  span_row_offset;
  reg  [2:0]   span_rows;
  wire         job_load;
  reg          job_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [28:0]  third_lo_sum;
  wire [28:0]  third_hi_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign prep_busy = prep1_valid | prep2_valid | prep3_valid | prep4_valid | prep5_valid;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      prep1_valid <= 1'b0;
      prep2_valid <= 1'b0;
      prep3_valid <= 1'b0;
      prep4_valid <= 1'b0;
      prep5_valid <= 1'b0;
    end else begin
      prep1_valid <= accept;
      prep2_valid <= prep1_valid;
      prep3_valid <= prep2_valid;
      prep4_valid <= prep3_valid;
      prep5_valid <= prep4_valid | (prep5_valid & ~job_load);
    end
  end

  always @(posedge clk_core) begin
    if (accept) begin
      block_x0 <= fp_x0;
      block_y0 <= fp_y0;
      block_last_x <= fp_last_x;
      block_last_y <= fp_last_y;
      block_slot <= fp_slot;
      block_plane <= fp_plane;
      block_base <= fp_base;
      block_pitch <= fp_pitch;
      block_error <= |fp_error;
    end
  end

  // Stage 1: last column and row of the footprint
  always @(posedge clk_core) begin
    x_end <= block_x0 + 18'd23;
    y_end <= block_y0 + 18'd14;
  end

  // Stage 2: clip to the plane, keep column / 4 and row / 4
  always @(posedge clk_core) begin
    quad_x_lo <= clip(block_x0, block_last_x);
    quad_x_hi <= clip(x_end, block_last_x);
    quad_y_lo <= clip(block_y0, block_last_y);
    quad_y_hi <= clip(y_end, block_last_y);
  end

  // Stage 3: a column over 12 is (column >> 2) * 21846 >> 16, exact below
  // 2^16, split as * 86 plus (* 85) << 8. The row offset is split the same
  // way over the two halves of the pitch.
  always @(posedge clk_core) begin
    third_lo_low <= {7'd0, quad_x_lo} * 21'd86;
    third_lo_high <= {7'd0, quad_x_lo} * 21'd85;
    third_hi_low <= {7'd0, quad_x_hi} * 21'd86;
    third_hi_high <= {7'd0, quad_x_hi} * 21'd85;
    row_low <= {5'd0, quad_y_lo} * {14'd0, block_pitch[4:0]};
    row_high <= {5'd0, quad_y_lo} * {14'd0, block_pitch[9:5]};
    span_ly_lo <= quad_y_lo;
    span_rows <= quad_y_hi[2:0] - quad_y_lo[2:0];
  end

  // Stage 4: segment range, line rows and row offset
  assign third_lo_sum = {8'd0, third_lo_low} + {third_lo_high, 8'd0};
  assign third_hi_sum = {8'd0, third_hi_low} + {third_hi_high, 8'd0};

  always @(posedge clk_core) begin
    if (prep4_valid) begin
      span_gx_lo <= third_lo_sum[28:16];
      span_gx_hi <= third_hi_sum[28:16];
      span_row_offset <= {5'd0, row_low} + {row_high, 5'd0};
    end
  end

  function [13:0] clip;
    input [17:0] value;
    input [15:0] last;
    begin
      if (value[17]) begin
        clip = 14'd0;
      end else if (value[16:0] > {1'b0, last}) begin
        clip = last[15:2];
      end else begin
        clip = value[15:2];
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Lookup job: walks the line map, one line a cycle
  // --------------------------------------------------------------------------

  // The next block is loaded only after this one is queued, so two lookups
  // in the pipeline never share a set and no bypass is needed between them.
  reg          job_error;
  reg  [2:0]   job_slot;
  reg  [1:0]   job_plane;
  reg  [9:0]   job_pitch;
  reg  [12:0]  job_gx_lo;
  reg  [12:0]  job_gx_hi;
  reg  [13:0]  job_ly_lo;
  reg  [10:0]  job_lx_lo;
  reg  [10:0]  job_lx_hi;
  reg          job_two_columns;
  reg  [2:0]   job_rows;
  reg  [69:0]  job_line;
  reg  [9:0]   job_used;
  reg          walk_done;
  reg  [2:0]   walk_row;
  reg          walk_column;
  reg  [13:0]  walk_ly;
  reg  [33:0]  walk_addr;
  wire         walk_last;
  wire         walk_step;
  wire [10:0]  walk_lx;
  wire         error_push;
  wire         commit;
  wire         stage1_move;
  reg          stage1_valid;

  assign job_load = prep5_valid & ~job_valid;
  assign walk_step = job_valid & ~job_error & ~walk_done & (~stage1_valid | stage1_move);
  assign walk_last = (walk_row == job_rows) & (walk_column == job_two_columns);
  assign walk_lx = walk_column ? job_lx_hi : job_lx_lo;
  assign error_push = job_valid & job_error;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      job_valid <= 1'b0;
    end else if (job_load) begin
      job_valid <= 1'b1;
    end else if (push) begin
      job_valid <= 1'b0;
    end
  end

  always @(posedge clk_core) begin
    if (job_load) begin
      job_error <= block_error;
      job_slot <= block_slot;
      job_plane <= block_plane;
      job_pitch <= block_pitch;
      job_gx_lo <= span_gx_lo;
      job_gx_hi <= span_gx_hi;
      job_ly_lo <= span_ly_lo;
      job_lx_lo <= span_gx_lo[12:2];
      job_lx_hi <= span_gx_hi[12:2];
      job_two_columns <= span_gx_lo[12:2] != span_gx_hi[12:2];
      job_rows <= span_rows;
    end
  end

  always @(posedge clk_core) begin
    if (job_load) begin
      walk_done <= 1'b0;
      walk_row <= 3'd0;
      walk_column <= 1'b0;
      walk_ly <= span_ly_lo;
      walk_addr <= block_base + {8'd0, span_row_offset, 2'd0} + {23'd0, span_gx_lo[12:2]};
    end else if (walk_step) begin
      walk_done <= walk_last;
      if (walk_column != job_two_columns) begin
        walk_column <= 1'b1;
      end else begin
        walk_column <= 1'b0;
        walk_row <= walk_row + 1'b1;
        walk_ly <= walk_ly + 1'b1;
        walk_addr <= walk_addr + {22'd0, job_pitch, 2'd0};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Line tables
  // --------------------------------------------------------------------------

  // A line is invalid (done 0, aux 0), pending (0, 1), ready (1, 0) or
  // failed (1, 1). Its tag holds slot, plane, lx[10:2] and ly[13:3].
  reg  [24:0]  tag [0:127];
  reg  [127:0] line_done;
  reg  [127:0] line_aux;
  reg  [511:0] line_refs;

  assign line_ready = line_done & ~line_aux;
  assign line_error = line_done & line_aux;

  // --------------------------------------------------------------------------
  // Lookup stage 1: tag read
  // --------------------------------------------------------------------------

  reg  [24:0]  stage1_key;
  reg  [4:0]   stage1_set;
  reg  [3:0]   stage1_entry;
  reg  [33:0]  stage1_addr;
  reg          stage1_column;
  reg          stage1_last;
  reg          stage2_valid;

  assign stage1_move = stage1_valid & (~stage2_valid | commit);

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      stage1_valid <= 1'b0;
    end else if (walk_step) begin
      stage1_valid <= 1'b1;
    end else if (stage1_move) begin
      stage1_valid <= 1'b0;
    end
  end

  always @(posedge clk_core) begin
    if (walk_step) begin
      stage1_key <= {job_slot, job_plane, walk_lx[10:2], walk_ly[13:3]};
      stage1_set <= {walk_ly[2:0], walk_lx[1:0]};
      stage1_entry <= {walk_row, walk_column};
      stage1_addr <= walk_addr;
      stage1_column <= walk_column;
      stage1_last <= walk_last;
    end
  end

  // --------------------------------------------------------------------------
  // Lookup stage 2: compare, victim, commit
  // --------------------------------------------------------------------------

  reg  [24:0]  stage2_key;
  reg  [4:0]   stage2_set;
  reg  [3:0]   stage2_entry;
  reg  [33:0]  stage2_addr;
  reg          stage2_last;
  reg  [24:0]  stage2_tag [0:3];
  reg  [1:0]   rotate;
  reg  [3:0]   way_hit;
  reg  [3:0]   way_free;
  reg  [3:0]   way_unused;
  reg  [3:0]   way_stale;
  reg  [3:0]   way_pick;
  reg  [1:0]   hit_way;
  reg  [1:0]   victim_way;
  wire         any_hit;
  wire         any_free;
  wire         allocate;
  wire [1:0]   commit_way;
  wire [6:0]   commit_line;
  integer      way;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      stage2_valid <= 1'b0;
    end else if (stage1_move) begin
      stage2_valid <= 1'b1;
    end else if (commit) begin
      stage2_valid <= 1'b0;
    end
  end

  always @(posedge clk_core) begin
    if (stage1_move) begin
      stage2_key <= stage1_key;
      stage2_set <= stage1_set;
      stage2_entry <= stage1_entry;
      stage2_addr <= stage1_addr + {33'd0, stage1_column};
      stage2_last <= stage1_last;
      stage2_tag[0] <= tag[{stage1_set, 2'd0}];
      stage2_tag[1] <= tag[{stage1_set, 2'd1}];
      stage2_tag[2] <= tag[{stage1_set, 2'd2}];
      stage2_tag[3] <= tag[{stage1_set, 2'd3}];
    end
  end

  // Line state and reference counts are read live, because fills complete
  // and blocks are released while the lookup waits in this stage.
  always @(*) begin
    for (way = 0; way < 4; way = way + 1) begin
      way_hit[way] = (line_done[{stage2_set, way[1:0]}] ^ line_aux[{stage2_set, way[1:0]}])
                     & (stage2_tag[way] == stage2_key);
      way_unused[way] = line_refs[{stage2_set, way[1:0], 2'd0} +: 4] == 4'd0;
      way_free[way] = way_unused[way] & (line_done[{stage2_set, way[1:0]}] | ~line_aux[{stage2_set, way[1:0]}]);
      way_stale[way] = way_free[way] & (line_done[{stage2_set, way[1:0]}] == line_aux[{stage2_set, way[1:0]}]);
    end
  end

  // Victim: an invalid or failed way first, else the next unreferenced
  // ready way after the last one chosen
  always @(*) begin
    hit_way = 2'd0;
    for (way = 3; way >= 0; way = way - 1) begin
      if (way_hit[way]) begin
        hit_way = way[1:0];
      end
    end
    way_pick = way_stale;
    if (way_stale == 4'd0) begin
      way_pick = rotate_right(way_free, rotate);
    end
    victim_way = 2'd0;
    for (way = 3; way >= 0; way = way - 1) begin
      if (way_pick[way]) begin
        victim_way = way[1:0];
      end
    end
    if (way_stale == 4'd0) begin
      victim_way = victim_way + rotate;
    end
  end

  function [3:0] rotate_right;
    input [3:0] value;
    input [1:0] amount;
    begin
      rotate_right = (value >> amount) | (value << (3'd4 - {1'b0, amount}));
    end
  endfunction

  assign any_hit = |way_hit;
  assign any_free = |way_free;
  assign allocate = stage2_valid & ~any_hit & any_free & (~fr_valid | fr_ready);
  assign commit = stage2_valid & (any_hit | allocate);
  assign commit_way = any_hit ? hit_way : victim_way;
  assign commit_line = {stage2_set, commit_way};

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      rotate <= 2'd0;
    end else if (allocate && way_stale == 4'd0) begin
      rotate <= victim_way + 1'b1;
    end
  end

  always @(posedge clk_core) begin
    if (allocate) begin
      tag[commit_line] <= stage2_key;
    end
  end

  // Fill request register
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      fr_valid <= 1'b0;
    end else if (allocate) begin
      fr_valid <= 1'b1;
    end else if (fr_ready) begin
      fr_valid <= 1'b0;
    end
  end

  always @(posedge clk_core) begin
    if (allocate) begin
      fr_line <= commit_line;
      fr_addr <= stage2_addr;
      fr_pitch <= job_pitch;
    end
  end

  // --------------------------------------------------------------------------
  // Line map and queue push
  // --------------------------------------------------------------------------

  reg  [69:0]  map_line;
  reg  [9:0]   map_used;
  integer      entry;

  always @(*) begin
    map_line = job_line;
    map_used = job_used;
    for (entry = 0; entry < 10; entry = entry + 1) begin
      if (commit && stage2_entry == entry[3:0]) begin
        map_line[7*entry +: 7] = commit_line;
        map_used[entry] = 1'b1;
      end
    end
  end

  always @(posedge clk_core) begin
    if (job_load) begin
      job_line <= 70'd0;
      job_used <= 10'd0;
    end else if (commit) begin
      job_line <= map_line;
      job_used <= map_used;
    end
  end

  assign push = error_push | (commit & stage2_last);
  assign push_line = error_push ? 70'd0 : map_line;
  assign push_used = error_push ? 10'd0 : map_used;

  always @(posedge clk_core) begin
    if (push) begin
      queue_gx_lo[commit_ptr[2:0]] <= job_gx_lo;
      queue_gx_hi[commit_ptr[2:0]] <= job_gx_hi;
      queue_ly_lo[commit_ptr[2:0]] <= job_ly_lo;
      queue_line[commit_ptr[2:0]] <= push_line;
      queue_used[commit_ptr[2:0]] <= push_used;
    end
  end

  // --------------------------------------------------------------------------
  // Release: one line a cycle, then the reference count update
  // --------------------------------------------------------------------------

  reg          release_busy;
  reg  [69:0]  release_map;
  reg  [9:0]   release_left;
  reg          drop_valid;
  reg          drop_last;
  reg  [6:0]   drop_line;
  wire [9:0]   release_pick;
  reg  [6:0]   release_next;
  wire         release_accept;

  assign rel_ready = rst_core_n & ~release_busy;
  assign release_accept = rel_valid & rel_ready;
  assign release_pick = release_left & (~release_left + 10'd1);
  assign release_done = drop_valid & drop_last;

  always @(*) begin
    release_next = 7'd0;
    for (entry = 0; entry < 10; entry = entry + 1) begin
      if (release_pick[entry]) begin
        release_next = release_map[7*entry +: 7];
      end
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      release_busy <= 1'b0;
      release_left <= 10'd0;
      drop_valid <= 1'b0;
      drop_last <= 1'b0;
    end else begin
      if (release_accept) begin
        release_busy <= |rel_used;
        release_left <= rel_used;
      end else if (release_busy) begin
        release_busy <= release_left != release_pick;
        release_left <= release_left & ~release_pick;
      end
      drop_valid <= release_busy;
      drop_last <= release_busy & (release_left == release_pick);
    end
  end

  always @(posedge clk_core) begin
    if (release_accept) begin
      release_map <= rel_line;
    end
    if (release_busy) begin
      drop_line <= release_next;
    end
  end

  // --------------------------------------------------------------------------
  // Flush
  // --------------------------------------------------------------------------

  // Every pending line is referenced, so no fill is outstanding once no
  // block holds a reference.
  assign flush_do = flush_pending & (credits == 4'd0) & (held == 3'd0) & ~release_busy & ~drop_valid;
  assign flush_busy = flush_pending;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      flush_pending <= 1'b0;
    end else if (flush_do) begin
      flush_pending <= 1'b0;
    end else if (flush_req) begin
      flush_pending <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Line state and reference counts
  // --------------------------------------------------------------------------

  genvar line;

  generate
    for (line = 0; line < 128; line = line + 1) begin : g_line
      wire       up;
      wire       down;
      wire       filled;
      wire [3:0] count;
      wire       unused;

      assign up = commit & (commit_line == line);
      assign down = drop_valid & (drop_line == line);
      assign filled = fd_valid & (fd_line == line);
      assign count = line_refs[4*line +: 4];
      assign unused = count == 4'd0;

      always @(posedge clk_core) begin
        if (!rst_core_n) begin
          line_refs[4*line +: 4] <= 4'd0;
        end else if (up && !down) begin
          line_refs[4*line +: 4] <= count + 4'd1;
        end else if (down && !up) begin
          line_refs[4*line +: 4] <= count - 4'd1;
        end
      end

      // A failed line stays failed while it is referenced, so that every
      // block that waited for it is flagged, and is then invalid.
      always @(posedge clk_core) begin
        if (!rst_core_n || flush_do) begin
          line_done[line] <= 1'b0;
          line_aux[line] <= 1'b0;
        end else if (allocate && up) begin
          line_done[line] <= 1'b0;
          line_aux[line] <= 1'b1;
        end else if (filled) begin
          line_done[line] <= 1'b1;
          line_aux[line] <= fd_error;
        end else if (line_done[line] && line_aux[line] && unused) begin
          line_done[line] <= 1'b0;
          line_aux[line] <= 1'b0;
        end
      end
    end
  endgenerate

endmodule
