module btb_bank #(
    parameter  REGION_ENTRIES = 64,
    localparam PTR_W = (REGION_ENTRIES > 64) ? 7 : 6,
    localparam TAG_W = 15 - PTR_W
) (
    input  wire               clk,
    input  wire               reset,
    input  wire               scan_enable,

    // lookup in l1
    input  wire               lookup_here,
    input  wire [7:0]         lookup_row,
    input  wire [TAG_W-1:0]   lookup_tag,
    input  wire [3:0]         lookup_offset,

    // update command, granted to this bank
    input  wire               update_here,
    input  wire               update_write,
    input  wire [7:0]         update_row,
    input  wire [TAG_W-1:0]   update_tag,
    input  wire [3:0]         update_slot,
    input  wire [31:0]        update_entry,
    input  wire [7:0]         update_replace_mask,
    input  wire [7:0]         update_zero_mask,

    // clear
    input  wire               clear_write,
    input  wire [7:0]         clear_row,

    // lookup result, valid in l3
    output reg                result_hit,
    output reg  [3:0]         result_slot,
    output reg  [11:0]        result_low_target,
    output reg  [PTR_W-1:0]   result_region,

    // update read result, valid from two cycles after the read
    output wire [7:0]         update_valid_ways,
    output reg  [7:0]         update_match_ways,
    output wire [8*PTR_W-1:0] update_regions
);

    localparam SLOT_LSB = PTR_W + 12;
    localparam TAG_LSB  = PTR_W + 16;

    wire [255:0] read_data;
    reg  [255:0] held;
    wire [255:0] write_data;

    // macro controls, a macro with no changed way stays idle during a write
    wire       low_changed  = |(update_replace_mask[3:0] | update_zero_mask[3:0]);
    wire       high_changed = |(update_replace_mask[7:4] | update_zero_mask[7:4]);
    wire       low_write    = clear_write | (update_here & update_write & low_changed);
    wire       high_write   = clear_write | (update_here & update_write & high_changed);
    wire       low_enable   = lookup_here | low_write | (update_here & ~update_write);
    wire       high_enable  = lookup_here | high_write | (update_here & ~update_write);
    wire [7:0] address      = lookup_here ? lookup_row : clear_write ? clear_row : update_row;

    // write merge
    genvar w;
    generate
        for (w = 0; w < 8; w = w + 1) begin : gen_merge
            wire put  = ~clear_write & update_replace_mask[w];
            wire keep = ~clear_write & ~update_replace_mask[w] & ~update_zero_mask[w];
            assign write_data[32*w +: 32] = ({32{put}} & update_entry) | ({32{keep}} & held[32*w +: 32]);
        end
    endgenerate

    sram_256x128 u_mem_low (
        .clk   (clk),
        .ce    (low_enable),
        .we    (low_write),
        .addr  (address),
        .wdata (write_data[127:0]),
        .rdata (read_data[127:0])
    );

    sram_256x128 u_mem_high (
        .clk   (clk),
        .ce    (high_enable),
        .we    (high_write),
        .addr  (address),
        .wdata (write_data[255:128]),
        .rdata (read_data[255:128])
    );

    // l1 to l2 lookup register
    reg             compare_valid;
    reg [TAG_W-1:0] compare_tag;
    reg [3:0]       compare_offset;

    always @(posedge clk) begin
        compare_valid <= ~reset & lookup_here;
    end

    always @(posedge clk) begin
        if (lookup_here) begin
            compare_tag    <= lookup_tag;
            compare_offset <= lookup_offset;
        end
    end

    // l2 compare
    wire [7:0] candidate;
    wire [3:0] slot [0:7];

    generate
        for (w = 0; w < 8; w = w + 1) begin : gen_compare
            assign slot[w]      = read_data[32*w + SLOT_LSB +: 4];
            assign candidate[w] = read_data[32*w + 31]
                                & (read_data[32*w + TAG_LSB +: TAG_W] == compare_tag)
                                & (slot[w] >= compare_offset);
        end
    endgenerate

    // first-taken pick, flat
    // a lower way beats way i on an equal slot, a higher way only on a smaller one
    wire [7:0] pick;

    genvar i, j;
    generate
        for (i = 0; i < 8; i = i + 1) begin : gen_pick
            wire [7:0] beaten;
            for (j = 0; j < 8; j = j + 1) begin : gen_pair
                if (j < i) begin : gen_lower
                    assign beaten[j] = candidate[j] & (slot[j] <= slot[i]);
                end else if (j > i) begin : gen_higher
                    assign beaten[j] = candidate[j] & (slot[j] < slot[i]);
                end else begin : gen_self
                    assign beaten[j] = 1'b0;
                end
            end
            assign pick[i] = candidate[i] & ~|beaten;
        end
    endgenerate

    reg [3:0]       pick_slot;
    reg [11:0]      pick_low_target;
    reg [PTR_W-1:0] pick_region;
    integer n;

    always @(*) begin
        pick_slot       = 4'd0;
        pick_low_target = 12'd0;
        pick_region     = {PTR_W{1'b0}};
        for (n = 0; n < 8; n = n + 1) begin
            pick_slot       = pick_slot       | ({4{pick[n]}}     & slot[n]);
            pick_low_target = pick_low_target | ({12{pick[n]}}    & read_data[32*n + PTR_W +: 12]);
            pick_region     = pick_region     | ({PTR_W{pick[n]}} & read_data[32*n +: PTR_W]);
        end
    end

    // l2 result register
    wire result_clk;

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (compare_valid | reset),
        .test_enable (scan_enable),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        result_hit        <= ~reset & |candidate;
        result_slot       <= pick_slot;
        result_low_target <= pick_low_target;
        result_region     <= pick_region;
    end

    // update read, compared and held in the cycle after it
    // Only the match bits get a register of their own, because the valid bits and
    // pointers are taken from the held word, which is loaded at the same edge.
    reg update_read;

    always @(posedge clk) begin
        update_read <= ~reset & update_here & ~update_write;
    end

    wire [7:0] update_match;

    generate
        for (w = 0; w < 8; w = w + 1) begin : gen_update_compare
            assign update_match[w] = read_data[32*w + 31]
                                   & (read_data[32*w + TAG_LSB +: TAG_W] == update_tag)
                                   & (read_data[32*w + SLOT_LSB +: 4] == update_slot);
            assign update_valid_ways[w]             = held[32*w + 31];
            assign update_regions[PTR_W*w +: PTR_W] = held[32*w +: PTR_W];
        end
    endgenerate

    wire held_clk;

    clock_gate u_held_gate (
        .clk         (clk),
        .enable      (update_read | reset),
        .test_enable (scan_enable),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk) begin
        held              <= read_data;
        update_match_ways <= reset ? 8'd0 : update_match;
    end

endmodule
