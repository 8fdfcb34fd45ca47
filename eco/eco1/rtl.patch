--- a/rtl/signature_a.sv
+++ b/rtl/signature_a.sv
@@ -65,7 +65,7 @@
   logic [1:0][31:0] tt_data;
   logic [1:0][23:0] out_data;
   logic             crc_enable;
-  logic             tt_crc_enable;
+  logic [1:0]       tt_crc_enable;
   logic             line_done;
   logic             resetting;
   logic             crc_restart;
@@ -80,17 +80,19 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       crc_enable    <= 1'b0;
-      tt_crc_enable <= 1'b0;
       line_done     <= 1'b0;
       resetting     <= 1'b1;
     end else begin
       crc_enable    <= sig_valid;
-      tt_crc_enable <= sig_valid;
       line_done     <= sig_line_end;
       resetting     <= 1'b0;
     end
   end
 
+  // telltale pixels count only where they are visible
+  assign tt_crc_enable[0] = crc_enable && (tt_data[0][31:24] != '0);
+  assign tt_crc_enable[1] = crc_enable && (tt_data[1][31:24] != '0);
+
   // the crc gates stay open in reset, so the registers take their initial value there
   assign crc_restart = line_done || resetting;
 
@@ -113,7 +115,7 @@
 
     clock_gate u_gate_tt (
       .clk         (clk),
-      .enable      (tt_crc_enable || crc_restart),
+      .enable      (tt_crc_enable[lane] || crc_restart),
       .test_enable (scan_en),
       .gated_clk   (tt_clk)
     );
--- a/rtl/signature_b.sv
+++ b/rtl/signature_b.sv
@@ -83,18 +83,20 @@
   logic [1:0][31:0] tt_data;
   logic [1:0][31:0] out_data;
   logic [1:0]       first_word;
-  logic             first_tt;
-  logic             tt_crc_enable;
+  logic [1:0]       first_tt;
+  logic [1:0]       tt_crc_enable;
   logic             word_update;
-  logic             tt_update;
+  logic [1:0]       tt_update;
 
-  assign tt_crc_enable = sig_valid;
+  // telltale pixels count only where they are visible
+  assign tt_crc_enable[0] = sig_valid && (sig_tt[0][31:24] != '0);
+  assign tt_crc_enable[1] = sig_valid && (sig_tt[1][31:24] != '0);
 
   always_ff @(posedge clk) begin
     for (int lane = 0; lane < 2; lane++) begin
       base_data[lane] <= sig_base[lane] ^ ({32{first_word[lane]}} & ~base_state[lane]);
       gfx_data[lane] <= sig_gfx[lane] ^ ({32{first_word[lane]}} & ~gfx_state[lane]);
-      tt_data[lane] <= sig_tt[lane] ^ ({32{first_tt}} & ~tt_state[lane]);
+      tt_data[lane] <= sig_tt[lane] ^ ({32{first_tt[lane]}} & ~tt_state[lane]);
       out_data[lane] <= {8'h00, sig_out[lane]} ^ ({32{first_word[lane]}} & ~out_state[lane]);
     end
   end
@@ -110,10 +112,10 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       word_update <= 1'b0;
-      tt_update <= 1'b0;
+      tt_update <= '0;
       capture <= 1'b0;
       first_word <= 2'b11;
-      first_tt <= 1'b1;
+      first_tt <= 2'b11;
     end else begin
       word_update <= sig_valid;
       tt_update <= tt_crc_enable;
@@ -121,8 +123,10 @@
       // one copy per lane keeps the fan-out of the flag moderate
       if (capture || seq_clear) first_word <= 2'b11;
       else if (sig_valid) first_word <= 2'b00;
-      if (capture || seq_clear) first_tt <= 1'b1;
-      else if (tt_crc_enable) first_tt <= 1'b0;
+      for (int lane = 0; lane < 2; lane++) begin
+        if (capture || seq_clear) first_tt[lane] <= 1'b1;
+        else if (tt_crc_enable[lane]) first_tt[lane] <= 1'b0;
+      end
     end
   end
 
@@ -139,7 +143,7 @@
 
   clock_gate u_tt_gate (
     .clk         (clk),
-    .enable      (tt_update),
+    .enable      (|tt_update),
     .test_enable (scan_en),
     .gated_clk   (tt_clk)
   );
@@ -155,9 +159,10 @@
     end
   end
 
+  // the two lanes share the gate, so a lane without a visible pixel holds its state
   always_ff @(posedge tt_clk) begin
     for (int lane = 0; lane < 2; lane++) begin
-      tt_state[lane] <= step_16(step_16(tt_state[lane], tt_data[lane][15:0]), tt_data[lane][31:16]);
+      if (tt_update[lane]) tt_state[lane] <= step_16(step_16(tt_state[lane], tt_data[lane][15:0]), tt_data[lane][31:16]);
     end
   end
 
@@ -177,7 +182,7 @@
     record[LAYER_BASE] <= {~base_state[0], ~base_state[1]};
     // without the graphics layer its word is zero, as in path A
     record[LAYER_GFX] <= (LAYERS == 3) ? {~gfx_state[0], ~gfx_state[1]} : '0;
-    record[LAYER_TT] <= first_tt ? '0 : {~tt_state[0], ~tt_state[1]};
+    record[LAYER_TT] <= {first_tt[0] ? 32'd0 : ~tt_state[0], first_tt[1] ? 32'd0 : ~tt_state[1]};
     record[LAYER_OUT] <= {~out_state[0], ~out_state[1]};
     rec_line <= line_held;
     rec_frame <= frame;
