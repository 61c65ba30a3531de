--- rtl/config_engine.sv
+++ rtl/config_engine.sv
@@ -79,7 +79,9 @@
   output logic [BIDX_W-1:0]   hp_rd_bridge,
   input  logic [2:0]          hp_rd_slot,
   input  logic                hp_rd_link,
-  output logic [BRIDGES-1:0]  hp_msi_enable
+  output logic [BRIDGES-1:0]  hp_msi_enable,
+  output logic [BRIDGES-1:0]  link_disable,
+  output logic                disable_toggled
 );
 
   localparam int BANKS = BRIDGES / 2;
@@ -187,6 +189,11 @@
   logic [31:0] old_q;
   logic [31:0] result_q;
 
+  // link disable of each bridge; bridge 0 has no link of its own, so its bit is only stored
+  logic [BRIDGES-1:1] disable_q;
+
+  assign link_disable = {disable_q, 1'b0};
+
   // host request waiting behind a register-port access
   logic host_pending;
   logic host_after_acc;
@@ -386,7 +393,8 @@
   always_comb begin
     read_value = sram_rdata;
     if (op_dword == DW_LINK_STATUS && !op_beyond && hotplug_owner)
-      read_value[29] = hp_rd_link;
+      // Link Disable is bit 4 of the same dword, so the SRAM's copy takes the link down in the read
+      read_value[29] = hp_rd_link && !sram_rdata[4];
     if (op_dword == DW_SLOT && !op_beyond && hotplug_owner) begin
       read_value[19] = hp_rd_slot[0];
       read_value[22] = hp_rd_slot[1];
@@ -430,6 +438,19 @@
   assign hp_status_bridge = op_bridge;
   assign hp_rd_bridge = op_bridge;
 
+  // a write that changes a slot's Link Disable, told to the hot-plug unit in the next cycle, while
+  // op_bridge still addresses the bridge
+  logic disable_write;
+
+  assign disable_write = state == ST_WRITE && op_kind == KIND_CONFIG && !op_beyond && op_dword == DW_LINK_STATUS && op_be[0] && hotplug_owner;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      disable_toggled <= 1'b0;
+    else
+      disable_toggled <= disable_write && op_wdata[4] != link_disable[op_bridge[SEL_W-1:0]];
+  end
+
   always_comb begin
     hp_status_wdata = sram_merged;
     hp_status_wdata[19] = op_be[2] && op_wdata[19];
@@ -535,6 +556,7 @@
       op_error <= 1'b0;
       bus0 <= '0;
       hp_msi_enable <= '0;
+      disable_q <= '0;
     end else begin
       acc_seen <= acc_waiting && !take_acc;
       if (!acc_req)
@@ -620,6 +642,10 @@
           op_walk <= walk_start;
           if (op_kind == KIND_CONFIG && !op_beyond && op_dword == DW_MSI_CTRL && op_be[2])
             hp_msi_enable[op_bridge[SEL_W-1:0]] <= op_wdata[16];
+          for (int b = 1; b < BRIDGES; b++) begin
+            if (op_kind == KIND_CONFIG && !op_beyond && op_dword == DW_LINK_STATUS && op_be[0] && op_bridge == BIDX_W'(b))
+              disable_q[b] <= op_wdata[4];
+          end
           state <= ST_FINISH;
         end
         ST_RESPOND: state <= ST_FINISH;
--- rtl/down_pipe.sv
+++ rtl/down_pipe.sv
@@ -20,6 +20,7 @@
   input  logic                res_hit,
   input  logic [BIDX_W-1:0]   res_bridge,
   input  logic                res_leaf,
+  input  logic                res_disabled,
   input  logic [3:0]          res_path,
   input  logic                res_sec_match,
   input  logic                res_child_hit,
@@ -235,6 +236,7 @@
   logic hit;
   logic leaf_hit;
   logic path_up;
+  logic link_up;
   logic internal;
   logic [7:0] bus;
   logic [PATHS-1:0] bus_is_secondary;
@@ -267,6 +269,7 @@
   assign hit = res_valid && res_hit;
   assign leaf_hit = hit && res_leaf;
   assign path_up = !path_down[res_path];
+  assign link_up = path_up && !res_disabled;
   assign internal = hit && res_sec_match && ((res_bridge == '0) || !res_leaf);
 
   // bus translation for the winner's path
@@ -310,7 +313,10 @@
           go_ur = !(res_child_hit && kind.function0);
           engine_bridge = res_child;
         end else if (leaf_hit && path_up) begin
-          go_forward = 1'b1;
+          // the rewrite keeps the path condition alone: a header that is not forwarded is never
+          // captured, and the data register's logic stays as released
+          go_forward = link_up;
+          go_ur = !link_up;
           rewrite_bus = 1'b1;
           to_type0 = res_sec_match;
           if (res_sec_match)
@@ -319,12 +325,12 @@
           go_ur = 1'b1;
         end
       end else if (kind.by_address) begin
-        go_forward = leaf_hit && path_up;
-        go_ur = !(leaf_hit && path_up) && kind.nonposted;
-        go_drop = !(leaf_hit && path_up) && !kind.nonposted;
+        go_forward = leaf_hit && link_up;
+        go_ur = !(leaf_hit && link_up) && kind.nonposted;
+        go_drop = !(leaf_hit && link_up) && !kind.nonposted;
       end else if (kind.by_id) begin
-        go_forward = leaf_hit && path_up;
-        go_drop = !(leaf_hit && path_up);
+        go_forward = leaf_hit && link_up;
+        go_drop = !(leaf_hit && link_up);
         rewrite_bus = 1'b1;
       end else begin
         go_drop = 1'b1;
--- rtl/hotplug.sv
+++ rtl/hotplug.sv
@@ -10,6 +10,8 @@
   input  logic [BRIDGES-1:0]  bridge_leaf,
   input  logic [BRIDGES*4-1:0] bridge_path,
   input  logic [BRIDGES-1:0]  msi_enable,
+  input  logic [BRIDGES-1:0]  link_disable,
+  input  logic                disable_toggled,
   output logic                msi_req,
   output logic [BIDX_W-1:0]   msi_bridge,
   input  logic                msi_ack,
@@ -43,7 +45,20 @@
 
   assign path_change = path_down ^ path_down_last;
 
+  // status for configuration reads, and the path state of the bridge that the engine addresses
+  localparam int SEL_W = $clog2(BRIDGES);
+
+  logic rd_valid;
+  logic [SEL_W-1:0] rd;
+  logic rd_present;
+
+  assign rd = rd_bridge[SEL_W-1:0];
+
+  assign rd_valid = rd_bridge < BIDX_W'(BRIDGES);
+  assign rd_present = rd_valid && !path_down[bridge_path[rd * 4 +: 4]];
+
   logic [BRIDGES-1:0] event_hit;
+  logic [BRIDGES-1:0] link_hit;
   logic [BRIDGES-1:0] pdc;
   logic [BRIDGES-1:0] dllsc;
   logic [BRIDGES-1:0] pdc_enable;
@@ -59,6 +74,25 @@
       event_hit[b] = b != 0 && bridge_leaf[b] && path_change[bridge_path[b * 4 +: 4]];
   end
 
+  // The link is down while the path is down or Link Disable is set, and its changes are judged
+  // through the bridge's current path, so that a topology write sets no changed bit, as for
+  // presence. A path change alone changes the link of the bridges whose Link Disable is clear. A
+  // Link Disable toggle comes one cycle after the engine's write, while the engine still addresses
+  // that bridge, so the path state read for the status is that bridge's. With a path change in
+  // the same cycle the link changes only if the path and Link Disable now agree.
+  logic path_is_down;
+
+  assign path_is_down = !rd_present;
+
+  always_comb begin
+    for (int b = 0; b < BRIDGES; b++) begin
+      if (disable_toggled && status_bridge == BIDX_W'(b))
+        link_hit[b] = event_hit[b] ? path_is_down == link_disable[b] : !path_is_down;
+      else
+        link_hit[b] = event_hit[b] && !link_disable[b];
+    end
+  end
+
   // an MSI each time the slot's interrupt condition rises, as a hot-plug capable port does
   always_comb begin
     for (int b = 0; b < BRIDGES; b++)
@@ -90,7 +124,7 @@
           pdc[b] <= 1'b1;
         else if (write_here && status_wdata[PDC])
           pdc[b] <= 1'b0;
-        if (event_hit[b])
+        if (link_hit[b])
           dllsc[b] <= 1'b1;
         else if (write_here && status_wdata[DLLSC])
           dllsc[b] <= 1'b0;
@@ -118,16 +152,6 @@
   end
 
   // status for configuration reads
-  localparam int SEL_W = $clog2(BRIDGES);
-
-  logic rd_valid;
-  logic [SEL_W-1:0] rd;
-  logic rd_present;
-
-  assign rd = rd_bridge[SEL_W-1:0];
-
-  assign rd_valid = rd_bridge < BIDX_W'(BRIDGES);
-  assign rd_present = rd_valid && !path_down[bridge_path[rd * 4 +: 4]];
   assign rd_slot = {rd_valid && dllsc[rd], rd_present, rd_valid && pdc[rd]};
   assign rd_link = rd_present;
 
--- rtl/stirling_vse.sv
+++ rtl/stirling_vse.sv
@@ -182,6 +182,7 @@
   logic dn_res_hit;
   logic [BIDX_W-1:0] dn_res_bridge;
   logic dn_res_leaf;
+  logic dn_res_disabled;
   logic [3:0] dn_res_path;
   logic dn_res_sec_match;
   logic dn_res_child_hit;
@@ -198,6 +199,7 @@
   logic [3:0] up_res_path;
   logic up_res_own_window;
   logic up_res_master;
+  logic up_res_disabled;
 
   // bus translation
   logic up_lookup_valid;
@@ -269,6 +271,8 @@
   logic [2:0] hp_rd_slot;
   logic hp_rd_link;
   logic [BRIDGES-1:0] hp_msi_enable;
+  logic [BRIDGES-1:0] link_disable;
+  logic disable_toggled;
 
   // edge outputs before the reset gate
   logic dn_tx_valid_q;
@@ -533,6 +537,7 @@
     .res_hit(dn_res_hit),
     .res_bridge(dn_res_bridge),
     .res_leaf(dn_res_leaf),
+    .res_disabled(dn_res_disabled),
     .res_path(dn_res_path),
     .res_sec_match(dn_res_sec_match),
     .res_child_hit(dn_res_child_hit),
@@ -596,6 +601,7 @@
     .res_path(up_res_path),
     .res_own_window(up_res_own_window),
     .res_master(up_res_master),
+    .res_disabled(up_res_disabled),
     .ur_valid(dnq_a_valid),
     .ur_flit(dnq_a_flit0),
     .ur_path(dnq_a_path),
@@ -625,6 +631,7 @@
     .dn_res_hit(dn_res_hit),
     .dn_res_bridge(dn_res_bridge),
     .dn_res_leaf(dn_res_leaf),
+    .dn_res_disabled(dn_res_disabled),
     .dn_res_path(dn_res_path),
     .dn_res_sec_match(dn_res_sec_match),
     .dn_res_child_hit(dn_res_child_hit),
@@ -639,6 +646,7 @@
     .up_res_path(up_res_path),
     .up_res_own_window(up_res_own_window),
     .up_res_master(up_res_master),
+    .up_res_disabled(up_res_disabled),
     .win_we(win_we),
     .win_bridge(win_bridge),
     .win_reg(win_reg),
@@ -656,7 +664,8 @@
     .order_wr_index(order_wr_index),
     .order_wr_bridge(order_wr_bridge),
     .bridge_leaf(bridge_leaf),
-    .bridge_path(bridge_path)
+    .bridge_path(bridge_path),
+    .link_disable(link_disable)
   );
 
   id_remap u_id_remap (
@@ -761,7 +770,9 @@
     .hp_rd_bridge(hp_rd_bridge),
     .hp_rd_slot(hp_rd_slot),
     .hp_rd_link(hp_rd_link),
-    .hp_msi_enable(hp_msi_enable)
+    .hp_msi_enable(hp_msi_enable),
+    .link_disable(link_disable),
+    .disable_toggled(disable_toggled)
   );
 
   hotplug #(.BRIDGES(BRIDGES)) u_hotplug (
@@ -769,6 +780,8 @@
     .rst_n(core_rst_n),
     .path_lost(path_lost),
     .path_down(path_down),
+    .link_disable(link_disable),
+    .disable_toggled(disable_toggled),
     .bridge_leaf(bridge_leaf),
     .bridge_path(bridge_path),
     .msi_enable(hp_msi_enable),
--- rtl/up_pipe.sv
+++ rtl/up_pipe.sv
@@ -26,6 +26,7 @@
   input  logic [3:0]          res_path,
   input  logic                res_own_window,
   input  logic                res_master,
+  input  logic                res_disabled,
   output logic                ur_valid,
   output logic [127:0]        ur_flit,
   output logic [3:0]          ur_path,
@@ -258,7 +259,7 @@
   assign is_data = s5_valid && !s5_sop;
   assign is_slot = s5_inject;
 
-  assign source_ok = res_valid && res_hit && (res_path == flit_path);
+  assign source_ok = res_valid && res_hit && (res_path == flit_path) && !res_disabled;
 
   always_comb begin
     if (kind.cfg)
--- rtl/window_array.sv
+++ rtl/window_array.sv
@@ -17,6 +17,7 @@
   output logic                dn_res_hit,
   output logic [BIDX_W-1:0]   dn_res_bridge,
   output logic                dn_res_leaf,
+  output logic                dn_res_disabled,
   output logic [3:0]          dn_res_path,
   output logic                dn_res_sec_match,
   output logic                dn_res_child_hit,
@@ -33,6 +34,7 @@
   output logic [3:0]          up_res_path,
   output logic                up_res_own_window,
   output logic                up_res_master,
+  output logic                up_res_disabled,
   input  logic                win_we,
   input  logic [BIDX_W-1:0]   win_bridge,
   input  logic [3:0]          win_reg,
@@ -50,7 +52,8 @@
   input  logic [BIDX_W-1:0]   order_wr_index,
   input  logic [BIDX_W-1:0]   order_wr_bridge,
   output logic [BRIDGES-1:0]  bridge_leaf,
-  output logic [BRIDGES*4-1:0] bridge_path
+  output logic [BRIDGES*4-1:0] bridge_path,
+  input  logic [BRIDGES-1:0]  link_disable
 );
 
   localparam int WIN_W = 152;
@@ -558,7 +561,7 @@
 
   // bridge, path and two flags of the lowest set bit. A tournament of pairs keeps the lower
   // half wherever it has a bit set, and an empty input gives zeros.
-  localparam int PICK_W = BIDX_W + 6;
+  localparam int PICK_W = BIDX_W + 7;
   localparam int SLOTS = 1 << $clog2(BRIDGES);
 
   function automatic logic [PICK_W-1:0] pick_lowest(input logic [BRIDGES-1:0] bits, input logic [PICK_W-1:0] attrs [BRIDGES]);
@@ -593,8 +596,8 @@
     dn_kept = deepest(dn_hit_copy);
     up_kept = deepest(up_hit_copy);
     for (int b = 0; b < BRIDGES; b++) begin
-      dn_attrs[b] = {BIDX_W'(b), path[b], !has_children[b], dn_sec_eq_q[b]};
-      up_attrs[b] = {BIDX_W'(b), path[b], up_own_q[b], eff_flags[b][2]};
+      dn_attrs[b] = {BIDX_W'(b), path[b], !has_children[b], dn_sec_eq_q[b], link_disable[b]};
+      up_attrs[b] = {BIDX_W'(b), path[b], up_own_q[b], eff_flags[b][2], link_disable[b] && !has_children[b]};
     end
     dn_pick = pick_lowest(dn_kept, dn_attrs);
     up_pick = pick_lowest(up_kept, up_attrs);
@@ -620,14 +623,14 @@
 
   always_ff @(posedge dn_res_clk) begin
     dn_res_hit <= |dn_kept;
-    {dn_res_bridge, dn_res_path, dn_res_leaf, dn_res_sec_match} <= dn_pick;
+    {dn_res_bridge, dn_res_path, dn_res_leaf, dn_res_sec_match, dn_res_disabled} <= dn_pick;
     dn_res_child_hit <= |dn_child_match_q;
     dn_res_child <= encode(dn_child_win);
   end
 
   always_ff @(posedge up_res_clk) begin
     up_res_hit <= |up_kept;
-    {up_res_bridge, up_res_path, up_res_own_window, up_res_master} <= up_pick;
+    {up_res_bridge, up_res_path, up_res_own_window, up_res_master, up_res_disabled} <= up_pick;
   end
 
 endmodule
