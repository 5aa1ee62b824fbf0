module btb_core_regs #(
    parameter REGION_ENTRIES = 64
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_enable,

    // handshake from the ring domain
    input  wire        ring_req,
    input  wire        ring_write,
    input  wire [7:0]  ring_addr,
    // only bit 0 (CONTROL.CLEAR) is ever written
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] ring_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         core_ack,
    output reg         core_error,
    output reg  [31:0] core_rdata,
    output reg         core_busy,

    // clear
    output reg         clear_request,
    input  wire        clear_active,

    // status and events
    input  wire        update_idle,
    input  wire        reclaim_active,
    input  wire [6:0]  reclaim_entry,
    input  wire [4:0]  queue_count,
    input  wire [14:0] valid_entries,
    input  wire        ev_dropped,
    input  wire        ev_invalidated,
    input  wire        ev_discarded,
    input  wire [4:0]  ev_discarded_count,
    input  wire        ev_reclaim_done,
    input  wire        ev_applied,
    input  wire        ev_stall,

    // region table read port
    output reg  [6:0]  region_ring_index,
    input  wire [33:0] region_ring_value,
    input  wire [14:0] region_ring_count,
    input  wire        region_ring_reclaim
);

    localparam [7:0] ADDR_ID      = 8'h00;
    localparam [7:0] ADDR_CONTROL = 8'h01;
    localparam [7:0] ADDR_STATUS  = 8'h02;
    localparam [7:0] ADDR_VALID   = 8'h03;
    localparam [7:0] ADDR_COUNTER = 8'h04;
    localparam [7:0] VALUE_BASE   = 8'h40;
    localparam [7:0] STATE_BASE   = 8'h90;
    localparam [7:0] REGIONS      = REGION_ENTRIES[7:0];
    localparam       COUNTERS     = 6;

    // request from the ring
    wire req_seen;

    synchronizer u_req_sync (
        .clk (clk),
        .d   (ring_req),
        .q   (req_seen)
    );

    reg  reading;
    reg  clear_pending;

    wire accept  = req_seen & ~core_ack & ~core_busy & ~reading;
    wire issue   = clear_pending & ~core_ack;

    // command registers
    reg        command_write;
    reg  [7:0] command_addr;
    reg        command_clear;
    wire [6:0] region_base   = (ring_addr >= STATE_BASE) ? STATE_BASE[6:0] : VALUE_BASE[6:0];
    wire [6:0] region_offset = ring_addr[6:0] - region_base;
    wire       command_clock;

    clock_gate u_command_gate (
        .clk         (clk),
        .enable      (accept | reset),
        .test_enable (scan_enable),
        .gated_clk   (command_clock)
    );

    always @(posedge command_clock) begin
        if (reset) begin
            command_write     <= 1'b0;
            command_addr      <= 8'b0;
            command_clear     <= 1'b0;
            region_ring_index <= 7'b0;
        end else begin
            command_write     <= ring_write;
            command_addr      <= ring_addr;
            command_clear     <= ring_wdata[0];
            region_ring_index <= region_offset;
        end
    end

    // event counters
    // events are registered first, so the counters start a cycle late and stay
    // off the paths of the update sequencer
    reg  [COUNTERS-1:0]    event_pulse;
    reg  [4:0]             discarded_count;

    always @(posedge clk) begin
        if (reset) begin
            event_pulse     <= {COUNTERS{1'b0}};
            discarded_count <= 5'b0;
        end else begin
            event_pulse     <= {ev_stall, ev_applied, ev_reclaim_done, ev_discarded, ev_invalidated, ev_dropped};
            discarded_count <= ev_discarded_count & {5{ev_discarded}};
        end
    end

    wire [16*COUNTERS-1:0] event_counts;
    wire [16*8-1:0]        counter_file = {{16*(8-COUNTERS){1'b0}}, event_counts};

    genvar i;
    generate
        for (i = 0; i < COUNTERS; i = i + 1) begin : gen_counter
            reg  [15:0] count;
            wire [4:0]  amount = (i == 2) ? discarded_count : {4'b0, event_pulse[i]};
            wire [16:0] sum = {1'b0, count} + {12'b0, amount};
            wire        counter_clock;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (event_pulse[i] | reset),
                .test_enable (scan_enable),
                .gated_clk   (counter_clock)
            );

            always @(posedge counter_clock) begin
                if (reset)
                    count <= 16'b0;
                else if (sum[16])
                    count <= 16'hffff;
                else
                    count <= sum[15:0];
            end

            assign event_counts[16*i +: 16] = count;
        end
    endgenerate

    // register read
    wire value_hit = (command_addr >= VALUE_BASE) && (command_addr < VALUE_BASE + REGIONS);
    wire state_hit = (command_addr >= STATE_BASE) && (command_addr < STATE_BASE + REGIONS);
    wire [7:0] counter_offset = command_addr - ADDR_COUNTER;
    reg  [31:0] read_data;
    reg         readable;

    always @(*) begin
        read_data = 32'b0;
        readable  = 1'b1;
        if (command_addr == ADDR_ID)
            read_data = {8'h4a, REGIONS, 8'd8, 8'd11};
        else if (command_addr == ADDR_STATUS)
            read_data = {11'b0, queue_count, 1'b0, reclaim_entry, 6'b0, reclaim_active, update_idle};
        else if (command_addr == ADDR_VALID)
            read_data = {17'b0, valid_entries};
        else if (counter_offset < COUNTERS)
            read_data = {16'b0, counter_file[16*counter_offset[2:0] +: 16]};
        else if (value_hit)
            read_data = region_ring_value[31:0];
        else if (state_hit)
            read_data = {region_ring_reclaim, 13'b0, region_ring_value[33:32], 1'b0, region_ring_count};
        else
            readable = 1'b0;
    end

    wire write_ok = command_addr == ADDR_CONTROL;

    // answer registers
    // not reset on purpose, because the ring node samples them while its
    // copy of core_ack still shows 1, which can lag a core reset by two ring cycles
    wire answer_clock;

    clock_gate u_answer_gate (
        .clk         (clk),
        .enable      (reading),
        .test_enable (scan_enable),
        .gated_clk   (answer_clock)
    );

    always @(posedge answer_clock) begin
        core_error <= command_write ? ~write_ok : ~readable;
        core_rdata <= command_write ? 32'b0 : read_data;
    end

    // handshake and clear
    // a ring clear is issued only after its handshake has ended, so the ring
    // cannot see core_busy before it has taken the acknowledge
    always @(posedge clk) begin
        if (reset) begin
            reading       <= 1'b0;
            core_ack      <= 1'b0;
            clear_pending <= 1'b0;
            clear_request <= 1'b0;
            core_busy     <= 1'b1;
        end else begin
            reading       <= accept;
            core_ack      <= req_seen & (reading | core_ack);
            clear_pending <= (reading & command_write & write_ok & command_clear) | (clear_pending & ~issue);
            clear_request <= issue;
            core_busy     <= issue | clear_request | clear_active;
        end
    end

endmodule
