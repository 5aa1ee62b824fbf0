module btb #(
    parameter REGION_ENTRIES = 64,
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

endmodule
