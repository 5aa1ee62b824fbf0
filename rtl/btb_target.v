module btb_target #(
    parameter  REGION_ENTRIES = 64,
    localparam PTR_W = (REGION_ENTRIES > 64) ? 7 : 6
) (
    input  wire             clk,
    input  wire             reset,

    // l4 inputs
    input  wire             target_valid,
    input  wire             target_hit,
    input  wire [3:0]       target_slot,
    input  wire [11:0]      target_low_target,
    input  wire [PTR_W-1:0] target_region,

    // region table read
    output wire [PTR_W-1:0] region_lookup_pointer,
    input  wire [33:0]      region_lookup_value,

    // prediction port
    output reg              pred_valid,
    output reg              pred_hit,
    output reg  [3:0]       pred_position,
    output wire [47:0]      pred_target
);

    reg  [45:0] target_word;
    wire        show = ~reset & target_hit;

    assign region_lookup_pointer = target_region;

    // output register, zero unless a hit
    always @(posedge clk) begin
        pred_valid    <= ~reset & target_valid;
        pred_hit      <= show;
        pred_position <= {4{show}} & target_slot;
        target_word   <= {46{show}} & {region_lookup_value, target_low_target};
    end

    assign pred_target = {target_word, 2'b00};

endmodule
