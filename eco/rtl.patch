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
@@ -317,6 +319,7 @@
   logic [15:0] ring_size;
   logic ring_restart;
   logic line_taken;
+  logic address_pending;
   logic credit_available;
   logic batch_done;
   logic response_error;
@@ -334,6 +337,7 @@
     .control_enable(control_enable),
     .control_cull_back(control_cull_back),
     .control_front_cw(control_front_cw),
+    .control_cull_front(control_cull_front),
     .ring_base(ring_base),
     .ring_size(ring_size),
     .ring_restart(ring_restart),
@@ -341,6 +345,7 @@
     .cp_credit_valid(cp_credit_valid),
     .cp_credit_count(cp_credit_count),
     .address_taken(line_taken),
+    .address_pending(address_pending),
     .credit_available(credit_available),
     .batch_done(batch_done),
     .response_error(response_error),
@@ -358,6 +363,7 @@
     .ring_restart(ring_restart),
     .credit_available(credit_available),
     .line_taken(line_taken),
+    .address_pending(address_pending),
     .batch_done(batch_done),
     .response_error(response_error),
     .batches_reported(batches_reported),
--- a/rtl/top_axi_master.sv
+++ b/rtl/top_axi_master.sv
@@ -12,6 +12,7 @@
   input  logic                          ring_restart,
   input  logic                          credit_available,
   output logic                          line_taken,
+  output logic                          address_pending,
   output logic                          batch_done,
   output logic                          response_error,
   input  logic [BATCH_NUMBER_WIDTH-1:0] batches_reported,
@@ -59,9 +60,23 @@
   localparam int LINE_SLOTS = 16;
   localparam int MAX_BURSTS = 8;
   localparam int FETCH_DEPTH = 4;
+  // bursts whose address is presented and whose beats are not all loaded, at most
+  localparam int MAX_AHEAD = 2;
+  localparam int LIVE_RUN = 64;
+  localparam logic [LIVE_RUN-1:0] LIVE_PATTERN = 64'hb4e1_96c3_5a0f_72d8;
+
+  // live: the run register holds LIVE_PATTERN, which the master shifts in a bit a cycle once out of
+  // reset. Only a live master presents an address or a beat, and only a live one drains at a core
+  // reset. The pattern mixes ones and zeros, so a biased power-up does not produce it, and a random
+  // power-up state reaches it before the reset arrives with a chance of about 2^-57.
+  logic [LIVE_RUN-1:0] live_run;
+  logic [5:0] live_fill;
+  logic live;
+  logic awvalid;
+  logic wvalid;
 
-  // drain: the master keeps running through the core reset until every burst has its response,
-  // and takes the reset anyway after 256 cycles so that a random power-up state cannot hold it
+  // drain: a live master keeps running through the core reset until every burst has its response,
+  // and takes the reset anyway after 256 cycles, so that a fabric that was reset too cannot hold it
   logic [7:0] drain_timer;
   logic master_reset;
   logic [3:0] outstanding;
@@ -75,9 +90,23 @@
   end
 
   always_ff @(posedge clk) begin
-    master_reset <= unit_reset && (outstanding == '0 || drain_timer == 8'hff);
+    master_reset <= unit_reset && (!live || outstanding == '0 || drain_timer == 8'hff);
   end
 
+  always_ff @(posedge clk) begin
+    if (master_reset) begin
+      live_run <= '0;
+      live_fill <= '0;
+    end else if (!unit_reset && !live) begin
+      live_run <= {live_run[LIVE_RUN-2:0], LIVE_PATTERN[~live_fill]};
+      live_fill <= live_fill + 1'b1;
+    end
+  end
+
+  assign live = live_run == LIVE_PATTERN;
+  assign axi_awvalid = awvalid && live;
+  assign axi_wvalid = wvalid && live;
+
   // line descriptors, from the packer until the write response
   logic [4:0] line_write;
   logic [4:0] line_address;
@@ -98,16 +127,19 @@
   end
 
   // address channel
-  // the line address is summed a cycle ahead, so no burst is issued in the cycle after a handshake or a restart
+  // the line address is summed a cycle ahead, so no burst is issued in the cycle after a handshake or a restart.
+  // An address waits while MAX_AHEAD presented bursts still owe beats, so that a core reset finds at most
+  // MAX_AHEAD x 16 beats owed, which the drain window covers
   logic issue;
   logic address_taken;
-  logic address_stale;
+  logic [4:0] bursts_ahead;
   logic [15:0] ring_line;
   logic [23:0] line_base;
   logic address_settle;
 
-  assign issue = !unit_reset && !ring_restart && !axi_awvalid && !address_taken && !address_settle && line_address != line_write
-                 && outstanding != 4'(MAX_BURSTS) && credit_available;
+  assign bursts_ahead = line_address - line_data;
+  assign issue = live && !unit_reset && !ring_restart && !awvalid && !address_taken && !address_settle && line_address != line_write
+                 && bursts_ahead < 5'(MAX_AHEAD) && outstanding != 4'(MAX_BURSTS) && credit_available;
 
   always_ff @(posedge clk) begin
     line_base <= ring_base + 24'(ring_line);
@@ -115,15 +147,15 @@
 
   always_ff @(posedge clk) begin
     if (master_reset) begin
-      axi_awvalid <= 1'b0;
+      awvalid <= 1'b0;
       address_taken <= 1'b0;
       address_settle <= 1'b0;
     end else begin
       address_settle <= address_taken || ring_restart;
       if (issue) begin
-        axi_awvalid <= 1'b1;
+        awvalid <= 1'b1;
       end else if (axi_awready) begin
-        axi_awvalid <= 1'b0;
+        awvalid <= 1'b0;
       end
       address_taken <= axi_awvalid && axi_awready;
     end
@@ -135,19 +167,10 @@
     end
   end
 
-  // an address that was presented before the ring moved keeps its old line, and takes no line or credit
-  // of the new ring, so the new ring starts at its line 0
-  always_ff @(posedge clk) begin
-    if (master_reset) begin
-      address_stale <= 1'b0;
-    end else if (ring_restart) begin
-      address_stale <= axi_awvalid;
-    end else if (address_taken) begin
-      address_stale <= 1'b0;
-    end
-  end
-
-  assign line_taken = address_taken && !address_stale;
+  // the registers refuse a ring write while an address is presented or its handshake is being counted,
+  // so every address lies in the ring that took its credit
+  assign address_pending = awvalid || address_taken;
+  assign line_taken = address_taken;
 
   always_ff @(posedge clk) begin
     if (unit_reset || ring_restart) begin
@@ -219,20 +242,20 @@
   assign line_active = line_data != line_address;
   assign beat_real = !unit_reset && data_beat <= active_last_beat;
   assign beat_ready = line_active && (!beat_real || fetch_count != '0);
-  assign beat_load = beat_ready && (!axi_wvalid || axi_wready);
+  assign beat_load = beat_ready && (!wvalid || axi_wready);
   assign fetch_pop = beat_load && beat_real;
 
   always_ff @(posedge clk) begin
     if (master_reset) begin
-      axi_wvalid <= 1'b0;
+      wvalid <= 1'b0;
       data_beat <= '0;
       line_data <= '0;
     end else if (beat_load) begin
-      axi_wvalid <= 1'b1;
+      wvalid <= 1'b1;
       data_beat <= data_beat + 1'b1;
       line_data <= line_data + 5'(data_beat == 4'd15);
     end else if (axi_wready) begin
-      axi_wvalid <= 1'b0;
+      wvalid <= 1'b0;
     end
   end
 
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
@@ -25,6 +26,7 @@
   input  logic                          cp_credit_valid,
   input  logic [CREDIT_COUNT_WIDTH-1:0] cp_credit_count,
   input  logic                          address_taken,
+  input  logic                          address_pending,
   output logic                          credit_available,
 
   // batch counts and errors
@@ -53,25 +55,34 @@
   logic sticky_response_error;
   logic sticky_credit_overflow;
 
-  // access decode
+  // access decode. A ring write is refused while any line of the ring is out (free lines below the
+  // ring size) or an address is presented, so that it always finds the ring empty
   logic write_ok;
+  logic ring_busy;
+  logic [15:0] room;
+
+  assign ring_busy = control_enable || room != '0 || address_pending;
 
   always_comb begin
     reg_status = STATUS_OKAY;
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
-        if (reg_write && control_enable) begin
+        if (reg_write && ring_busy) begin
           reg_status = STATUS_VALUE;
         end
       end
       ADDRESS_RING_SIZE: begin
         reg_read_data = {16'b0, ring_size};
-        if (reg_write && (control_enable || reg_write_data[31:16] != '0
+        if (reg_write && (ring_busy || reg_write_data[31:16] != '0
                           || reg_write_data[15:0] < 16'(MIN_RING_LINES))) begin
           reg_status = STATUS_VALUE;
         end
@@ -102,6 +113,7 @@
       control_enable <= 1'b0;
       control_cull_back <= 1'b0;
       control_front_cw <= 1'b0;
+      control_cull_front <= 1'b0;
       ring_base <= '0;
       ring_size <= 16'(MIN_RING_LINES);
     end else if (write_ok) begin
@@ -109,6 +121,7 @@
         control_enable <= reg_write_data[0];
         control_cull_back <= reg_write_data[1];
         control_front_cw <= reg_write_data[2];
+        control_cull_front <= reg_write_data[3];
       end
       if (reg_address == ADDRESS_RING_BASE) begin
         ring_base <= reg_write_data[31:8];
@@ -139,7 +152,6 @@
 
   // free lines, held at the ring size
   // room is the ring size less the free lines, so that the overflow test runs beside the add
-  logic [15:0] room;
   logic [15:0] returned;
   logic credit_over;
 
