--- a/tb/synp_tb_pkg.sv
+++ b/tb/synp_tb_pkg.sv
@@ -238,6 +238,7 @@
     verdict_e    last_verdict;
     int          last_path;
     header_t     last_out;
+    longint      last_c0;                // cycle in which the last header was accepted
 
     function new(int id_in);
       id = id_in;
@@ -879,6 +880,7 @@
       if (r.group >= 0) group_inflight[r.group]--;
       if (r.flow >= 0 && r.flow < flows.size()) begin
         flows[r.flow].last_path = chosen.path;
+        flows[r.flow].last_c0 = r.c0;
         flow_result(flows[r.flow], r.step, verdict_e'(seen_meta[63:60]), seen, seen_meta);
       end
     endfunction
@@ -3289,11 +3291,319 @@
       case_filter_next_slot();
       case_evicted_pending();
       case_stall_after_read();
+      syn_fin_keeps_age();
       forced_min = forced;
       forced_max = forced + 5;
       final_checks();
     endtask
 
+    // SYN WITH FIN OR RST
+    // Variant bit 0 picks RST over FIN, bit 1 adds ACK and bit 2 sends from the server side.
+    function bit [7:0] syn_flags(int variant);
+      bit [7:0] flags;
+      flags = F_SYN | (variant[0] ? F_RST : F_FIN);
+      if (variant[1]) flags |= F_ACK;
+      return flags;
+    endfunction
+
+    function string syn_text(int variant);
+      string text;
+      text = variant[2] ? "server SYN with " : "client SYN with ";
+      text = {text, variant[0] ? "RST" : "FIN"};
+      if (variant[1]) text = {text, " and ACK"};
+      return text;
+    endfunction
+
+    // Headers around the cases: none is dropped or sends a link message. Without est no entry is hit.
+    function void quiet_header(int est);
+      packet_t p;
+      case (rng.range(0, (est >= 0) ? 2 : 1))
+        0: filler_syn();
+        1: begin
+          p = new_packet(rng);
+          p.tcp = 1'b0;
+          options.clear();
+          queue_packet(p, -1, STEP_OTHER, 0);
+        end
+        default: begin
+          flows[est].server_data(rng, options, p);
+          queue_packet(p, -1, STEP_OTHER, 0);
+        end
+      endcase
+    endfunction
+
+    // A header whose own result is checked, recorded under a flow of its own
+    function int queue_recorded(packet_t p);
+      int id;
+      id = new_flow(-1);
+      flows[id].waiting = 1'b1;
+      queue_packet(p, id, STEP_OTHER, 0);
+      return id;
+    endfunction
+
+    task automatic expect_next_slot(int first, int second, string what);
+      if (flows[second].last_c0 - flows[first].last_c0 != 2) begin
+        fail($sformatf("%s: accepted %0d cycles after the header before it, not in the next slot", what,
+                       flows[second].last_c0 - flows[first].last_c0));
+      end
+    endtask
+
+    task automatic counter_read(int index, output bit [31:0] value);
+      bit [1:0] resp;
+      axi_read(REG_COUNTERS + 12'(4 * index), value, resp);
+      if (resp != 2'b00) fail($sformatf("counter %0d answered %0d", index, resp));
+    endtask
+
+    task automatic counter_expect(int index, bit [31:0] earlier, int added, string what);
+      bit [31:0] value;
+      counter_read(index, value);
+      if (value != earlier + 32'(added) || value != model.counters[index]) begin
+        fail($sformatf("%s: counter %0d reads %0d, expected %0d more than %0d (model %0d)", what, index, value, added, earlier,
+                       model.counters[index]));
+      end
+    endtask
+
+    task automatic messages_expect(int earlier, int added, string what);
+      if (header_messages != earlier + added) begin
+        fail($sformatf("%s: %0d link messages, expected %0d", what, header_messages - earlier, added));
+      end
+    endtask
+
+    // Every variant on keys without an entry
+    task automatic syn_fin_rst_without_entry(int est);
+      int id [8];
+      bit [31:0] drop;
+      bit [31:0] miss;
+      int messages;
+      packet_t p;
+      drain();
+      counter_read(int'(V_DROP), drop);
+      counter_read(CNT_MISS, miss);
+      messages = header_messages;
+      for (int variant = 0; variant < 8; variant++) begin
+        quiet_header(est);
+        id[variant] = new_flow(-1);
+        p = variant[2] ? flows[id[variant]].server_packet(rng) : flows[id[variant]].client_packet(rng);
+        p.flags = syn_flags(variant);
+        options.clear();
+        options.mss(16'd1460);
+        if (variant[0]) options.timestamps(rng.next32(), 32'd0);
+        options.pad();
+        flows[id[variant]].waiting = 1'b1;
+        queue_packet(p, id[variant], STEP_OTHER, 0);
+      end
+      quiet_header(est);
+      for (int variant = 0; variant < 8; variant++) begin
+        wait_flow(id[variant]);
+        expect_path(id[variant], V_DROP, P_MALFORMED, {syn_text(variant), " without an entry"});
+      end
+      drain();
+      counter_expect(int'(V_DROP), drop, 8, "DROP after SYNs with FIN or RST without an entry");
+      counter_expect(CNT_MISS, miss, 0, "MISS after SYNs with FIN or RST without an entry");
+      messages_expect(messages, 0, "SYNs with FIN or RST without an entry");
+    endtask
+
+    // Every variant on an established entry, each followed by the flow's next header in the next slot
+    task automatic syn_fin_rst_on_established(int est);
+      int flow;
+      int dropped [8];
+      int next [8];
+      bit [31:0] drop;
+      bit [31:0] miss;
+      bit [31:0] evict;
+      int messages;
+      entry_high_t high;
+      packet_t p;
+      flow = new_flow(-1);
+      high.key = flows[flow].key;
+      high.seq_delta = rng.next32();
+      void'(issue_insert(high, random_entry(), 1'b0, flow));
+      drain();
+      counter_read(int'(V_DROP), drop);
+      counter_read(CNT_MISS, miss);
+      counter_read(CNT_EVICT, evict);
+      messages = header_messages;
+      for (int variant = 0; variant < 8; variant++) begin
+        quiet_header(est);
+        if (variant[2]) flows[flow].server_data(rng, options, p);
+        else flows[flow].client_data(rng, options, rng.chance(50), p);
+        p.flags = syn_flags(variant);
+        dropped[variant] = queue_recorded(p);
+        if (variant[2]) flows[flow].client_data(rng, options, rng.chance(50), p);
+        else flows[flow].server_data(rng, options, p);
+        next[variant] = queue_recorded(p);
+      end
+      quiet_header(est);
+      for (int variant = 0; variant < 8; variant++) begin
+        wait_flow(dropped[variant]);
+        wait_flow(next[variant]);
+        expect_path(dropped[variant], V_DROP, P_MALFORMED, {syn_text(variant), " on an established entry"});
+        expect_path(next[variant], V_TRANSLATED, P_TRANSLATE, {"next header after a ", syn_text(variant),
+                                                               " on an established entry"});
+        expect_next_slot(dropped[variant], next[variant], {"next header after a ", syn_text(variant)});
+      end
+      drain();
+      counter_expect(int'(V_DROP), drop, 8, "DROP after SYNs with FIN or RST on an established entry");
+      counter_expect(CNT_MISS, miss, 0, "MISS after SYNs with FIN or RST on an established entry");
+      counter_expect(CNT_EVICT, evict, 0, "EVICT after SYNs with FIN or RST on an established entry");
+      messages_expect(messages, 0, "SYNs with FIN or RST on an established entry");
+    endtask
+
+    // A SYN-ACK with RST or FIN leaves the entry pending, and a plain SYN-ACK completes it.
+    task automatic syn_fin_rst_on_pending(int est);
+      int first;
+      int second;
+      int dropped [5];
+      int held;
+      bit [31:0] drop;
+      bit [31:0] miss;
+      bit [31:0] evict;
+      int messages;
+      packet_t p;
+      first = new_flow(-1);
+      second = new_flow(-1);
+      step_and_wait(first, STEP_SYN);
+      send_ack(first);
+      expect_verdict(first, V_TO_SERVER, "handshake ACK");
+      step_and_wait(second, STEP_SYN);
+      send_ack(second);
+      expect_verdict(second, V_TO_SERVER, "handshake ACK");
+      drain();
+      counter_read(int'(V_DROP), drop);
+      counter_read(CNT_MISS, miss);
+      counter_read(CNT_EVICT, evict);
+      messages = header_messages;
+
+      // SYN-ACK with RST, then the plain SYN-ACK in the next slot
+      quiet_header(est);
+      flows[first].server_synack(rng, options, p);
+      p.flags = F_SYN | F_ACK | F_RST;
+      dropped[0] = queue_recorded(p);
+      flow_step(first, STEP_SERVER_SYNACK);
+      quiet_header(est);
+
+      // SYN-ACK with FIN, held data and more dropped headers, each in the next slot
+      flows[second].server_synack(rng, options, p);
+      p.flags = F_SYN | F_ACK | F_FIN;
+      dropped[1] = queue_recorded(p);
+      flows[second].client_data(rng, options, 1'b0, p);
+      p.flags = F_ACK | F_PSH;
+      held = queue_recorded(p);
+      flows[second].client_data(rng, options, 1'b0, p);
+      p.flags = F_SYN | F_ACK | F_RST;
+      dropped[2] = queue_recorded(p);
+      flows[second].server_synack(rng, options, p);
+      p.flags = F_SYN | F_RST;
+      dropped[3] = queue_recorded(p);
+      flows[second].client_data(rng, options, 1'b0, p);
+      p.flags = F_SYN | F_FIN;
+      dropped[4] = queue_recorded(p);
+      flow_step(second, STEP_SERVER_SYNACK);
+      quiet_header(est);
+
+      wait_flow(first);
+      wait_flow(second);
+      foreach (dropped[i]) wait_flow(dropped[i]);
+      wait_flow(held);
+      expect_path(dropped[0], V_DROP, P_MALFORMED, "server SYN-ACK with RST on a pending entry");
+      expect_path(first, V_TO_SERVER, P_SERVER_ACK, "server SYN-ACK in the slot after a SYN-ACK with RST");
+      expect_next_slot(dropped[0], first, "server SYN-ACK after a SYN-ACK with RST");
+      expect_path(dropped[1], V_DROP, P_MALFORMED, "server SYN-ACK with FIN on a pending entry");
+      expect_path(held, V_HOLD, P_HOLD, "client data in the slot after a SYN-ACK with FIN");
+      expect_next_slot(dropped[1], held, "client data after a SYN-ACK with FIN");
+      expect_path(dropped[2], V_DROP, P_MALFORMED, "client SYN with RST and ACK on a pending entry");
+      expect_next_slot(held, dropped[2], "client SYN with RST and ACK after held data");
+      expect_path(dropped[3], V_DROP, P_MALFORMED, "server SYN with RST on a pending entry");
+      expect_next_slot(dropped[2], dropped[3], "server SYN with RST");
+      expect_path(dropped[4], V_DROP, P_MALFORMED, "client SYN with FIN on a pending entry");
+      expect_next_slot(dropped[3], dropped[4], "client SYN with FIN");
+      expect_path(second, V_TO_SERVER, P_SERVER_ACK, "server SYN-ACK in the slot after a client SYN with FIN");
+      expect_next_slot(dropped[4], second, "server SYN-ACK after a client SYN with FIN");
+      drain();
+      counter_expect(int'(V_DROP), drop, 5, "DROP after SYNs with FIN or RST on pending entries");
+      counter_expect(CNT_MISS, miss, 0, "MISS after SYNs with FIN or RST on pending entries");
+      counter_expect(CNT_EVICT, evict, 0, "EVICT after SYNs with FIN or RST on pending entries");
+      messages_expect(messages, 2, "pending entries completed after SYNs with FIN or RST");
+
+      // Both flows are established with the deltas of the plain SYN-ACK.
+      client_data_wait(first, 1'b1);
+      expect_verdict(first, V_TRANSLATED, "client data after the handshake");
+      client_data_wait(second, 1'b1);
+      expect_verdict(second, V_TRANSLATED, "client data after the handshake");
+    endtask
+
+    // The entry hit keeps its age, so it is still the oldest of its set and the victim of the next insert.
+    task automatic syn_fin_keeps_age();
+      int oldest;
+      int dropped;
+      int newcomer;
+      bit [3:0] epoch;
+      packet_t p;
+      fill_set(457, WAYS);
+      oldest = flows.size() - WAYS;
+      epoch = timebase.now.epoch;
+
+      // A later epoch, in a slot that the stamps of the table clear no longer filter
+      while (timebase.now.epoch == epoch || timebase.now.slot < 2'd2 || !slot_quiet(64)) tick();
+      newcomer = new_flow(457);
+      forge_cookie(newcomer, 1'b1);
+      quiet_header(-1);
+      flows[oldest].client_data(rng, options, 1'b0, p);
+      p.flags = F_SYN | F_ACK | F_FIN;
+      dropped = queue_recorded(p);
+      flow_step(newcomer, STEP_ACK);
+      quiet_header(-1);
+      wait_flow(dropped);
+      wait_flow(newcomer);
+      expect_path(dropped, V_DROP, P_MALFORMED, "client SYN with FIN and ACK on the oldest entry of a full set");
+      expect_path(newcomer, V_TO_SERVER, P_SERVER_SYN_BUILT, "handshake ACK into the full set in the next slot");
+      expect_next_slot(dropped, newcomer, "handshake ACK after a SYN with FIN and ACK");
+      drain();
+      if (!mgr_held.exists(flows[oldest].key)) fail("the entry hit by a SYN with FIN and ACK was not the one displaced");
+    endtask
+
+    // L4 OFFSETS
+    // Translated segments at every L4 offset that leaves room for a TCP header. Their options hold
+    // timestamps and SACK blocks in both orders, on both sides, so that every byte of the TCP window is
+    // used at every alignment. Below offset 20 the IPv4 header is placed after the TCP header.
+    task automatic l4_offset_sweep(int est);
+      packet_t p;
+      bit [31:0] edges [8];
+      int room;
+      int blocks;
+      for (int l4 = 0; l4 <= 108; l4++) begin
+        room = (l4 <= 68) ? 40 : 108 - l4;
+        for (int variant = 0; variant < 4; variant++) begin
+          p = variant[0] ? flows[est].server_packet(rng) : flows[est].client_packet(rng);
+          p.flags = F_ACK;
+          p.l4 = l4;
+          p.l3 = (l4 >= 20) ? l4 - 20 : l4 + 62;
+          for (int i = 0; i < 8; i++) edges[i] = rng.next32();
+          options.clear();
+          for (int part = 0; part < 2; part++) begin
+            if (part == variant[1]) begin
+              if (room - options.bytes.size() >= 12) begin
+                options.nop();
+                options.nop();
+                options.timestamps(rng.next32(), rng.next32());
+              end
+            end else begin
+              blocks = (room - options.bytes.size() - 4) / 8;
+              if (blocks > 3) blocks = 3;
+              if (blocks > 0) begin
+                options.nop();
+                options.nop();
+                options.sack(blocks, edges);
+              end
+            end
+          end
+          options.pad();
+          queue_packet(p, -1, STEP_OTHER, 0);
+        end
+      end
+      drain();
+    endtask
+
     // Options and framing corner cases.
     task automatic framing_probe(int id, packet_t p, verdict_e want, string what, int gap = 0);
       probe(id, p, gap);
@@ -3655,6 +3965,12 @@
       end
       drain();
 
+      // SYN with FIN or RST among other headers
+      syn_fin_rst_without_entry(est);
+      syn_fin_rst_on_established(est);
+      syn_fin_rst_on_pending(est);
+      l4_offset_sweep(est);
+
       // Enough headers to carry a counter past bit 13
       for (int i = 0; i < 8300; i++) begin
         p = new_packet(rng);
