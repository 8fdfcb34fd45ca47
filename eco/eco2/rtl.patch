--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -47,6 +47,8 @@
   input  logic        b_underflow,
   input  logic        a_axi_error,
   input  logic        b_axi_error,
+  input  logic        a_rec_dropped,
+  input  logic        b_rec_dropped,
 
   // palette ports, shared command
   output logic        pal_a_req,
@@ -548,6 +550,9 @@
   logic [5:0] status_error;
   logic [5:0] status_set;
   logic [5:0] status_clear;
+  logic       status_overflow;
+  logic       overflow_set;
+  logic       overflow_clear;
 
   assign status_set = {pending_drop,
                        a_refused || b_refused || go_refused || a_start_refused || b_start_refused,
@@ -558,16 +563,22 @@
 
   assign status_clear = write_to(ADDR_STATUS) ? cmd_wdata[5:0] : '0;
 
+  assign overflow_set   = a_rec_dropped || b_rec_dropped;
+  assign overflow_clear = write_to(ADDR_STATUS) && cmd_wdata[8];
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      status_error <= '0;
+      status_error    <= '0;
+      status_overflow <= 1'b0;
     end else begin
-      status_error <= status_set | (status_error & ~status_clear);
+      status_error    <= status_set | (status_error & ~status_clear);
+      status_overflow <= overflow_set || (status_overflow && !overflow_clear);
     end
   end
 
-  // interrupt enables, gated so that the reserved bit 8 can join the bank
+  // interrupt enables, one gated bank
   logic [5:0] irq_enable;
+  logic       irq_overflow_enable;
   logic       irq_fault_enable;
   logic       irq_enable_clk;
 
@@ -580,11 +591,13 @@
 
   always_ff @(posedge irq_enable_clk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_enable       <= '0;
-      irq_fault_enable <= 1'b0;
+      irq_enable          <= '0;
+      irq_overflow_enable <= 1'b0;
+      irq_fault_enable    <= 1'b0;
     end else begin
-      irq_enable       <= cmd_wdata[5:0];
-      irq_fault_enable <= cmd_wdata[16];
+      irq_enable          <= cmd_wdata[5:0];
+      irq_overflow_enable <= cmd_wdata[8];
+      irq_fault_enable    <= cmd_wdata[16];
     end
   end
 
@@ -592,7 +605,8 @@
     if (!rst_n) begin
       fault_irq <= 1'b0;
     end else begin
-      fault_irq <= (|(status_error & irq_enable)) || (fault_valid && irq_fault_enable);
+      fault_irq <= (|(status_error & irq_enable)) || (status_overflow && irq_overflow_enable)
+                || (fault_valid && irq_fault_enable);
     end
   end
 
@@ -615,8 +629,8 @@
     unique case (cmd_addr)
       ADDR_CTRL:        read_value[1:0]   = {ctrl_b_en, ctrl_a_en};
       ADDR_COMMIT:      read_value[0]     = go;
-      ADDR_STATUS:      read_value        = {12'd0, b_idle, a_idle, checking, a_run, 10'd0, status_error};
-      ADDR_IRQ_EN:      read_value        = {15'd0, irq_fault_enable, 10'd0, irq_enable};
+      ADDR_STATUS:      read_value        = {12'd0, b_idle, a_idle, checking, a_run, 7'd0, status_overflow, 2'd0, status_error};
+      ADDR_IRQ_EN:      read_value        = {15'd0, irq_fault_enable, 7'd0, irq_overflow_enable, 2'd0, irq_enable};
       ADDR_FAULT:       read_value        = {fault_overrun, 4'd0, fault_line, 11'd0, fault_lane, fault_layer, fault_pair, fault_valid};
       ADDR_TRAIL:       read_value[3:0]   = trail;
       ADDR_H_ACTIVE:    read_value[11:0]  = pending.h_active;
--- a/rtl/scanout_lockstep.sv
+++ b/rtl/scanout_lockstep.sv
@@ -149,6 +149,8 @@
   logic        b_axi_error;
   logic        a_underflow;
   logic        b_underflow;
+  logic        a_rec_dropped;
+  logic        b_rec_dropped;
 
   logic        pal_a_req;
   logic        pal_b_req;
@@ -221,6 +223,8 @@
     .b_underflow    (b_underflow),
     .a_axi_error    (a_axi_error),
     .b_axi_error    (b_axi_error),
+    .a_rec_dropped  (a_rec_dropped),
+    .b_rec_dropped  (b_rec_dropped),
     .pal_a_req      (pal_a_req),
     .pal_b_req      (pal_b_req),
     .pal_we         (pal_we),
@@ -298,7 +302,6 @@
   logic [1:0][23:0] a_sig_out;
 
   logic             a_rec_done;
-  logic             a_rec_dropped;
   logic [1:0]       a_rec_frame;
   logic [10:0]      a_rec_line;
   logic [6:0]       a_q_count;
@@ -435,7 +438,6 @@
   logic [1:0][23:0] b_sig_out;
 
   logic             b_rec_done;
-  logic             b_rec_dropped;
   logic [1:0]       b_rec_frame;
   logic [10:0]      b_rec_line;
   logic [6:0]       unused_b_q_count;
