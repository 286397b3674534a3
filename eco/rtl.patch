--- a/rtl/jd_regs.sv
+++ b/rtl/jd_regs.sv
@@ -37,7 +37,7 @@
   localparam logic [2:0] SYMBOL_COUNT    = 3'd6;
   localparam logic [2:0] NO_REGISTER     = 3'd7;
 
-  localparam logic [31:0] ID_VALUE = 32'h4A44_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4A44_0101;
 
   logic        request;
   logic        core_ack;
@@ -144,17 +144,20 @@
   logic write_code;
   logic write_modulation;
   logic write_status;
-  logic write_drop_count;
-  logic write_lag_count;
-  logic write_symbol_count;
 
   assign write_access       = perform && hold_we;
   assign write_code         = write_access && (hold_index == SCRAMBLING_CODE);
   assign write_modulation   = write_access && (hold_index == MODULATION);
   assign write_status       = write_access && (hold_index == STATUS);
-  assign write_drop_count   = write_access && (hold_index == DROP_COUNT);
-  assign write_lag_count    = write_access && (hold_index == LAG_COUNT);
-  assign write_symbol_count = write_access && (hold_index == SYMBOL_COUNT);
+
+  // Counter clears, by a read or a write
+  logic clear_drop_count;
+  logic clear_lag_count;
+  logic clear_symbol_count;
+
+  assign clear_drop_count   = perform && (hold_index == DROP_COUNT);
+  assign clear_lag_count    = perform && (hold_index == LAG_COUNT);
+  assign clear_symbol_count = perform && (hold_index == SYMBOL_COUNT);
 
   // Drop events, changes of the synchronised toggle. A front-end reset
   // clears the toggle; the change is judged one cycle late, by when
@@ -229,24 +232,26 @@
               | {lag_exceeded, drop_event, zero_diagonal};
   end
 
+  // An event in the cycle of a clearing access is the first count of the
+  // next period, so that no event is lost between two reads.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       drop_count   <= 16'd0;
       lag_count    <= 16'd0;
       symbol_count <= 32'd0;
     end else begin
-      if (write_drop_count)
-        drop_count <= 16'd0;
+      if (clear_drop_count)
+        drop_count <= {15'd0, drop_event};
       else if (drop_event && drop_count != 16'hFFFF)
         drop_count <= drop_count + 16'd1;
 
-      if (write_lag_count)
-        lag_count <= 16'd0;
+      if (clear_lag_count)
+        lag_count <= {15'd0, lag_exceeded};
       else if (lag_exceeded && lag_count != 16'hFFFF)
         lag_count <= lag_count + 16'd1;
 
-      if (write_symbol_count)
-        symbol_count <= 32'd0;
+      if (clear_symbol_count)
+        symbol_count <= {31'd0, symbol_sent};
       else if (symbol_sent)
         symbol_count <= symbol_count + 32'd1;
     end
