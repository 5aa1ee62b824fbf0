`timescale 1ns/1ps

module btb_xprop_tb;

    localparam real CORE_PERIOD = 1.111;
    localparam real RING_PERIOD = 10.0;
    localparam int  RUN_CYCLES  = 3000;

    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        fetch_valid = 1'b0;
    logic [47:0] fetch_addr = '0;
    logic        upd_valid = 1'b0;
    logic [47:0] upd_pc = '0;
    logic [47:0] upd_target = '0;
    logic        upd_taken = 1'b0;
    logic        ring_in_valid = 1'b0;
    logic [47:0] ring_in_data = '0;
    logic        scan_enable = 1'b0;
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

    int unknown_cycles = 0;
    int checked_cycles = 0;
    int lookups = 0;
    int updates = 0;
    int responses = 0;

    btb dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .fetch_valid    (fetch_valid),
        .fetch_addr     (fetch_addr),
        .fetch_ready    (fetch_ready),
        .pred_valid     (pred_valid),
        .pred_hit       (pred_hit),
        .pred_position  (pred_position),
        .pred_target    (pred_target),
        .upd_valid      (upd_valid),
        .upd_pc         (upd_pc),
        .upd_target     (upd_target),
        .upd_taken      (upd_taken),
        .upd_ready      (upd_ready),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_enable    (scan_enable),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    always #(CORE_PERIOD / 2) clk = ~clk;
    always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

    // control outputs, and data outputs while their valid is high
    task automatic check_core_outputs(string phase);
        logic unknown;
        unknown = $isunknown({fetch_ready, upd_ready, pred_valid, pred_hit, scan_out});
        if (pred_valid === 1'b1) begin
            unknown = unknown | $isunknown({pred_position, pred_target});
        end
        checked_cycles++;
        if (unknown) begin
            unknown_cycles++;
            $error("unknown output in %s at %0t: fetch_ready=%b upd_ready=%b pred_valid=%b pred_hit=%b scan_out=%h",
                   phase, $time, fetch_ready, upd_ready, pred_valid, pred_hit, scan_out);
        end
    endtask

    // registers that a reset sets or loads are known from its end, from an unknown start
    // (doc/interface.rst, State after reset); the bench's white-box runs check their values
    int reset_checks = 0;

    task automatic known(string name, logic [127:0] value);
        if ($isunknown(value)) begin
            unknown_cycles++;
            $error("%s unknown at the end of a reset: %h", name, value);
        end
    endtask

    task automatic check_core_reset_state();
        reset_checks++;
        known("lookup pipe valids and fetch_ready_reg", {dut.u_lookup.port_valid, dut.u_lookup.fetch_ready_reg,
              dut.u_lookup.compare_valid, dut.u_lookup.select_valid, dut.u_lookup.target_valid});
        known("bank 0 flags", {dut.gen_bank[0].u_bank.compare_valid, dut.gen_bank[0].u_bank.result_hit,
              dut.gen_bank[0].u_bank.update_read, dut.gen_bank[0].u_bank.update_match_ways});
        known("bank 1 flags", {dut.gen_bank[1].u_bank.compare_valid, dut.gen_bank[1].u_bank.result_hit,
              dut.gen_bank[1].u_bank.update_read, dut.gen_bank[1].u_bank.update_match_ways});
        known("bank 2 flags", {dut.gen_bank[2].u_bank.compare_valid, dut.gen_bank[2].u_bank.result_hit,
              dut.gen_bank[2].u_bank.update_read, dut.gen_bank[2].u_bank.update_match_ways});
        known("bank 3 flags", {dut.gen_bank[3].u_bank.compare_valid, dut.gen_bank[3].u_bank.result_hit,
              dut.gen_bank[3].u_bank.update_read, dut.gen_bank[3].u_bank.update_match_ways});
        known("bank 4 flags", {dut.gen_bank[4].u_bank.compare_valid, dut.gen_bank[4].u_bank.result_hit,
              dut.gen_bank[4].u_bank.update_read, dut.gen_bank[4].u_bank.update_match_ways});
        known("bank 5 flags", {dut.gen_bank[5].u_bank.compare_valid, dut.gen_bank[5].u_bank.result_hit,
              dut.gen_bank[5].u_bank.update_read, dut.gen_bank[5].u_bank.update_match_ways});
        known("bank 6 flags", {dut.gen_bank[6].u_bank.compare_valid, dut.gen_bank[6].u_bank.result_hit,
              dut.gen_bank[6].u_bank.update_read, dut.gen_bank[6].u_bank.update_match_ways});
        known("bank 7 flags", {dut.gen_bank[7].u_bank.compare_valid, dut.gen_bank[7].u_bank.result_hit,
              dut.gen_bank[7].u_bank.update_read, dut.gen_bank[7].u_bank.update_match_ways});
        known("prediction registers", {dut.u_select.target_hit, dut.u_target.pred_valid, dut.u_target.pred_hit,
              dut.u_target.pred_position, dut.u_target.target_word});
        known("update sequencer", {dut.read_pending, dut.bank_result_valid, dut.u_update.bank_request,
              dut.u_update.bank_write, dut.u_update.waiting, dut.u_update.deciding, dut.u_update.step_walk,
              dut.u_update.walk_set, dut.u_update.wait_count, dut.u_update.stall_request});
        known("reclaim and counts", {dut.u_update.reclaim_active, dut.u_update.reclaim_entry, dut.u_update.reclaim_next,
              dut.u_update.write_done, dut.u_update.valid_entries});
        known("clear state", {dut.u_update.clear_active, dut.u_update.clear_write, dut.u_update.clear_row,
              dut.u_update.first_drain});
        known("queue state", {dut.u_update.u_queue.input_valid, dut.u_update.u_queue.write_pointer,
              dut.u_update.u_queue.read_pointer, dut.u_update.u_queue.occupancy, dut.u_update.u_queue.upd_ready_reg,
              dut.u_update.u_queue.input_data});
        known("queue entries 0 and 1", {dut.u_update.u_queue.gen_entry[0].data, dut.u_update.u_queue.gen_entry[1].data});
        known("queue entries 2 and 3", {dut.u_update.u_queue.gen_entry[2].data, dut.u_update.u_queue.gen_entry[3].data});
        known("queue entries 4 and 5", {dut.u_update.u_queue.gen_entry[4].data, dut.u_update.u_queue.gen_entry[5].data});
        known("queue entries 6 and 7", {dut.u_update.u_queue.gen_entry[6].data, dut.u_update.u_queue.gen_entry[7].data});
        known("queue entries 8 and 9", {dut.u_update.u_queue.gen_entry[8].data, dut.u_update.u_queue.gen_entry[9].data});
        known("queue entries 10 and 11", {dut.u_update.u_queue.gen_entry[10].data, dut.u_update.u_queue.gen_entry[11].data});
        known("queue entries 12 and 13", {dut.u_update.u_queue.gen_entry[12].data, dut.u_update.u_queue.gen_entry[13].data});
        known("queue entries 14 and 15", {dut.u_update.u_queue.gen_entry[14].data, dut.u_update.u_queue.gen_entry[15].data});
        for (int i = 0; i < 80; i++)
            if ($isunknown(dut.u_update.u_region.counts[15*i +: 15])) begin
                unknown_cycles++;
                $error("region count %0d unknown at the end of a reset", i);
            end
        known("core registers", {dut.u_regs.command_write, dut.u_regs.command_addr, dut.u_regs.command_clear,
              dut.u_regs.region_ring_index, dut.u_regs.event_pulse, dut.u_regs.discarded_count, dut.u_regs.reading,
              dut.u_regs.core_ack, dut.u_regs.clear_pending, dut.u_regs.clear_request, dut.u_regs.core_busy});
        known("counters", dut.u_regs.event_counts);
    endtask

    always @(negedge dut.reset) begin
        #0.01;
        check_core_reset_state();
    end

    always @(negedge dut.ring_reset) begin
        #0.01;
        reset_checks++;
        known("ring node", {dut.u_ring.request_held, dut.u_ring.ring_req, dut.u_ring.answer_ready,
              dut.u_ring.ring_out_valid, dut.u_ring.ring_out_data});
    end

    always @(posedge ring_clk) begin
        if (ring_rst_n && $isunknown(ring_out_valid)) begin
            unknown_cycles++;
            $error("unknown ring_out_valid at %0t", $time);
        end
        if (ring_out_valid === 1'b1) begin
            responses++;
            if ($isunknown(ring_out_data)) begin
                unknown_cycles++;
                $error("unknown ring_out_data at %0t", $time);
            end
        end
    end

    initial begin
        // both resets from an unknown start
        repeat (8) @(posedge ring_clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;

        // outputs known from the first cycle after the synchronized reset
        repeat (4) @(posedge clk);
        repeat (400) begin
            @(posedge clk);
            check_core_outputs("clear");
        end

        // ring read of the identification register
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = {1'b0, 6'd1, 1'b0, 8'h00, 32'h0};
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = '0;

        // mixed traffic
        repeat (RUN_CYCLES) begin
            @(negedge clk);
            fetch_valid = ($urandom_range(3) != 0);
            fetch_addr = {$urandom, $urandom} & 48'h0000_03ff_fffc;
            upd_valid = ($urandom_range(7) == 0);
            upd_pc = {$urandom, $urandom} & 48'h0000_03ff_fffc;
            upd_target = {30'h0, 4'($urandom_range(15)), 12'($urandom_range(4095)), 2'b00};
            upd_taken = ($urandom_range(3) != 0);
            @(posedge clk);
            if (fetch_valid && fetch_ready) begin
                lookups++;
            end
            if (upd_valid && upd_ready) begin
                updates++;
            end
            #0.01;
            check_core_outputs("traffic");
        end

        fetch_valid = 1'b0;
        upd_valid = 1'b0;
        repeat (50) @(posedge clk);
        $display("cycles checked %0d, lookups %0d, updates %0d, ring responses %0d, reset states %0d, unknown %0d",
                 checked_cycles, lookups, updates, responses, reset_checks, unknown_cycles);
        if (unknown_cycles != 0 || lookups == 0 || updates == 0 || responses == 0 || reset_checks < 2) begin
            $error("XPROP FAIL");
        end
        else begin
            $display("XPROP PASS");
        end
        $finish;
    end

    initial begin
        #200us;
        $error("XPROP FAIL: watchdog");
        $finish;
    end

endmodule
