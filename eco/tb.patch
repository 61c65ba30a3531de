--- model/vse_model.sv
+++ model/vse_model.sv
@@ -36,6 +36,7 @@
     longint out_cycle[$];
     int need;
     bit may_be_lost;
+    bit lost_first;
     int gap;
     string label;
 
@@ -44,6 +45,7 @@
       path_care = 1'b0;
       need = 0;
       may_be_lost = 1'b0;
+      lost_first = 1'b0;
       gap = 0;
       label = "";
     endfunction
@@ -92,6 +94,7 @@
       t.path_care = path_care;
       t.need = need;
       t.may_be_lost = may_be_lost;
+      t.lost_first = lost_first;
       t.gap = gap;
       t.label = label;
       return t;
@@ -253,6 +256,14 @@
     bit msi_event[MAX_BRIDGES];
     vse_tlp pending_msi[$];
 
+    // link disable, and the link events of the cycle not yet applied
+    bit link_disable[MAX_BRIDGES];
+    bit path_event[MAX_BRIDGES];
+    bit disable_event[MAX_BRIDGES];
+
+    // set while events of one cycle are applied, so that they count as one change
+    bit same_cycle;
+
     // event counters
     int unsigned count_dn_ur;
     int unsigned count_up_ur;
@@ -315,7 +326,11 @@
         presence_changed[b] = 1'b0;
         link_changed[b] = 1'b0;
         msi_event[b] = 1'b0;
+        link_disable[b] = 1'b0;
+        path_event[b] = 1'b0;
+        disable_event[b] = 1'b0;
       end
+      same_cycle = 1'b0;
       walk_error = 1'b0;
       bus0 = '0;
       for (int p = 0; p < PATHS; p++) begin
@@ -563,14 +578,21 @@
       config_data[b][d] = merged;
       config_known[b][d] = config_known[b][d] | mask;
 
-      // write one to clear
-      if (from_host && d == DW_SLOT) begin
+      // write one to clear, from the host or the register port
+      if (d == DW_SLOT) begin
         if (be[2] && data[19])
           presence_changed[b] = 1'b0;
         if (be[3] && data[24])
           link_changed[b] = 1'b0;
       end
 
+      // bridge 0 only stores the bit, and a change on a slot is a link event
+      if (d == DW_LINK && be[0] && b != 0) begin
+        if (hotplug_shown(b) && data[4] != link_disable[b])
+          disable_event[b] = 1'b1;
+        link_disable[b] = data[4];
+      end
+
       if (is_window_dword(d)) begin
         was_leaf = active[b] && is_leaf(b);
         walk_needed = set_window_fields(b, d, merged);
@@ -579,7 +601,7 @@
         if (walk_needed)
           walk();
       end
-      update_msi_events();
+      update_links();
       return walk_needed;
     endfunction
 
@@ -593,12 +615,12 @@
       data = config_data[b][d];
       known = config_known[b][d];
       if (d == DW_LINK && hotplug_shown(b)) begin
-        data[29] = leaf_link_up(b);
+        data[29] = link_up(b);
         known[29] = 1'b1;
       end
       if (d == DW_SLOT && hotplug_shown(b)) begin
         data[19] = presence_changed[b];
-        data[22] = leaf_link_up(b);
+        data[22] = !path_down[path[b]];
         data[24] = link_changed[b];
         known[19] = 1'b1;
         known[22] = 1'b1;
@@ -610,8 +632,40 @@
       return b != 0 && active[b] && is_leaf(b);
     endfunction
 
-    function bit leaf_link_up(int b);
-      return !path_down[path[b]];
+    // the link of a leaf is down while its path is down or its link is disabled
+    function bit link_up(int b);
+      return !path_down[path[b]] && !link_disable[b];
+    endfunction
+
+    // DLL state changed, judged through the bridge's current path. A path change counts on a leaf whose
+    // link is enabled and a Link Disable change on a leaf whose path is up. Both in one cycle count once,
+    // and only when the path state and Link Disable now agree. A topology write is no event.
+    function void update_links();
+      if (same_cycle)
+        return;
+      for (int b = 0; b < bridges; b++) begin
+        bit down;
+        down = path_down[path[b]];
+        if (disable_event[b] && path_event[b])
+          link_changed[b] = link_changed[b] | (down == link_disable[b]);
+        else if (disable_event[b])
+          link_changed[b] = link_changed[b] | !down;
+        else if (path_event[b])
+          link_changed[b] = link_changed[b] | !link_disable[b];
+        path_event[b] = 1'b0;
+        disable_event[b] = 1'b0;
+      end
+      update_msi_events();
+    endfunction
+
+    // events of one cycle
+    function void begin_cycle();
+      same_cycle = 1'b1;
+    endfunction
+
+    function void end_cycle();
+      same_cycle = 1'b0;
+      update_links();
     endfunction
 
     // configuration request handled by the engine
@@ -692,7 +746,7 @@
             end
           end else if (winner >= 0 && is_leaf(winner)) begin
             p = path[winner];
-            if (path_down[p]) begin
+            if (!link_up(winner)) begin
               r.action = ACT_UR;
             end else begin
               r.action = ACT_FORWARD;
@@ -711,7 +765,7 @@
         end
       end else if (is_mem(dw0) || is_io(dw0)) begin
         winner = resolve(is_io(dw0) ? SPACE_IO : SPACE_MEM, tlp_address(t), '0);
-        if (winner >= 0 && is_leaf(winner) && !path_down[path[winner]]) begin
+        if (winner >= 0 && is_leaf(winner) && link_up(winner)) begin
           r.action = ACT_FORWARD;
           r.out = t.copy();
           r.out.path = path[winner];
@@ -720,7 +774,7 @@
         end
       end else if (is_cpl(dw0) || (is_msg(dw0) && dw0[26:24] == 3'b010)) begin
         winner = resolve(SPACE_BUS, '0, dw2[31:24]);
-        if (winner >= 0 && is_leaf(winner) && !path_down[path[winner]]) begin
+        if (winner >= 0 && is_leaf(winner) && link_up(winner)) begin
           r.action = ACT_FORWARD;
           r.out = t.copy();
           r.out.set_dw(2, {translate_down(path[winner], dw2[31:24]), dw2[23:0]});
@@ -761,6 +815,8 @@
       global_bus = translate_up(t.path, dw1[31:24]);
       source = resolve(SPACE_BUS, '0, global_bus);
       pass = source >= 0 && path[source] == t.path;
+      if (pass && hotplug_shown(source) && link_disable[source])
+        pass = 1'b0;
       if (is_cfg(dw0))
         pass = 1'b0;
       if (pass && (is_mem(dw0) || is_io(dw0))) begin
@@ -848,11 +904,11 @@
         for (int b = 0; b < bridges; b++) begin
           if (hotplug_shown(b) && path[b] == p) begin
             presence_changed[b] = 1'b1;
-            link_changed[b] = 1'b1;
+            path_event[b] = 1'b1;
           end
         end
       end
-      update_msi_events();
+      update_links();
     endfunction
 
     // register write, returns the error flag
@@ -907,7 +963,7 @@
           walk();
           walked = 1'b1;
         end
-        update_msi_events();
+        update_links();
         return 1'b0;
       end
       if (addr >= 16'h1100 && addr < 16'h1100 + 4 * bridges) begin
--- tb/vse_tb_pkg.sv
+++ tb/vse_tb_pkg.sv
@@ -160,6 +160,8 @@
     int forwarded_seen;
     int injected_lost;
     int optional_dropped;
+    int optional_total;
+    bit group_kept;
     int max_latency;
     bit report_latency;
     int first_latency;
@@ -171,6 +173,8 @@
       forwarded_seen = 0;
       injected_lost = 0;
       optional_dropped = 0;
+      optional_total = 0;
+      group_kept = 1'b0;
       max_latency = 0;
       report_latency = 1'b0;
       first_latency = 0;
@@ -215,18 +219,27 @@
 
     // a TLP seen at the edge, with an error text when unexpected
     // an optional forwarded TLP may be dropped instead, but then the later ones of its group must be too
+    // in a group marked lost_first the dropped ones come first and the rest are forwarded
     function string observe(vse_tlp seen);
       while (forwarded.size() > 0 && forwarded[0].may_be_lost && !forwarded[0].same(seen)) begin
-        void'(forwarded.pop_front());
+        vse_tlp gone;
+        gone = forwarded.pop_front();
         optional_dropped = optional_dropped + 1;
+        optional_total = optional_total + 1;
+        if (gone.lost_first && group_kept)
+          return $sformatf("%s: %s dropped after an earlier one of its group was forwarded", name, gone.label);
       end
       if (forwarded.size() > 0 && forwarded[0].same(seen)) begin
         vse_tlp e;
         e = forwarded.pop_front();
-        if (e.may_be_lost && optional_dropped > 0)
+        if (e.may_be_lost && !e.lost_first && optional_dropped > 0)
           return $sformatf("%s: %s forwarded after an earlier one of its group was dropped", name, e.label);
-        if (!e.may_be_lost)
+        if (e.lost_first)
+          group_kept = 1'b1;
+        if (!e.may_be_lost) begin
           optional_dropped = 0;
+          group_kept = 1'b0;
+        end
         for (int i = 0; i < seen.flits(); i++) begin
           int latency;
           latency = int'(seen.out_cycle[i] - e.in_cycle[i]) + 1;
--- tb/stirling_vse_tb.sv
+++ tb/stirling_vse_tb.sv
@@ -101,6 +101,9 @@
   localparam real RST_REG_MIN_NS = 20.0;
   localparam int CREDITS = 128;
 
+  // a host write of Link Disable sampled at edge t, with the pipeline and the engine idle, takes effect at t + 7
+  localparam int LINK_WRITE_EDGES = 7;
+
   // clocks
   bit clk_reg_stopped = 1'b0;
 
@@ -139,6 +142,8 @@
   bit bridges_printed = 1'b0;
   bit checking = 1'b0;
   bit finished = 1'b0;
+  string next_name = "";
+  int msi_count = 0;
 
   // senders, west input and east input
   vse_tlp down_queue[$];
@@ -152,6 +157,7 @@
   int down_credits = 0;
   int up_credits = 0;
   string down_last_label = "";
+  longint down_last_cycle = 0;
 
   // monitors
   vse_tlp east_seen = null;
@@ -216,6 +222,7 @@
         m = model.pending_msi.pop_front();
         m.need = west_board.forwarded_expected;
         west_board.expect_any(m);
+        msi_count = msi_count + 1;
         note({"expecting the ", m.label});
       end
     endfunction
@@ -271,6 +278,7 @@
       if (down_index == 0) begin
         down_expect = decide_down(down_current);
         down_last_label = down_current.label;
+        down_last_cycle = cycle + 1;
       end
       if (down_expect != null)
         down_expect.in_cycle.push_back(cycle + 1);
@@ -2610,6 +2618,781 @@
       reverse_sweep();
       slot_rounds();
     endtask
+
+    // link disable run
+    // Bridge 4 on path 3 is the leaf whose link is disabled, and bridge 5 takes the TLP that closes a group.
+    int link_writes = 0;
+
+    function bit [15:0] link_register(int b);
+      return 16'(16'h8000 + 16'h200 * b + 4 * DW_LINK);
+    endfunction
+
+    function vse_tlp link_write(int b, bit disable_link, bit [3:0] be);
+      vse_tlp t;
+      t = plan_cfg(plan_index(b), 1'b1, DW_LINK, be, {27'd0, disable_link, 4'd0}, 8'(rng.below(256)));
+      t.label = $sformatf("link disable %0d on bridge %0d, write %0d", disable_link, b, link_writes);
+      link_writes = link_writes + 1;
+      return t;
+    endfunction
+
+    // one request of each kind routed to leaf b
+    task requests_to(int b, string why);
+      int i;
+      i = plan_index(b);
+      down_queue.push_back(mem_request(rng, 1'b1, mem_address(b, 64), 2, 16'h0000, 8'h01, {why, " write"}));
+      down_queue.push_back(mem_request(rng, 1'b0, mem_address(b, 128), 1, 16'h0000, 8'h02, {why, " read"}));
+      down_queue.push_back(mem_request(rng, 1'b1, pref_address(b, 4096), 3, 16'h0000, 8'h03,
+                                       {why, " prefetchable write"}));
+      down_queue.push_back(mem_request(rng, 1'b0, pref_address(b, 8192), 4, 16'h0000, 8'h04,
+                                       {why, " prefetchable read"}));
+      down_queue.push_back(io_request(rng, 1'b0, io_address(b, 16), 16'h0000, 8'h05, {why, " I/O read"}));
+      down_queue.push_back(io_request(rng, 1'b1, io_address(b, 32), 16'h0000, 8'h06, {why, " I/O write"}));
+      down_queue.push_back(cfg_request(rng, 1'b0, 1'b1, plan_secondary[i], 5'd0, 3'd0, 0, 4'hF, 32'd0, 16'h0000,
+                                       8'h07, {why, " configuration read"}));
+      down_queue.push_back(cfg_request(rng, 1'b1, 1'b1, plan_secondary[i] + 8'd1, 5'd0, 3'd0, 4, 4'hF,
+                                       32'h0000_0006, 16'h0000, 8'h08, {why, " configuration write below"}));
+      down_queue.push_back(completion(rng, 16'h0000, 3'b000, {plan_secondary[i], 5'd0, 3'd0}, 8'h09, 2,
+                                      {why, " completion"}));
+      down_queue.push_back(message(rng, 3'b010, 16'h0000, {plan_secondary[i], 8'd0}, 1, {why, " message"}));
+    endtask
+
+    // host traffic to the leaves other than bridge 4
+    task others_traffic(int count);
+      int others[5] = '{1, 2, 3, 5, 6};
+      for (int k = 0; k < count; k++)
+        down_queue.push_back(host_stream_tlp(k, others[k % 5]));
+    endtask
+
+    // Device traffic from the dock ports other than bridge 4. Traffic from bridge 4 itself is sent only while
+    // its link stays as it is, or as a group that may split at the change.
+    task device_traffic(int count, string why);
+      int others[6] = '{1, 2, 3, 5, 6, 9};
+      for (int k = 0; k < count; k++)
+        up_queue.push_back(device_write(others[k % 6], 64'h0000_0009_0000_0000 + 64'(64 * k), 1 + k % 4,
+                                        $sformatf("%s %0d", why, k)));
+    endtask
+
+    function vse_tlp device_read(int b, bit [63:0] addr, int length, string label);
+      vse_tlp t;
+      int p;
+      p = plan_path[plan_index(b)];
+      t = mem_request(rng, 1'b0, addr, length, {local_bus[p], 5'd0, 3'd0}, 8'(rng.below(256)), label);
+      t.path = 4'(p);
+      return t;
+    endfunction
+
+    // DMA-like writes, a read and a completion from the device behind bridge 4, between writes of other ports
+    task device_dma(string why);
+      for (int k = 0; k < 4; k++) begin
+        up_queue.push_back(device_write(4, 64'h0000_000A_0000_0000 + 64'(4096 * k), 1 << (2 * k),
+                                        $sformatf("%s dma write %0d", why, k)));
+        up_queue.push_back(device_write(k == 2 ? 6 : 2 + k, 64'h0000_000A_8000_0000 + 64'(64 * k), 2,
+                                        $sformatf("%s other port %0d", why, k)));
+      end
+      up_queue.push_back(device_read(4, 64'h0000_000A_0000_0100, 8, {why, " read"}));
+      up_queue.push_back(device_completion(4, 2, {why, " completion"}));
+      up_queue.push_back(device_write(1, 64'h0000_000A_8000_1000, 1, {why, " after the device"}));
+    endtask
+
+    task read_link_status(int b);
+      host_cfg_read(b, DW_LINK);
+      host_cfg_read(b, DW_SLOT);
+    endtask
+
+    // both change bits cleared, the slot enables kept
+    task clear_changes(int b);
+      down_queue.push_back(plan_cfg(plan_index(b), 1'b1, DW_SLOT, 4'b1100, 32'h0108_0000, 8'hC1));
+    endtask
+
+    // model against the stated outcome
+    function void expect_link(int b, bit up, bit present, bit presence_changed, bit link_changed, string what);
+      bit [31:0] link;
+      bit [31:0] slot;
+      bit [31:0] known;
+      model.config_read(b, DW_LINK, link, known);
+      model.config_read(b, DW_SLOT, slot, known);
+      if (link[29] != up || slot[22] != present || slot[19] != presence_changed || slot[24] != link_changed)
+        fail($sformatf("%s: bridge %0d predicted %0d %0d %0d %0d, stated %0d %0d %0d %0d (DLLLA, PDS, PDC, DLLSC)",
+                       what, b, link[29], slot[22], slot[19], slot[24], up, present, presence_changed, link_changed));
+    endfunction
+
+    function void expect_msis(int first_msi, int count, string what);
+      note($sformatf("%s: %0d MSIs", what, msi_count - first_msi));
+      if (msi_count - first_msi != count)
+        fail($sformatf("%s: %0d MSIs predicted, stated %0d", what, msi_count - first_msi, count));
+    endfunction
+
+    task wait_sent(string label);
+      while (down_last_label != label)
+        @(negedge clk_west);
+    endtask
+
+    // set and cleared by the host in mid-traffic, with requests right ahead of and right behind each write
+    task link_in_stream();
+      int first_msi;
+      first_msi = msi_count;
+      device_traffic(300, "device traffic");
+      others_traffic(20);
+      requests_to(4, "ahead of the disable");
+      down_queue.push_back(link_write(4, 1'b1, 4'b0001));
+      requests_to(4, "behind the disable");
+      read_link_status(4);
+      others_traffic(20);
+      clear_changes(4);
+      read_link_status(4);
+      requests_to(4, "still disabled");
+      down_queue.push_back(link_write(4, 1'b0, 4'b0001));
+      requests_to(4, "behind the enable");
+      read_link_status(4);
+      others_traffic(20);
+      wait_idle(20000);
+      expect_link(4, 1'b1, 1'b1, 1'b0, 1'b1, "disabled and enabled in the stream");
+      expect_msis(first_msi, 2, "disabled and enabled in the stream");
+      reg_check(16'h0110);
+      reg_check(16'h011C);
+      reg_check(link_register(4));
+      clear_changes(4);
+      wait_idle(5000);
+    endtask
+
+    // path 3 lost or back a few cycles after the write leaves the sender, while both streams run
+    task link_with_path_loss();
+      vse_tlp w;
+      int first_msi;
+      first_msi = msi_count;
+      device_traffic(300, "device traffic in the window");
+      others_traffic(30);
+      w = link_write(4, 1'b1, 4'b0001);
+      down_queue.push_back(w);
+      others_traffic(30);
+      wait_sent(w.label);
+      wait_cycles(3);
+      set_path(3, 1'b1);
+      wait_cycles(8);
+      requests_to(4, "disabled and lost");
+      read_link_status(4);
+      others_traffic(10);
+      wait_idle(20000);
+      expect_link(4, 1'b0, 1'b0, 1'b1, 1'b1, "disabled with its path lost");
+      expect_msis(first_msi, 1, "disabled with its path lost");
+      clear_changes(4);
+      wait_idle(5000);
+
+      first_msi = msi_count;
+      device_traffic(300, "device traffic in the window");
+      others_traffic(30);
+      w = link_write(4, 1'b0, 4'b0001);
+      down_queue.push_back(w);
+      others_traffic(30);
+      wait_sent(w.label);
+      wait_cycles(1);
+      set_path(3, 1'b0);
+      wait_cycles(8);
+      requests_to(4, "enabled and back");
+      read_link_status(4);
+      wait_idle(20000);
+      expect_link(4, 1'b1, 1'b1, 1'b1, 1'b1, "enabled with its path back");
+      expect_msis(first_msi, 1, "enabled with its path back");
+      clear_changes(4);
+      wait_idle(5000);
+    endtask
+
+    // path 3 and Link Disable of bridge 4 brought to a state, with the change bits cleared after
+    task link_state(bit lost, bit disable_link);
+      if (pin_path_lost[3] != lost)
+        set_path(3, lost);
+      if (model.link_disable[4] != disable_link)
+        down_queue.push_back(link_write(4, disable_link, 4'b0001));
+      wait_idle(5000);
+      clear_changes(4);
+      wait_idle(5000);
+    endtask
+
+    // A host write of Link Disable with path 3 sampled d edges after the write takes effect. The model takes
+    // the two events in that order, or as one cycle when d is 0.
+    task link_and_path(bit disable_link, bit lost, int d, bit changed, int msis);
+      vse_tlp w;
+      bit [15:0] lines;
+      longint target;
+      int first_msi;
+      string what;
+      what = $sformatf("Link Disable %0d with path 3 %s %0d edges after it", disable_link, lost ? "lost" : "back", d);
+      lines = pin_path_lost;
+      lines[3] = lost;
+      first_msi = msi_count;
+      device_traffic(40, "device traffic at the write");
+      w = link_write(4, disable_link, 4'b0001);
+      if (d < 0) begin
+        model.set_path_lost(lines);
+        take_pending_msi();
+      end
+      if (d == 0)
+        model.begin_cycle();
+      down_queue.push_back(w);
+      wait_sent(w.label);
+      target = down_last_cycle + LINK_WRITE_EDGES - 1 + d;
+      if (cycle > target)
+        fail($sformatf("%s: the write left the sender too late for the path change", what));
+      while (cycle < target)
+        @(negedge clk_west);
+      pin_path_lost = lines;
+      -> pins_changed;
+      note($sformatf("path 3 %s, sampled at edge %0d, Link Disable written at edge %0d", lost ? "lost" : "back",
+                     cycle + 1, down_last_cycle + LINK_WRITE_EDGES));
+      if (d >= 0)
+        model.set_path_lost(lines);
+      if (d == 0)
+        model.end_cycle();
+      take_pending_msi();
+      wait_idle(5000);
+      read_link_status(4);
+      wait_idle(5000);
+      if (model.link_changed[4] != changed)
+        fail($sformatf("%s: DLL state changed predicted %0d, stated %0d", what, model.link_changed[4], changed));
+      expect_msis(first_msi, msis, what);
+      clear_changes(4);
+      wait_idle(5000);
+    endtask
+
+    // Of the cancelling pairs, only the one at the write's own edge leaves the link as it was.
+    task link_same_cycle();
+      link_state(1'b1, 1'b0);
+      link_and_path(1'b1, 1'b0, -1, 1'b1, 1);
+      link_state(1'b1, 1'b0);
+      link_and_path(1'b1, 1'b0, 0, 1'b0, 0);
+      link_state(1'b1, 1'b0);
+      link_and_path(1'b1, 1'b0, 1, 1'b0, 0);
+      link_state(1'b0, 1'b1);
+      link_and_path(1'b0, 1'b1, -1, 1'b0, 0);
+      link_state(1'b0, 1'b1);
+      link_and_path(1'b0, 1'b1, 0, 1'b0, 0);
+      link_state(1'b0, 1'b1);
+      link_and_path(1'b0, 1'b1, 1, 1'b1, 1);
+      link_state(1'b0, 1'b0);
+      link_and_path(1'b1, 1'b1, 0, 1'b1, 1);
+      link_state(1'b1, 1'b1);
+      link_and_path(1'b0, 1'b0, 0, 1'b1, 1);
+      link_state(1'b0, 1'b0);
+    endtask
+
+    // A register-port write of Link Disable against a stream of posted writes to bridge 4. The writes issued
+    // before the access's hold are decided on the old value and the rest on the new one, so the forwarded ones
+    // come first when the link is disabled and last when it is enabled.
+    task register_link_sweep(bit disable_link, int delay, output int dropped);
+      bit [15:0] addr;
+      bit [31:0] value;
+      bit walked;
+      bit error;
+      int total;
+      addr = link_register(4);
+      value = {27'd0, disable_link, 4'd0};
+      total = east_board.optional_total;
+      if (!disable_link) begin
+        void'(model.reg_write(addr, value, walked));
+        take_pending_msi();
+      end
+      for (int k = 0; k < 48; k++) begin
+        vse_tlp t;
+        t = mem_request(rng, 1'b1, mem_address(4, 64 * k), 1, 16'h0000, 8'(k), $sformatf("sweep write %0d", k));
+        t.may_be_lost = 1'b1;
+        t.lost_first = !disable_link;
+        down_queue.push_back(t);
+      end
+      down_queue.push_back(mem_request(rng, 1'b1, mem_address(5, 0), 1, 16'h0000, 8'h80, "after the sweep"));
+      wait_cycles(delay);
+      start_access(1'b1, addr, value);
+      finish_access(error);
+      if (error)
+        fail("register-port write of Link Disable refused");
+      while (down_queue.size() > 0 || down_current != null)
+        @(negedge clk_west);
+      if (disable_link) begin
+        void'(model.reg_write(addr, value, walked));
+        take_pending_msi();
+      end
+      wait_idle(5000);
+      dropped = east_board.optional_total - total;
+      east_board.forwarded_expected = east_board.forwarded_expected - dropped;
+      model.count_dn_drop = model.count_dn_drop + dropped;
+      note($sformatf("register-port Link Disable %0d after %0d cycles: %0d of 48 writes dropped", disable_link, delay,
+                     dropped));
+      if (dropped == 0 || dropped == 48)
+        fail("the register-port write did not fall inside the stream");
+      clear_changes(4);
+      wait_idle(5000);
+    endtask
+
+    // The model takes a disable only after the stream, later than the block, so the hot-plug interrupt is
+    // kept off here. The register-port writes behind a walk send MSIs.
+    task link_register_sweep();
+      int dropped;
+      int first_msi;
+      host_cfg_write(4, DW_SLOT, 32'h0000_1000);
+      wait_idle(5000);
+      first_msi = msi_count;
+      for (int k = 0; k < 4; k++) begin
+        register_link_sweep(1'b1, 4 * k, dropped);
+        register_link_sweep(1'b0, 4 * k, dropped);
+      end
+      for (int k = 0; k < 2; k++) begin
+        device_link_sweep(1'b1, 6 * k);
+        device_link_sweep(1'b0, 6 * k);
+      end
+      expect_msis(first_msi, 0, "register-port writes in a stream");
+      reg_check(16'h011C);
+      reg_check(16'h0110);
+      host_cfg_write(4, DW_SLOT, 32'h0000_1020);
+      wait_idle(5000);
+    endtask
+
+    // The requests wait in the stall buffer behind a window walk, and the register-port write waits for the
+    // walk. The head issues the first request before the access takes its hold, so only that one is decided
+    // on the old value.
+    task link_behind_walk(bit disable_link, bit [11:0] limit);
+      vse_tlp first;
+      bit [15:0] addr;
+      bit [31:0] value;
+      bit walked;
+      bit error;
+      string what;
+      what = $sformatf("Link Disable %0d behind a walk", disable_link);
+      addr = link_register(4);
+      value = {27'd0, disable_link, 4'd0};
+      down_queue.push_back(plan_cfg(plan_index(3), 1'b1, DW_MEM, 4'hF, {limit, 4'd0, 12'h830, 4'd0}, 8'h90));
+      first = mem_request(rng, 1'b1, mem_address(4, 0), 1, 16'h0000, 8'h91, {what, ": first request"});
+      down_queue.push_back(first);
+      wait_sent(first.label);
+      void'(model.reg_write(addr, value, walked));
+      take_pending_msi();
+      start_access(1'b1, addr, value);
+      down_queue.push_back(mem_request(rng, 1'b1, mem_address(4, 64), 2, 16'h0000, 8'h92, {what, ": second request"}));
+      down_queue.push_back(mem_request(rng, 1'b0, mem_address(4, 128), 1, 16'h0000, 8'h93, {what, ": read"}));
+      down_queue.push_back(mem_request(rng, 1'b1, mem_address(5, 0), 1, 16'h0000, 8'h94, {what, ": other bridge"}));
+      finish_access(error);
+      if (error)
+        fail($sformatf("%s: register-port write refused", what));
+      wait_idle(5000);
+      clear_changes(4);
+      wait_idle(5000);
+    endtask
+
+    // Bridge 0 and a bridge with children store the bit only, and a write without byte 0 or beyond the
+    // configuration space leaves it. Bridge 8 has its MSI and slot enables set, and becoming a leaf with the bit
+    // set is no change of its link.
+    task link_stored_only();
+      int first_msi;
+      first_msi = msi_count;
+      host_cfg_write(8, DW_MSI_ADDR_LO, 32'hFEE0_8000);
+      host_cfg_write(8, DW_MSI_ADDR_HI, 32'd0);
+      host_cfg_write(8, DW_MSI_DATA, 32'h0000_4D08);
+      host_cfg_write(8, DW_MSI_CTRL, 32'h0001_0005);
+      host_cfg_write(8, DW_SLOT, 32'h0000_1028);
+      down_queue.push_back(plan_cfg(plan_index(0), 1'b1, DW_LINK, 4'hF, 32'h0000_0010, 8'hA0));
+      down_queue.push_back(plan_cfg(plan_index(8), 1'b1, DW_LINK, 4'hF, 32'h2000_0010, 8'hA1));
+      down_queue.push_back(link_write(5, 1'b1, 4'b1110));
+      down_queue.push_back(plan_cfg(plan_index(5), 1'b1, 128 + DW_LINK, 4'hF, 32'h0000_0010, 8'hA2));
+      host_cfg_read(0, DW_LINK);
+      read_link_status(8);
+      read_link_status(5);
+      requests_to(5, "written without byte 0 and beyond the space");
+      requests_to(9, "below a bridge with the bit");
+      requests_to(10, "below a bridge with the bit");
+      for (int b = 8; b <= 10; b++)
+        up_queue.push_back(device_write(b, 64'h0000_000A_E000_0000, 1, $sformatf("from bridge %0d below the bit", b)));
+      wait_idle(5000);
+      set_path(6, 1'b1);
+      wait_cycles(8);
+      requests_to(9, "below a lost bridge with the bit");
+      read_link_status(8);
+      wait_idle(5000);
+      set_path(6, 1'b0);
+      wait_idle(5000);
+      reg_check(link_register(0));
+      reg_check(link_register(8));
+      expect_link(5, 1'b1, 1'b1, 1'b0, 1'b0, "written without byte 0 and beyond the space");
+      expect_msis(first_msi, 0, "bit stored on bridges without a slot");
+
+      // bridge 8 as a leaf
+      reg_put(16'h1000 + 16'd4 * 16'd9, {4'd0, 4'd7, 3'd0, 5'd0, 2'd0, 6'd8, 7'd0, 1'b0});
+      reg_put(16'h1000 + 16'd4 * 16'd10, {4'd0, 4'd8, 3'd0, 5'd1, 2'd0, 6'd8, 7'd0, 1'b0});
+      read_link_status(8);
+      requests_to(8, "leaf with the bit set");
+      wait_idle(5000);
+      expect_link(8, 1'b0, 1'b1, 1'b0, 1'b0, "leaf with the bit set");
+      reg_put(link_register(8), 32'd0);
+      read_link_status(8);
+      requests_to(8, "leaf enabled");
+      wait_idle(5000);
+      expect_link(8, 1'b1, 1'b1, 1'b0, 1'b1, "leaf enabled");
+      expect_msis(first_msi, 1, "bridge 8 enabled as a leaf");
+      clear_changes(8);
+      host_cfg_write(8, DW_MSI_CTRL, 32'd0);
+      wait_idle(5000);
+      reg_put(16'h1000 + 16'd4 * 16'd9, {4'd0, 4'd7, 3'd0, 5'd0, 2'd0, 6'd8, 7'd0, 1'b1});
+      reg_put(16'h1000 + 16'd4 * 16'd10, {4'd0, 4'd8, 3'd0, 5'd1, 2'd0, 6'd8, 7'd0, 1'b1});
+      reg_put(link_register(0), 32'd0);
+      requests_to(10, "after the chain is back");
+      wait_idle(5000);
+    endtask
+
+    // the lowest and the highest bridge index, the last one added as a dock port on path 10
+    task link_index_ends();
+      int last;
+      int i;
+      last = bridges - 1;
+      plan_add(last, 0, 7, 10, 8'h68, 8'h6F, 12'h870, 12'h87F, 44'h17000, 44'h17FFF, 20'h7, 20'h7);
+      i = plan_index(last);
+      reg_put(16'(16'h1100 + 4 * i), 32'(last));
+      reg_put(16'(16'h1000 + 4 * last), {4'd0, 4'd10, 3'd0, 5'd7, 2'd0, 6'd0, 7'd0, 1'b1});
+      host_cfg_write(last, DW_BUS, {8'd0, plan_subordinate[i], plan_secondary[i], plan_parent_bus(i)});
+      host_cfg_write(last, DW_IO, {16'd0, plan_io_limit[i][3:0], 4'd0, plan_io_base[i][3:0], 4'd0});
+      host_cfg_write(last, DW_MEM, {plan_mem_limit[i], 4'd0, plan_mem_base[i], 4'd0});
+      host_cfg_write(last, DW_PREF, {plan_pref_limit[i][11:0], 4'd0, plan_pref_base[i][11:0], 4'd0});
+      host_cfg_write(last, DW_PREF_BASE_HI, plan_pref_base[i][43:12]);
+      host_cfg_write(last, DW_PREF_LIMIT_HI, plan_pref_limit[i][43:12]);
+      host_cfg_write(last, DW_COMMAND, 32'h0000_0007);
+      requests_to(last, "to the last bridge");
+      wait_idle(5000);
+      for (int k = 0; k < 2; k++) begin
+        int b;
+        b = k == 0 ? 1 : last;
+        down_queue.push_back(link_write(b, 1'b1, 4'b0001));
+        requests_to(b, "disabled at an end of the index range");
+        read_link_status(b);
+        down_queue.push_back(link_write(b, 1'b0, 4'b0001));
+        requests_to(b, "enabled at an end of the index range");
+        read_link_status(b);
+      end
+      wait_idle(5000);
+      expect_link(last, 1'b1, 1'b1, 1'b0, 1'b1, "the last bridge disabled and enabled");
+    endtask
+
+    function bit [15:0] slot_register(int b);
+      return 16'(16'h8000 + 16'h200 * b + 4 * DW_SLOT);
+    endfunction
+
+    // A topology write sets neither changed bit: a leaf moved onto a lost path and back, with its change bit
+    // cleared by the register port, and an unused bridge made a leaf on a lost path and then moved to a path
+    // that is up. A later change of its own path is an event again.
+    task link_topology();
+      int first_msi;
+      int spare;
+      first_msi = msi_count;
+      set_path(9, 1'b1);
+      reg_put(16'h1000 + 16'd4 * 16'd6, {4'd0, 4'd9, 3'd0, 5'd5, 2'd0, 6'd0, 7'd0, 1'b1});
+      read_link_status(6);
+      requests_to(6, "moved to a lost path");
+      wait_idle(5000);
+      expect_link(6, 1'b0, 1'b0, 1'b0, 1'b0, "moved to a lost path");
+      reg_put(slot_register(6), 32'h0100_0000);
+      reg_check(slot_register(6));
+      reg_put(16'h1000 + 16'd4 * 16'd6, {4'd0, 4'd5, 3'd0, 5'd5, 2'd0, 6'd0, 7'd0, 1'b1});
+      set_path(9, 1'b0);
+      wait_cycles(8);
+      read_link_status(6);
+      requests_to(6, "moved back");
+      wait_idle(5000);
+      expect_link(6, 1'b1, 1'b1, 1'b0, 1'b0, "moved back");
+
+      // a spare bridge that the standard topology leaves unused
+      spare = bridges - 2;
+      reg_put(slot_register(spare), 32'h0000_1028);
+      set_path(11, 1'b1);
+      reg_put(16'(16'h1000 + 4 * spare), {4'd0, 4'd11, 3'd0, 5'd9, 2'd0, 6'd0, 7'd0, 1'b1});
+      reg_check(link_register(spare));
+      reg_check(slot_register(spare));
+      expect_link(spare, 1'b0, 1'b0, 1'b0, 1'b0, "made a leaf on a lost path");
+      reg_put(16'(16'h1000 + 4 * spare), {4'd0, 4'd12, 3'd0, 5'd9, 2'd0, 6'd0, 7'd0, 1'b1});
+      reg_check(link_register(spare));
+      reg_check(slot_register(spare));
+      expect_link(spare, 1'b1, 1'b1, 1'b0, 1'b0, "moved from a lost path to one that is up");
+      reg_put(16'(16'h1000 + 4 * spare), {4'd0, 4'd11, 3'd0, 5'd9, 2'd0, 6'd0, 7'd0, 1'b1});
+      expect_link(spare, 1'b0, 1'b0, 1'b0, 1'b0, "moved back to the lost path");
+      set_path(11, 1'b0);
+      wait_cycles(8);
+      reg_check(link_register(spare));
+      reg_check(slot_register(spare));
+      expect_link(spare, 1'b1, 1'b1, 1'b1, 1'b1, "its own path back");
+      reg_put(slot_register(spare), 32'h0108_0000);
+      reg_check(slot_register(spare));
+      reg_put(16'(16'h1000 + 4 * spare), 32'd0);
+      expect_msis(first_msi, 0, "topology writes");
+    endtask
+
+    // A register-port write of dword 0x70 writes every byte, so a write of zero clears Link Disable. With the
+    // path up the link comes up and DLL state changed is set, with the path lost neither changes.
+    task link_register_clear();
+      int first_msi;
+      down_queue.push_back(link_write(4, 1'b1, 4'b0001));
+      wait_idle(5000);
+      clear_changes(4);
+      wait_idle(5000);
+      first_msi = msi_count;
+      reg_put(link_register(4), 32'h0000_0000);
+      read_link_status(4);
+      requests_to(4, "cleared by the register port");
+      wait_idle(5000);
+      reg_check(link_register(4));
+      expect_link(4, 1'b1, 1'b1, 1'b0, 1'b1, "cleared by the register port");
+      expect_msis(first_msi, 1, "cleared by the register port");
+      clear_changes(4);
+      wait_idle(5000);
+
+      down_queue.push_back(link_write(4, 1'b1, 4'b0001));
+      wait_idle(5000);
+      set_path(3, 1'b1);
+      wait_cycles(8);
+      clear_changes(4);
+      wait_idle(5000);
+      first_msi = msi_count;
+      reg_put(link_register(4), 32'h0000_0000);
+      read_link_status(4);
+      wait_idle(5000);
+      expect_link(4, 1'b0, 1'b0, 1'b0, 1'b0, "cleared by the register port with the path lost");
+      expect_msis(first_msi, 0, "cleared by the register port with the path lost");
+      set_path(3, 1'b0);
+      wait_cycles(8);
+      read_link_status(4);
+      wait_idle(5000);
+      expect_link(4, 1'b1, 1'b1, 1'b1, 1'b1, "path back after the clear");
+      clear_changes(4);
+      wait_idle(5000);
+    endtask
+
+    // The device behind a disabled leaf: its writes, read and completion fail the source check and never reach
+    // the host, and its read is answered with a UR, while the other ports' traffic passes. The same traffic
+    // passes once the link is enabled again.
+    task link_device_traffic();
+      reg_put(16'h0114, 32'd0);
+      reg_put(16'h0118, 32'd0);
+      reg_put(16'h0120, 32'd0);
+      down_queue.push_back(link_write(4, 1'b1, 4'b0001));
+      wait_idle(5000);
+      device_dma("disabled");
+      wait_idle(5000);
+      if (model.count_up_drop != 6 || model.count_up_ur != 1)
+        fail($sformatf("device behind a disabled leaf: %0d drops and %0d URs predicted, stated 6 and 1",
+                       model.count_up_drop, model.count_up_ur));
+      reg_check(16'h0114);
+      reg_check(16'h0118);
+      reg_check(16'h0120);
+      down_queue.push_back(link_write(4, 1'b0, 4'b0001));
+      wait_idle(5000);
+      device_dma("enabled");
+      wait_idle(5000);
+      reg_check(16'h0114);
+      reg_check(16'h0120);
+      clear_changes(4);
+      wait_idle(5000);
+
+      // every other dock port, since the source check takes the bit of each bridge
+      foreach (leaves[k]) begin
+        int b;
+        int other;
+        b = leaves[k];
+        other = b == 1 ? 2 : 1;
+        if (b == 4)
+          continue;
+        down_queue.push_back(link_write(b, 1'b1, 4'b0001));
+        wait_idle(5000);
+        up_queue.push_back(device_write(b, 64'h0000_000A_C000_0000, 2, $sformatf("from disabled bridge %0d", b)));
+        up_queue.push_back(device_read(b, 64'h0000_000A_C000_0040, 1, $sformatf("read from disabled bridge %0d", b)));
+        up_queue.push_back(device_write(other, 64'h0000_000A_C000_0080, 1, $sformatf("behind bridge %0d", b)));
+        wait_idle(5000);
+        down_queue.push_back(link_write(b, 1'b0, 4'b0001));
+        wait_idle(5000);
+        up_queue.push_back(device_write(b, 64'h0000_000A_C000_00C0, 1, $sformatf("from enabled bridge %0d", b)));
+        wait_idle(5000);
+        clear_changes(b);
+      end
+      wait_idle(5000);
+      reg_check(16'h0114);
+      reg_check(16'h0120);
+    endtask
+
+    // A register-port write of Link Disable against a stream of device writes from bridge 4. The split is free,
+    // but the forwarded writes come first when the link is disabled and last when it is enabled, and each write
+    // is forwarded or dropped whole.
+    task device_link_sweep(bit disable_link, int delay);
+      bit [15:0] addr;
+      bit [31:0] value;
+      bit walked;
+      bit error;
+      int total;
+      int dropped;
+      addr = link_register(4);
+      value = {27'd0, disable_link, 4'd0};
+      total = west_board.optional_total;
+      if (!disable_link) begin
+        void'(model.reg_write(addr, value, walked));
+        take_pending_msi();
+      end
+      for (int k = 0; k < 64; k++) begin
+        vse_tlp t;
+        t = device_write(4, 64'h0000_000B_0000_0000 + 64'(64 * k), 1, $sformatf("device sweep write %0d", k));
+        t.may_be_lost = 1'b1;
+        t.lost_first = !disable_link;
+        up_queue.push_back(t);
+      end
+      up_queue.push_back(device_write(5, 64'h0000_000B_8000_0000, 1, "after the device sweep"));
+      wait_cycles(delay);
+      start_access(1'b1, addr, value);
+      finish_access(error);
+      if (error)
+        fail("register-port write of Link Disable refused");
+      while (up_queue.size() > 0 || up_current != null)
+        @(negedge clk_west);
+      if (disable_link) begin
+        void'(model.reg_write(addr, value, walked));
+        take_pending_msi();
+      end
+      wait_idle(5000);
+      dropped = west_board.optional_total - total;
+      west_board.forwarded_expected = west_board.forwarded_expected - dropped;
+      model.count_up_drop = model.count_up_drop + dropped;
+      note($sformatf("register-port Link Disable %0d after %0d cycles: %0d of 64 device writes dropped",
+                     disable_link, delay, dropped));
+      if (dropped == 0 || dropped == 64)
+        fail("the register-port write did not fall inside the device stream");
+      reg_check(16'h0120);
+      clear_changes(4);
+      wait_idle(5000);
+    endtask
+
+    // A core reset clears the bit. Bridge 0 alone is a leaf without a slot, with its MSI and slot enables set,
+    // and as a leaf it takes its path's loss.
+    task link_after_reset();
+      int first_msi;
+      down_queue.push_back(link_write(4, 1'b1, 4'b0001));
+      wait_idle(5000);
+      block_reset(1'b0);
+      restart_after_block_reset();
+      check_credits_and_id();
+      plan_standard();
+      reg_put(16'h1000, 32'h0000_0001);
+      host_cfg_write(0, DW_MEM, {12'hBFF, 4'd0, 12'h800, 4'd0});
+      host_cfg_write(0, DW_COMMAND, 32'h0000_0007);
+      host_cfg_write(0, DW_MSI_ADDR_LO, 32'hFEE0_0000);
+      host_cfg_write(0, DW_MSI_DATA, 32'h0000_4D00);
+      host_cfg_write(0, DW_MSI_CTRL, 32'h0001_0005);
+      host_cfg_write(0, DW_SLOT, 32'h0000_1028);
+      host_cfg_write(0, DW_LINK, 32'h0000_0010);
+      down_queue.push_back(mem_request(rng, 1'b0, 64'h0000_0000_8000_0040, 1, 16'h0000, 8'hB0, "read to bridge 0"));
+      wait_idle(5000);
+      first_msi = msi_count;
+      set_path(0, 1'b1);
+      wait_cycles(8);
+      down_queue.push_back(mem_request(rng, 1'b0, 64'h0000_0000_8000_0080, 1, 16'h0000, 8'hB1,
+                                       "read to bridge 0 with its path lost"));
+      down_queue.push_back(mem_request(rng, 1'b1, 64'h0000_0000_8000_00C0, 2, 16'h0000, 8'hB2,
+                                       "write to bridge 0 with its path lost"));
+      host_cfg_read(0, DW_SLOT);
+      host_cfg_read(0, DW_LINK);
+      wait_idle(5000);
+      set_path(0, 1'b0);
+      wait_cycles(8);
+      down_queue.push_back(mem_request(rng, 1'b0, 64'h0000_0000_8000_0100, 1, 16'h0000, 8'hB3,
+                                       "read to bridge 0 with its path back"));
+      wait_idle(5000);
+      expect_msis(first_msi, 0, "bridge 0 as a leaf");
+      host_cfg_write(0, DW_MSI_CTRL, 32'd0);
+      program_topology();
+      program_windows();
+      reg_check(link_register(4));
+      read_link_status(4);
+      requests_to(4, "after the core reset");
+      wait_idle(5000);
+    endtask
+
+    // Every bridge a leaf of bridge 0, as in the bridges run, since the Link Disable logic is built once per
+    // bridge. Writes that must leave the bit come first, and each bridge's neighbour is read while it is set.
+    task link_every_bridge();
+      plan_every(1'b0);
+      program_topology();
+      program_every();
+      for (int b = 1; b < bridges; b++) begin
+        int next;
+        next = b % (bridges - 1) + 1;
+        down_queue.push_back(plan_cfg(plan_index(b), 1'b1, 128 + DW_LINK, 4'hF, 32'h0000_0010, 8'(b)));
+        down_queue.push_back(link_write(b, 1'b1, 4'b1110));
+        down_queue.push_back(plan_cfg(plan_index(b), 1'b1, 16, 4'b0001, 32'h0000_0010, 8'(b)));
+        host_cfg_read(b, DW_LINK);
+        down_queue.push_back(link_write(b, 1'b1, 4'b0001));
+        read_link_status(b);
+        host_cfg_read(next, DW_LINK);
+        down_queue.push_back(mem_request(rng, 1'b1, mem_address(b, 0), 1, 16'h0000, 8'(b),
+                                         "write to a disabled bridge"));
+        down_queue.push_back(mem_request(rng, 1'b0, mem_address(b, 64), 1, 16'h0000, 8'(b),
+                                         "read to a disabled bridge"));
+        down_queue.push_back(link_write(b, 1'b0, 4'b0001));
+        read_link_status(b);
+        down_queue.push_back(mem_request(rng, 1'b1, mem_address(b, 128), 1, 16'h0000, 8'(b),
+                                         "write to an enabled bridge"));
+        clear_changes(b);
+      end
+      wait_idle(40000);
+      reg_check(16'h0110);
+      reg_check(16'h011C);
+    endtask
+
+    task run_link_disable();
+      setup_standard();
+      host_cfg_write(4, DW_MSI_ADDR_LO, 32'hFEE0_4000);
+      host_cfg_write(4, DW_MSI_ADDR_HI, 32'd0);
+      host_cfg_write(4, DW_MSI_DATA, 32'h0000_4D04);
+      host_cfg_write(4, DW_MSI_CTRL, 32'h0001_0005);
+      host_cfg_write(4, DW_SLOT, 32'h0000_1020);
+      read_link_status(4);
+      wait_idle(5000);
+      expect_link(4, 1'b1, 1'b1, 1'b0, 1'b0, "after set-up");
+
+      link_in_stream();
+      link_device_traffic();
+      link_with_path_loss();
+      link_same_cycle();
+      link_register_sweep();
+      link_behind_walk(1'b1, 12'h83E);
+      link_behind_walk(1'b0, 12'h83F);
+      link_stored_only();
+      link_index_ends();
+      link_topology();
+      link_register_clear();
+      reg_check(16'h0110);
+      reg_check(16'h011C);
+      link_after_reset();
+      link_every_bridge();
+    endtask
+
+    task run_named(string name);
+      case (name)
+        "workload": run_workload();
+        "config": run_config();
+        "enumeration": run_enumeration();
+        "window": run_window();
+        "hotplug": run_hotplug();
+        "remap": run_remap();
+        "monitor": run_monitor();
+        "lock": run_lock();
+        "resets": run_resets();
+        "random": run_random();
+        "model_cex": run_model_cex();
+        "bridges": run_bridges();
+        "link_disable": run_link_disable();
+        default: fail($sformatf("no run named %s", name));
+      endcase
+    endtask
+
+    // a second run in the same simulation starts again from the block reset
+    task run_next(string name);
+      wait_idle(5000);
+      note({"next run ", name});
+      forget_traffic();
+      checking = 1'b0;
+      respond = 1'b0;
+      pin_path_lost = '0;
+      -> pins_changed;
+      run_named(name);
+    endtask
   endclass
 
   vse_bench bench;
@@ -2730,21 +3513,9 @@
     bench = new();
     $display("run %s, seed %0d", test_name, seed);
 
-    case (test_name)
-      "workload": bench.run_workload();
-      "config": bench.run_config();
-      "enumeration": bench.run_enumeration();
-      "window": bench.run_window();
-      "hotplug": bench.run_hotplug();
-      "remap": bench.run_remap();
-      "monitor": bench.run_monitor();
-      "lock": bench.run_lock();
-      "resets": bench.run_resets();
-      "random": bench.run_random();
-      "model_cex": bench.run_model_cex();
-      "bridges": bench.run_bridges();
-      default: bench.fail($sformatf("no run named %s", test_name));
-    endcase
+    bench.run_named(test_name);
+    if ($value$plusargs("next=%s", next_name))
+      bench.run_next(next_name);
 
     bench.wait_idle(5000);
     bench.end_run();
