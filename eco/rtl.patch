--- a/rtl/btb.v
+++ b/rtl/btb.v
@@ -172,11 +172,16 @@
         .target_region     (target_region)
     );
 
+    // prediction and learning off, from the ring register DISABLE
+    wire disable_prediction;
+    wire disable_learning;
+
     btb_target #(
         .REGION_ENTRIES (REGION_ENTRIES)
     ) u_target (
         .clk                   (clk),
         .reset                 (reset),
+        .prediction_off        (disable_prediction),
         .target_valid          (target_valid),
         .target_hit            (target_hit),
         .target_slot           (target_slot),
@@ -237,6 +242,7 @@
         .clk                    (clk),
         .reset                  (reset),
         .scan_enable            (scan_enable),
+        .learning_off           (disable_learning),
         .upd_valid              (upd_valid),
         .upd_pc                 (upd_pc),
         .upd_target             (upd_target),
@@ -309,6 +315,8 @@
         .core_error          (core_error),
         .core_rdata          (core_rdata),
         .core_busy           (core_busy),
+        .disable_prediction  (disable_prediction),
+        .disable_learning    (disable_learning),
         .clear_request       (clear_request),
         .clear_active        (clear_active),
         .update_idle         (update_idle),
--- a/rtl/btb_core_regs.v
+++ b/rtl/btb_core_regs.v
@@ -9,7 +9,7 @@
     input  wire        ring_req,
     input  wire        ring_write,
     input  wire [7:0]  ring_addr,
-    // only bit 0 (CONTROL.CLEAR) is ever written
+    // only bits 0 and 1 (CONTROL.CLEAR and DISABLE) are ever written
     /* verilator lint_off UNUSEDSIGNAL */
     input  wire [31:0] ring_wdata,
     /* verilator lint_on UNUSEDSIGNAL */
@@ -18,6 +18,10 @@
     output reg  [31:0] core_rdata,
     output reg         core_busy,
 
+    // prediction and learning off
+    output reg         disable_prediction,
+    output reg         disable_learning,
+
     // clear
     output reg         clear_request,
     input  wire        clear_active,
@@ -48,6 +52,7 @@
     localparam [7:0] ADDR_STATUS  = 8'h02;
     localparam [7:0] ADDR_VALID   = 8'h03;
     localparam [7:0] ADDR_COUNTER = 8'h04;
+    localparam [7:0] ADDR_DISABLE = 8'h0a;
     localparam [7:0] VALUE_BASE   = 8'h40;
     localparam [7:0] STATE_BASE   = 8'h90;
     localparam [7:0] REGIONS      = REGION_ENTRIES[7:0];
@@ -72,6 +77,7 @@
     reg        command_write;
     reg  [7:0] command_addr;
     reg        command_clear;
+    reg        command_learning;
     wire [6:0] region_base   = (ring_addr >= STATE_BASE) ? STATE_BASE[6:0] : VALUE_BASE[6:0];
     wire [6:0] region_offset = ring_addr[6:0] - region_base;
     wire       command_clock;
@@ -88,11 +94,13 @@
             command_write     <= 1'b0;
             command_addr      <= 8'b0;
             command_clear     <= 1'b0;
+            command_learning  <= 1'b0;
             region_ring_index <= 7'b0;
         end else begin
             command_write     <= ring_write;
             command_addr      <= ring_addr;
             command_clear     <= ring_wdata[0];
+            command_learning  <= ring_wdata[1];
             region_ring_index <= region_offset;
         end
     end
@@ -162,6 +170,8 @@
             read_data = {17'b0, valid_entries};
         else if (counter_offset < COUNTERS)
             read_data = {16'b0, counter_file[16*counter_offset[2:0] +: 16]};
+        else if (command_addr == ADDR_DISABLE)
+            read_data = {30'b0, disable_learning, disable_prediction};
         else if (value_hit)
             read_data = region_ring_value[31:0];
         else if (state_hit)
@@ -170,7 +180,20 @@
             readable = 1'b0;
     end
 
-    wire write_ok = command_addr == ADDR_CONTROL;
+    wire control_write = command_addr == ADDR_CONTROL;
+    wire disable_write = command_addr == ADDR_DISABLE;
+    wire write_ok      = control_write | disable_write;
+
+    // disable register
+    always @(posedge clk) begin
+        if (reset) begin
+            disable_prediction <= 1'b0;
+            disable_learning   <= 1'b0;
+        end else if (reading & command_write & disable_write) begin
+            disable_prediction <= command_clear;
+            disable_learning   <= command_learning;
+        end
+    end
 
     // answer registers
     // not reset on purpose, because the ring node samples them while its
@@ -202,7 +225,7 @@
         end else begin
             reading       <= accept;
             core_ack      <= req_seen & (reading | core_ack);
-            clear_pending <= (reading & command_write & write_ok & command_clear) | (clear_pending & ~issue);
+            clear_pending <= (reading & command_write & control_write & command_clear) | (clear_pending & ~issue);
             clear_request <= issue;
             core_busy     <= issue | clear_request | clear_active;
         end
--- a/rtl/btb_target.v
+++ b/rtl/btb_target.v
@@ -4,6 +4,7 @@
 ) (
     input  wire             clk,
     input  wire             reset,
+    input  wire             prediction_off,
 
     // l4 inputs
     input  wire             target_valid,
@@ -24,7 +25,7 @@
 );
 
     reg  [45:0] target_word;
-    wire        show = ~reset & target_hit;
+    wire        show = ~reset & target_hit & ~prediction_off;
 
     assign region_lookup_pointer = target_region;
 
--- a/rtl/btb_update.v
+++ b/rtl/btb_update.v
@@ -6,6 +6,7 @@
     input  wire               clk,
     input  wire               reset,
     input  wire               scan_enable,
+    input  wire               learning_off,
 
     // update port
     input  wire               upd_valid,
@@ -100,6 +101,7 @@
         .clk           (clk),
         .reset         (reset),
         .scan_enable   (scan_enable),
+        .learning_off  (learning_off),
         .upd_valid     (upd_valid),
         .upd_pc        (upd_pc[PC_W+1:2]),
         .upd_target    (upd_target[47:2]),
--- a/rtl/btb_update_queue.v
+++ b/rtl/btb_update_queue.v
@@ -5,6 +5,7 @@
     input  wire              clk,
     input  wire              reset,
     input  wire              scan_enable,
+    input  wire              learning_off,
 
     // update port, pc bits from 2 up
     input  wire              upd_valid,
@@ -26,7 +27,8 @@
     output reg  [4:0]        occupancy
 );
 
-    wire              accept = upd_valid & upd_ready_reg;
+    // while learning is off, branches are accepted and dropped here
+    wire              accept = upd_valid & upd_ready_reg & ~learning_off;
     wire              input_clk;
     reg               input_valid;
     reg  [DATA_W-1:0] input_data;
