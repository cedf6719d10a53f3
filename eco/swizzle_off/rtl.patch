Descriptor bit 441 (swizzle_off) taken with the descriptor and carried with the box to each walker's request.

diff --git a/rtl/copy/udp_copy.sv b/rtl/copy/udp_copy.sv
index a4566a6..095faaf 100644
--- a/rtl/copy/udp_copy.sv
+++ b/rtl/copy/udp_copy.sv
@@ -43,6 +43,7 @@ module udp_copy #(
   logic [6:0]        box_last0;
   logic [4:1][7:0]   box_last;
   logic [1:0]        element_size;
+  logic              swizzle_off;
 
   udp_desc_table u_desc_table (
     .clk              (clk),
@@ -63,6 +64,7 @@ module udp_copy #(
     .box_last0        (box_last0),
     .box_last         (box_last),
     .element_size     (element_size),
+    .swizzle_off      (swizzle_off),
     .bist_select      (bist_select),
     .bist_clear       (bist_clear),
     .bist_write       (bist_write),
@@ -77,6 +79,7 @@ module udp_copy #(
   logic              box_accepted;
   logic [56:0]       box_address;
   logic [17:4]       box_smem;
+  logic              box_swizzle_off;
   logic [4:1][35:0]  box_stride;
   logic [4:1][7:0]   box_last_index;
   logic [4:1][8:0]   box_lo;
@@ -102,10 +105,12 @@ module udp_copy #(
     .box_last0        (box_last0),
     .box_last         (box_last),
     .element_size     (element_size),
+    .swizzle_off      (swizzle_off),
     .box_valid        (box_valid),
     .box_accepted     (box_accepted),
     .box_address      (box_address),
     .box_smem         (box_smem),
+    .box_swizzle_off  (box_swizzle_off),
     .box_stride       (box_stride),
     .box_last_index   (box_last_index),
     .box_lo           (box_lo),
@@ -147,6 +152,7 @@ module udp_copy #(
       .load           (walker_load[w]),
       .box_address    (box_address),
       .box_smem       (box_smem),
+      .box_swizzle_off (box_swizzle_off),
       .box_stride     (box_stride),
       .box_last_index (box_last_index),
       .box_lo         (box_lo),
diff --git a/rtl/copy/udp_desc_table.sv b/rtl/copy/udp_desc_table.sv
index 64df466..d3ab97c 100644
--- a/rtl/copy/udp_desc_table.sv
+++ b/rtl/copy/udp_desc_table.sv
@@ -17,6 +17,7 @@ module udp_desc_table (
   output logic [6:0]        box_last0,
   output logic [4:1][7:0]   box_last,
   output logic [1:0]        element_size,
+  output logic              swizzle_off,
   input  logic [1:0]        bist_select,
   input  logic              bist_clear,
   input  logic              bist_write,
@@ -256,6 +257,7 @@ module udp_desc_table (
     end
     box_last0 <= merged[406:400];
     element_size <= merged[440:439];
+    swizzle_off <= merged[441];
   end
 
 endmodule
diff --git a/rtl/copy/udp_start_address.sv b/rtl/copy/udp_start_address.sv
index f80ea44..d0759da 100644
--- a/rtl/copy/udp_start_address.sv
+++ b/rtl/copy/udp_start_address.sv
@@ -12,10 +12,12 @@ module udp_start_address (
   input  logic [6:0]        box_last0,
   input  logic [4:1][7:0]   box_last,
   input  logic [1:0]        element_size,
+  input  logic              swizzle_off,
   output logic              box_valid,
   output logic              box_accepted,
   output logic [56:0]       box_address,
   output logic [17:4]       box_smem,
+  output logic              box_swizzle_off,
   output logic [4:1][35:0]  box_stride,
   output logic [4:1][7:0]   box_last_index,
   output logic [4:1][8:0]   box_lo,
@@ -220,6 +222,7 @@ module udp_start_address (
   logic [4:1][35:0]             stage1_stride;
   logic [4:1][7:0]              stage1_box_last;
   logic [17:4]                  stage1_smem;
+  logic                         stage1_swizzle_off;
   logic [17:3]                  stage1_barrier;
   logic [1:0]                   stage1_op;
   logic [3:0]                   stage1_warp;
@@ -252,6 +255,7 @@ module udp_start_address (
     stage1_stride <= stride;
     stage1_box_last <= box_last;
     stage1_smem <= command_smem;
+    stage1_swizzle_off <= swizzle_off;
     stage1_barrier <= command_barrier;
     stage1_op <= command_op;
     stage1_warp <= command_warp;
@@ -326,6 +330,7 @@ module udp_start_address (
   logic [4:1][35:0]  stage2_stride;
   logic [4:1][7:0]   stage2_box_last;
   logic [17:4]       stage2_smem;
+  logic              stage2_swizzle_off;
   logic [17:3]       stage2_barrier;
   logic [1:0]        stage2_op;
   logic [3:0]        stage2_warp;
@@ -358,6 +363,7 @@ module udp_start_address (
     stage2_stride <= stage1_stride;
     stage2_box_last <= stage1_box_last;
     stage2_smem <= stage1_smem;
+    stage2_swizzle_off <= stage1_swizzle_off;
     stage2_barrier <= stage1_barrier;
     stage2_op <= stage1_op;
     stage2_warp <= stage1_warp;
@@ -393,6 +399,7 @@ module udp_start_address (
     box_stride <= stage2_stride;
     box_last_index <= stage2_box_last;
     box_smem <= stage2_smem;
+    box_swizzle_off <= stage2_swizzle_off;
     box_barrier <= stage2_barrier;
     box_op <= stage2_op;
     box_warp <= stage2_warp;
diff --git a/rtl/copy/udp_walker.sv b/rtl/copy/udp_walker.sv
index 56fa39e..0853617 100644
--- a/rtl/copy/udp_walker.sv
+++ b/rtl/copy/udp_walker.sv
@@ -7,6 +7,7 @@ module udp_walker #(
   input  logic              load,
   input  logic [56:0]       box_address,
   input  logic [17:4]       box_smem,
+  input  logic              box_swizzle_off,
   input  logic [4:1][35:0]  box_stride,
   input  logic [4:1][7:0]   box_last_index,
   input  logic [4:1][8:0]   box_lo,
@@ -93,6 +94,7 @@ module udp_walker #(
   logic              pending_gclk;
   logic [56:0]       pending_address;
   logic [17:4]       pending_smem;
+  logic              pending_swizzle_off;
   logic [4:1][35:0]  pending_stride;
   logic [4:1][7:0]   pending_last_index;
   logic [4:1][8:0]   pending_lo;
@@ -114,6 +116,7 @@ module udp_walker #(
   always_ff @(posedge pending_gclk) begin
     pending_address <= box_address;
     pending_smem <= box_smem;
+    pending_swizzle_off <= box_swizzle_off;
     pending_stride <= box_stride;
     pending_last_index <= box_last_index;
     pending_lo <= box_lo;
@@ -138,6 +141,7 @@ module udp_walker #(
   logic [17:3]       barrier;
   logic [1:0]        op;
   logic [3:0]        warp;
+  logic              swizzle_off;
 
   udp_clock_gate u_fixed_gate (
     .clk         (clk),
@@ -158,6 +162,7 @@ module udp_walker #(
       barrier <= box_barrier;
       op <= box_op;
       warp <= box_warp;
+      swizzle_off <= box_swizzle_off;
     end else begin
       stride <= pending_stride;
       last_index <= pending_last_index;
@@ -169,6 +174,7 @@ module udp_walker #(
       barrier <= pending_barrier;
       op <= pending_op;
       warp <= pending_warp;
+      swizzle_off <= pending_swizzle_off;
     end
   end
 
@@ -190,7 +196,7 @@ module udp_walker #(
   assign row_empty = ~&in_bounds | dim0_empty;
 
   assign request[56:0] = running[1];
-  assign request[70:57] = {smem[17:7], smem[6:4] ^ smem[9:7]};
+  assign request[70:57] = {smem[17:7], smem[6:4] ^ (smem[9:7] & ~{3{swizzle_off}})};
   assign request[77:71] = row_empty ? 7'd0 : first_byte;
   assign request[84:78] = row_empty ? 7'd0 : last_byte;
   assign request[85] = row_empty;
