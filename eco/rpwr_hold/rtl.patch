--- a/rtl/node/deq_regs.sv
+++ b/rtl/node/deq_regs.sv
@@ -38,6 +38,9 @@
   logic [31:0] scratch;
   logic [31:0] status;
   logic [31:0] read_data;
+  logic        rpwr_load;
+  logic [8:0]  rpwr_hold;
+  logic        rpwr_held;
 
   // four-phase handshake, the access is made once on the rising request
   assign access       = reg_req && !reg_ack;
@@ -53,7 +56,7 @@
       ADDR_STATUS:  read_data = status;
       ADDR_UNITS:   read_data = units;
       ADDR_RPWR_LO: read_data = rpwr_sum[31:0];
-      ADDR_RPWR_HI: read_data = {23'd0, rpwr_sum[40:32]};
+      ADDR_RPWR_HI: read_data = {rpwr_held, 22'd0, rpwr_hold};
       ADDR_SCRATCH: read_data = scratch;
       default:      read_data = 32'd0;
     endcase
@@ -71,6 +74,20 @@
     end
   end
 
+  // high half of the residual power, taken with the low half so that a read
+  // pair across a block's end is not torn
+  assign rpwr_load = access && !reg_write && reg_addr == ADDR_RPWR_LO;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      rpwr_hold <= 9'd0;
+      rpwr_held <= 1'b0;
+    end else if (rpwr_load) begin
+      rpwr_hold <= rpwr_sum[40:32];
+      rpwr_held <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       scratch <= 32'd0;
--- a/rtl/top/deq_reg_bridge.sv
+++ b/rtl/top/deq_reg_bridge.sv
@@ -104,6 +104,9 @@
   logic [31:0] top_rdata;
   logic        load_rdata;
   logic [31:0] next_rdata;
+  logic        rpwr_load;
+  logic [11:0] rpwr_hold;
+  logic        rpwr_held;
 
   logic        bus_req;
   logic        bus_release;
@@ -336,7 +339,7 @@
       12'h002: top_rdata = {24'd0, tlast_error, packet_open, ring_empty, bank_taken, channel_loaded, bist_refused, bist_active};
       12'h004: top_rdata = blocks;
       12'h005: top_rdata = rpwr_total[31:0];
-      12'h006: top_rdata = {20'd0, rpwr_total[43:32]};
+      12'h006: top_rdata = {rpwr_held, 19'd0, rpwr_hold};
       12'h007: top_rdata = {27'd0, ring_units};
       12'h008: top_rdata = scratch;
       default: top_rdata = 32'd0;
@@ -365,6 +368,20 @@
 
   assign tlast_error_clear = top_access & core_write & word == 12'h003 & core_wdata[7];
 
+  // high half of the residual power, taken with the low half so that a read
+  // pair across a block's end is not torn
+  assign rpwr_load = top_access & ~core_write & word == 12'h005;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      rpwr_hold <= 12'd0;
+      rpwr_held <= 1'b0;
+    end else if (rpwr_load) begin
+      rpwr_hold <= rpwr_total[43:32];
+      rpwr_held <= 1'b1;
+    end
+  end
+
   // bist
   // the end waits SETTLE cycles after the broadcast so that the node ready
   // levels seen here were sampled after the nodes took the start
