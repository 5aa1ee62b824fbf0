module btb_bank_select #(
    parameter  REGION_ENTRIES = 64,
    localparam PTR_W = (REGION_ENTRIES > 64) ? 7 : 6
) (
    input  wire               clk,
    input  wire               reset,

    input  wire               select_valid,
    input  wire [2:0]         select_bank,

    // per-bank results, bank k at k
    input  wire [7:0]         bank_hit,
    input  wire [8*4-1:0]     bank_slot,
    input  wire [8*12-1:0]    bank_low_target,
    input  wire [8*PTR_W-1:0] bank_region,

    output reg                target_hit,
    output reg  [3:0]         target_slot,
    output reg  [11:0]        target_low_target,
    output reg  [PTR_W-1:0]   target_region
);

    reg [3:0]       slot;
    reg [11:0]      low_target;
    reg [PTR_W-1:0] region;
    reg [7:0]       chosen;
    integer k;

    // l3 select
    always @(*) begin
        slot       = 4'd0;
        low_target = 12'd0;
        region     = {PTR_W{1'b0}};
        for (k = 0; k < 8; k = k + 1) begin
            chosen[k]  = (select_bank == k[2:0]);
            slot       = slot       | ({4{chosen[k]}}     & bank_slot[4*k +: 4]);
            low_target = low_target | ({12{chosen[k]}}    & bank_low_target[12*k +: 12]);
            region     = region     | ({PTR_W{chosen[k]}} & bank_region[PTR_W*k +: PTR_W]);
        end
    end

    // the fields are masked by the hit at the output register
    always @(posedge clk) begin
        target_hit        <= ~reset & select_valid & |(chosen & bank_hit);
        target_slot       <= slot;
        target_low_target <= low_target;
        target_region     <= region;
    end

endmodule
