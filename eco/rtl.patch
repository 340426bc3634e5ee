--- a/rtl/binner.sv
+++ b/rtl/binner.sv
@@ -103,6 +103,7 @@
   logic control_enable;
   logic control_cull_back;
   logic control_front_cw;
+  logic control_cull_front;
   logic pkt_valid;
   logic [PKT_WIDTH-1:0] pkt_data;
   logic [PARTITIONS-1:0] bin_pkt_credit;
@@ -114,6 +115,7 @@
     .control_enable(control_enable),
     .control_cull_back(control_cull_back),
     .control_front_cw(control_front_cw),
+    .control_cull_front(control_cull_front),
     .cfg_enable(cfg_enable),
     .cfg_cull_back(cfg_cull_back),
     .cfg_front_cw(cfg_front_cw),
@@ -334,6 +336,7 @@
     .control_enable(control_enable),
     .control_cull_back(control_cull_back),
     .control_front_cw(control_front_cw),
+    .control_cull_front(control_cull_front),
     .ring_base(ring_base),
     .ring_size(ring_size),
     .ring_restart(ring_restart),
--- a/rtl/top_broadcast.sv
+++ b/rtl/top_broadcast.sv
@@ -9,6 +9,7 @@
   input  logic                  control_enable,
   input  logic                  control_cull_back,
   input  logic                  control_front_cw,
+  input  logic                  control_cull_front,
   output logic                  cfg_enable,
   output logic                  cfg_cull_back,
   output logic                  cfg_front_cw,
@@ -42,8 +43,9 @@
       setup_pkt_credit <= '0;
     end else begin
       cfg_enable <= control_enable;
-      cfg_cull_back <= control_cull_back;
-      cfg_front_cw <= control_front_cw;
+      // the setup partition culls back faces: front faces are culled as back faces of the other winding
+      cfg_cull_back <= control_cull_back | control_cull_front;
+      cfg_front_cw <= control_front_cw ^ control_cull_front;
       pkt_valid <= setup_pkt_valid;
       setup_pkt_credit <= bin_pkt_credit;
     end
--- a/rtl/top_registers.sv
+++ b/rtl/top_registers.sv
@@ -16,6 +16,7 @@
   output logic                          control_enable,
   output logic                          control_cull_back,
   output logic                          control_front_cw,
+  output logic                          control_cull_front,
   output logic [23:0]                   ring_base,
   output logic [15:0]                   ring_size,
   output logic                          ring_restart,
@@ -61,7 +62,11 @@
     reg_read_data = '0;
     case (reg_address)
       ADDRESS_CONTROL: begin
-        reg_read_data = {29'b0, control_front_cw, control_cull_back, control_enable};
+        reg_read_data = {28'b0, control_cull_front, control_front_cw, control_cull_back, control_enable};
+        // culling both faces is refused
+        if (reg_write && reg_write_data[1] && reg_write_data[3]) begin
+          reg_status = STATUS_VALUE;
+        end
       end
       ADDRESS_RING_BASE: begin
         reg_read_data = {ring_base, 8'h00};
@@ -102,6 +107,7 @@
       control_enable <= 1'b0;
       control_cull_back <= 1'b0;
       control_front_cw <= 1'b0;
+      control_cull_front <= 1'b0;
       ring_base <= '0;
       ring_size <= 16'(MIN_RING_LINES);
     end else if (write_ok) begin
@@ -109,6 +115,7 @@
         control_enable <= reg_write_data[0];
         control_cull_back <= reg_write_data[1];
         control_front_cw <= reg_write_data[2];
+        control_cull_front <= reg_write_data[3];
       end
       if (reg_address == ADDRESS_RING_BASE) begin
         ring_base <= reg_write_data[31:8];
