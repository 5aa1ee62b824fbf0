module btb_lookup #(
    parameter  REGION_ENTRIES = 64,
    localparam PTR_W = (REGION_ENTRIES > 64) ? 7 : 6,
    localparam TAG_W = 15 - PTR_W
) (
    input  wire             clk,
    input  wire             reset,

    // fetch port
    input  wire             fetch_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [47:0]      fetch_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg              fetch_ready_reg,

    // hold-off from the update path
    input  wire             lookup_block,
    input  wire             stall_request,

    // l1 bank access
    output wire [7:0]       lookup_banks,
    output wire [7:0]       lookup_row,
    output wire [TAG_W-1:0] lookup_tag,
    output wire [3:0]       lookup_offset,

    // later stages
    output reg              select_valid,
    output reg  [2:0]       select_bank,
    output reg              target_valid,
    output wire             lookup_pipe_empty
);

    reg                  port_valid;
    reg [TAG_W+14:0]     port_addr;
    reg                  compare_valid;
    reg [2:0]            compare_bank;

    // l0 port register
    always @(posedge clk) begin
        port_valid <= ~reset & fetch_valid & fetch_ready_reg;
        port_addr  <= fetch_addr[TAG_W+16:2];
    end

    // a stall pulse frees the l1 cycle two cycles later
    always @(posedge clk) begin
        fetch_ready_reg <= ~reset & ~lookup_block & ~stall_request;
    end

    // l1 bank decode
    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : gen_decode
            assign lookup_banks[k] = port_valid & (port_addr[6:4] == k);
        end
    endgenerate

    assign lookup_offset = port_addr[3:0];
    assign lookup_row    = port_addr[14:7];
    assign lookup_tag    = port_addr[TAG_W+14:15];

    // valid and bank of l2 to l4
    always @(posedge clk) begin
        compare_valid <= ~reset & port_valid;
        select_valid  <= ~reset & compare_valid;
        target_valid  <= ~reset & select_valid;
    end

    always @(posedge clk) begin
        compare_bank <= port_addr[6:4];
        select_bank  <= compare_bank;
    end

    // ready is part of the test so that nothing can enter in the cycle this is sampled
    assign lookup_pipe_empty = ~fetch_ready_reg & ~port_valid & ~compare_valid & ~select_valid & ~target_valid;

endmodule
