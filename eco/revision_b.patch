--- a/rtl/sense_output.sv
+++ b/rtl/sense_output.sv
@@ -72,15 +72,15 @@
         end
     end
 
-    // round half up and saturate
-    // the guard register alone is the carry in, so a respin can put the round to
-    // even decision between that register and the adder
+    // round half to even and saturate
     logic [7:0][15:0] rounded;
 
     always_comb begin
         for (int i = 0; i < 8; i++) begin
+            logic        round_up;
             logic [15:0] sum;
-            sum = round_kept[i] + 16'(round_guard[i]);
+            round_up = round_guard[i] & (round_kept[i][0] | round_sticky[i]);
+            sum = round_kept[i] + 16'(round_up);
             if (!round_fits[i]) begin
                 rounded[i] = round_sign[i] ? 16'h8000 : 16'h7fff;
             end else if (!round_kept[i][15] && sum[15]) begin
--- a/rtl/sense_regs.sv
+++ b/rtl/sense_regs.sv
@@ -109,11 +109,8 @@
         end
     end
 
-    // reserved pivot fault hold, kept for the respin that adds the set from
-    // pivot_fault. with only the clear it stays at zero, and its input is not a
-    // constant, which synthesis would fold in spite of the keep attribute
-    (* keep *) logic pivot_fault_hold;
-    logic            pivot_fault_clear;
+    logic pivot_fault_hold;
+    logic pivot_fault_clear;
 
     assign pivot_fault_clear = cfg_capture && cfg_data.clear_mask[STATUS_PIVOT_FAULT];
 
@@ -121,7 +118,7 @@
         if (!rst_n) begin
             pivot_fault_hold <= 1'b0;
         end else begin
-            pivot_fault_hold <= pivot_fault_hold && !pivot_fault_clear;
+            pivot_fault_hold <= pivot_fault || (pivot_fault_hold && !pivot_fault_clear);
         end
     end
 
--- a/rtl/sense_ring.sv
+++ b/rtl/sense_ring.sv
@@ -132,7 +132,7 @@
     logic       mirror_length_error;
     logic       mirror_configured;
     logic       mirror_busy;
-    (* keep *) logic mirror_pivot_fault;
+    logic       mirror_pivot_fault;
     logic       status_fresh;
 
     assign cfg_busy     = cfg_req || cfg_ack_sync || cfg_pending;
@@ -253,10 +253,8 @@
     end
 
     // held configuration transfer
-    // the reserved clear bit is gated by the mirror bit, so it carries zero in
-    // this design and still has an input that synthesis cannot fold away
     config_transfer_t cfg_hold;
-    (* keep *) logic  clear_pivot_fault;
+    logic             clear_pivot_fault;
 
     always_ff @(posedge ring_clk) begin
         if (cfg_launch) begin
@@ -266,7 +264,7 @@
             cfg_hold.clear_mask  <= 8'd0;
             cfg_hold.clear_mask[STATUS_LENGTH_ERROR] <= clear_write && ring_in_data[STATUS_LENGTH_ERROR];
             cfg_hold.tag         <= cfg_next_tag;
-            clear_pivot_fault    <= clear_write && ring_in_data[STATUS_PIVOT_FAULT] && mirror_pivot_fault;
+            clear_pivot_fault    <= clear_write && ring_in_data[STATUS_PIVOT_FAULT];
         end
     end
 
@@ -351,6 +349,7 @@
         end
         if (is_status) begin
             read_value[STATUS_LENGTH_ERROR] = mirror_length_error;
+            read_value[STATUS_PIVOT_FAULT]  = mirror_pivot_fault;
             read_value[STATUS_CONFIGURED]   = mirror_configured;
             read_value[STATUS_BUSY]         = mirror_busy;
         end
