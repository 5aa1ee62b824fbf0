`timescale 1ns/1ps

module scan_shift_tb;

    localparam real PERIOD     = 10.0;
    localparam int  CHAINS     = 16;
    localparam int  MAX_CYCLES = 4096;
    localparam int  EXTRA_BITS = 256;

    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        scan_enable = 1'b1;
    logic [15:0] scan_in = '0;

    wire         fetch_ready;
    wire         pred_valid;
    wire         pred_hit;
    wire  [3:0]  pred_position;
    wire  [47:0] pred_target;
    wire         upd_ready;
    wire         ring_out_valid;
    wire  [47:0] ring_out_data;
    wire  [15:0] scan_out;

    int          length [CHAINS];
    logic        inverted [CHAINS];
    int          compared [CHAINS];
    int          mismatches [CHAINS];
    logic [15:0] sent [MAX_CYCLES];

    // functional inputs idle, resets released
    btb dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .fetch_valid    (1'b0),
        .fetch_addr     (48'd0),
        .fetch_ready    (fetch_ready),
        .pred_valid     (pred_valid),
        .pred_hit       (pred_hit),
        .pred_position  (pred_position),
        .pred_target    (pred_target),
        .upd_valid      (1'b0),
        .upd_pc         (48'd0),
        .upd_target     (48'd0),
        .upd_taken      (1'b0),
        .upd_ready      (upd_ready),
        .ring_clk       (ring_clk),
        .ring_rst_n     (1'b1),
        .ring_in_valid  (1'b0),
        .ring_in_data   (48'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_enable    (scan_enable),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    always #(PERIOD / 2) clk = ~clk;
    always #(PERIOD / 2) ring_clk = ~ring_clk;

    // chain lengths and polarity traced from the layout
    task automatic read_chains();
        string path;
        int file, chain, flops, flag;
        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "no +chains=FILE given");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s", path);
        end
        for (int index = 0; index < CHAINS; index++) begin
            length[index] = 0;
        end
        while ($fscanf(file, "%d %d %d", chain, flops, flag) == 3) begin
            if (chain < 0 || chain >= CHAINS || flops < 1) begin
                $fatal(1, "bad row in %s: %0d %0d %0d", path, chain, flops, flag);
            end
            length[chain] = flops;
            inverted[chain] = flag[0];
        end
        $fclose(file);
        for (int index = 0; index < CHAINS; index++) begin
            if (length[index] == 0) begin
                $fatal(1, "chain %0d is missing from %s", index, path);
            end
        end
    endtask

    initial begin
        int longest, cycles, failed;
        logic [31:0] state;
        logic expected;

        read_chains();
        longest = 0;
        foreach (length[index]) begin
            longest = length[index] > longest ? length[index] : longest;
            compared[index] = 0;
            mismatches[index] = 0;
        end
        cycles = longest + EXTRA_BITS;
        if (cycles > MAX_CYCLES) begin
            $fatal(1, "chains of %0d flops exceed the stream of %0d bits", longest, MAX_CYCLES);
        end

        // xorshift stream, a new bit for every chain on every edge
        state = 32'h2545_f491;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            state ^= state << 13;
            state ^= state >> 17;
            state ^= state << 5;
            sent[cycle] = state[15:0];
            scan_in = sent[cycle];
            @(posedge clk);
            @(negedge clk);

            // the bit sent at the edge length - 1 before this one is at scan_out
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle + 1 >= length[chain]) begin
                    expected = sent[cycle + 1 - length[chain]][chain] ^ inverted[chain];
                    compared[chain]++;
                    if (scan_out[chain] !== expected) begin
                        if (mismatches[chain] < 3) begin
                            $display("chain %0d: bit %0d came out %b after edge %0d, expected %b", chain,
                                     cycle + 1 - length[chain], scan_out[chain], cycle, expected);
                        end
                        mismatches[chain]++;
                    end
                end
            end
        end

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %2d: %4d flops, %s, %4d bits compared, %4d wrong", chain, length[chain],
                     inverted[chain] ? "inverted" : "true    ", compared[chain], mismatches[chain]);
            failed += (mismatches[chain] != 0 || compared[chain] == 0);
        end
        if (failed != 0) begin
            $display("SCAN SHIFT FAIL: %0d chains", failed);
            $error("scan shift failed");
        end else begin
            $display("SCAN SHIFT PASS");
        end
        $finish;
    end

endmodule
