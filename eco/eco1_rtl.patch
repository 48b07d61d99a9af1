--- a/rtl/tower_adder.sv
+++ b/rtl/tower_adder.sv
@@ -9,7 +9,8 @@
   input  logic [29:0] had_word,
   input  logic [9:0]  fg_threshold,
   input  logic [2:0]  fg_code_limit,
-  output logic [15:0] tower
+  input  logic [2:0]  ring_mask,
+  output logic [15:0] tower_word
 );
 
   logic [2:0]  ring_select;
@@ -30,6 +31,10 @@
   logic [2:0]  code;
   logic [7:1]  over_limit;
   logic        fine_grain;
+  logic [15:0] tower;
+  logic [2:0]  mask_select;
+  logic [2:1]  event_mask;
+  logic        tower_masked;
 
   // Decode the ring of the next cycle, which is its slot cycle
   always_ff @(posedge clk) begin
@@ -145,4 +150,30 @@
     tower <= {link_error, saturated, fine_grain, code, energy};
   end
 
+  // Decode the ring again for the mask
+  // mask_select equals ring_select. It is a register of its own, so that the mask logic puts no
+  // load on the ring selects of the add.
+  always_ff @(posedge clk) begin
+    mask_select[0] <= (slot_cycle == 2'd2);
+    mask_select[1] <= (slot_cycle == 2'd0);
+    mask_select[2] <= (slot_cycle == 2'd1);
+  end
+
+  // Take the event's mask bits with its ring 0 add
+  // Rings 1 and 2 use the bits of that cycle, so that a mask write never splits an event.
+  always_ff @(posedge clk) begin
+    if (mask_select[0]) begin
+      event_mask <= ring_mask[2:1];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    tower_masked <= (mask_select[0] & ring_mask[0]) | (mask_select[1] & event_mask[1]) | (mask_select[2] & event_mask[2]);
+  end
+
+  // Clear a masked tower after its register
+  // The mask acts behind the tower register, so the add keeps its whole cycle. The link error
+  // bit passes, so that a masked tower still reports its link.
+  assign tower_word = {tower[15], tower[14:0] & {15{~tower_masked}}};
+
 endmodule
--- a/rtl/tpp.sv
+++ b/rtl/tpp.sv
@@ -123,6 +123,7 @@
   logic        hold;
   logic [9:0]  fg_threshold;
   logic [2:0]  fg_code_limit;
+  logic [11:0] tower_mask;
   logic [11:0] offset0;
   logic [11:0] offset1;
   logic [11:0] offset2;
@@ -637,7 +638,8 @@
     .had_word      (cal_data4[29:0]),
     .fg_threshold  (fg_threshold),
     .fg_code_limit (fg_code_limit),
-    .tower         (tower0)
+    .ring_mask     ({tower_mask[8], tower_mask[4], tower_mask[0]}),
+    .tower_word    (tower0)
   );
 
   tower_adder u_adder1 (
@@ -649,7 +651,8 @@
     .had_word      (cal_data5[29:0]),
     .fg_threshold  (fg_threshold),
     .fg_code_limit (fg_code_limit),
-    .tower         (tower1)
+    .ring_mask     ({tower_mask[9], tower_mask[5], tower_mask[1]}),
+    .tower_word    (tower1)
   );
 
   tower_adder u_adder2 (
@@ -661,7 +664,8 @@
     .had_word      (cal_data6[29:0]),
     .fg_threshold  (fg_threshold),
     .fg_code_limit (fg_code_limit),
-    .tower         (tower2)
+    .ring_mask     ({tower_mask[10], tower_mask[6], tower_mask[2]}),
+    .tower_word    (tower2)
   );
 
   tower_adder u_adder3 (
@@ -673,7 +677,8 @@
     .had_word      (cal_data7[29:0]),
     .fg_threshold  (fg_threshold),
     .fg_code_limit (fg_code_limit),
-    .tower         (tower3)
+    .ring_mask     ({tower_mask[11], tower_mask[7], tower_mask[3]}),
+    .tower_word    (tower3)
   );
 
   // Transpose the events onto the streams
@@ -806,6 +811,7 @@
     .hold          (hold),
     .fg_threshold  (fg_threshold),
     .fg_code_limit (fg_code_limit),
+    .tower_mask    (tower_mask),
     .offset0       (offset0),
     .offset1       (offset1),
     .offset2       (offset2),
--- a/rtl/tpp_regs.sv
+++ b/rtl/tpp_regs.sv
@@ -12,6 +12,7 @@
   output logic        hold,
   output logic [9:0]  fg_threshold,
   output logic [2:0]  fg_code_limit,
+  output logic [11:0] tower_mask,
   output logic [11:0] offset0,
   output logic [11:0] offset1,
   output logic [11:0] offset2,
@@ -33,7 +34,7 @@
   input  logic [3:0]  align_error
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5450_5001;
+  localparam logic [31:0] ID_VALUE = 32'h5450_5002;
 
   typedef enum logic [4:0] {
     SEL_NONE,
@@ -46,7 +47,8 @@
     SEL_ARRIVAL,
     SEL_PARITY_ERRORS,
     SEL_BXNUM_ERRORS,
-    SEL_ALIGN_ERRORS
+    SEL_ALIGN_ERRORS,
+    SEL_TOWER_MASK
   } select_t;
 
   select_t     select;
@@ -72,6 +74,7 @@
         6'h02:   select = SEL_FINE_GRAIN;
         6'h03:   select = SEL_STATUS;
         6'h04:   select = SEL_BXZ_ERRORS;
+        6'h05:   select = SEL_TOWER_MASK;
         6'h08, 6'h09, 6'h0A, 6'h0B: select = SEL_OFFSET;
         6'h0C, 6'h0D, 6'h0E, 6'h0F: select = SEL_ARRIVAL;
         default: begin
@@ -116,6 +119,7 @@
       SEL_PARITY_ERRORS: reg_rdata = {16'd0, parity_count[lane]};
       SEL_BXNUM_ERRORS:  reg_rdata = {16'd0, bxnum_count[lane]};
       SEL_ALIGN_ERRORS:  reg_rdata = {16'd0, align_count[lane]};
+      SEL_TOWER_MASK:    reg_rdata = {20'd0, tower_mask};
       default:           reg_rdata = 32'd0;
     endcase
   end
@@ -128,6 +132,7 @@
       hold <= 1'b1;
       fg_threshold <= 10'h3FF;
       fg_code_limit <= 3'd0;
+      tower_mask <= 12'd0;
       offset[0] <= 12'd0;
       offset[1] <= 12'd0;
       offset[2] <= 12'd0;
@@ -147,6 +152,9 @@
           SEL_OFFSET: begin
             offset[lane] <= reg_wdata[11:0];
           end
+          SEL_TOWER_MASK: begin
+            tower_mask <= reg_wdata[11:0];
+          end
           default: begin
           end
         endcase
