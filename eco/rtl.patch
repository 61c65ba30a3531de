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
@@ -430,6 +437,19 @@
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
@@ -535,6 +555,7 @@
       op_error <= 1'b0;
       bus0 <= '0;
       hp_msi_enable <= '0;
+      disable_q <= '0;
     end else begin
       acc_seen <= acc_waiting && !take_acc;
       if (!acc_req)
@@ -620,6 +641,10 @@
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
@@ -30,6 +30,7 @@
   input  logic [PATHS*8-1:0]  path_secondary,
   input  logic [PATHS*8-1:0]  local_secondary,
   input  logic [15:0]         path_down,
+  input  logic [BRIDGES-1:0]  link_disable,
   input  logic [7:0]          bus0,
   output logic                cfg_valid,
   output logic                cfg_write,
@@ -235,6 +236,7 @@
   logic hit;
   logic leaf_hit;
   logic path_up;
+  logic link_up;
   logic internal;
   logic [7:0] bus;
   logic [PATHS-1:0] bus_is_secondary;
@@ -266,7 +268,12 @@
 
   assign hit = res_valid && res_hit;
   assign leaf_hit = hit && res_leaf;
+  // padded to every bridge number, so that the read stays in range
+  logic [2**BIDX_W-1:0] disable_index;
+
+  assign disable_index = (2**BIDX_W)'(link_disable);
   assign path_up = !path_down[res_path];
+  assign link_up = path_up && !disable_index[res_bridge];
   assign internal = hit && res_sec_match && ((res_bridge == '0) || !res_leaf);
 
   // bus translation for the winner's path
@@ -310,7 +317,10 @@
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
@@ -319,12 +329,12 @@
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
@@ -117,18 +151,13 @@
     end
   end
 
-  // status for configuration reads
-  localparam int SEL_W = $clog2(BRIDGES);
-
-  logic rd_valid;
-  logic [SEL_W-1:0] rd;
-  logic rd_present;
-
-  assign rd = rd_bridge[SEL_W-1:0];
+  // status for configuration reads; the disable vector is padded to every select value, so that
+  // the read stays in range
+  logic [2**SEL_W-1:0] rd_disable;
 
-  assign rd_valid = rd_bridge < BIDX_W'(BRIDGES);
-  assign rd_present = rd_valid && !path_down[bridge_path[rd * 4 +: 4]];
   assign rd_slot = {rd_valid && dllsc[rd], rd_present, rd_valid && pdc[rd]};
-  assign rd_link = rd_present;
+
+  assign rd_disable = (2**SEL_W)'(link_disable);
+  assign rd_link = rd_present && !rd_disable[rd];
 
 endmodule
--- rtl/stirling_vse.sv
+++ rtl/stirling_vse.sv
@@ -269,6 +269,9 @@
   logic [2:0] hp_rd_slot;
   logic hp_rd_link;
   logic [BRIDGES-1:0] hp_msi_enable;
+  logic [BRIDGES-1:0] link_disable;
+  logic [BRIDGES-1:0] leaf_disable;
+  logic disable_toggled;
 
   // edge outputs before the reset gate
   logic dn_tx_valid_q;
@@ -543,6 +546,7 @@
     .path_secondary(path_secondary),
     .local_secondary(local_secondary),
     .path_down(path_down),
+    .link_disable(link_disable),
     .bus0(bus0),
     .cfg_valid(cfg_valid),
     .cfg_write(cfg_write),
@@ -572,6 +576,9 @@
     .drop_event(dn_drop_event)
   );
 
+  // only a leaf's Link Disable stops the traffic from its device
+  assign leaf_disable = link_disable & bridge_leaf;
+
   up_pipe #(.BRIDGES(BRIDGES)) u_up_pipe (
     .clk(clk),
     .rst_n(core_rst_n),
@@ -596,6 +603,7 @@
     .res_path(up_res_path),
     .res_own_window(up_res_own_window),
     .res_master(up_res_master),
+    .link_disable(leaf_disable),
     .ur_valid(dnq_a_valid),
     .ur_flit(dnq_a_flit0),
     .ur_path(dnq_a_path),
@@ -761,7 +769,9 @@
     .hp_rd_bridge(hp_rd_bridge),
     .hp_rd_slot(hp_rd_slot),
     .hp_rd_link(hp_rd_link),
-    .hp_msi_enable(hp_msi_enable)
+    .hp_msi_enable(hp_msi_enable),
+    .link_disable(link_disable),
+    .disable_toggled(disable_toggled)
   );
 
   hotplug #(.BRIDGES(BRIDGES)) u_hotplug (
@@ -769,6 +779,8 @@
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
+  input  logic [BRIDGES-1:0]  link_disable,
   output logic                ur_valid,
   output logic [127:0]        ur_flit,
   output logic [3:0]          ur_path,
@@ -258,7 +259,11 @@
   assign is_data = s5_valid && !s5_sop;
   assign is_slot = s5_inject;
 
-  assign source_ok = res_valid && res_hit && (res_path == flit_path);
+  // padded to every bridge number, so that the read stays in range
+  logic [2**BIDX_W-1:0] disable_index;
+
+  assign disable_index = (2**BIDX_W)'(link_disable);
+  assign source_ok = res_valid && res_hit && (res_path == flit_path) && !disable_index[res_bridge];
 
   always_comb begin
     if (kind.cfg)
