// ----------------------------------------------------------------------------
// wrf_regs.v  AXI4-Lite slave and register file
// ----------------------------------------------------------------------------

module wrf_regs (
    input  wire         clk_lite,
    input  wire         rst_lite_n,
    input  wire         rst_core_in_lite_n,
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire         rst_lite_in_core_n,
    input  wire         scan_en,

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
    output wire         lite_irq,

    output wire [7:0]   slot_valid,
    output wire [815:0] slot_base,
    output wire [159:0] slot_pitch,
    output wire [255:0] slot_size,

    output wire         flush_active,
    output reg          flush_req,
    input  wire         flush_busy,
    input  wire         fill_busy,

    input  wire         ev_accept,
    input  wire         ev_slot_error,
    input  wire         ev_shear_error,
    input  wire         ev_axi_error,
    input  wire         ev_block_done
);

    localparam [31:0] ID_VALUE = 32'h5752_4631;
    localparam [1:0]  OKAY     = 2'b00;
    localparam [1:0]  SLVERR   = 2'b10;

    // ========================================================================
    // AXI4-Lite protocol, clk_lite
    // ========================================================================

    // One access at a time. The request crosses to clk_core as a toggle with
    // its address and data held, and the answer returns as a toggle. clk_lite
    // is clk_core divided by two with aligned edges, so both directions are
    // single-cycle paths and need no synchronizer.
    localparam [2:0] LITE_IDLE  = 3'd0;
    localparam [2:0] LITE_WRITE = 3'd1;
    localparam [2:0] LITE_READ  = 3'd2;
    localparam [2:0] LITE_WAIT  = 3'd3;
    localparam [2:0] LITE_BRESP = 3'd4;
    localparam [2:0] LITE_RRESP = 3'd5;

    // Either reset clears the request toggle. The core half follows it while
    // either reset holds that half (below).
    wire lite_run = rst_lite_n & rst_core_in_lite_n;

    reg  [2:0]  lite_state;
    reg         request_toggle;
    reg         request_write;
    reg  [9:0]  request_address;
    reg  [31:0] request_data;
    reg  [3:0]  request_strobe;
    reg  [1:0]  response_code;
    reg  [31:0] read_data;
    reg         irq_level;

    reg         answer_toggle;
    reg         answer_error;
    reg  [31:0] answer_data;
    wire        irq_pending;

    wire unused_address = &{lite_awaddr[1:0], lite_araddr[1:0]};

    wire write_taken = lite_awvalid & lite_wvalid & lite_awready;
    wire read_taken  = lite_arvalid & lite_arready;
    wire answered    = answer_toggle == request_toggle;
    wire answer_okay = rst_core_in_lite_n & ~answer_error;

    always @(posedge clk_lite) begin
        if (!rst_lite_n) begin
            lite_state     <= LITE_IDLE;
            request_toggle <= 1'b0;
        end else if (!rst_core_in_lite_n) begin
            request_toggle <= 1'b0;
            if (lite_state == LITE_WAIT)
                lite_state <= request_write ? LITE_BRESP : LITE_RRESP;
            else if (lite_state == LITE_WRITE || lite_state == LITE_READ)
                lite_state <= LITE_IDLE;
            else if (lite_state == LITE_BRESP && lite_bready)
                lite_state <= LITE_IDLE;
            else if (lite_state == LITE_RRESP && lite_rready)
                lite_state <= LITE_IDLE;
        end else begin
            case (lite_state)
            LITE_IDLE:
                if (lite_awvalid && lite_wvalid)
                    lite_state <= LITE_WRITE;
                else if (lite_arvalid)
                    lite_state <= LITE_READ;
            LITE_WRITE:
                if (write_taken) begin
                    lite_state     <= LITE_WAIT;
                    request_toggle <= ~request_toggle;
                end else begin
                    lite_state <= LITE_IDLE;
                end
            LITE_READ:
                if (read_taken) begin
                    lite_state     <= LITE_WAIT;
                    request_toggle <= ~request_toggle;
                end else begin
                    lite_state <= LITE_IDLE;
                end
            LITE_WAIT:
                if (answered)
                    lite_state <= request_write ? LITE_BRESP : LITE_RRESP;
            LITE_BRESP:
                if (lite_bready)
                    lite_state <= LITE_IDLE;
            LITE_RRESP:
                if (lite_rready)
                    lite_state <= LITE_IDLE;
            default:
                lite_state <= LITE_IDLE;
            endcase
        end
    end

    // Request and response payload
    always @(posedge clk_lite) begin
        if (write_taken) begin
            request_write   <= 1'b1;
            request_address <= lite_awaddr[11:2];
            request_data    <= lite_wdata;
            request_strobe  <= lite_wstrb;
        end else if (read_taken) begin
            request_write   <= 1'b0;
            request_address <= lite_araddr[11:2];
        end
        if (lite_state == LITE_WAIT)
            read_data <= answer_okay ? answer_data : 32'd0;
    end

    always @(posedge clk_lite) begin
        if (!rst_lite_n)
            response_code <= OKAY;
        else if (lite_state == LITE_WAIT)
            response_code <= answer_okay ? OKAY : SLVERR;
    end

    always @(posedge clk_lite) begin
        if (!rst_lite_n)
            irq_level <= 1'b0;
        else
            irq_level <= irq_pending;
    end

    // Outputs are held low while either reset is asserted, so no transfer is
    // accepted and nothing is answered from logic that is in reset.
    assign lite_awready = lite_run & (lite_state == LITE_WRITE);
    assign lite_wready  = lite_run & (lite_state == LITE_WRITE);
    assign lite_arready = lite_run & (lite_state == LITE_READ);
    assign lite_bvalid  = rst_lite_n & (lite_state == LITE_BRESP);
    assign lite_bresp   = {2{rst_lite_n}} & response_code;
    assign lite_rvalid  = rst_lite_n & (lite_state == LITE_RRESP);
    assign lite_rresp   = {2{rst_lite_n}} & response_code;
    assign lite_rdata   = {32{rst_lite_n}} & read_data;
    assign lite_irq     = rst_lite_n & irq_level;

    // ========================================================================
    // Register file, clk_core
    // ========================================================================

    // ------------------------------------------------------------------------
    // Access from the protocol side
    // ------------------------------------------------------------------------

    wire core_run = rst_core_n & rst_lite_in_core_n;

    reg  seen_toggle;

    wire access     = core_run & (request_toggle != seen_toggle);
    wire reg_write  = access & request_write;
    wire slot_space = request_address[9:6] == 4'h1;
    wire [2:0] slot_select = request_address[5:3];
    wire [2:0] slot_field  = request_address[2:0];

    // Control registers sit in byte lane 0
    wire [7:0] new_bits = request_data[7:0] & {8{request_strobe[0]}};
    wire [7:0] old_mask = {8{~request_strobe[0]}};

    // While either reset holds the core half, it follows the request toggle
    // and answers every access as an error, which the protocol side returns
    // as SLVERR with zero data: an access that the register file did not
    // make is never answered OKAY.
    always @(posedge clk_core) begin
        if (!core_run) begin
            seen_toggle   <= request_toggle;
            answer_toggle <= request_toggle;
            answer_error  <= 1'b1;
        end else if (access) begin
            seen_toggle   <= request_toggle;
            answer_toggle <= request_toggle;
            answer_error  <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Control, status and interrupt registers
    // ------------------------------------------------------------------------

    wire write_ctrl       = reg_write & request_address == 10'h001;
    wire write_irq_status = reg_write & request_address == 10'h003;
    wire write_irq_enable = reg_write & request_address == 10'h004;
    wire write_err_slot   = reg_write & request_address == 10'h005;
    wire write_err_shear  = reg_write & request_address == 10'h006;
    wire write_err_axi    = reg_write & request_address == 10'h007;
    wire write_valid      = reg_write & request_address == 10'h008;

    reg  [2:0]  irq_status;
    reg  [2:0]  irq_enable;
    reg  [7:0]  valid_bits;
    reg  [31:0] block_count;
    reg  [7:0]  blocks_in_flight;

    wire [2:0]  enable_next = (irq_enable & old_mask[2:0]) | new_bits[2:0];
    wire [7:0]  valid_next  = (valid_bits & old_mask[7:0]) | new_bits[7:0];
    wire [2:0]  irq_events  = {ev_axi_error, ev_shear_error, ev_slot_error};
    wire [2:0]  irq_clear   = write_irq_status ? request_data[2:0] & {3{request_strobe[0]}} : 3'd0;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            flush_req        <= 1'b0;
            irq_status       <= 3'd0;
            irq_enable       <= 3'd0;
            valid_bits       <= 8'd0;
            block_count      <= 32'd0;
            blocks_in_flight <= 8'd0;
        end else begin
            flush_req        <= write_ctrl & request_strobe[0] & request_data[0];
            irq_status       <= (irq_status & ~irq_clear) | irq_events;
            block_count      <= block_count + {31'd0, ev_block_done};
            blocks_in_flight <= blocks_in_flight + {7'd0, ev_accept} - {7'd0, ev_block_done};
            if (write_irq_enable)
                irq_enable <= enable_next;
            if (write_valid)
                valid_bits <= valid_next;
        end
    end

    assign flush_active = flush_req | flush_busy;
    assign slot_valid   = valid_bits;
    assign irq_pending  = |(irq_status & irq_enable);

    // ------------------------------------------------------------------------
    // Error counters
    // ------------------------------------------------------------------------

    // A counter saturates at 0xFFFF. A write clears the bytes it strobes, and
    // an error in the same cycle counts after the clear.
    function [15:0] count;
        input [15:0] value;
        input        clear_low;
        input        clear_high;
        input        event_in;
        reg   [15:0] kept;
        begin
            kept  = value & {{8{~clear_high}}, {8{~clear_low}}};
            count = kept + {15'd0, event_in & (kept != 16'hFFFF)};
        end
    endfunction

    reg  [15:0] err_slot;
    reg  [15:0] err_shear;
    reg  [15:0] err_axi;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            err_slot  <= 16'd0;
            err_shear <= 16'd0;
            err_axi   <= 16'd0;
        end else begin
            err_slot  <= count(err_slot, write_err_slot & request_strobe[0], write_err_slot & request_strobe[1],
                               ev_slot_error);
            err_shear <= count(err_shear, write_err_shear & request_strobe[0], write_err_shear & request_strobe[1],
                               ev_shear_error);
            err_axi   <= count(err_axi, write_err_axi & request_strobe[0], write_err_axi & request_strobe[1],
                               ev_axi_error);
        end
    end

    // ------------------------------------------------------------------------
    // Slot registers
    // ------------------------------------------------------------------------

    // Each slot holds eight words in the register map's own layout: base of
    // planes 0 to 2 (low and high word each), pitch and size. Every byte lane
    // with implemented bits has its own clock gate, opened by a write that
    // strobes it and by the reset, so a lane needs no load multiplexer. The
    // lanes are stored inverted, because the flops have an inverted output
    // only, and this way the slot ports and the read multiplexer take it
    // without an inverter on each bit.
    function [7:0] lane_bits;
        input integer field;
        input integer lane;
        begin
            if (field == 1 || field == 3 || field == 5)
                lane_bits = lane == 0 ? 8'hFF : 8'h00;
            else if (field == 6)
                lane_bits = lane == 0 || lane == 2 ? 8'hC0 : 8'hFF;
            else if (field == 7)
                lane_bits = 8'hFF;
            else
                lane_bits = lane == 0 ? 8'hC0 : 8'hFF;
        end
    endfunction

    wire [31:0]   lane_data = request_data & {32{rst_core_n}};
    wire [2047:0] slot_words;

    genvar s;
    genvar f;
    genvar b;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_slot
            wire [255:0] words;

            for (f = 0; f < 8; f = f + 1) begin : g_field
                wire word_write = reg_write & slot_space & slot_select == s & slot_field == f;

                for (b = 0; b < 4; b = b + 1) begin : g_lane
                    localparam [7:0] BITS = lane_bits(f, b);

                    if (BITS != 8'd0) begin : g_bits
                        wire       lane_clk;
                        reg  [7:0] value_n;

                        wrf_clock_gate u_gate (
                            .clk       (clk_core),
                            .enable    (~rst_core_n | (word_write & request_strobe[b])),
                            .scan_en   (scan_en),
                            .gated_clk (lane_clk)
                        );

                        always @(posedge lane_clk)
                            value_n <= ~(lane_data[8 * b +: 8] & BITS);

                        assign words[32 * f + 8 * b +: 8] = ~value_n;
                    end else begin : g_none
                        assign words[32 * f + 8 * b +: 8] = 8'd0;
                    end
                end
            end

            assign slot_words[256 * s +: 256] = words;

            assign slot_base[(3 * s) * 34 +: 34]     = {words[39:32], words[31:6]};
            assign slot_base[(3 * s + 1) * 34 +: 34] = {words[103:96], words[95:70]};
            assign slot_base[(3 * s + 2) * 34 +: 34] = {words[167:160], words[159:134]};
            assign slot_pitch[s * 20 +: 20]          = {words[223:214], words[207:198]};
            assign slot_size[s * 32 +: 32]           = words[255:224];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    reg  [31:0] read_value;
    reg  [31:0] slot_value;
    integer     word;

    // Slot word, a one-hot AND-OR select
    always @(*) begin
        slot_value = 32'd0;
        for (word = 0; word < 64; word = word + 1)
            slot_value = slot_value | ({32{{slot_select, slot_field} == word[5:0]}} & slot_words[32 * word +: 32]);
    end

    always @(*) begin
        if (slot_space)
            read_value = slot_value;
        else begin
            case (request_address)
            10'h000: read_value = ID_VALUE;
            10'h001: read_value = {31'd0, flush_active};
            10'h002: read_value = {30'd0, flush_active, blocks_in_flight == 8'd0 && !fill_busy};
            10'h003: read_value = {29'd0, irq_status};
            10'h004: read_value = {29'd0, irq_enable};
            10'h005: read_value = {16'd0, err_slot};
            10'h006: read_value = {16'd0, err_shear};
            10'h007: read_value = {16'd0, err_axi};
            10'h008: read_value = {24'd0, valid_bits};
            10'h009: read_value = block_count;
            default: read_value = 32'd0;
            endcase
        end
    end

    always @(posedge clk_core) begin
        if (access)
            answer_data <= read_value;
    end

endmodule
