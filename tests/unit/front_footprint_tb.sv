// ----------------------------------------------------------------------------
// front_footprint_tb.sv  Unit testbench of the footprint unit
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module front_footprint_tb;

    localparam int MAX_VECTORS = 4096;

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    logic [1239:0] config_mem [0:MAX_VECTORS-1];
    logic [255:0]  desc_mem   [0:MAX_VECTORS-1];
    logic [219:0]  expect_mem [0:MAX_VECTORS-1];
    logic [31:0]   count_mem  [0:0];
    string         folder;
    int            vector_count;

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------

    logic         clk_core = 1'b0;
    logic         rst_core_n = 1'b0;
    logic         desc_valid = 1'b0;
    wire          desc_ready;
    logic [255:0] desc_data = '0;
    logic         flush_active = 1'b0;
    logic [1239:0] slot_config = '0;
    wire          fp_valid;
    logic         fp_ready = 1'b0;
    wire          fp_occupied;
    wire  [17:0]  fp_x0;
    wire  [17:0]  fp_y0;
    wire  [15:0]  fp_last_x;
    wire  [15:0]  fp_last_y;
    wire  [2:0]   fp_slot;
    wire  [1:0]   fp_plane;
    wire  [33:0]  fp_base;
    wire  [9:0]   fp_pitch;
    wire  [1:0]   fp_error;
    wire  [105:0] fp_header;
    wire          ev_accept;
    wire          ev_slot_error;
    wire          ev_shear_error;

    wrf_footprint dut (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .scan_en        (1'b0),
        .desc_valid     (desc_valid),
        .desc_ready     (desc_ready),
        .desc_data      (desc_data),
        .flush_active   (flush_active),
        .slot_valid     (slot_config[1239:1232]),
        .slot_size      (slot_config[1231:976]),
        .slot_pitch     (slot_config[975:816]),
        .slot_base      (slot_config[815:0]),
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

    always #0.5 clk_core = ~clk_core;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    int  errors = 0;
    int  next_expected = 0;
    int  accepted = 0;
    int  handed = 0;
    int  last_accept_cycle = -100;
    int  cycle = 0;
    int  accept_events = 0;
    int  slot_events = 0;
    int  shear_events = 0;
    int  slot_expected = 0;
    int  shear_expected = 0;
    int  full_rate = 0;
    logic [219:0] held_record;
    logic         held = 1'b0;
    logic         flush_seen = 1'b0;
    int           in_unit = 0;
    int           idle_occupied = 0;

    wire [219:0] record = {fp_error, fp_x0, fp_y0, fp_last_x, fp_last_y, fp_base, fp_pitch, fp_header};

    task automatic fail(input string message);
        errors++;
        if (errors <= 10)
            $display("BENCH FAIL footprint: %s", message);
    endtask

    function automatic logic [219:0] compare_mask(input logic [1:0] error);
        // An error record fetches nothing, so only the error, the tag, the error
        // flag and the compound bit are defined.
        if (error == 2'd0)
            return '1;
        return {2'b11, 112'd0, 106'h3FF_0000_0000_0000_0000_0000_0000};
    endfunction

    always @(posedge clk_core) begin
        cycle <= cycle + 1;
        if (rst_core_n) begin
            if (desc_valid && desc_ready) begin
                if (cycle - last_accept_cycle < 16)
                    fail($sformatf("descriptors accepted %0d cycles apart", cycle - last_accept_cycle));
                if (cycle - last_accept_cycle == 16)
                    full_rate <= full_rate + 1;
                last_accept_cycle <= cycle;
                accepted <= accepted + 1;
            end
            if ((flush_seen || flush_active) && desc_ready)
                fail("desc_ready high during a flush");
            if (held && (!fp_valid || record != held_record))
                fail("record changed while stalled");
            if (ev_accept)
                accept_events <= accept_events + 1;
            if (ev_slot_error)
                slot_events <= slot_events + 1;
            if (ev_shear_error)
                shear_events <= shear_events + 1;
            if (fp_valid && fp_ready) begin
                logic [219:0] mask;
                logic [219:0] want;
                want = expect_mem[next_expected];
                mask = compare_mask(want[219:218]);
                if ((record & mask) !== (want & mask))
                    fail($sformatf("vector %0d\n  expected %055x\n  got      %055x", next_expected, want & mask,
                                   record & mask));
                if (want[219:218] == 2'd1)
                    slot_expected <= slot_expected + 1;
                if (want[219:218] == 2'd2)
                    shear_expected <= shear_expected + 1;
                next_expected <= next_expected + 1;
                handed <= handed + 1;
            end
            held        <= fp_valid && !fp_ready;
            held_record <= record;

            // Occupied from the cycle after an accept until the record is
            // taken, and at most two cycles longer
            if (in_unit != 0 && !fp_occupied)
                fail("fp_occupied low with an accepted block not yet taken");
            idle_occupied <= in_unit == 0 && fp_occupied ? idle_occupied + 1 : 0;
            if (idle_occupied > 2)
                fail("fp_occupied high with no block in the unit");
            in_unit <= in_unit + int'(desc_valid && desc_ready) - int'(fp_valid && fp_ready);
        end else begin
            in_unit       <= 0;
            idle_occupied <= 0;
            held              <= 1'b0;
            last_accept_cycle <= -100;
            if (fp_valid)
                fail("fp_valid high in reset");
        end
        flush_seen <= flush_active;
    end

    always @(negedge clk_core) begin
        if (!rst_core_n && desc_ready)
            fail("desc_ready high in reset");
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    int seed = 7;
    int reset_vector;

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk_core);
    endtask

    // Record side stalls
    initial begin
        forever begin
            @(posedge clk_core);
            #0.1;
            if (cycle < 8000)
                fp_ready = ($urandom_range(0, 9) < 7);
            else if (cycle < 12000)
                fp_ready = ($urandom_range(0, 19) == 0);
            else
                fp_ready = 1'b1;
        end
    end

    // Occasional flushes
    initial begin
        forever begin
            wait_cycles($urandom_range(200, 600));
            #0.1;
            flush_active = 1'b1;
            wait_cycles($urandom_range(1, 30));
            #0.1;
            flush_active = 1'b0;
        end
    end

    initial begin
        if (!$value$plusargs("vectors=%s", folder))
            folder = "build/front/unit";
        $readmemh({folder, "/footprint_count.hex"}, count_mem);
        $readmemh({folder, "/footprint_config.hex"}, config_mem);
        $readmemh({folder, "/footprint_desc.hex"}, desc_mem);
        $readmemh({folder, "/footprint_expect.hex"}, expect_mem);
        vector_count = count_mem[0];
        if (vector_count < 100 || vector_count > MAX_VECTORS) begin
            $display("BENCH FAIL footprint: vector files not read from %s", folder);
            $finish;
        end
        reset_vector = vector_count / 2;

        wait_cycles(5);
        #0.1;
        rst_core_n = 1'b1;

        for (int index = 0; index < vector_count; index++) begin
            #0.1;
            slot_config = config_mem[index];
            desc_data   = desc_mem[index];
            desc_valid  = 1'b1;
            do
                @(posedge clk_core);
            while (!(desc_valid && desc_ready));
            #0.1;
            desc_valid = 1'b0;
            desc_data  = {8{$urandom()}};

            // A reset a few cycles after acceptance loses the block in flight.
            if (index == reset_vector) begin
                wait_cycles(3);
                #0.1;
                rst_core_n = 1'b0;
                wait_cycles(4);
                #0.1;
                rst_core_n = 1'b1;
                next_expected = index + 1;
                #0.2;
                if (!desc_ready && !flush_active)
                    fail("desc_ready low in the first cycle after reset");
                continue;
            end

            // The slot registers may change once the block has taken them.
            @(posedge clk_core);
            #0.1;
            slot_config = {39{$urandom()}};
            if ($urandom_range(0, 3) == 0)
                wait_cycles($urandom_range(0, 20));
        end

        fork
            begin
                wait (next_expected == vector_count);
            end
            begin
                wait_cycles(200);
                fail("records missing at the end");
            end
        join_any
        wait_cycles(4);

        if (accept_events != accepted)
            fail($sformatf("ev_accept counted %0d, %0d accepted", accept_events, accepted));
        if (slot_events != slot_expected || shear_events != shear_expected)
            fail($sformatf("error events %0d/%0d, expected %0d/%0d", slot_events, shear_events, slot_expected,
                           shear_expected));
        if (full_rate < 100)
            fail($sformatf("only %0d descriptors taken 16 cycles after the last", full_rate));
        $display("footprint: %0d records checked over %0d cycles, %0d at full rate", handed, cycle, full_rate);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL footprint: %0d errors", errors);
        $finish;
    end

    initial begin
        #200000;
        $display("BENCH FAIL footprint: watchdog");
        $finish;
    end

endmodule
