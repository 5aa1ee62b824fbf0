module btb_update_queue #(
    parameter  PC_W   = 24,
    localparam DATA_W = PC_W + 47
) (
    input  wire              clk,
    input  wire              reset,
    input  wire              scan_enable,

    // update port, pc bits from 2 up
    input  wire              upd_valid,
    input  wire [PC_W-1:0]   upd_pc,
    input  wire [47:2]       upd_target,
    input  wire              upd_taken,
    output reg               upd_ready_reg,

    // control from the sequencer
    input  wire              block,
    input  wire              flush,
    input  wire              pop,

    // oldest branch
    output wire              head_valid,
    output wire [PC_W-1:0]   head_pc,
    output wire [47:2]       head_target,
    output wire              head_taken,
    output reg  [4:0]        occupancy
);

    wire              accept = upd_valid & upd_ready_reg;
    wire              input_clk;
    reg               input_valid;
    reg  [DATA_W-1:0] input_data;
    reg  [3:0]        write_pointer;
    reg  [3:0]        read_pointer;

    // input register stage
    clock_gate u_input_gate (
        .clk         (clk),
        .enable      (reset | accept),
        .test_enable (scan_enable),
        .gated_clk   (input_clk)
    );

    always @(posedge input_clk) begin
        input_data <= {upd_taken, upd_target, upd_pc};
    end

    always @(posedge clk) begin
        if (reset | flush)
            input_valid <= 1'b0;
        else
            input_valid <= accept;
    end

    // entries
    wire [16*DATA_W-1:0] entries;

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : gen_entry
            localparam [3:0] INDEX = i;

            wire              entry_clk;
            reg  [DATA_W-1:0] data;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (reset | (input_valid & (write_pointer == INDEX))),
                .test_enable (scan_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= input_data;
            end

            assign entries[DATA_W*i +: DATA_W] = data;
        end
    endgenerate

    assign {head_taken, head_target, head_pc} = entries[DATA_W*read_pointer +: DATA_W];

    // pointers
    always @(posedge clk) begin
        if (reset | flush) begin
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
        end else begin
            write_pointer <= write_pointer + {3'd0, input_valid};
            read_pointer  <= read_pointer + {3'd0, pop};
        end
    end

    // occupancy counts the input stage too, so ready never lets the queue overflow
    wire [4:0] occupancy_next = occupancy + {4'd0, accept} - {4'd0, pop};

    always @(posedge clk) begin
        if (reset | flush)
            occupancy <= 5'd0;
        else
            occupancy <= occupancy_next;
    end

    always @(posedge clk) begin
        if (reset)
            upd_ready_reg <= 1'b0;
        else
            upd_ready_reg <= ~block & ~occupancy_next[4];
    end

    assign head_valid = |occupancy[4:1] | (occupancy[0] & ~input_valid);

endmodule
