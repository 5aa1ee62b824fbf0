module reset_sync (
    input  wire clk,
    input  wire rst_n,
    output wire reset
);

    wire released;

    synchronizer u_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (released)
    );

    assign reset = ~released;

endmodule
