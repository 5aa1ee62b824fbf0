module btb_update #(
    parameter  REGION_ENTRIES = 64,
    localparam PTR_W = (REGION_ENTRIES > 64) ? 7 : 6,
    localparam TAG_W = 15 - PTR_W
) (
    input  wire               clk,
    input  wire               reset,
    input  wire               scan_enable,

    // update port
    input  wire               upd_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [47:0]        upd_pc,
    input  wire [47:0]        upd_target,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire               upd_taken,
    output wire               upd_ready_reg,

    // bank command
    output reg                bank_request,
    output reg                bank_write,
    output reg  [2:0]         bank_index,
    output reg  [7:0]         bank_row,
    output reg  [TAG_W-1:0]   bank_tag,
    output reg  [3:0]         bank_slot,
    output wire [31:0]        bank_entry,
    output reg  [7:0]         bank_replace_mask,
    output reg  [7:0]         bank_zero_mask,
    input  wire               bank_grant,

    // read result
    input  wire               bank_result_valid,
    input  wire [7:0]         bank_result_valid_ways,
    input  wire [7:0]         bank_result_match_ways,
    input  wire [8*PTR_W-1:0] bank_result_regions,

    // clear
    input  wire               clear_request,
    output reg                clear_active,
    output reg                clear_write,
    output reg  [7:0]         clear_row,
    output wire               lookup_block,
    input  wire               lookup_pipe_empty,
    output reg                stall_request,

    // region table read ports
    input  wire [PTR_W-1:0]   region_lookup_pointer,
    output wire [33:0]        region_lookup_value,
    input  wire [6:0]         region_ring_index,
    output wire [33:0]        region_ring_value,
    output wire [14:0]        region_ring_count,
    output wire               region_ring_reclaim,

    // status and events
    output wire               update_idle,
    output reg                reclaim_active,
    output reg  [6:0]         reclaim_entry,
    output wire [4:0]         queue_count,
    output reg  [14:0]        valid_entries,
    output wire               ev_dropped,
    output wire               ev_invalidated,
    output wire               ev_discarded,
    output wire [4:0]         ev_discarded_count,
    output wire               ev_reclaim_done,
    output wire               ev_applied,
    output wire               ev_stall
);

    localparam         PC_W       = TAG_W + 15;
    localparam integer LAST_ENTRY = REGION_ENTRIES - 1;
    localparam integer COPIES     = 4;

    // sequencer state
    reg         waiting;
    reg         deciding;
    reg         step_walk;
    reg  [10:0] walk_set;
    reg  [3:0]  wait_count;
    reg         first_drain;

    wire        reading     = bank_request & ~bank_write;
    wire        idle        = ~bank_request & ~waiting & ~deciding;
    wire        write_grant = bank_grant & bank_write;

    // queue
    wire              head_valid;
    wire [PC_W-1:0]   head_pc;
    wire [47:2]       head_target;
    wire              head_taken;
    wire [4:0]        occupancy;
    wire              clear_done = clear_write & (&clear_row);
    // a walk step waits for an empty queue, or alternates with branches while the queue is full
    wire              start_walk = idle & ~clear_active & reclaim_active & (~|occupancy | (occupancy[4] & ~step_walk));
    wire              pop        = idle & ~clear_active & head_valid & ~start_walk;
    wire              start      = pop | start_walk;

    btb_update_queue #(
        .PC_W (PC_W)
    ) u_queue (
        .clk           (clk),
        .reset         (reset),
        .scan_enable   (scan_enable),
        .upd_valid     (upd_valid),
        .upd_pc        (upd_pc[PC_W+1:2]),
        .upd_target    (upd_target[47:2]),
        .upd_taken     (upd_taken),
        .upd_ready_reg (upd_ready_reg),
        .block         (clear_request | clear_active),
        .flush         (first_drain),
        .pop           (pop),
        .head_valid    (head_valid),
        .head_pc       (head_pc),
        .head_target   (head_target),
        .head_taken    (head_taken),
        .occupancy     (occupancy)
    );

    assign queue_count = occupancy;

    // branch in process
    reg  [COPIES*34-1:0] target_value;
    reg  [11:0]          target_low;
    reg                  taken;

    always @(posedge clk) begin
        if (start) begin
            bank_index <= start_walk ? walk_set[2:0] : head_pc[6:4];
            bank_row   <= start_walk ? walk_set[10:3] : head_pc[14:7];
        end
        if (pop) begin
            bank_tag     <= head_pc[TAG_W+14:15];
            bank_slot    <= head_pc[3:0];
            target_value <= {COPIES{head_target[47:14]}};
            target_low   <= head_target[13:2];
            taken        <= head_taken;
        end
    end

    always @(posedge clk) begin
        if (reset)
            walk_set <= 11'd0;
        else if (start_walk)
            walk_set <= walk_set + 11'd1;
    end

    // region table
    wire             region_ok;
    wire [PTR_W-1:0] region_index;
    wire             reclaim_done;
    wire             rotate_found;
    wire [6:0]       rotate_index;
    reg              write_done;
    reg              write_install;
    reg  [PTR_W-1:0] decrement_index;
    reg  [3:0]       decrement_amount;
    reg  [6:0]       reclaim_next;

    btb_region_table #(
        .REGION_ENTRIES (REGION_ENTRIES),
        .COPIES         (COPIES)
    ) u_region (
        .clk              (clk),
        .reset            (reset),
        .scan_enable      (scan_enable),
        .clear            (clear_write),
        .search_values    (target_value),
        .search_found     (region_ok),
        .search_index     (region_index),
        .value_write      (write_grant),
        .count_write      (write_done),
        .increment        (write_install),
        .increment_index  (region_index),
        .decrement_index  (decrement_index),
        .decrement_amount (decrement_amount),
        .reclaim_active   (reclaim_active),
        .reclaim_index    (reclaim_entry),
        .reclaim_done     (reclaim_done),
        .rotate_start     (reclaim_next),
        .rotate_found     (rotate_found),
        .rotate_index     (rotate_index),
        .lookup_pointer   (region_lookup_pointer),
        .lookup_value     (region_lookup_value),
        .ring_index       (region_ring_index),
        .ring_value       (region_ring_value),
        .ring_count       (region_ring_count),
        .ring_reclaim     (region_ring_reclaim)
    );

    // replacement state
    wire [63:0] plru_row;
    reg  [63:0] plru_merged;
    reg  [6:0]  plru_new;

    integer b;
    always @(*) begin
        plru_merged = plru_row;
        for (b = 0; b < 8; b = b + 1) begin
            if (bank_index == b[2:0])
                plru_merged[8*b +: 8] = {1'b0, plru_new};
        end
    end

    sram_256x64 u_plru (
        .clk   (clk),
        .ce    (clear_write | (bank_grant & (~bank_write | write_install))),
        .we    (clear_write | bank_write),
        .addr  (clear_write ? clear_row : bank_row),
        .wdata ({64{~clear_write}} & plru_merged),
        .rdata (plru_row)
    );

    // read result
    reg  [7:0]         result_valid_ways;
    reg  [7:0]         result_match_ways;
    reg  [8*PTR_W-1:0] result_regions;
    reg  [6:0]         result_plru;

    always @(posedge clk) begin
        if (bank_result_valid) begin
            result_valid_ways <= bank_result_valid_ways;
            result_match_ways <= bank_result_match_ways;
            result_regions    <= bank_result_regions;
            result_plru       <= plru_row[8*bank_index +: 7];
        end
    end

    // hit way, first invalid way and victim
    reg  [2:0] hit_way;
    reg  [2:0] first_invalid;
    reg  [7:0] walk_mask;
    reg  [3:0] walk_count;
    integer w;

    always @(*) begin
        hit_way       = 3'd0;
        first_invalid = 3'd0;
        walk_count    = 4'd0;
        for (w = 7; w >= 0; w = w - 1) begin
            hit_way = hit_way | ({3{result_match_ways[w]}} & w[2:0]);
            if (~result_valid_ways[w])
                first_invalid = w[2:0];
            walk_mask[w] = result_valid_ways[w] & (result_regions[PTR_W*w +: PTR_W] == reclaim_entry[PTR_W-1:0]);
            walk_count   = walk_count + {3'd0, walk_mask[w]};
        end
    end

    wire       hit         = |result_match_ways;
    wire       any_invalid = ~&result_valid_ways;
    wire       victim_half = result_plru[0];
    wire       victim_pair = result_plru[1 + {1'b0, victim_half}];
    wire [2:0] victim      = {victim_half, victim_pair, result_plru[3 + {1'b0, victim_half, victim_pair}]};

    wire [2:0]       way         = hit ? hit_way : any_invalid ? first_invalid : victim;
    wire [7:0]       way_mask    = 8'd1 << way;
    wire [PTR_W-1:0] way_region  = result_regions[PTR_W*way +: PTR_W];
    wire             install     = ~step_walk & taken & region_ok;
    wire             evict       = hit | (install & ~any_invalid);
    wire             write_needed = step_walk ? |walk_mask : hit | install;

    // a use points the three bits on the path away from the way
    reg  [6:0] plru_used;

    always @(*) begin
        plru_used                         = result_plru;
        plru_used[0]                      = ~way[2];
        plru_used[1 + {1'b0, way[2]}]     = ~way[1];
        plru_used[3 + {1'b0, way[2:1]}]   = ~way[0];
    end

    // write command
    always @(posedge clk) begin
        if (deciding) begin
            bank_replace_mask <= {8{install}} & way_mask;
            bank_zero_mask    <= step_walk ? walk_mask : {8{hit & ~install}} & way_mask;
            decrement_index   <= step_walk ? reclaim_entry[PTR_W-1:0] : way_region;
            decrement_amount  <= step_walk ? walk_count : {3'd0, evict};
            write_install     <= install;
            plru_new          <= plru_used;
        end
    end

    assign bank_entry = {1'b1, bank_tag, bank_slot, target_low, region_index};

    // sequencer
    wire abandon = first_drain & reading & ~bank_grant;

    always @(posedge clk) begin
        if (reset) begin
            bank_request <= 1'b0;
            bank_write   <= 1'b0;
            waiting      <= 1'b0;
            deciding     <= 1'b0;
        end else begin
            bank_request <= start | (deciding & write_needed) | (bank_request & ~bank_grant & ~abandon);
            bank_write   <= (deciding & write_needed) | (bank_write & ~bank_grant);
            waiting      <= (reading & bank_grant) | (waiting & ~bank_result_valid);
            deciding     <= waiting & bank_result_valid;
        end
    end

    always @(posedge clk) begin
        if (reset)
            step_walk <= 1'b0;
        else if (start)
            step_walk <= start_walk;
    end

    // one stall pulse for every 16 cycles a command waits
    always @(posedge clk) begin
        if (reset) begin
            wait_count    <= 4'd0;
            stall_request <= 1'b0;
        end else begin
            wait_count    <= (bank_request & ~bank_grant) ? wait_count + 4'd1 : 4'd0;
            stall_request <= bank_request & ~bank_grant & (&wait_count);
        end
    end

    // reclaim
    wire failed        = deciding & ~step_walk & taken & ~region_ok;
    wire reclaim_start = failed & ~reclaim_active & ~clear_active & rotate_found;

    always @(posedge clk) begin
        if (reset | first_drain)
            reclaim_active <= 1'b0;
        else
            reclaim_active <= reclaim_start | (reclaim_active & ~reclaim_done);
    end

    always @(posedge clk) begin
        if (reset | clear_write) begin
            reclaim_entry <= 7'd0;
            reclaim_next  <= 7'd0;
        end else if (reclaim_start) begin
            reclaim_entry <= rotate_index;
            reclaim_next  <= (rotate_index == LAST_ENTRY[6:0]) ? 7'd0 : rotate_index + 7'd1;
        end
    end

    // Counts and valid_entries change in the cycle after the write grant, to keep
    // the arbiter off the count adders. The pop comes at the earliest in that same
    // cycle, and the search compares in the cycle after the pop, so it never sees
    // a count in flux. An entry freed by a write granted in cycle g reads 0 from
    // g+2 and gets a new value at the end of g+6 at the earliest, while a lookup
    // that read the old way did so before g and reads the value by g+2.
    always @(posedge clk) begin
        if (reset)
            write_done <= 1'b0;
        else
            write_done <= write_grant;
    end

    // valid ways, carry select
    wire [5:0]  valid_low  = {2'b00, valid_entries[3:0]} + {5'd0, write_install} - {2'b00, decrement_amount};
    wire [10:0] valid_up   = valid_entries[14:4] + 11'd1;
    wire [10:0] valid_down = valid_entries[14:4] - 11'd1;

    always @(posedge clk) begin
        if (reset | clear_write)
            valid_entries <= 15'd0;
        else if (write_done & valid_low[5])
            valid_entries <= {valid_down, valid_low[3:0]};
        else if (write_done & valid_low[4])
            valid_entries <= {valid_up, valid_low[3:0]};
        else if (write_done)
            valid_entries[3:0] <= valid_low[3:0];
    end

    // clear, after reset or on request once the step in flight is written.
    // lookup_pipe_empty is low while fetch_ready is high, so no lookup enters the
    // pipe after the first clear write, and it is never 1 in the drain's first cycle.
    wire clear_start = clear_active & ~clear_write & idle & lookup_pipe_empty;

    always @(posedge clk) begin
        if (reset) begin
            clear_active <= 1'b1;
            clear_write  <= 1'b1;
            clear_row    <= 8'd0;
            first_drain  <= 1'b0;
        end else begin
            clear_active <= clear_request | (clear_active & ~clear_done);
            clear_write  <= clear_start | (clear_write & ~clear_done);
            clear_row    <= clear_row + {7'd0, clear_write};
            first_drain  <= clear_request;
        end
    end

    assign lookup_block = clear_active;

    // status and events
    assign update_idle        = ~|occupancy & idle & ~reclaim_active;
    assign ev_applied         = deciding & ~step_walk;
    assign ev_dropped         = failed & ~hit;
    assign ev_invalidated     = failed & hit;
    assign ev_discarded       = first_drain;
    assign ev_discarded_count = occupancy + {4'd0, abandon & ~step_walk};
    assign ev_reclaim_done    = reclaim_done;
    assign ev_stall           = stall_request;

endmodule
