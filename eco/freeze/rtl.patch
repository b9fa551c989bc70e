diff -ruN orig/rtl/kirriemuir_ec.v new/rtl/kirriemuir_ec.v
--- a/rtl/kirriemuir_ec.v
+++ b/rtl/kirriemuir_ec.v
@@ -77,6 +77,7 @@
   wire [3:0]  cfg_muk;
   wire [2:0]  cfg_beta;
   wire [14:0] cfg_floor;
+  wire [3:0]  cfg_freeze;
   wire [3:0]  stale;
   wire [15:0] rx_drops;
   wire [15:0] ref_drops;
@@ -110,6 +111,7 @@
     .rst_n          (core_rst_n),
     .datapath_clear (datapath_clear),
     .core_ready     (core_ready),
+    .cfg_freeze     (cfg_freeze),
     .rx_tvalid      (rx_tvalid),
     .rx_tdata       (rx_tdata),
     .rx_tuser       (rx_tuser),
@@ -287,6 +289,7 @@
     .cfg_muk        (cfg_muk),
     .cfg_beta       (cfg_beta),
     .cfg_floor      (cfg_floor),
+    .cfg_freeze     (cfg_freeze),
     .cfg_valid      (cfg_valid),
     .stale          (stale),
     .rx_drops       (rx_drops),
diff -ruN orig/rtl/kirriemuir_ec_input.v new/rtl/kirriemuir_ec_input.v
--- a/rtl/kirriemuir_ec_input.v
+++ b/rtl/kirriemuir_ec_input.v
@@ -2,13 +2,14 @@
 // rules and pairs each accepted received sample with its carrier's newest
 // reference. An accepted received sample issues a slot one cycle later,
 // with the carrier's head pointer and the u and step that the lattice
-// handed back for the carrier's previous sample. The slot outputs hold
-// until the next slot.
+// handed back for the carrier's previous sample, or a zero step while the
+// carrier is frozen. The slot outputs hold until the next slot.
 module kirriemuir_ec_input (
   input  wire        clk,
   input  wire        rst_n,
   input  wire        datapath_clear,
   input  wire        core_ready,
+  input  wire [3:0]  cfg_freeze,
 
   input  wire        rx_tvalid,
   input  wire [23:0] rx_tdata,
@@ -234,7 +235,7 @@
         slot_x <= paired_ref;
         slot_d <= rx_data;
         slot_u_prev <= u_prev[32*rx_carrier +: 32];
-        slot_step <= step_prev[32*rx_carrier +: 32];
+        slot_step <= cfg_freeze[rx_carrier] ? 32'd0 : step_prev[32*rx_carrier +: 32];
       end
     end
   end
diff -ruN orig/rtl/kirriemuir_ec_ring.v new/rtl/kirriemuir_ec_ring.v
--- a/rtl/kirriemuir_ec_ring.v
+++ b/rtl/kirriemuir_ec_ring.v
@@ -17,6 +17,7 @@
   output wire [3:0]  cfg_muk,
   output wire [2:0]  cfg_beta,
   output wire [14:0] cfg_floor,
+  output wire [3:0]  cfg_freeze,
   output wire        cfg_valid,
 
   input  wire [3:0]  stale,
@@ -30,10 +31,10 @@
 
   wire        publish_req;
   wire        publish_ack;
-  wire [25:0] publish_data;
+  wire [29:0] publish_data;
   wire        status_req;
   wire        status_ack;
-  wire [80:0] status_data;
+  wire [84:0] status_data;
 
   kirriemuir_ec_ring_node u_node (
     .ring_clk       (ring_clk),
@@ -62,6 +63,7 @@
     .cfg_muk      (cfg_muk),
     .cfg_beta     (cfg_beta),
     .cfg_floor    (cfg_floor),
+    .cfg_freeze   (cfg_freeze),
     .cfg_valid    (cfg_valid),
     .stale        (stale),
     .core_ready   (core_ready),
diff -ruN orig/rtl/kirriemuir_ec_ring_core.v new/rtl/kirriemuir_ec_ring_core.v
--- a/rtl/kirriemuir_ec_ring_core.v
+++ b/rtl/kirriemuir_ec_ring_core.v
@@ -6,13 +6,14 @@
   input  wire        rst_n,
 
   input  wire        publish_req,
-  input  wire [25:0] publish_data,
+  input  wire [29:0] publish_data,
   output reg         publish_ack,
 
   output reg  [3:0]  cfg_mu,
   output reg  [3:0]  cfg_muk,
   output reg  [2:0]  cfg_beta,
   output reg  [14:0] cfg_floor,
+  output reg  [3:0]  cfg_freeze,
   output reg         cfg_valid,
 
   input  wire [3:0]  stale,
@@ -24,7 +25,7 @@
   input  wire [15:0] sat_count,
 
   output reg         status_req,
-  output reg  [80:0] status_data,
+  output reg  [84:0] status_data,
   input  wire        status_ack
 );
 
@@ -54,6 +55,7 @@
       cfg_muk     <= 4'hA;
       cfg_beta    <= 3'h4;
       cfg_floor   <= 15'h0004;
+      cfg_freeze  <= 4'd0;
     end else if (publish_req_s && !publish_ack) begin
       publish_ack <= 1'b1;
       cfg_valid   <= 1'b1;
@@ -61,6 +63,7 @@
       cfg_muk     <= publish_data[7:4];
       cfg_beta    <= publish_data[10:8];
       cfg_floor   <= publish_data[25:11];
+      cfg_freeze  <= publish_data[29:26];
     end else if (!publish_req_s && publish_ack) begin
       publish_ack <= 1'b0;
     end
@@ -100,7 +103,7 @@
   // under a copy the ring side is taking. It is read only after a load.
   always @(posedge clk) begin
     if (status_idle) begin
-      status_data <= {bist_active, core_ready, cfg_valid, stale,
+      status_data <= {cfg_freeze, bist_active, core_ready, cfg_valid, stale,
                       rx_drops, ref_drops, sat_count,
                       cfg_beta, cfg_muk, cfg_mu, cfg_floor};
     end
diff -ruN orig/rtl/kirriemuir_ec_ring_node.v new/rtl/kirriemuir_ec_ring_node.v
--- a/rtl/kirriemuir_ec_ring_node.v
+++ b/rtl/kirriemuir_ec_ring_node.v
@@ -1,7 +1,7 @@
 // Ring side of the node. Every byte leaves one ring_clk cycle after it
 // arrives, and a frame addressed to this node is marked taken, answered or
-// written on the way through. STEP and FLOOR reach the core through a
-// publish register and a four-phase handshake, and the core's status comes
+// written on the way through. STEP, FLOOR and FREEZE reach the core through
+// a publish register and a four-phase handshake, and the core's status comes
 // back the same way into read-only copies.
 module kirriemuir_ec_ring_node (
   input  wire        ring_clk,
@@ -14,12 +14,12 @@
   output reg  [7:0]  ring_out_data,
 
   output reg         publish_req,
-  output reg  [25:0] publish_data,
+  output reg  [29:0] publish_data,
   input  wire        publish_ack,
   input  wire        core_cfg_valid,
 
   input  wire        status_req,
-  input  wire [80:0] status_data,
+  input  wire [84:0] status_data,
   output reg         status_ack
 );
 
@@ -33,6 +33,8 @@
   localparam [7:0] ADDR_ACTIVE_STEP  = 8'h07;
   localparam [7:0] ADDR_ACTIVE_FLOOR = 8'h08;
   localparam [7:0] ADDR_PUBLISH      = 8'h09;
+  localparam [7:0] ADDR_FREEZE       = 8'h0A;
+  localparam [7:0] ADDR_ACTIVE_FREEZE = 8'h0B;
 
   localparam [15:0] BLOCK_ID    = 16'h4B45;
   localparam [10:0] STEP_RESET  = 11'h4A5;
@@ -123,17 +125,20 @@
   // registers
   reg  [10:0] step_reg;
   reg  [14:0] floor_reg;
-  reg  [80:0] status_copy;
+  reg  [3:0]  freeze_reg;
+  reg  [84:0] status_copy;
   reg         publish_busy;
   reg         publish_pending;
 
   wire write_step  = write_last & (reg_addr == ADDR_STEP);
   wire write_floor = write_last & (reg_addr == ADDR_FLOOR);
+  wire write_freeze = write_last & (reg_addr == ADDR_FREEZE);
 
   always @(posedge ring_clk or negedge rst_ring_n) begin
     if (!rst_ring_n) begin
-      step_reg  <= STEP_RESET;
-      floor_reg <= FLOOR_RESET;
+      step_reg   <= STEP_RESET;
+      floor_reg  <= FLOOR_RESET;
+      freeze_reg <= 4'd0;
     end else begin
       if (write_step) begin
         step_reg <= {data_high[2:0], ring_in_data};
@@ -141,6 +146,9 @@
       if (write_floor) begin
         floor_reg <= {data_high[6:0], ring_in_data};
       end
+      if (write_freeze) begin
+        freeze_reg <= ring_in_data[3:0];
+      end
     end
   end
 
@@ -159,6 +167,8 @@
       ADDR_ACTIVE_STEP:  read_value = {5'd0, status_copy[25:15]};
       ADDR_ACTIVE_FLOOR: read_value = {1'b0, status_copy[14:0]};
       ADDR_PUBLISH:      read_value = {14'd0, publish_pending, publish_busy};
+      ADDR_FREEZE:       read_value = {12'd0, freeze_reg};
+      ADDR_ACTIVE_FREEZE: read_value = {12'd0, status_copy[84:81]};
       default:           read_value = 16'd0;
     endcase
   end
@@ -213,7 +223,7 @@
         publish_boot <= 1'b0;
       end
 
-      if (write_step || write_floor) begin
+      if (write_step || write_floor || write_freeze) begin
         publish_pending <= 1'b1;
       end else if (publish_start) begin
         publish_pending <= 1'b0;
@@ -245,7 +255,7 @@
   // request just before the reset must still take a steady value.
   always @(posedge ring_clk) begin
     if (publish_start) begin
-      publish_data <= {floor_reg, step_reg};
+      publish_data <= {freeze_reg, floor_reg, step_reg};
     end
   end
 
@@ -253,7 +263,7 @@
   always @(posedge ring_clk or negedge rst_ring_n) begin
     if (!rst_ring_n) begin
       status_ack  <= 1'b0;
-      status_copy <= 81'd0;
+      status_copy <= 85'd0;
     end else if (status_req_s && !status_ack) begin
       status_ack  <= 1'b1;
       status_copy <= status_data;
