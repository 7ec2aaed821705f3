Round the lane write-back to nearest even with saturation, selected by WB_CTRL bit 8 (ROUND).

diff --git a/rtl/doha_vpe.sv b/rtl/doha_vpe.sv
index 2af74df..8d8f90b 100644
--- a/rtl/doha_vpe.sv
+++ b/rtl/doha_vpe.sv
@@ -77,6 +77,7 @@ module doha_vpe #(
   logic [9:0]          cfg_start_pc;
   logic [6:0]          cfg_pbase;
   logic [4:0]          cfg_wb_shift;
+  logic                cfg_wb_round;
 
   // Core to vector unit
   logic                disp_valid;
@@ -184,7 +185,8 @@ module doha_vpe #(
     .read_data   (cfg_read_data),
     .start_pc    (cfg_start_pc),
     .pbase       (cfg_pbase),
-    .wb_shift    (cfg_wb_shift)
+    .wb_shift    (cfg_wb_shift),
+    .wb_round    (cfg_wb_round)
   );
 
   vpe_core u_core (
@@ -284,7 +286,8 @@ module doha_vpe #(
     .ob_last       (ob_last),
     .ob_free       (ob_free),
     .cfg_pbase     (cfg_pbase),
-    .cfg_wb_shift  (cfg_wb_shift)
+    .cfg_wb_shift  (cfg_wb_shift),
+    .cfg_wb_round  (cfg_wb_round)
   );
 
   vpe_inbound u_inbound (
diff --git a/rtl/vpe_cfg.sv b/rtl/vpe_cfg.sv
index 6ab4b56..37fa4b0 100644
--- a/rtl/vpe_cfg.sv
+++ b/rtl/vpe_cfg.sv
@@ -12,7 +12,8 @@ module vpe_cfg (
 
   output logic [9:0]  start_pc,
   output logic [6:0]  pbase,
-  output logic [4:0]  wb_shift
+  output logic [4:0]  wb_shift,
+  output logic        wb_round
 );
 
   logic [31:0] argument0;
@@ -26,6 +27,7 @@ module vpe_cfg (
       start_pc <= '0;
       pbase <= '0;
       wb_shift <= '0;
+      wb_round <= 1'b0;
       argument0 <= '0;
       argument1 <= '0;
       argument2 <= '0;
@@ -34,7 +36,10 @@ module vpe_cfg (
       case (write_addr)
         8'h00: start_pc <= write_data[11:2];
         8'h01: pbase <= write_data[6:0];
-        8'h02: wb_shift <= write_data[4:0];
+        8'h02: begin
+          wb_shift <= write_data[4:0];
+          wb_round <= write_data[8];
+        end
         8'h04: argument0 <= write_data;
         8'h05: argument1 <= write_data;
         8'h06: argument2 <= write_data;
@@ -49,7 +54,7 @@ module vpe_cfg (
     case (read_addr)
       6'h00: read_data = {20'd0, start_pc, 2'd0};
       6'h01: read_data = {25'd0, pbase};
-      6'h02: read_data = {27'd0, wb_shift};
+      6'h02: read_data = {23'd0, wb_round, 3'd0, wb_shift};
       6'h04: read_data = argument0;
       6'h05: read_data = argument1;
       6'h06: read_data = argument2;
diff --git a/rtl/vpe_lane.sv b/rtl/vpe_lane.sv
index ab93a17..9e189c8 100644
--- a/rtl/vpe_lane.sv
+++ b/rtl/vpe_lane.sv
@@ -16,6 +16,7 @@ module vpe_lane #(
   input  logic                 acc_clear_next,
   input  logic                 wb_from_acc_next,
   input  logic [4:0]           wb_shift,
+  input  logic                 wb_round,
   output logic [15:0]          t_value,
   output logic [31:0]          acc_low,
   output logic [15:0]          wb_value
@@ -58,6 +59,18 @@ module vpe_lane #(
   logic [39:0] merge_carry;
   logic [15:0] acc_shifted;
   logic [4:0]  wb_shift_q;
+  logic        wb_round_q;
+  logic        guard;
+  logic [30:0] dropped_mask;
+  logic        sticky;
+  logic        round_bit;
+  logic [15:0] acc_incremented;
+  logic [15:0] acc_rounded;
+  logic [23:0] above_mask;
+  logic        in_range;
+  logic        saturate;
+  logic [15:0] acc_saturated;
+  logic [15:0] acc_result;
 
   // VX: crossbar select under the registered pattern
   assign shuffled = xbar_source[16*pattern +: 16];
@@ -129,10 +142,12 @@ module vpe_lane #(
     wb_from_acc <= wb_from_acc_next;
   end
 
-  // Copy the write-back shift into each lane. One configuration register fanned out to
-  // the shifters of all 16 lanes took 700 ps of buffers, in the stage kept for the late change.
+  // Copy the write-back shift and rounding bit into each lane. One configuration register
+  // fanned out to the shifters of all 16 lanes took 700 ps of buffers, in the stage kept for the
+  // late change.
   always_ff @(posedge clk) begin
     wb_shift_q <= wb_shift;
+    wb_round_q <= wb_round;
   end
 
   // VM2: merge with ACC and add into ACC
@@ -152,9 +167,31 @@ module vpe_lane #(
     end
   end
 
-  // VM2: write-back value, ACC shifted and truncated, or T of a store
-  assign acc_shifted = 16'($signed(acc_q) >>> wb_shift_q);
-  assign wb_value = wb_from_acc ? acc_shifted : store_q;
+  // VM2: ACC shifted, with the guard bit below the shifted value
+  assign {acc_shifted, guard} = 17'($signed({acc_q, 1'b0}) >>> wb_shift_q);
+
+  // VM2: sticky OR of the bits below the guard bit
+  assign dropped_mask = ~(31'h7fff_ffff << wb_shift_q);
+  assign sticky = |(acc_q[29:0] & dropped_mask[30:1]);
+
+  // Adding the guard bit rounds half up, and clearing the lsb on a tie (guard set, sticky clear)
+  // gives the even neighbour. With the rounding bit clear nothing is added, and the value is
+  // truncated as before.
+  assign round_bit = wb_round_q & guard;
+  assign acc_incremented = acc_shifted + 16'(round_bit);
+  assign acc_rounded = {acc_incremented[15:1], acc_incremented[0] & ~(round_bit & ~sticky)};
+
+  // Saturate when ACC bits that land in bits 39 to 15 of the shifted value differ from the sign,
+  // or when 32767 rounds up. A negative value out of range rounds up at most to -32768, the
+  // saturated value itself, so the range is checked before rounding, off the incrementer's path.
+  assign above_mask = 24'hff_ffff << wb_shift_q;
+  assign in_range = ~|((acc_q[38:15] ^ {24{acc_q[39]}}) & above_mask);
+  assign saturate = wb_round_q & (~in_range | (guard & (acc_shifted == 16'h7fff)));
+  assign acc_saturated = acc_q[39] ? 16'h8000 : 16'h7fff;
+  assign acc_result = saturate ? acc_saturated : acc_rounded;
+
+  // VM2: write-back value, from ACC or T of a store
+  assign wb_value = wb_from_acc ? acc_result : store_q;
 
   assign t_value = t_q;
   assign acc_low = acc_q[31:0];
diff --git a/rtl/vpe_vec.sv b/rtl/vpe_vec.sv
index be234e9..5a6bd9b 100644
--- a/rtl/vpe_vec.sv
+++ b/rtl/vpe_vec.sv
@@ -48,7 +48,8 @@ module vpe_vec #(
   input  logic [1:0]           ob_free,
 
   input  logic [6:0]           cfg_pbase,
-  input  logic [4:0]           cfg_wb_shift
+  input  logic [4:0]           cfg_wb_shift,
+  input  logic                 cfg_wb_round
 );
 
   localparam int STORES = 5;
@@ -564,6 +565,7 @@ module vpe_vec #(
       .acc_clear_next   (vm1_acc_clear),
       .wb_from_acc_next (vm1_from_acc),
       .wb_shift         (cfg_wb_shift),
+      .wb_round         (cfg_wb_round),
       .t_value          (lane_t[16*i +: 16]),
       .acc_low          (lane_acc_low[32*i +: 32]),
       .wb_value         (lane_wb[16*i +: 16])
