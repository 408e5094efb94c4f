diff -ru a/rtl/synp_pkg.sv b/rtl/synp_pkg.sv
--- a/rtl/synp_pkg.sv
+++ b/rtl/synp_pkg.sv
@@ -23,12 +23,15 @@
   parameter logic [11:0] REG_SLOT_LEN    = 12'h00C;
   parameter logic [11:0] REG_TS_PRESCALE = 12'h010;
   parameter logic [11:0] REG_STATUS      = 12'h014;
+  parameter logic [11:0] REG_REVISION    = 12'h018;
   parameter logic [11:0] REG_KEY0        = 12'h020;
   parameter logic [11:0] REG_KEY1        = 12'h030;
   parameter logic [11:0] REG_MSS         = 12'h040;
   parameter logic [11:0] REG_COUNTERS    = 12'h080;
   parameter int NUM_COUNTERS = 12;
   parameter logic [31:0] ID_VALUE = 32'h5359_4E50;
+  // Stepping code that REVISION reads: [7:4] the base layers (0xC for C), [3:0] the metal stepping.
+  parameter logic [7:0] REVISION_CODE = 8'hC0;
 
   // COUNTER INDEX
   parameter int CNT_MISS = 7;
diff -ru a/rtl/synp_regs.sv b/rtl/synp_regs.sv
--- a/rtl/synp_regs.sv
+++ b/rtl/synp_regs.sv
@@ -58,6 +58,9 @@
   logic [15:0] slot_len_new;
   logic [31:0] read_value;
   logic        read_core;
+  logic [7:0]  revision_hi;
+  logic [7:0]  revision_lo;
+  logic [7:0]  revision;
 
   settings_t   config_q;
 
@@ -191,6 +194,31 @@
 
   assign settings = config_q;
 
+  // REVISION
+  // Each bit of the stepping code has a pair of tie cells, one high and one low, that the layout
+  // places side by side. The bit's wire takes the output of one of them, so a later metal-only
+  // stepping changes a bit by moving that connection to the other cell of its pair. The cells are
+  // kept through synthesis, also the one that nothing reads.
+  (* keep *) TIEHIx1_ASAP7_75t_R u_revision_bit0_hi (.H(revision_hi[0]));
+  (* keep *) TIELOx1_ASAP7_75t_R u_revision_bit0_lo (.L(revision_lo[0]));
+  (* keep *) TIEHIx1_ASAP7_75t_R u_revision_bit1_hi (.H(revision_hi[1]));
+  (* keep *) TIELOx1_ASAP7_75t_R u_revision_bit1_lo (.L(revision_lo[1]));
+  (* keep *) TIEHIx1_ASAP7_75t_R u_revision_bit2_hi (.H(revision_hi[2]));
+  (* keep *) TIELOx1_ASAP7_75t_R u_revision_bit2_lo (.L(revision_lo[2]));
+  (* keep *) TIEHIx1_ASAP7_75t_R u_revision_bit3_hi (.H(revision_hi[3]));
+  (* keep *) TIELOx1_ASAP7_75t_R u_revision_bit3_lo (.L(revision_lo[3]));
+  (* keep *) TIEHIx1_ASAP7_75t_R u_revision_bit4_hi (.H(revision_hi[4]));
+  (* keep *) TIELOx1_ASAP7_75t_R u_revision_bit4_lo (.L(revision_lo[4]));
+  (* keep *) TIEHIx1_ASAP7_75t_R u_revision_bit5_hi (.H(revision_hi[5]));
+  (* keep *) TIELOx1_ASAP7_75t_R u_revision_bit5_lo (.L(revision_lo[5]));
+  (* keep *) TIEHIx1_ASAP7_75t_R u_revision_bit6_hi (.H(revision_hi[6]));
+  (* keep *) TIELOx1_ASAP7_75t_R u_revision_bit6_lo (.L(revision_lo[6]));
+  (* keep *) TIEHIx1_ASAP7_75t_R u_revision_bit7_hi (.H(revision_hi[7]));
+  (* keep *) TIELOx1_ASAP7_75t_R u_revision_bit7_lo (.L(revision_lo[7]));
+  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
+    assign revision[bit_index] = REVISION_CODE[bit_index] ? revision_hi[bit_index] : revision_lo[bit_index];
+  end
+
   // READ DATA
   // STATUS and the counters live in the core domain. They are sampled here
   // directly, since cfg_clk is derived from core_clk and the path is timed.
@@ -234,6 +262,9 @@
         read_value = {23'b0, clearing, 2'b0, timebase.epoch, timebase.slot};
         read_core = 1'b1;
       end
+      REG_REVISION: begin
+        read_value = {24'b0, revision};
+      end
       default: begin
       end
     endcase
