--- a/model/btb_model.sv
+++ b/model/btb_model.sv
@@ -67,6 +67,11 @@
     logic [7:0]  last_changed;
     bit          last_use;
 
+    // DISABLE register
+    bit          disable_prediction;
+    bit          disable_learning;
+    int unsigned unlearned;
+
     function new(int region_entries);
       regions = region_entries;
       tag_bits = (region_entries > 64) ? 8 : 9;
@@ -138,6 +143,7 @@
       valid_entries = 0;
     endfunction
 
+    // a clear leaves DISABLE as it is
     function void reset();
       clear();
       applied = 0;
@@ -145,6 +151,9 @@
       invalidated = 0;
       reclaims = 0;
       last_reclaimed = -1;
+      disable_prediction = 0;
+      disable_learning = 0;
+      unlearned = 0;
     endfunction
 
     function version_t current(int s);
@@ -219,6 +228,29 @@
       reclaims++;
     endfunction
 
+    // DISABLE register
+
+    function void write_disable(logic [31:0] data);
+      disable_prediction = data[0];
+      disable_learning = data[1];
+    endfunction
+
+    function logic [31:0] read_disable();
+      return {30'd0, disable_learning, disable_prediction};
+    endfunction
+
+    // a branch accepted while learning is off is dropped at the port and changes nothing
+    function void drop_branch();
+      unlearned++;
+    endfunction
+
+    // the prediction of an answer while predictions are on or off
+    function answer_t shown(answer_t a, bit prediction_off);
+      if (prediction_off)
+        return '0;
+      return a;
+    endfunction
+
     // update processing in order of acceptance
 
     function outcome_t update(int unsigned seq, logic [47:0] pc, logic [47:0] target, logic taken);
