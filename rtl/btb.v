module btb #(
    parameter REGION_ENTRIES = 80,
    parameter RING_NODE_ID   = 6'd1
) (
    // core clock and reset
    input  wire        clk,
    input  wire        rst_n,

    // fetch and prediction, north edge
    input  wire        fetch_valid,
    input  wire [47:0] fetch_addr,
    output wire        fetch_ready,
    output wire        pred_valid,
    output wire        pred_hit,
    output wire [3:0]  pred_position,
    output wire [47:0] pred_target,

    // resolved branches, east edge
    input  wire        upd_valid,
    input  wire [47:0] upd_pc,
    input  wire [47:0] upd_target,
    input  wire        upd_taken,
    output wire        upd_ready,

    // configuration ring, west edge
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_in_valid,
    input  wire [47:0] ring_in_data,
    output wire        ring_out_valid,
    output wire [47:0] ring_out_data,

    // scan, south edge
    input  wire        scan_enable,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    localparam PTR_W = (REGION_ENTRIES > 64) ? 7 : 6;
    localparam TAG_W = 15 - PTR_W;

    // resets
    wire reset;
    wire ring_reset;

    reset_sync u_core_reset (
        .clk   (clk),
        .rst_n (rst_n),
        .reset (reset)
    );

    reset_sync u_ring_reset (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .reset (ring_reset)
    );

    // lookup front end
    wire             fetch_ready_reg;
    wire             lookup_block;
    wire             stall_request;
    wire [7:0]       lookup_banks;
    wire [7:0]       lookup_row;
    wire [TAG_W-1:0] lookup_tag;
    wire [3:0]       lookup_offset;
    wire             select_valid;
    wire [2:0]       select_bank;
    wire             target_valid;
    wire             lookup_pipe_empty;

    btb_lookup #(
        .REGION_ENTRIES (REGION_ENTRIES)
    ) u_lookup (
        .clk               (clk),
        .reset             (reset),
        .fetch_valid       (fetch_valid),
        .fetch_addr        (fetch_addr),
        .fetch_ready_reg   (fetch_ready_reg),
        .lookup_block      (lookup_block),
        .stall_request     (stall_request),
        .lookup_banks      (lookup_banks),
        .lookup_row        (lookup_row),
        .lookup_tag        (lookup_tag),
        .lookup_offset     (lookup_offset),
        .select_valid      (select_valid),
        .select_bank       (select_bank),
        .target_valid      (target_valid),
        .lookup_pipe_empty (lookup_pipe_empty)
    );

    assign fetch_ready = fetch_ready_reg & ~reset;

    // bank arbiter, the lookup owns its bank in l1
    wire               bank_request;
    wire               bank_write;
    wire [2:0]         bank_index;
    wire [7:0]         bank_row;
    wire [TAG_W-1:0]   bank_tag;
    wire [3:0]         bank_slot;
    wire [31:0]        bank_entry;
    wire [7:0]         bank_replace_mask;
    wire [7:0]         bank_zero_mask;
    wire               clear_write;
    wire [7:0]         clear_row;
    wire               bank_grant = bank_request & ~lookup_banks[bank_index] & ~clear_write;

    // banks
    wire [7:0]         bank_hit;
    wire [8*4-1:0]     bank_slot_found;
    wire [8*12-1:0]    bank_low_target;
    wire [8*PTR_W-1:0] bank_region;
    wire [8*8-1:0]     bank_valid_ways;
    wire [8*8-1:0]     bank_match_ways;
    wire [64*PTR_W-1:0] bank_way_regions;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : gen_bank
            btb_bank #(
                .REGION_ENTRIES (REGION_ENTRIES)
            ) u_bank (
                .clk                 (clk),
                .reset               (reset),
                .scan_enable         (scan_enable),
                .lookup_here         (lookup_banks[k]),
                .lookup_row          (lookup_row),
                .lookup_tag          (lookup_tag),
                .lookup_offset       (lookup_offset),
                .update_here         (bank_grant & (bank_index == k)),
                .update_write        (bank_write),
                .update_row          (bank_row),
                .update_tag          (bank_tag),
                .update_slot         (bank_slot),
                .update_entry        (bank_entry),
                .update_replace_mask (bank_replace_mask),
                .update_zero_mask    (bank_zero_mask),
                .clear_write         (clear_write),
                .clear_row           (clear_row),
                .result_hit          (bank_hit[k]),
                .result_slot         (bank_slot_found[4*k +: 4]),
                .result_low_target   (bank_low_target[12*k +: 12]),
                .result_region       (bank_region[PTR_W*k +: PTR_W]),
                .update_valid_ways   (bank_valid_ways[8*k +: 8]),
                .update_match_ways   (bank_match_ways[8*k +: 8]),
                .update_regions      (bank_way_regions[8*PTR_W*k +: 8*PTR_W])
            );
        end
    endgenerate

    // l3 and l4
    wire             target_hit;
    wire [3:0]       target_slot;
    wire [11:0]      target_low_target;
    wire [PTR_W-1:0] target_region;
    wire [PTR_W-1:0] region_lookup_pointer;
    wire [33:0]      region_lookup_value;

    btb_bank_select #(
        .REGION_ENTRIES (REGION_ENTRIES)
    ) u_select (
        .clk               (clk),
        .reset             (reset),
        .select_valid      (select_valid),
        .select_bank       (select_bank),
        .bank_hit          (bank_hit),
        .bank_slot         (bank_slot_found),
        .bank_low_target   (bank_low_target),
        .bank_region       (bank_region),
        .target_hit        (target_hit),
        .target_slot       (target_slot),
        .target_low_target (target_low_target),
        .target_region     (target_region)
    );

    btb_target #(
        .REGION_ENTRIES (REGION_ENTRIES)
    ) u_target (
        .clk                   (clk),
        .reset                 (reset),
        .target_valid          (target_valid),
        .target_hit            (target_hit),
        .target_slot           (target_slot),
        .target_low_target     (target_low_target),
        .target_region         (target_region),
        .region_lookup_pointer (region_lookup_pointer),
        .region_lookup_value   (region_lookup_value),
        .pred_valid            (pred_valid),
        .pred_hit              (pred_hit),
        .pred_position         (pred_position),
        .pred_target           (pred_target)
    );

    // result of an update read, two cycles after its grant
    reg                read_pending;
    reg  [2:0]         read_pending_bank;
    reg                bank_result_valid;
    reg  [2:0]         bank_result_index;

    always @(posedge clk) begin
        read_pending      <= ~reset & bank_grant & ~bank_write;
        bank_result_valid <= ~reset & read_pending;
    end

    always @(posedge clk) begin
        read_pending_bank <= bank_index;
        bank_result_index <= read_pending_bank;
    end

    wire [7:0]         bank_result_valid_ways = bank_valid_ways[8*bank_result_index +: 8];
    wire [7:0]         bank_result_match_ways = bank_match_ways[8*bank_result_index +: 8];
    wire [8*PTR_W-1:0] bank_result_regions    = bank_way_regions[8*PTR_W*bank_result_index +: 8*PTR_W];

    // update path
    wire        upd_ready_reg;
    wire        clear_request;
    wire        clear_active;
    wire [6:0]  region_ring_index;
    wire [33:0] region_ring_value;
    wire [14:0] region_ring_count;
    wire        region_ring_reclaim;
    wire        update_idle;
    wire        reclaim_active;
    wire [6:0]  reclaim_entry;
    wire [4:0]  queue_count;
    wire [14:0] valid_entries;
    wire        ev_dropped;
    wire        ev_invalidated;
    wire        ev_discarded;
    wire [4:0]  ev_discarded_count;
    wire        ev_reclaim_done;
    wire        ev_applied;
    wire        ev_stall;

    btb_update #(
        .REGION_ENTRIES (REGION_ENTRIES)
    ) u_update (
        .clk                    (clk),
        .reset                  (reset),
        .scan_enable            (scan_enable),
        .upd_valid              (upd_valid),
        .upd_pc                 (upd_pc),
        .upd_target             (upd_target),
        .upd_taken              (upd_taken),
        .upd_ready_reg          (upd_ready_reg),
        .bank_request           (bank_request),
        .bank_write             (bank_write),
        .bank_index             (bank_index),
        .bank_row               (bank_row),
        .bank_tag               (bank_tag),
        .bank_slot              (bank_slot),
        .bank_entry             (bank_entry),
        .bank_replace_mask      (bank_replace_mask),
        .bank_zero_mask         (bank_zero_mask),
        .bank_grant             (bank_grant),
        .bank_result_valid      (bank_result_valid),
        .bank_result_valid_ways (bank_result_valid_ways),
        .bank_result_match_ways (bank_result_match_ways),
        .bank_result_regions    (bank_result_regions),
        .clear_request          (clear_request),
        .clear_active           (clear_active),
        .clear_write            (clear_write),
        .clear_row              (clear_row),
        .lookup_block           (lookup_block),
        .lookup_pipe_empty      (lookup_pipe_empty),
        .stall_request          (stall_request),
        .region_lookup_pointer  (region_lookup_pointer),
        .region_lookup_value    (region_lookup_value),
        .region_ring_index      (region_ring_index),
        .region_ring_value      (region_ring_value),
        .region_ring_count      (region_ring_count),
        .region_ring_reclaim    (region_ring_reclaim),
        .update_idle            (update_idle),
        .reclaim_active         (reclaim_active),
        .reclaim_entry          (reclaim_entry),
        .queue_count            (queue_count),
        .valid_entries          (valid_entries),
        .ev_dropped             (ev_dropped),
        .ev_invalidated         (ev_invalidated),
        .ev_discarded           (ev_discarded),
        .ev_discarded_count     (ev_discarded_count),
        .ev_reclaim_done        (ev_reclaim_done),
        .ev_applied             (ev_applied),
        .ev_stall               (ev_stall)
    );

    assign upd_ready = upd_ready_reg & ~reset;

    // ring registers and node
    wire        ring_req;
    wire        ring_write;
    wire [7:0]  ring_addr;
    wire [31:0] ring_wdata;
    wire        core_ack;
    wire        core_error;
    wire [31:0] core_rdata;
    wire        core_busy;

    btb_core_regs #(
        .REGION_ENTRIES (REGION_ENTRIES)
    ) u_regs (
        .clk                 (clk),
        .reset               (reset),
        .scan_enable         (scan_enable),
        .ring_req            (ring_req),
        .ring_write          (ring_write),
        .ring_addr           (ring_addr),
        .ring_wdata          (ring_wdata),
        .core_ack            (core_ack),
        .core_error          (core_error),
        .core_rdata          (core_rdata),
        .core_busy           (core_busy),
        .clear_request       (clear_request),
        .clear_active        (clear_active),
        .update_idle         (update_idle),
        .reclaim_active      (reclaim_active),
        .reclaim_entry       (reclaim_entry),
        .queue_count         (queue_count),
        .valid_entries       (valid_entries),
        .ev_dropped          (ev_dropped),
        .ev_invalidated      (ev_invalidated),
        .ev_discarded        (ev_discarded),
        .ev_discarded_count  (ev_discarded_count),
        .ev_reclaim_done     (ev_reclaim_done),
        .ev_applied          (ev_applied),
        .ev_stall            (ev_stall),
        .region_ring_index   (region_ring_index),
        .region_ring_value   (region_ring_value),
        .region_ring_count   (region_ring_count),
        .region_ring_reclaim (region_ring_reclaim)
    );

    btb_ring_node #(
        .NODE_ID (RING_NODE_ID)
    ) u_ring (
        .ring_clk       (ring_clk),
        .ring_reset     (ring_reset),
        .scan_enable    (scan_enable),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .ring_req       (ring_req),
        .ring_write     (ring_write),
        .ring_addr      (ring_addr),
        .ring_wdata     (ring_wdata),
        .core_ack       (core_ack),
        .core_error     (core_error),
        .core_rdata     (core_rdata),
        .core_busy      (core_busy)
    );

    // the layout stitches the chains and gates them with scan_enable
    assign scan_out = 16'b0;

endmodule
