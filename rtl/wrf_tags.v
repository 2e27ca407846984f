// ----------------------------------------------------------------------------
// wrf_tags.v  Tile cache tags, lookup and block queue
// ----------------------------------------------------------------------------

module wrf_tags (
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire         scan_en,

  input  wire         fp_valid,
  output wire         fp_ready,
  input  wire         fp_occupied,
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
  output wire [33:0]  fr_addr,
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
  // are added when its last line is committed. A block entry holds
  // {x0, y0, last_x, last_y, header, error} and a lookup entry
  // {gx_lo, gx_hi, ly_lo, way, used}. Both are stored inverted, because
  // the flops have an inverted output only and the head multiplexer then
  // needs no inverter on each stored bit.
  //
  // Map entry 2j + i lies in set {ly_lo[2:0] + j, lx_lo[1:0] + i}, so only
  // the way of each line is kept, and the line map is rebuilt at the head.
  wire [8*175-1:0] queue_block_n;
  wire [8*70-1:0] queue_lookup_n;
  wire [174:0] head_block;
  wire [69:0]  head_lookup;
  reg  [3:0]   reserve_ptr;
  reg  [3:0]   commit_ptr;
  reg  [3:0]   read_ptr;
  wire         push;
  wire [19:0]  push_way;
  wire [9:0]   push_used;
  wire         head_present;

  assign head_present = commit_ptr != read_ptr;
  assign q_valid = head_present & (q_error | (held != HELD_LIMIT));
  assign take = q_valid & q_take;
  assign take_counts = take & ~q_error;

  // Head entry, a one-hot AND-OR select of the inverted words
  reg  [174:0] head_block_n;
  reg  [69:0]  head_lookup_n;
  integer      head_slot;

  always @(*) begin
    head_block_n = 175'd0;
    head_lookup_n = 70'd0;
    for (head_slot = 0; head_slot < 8; head_slot = head_slot + 1) begin
      head_block_n = head_block_n | ({175{read_ptr[2:0] == head_slot[2:0]}} & queue_block_n[175*head_slot +: 175]);
      head_lookup_n = head_lookup_n | ({70{read_ptr[2:0] == head_slot[2:0]}} & queue_lookup_n[70*head_slot +: 70]);
    end
  end

  assign head_block = ~head_block_n;
  assign head_lookup = ~head_lookup_n;
  assign {q_x0, q_y0, q_last_x, q_last_y, q_header, q_error} = head_block;
  wire [19:0]  head_way;

  assign {q_gx_lo, q_gx_hi, q_ly_lo, head_way, q_line_used} = head_lookup;

  genvar map_entry;

  generate
    for (map_entry = 0; map_entry < 10; map_entry = map_entry + 1) begin : g_head_line
      localparam integer ROW    = map_entry / 2;
      localparam integer COLUMN = map_entry % 2;

      assign q_line[7*map_entry +: 7] = {q_ly_lo[2:0] + ROW[2:0], q_gx_lo[3:2] + COLUMN[1:0], head_way[2*map_entry +: 2]};
    end
  endgenerate

  // A flush closes desc_ready, not fp_ready: a block accepted before the
  // flush is taken and counted in credits, and the flush waits for it.
  assign fp_ready = rst_core_n & ~prep_busy & (credits != QUEUE_BLOCKS);
  assign accept = fp_valid & fp_ready;

  genvar slot;

  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : g_block_slot
      wire         slot_clk;
      reg  [174:0] slot_word_n;

      wrf_clock_gate u_gate (
        .clk       (clk_core),
        .enable    (accept & (reserve_ptr[2:0] == slot)),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always @(posedge slot_clk) begin
        slot_word_n <= ~{fp_x0, fp_y0, fp_last_x, fp_last_y, fp_header, |fp_error};
      end

      assign queue_block_n[175*slot +: 175] = slot_word_n;
    end
  endgenerate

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

  // One block at a time passes eleven stages, while the block before it is
  // looked up.
  reg  [11:1]  prep_valid;
  reg          prep_hold;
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
  reg  [7:0]   third_top_lo;
  reg  [1:0]   third_rest_lo;
  reg  [7:0]   third_top_hi;
  reg  [1:0]   third_rest_hi;
  reg  [1:0]   pitch_pair;
  reg  [23:0]  row_offset;
  reg  [25:0]  row_column;
  reg  [17:0]  row_addr_low;
  reg  [33:0]  span_row_addr;
  reg  [11:0]  span_pitch3;
  reg  [13:0]  span_ly_lo;
  reg  [12:0]  span_gx_lo;
  reg  [12:0]  span_gx_hi;
  reg  [2:0]   span_rows;
  wire         job_load;
  reg          job_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [13:0]  third_lo;
  wire [13:0]  third_hi;
  /* verilator lint_on UNUSEDSIGNAL */

  assign prep_busy = (|prep_valid) | prep_hold;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      prep_valid <= 11'd0;
      prep_hold <= 1'b0;
    end else begin
      prep_valid <= {prep_valid[10:1], accept};
      prep_hold <= prep_valid[11] | (prep_hold & ~job_load);
    end
  end

  wire         block_clk;

  wrf_clock_gate u_block_gate (
    .clk       (clk_core),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (block_clk)
  );

  always @(posedge block_clk) begin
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

  // The stage registers run freely, because only one block is in the
  // preparation at a time and its inputs hold still.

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

  // Stages 3 and 4: a segment index is column / 12 = q / 3 for
  // q = column / 4, divided one radix-4 digit at a time from the top, four
  // digits in stage 3 and three in stage 4
  reg  [3:0]   digit_lo;
  reg  [3:0]   digit_hi;
  reg  [1:0]   carry_lo;
  reg  [1:0]   carry_hi;
  reg  [7:0]   upper_lo;
  reg  [7:0]   upper_hi;
  reg  [5:0]   lower_lo;
  reg  [5:0]   lower_hi;
  integer      digit;

  always @(*) begin
    carry_lo = 2'd0;
    carry_hi = 2'd0;
    for (digit = 6; digit >= 3; digit = digit - 1) begin
      digit_lo = third_digit(carry_lo, quad_x_lo[2*digit +: 2]);
      digit_hi = third_digit(carry_hi, quad_x_hi[2*digit +: 2]);
      upper_lo[2*digit - 6 +: 2] = digit_lo[3:2];
      upper_hi[2*digit - 6 +: 2] = digit_hi[3:2];
      carry_lo = digit_lo[1:0];
      carry_hi = digit_hi[1:0];
    end
  end

  always @(posedge clk_core) begin
    third_top_lo <= upper_lo;
    third_rest_lo <= carry_lo;
    third_top_hi <= upper_hi;
    third_rest_hi <= carry_hi;
  end

  reg  [3:0]   step_lo;
  reg  [3:0]   step_hi;
  reg  [1:0]   left_lo;
  reg  [1:0]   left_hi;

  always @(*) begin
    left_lo = third_rest_lo;
    left_hi = third_rest_hi;
    for (digit = 2; digit >= 0; digit = digit - 1) begin
      step_lo = third_digit(left_lo, quad_x_lo[2*digit +: 2]);
      step_hi = third_digit(left_hi, quad_x_hi[2*digit +: 2]);
      lower_lo[2*digit +: 2] = step_lo[3:2];
      lower_hi[2*digit +: 2] = step_hi[3:2];
      left_lo = step_lo[1:0];
      left_hi = step_hi[1:0];
    end
  end

  assign third_lo = {third_top_lo, lower_lo};
  assign third_hi = {third_top_hi, lower_hi};

  always @(posedge clk_core) begin
    span_gx_lo <= third_lo[12:0];
    span_gx_hi <= third_hi[12:0];
  end

  // Stages 4 to 8: row offset ly_lo * pitch, two pitch bits a stage from
  // the top
  always @(*) begin
    case (1'b1)
      prep_valid[4]: pitch_pair = block_pitch[9:8];
      prep_valid[5]: pitch_pair = block_pitch[7:6];
      prep_valid[6]: pitch_pair = block_pitch[5:4];
      prep_valid[7]: pitch_pair = block_pitch[3:2];
      default:       pitch_pair = block_pitch[1:0];
    endcase
  end

  always @(posedge clk_core) begin
    span_ly_lo <= quad_y_lo;
    span_rows <= quad_y_hi[2:0] - quad_y_lo[2:0];
    if (prep_valid[3]) begin
      row_offset <= 24'd0;
    end else if (|prep_valid[8:4]) begin
      row_offset <= {row_offset[21:0], 2'd0} + {8'd0, line_rows(quad_y_lo, pitch_pair)};
    end
  end

  // Stages 9 to 11: address of the first line, base + 4 * offset + lx_lo,
  // with the upper half added after the lower
  always @(posedge clk_core) begin
    row_column <= {row_offset, 2'd0} + {15'd0, span_gx_lo[12:2]};
    row_addr_low <= {1'b0, block_base[16:0]} + {1'b0, row_column[16:0]};
    span_row_addr <= {block_base[33:17] + {8'd0, row_column[25:17]} + {16'd0, row_addr_low[17]}, row_addr_low[16:0]};
    span_pitch3 <= {2'd0, block_pitch} + {1'b0, block_pitch, 1'b0};
  end

  // One radix-4 digit of a division by three: {quotient digit, remainder}
  // of 4 * remainder + digit, for a remainder below three
  function automatic [3:0] third_digit;
    input [1:0] remainder;
    input [1:0] value;
    reg   [3:0] partial;
    reg   [1:0] quotient;
    reg   [1:0] rest;
    begin
      partial = {remainder, value};
      quotient = (partial >= 4'd9) ? 2'd3 : (partial >= 4'd6) ? 2'd2 : (partial >= 4'd3) ? 2'd1 : 2'd0;
      rest = partial[1:0] - quotient - {quotient[0], 1'b0};
      third_digit = {quotient, rest};
    end
  endfunction

  function [15:0] line_rows;
    input [13:0] rows;
    input [1:0]  factor;
    begin
      line_rows = (factor[0] ? {2'd0, rows} : 16'd0) + (factor[1] ? {1'b0, rows, 1'b0} : 16'd0);
    end
  endfunction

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
  reg  [11:0]  job_pitch3;
  reg  [33:0]  job_row_addr_n;
  wire [33:0]  job_row_addr;
  reg  [12:0]  job_gx_lo;
  reg  [12:0]  job_gx_hi;
  reg  [13:0]  job_ly_lo;
  reg  [10:0]  job_lx_lo;
  reg  [10:0]  job_lx_hi;
  reg          job_two_columns;
  reg  [2:0]   job_rows;
  reg  [19:0]  job_way;
  reg  [9:0]   job_used;
  reg          walk_done;
  reg  [2:0]   walk_row;
  reg          walk_column;
  reg  [13:0]  walk_ly;
  wire         walk_last;
  wire         walk_step;
  wire [10:0]  walk_lx;
  wire         error_push;
  wire         resolve;
  wire         stage1_move;
  wire         stage1_valid;
  reg  [1:0]   stage1_count;

  assign job_load = prep_hold & ~job_valid;
  assign walk_step = job_valid & ~job_error & ~walk_done & (stage1_count != 2'd2);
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

  wire         job_clk;

  wrf_clock_gate u_job_gate (
    .clk       (clk_core),
    .enable    (job_load),
    .scan_en   (scan_en),
    .gated_clk (job_clk)
  );

  // The row address and the tag key of the commit stage are stored
  // inverted, so that the registers they pass between need no inverters
  // behind the flops, which have an inverted output only.
  assign job_row_addr = ~job_row_addr_n;

  always @(posedge job_clk) begin
    job_error <= block_error;
    job_slot <= block_slot;
    job_plane <= block_plane;
    job_pitch <= block_pitch;
    job_pitch3 <= span_pitch3;
    job_row_addr_n <= ~span_row_addr;
    job_gx_lo <= span_gx_lo;
    job_gx_hi <= span_gx_hi;
    job_ly_lo <= span_ly_lo;
    job_lx_lo <= span_gx_lo[12:2];
    job_lx_hi <= span_gx_hi[12:2];
    job_two_columns <= span_gx_lo[12:2] != span_gx_hi[12:2];
    job_rows <= span_rows;
  end

  always @(posedge clk_core) begin
    if (job_load) begin
      walk_done <= 1'b0;
      walk_row <= 3'd0;
      walk_column <= 1'b0;
      walk_ly <= span_ly_lo;
    end else if (walk_step) begin
      walk_done <= walk_last;
      if (walk_column != job_two_columns) begin
        walk_column <= 1'b1;
      end else begin
        walk_column <= 1'b0;
        walk_row <= walk_row + 1'b1;
        walk_ly <= walk_ly + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Line tables
  // --------------------------------------------------------------------------

  // A line is invalid (done 0, live 0), pending (0, 1), ready (1, 1) or
  // failed (1, 0), so live marks the lines that can hit. Its tag holds
  // slot, plane, lx[10:2] and ly[13:3].
  wire [3199:0] tag;
  reg  [127:0] line_done;
  reg  [127:0] line_live;
  reg  [511:0] line_refs;

  assign line_ready = line_done & line_live;
  assign line_error = line_done & ~line_live;

  // --------------------------------------------------------------------------
  // Lookup stage 1: tag read
  // --------------------------------------------------------------------------

  // Two entries, so that the walk does not wait on the stage 2 result of
  // the same cycle. An entry holds {key, set, entry, last}. The set of the
  // entry read next is kept one-hot in a register of its own, so that the
  // tag read takes its selects straight from flops.
  reg          stage1_write;
  reg          stage1_read;
  wire [69:0]  stage1_store;
  reg  [31:0]  stage1_set_hot;
  wire [24:0]  stage1_key;
  wire [4:0]   stage1_set;
  wire [3:0]   stage1_entry;
  wire         stage1_last;
  reg          stage2_valid;

  assign stage1_valid = stage1_count != 2'd0;
  assign stage1_move = stage1_valid & (~stage2_valid | resolve);
  assign {stage1_key, stage1_set, stage1_entry, stage1_last} = stage1_store[35*stage1_read +: 35];

  // Set at the read position of the next cycle, the one that the walk
  // writes there now or the one stored there, decoded for both outcomes of
  // stage 2, which decides late whether the read position moves
  wire [4:0]   walk_set = {walk_ly[2:0], walk_lx[1:0]};
  wire [4:0]   stay_set = (walk_step && stage1_write == stage1_read) ? walk_set :
                          stage1_read ? stage1_store[44:40] : stage1_store[9:5];
  wire [4:0]   move_set = (walk_step && stage1_write != stage1_read) ? walk_set :
                          stage1_read ? stage1_store[9:5] : stage1_store[44:40];
  reg  [31:0]  stay_hot;
  reg  [31:0]  move_hot;
  integer      set_bit;

  always @(*) begin
    for (set_bit = 0; set_bit < 32; set_bit = set_bit + 1) begin
      stay_hot[set_bit] = stay_set == set_bit[4:0];
      move_hot[set_bit] = move_set == set_bit[4:0];
    end
  end

  always @(posedge clk_core) begin
    stage1_set_hot <= stage1_move ? move_hot : stay_hot;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      stage1_count <= 2'd0;
      stage1_write <= 1'b0;
      stage1_read <= 1'b0;
    end else begin
      stage1_count <= stage1_count + {1'b0, walk_step} - {1'b0, stage1_move};
      stage1_write <= stage1_write ^ walk_step;
      stage1_read <= stage1_read ^ stage1_move;
    end
  end

  genvar position;

  generate
    for (position = 0; position < 2; position = position + 1) begin : g_stage1
      wire        position_clk;
      reg  [34:0] position_word;

      wrf_clock_gate u_gate (
        .clk       (clk_core),
        .enable    (walk_step & (stage1_write == position)),
        .scan_en   (scan_en),
        .gated_clk (position_clk)
      );

      always @(posedge position_clk) begin
        position_word <= {job_slot, job_plane, walk_lx[10:2], walk_ly[13:3], walk_set, walk_row, walk_column, walk_last};
      end

      assign stage1_store[35*position +: 35] = position_word;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Lookup stage 2: compare and victim
  // --------------------------------------------------------------------------

  reg  [24:0]  stage2_key;
  reg  [4:0]   stage2_set;
  reg  [31:0]  stage2_set_hot;
  reg  [3:0]   stage2_entry;
  reg          stage2_last;
  reg  [24:0]  stage2_tag [0:3];
  reg  [1:0]   rotate;
  reg  [3:0]   way_hit;
  reg  [3:0]   way_free;
  reg  [3:0]   way_stale;
  reg  [31:0]  line_match [0:3];
  reg  [31:0]  line_free [0:3];
  reg  [31:0]  line_stale [0:3];
  integer      group;
  reg  [3:0]   way_pick;
  reg  [1:0]   hit_way;
  reg  [1:0]   victim_way;
  wire         any_hit;
  wire         any_free;
  wire         allocate;
  wire [1:0]   resolve_way;
  reg          commit_valid;
  reg          commit_alloc;
  reg  [6:0]   commit_line;
  reg  [24:0]  commit_key_n;
  reg  [3:0]   commit_entry;
  reg          commit_last;
  reg          address_valid;
  integer      way;
  integer      pick;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      stage2_valid <= 1'b0;
    end else if (stage1_move) begin
      stage2_valid <= 1'b1;
    end else if (resolve) begin
      stage2_valid <= 1'b0;
    end
  end

  // Tag read, an AND-OR over the sets with the one-hot set of the entry
  reg  [99:0]  tag_read;
  integer      read_set;

  always @(*) begin
    tag_read = 100'd0;
    for (read_set = 0; read_set < 32; read_set = read_set + 1) begin
      tag_read = tag_read | ({100{stage1_set_hot[read_set]}} & tag[100*read_set +: 100]);
    end
  end

  wire         stage2_clk;

  wrf_clock_gate u_stage2_gate (
    .clk       (clk_core),
    .enable    (stage1_move),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always @(posedge stage2_clk) begin
    stage2_key <= stage1_key;
    stage2_set <= stage1_set;
    stage2_set_hot <= stage1_set_hot;
    stage2_entry <= stage1_entry;
    stage2_last <= stage1_last;
    stage2_tag[0] <= tag_read[0 +: 25];
    stage2_tag[1] <= tag_read[25 +: 25];
    stage2_tag[2] <= tag_read[50 +: 25];
    stage2_tag[3] <= tag_read[75 +: 25];
  end

  // Line state and reference counts are read live, because fills complete
  // and blocks are released while the lookup waits in this stage. They may
  // still change before the result is applied in stage 3, but only from
  // pending to filled or failed, or to fewer references, and a line that
  // was pending keeps its references for at least three more cycles.
  always @(*) begin
    for (way = 0; way < 4; way = way + 1) begin
      way_hit[way] = |(stage2_set_hot & line_match[way]) & (stage2_tag[way] == stage2_key);
      way_free[way] = |(stage2_set_hot & line_free[way]);
      way_stale[way] = |(stage2_set_hot & line_stale[way]);
    end
  end

  // Lines that can hit, that can be replaced, and that can be replaced and
  // hold nothing of use (invalid or failed), arranged by way
  always @(*) begin
    for (way = 0; way < 4; way = way + 1) begin
      for (group = 0; group < 32; group = group + 1) begin
        line_match[way][group] = line_live[4*group+way];
        line_free[way][group] = (line_refs[16*group+4*way +: 4] == 4'd0)
                                & (line_done[4*group+way] | ~line_live[4*group+way]);
        line_stale[way][group] = line_free[way][group] & ~line_live[4*group+way];
      end
    end
  end

  // Victim: an invalid or failed way first, else the next unreferenced
  // ready way after the last one chosen
  always @(*) begin
    hit_way = 2'd0;
    for (pick = 3; pick >= 0; pick = pick - 1) begin
      if (way_hit[pick]) begin
        hit_way = pick[1:0];
      end
    end
    way_pick = way_stale;
    if (way_stale == 4'd0) begin
      way_pick = rotate_right(way_free, rotate);
    end
    victim_way = 2'd0;
    for (pick = 3; pick >= 0; pick = pick - 1) begin
      if (way_pick[pick]) begin
        victim_way = pick[1:0];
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

  // An allocation waits until the request register is sure to be free two
  // cycles later, when the address is complete.
  assign any_hit = |way_hit;
  assign any_free = |way_free;
  assign allocate = stage2_valid & ~any_hit & any_free & ~(commit_valid & commit_alloc) & ~address_valid
                    & (~fr_valid | fr_ready);
  assign resolve = stage2_valid & (any_hit | allocate);
  assign resolve_way = any_hit ? hit_way : victim_way;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      rotate <= 2'd0;
    end else if (allocate && way_stale == 4'd0) begin
      rotate <= victim_way + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Lookup stage 3: tables, fill request and line map updated
  // --------------------------------------------------------------------------

  wire         commit_clk;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      commit_valid <= 1'b0;
      commit_alloc <= 1'b0;
    end else begin
      commit_valid <= resolve;
      commit_alloc <= allocate;
    end
  end

  wrf_clock_gate u_commit_gate (
    .clk       (clk_core),
    .enable    (resolve),
    .scan_en   (scan_en),
    .gated_clk (commit_clk)
  );

  always @(posedge commit_clk) begin
    commit_line <= {stage2_set, resolve_way};
    commit_key_n <= ~stage2_key;
    commit_entry <= stage2_entry;
    commit_last <= stage2_last;
  end

  // Fill request: the line address is row 0 of the block plus 4 * pitch per
  // line row and 1 for the second column, added in two halves over two
  // cycles, so fr_valid rises two cycles after the allocation.
  reg  [6:0]   address_line;
  reg  [16:0]  address_low;
  reg  [11:0]  row_step;
  wire         request_load;
  wire         address_clk;
  wire         request_clk;

  always @(*) begin
    case (commit_entry[3:1])
      3'd1: row_step = {2'd0, job_pitch};
      3'd2: row_step = {1'b0, job_pitch, 1'b0};
      3'd3: row_step = job_pitch3;
      3'd4: row_step = {job_pitch, 2'd0};
      default: row_step = 12'd0;
    endcase
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= commit_valid & commit_alloc;
    end
  end

  wrf_clock_gate u_address_gate (
    .clk       (clk_core),
    .enable    (commit_valid & commit_alloc),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always @(posedge address_clk) begin
    address_line <= commit_line;
    address_low <= {1'b0, job_row_addr[15:0]} + {3'd0, row_step, 2'd0} + {16'd0, commit_entry[0]};
  end

  assign request_load = address_valid;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      fr_valid <= 1'b0;
    end else if (request_load) begin
      fr_valid <= 1'b1;
    end else if (fr_ready) begin
      fr_valid <= 1'b0;
    end
  end

  wrf_clock_gate u_request_gate (
    .clk       (clk_core),
    .enable    (request_load),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  reg  [33:0]  fr_addr_n;

  assign fr_addr = ~fr_addr_n;

  always @(posedge request_clk) begin
    fr_line <= address_line;
    fr_addr_n <= ~{job_row_addr[33:16] + {17'd0, address_low[16]}, address_low[15:0]};
    fr_pitch <= job_pitch;
  end

  // --------------------------------------------------------------------------
  // Line map and queue push
  // --------------------------------------------------------------------------

  reg  [19:0]  map_way;
  reg  [9:0]   map_used;
  integer      entry;

  always @(*) begin
    map_way = job_way;
    map_used = job_used;
    for (entry = 0; entry < 10; entry = entry + 1) begin
      if (commit_valid && commit_entry == entry[3:0]) begin
        map_way[2*entry +: 2] = commit_line[1:0];
        map_used[entry] = 1'b1;
      end
    end
  end

  always @(posedge clk_core) begin
    if (job_load) begin
      job_way <= 20'd0;
      job_used <= 10'd0;
    end else if (commit_valid) begin
      job_way <= map_way;
      job_used <= map_used;
    end
  end

  assign push = error_push | (commit_valid & commit_last);
  assign push_way = error_push ? 20'd0 : map_way;
  assign push_used = error_push ? 10'd0 : map_used;

  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : g_lookup_slot
      wire         slot_clk;
      reg  [69:0]  slot_word_n;

      wrf_clock_gate u_gate (
        .clk       (clk_core),
        .enable    (push & (commit_ptr[2:0] == slot)),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always @(posedge slot_clk) begin
        slot_word_n <= ~{job_gx_lo, job_gx_hi, job_ly_lo, push_way, push_used};
      end

      assign queue_lookup_n[70*slot +: 70] = slot_word_n;
    end
  endgenerate


  // --------------------------------------------------------------------------
  // Release: one line a cycle, then the reference count update
  // --------------------------------------------------------------------------

  // A block with lines always uses map entry 0, whose set gives the sets of
  // the others, so the release keeps that set and the ways.

  reg          release_busy;
  reg  [4:0]   release_set;
  reg  [19:0]  release_way;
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

  integer      release_entry;

  always @(*) begin
    release_next = 7'd0;
    for (release_entry = 0; release_entry < 10; release_entry = release_entry + 1) begin
      release_next = release_next | ({7{release_pick[release_entry]}} &
                                     {release_set[4:2] + release_entry[3:1], release_set[1:0] + {1'b0, release_entry[0]},
                                      release_way[2*release_entry +: 2]});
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

  wire         release_clk;

  wrf_clock_gate u_release_gate (
    .clk       (clk_core),
    .enable    (release_accept),
    .scan_en   (scan_en),
    .gated_clk (release_clk)
  );

  always @(posedge release_clk) begin
    release_set <= rel_line[6:2];
    for (release_entry = 0; release_entry < 10; release_entry = release_entry + 1) begin
      release_way[2*release_entry +: 2] <= rel_line[7*release_entry +: 2];
    end
  end

  always @(posedge clk_core) begin
    if (release_busy) begin
      drop_line <= release_next;
    end
  end

  // --------------------------------------------------------------------------
  // Flush
  // --------------------------------------------------------------------------

  // Every pending line is referenced, so no fill is outstanding once no
  // block holds a reference. A block still in the footprint unit was
  // accepted before the flush and is waited for too.
  assign flush_do = flush_pending & ~fp_occupied & (credits == 4'd0) & (held == 3'd0) & ~release_busy &
                    ~drop_valid;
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

  // Line decoders, split into the high and low bits of the index
  wire [7:0]   commit_high;
  wire [15:0]  commit_low;
  wire [7:0]   drop_high;
  wire [15:0]  drop_low;
  wire [7:0]   fill_high;
  wire [15:0]  fill_low;

  assign commit_high = {7'd0, commit_valid} << commit_line[6:4];
  assign commit_low = 16'd1 << commit_line[3:0];
  assign drop_high = {7'd0, drop_valid} << drop_line[6:4];
  assign drop_low = 16'd1 << drop_line[3:0];
  assign fill_high = {7'd0, fd_valid} << fd_line[6:4];
  assign fill_low = 16'd1 << fd_line[3:0];

  genvar line;

  generate
    for (line = 0; line < 128; line = line + 1) begin : g_line
      wire       up;
      wire       down;
      wire       filled;
      wire [3:0] count;
      wire       unused;
      wire       tag_clk;
      reg [24:0] tag_entry;

      wrf_clock_gate u_tag_gate (
        .clk       (clk_core),
        .enable    (commit_alloc & up),
        .scan_en   (scan_en),
        .gated_clk (tag_clk)
      );

      always @(posedge tag_clk) begin
        tag_entry <= ~commit_key_n;
      end

      assign tag[25*line +: 25] = tag_entry;

      assign up = commit_high[line / 16] & commit_low[line % 16];
      assign down = drop_high[line / 16] & drop_low[line % 16];
      assign filled = fill_high[line / 16] & fill_low[line % 16];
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
          line_live[line] <= 1'b0;
        end else if (commit_alloc && up) begin
          line_done[line] <= 1'b0;
          line_live[line] <= 1'b1;
        end else if (filled) begin
          line_done[line] <= 1'b1;
          line_live[line] <= ~fd_error;
        end else if (line_done[line] && !line_live[line] && unused) begin
          line_done[line] <= 1'b0;
          line_live[line] <= 1'b0;
        end
      end
    end
  endgenerate

endmodule
