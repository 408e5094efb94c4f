--- a/rtl/synp_extract.sv
+++ b/rtl/synp_extract.sv
@@ -183,9 +183,11 @@
     end
   end
 
-  // The TCP header must end within the 128 header bytes.
+  // The TCP header must end within the 128 header bytes. Stepping B1: a header that sets SYN
+  // together with FIN (flag bit 0) or RST (flag bit 2) is malformed too.
   assign tcp_end = {1'b0, header_meta[15:8]} + {3'b000, option_doff, 2'b00};
-  assign header_malformed = is_tcp & ((option_doff < 4'd5) | (tcp_end > 9'd128));
+  assign header_malformed = is_tcp & ((option_doff < 4'd5) | (tcp_end > 9'd128) |
+                                      (syn_flag & (flags_q[0] | flags_q[2])));
 
   always_ff @(posedge clk) begin
     if (rst) begin
