// ----------------------------------------------------------------------------
// wrf_tb_axi_memory.sv  AXI4 read slave with latency, gaps and errors
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module wrf_tb_axi_memory (
  input              clk,
  input              rst_n,

  // Behaviour
  input      [15:0]  latency,
  input      [6:0]   arready_gap,
  input      [6:0]   rvalid_gap,
  input      [1:0]   fault,
  input              keep_on_reset,
  input      [31:0]  seed,
  input  integer     request_limit,

  // AXI4 read channels
  input      [3:0]   axi_arid,
  input      [39:0]  axi_araddr,
  input      [7:0]   axi_arlen,
  input      [2:0]   axi_arsize,
  input      [1:0]   axi_arburst,
  input              axi_arvalid,
  output reg         axi_arready,
  output reg [3:0]   axi_rid,
  output reg [127:0] axi_rdata,
  output reg [1:0]   axi_rresp,
  output reg         axi_rlast,
  output reg         axi_rvalid,
  input              axi_rready,

  // Traffic counts
  output integer     bursts_issued,
  output integer     bursts_outstanding,
  output integer     error_beats,
  output integer     stale_beats,
  output integer     stale_bursts,
  output integer     foreign_beats,
  output reg         failed
);

  localparam integer WORDS           = 65536;
  localparam integer DEPTH           = 128;
  localparam integer ERROR_MAX       = 1024;
  localparam integer OUTSTANDING_MAX = 32;

  localparam [1:0] FAULT_SLVERR  = 2'd1;
  localparam [1:0] FAULT_FOREIGN = 2'd2;
  localparam [1:0] FAULT_RLAST   = 2'd3;

  reg [127:0] memory [0:WORDS-1];

  // Word addresses that answer SLVERR on their first read
  reg [39:0]  error_word [0:ERROR_MAX-1];
  reg         error_used [0:ERROR_MAX-1];
  integer     error_count;

  // Accepted bursts, oldest first. Bursts of one ID return in order, and
  // bursts of different IDs may interleave beat by beat.
  reg [39:0]  queue_addr    [0:DEPTH-1];
  reg [3:0]   queue_id      [0:DEPTH-1];
  integer     queue_time    [0:DEPTH-1];
  integer     queue_epoch   [0:DEPTH-1];
  integer     queue_beat    [0:DEPTH-1];
  integer     queue_foreign [0:DEPTH-1];
  integer     queue_count;
  integer     cycle;
  integer     accepted;
  reg         seeded;
  reg [31:0]  random_state;

  // Beat on the R channel
  integer     offered_burst;
  integer     offered_error;
  reg         offered_foreign;

  // Fetch ID of each period between fabric resets, and the last one seen
  integer     epoch;
  reg         epoch_id_known;
  reg [3:0]   epoch_id;
  integer     seen_epoch;
  reg [3:0]   seen_id;
  reg         was_in_reset;

  // AR channel offer on the previous edge
  reg         ar_waiting;
  reg [56:0]  ar_waiting_payload;

  integer     index;

  initial begin
    failed             = 1'b0;
    seeded             = 1'b0;
    bursts_issued      = 0;
    bursts_outstanding = 0;
    error_beats        = 0;
    stale_beats        = 0;
    stale_bursts       = 0;
    foreign_beats      = 0;
    error_count        = 0;
    queue_count        = 0;
    cycle              = 0;
    accepted           = 0;
    offered_burst      = -1;
    offered_error      = -1;
    offered_foreign    = 1'b0;
    epoch              = 0;
    epoch_id_known     = 1'b0;
    epoch_id           = 4'd0;
    seen_epoch         = -1;
    seen_id            = 4'd0;
    was_in_reset       = 1'b0;
    ar_waiting         = 1'b0;
    ar_waiting_payload = 57'd0;
    axi_arready        = 1'b0;
    axi_rvalid         = 1'b0;
    axi_rid            = 4'd0;
    axi_rdata          = 128'd0;
    axi_rresp          = 2'd0;
    axi_rlast          = 1'b0;
    for (index = 0; index < WORDS; index = index + 1)
      memory[index] = 128'd0;
    for (index = 0; index < ERROR_MAX; index = index + 1) begin
      error_word[index] = 40'd0;
      error_used[index] = 1'b0;
    end
  end

  // Case files
  task load_memory(input string path);
    $readmemh(path, memory);
  endtask

  task load_errors(input string path, input integer count);
    if (count > ERROR_MAX) begin
      $display("BENCH FAIL %s: %0d error addresses, the bench holds %0d", path, count, ERROR_MAX);
      failed = 1'b1;
      $finish;
    end
    error_count = count;
    if (count > 0)
      $readmemh(path, error_word);
    for (index = 0; index < ERROR_MAX; index = index + 1)
      error_used[index] = 1'b0;
  endtask

  // Lets a replayed stream meet the same error beats as the first pass
  task clear_error_marks;
    for (index = 0; index < ERROR_MAX; index = index + 1)
      error_used[index] = 1'b0;
  endtask

  // Software writing a new picture into a frame buffer
  task copy_words(input integer source, input integer target, input integer count);
    integer word;
    for (word = 0; word < count; word = word + 1)
      memory[(target + word) % WORDS] = memory[(source + word) % WORDS];
  endtask

  function automatic integer random_percent;
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    random_percent = random_state % 100;
  endfunction

  function automatic integer listed_error(input [35:0] word);
    integer position;
    listed_error = -1;
    for (position = 0; position < error_count; position = position + 1)
      if (listed_error < 0 && !error_used[position] && error_word[position] == {4'd0, word})
        listed_error = position;
  endfunction

  function automatic integer current_bursts;
    integer position;
    current_bursts = 0;
    for (position = 0; position < queue_count; position = position + 1)
      if (queue_epoch[position] == epoch)
        current_bursts = current_bursts + 1;
  endfunction

  // A burst may send once no older burst of its ID is waiting
  function automatic eligible(input integer position);
    integer older;
    eligible = cycle >= queue_time[position] + {16'd0, latency};
    for (older = 0; older < position; older = older + 1)
      if (queue_id[older] == queue_id[position])
        eligible = 1'b0;
  endfunction

  task remove_burst(input integer position);
    integer later;
    for (later = position; later < queue_count - 1; later = later + 1) begin
      queue_addr[later]    = queue_addr[later + 1];
      queue_id[later]      = queue_id[later + 1];
      queue_time[later]    = queue_time[later + 1];
      queue_epoch[later]   = queue_epoch[later + 1];
      queue_beat[later]    = queue_beat[later + 1];
      queue_foreign[later] = queue_foreign[later + 1];
    end
    queue_count = queue_count - 1;
  endtask

  task fail(input string message);
    $display("BENCH FAIL axi: %s at %0t ps", message, $realtime);
    failed = 1'b1;
    $finish;
  endtask

  // Request and response channels
  always @(posedge clk) begin : serve
    reg [35:0] word;
    integer    position;
    integer    chosen;
    integer    candidates;
    integer    pick;
    reg        stale;

    if (!seeded) begin
      random_state = seed ^ 32'h2545f491;
      if (random_state == 32'd0)
        random_state = 32'h1;
      seeded = 1'b1;
    end
    cycle = cycle + 1;

    // AR payload held from offer to acceptance
    if (rst_n && ar_waiting && !axi_arvalid)
      fail("axi_arvalid fell before axi_arready");
    if (rst_n && ar_waiting && axi_arvalid
        && {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst} != ar_waiting_payload)
      fail($sformatf("AR payload changed while waiting for axi_arready, address %h was %h",
                     axi_araddr, ar_waiting_payload[52:13]));
    ar_waiting         <= rst_n && axi_arvalid && !axi_arready;
    ar_waiting_payload <= {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst};

    // Bursts issued before a fabric reset belong to an earlier period
    if (!rst_n && !was_in_reset) begin
      epoch          = epoch + 1;
      epoch_id_known = 1'b0;
    end
    was_in_reset = !rst_n;

    // A slave reset with the fabric drops its bursts. An interconnect that
    // is not reset keeps them and goes on answering, but takes no request
    // until the reset ends.
    if (!rst_n && !keep_on_reset) begin
      queue_count   = 0;
      offered_burst = -1;
      offered_error = -1;
      axi_rvalid         <= 1'b0;
      axi_arready        <= arready_gap == 7'd0;
      bursts_outstanding <= 0;
    end
    else begin
      // A burst is outstanding from the cycle of its offer, so a new offer
      // needs a place among the 32 before this edge's beat is counted
      if (rst_n && axi_arvalid && !ar_waiting && current_bursts() >= OUTSTANDING_MAX)
        fail($sformatf("address offered with %0d bursts outstanding", current_bursts()));

      // Beat taken
      if (axi_rvalid && axi_rready) begin
        if (offered_error >= 0)
          error_used[offered_error] = 1'b1;
        stale = queue_epoch[offered_burst] != epoch;
        if (offered_foreign)
          foreign_beats <= foreign_beats + 1;
        else if (stale)
          stale_beats <= stale_beats + 1;
        else if (axi_rresp[1] || axi_rlast != (queue_beat[offered_burst] == 3))
          error_beats <= error_beats + 1;
        if (offered_foreign) begin
          queue_foreign[offered_burst] = queue_foreign[offered_burst] - 1;
        end
        else if (queue_beat[offered_burst] == 3) begin
          remove_burst(offered_burst);
        end
        else begin
          queue_beat[offered_burst] = queue_beat[offered_burst] + 1;
        end
        offered_burst = -1;
      end

      // Request taken
      if (rst_n && axi_arvalid && axi_arready) begin
        if (axi_arlen != 8'd3)
          fail($sformatf("arlen %0d, expected 3", axi_arlen));
        if (axi_arsize != 3'd4)
          fail($sformatf("arsize %0d, expected 4", axi_arsize));
        if (axi_arburst != 2'd1)
          fail($sformatf("arburst %0d, expected 1 (INCR)", axi_arburst));
        if (axi_araddr[5:0] != 6'd0)
          fail($sformatf("araddr %h not 64-byte aligned", axi_araddr));
        if (axi_araddr >= 40'h10_0000)
          fail($sformatf("araddr %h beyond the memory image", axi_araddr));

        // One fetch ID from one fabric reset to the next, 0 after power-on
        // and one more after each fabric reset alone
        if (epoch_id_known && axi_arid != epoch_id)
          fail($sformatf("arid %0d, the bursts since the last fabric reset used %0d", axi_arid, epoch_id));
        if (!epoch_id_known && seen_epoch < 0 && epoch == 1 && axi_arid != 4'd0)
          fail($sformatf("arid %0d after power-on, expected 0", axi_arid));
        if (!epoch_id_known && seen_epoch >= 0 && axi_arid != 4'(seen_id + epoch - seen_epoch))
          fail($sformatf("arid %0d after %0d fabric resets, expected %0d", axi_arid, epoch - seen_epoch,
                         4'(seen_id + epoch - seen_epoch)));
        for (position = 0; position < queue_count; position = position + 1)
          if (queue_epoch[position] != epoch && queue_id[position] == axi_arid)
            fail($sformatf("arid %0d is still in use by a burst issued before the fabric reset", axi_arid));
        epoch_id_known = 1'b1;
        epoch_id       = axi_arid;
        seen_epoch     = epoch;
        seen_id        = axi_arid;

        if (queue_count >= DEPTH)
          fail("more bursts than the memory model holds");
        queue_addr[queue_count]    = axi_araddr;
        queue_id[queue_count]      = axi_arid;
        queue_time[queue_count]    = cycle;
        queue_epoch[queue_count]   = epoch;
        queue_beat[queue_count]    = 0;
        queue_foreign[queue_count] = fault == FAULT_FOREIGN ? 4 : 0;
        queue_count = queue_count + 1;
        accepted    = accepted + 1;
        bursts_issued <= bursts_issued + 1;
      end
      bursts_outstanding <= queue_count;
      stale_bursts       <= queue_count - current_bursts();

      // Next beat, after the latency and any gap
      if (!axi_rvalid || axi_rready) begin
        offered_error   = -1;
        offered_foreign = 1'b0;
        chosen          = -1;
        candidates      = 0;
        for (position = 0; position < queue_count; position = position + 1)
          if (eligible(position))
            candidates = candidates + 1;
        if (candidates > 0 && random_percent() >= rvalid_gap) begin
          pick = candidates > 1 ? random_percent() % candidates : 0;
          for (position = 0; position < queue_count; position = position + 1)
            if (eligible(position)) begin
              if (pick == 0 && chosen < 0)
                chosen = position;
              pick = pick - 1;
            end
        end
        if (chosen >= 0) begin
          offered_burst = chosen;
          word = queue_addr[chosen][39:4] + 36'(queue_beat[chosen]);
          axi_rvalid <= 1'b1;
          if (queue_foreign[chosen] > 0) begin
            // A beat of a burst that the master never asked for, with an ID
            // that is not its own
            offered_foreign = 1'b1;
            axi_rid   <= queue_id[chosen] ^ 4'h8;
            axi_rdata <= ~memory[word[15:0]];
            axi_rresp <= 2'b10;
            axi_rlast <= queue_foreign[chosen] == 1;
          end
          else begin
            offered_error = listed_error(word);
            axi_rid   <= queue_id[chosen];
            axi_rdata <= memory[word[15:0]];
            axi_rresp <= (fault == FAULT_SLVERR || offered_error >= 0) ? 2'b10 : 2'b00;
            axi_rlast <= queue_beat[chosen] == 3 && fault != FAULT_RLAST;
          end
        end
        else begin
          axi_rvalid <= 1'b0;
        end
      end

      // A limit of -1 accepts any number of requests
      axi_arready <= queue_count < DEPTH - 1 && random_percent() >= arready_gap
                     && (request_limit < 0 || accepted < request_limit) && rst_n;
    end
  end

endmodule
