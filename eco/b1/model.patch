--- a/model/synp_ref.sv
+++ b/model/synp_ref.sv
@@ -401,6 +401,9 @@
       i += size;
     end
     f.malformed = opt_error;
+
+    // SYN with FIN or RST
+    if (f.flags[1] && (f.flags[0] || f.flags[2])) f.malformed = 1'b1;
     return f;
   endfunction
 
