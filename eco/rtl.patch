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
@@ -244,6 +245,9 @@
   logic go_forward;
   logic go_ur;
   logic go_drop;
+  (* keep *) logic path_forward;
+  (* keep *) logic path_ur;
+  (* keep *) logic path_drop;
   logic engine_type0;
   logic [BIDX_W-1:0] engine_bridge;
   logic rewrite_bus;
@@ -252,6 +256,7 @@
   logic tlp_forward;
   logic [3:0] tlp_path;
   logic out_valid;
+  (* keep *) logic out_valid_path;
   logic out_sop;
   logic out_eop;
   logic [3:0] out_path;
@@ -291,9 +296,9 @@
 
   always_comb begin
     go_engine = 1'b0;
-    go_forward = 1'b0;
-    go_ur = 1'b0;
-    go_drop = 1'b0;
+    path_forward = 1'b0;
+    path_ur = 1'b0;
+    path_drop = 1'b0;
     engine_type0 = 1'b0;
     engine_bridge = '0;
     rewrite_bus = 1'b0;
@@ -302,62 +307,71 @@
     if (is_header) begin
       if (kind.cfg && kind.type0) begin
         go_engine = kind.function0;
-        go_ur = !kind.function0;
+        path_ur = !kind.function0;
         engine_type0 = 1'b1;
       end else if (kind.cfg) begin
         if (internal) begin
           go_engine = res_child_hit && kind.function0;
-          go_ur = !(res_child_hit && kind.function0);
+          path_ur = !(res_child_hit && kind.function0);
           engine_bridge = res_child;
         end else if (leaf_hit && path_up) begin
-          go_forward = 1'b1;
+          path_forward = 1'b1;
           rewrite_bus = 1'b1;
           to_type0 = res_sec_match;
           if (res_sec_match)
             new_bus = local_sec;
         end else begin
-          go_ur = 1'b1;
+          path_ur = 1'b1;
         end
       end else if (kind.by_address) begin
-        go_forward = leaf_hit && path_up;
-        go_ur = !(leaf_hit && path_up) && kind.nonposted;
-        go_drop = !(leaf_hit && path_up) && !kind.nonposted;
+        path_forward = leaf_hit && path_up;
+        path_ur = !(leaf_hit && path_up) && kind.nonposted;
+        path_drop = !(leaf_hit && path_up) && !kind.nonposted;
       end else if (kind.by_id) begin
-        go_forward = leaf_hit && path_up;
-        go_drop = !(leaf_hit && path_up);
+        path_forward = leaf_hit && path_up;
+        path_drop = !(leaf_hit && path_up);
         rewrite_bus = 1'b1;
       end else begin
-        go_drop = 1'b1;
+        path_drop = 1'b1;
       end
     end
   end
 
+  // A disabled link turns a forward into the drop or UR that a lost path gives. The decisions on the
+  // path alone are kept as nets, as released, so that the ECO of the routed layout adds gates behind
+  // them rather than building them anew.
+  assign go_forward = path_forward && !res_disabled;
+  assign go_ur = path_ur || (path_forward && res_disabled && kind.nonposted);
+  assign go_drop = path_drop || (path_forward && res_disabled && !kind.nonposted);
+
   // rewrite and inject merge
   always_comb begin
-    out_valid = 1'b0;
+    out_valid_path = 1'b0;
     out_sop = s5_sop;
     out_eop = s5_eop;
     out_path = res_path;
     out_data = flit;
     if (is_slot) begin
-      out_valid = 1'b1;
+      out_valid_path = 1'b1;
       out_path = inj_path;
       if (s5_sop)
         out_data = inj_flit0;
       else
         out_data = {96'd0, inj_flit1};
     end else if (is_header) begin
-      out_valid = go_forward;
+      out_valid_path = path_forward;
       if (rewrite_bus)
         out_data[95:88] = new_bus;
       if (to_type0)
         out_data[24] = 1'b0;
     end else if (is_data) begin
-      out_valid = tlp_forward;
+      out_valid_path = tlp_forward;
       out_path = tlp_path;
     end
   end
 
+  assign out_valid = out_valid_path && !(is_header && !is_slot && res_disabled);
+
   assign inj_pop = is_slot && s5_eop;
 
   // unsupported request completion towards the host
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
@@ -43,7 +45,21 @@
 
   assign path_change = path_down ^ path_down_last;
 
-  logic [BRIDGES-1:0] event_hit;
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
+  // kept as released, so that the ECO of the routed layout adds gates behind it
+  (* keep *) logic [BRIDGES-1:0] event_hit;
+  logic [BRIDGES-1:0] link_hit;
   logic [BRIDGES-1:0] pdc;
   logic [BRIDGES-1:0] dllsc;
   logic [BRIDGES-1:0] pdc_enable;
@@ -59,6 +75,25 @@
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
@@ -90,7 +125,7 @@
           pdc[b] <= 1'b1;
         else if (write_here && status_wdata[PDC])
           pdc[b] <= 1'b0;
-        if (event_hit[b])
+        if (link_hit[b])
           dllsc[b] <= 1'b1;
         else if (write_here && status_wdata[DLLSC])
           dllsc[b] <= 1'b0;
@@ -118,16 +153,6 @@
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
@@ -246,9 +247,11 @@
   logic is_slot;
   logic source_ok;
   logic pass;
+  (* keep *) logic pass_path;
   logic fail;
   logic tlp_pass;
   logic out_valid;
+  (* keep *) logic out_valid_path;
   logic [127:0] out_data;
 
   assign flit = s5_data;
@@ -262,33 +265,39 @@
 
   always_comb begin
     if (kind.cfg)
-      pass = 1'b0;
+      pass_path = 1'b0;
     else if (kind.by_address)
-      pass = source_ok && !res_own_window && res_master;
+      pass_path = source_ok && !res_own_window && res_master;
     else
-      pass = source_ok;
+      pass_path = source_ok;
   end
 
+  // A source behind a disabled link fails the check. The check as released is kept as a net, so that
+  // the ECO of the routed layout adds gates behind it rather than building it anew.
+  assign pass = pass_path && !res_disabled;
+
   assign fail = is_header && !pass;
 
   // rewrite of the source bus and inject merge
   always_comb begin
-    out_valid = 1'b0;
+    out_valid_path = 1'b0;
     out_data = flit;
     if (is_slot) begin
-      out_valid = 1'b1;
+      out_valid_path = 1'b1;
       if (s5_sop)
         out_data = inj_flit0;
       else
         out_data = {96'd0, inj_flit1};
     end else if (is_header) begin
-      out_valid = pass;
+      out_valid_path = pass_path;
       out_data[63:56] = s5_global;
     end else if (is_data) begin
-      out_valid = tlp_pass;
+      out_valid_path = tlp_pass;
     end
   end
 
+  assign out_valid = out_valid_path && !(is_header && !is_slot && res_disabled);
+
   assign inj_pop = is_slot && s5_eop;
 
   // unsupported request completion towards the device, completer id 0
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
