--- a/tb/synp_tb_pkg.sv
+++ b/tb/synp_tb_pkg.sv
@@ -126,6 +126,10 @@
   localparam bit [7:0] F_ECE = 8'h40;
   localparam bit [7:0] F_CWR = 8'h80;
 
+  // STEPPING CODE
+  localparam bit [11:0] REVISION_ADDR = 12'h018;
+  localparam bit [31:0] REVISION_VALUE = 32'h0000_00c0;   // base layers C, metal stepping 0
+
   function automatic packet_t new_packet(tb_random rng);
     packet_t p;
     p.l3 = 14;
@@ -684,6 +688,7 @@
 
     function bit [31:0] image_read(bit [11:0] addr);
       if (addr == REG_ID) return ID_VALUE;
+      if (addr == REVISION_ADDR) return REVISION_VALUE;
       if (addr == REG_SLOT_LEN && reg_image[addr / 4] == 0) return 32'd1;
       if (reg_mask(addr) != 0 && addr[1:0] == 2'b00) return reg_image[addr / 4];
       return 32'd0;
@@ -3992,14 +3997,15 @@
       bit [31:0] old;
       bit [1:0] resp;
       bit [1:0] wresp;
-      bit [11:0] empty [6];
+      bit [11:0] empty [5];
       bit [31:0] keep;
       longint write_cycle;
-      empty = '{12'h018, 12'h01c, 12'h060, 12'h07c, 12'h0b0, 12'hffc};
+      empty = '{12'h01c, 12'h060, 12'h07c, 12'h0b0, 12'hffc};
       power_on();
 
       // Reset values
       reg_check(REG_ID, ID_VALUE, "ID");
+      reg_check(REVISION_ADDR, REVISION_VALUE, "REVISION");
       reg_check(REG_CTRL, 32'h70, "CTRL");
       reg_check(REG_KEY_PTR, 32'h0, "KEY_PTR");
       reg_check(REG_SLOT_LEN, 32'h400, "SLOT_LEN");
@@ -4017,6 +4023,8 @@
         axi_read(REG_COUNTERS + 12'(4 * i), data, resp);
         if (resp != 2'b10 || data != 0) fail($sformatf("counter %0d in the core reset: %h, response %0d", i, data, resp));
       end
+      axi_read(REVISION_ADDR, data, resp);
+      if (resp != 2'b00 || data != REVISION_VALUE) fail($sformatf("REVISION in the core reset: %h, response %0d", data, resp));
 
       // Addresses not listed
       foreach (empty[i]) begin
@@ -4025,6 +4033,10 @@
       end
       reg_write(REG_ID, 32'h0);
       reg_check(REG_ID, ID_VALUE, "ID after a write");
+      reg_write(REVISION_ADDR, 32'hffff_ffff);
+      reg_check(REVISION_ADDR, REVISION_VALUE, "REVISION after writing ones");
+      reg_write(REVISION_ADDR, 32'h0);
+      reg_check(REVISION_ADDR, REVISION_VALUE, "REVISION after writing zeros");
 
       // Strobes and field widths
       reg_write(REG_CTRL, 32'hffff_ffff, 4'b0001);
@@ -4092,8 +4104,20 @@
       keep = image_read(REG_KEY1);
       vif.core_rst_n = 1'b0;
       vif.flm_rst_n = 1'b0;
-      tick(10);
+      while (!core_rst_now) tick();
+      reg_check(REVISION_ADDR, REVISION_VALUE, "REVISION in a core reset after traffic");
       release_core(0);
+
+      // REVISION read in the first cycle after the core reset, while the table clear runs
+      wait_core_reset_end();
+      axi_read(REVISION_ADDR, data, resp);
+      if (resp != 2'b00 || data != REVISION_VALUE) begin
+        fail($sformatf("REVISION read in the first cycle after the core reset: %h, response %0d", data, resp));
+      end
+      if (ar_cycle - core_reset_end > 1) begin
+        fail($sformatf("REVISION read after the core reset taken %0d cycles after it ended", ar_cycle - core_reset_end));
+      end
+      if (clear_seen) fail("REVISION read after the core reset ended after the table clear");
       wait_ready();
       counters_check("after the core reset");
       reg_check(REG_KEY1, keep, "KEY1_0 after the core reset");
@@ -4136,6 +4160,22 @@
                          aw_cycle - cfg_reset_end, w_cycle - cfg_reset_end, ar_cycle - cfg_reset_end));
         end
       end
+
+      // REVISION read in the first cycle after a register reset
+      vif.cfg_rst_n = 1'b0;
+      image_reset();
+      new_version(cycle + 2);
+      while (!cfg_rst_now) tick();
+      tick(10);
+      vif.cfg_rst_n = 1'b1;
+      wait_cfg_reset_end();
+      axi_read(REVISION_ADDR, data, resp);
+      if (resp != 2'b00 || data != REVISION_VALUE) begin
+        fail($sformatf("REVISION read in the first cycle after the register reset: %h, response %0d", data, resp));
+      end
+      if (ar_cycle != cfg_reset_end) begin
+        fail($sformatf("REVISION read after the register reset taken %0d cycles after it ended", ar_cycle - cfg_reset_end));
+      end
       counters_check("after the register reset");
       for (int i = 1; i < 24; i++) begin
         bit [11:0] addr;
