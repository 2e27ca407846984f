// ----------------------------------------------------------------------------
// front_regs_tb.sv  Unit testbench of the register block
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module front_regs_tb;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic clk_core = 1'b0;
    logic clk_lite = 1'b0;
    logic core_pin_n = 1'b0;
    logic lite_pin_n = 1'b0;

    always #0.5 clk_core = ~clk_core;

    always @(posedge clk_core)
        clk_lite <= ~clk_lite;

    // Two-stage synchronizers with asynchronous assertion
    logic [1:0] core_in_core = 2'b00;
    logic [1:0] core_in_lite = 2'b00;
    logic [1:0] lite_in_lite = 2'b00;
    logic [1:0] lite_in_core = 2'b00;

    always @(posedge clk_core or negedge core_pin_n)
        if (!core_pin_n) core_in_core <= 2'b00;
        else             core_in_core <= {core_in_core[0], 1'b1};

    always @(posedge clk_lite or negedge core_pin_n)
        if (!core_pin_n) core_in_lite <= 2'b00;
        else             core_in_lite <= {core_in_lite[0], 1'b1};

    always @(posedge clk_lite or negedge lite_pin_n)
        if (!lite_pin_n) lite_in_lite <= 2'b00;
        else             lite_in_lite <= {lite_in_lite[0], 1'b1};

    always @(posedge clk_core or negedge lite_pin_n)
        if (!lite_pin_n) lite_in_core <= 2'b00;
        else             lite_in_core <= {lite_in_core[0], 1'b1};

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------

    logic [11:0]  lite_awaddr = '0;
    logic         lite_awvalid = 1'b0;
    wire          lite_awready;
    logic [31:0]  lite_wdata = '0;
    logic [3:0]   lite_wstrb = '0;
    logic         lite_wvalid = 1'b0;
    wire          lite_wready;
    wire  [1:0]   lite_bresp;
    wire          lite_bvalid;
    logic         lite_bready = 1'b0;
    logic [11:0]  lite_araddr = '0;
    logic         lite_arvalid = 1'b0;
    wire          lite_arready;
    wire  [31:0]  lite_rdata;
    wire  [1:0]   lite_rresp;
    wire          lite_rvalid;
    logic         lite_rready = 1'b0;
    wire          lite_irq;
    wire  [7:0]   slot_valid;
    wire  [815:0] slot_base;
    wire  [159:0] slot_pitch;
    wire  [255:0] slot_size;
    wire          flush_active;
    wire          flush_req;
    logic         flush_busy = 1'b0;
    logic         fill_busy = 1'b0;
    logic         ev_accept = 1'b0;
    logic         ev_slot_error = 1'b0;
    logic         ev_shear_error = 1'b0;
    logic         ev_axi_error = 1'b0;
    logic         ev_block_done = 1'b0;

    wrf_regs dut (
        .clk_lite           (clk_lite),
        .rst_lite_n         (lite_in_lite[1]),
        .rst_core_in_lite_n (core_in_lite[1]),
        .clk_core           (clk_core),
        .rst_core_n         (core_in_core[1]),
        .rst_lite_in_core_n (lite_in_core[1]),
        .scan_en            (1'b0),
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
    // Register model from the register map
    // ------------------------------------------------------------------------

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 10)
            $display("BENCH FAIL regs: %s", message);
    endtask

    logic [31:0] stored [0:1023];
    int          err_count [0:2];
    int          blocks_done = 0;
    logic [2:0]  irq_bits = 3'd0;

    function automatic logic [31:0] writable(input int word);
        if (word == 'h010 / 4)
            return 32'h7;
        if (word == 'h020 / 4)
            return 32'hFF;
        if (word >= 'h100 / 4 && word < 'h200 / 4) begin
            case (word % 8)
            0, 2, 4: return 32'hFFFF_FFC0;
            1, 3, 5: return 32'h0000_00FF;
            6:       return 32'hFFC0_FFC0;
            default: return 32'hFFFF_FFFF;
            endcase
        end
        return 32'h0;
    endfunction

    function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
        return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    endfunction

    task automatic model_reset;
        for (int word = 0; word < 1024; word++)
            stored[word] = 32'd0;
        for (int kind = 0; kind < 3; kind++)
            err_count[kind] = 0;
        blocks_done = 0;
        irq_bits = 3'd0;
    endtask

    task automatic model_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
        int word = address[11:2];
        logic [31:0] mask = strobe_mask(strobe);
        if (word == 'h00C / 4)
            irq_bits = irq_bits & ~(data[2:0] & mask[2:0]);
        else if (word >= 'h014 / 4 && word <= 'h01C / 4)
            err_count[word - 'h014 / 4] = err_count[word - 'h014 / 4] & ~(mask & 32'hFFFF);
        else
            stored[word] = (stored[word] & ~(mask & writable(word))) | (data & mask & writable(word));
    endtask

    function automatic logic [31:0] model_read(input logic [11:0] address);
        int word = address[11:2];
        case (word)
        'h000 / 4: return 32'h5752_4631;
        'h004 / 4: return {31'd0, flush_active};
        'h008 / 4: return {30'd0, flush_active, 1'b1};
        'h00C / 4: return {29'd0, irq_bits};
        'h014 / 4, 'h018 / 4, 'h01C / 4: return err_count[word - 'h014 / 4];
        'h024 / 4: return blocks_done;
        default:   return stored[word];
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // AXI4-Lite master
    // ------------------------------------------------------------------------

    task automatic lite_cycles(input int count);
        repeat (count) @(posedge clk_lite);
        #0.1;
    endtask

    task automatic lite_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              output logic [1:0] response);
        int guard = 0;
        lite_awaddr  = address;
        lite_wdata   = data;
        lite_wstrb   = strobe;
        lite_awvalid = 1'b1;
        lite_wvalid  = 1'b1;
        do begin
            @(posedge clk_lite);
            guard++;
        end while (!(lite_awready && lite_wready) && guard < 100);
        #0.1;
        lite_awvalid = 1'b0;
        lite_wvalid  = 1'b0;
        lite_bready  = ($urandom_range(0, 1) == 1);
        guard = 0;
        do begin
            @(posedge clk_lite);
            guard++;
            if (lite_bvalid && !lite_bready) begin
                #0.1;
                lite_bready = 1'b1;
                @(posedge clk_lite);
            end
        end while (!(lite_bvalid && lite_bready) && guard < 100);
        if (guard >= 100)
            fail($sformatf("write to %03x not answered", address));
        response = lite_bresp;
        #0.1;
        lite_bready = 1'b0;
    endtask

    task automatic lite_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
        int guard = 0;
        lite_araddr  = address;
        lite_arvalid = 1'b1;
        do begin
            @(posedge clk_lite);
            guard++;
        end while (!lite_arready && guard < 100);
        #0.1;
        lite_arvalid = 1'b0;
        lite_rready  = 1'b1;
        guard = 0;
        do begin
            @(posedge clk_lite);
            guard++;
        end while (!lite_rvalid && guard < 100);
        if (guard >= 100)
            fail($sformatf("read of %03x not answered", address));
        data     = lite_rdata;
        response = lite_rresp;
        #0.1;
        lite_rready = 1'b0;
    endtask

    task automatic write_checked(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
        logic [1:0] response;
        lite_write(address, data, strobe, response);
        model_write(address, data, strobe);
        if (response !== 2'b00)
            fail($sformatf("write to %03x answered %b", address, response));
    endtask

    task automatic read_checked(input logic [11:0] address);
        logic [31:0] data;
        logic [1:0]  response;
        lite_read(address, data, response);
        if (response !== 2'b00 || data !== model_read(address))
            fail($sformatf("read of %03x gave %08x/%b, expected %08x", address, data, response, model_read(address)));
    endtask

    // Every mapped register and a few unmapped ones
    task automatic read_all;
        for (int word = 0; word < 10; word++)
            read_checked(12'(word * 4));
        for (int word = 'h100 / 4; word < 'h200 / 4; word++)
            read_checked(12'(word * 4));
        read_checked(12'h028);
        read_checked(12'h0FC);
        read_checked(12'h200);
        read_checked(12'hFFC);
    endtask

    // The flat vectors seen by the footprint unit
    task automatic check_slot_vectors;
        for (int slot = 0; slot < 8; slot++) begin
            int offset = 'h100 / 4 + 8 * slot;
            for (int plane = 0; plane < 3; plane++) begin
                logic [33:0] want = {stored[offset + 2 * plane + 1][7:0], stored[offset + 2 * plane][31:6]};
                if (slot_base[(3 * slot + plane) * 34 +: 34] !== want)
                    fail($sformatf("slot %0d plane %0d base vector", slot, plane));
            end
            if (slot_pitch[slot * 20 +: 20] !== {stored[offset + 6][31:22], stored[offset + 6][15:6]})
                fail($sformatf("slot %0d pitch vector", slot));
            if (slot_size[slot * 32 +: 32] !== stored[offset + 7])
                fail($sformatf("slot %0d size vector", slot));
        end
        if (slot_valid !== stored['h020 / 4][7:0])
            fail("slot valid vector");
    endtask

    // ------------------------------------------------------------------------
    // Core-side events
    // ------------------------------------------------------------------------

    task automatic pulse_event(input int kind, input int count);
        for (int index = 0; index < count; index++) begin
            @(posedge clk_core);
            #0.1;
            case (kind)
            0: ev_slot_error = 1'b1;
            1: ev_shear_error = 1'b1;
            2: ev_axi_error = 1'b1;
            default: ;
            endcase
            if (err_count[kind] < 'hFFFF)
                err_count[kind]++;
            irq_bits[kind] = 1'b1;
            @(posedge clk_core);
            #0.1;
            ev_slot_error  = 1'b0;
            ev_shear_error = 1'b0;
            ev_axi_error   = 1'b0;
        end
    endtask

    // Tag stage: busy from the cycle after the request for a while
    int flush_length = 5;
    initial begin
        forever begin
            @(posedge clk_core);
            if (flush_req) begin
                #0.1;
                flush_busy = 1'b1;
                repeat (flush_length) @(posedge clk_core);
                #0.1;
                flush_busy = 1'b0;
            end
        end
    end

    // Reset release: ready within four cycles of the port clock
    task automatic release_and_probe(input int which);
        logic [1:0] response;
        int waited = 0;
        lite_araddr  = 12'h000;
        lite_arvalid = 1'b1;
        @(posedge clk_lite);
        #0.3;
        if (which == 0)
            core_pin_n = 1'b1;
        else
            lite_pin_n = 1'b1;
        do begin
            @(posedge clk_lite);
            waited++;
        end while (!lite_arready && waited < 20);
        if (waited > 4)
            fail($sformatf("read taken %0d lite cycles after reset release", waited));
        #0.1;
        lite_arvalid = 1'b0;
        lite_rready  = 1'b1;
        do @(posedge clk_lite); while (!lite_rvalid);
        if (lite_rdata !== 32'h5752_4631)
            fail("ID after reset release");
        #0.1;
        lite_rready = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Outputs in reset
    // ------------------------------------------------------------------------

    always @(negedge clk_lite) begin
        if (!lite_in_lite[1] && (lite_awready || lite_wready || lite_arready || lite_bvalid || lite_rvalid ||
                                 lite_irq || lite_rdata != 0 || lite_bresp != 0 || lite_rresp != 0))
            fail("lite output high during the protocol reset");
        if (!core_in_lite[1] && (lite_awready || lite_wready || lite_arready))
            fail("lite ready high during the core reset");
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        logic [31:0] data;
        logic [1:0]  response;

        model_reset();
        #5.2;
        core_pin_n = 1'b1;
        lite_pin_n = 1'b1;
        lite_cycles(4);

        // Reset values
        read_all();

        // Random writes with byte strobes
        for (int index = 0; index < 400; index++) begin
            logic [11:0] address;
            case ($urandom_range(0, 3))
            0:       address = 12'h100 + 12'($urandom_range(0, 63) * 4);
            1:       address = 12'h010 + 12'($urandom_range(0, 4) * 4);
            2:       address = 12'($urandom_range(0, 1023) * 4);
            default: address = 12'h020;
            endcase
            if (address == 12'h004)
                address = 12'h020;
            write_checked(address, $urandom(), 4'($urandom_range(0, 15)));
            if ($urandom_range(0, 3) == 0)
                read_checked(address);
        end
        read_all();
        check_slot_vectors();

        // Error counters, interrupt status and enable
        write_checked(12'h010, 32'h7, 4'hF);
        pulse_event(0, 3);
        pulse_event(1, 5);
        lite_cycles(2);
        if (!lite_irq)
            fail("lite_irq low with enabled status bits set");
        read_all();
        write_checked(12'h00C, 32'h1, 4'hF);
        write_checked(12'h014, 32'h0, 4'hF);
        read_all();
        write_checked(12'h00C, 32'h6, 4'hF);
        lite_cycles(2);
        if (lite_irq)
            fail("lite_irq high after every status bit was cleared");
        pulse_event(2, 1);
        write_checked(12'h010, 32'h3, 4'hF);
        lite_cycles(2);
        if (lite_irq)
            fail("lite_irq high for a disabled status bit");
        write_checked(12'h010, 32'h4, 4'h0);
        read_all();

        // Saturation at 0xFFFF
        pulse_event(2, 65540);
        read_all();
        write_checked(12'h01C, 32'h0, 4'h2);
        read_all();
        write_checked(12'h01C, 32'h0, 4'h1);
        read_all();

        // Block count and idle
        for (int index = 0; index < 5; index++) begin
            @(posedge clk_core);
            #0.1;
            ev_accept = 1'b1;
            @(posedge clk_core);
            #0.1;
            ev_accept = 1'b0;
        end
        lite_read(12'h008, data, response);
        if (data[0] !== 1'b0)
            fail("STATUS.IDLE set with blocks in flight");
        for (int index = 0; index < 5; index++) begin
            @(posedge clk_core);
            #0.1;
            ev_block_done = 1'b1;
            blocks_done++;
            @(posedge clk_core);
            #0.1;
            ev_block_done = 1'b0;
        end
        fill_busy = 1'b1;
        lite_read(12'h008, data, response);
        if (data[0] !== 1'b0)
            fail("STATUS.IDLE set with a fill outstanding");
        fill_busy = 1'b0;
        read_all();

        // Flush
        flush_length = 80;
        write_checked(12'h004, 32'h1, 4'h1);
        if (!flush_active)
            fail("flush not active after the write");
        read_checked(12'h004);
        read_checked(12'h008);
        lite_cycles(50);
        if (flush_active)
            fail("flush still active after the tag stage finished");
        read_checked(12'h004);
        write_checked(12'h004, 32'h1, 4'h0);
        lite_cycles(2);
        if (flush_active)
            fail("flush started by a write without strobes");
        flush_length = 5;

        // Write and read waiting in the same cycle: the write goes first
        lite_awaddr  = 12'h020;
        lite_wdata   = 32'h5A;
        lite_wstrb   = 4'hF;
        lite_awvalid = 1'b1;
        lite_wvalid  = 1'b1;
        lite_araddr  = 12'h020;
        lite_arvalid = 1'b1;
        lite_bready  = 1'b1;
        lite_rready  = 1'b1;
        model_write(12'h020, 32'h5A, 4'hF);
        fork
            begin
                do @(posedge clk_lite); while (!(lite_awready && lite_wready));
                #0.1;
                lite_awvalid = 1'b0;
                lite_wvalid  = 1'b0;
            end
            begin
                do @(posedge clk_lite); while (!lite_arready);
                if (lite_awvalid)
                    fail("read taken before the waiting write");
                #0.1;
                lite_arvalid = 1'b0;
            end
            begin
                do @(posedge clk_lite); while (!lite_rvalid);
                if (lite_rdata !== 32'h5A)
                    fail("read beside a write did not see the write");
            end
        join
        #0.1;
        lite_bready = 1'b0;
        lite_rready = 1'b0;
        lite_cycles(2);

        // Core reset right after a write is taken: answered with SLVERR
        lite_awaddr  = 12'h020;
        lite_wdata   = 32'hA5;
        lite_wstrb   = 4'hF;
        lite_awvalid = 1'b1;
        lite_wvalid  = 1'b1;
        do @(posedge clk_lite); while (!(lite_awready && lite_wready));
        #0.1;
        core_pin_n   = 1'b0;
        lite_awvalid = 1'b0;
        lite_wvalid  = 1'b0;
        lite_bready  = 1'b1;
        do @(posedge clk_lite); while (!lite_bvalid);
        if (lite_bresp !== 2'b10)
            fail("access cut by a core reset not answered with SLVERR");
        #0.1;
        lite_bready = 1'b0;
        model_reset();

        // A read offered during the core reset is taken only after it
        lite_cycles(3);
        release_and_probe(0);
        read_all();
        check_slot_vectors();

        // Protocol reset keeps the registers
        for (int index = 0; index < 20; index++)
            write_checked(12'h100 + 12'($urandom_range(0, 63) * 4), $urandom(), 4'hF);
        // A write cut by the protocol reset is never made, then or later
        for (int pass = 0; pass < 2; pass++) begin
            pulse_event(0, 3);
            if (pass == 1)
                read_checked(12'h000);
            lite_awaddr  = 12'h014;
            lite_wdata   = 32'h0;
            lite_wstrb   = 4'hF;
            lite_awvalid = 1'b1;
            lite_wvalid  = 1'b1;
            do @(posedge clk_lite); while (!(lite_awready && lite_wready));
            #0.1;
            lite_pin_n   = 1'b0;
            lite_awvalid = 1'b0;
            lite_wvalid  = 1'b0;
            lite_cycles(4);
            release_and_probe(1);
            lite_cycles(10);
            read_checked(12'h014);
        end
        read_all();
        check_slot_vectors();

        // A core reset while the write address is being taken
        lite_awaddr  = 12'h020;
        lite_wdata   = 32'h77;
        lite_awvalid = 1'b1;
        lite_wvalid  = 1'b1;
        do begin
            @(posedge clk_lite);
            #0.1;
        end while (!lite_awready);
        core_pin_n   = 1'b0;
        @(posedge clk_lite);
        #0.1;
        lite_awvalid = 1'b0;
        lite_wvalid  = 1'b0;
        model_reset();
        lite_cycles(3);
        release_and_probe(0);
        read_all();

        // Protocol reset while idle, then traffic
        lite_pin_n = 1'b0;
        lite_cycles(3);
        release_and_probe(1);
        read_all();

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL regs: %0d errors", errors);
        $finish;
    end

    initial begin
        #1000000;
        $display("BENCH FAIL regs: watchdog");
        $finish;
    end

endmodule
