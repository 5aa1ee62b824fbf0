module btb_ring_node #(
    parameter NODE_ID = 6'd1
) (
    input  wire        ring_clk,
    input  wire        ring_reset,
    input  wire        scan_enable,

    // ring
    input  wire        ring_in_valid,
    input  wire [47:0] ring_in_data,
    output reg         ring_out_valid,
    output reg  [47:0] ring_out_data,

    // handshake to the core domain
    output reg         ring_req,
    output reg         ring_write,
    output reg  [7:0]  ring_addr,
    output reg  [31:0] ring_wdata,
    input  wire        core_ack,
    input  wire        core_error,
    input  wire [31:0] core_rdata,
    input  wire        core_busy
);

    localparam [5:0] NODE = NODE_ID;

    // core state
    wire ack_seen;
    wire busy_seen;

    synchronizer u_ack_sync (
        .clk (ring_clk),
        .d   (core_ack),
        .q   (ack_seen)
    );

    synchronizer u_busy_sync (
        .clk (ring_clk),
        .d   (core_busy),
        .q   (busy_seen)
    );

    // packet decode
    wire for_node = ring_in_valid & ~ring_in_data[47] & (ring_in_data[46:41] == NODE);
    wire forward  = ring_in_valid & ~for_node;

    // request state
    reg        request_held;
    reg        answer_ready;
    reg        answer_error;
    reg [31:0] answer_data;

    wire pending = request_held | ring_req | answer_ready;
    wire take    = for_node & ~pending & ~ring_reset;
    wire waiting = take | request_held;
    wire start   = waiting & ~busy_seen & ~ack_seen;
    wire capture = ring_req & ack_seen;
    wire refuse  = (waiting | (ring_req & ~ack_seen)) & busy_seen;

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            request_held <= 1'b0;
            ring_req     <= 1'b0;
            answer_ready <= 1'b0;
        end else begin
            request_held <= waiting & ~busy_seen & ack_seen;
            ring_req     <= start | (ring_req & ~ack_seen & ~busy_seen);
            answer_ready <= capture | refuse | (answer_ready & forward);
        end
    end

    // request registers
    // loaded only when a request is taken and not reset on purpose, because the
    // core samples them while its copy of ring_req still shows 1, which can lag
    // a ring reset by two core cycles
    wire request_clock;

    clock_gate u_request_gate (
        .clk         (ring_clk),
        .enable      (take),
        .test_enable (scan_enable),
        .gated_clk   (request_clock)
    );

    always @(posedge request_clock) begin
        ring_write <= ring_in_data[40];
        ring_addr  <= ring_in_data[39:32];
        ring_wdata <= ring_in_data[31:0];
    end

    // answer registers
    wire answer_clock;

    clock_gate u_answer_gate (
        .clk         (ring_clk),
        .enable      (capture | refuse),
        .test_enable (scan_enable),
        .gated_clk   (answer_clock)
    );

    always @(posedge answer_clock) begin
        answer_error <= ~capture | core_error;
        answer_data  <= core_rdata & {32{capture}};
    end

    // output register
    // a passing packet goes first and a waiting response takes the next free cycle
    wire [47:0] response = {1'b1, NODE, answer_error, ring_addr, answer_data};

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= 48'b0;
        end else begin
            ring_out_valid <= forward | answer_ready;
            if (forward)
                ring_out_data <= ring_in_data;
            else if (answer_ready)
                ring_out_data <= response;
            else
                ring_out_data <= 48'b0;
        end
    end

endmodule
