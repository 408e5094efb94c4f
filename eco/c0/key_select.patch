diff -ru a/rtl/synp_table.sv b/rtl/synp_table.sv
--- a/rtl/synp_table.sv
+++ b/rtl/synp_table.sv
@@ -65,6 +65,7 @@
   slot_t                         slot16;
   logic                          op14;
   logic                          op16;
+  flow_key_t                     key14;  // the lookup key of the slot, chosen at c13
   logic [SET_BITS-1:0]           set14;
   logic [SET_BITS-1:0]           set16;
   logic                          table14;
@@ -194,6 +195,10 @@
       slot14 <= slot12;
       slot16 <= slot14;
       set14 <= claim ? op_set : key_hash(slot12.key);
+      // The key is chosen as it is registered, as the set is, so that the compare at c15 does not
+      // wait for the claim's select and its fanout. A claimed operation's key holds until its
+      // update at c16 ends it, because op_key loads only while no operation is staged.
+      key14 <= claim ? op_key : slot12.key;
       set16 <= set14;
     end
   end
@@ -303,7 +308,7 @@
   ) u_lookup (
     .clk         (clk),
     .load        (advance && phase && table14),
-    .key         (op14 ? op_key : slot14.key),
+    .key         (key14),
     .epoch       (timebase.epoch),
     .source      (source),
     .read_high   (read_high),
