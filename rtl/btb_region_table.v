module btb_region_table #(
    parameter  REGION_ENTRIES = 64,
    parameter  COPIES         = 4,
    localparam PTR_W = (REGION_ENTRIES > 64) ? 7 : 6
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 scan_enable,
    input  wire                 clear,

    // search by value, one copy for each group of entries
    input  wire [COPIES*34-1:0] search_values,
    output reg                  search_found,
    output reg  [PTR_W-1:0]     search_index,

    // one write, its value at value_write and its counts at count_write
    input  wire                 value_write,
    input  wire                 count_write,
    input  wire                 increment,
    input  wire [PTR_W-1:0]     increment_index,
    input  wire [PTR_W-1:0]     decrement_index,
    input  wire [3:0]           decrement_amount,

    // reclaim
    input  wire                 reclaim_active,
    input  wire [6:0]           reclaim_index,
    output wire                 reclaim_done,
    input  wire [6:0]           rotate_start,
    output reg                  rotate_found,
    output reg  [6:0]           rotate_index,

    // read ports
    input  wire [PTR_W-1:0]     lookup_pointer,
    output reg  [33:0]          lookup_value,
    input  wire [6:0]           ring_index,
    output reg  [33:0]          ring_value,
    output reg  [14:0]          ring_count,
    output reg                  ring_reclaim
);

    wire [REGION_ENTRIES*34-1:0] values;
    wire [REGION_ENTRIES*15-1:0] counts;
    wire [REGION_ENTRIES-1:0]    used;
    wire [REGION_ENTRIES-1:0]    reclaimed;
    wire [REGION_ENTRIES-1:0]    matching;
    wire [REGION_ENTRIES-1:0]    after_start;
    reg  [REGION_ENTRIES-1:0]    match_vector;
    reg  [REGION_ENTRIES-1:0]    used_vector;
    reg  [REGION_ENTRIES-1:0]    high_vector;
    reg  [REGION_ENTRIES-1:0]    increment_vector;

    wire       decrement_some = |decrement_amount;
    reg  [COPIES*5-1:0] decrement_deltas;

    // The amount is set in the decide cycle, at least two cycles before its
    // count write, so a registered copy for every group of entries is in time.
    always @(posedge clk) begin
        decrement_deltas <= {COPIES{5'd0 - {1'b0, decrement_amount}}};
    end

    genvar i;
    generate
        for (i = 0; i < REGION_ENTRIES; i = i + 1) begin : gen_entry
            localparam [PTR_W-1:0] INDEX      = i;
            localparam [6:0]       RING_INDEX = i;
            localparam integer     COPY       = i * COPIES / REGION_ENTRIES;

            wire [33:0] search_value    = search_values[34*COPY +: 34];
            wire [4:0]  decrement_delta = decrement_deltas[5*COPY +: 5];
            wire        increment_here  = increment_vector[i];
            wire        decrement_here  = decrement_some & (decrement_index == INDEX);
            wire [4:0]  delta           = increment_here ? 5'd1 : decrement_delta;
            wire        value_clk;
            wire        count_clk;
            reg  [33:0] value;
            reg  [14:0] count;

            clock_gate u_value_gate (
                .clk         (clk),
                .enable      (reset | (value_write & increment & (increment_index == INDEX))),
                .test_enable (scan_enable),
                .gated_clk   (value_clk)
            );

            clock_gate u_count_gate (
                .clk         (clk),
                .enable      (reset | clear | (count_write & (increment_here ^ decrement_here))),
                .test_enable (scan_enable),
                .gated_clk   (count_clk)
            );

            // The value is written at the grant, not with the count, because the
            // next pop can change the search value at the edge after the grant.
            // A matched entry is rewritten with its own value.
            always @(posedge value_clk) begin
                value <= search_value;
            end

            // an update decrements by 1 at most, so an increment and a decrement of one entry cancel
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
            assign matching[i]        = used[i] & ~reclaimed[i] & (value == search_value);
            assign after_start[i]     = RING_INDEX >= rotate_start;

            // The result entry is decoded a cycle after the search result, which
            // holds still until the count write.
            always @(posedge clk) begin
                increment_vector[i] <= increment & (increment_index == INDEX);
            end
        end
    endgenerate

    assign reclaim_done = |(reclaimed & ~used);

    // lowest set bit, merging halves level by level
    function [7:0] lowest;
        input [127:0] bits;
        reg   [127:0] found;
        reg   [895:0] index;
        integer       level;
        integer       node;
        begin
            found = bits;
            index = 896'd0;
            for (level = 0; level < 7; level = level + 1) begin
                for (node = 0; node < (64 >> level); node = node + 1) begin
                    if (found[2*node])
                        index[7*node +: 7] = index[14*node +: 7];
                    else
                        index[7*node +: 7] = index[14*node+7 +: 7] | (7'd1 << level);
                    found[node] = found[2*node] | found[2*node+1];
                end
            end
            lowest = {found[0], index[6:0]};
        end
    endfunction

    // search, first cycle: compare into registers
    always @(posedge clk) begin
        match_vector <= matching;
        used_vector  <= used;
        high_vector  <= used & after_start;
    end

    // second cycle: encode; a value is held by one searchable entry at most
    wire [127:0] match_bits  = {{(128-REGION_ENTRIES){1'b0}}, match_vector};
    wire [127:0] free_bits   = {{(128-REGION_ENTRIES){1'b0}}, ~used_vector};
    wire [127:0] rotate_high = {{(128-REGION_ENTRIES){1'b0}}, high_vector};
    wire [127:0] rotate_all  = {{(128-REGION_ENTRIES){1'b0}}, used_vector};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0]   match_pick  = lowest(match_bits);
    wire [7:0]   free_pick   = lowest(free_bits);
    /* verilator lint_on UNUSEDSIGNAL */
    wire [7:0]   high_pick   = lowest(rotate_high);
    wire [7:0]   all_pick    = lowest(rotate_all);

    always @(posedge clk) begin
        search_found <= match_pick[7] | free_pick[7];
        search_index <= match_pick[7] ? match_pick[PTR_W-1:0] : free_pick[PTR_W-1:0];
        rotate_found <= all_pick[7];
        rotate_index <= high_pick[7] ? high_pick[6:0] : all_pick[6:0];
    end

    // read ports
    integer k;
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
