--- tests/down_compare.sv
+++ tests/down_compare.sv
@@ -54,6 +54,7 @@
   output logic [3:0]          up_res_path,
   output logic                up_res_own_window,
   output logic                up_res_master,
+  output logic                up_res_disabled,
   input  logic                win_we,
   input  logic [BIDX_W-1:0]   win_bridge,
   input  logic [3:0]          win_reg,
@@ -71,7 +72,8 @@
   input  logic [BIDX_W-1:0]   order_wr_index,
   input  logic [BIDX_W-1:0]   order_wr_bridge,
   output logic [BRIDGES-1:0]  bridge_leaf,
-  output logic [BRIDGES*4-1:0] bridge_path
+  output logic [BRIDGES*4-1:0] bridge_path,
+  input  logic [BRIDGES-1:0]  link_disable
 );
 
   logic cmp_valid;
@@ -83,6 +85,7 @@
   logic res_hit;
   logic [BIDX_W-1:0] res_bridge;
   logic res_leaf;
+  logic res_disabled;
   logic [3:0] res_path;
   logic res_sec_match;
   logic res_child_hit;
@@ -106,6 +109,7 @@
     .res_hit(res_hit),
     .res_bridge(res_bridge),
     .res_leaf(res_leaf),
+    .res_disabled(res_disabled),
     .res_path(res_path),
     .res_sec_match(res_sec_match),
     .res_child_hit(res_child_hit),
@@ -158,6 +162,7 @@
     .dn_res_hit(res_hit),
     .dn_res_bridge(res_bridge),
     .dn_res_leaf(res_leaf),
+    .dn_res_disabled(res_disabled),
     .dn_res_path(res_path),
     .dn_res_sec_match(res_sec_match),
     .dn_res_child_hit(res_child_hit),
@@ -172,6 +177,7 @@
     .up_res_path(up_res_path),
     .up_res_own_window(up_res_own_window),
     .up_res_master(up_res_master),
+    .up_res_disabled(up_res_disabled),
     .win_we(win_we),
     .win_bridge(win_bridge),
     .win_reg(win_reg),
@@ -189,7 +195,8 @@
     .order_wr_index(order_wr_index),
     .order_wr_bridge(order_wr_bridge),
     .bridge_leaf(bridge_leaf),
-    .bridge_path(bridge_path)
+    .bridge_path(bridge_path),
+    .link_disable(link_disable)
   );
 
 endmodule
