module btb_region_table #(
    parameter  REGION_ENTRIES = 64,
    localparam PTR_W = (REGION_ENTRIES > 64) ? 7 : 6
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             scan_enable,
    input  wire             clear,

    // search by value
    input  wire [33:0]      search_value,
    output reg              match_found,
    output reg  [PTR_W-1:0] match_index,
    output reg              free_found,
    output reg  [PTR_W-1:0] free_index,

    // count changes of one write
    input  wire             increment,
    input  wire [PTR_W-1:0] increment_index,
    input  wire             decrement,
    input  wire [PTR_W-1:0] decrement_index,
    input  wire [3:0]       decrement_amount,

    // reclaim
    input  wire             reclaim_active,
    input  wire [6:0]       reclaim_index,
    output wire             reclaim_done,
    input  wire [6:0]       rotate_start,
    output reg              rotate_found,
    output reg  [6:0]       rotate_index,

    // read ports
    input  wire [PTR_W-1:0] lookup_pointer,
    output reg  [33:0]      lookup_value,
    input  wire [6:0]       ring_index,
    output reg  [33:0]      ring_value,
    output reg  [14:0]      ring_count,
    output reg              ring_reclaim
);

    wire [REGION_ENTRIES*34-1:0] values;
    wire [REGION_ENTRIES*15-1:0] counts;
    wire [REGION_ENTRIES-1:0]    used;
    wire [REGION_ENTRIES-1:0]    reclaimed;
    wire [REGION_ENTRIES-1:0]    matching;
    wire [REGION_ENTRIES-1:0]    after_start;

    // count steps shared by all entries
    wire [4:0] decrement_delta = 5'd0 - {1'b0, decrement_amount};
    wire [4:0] both_delta      = 5'd1 - {1'b0, decrement_amount};

    genvar i;
    generate
        for (i = 0; i < REGION_ENTRIES; i = i + 1) begin : gen_entry
            localparam [PTR_W-1:0] INDEX      = i;
            localparam [6:0]       RING_INDEX = i;

            wire        increment_here = increment & (increment_index == INDEX);
            wire        decrement_here = decrement & (decrement_index == INDEX);
            wire [4:0]  delta          = decrement_here ? (increment_here ? both_delta : decrement_delta) : 5'd1;
            wire        value_clk;
            wire        count_clk;
            reg  [33:0] value;
            reg  [14:0] count;

            clock_gate u_value_gate (
                .clk         (clk),
                .enable      (reset | increment_here),
                .test_enable (scan_enable),
                .gated_clk   (value_clk)
            );

            clock_gate u_count_gate (
                .clk         (clk),
                .enable      (reset | clear | increment_here | decrement_here),
                .test_enable (scan_enable),
                .gated_clk   (count_clk)
            );

            // a matched entry is rewritten with its own value
            always @(posedge value_clk) begin
                value <= search_value;
            end

            always @(posedge count_clk) begin
                if (reset | clear)
                    count <= 15'd0;
                else
                    count <= count + {{10{delta[4]}}, delta};
            end

            assign values[34*i +: 34] = value;
            assign counts[15*i +: 15] = count;
            assign used[i]            = |count;
            assign reclaimed[i]       = reclaim_active & (reclaim_index == RING_INDEX);
            assign matching[i]         = used[i] & ~reclaimed[i] & (value == search_value);
            assign after_start[i]     = RING_INDEX >= rotate_start;
        end
    endgenerate

    assign reclaim_done = |(reclaimed & ~used);

    // a value is held by one searchable entry at most, so the match needs no priority
    integer k;
    always @(*) begin
        match_found = |matching;
        match_index = {PTR_W{1'b0}};
        for (k = 0; k < REGION_ENTRIES; k = k + 1) begin
            match_index = match_index | ({PTR_W{matching[k]}} & k[PTR_W-1:0]);
        end
    end

    // lowest free entry
    reg                      free_seen;
    reg [REGION_ENTRIES-1:0] free_first;

    always @(*) begin
        free_seen = 1'b0;
        for (k = 0; k < REGION_ENTRIES; k = k + 1) begin
            free_first[k] = ~used[k] & ~free_seen;
            free_seen     = free_seen | ~used[k];
        end
        free_found = free_seen;
        free_index = {PTR_W{1'b0}};
        for (k = 0; k < REGION_ENTRIES; k = k + 1) begin
            free_index = free_index | ({PTR_W{free_first[k]}} & k[PTR_W-1:0]);
        end
    end

    // first used entry at or after the start, wrapping once
    wire [2*REGION_ENTRIES-1:0] rotate_candidates = {used, used & after_start};
    reg                         rotate_seen;
    reg  [2*REGION_ENTRIES-1:0] rotate_first;

    always @(*) begin
        rotate_seen = 1'b0;
        for (k = 0; k < 2 * REGION_ENTRIES; k = k + 1) begin
            rotate_first[k] = rotate_candidates[k] & ~rotate_seen;
            rotate_seen     = rotate_seen | rotate_candidates[k];
        end
        rotate_found = rotate_seen;
        rotate_index = 7'd0;
        for (k = 0; k < REGION_ENTRIES; k = k + 1) begin
            rotate_index = rotate_index | ({7{rotate_first[k] | rotate_first[k+REGION_ENTRIES]}} & k[6:0]);
        end
    end

    // read ports
    always @(*) begin
        lookup_value = 34'd0;
        ring_value   = 34'd0;
        ring_count   = 15'd0;
        ring_reclaim = 1'b0;
        for (k = 0; k < REGION_ENTRIES; k = k + 1) begin
            lookup_value = lookup_value | ({34{lookup_pointer == k[PTR_W-1:0]}} & values[34*k +: 34]);
            ring_value   = ring_value | ({34{ring_index == k[6:0]}} & values[34*k +: 34]);
            ring_count   = ring_count | ({15{ring_index == k[6:0]}} & counts[15*k +: 15]);
            ring_reclaim = ring_reclaim | ((ring_index == k[6:0]) & reclaimed[k]);
        end
    end

endmodule
