--- a/tb/deq_top_tb.sv
+++ b/tb/deq_top_tb.sv
@@ -889,6 +889,7 @@
 
     // register checks
 
+    // RPWR_HI carries rpwr_held in bit 31 once RPWR_LO has been read
     task check_power();
       logic [31:0] low;
       logic [31:0] high;
@@ -896,16 +897,157 @@
       want = last_power;
       reg_read(address(TOP, RPWR_LO), low);
       reg_read(address(TOP, RPWR_HI), high);
-      if (want.known && {high, low} !== {20'h0, want.total})
-        fail($sformatf("RPWR of block %0d reads %h, expected %h", blocks_out - 1, {high[11:0], low}, want.total));
+      if (high[31:12] !== 20'h80000 || (want.known && {high[11:0], low} !== want.total))
+        fail($sformatf("RPWR of block %0d reads %h %h, expected %h %h", blocks_out - 1, high, low,
+                       {20'h80000, want.total[43:32]}, want.total[31:0]));
       for (int n = 0; n < NODES; n++) begin
         reg_read(address(4'(n), NODE_RPWR_LO), low);
         reg_read(address(4'(n), NODE_RPWR_HI), high);
-        if (want.known && {high, low} !== {23'h0, want.node[n]})
-          fail($sformatf("node %0d RPWR of block %0d reads %h, expected %h", n, blocks_out - 1, {high[8:0], low}, want.node[n]));
+        if (high[31:9] !== 23'h400000 || (want.known && {high[8:0], low} !== want.node[n]))
+          fail($sformatf("node %0d RPWR of block %0d reads %h %h, expected %h %h", n, blocks_out - 1, high, low,
+                         {23'h400000, want.node[n][40:32]}, want.node[n][31:0]));
       end
     endtask
 
+    task expect_power_high(input logic [31:0] top_value, input logic [31:0] node_value [NODES], input string name);
+      reg_expect(address(TOP, RPWR_HI), top_value, 32'hffffffff, name);
+      for (int n = 0; n < NODES; n++)
+        reg_expect(address(4'(n), NODE_RPWR_HI), node_value[n], 32'hffffffff, $sformatf("node %0d %s", n, name));
+    endtask
+
+    // a pair whose RPWR_LO is read in a block of small samples and RPWR_HI after the next block, of large ones, has ended
+    task check_power_across();
+      logic [31:0] low;
+      logic [31:0] high;
+      logic [31:0] node_low [NODES];
+      logic [31:0] node_high [NODES];
+      power_t held;
+      power_t next;
+      longint block;
+      longint first_beat;
+      int torn;
+      torn = 0;
+      send_channel(6, 256, 256);
+      send_block(0, 16, SAMPLE_BEATS);
+      wait_idle(30000);
+      held = last_power;
+      block = blocks_out;
+
+      // the packet stays open, so the block is not admitted
+      load_stop_at = load_accepted + 10;
+      send_block(1, 256, SAMPLE_BEATS);
+      next = powers[0];
+      if (!held.known || !next.known || held.total[43:32] == next.total[43:32])
+        fail($sformatf("blocks %0d and %0d give RPWR %h and %h, which must be known and differ in bits 43:32",
+                       block - 1, block, held.total, next.total));
+      for (int n = 0; n < NODES; n++)
+        if (held.node[n][40:32] == next.node[n][40:32])
+          fail($sformatf("node %0d RPWR of blocks %0d and %0d, %h and %h, do not differ in bits 40:32",
+                         n, block - 1, block, held.node[n], next.node[n]));
+      wait_accepted(load_stop_at, 2000);
+
+      for (int n = 0; n < NODES; n++) begin
+        reg_read(address(4'(n), NODE_RPWR_LO), node_low[n]);
+        if (node_low[n] !== held.node[n][31:0])
+          fail($sformatf("node %0d RPWR_LO reads %h before block %0d is admitted, expected %h", n, node_low[n], block, held.node[n][31:0]));
+      end
+
+      // stall the output a few beats before the end of the block, so the top's RPWR_LO is read before it ends
+      load_stop_at = NEVER;
+      first_beat = beats_out;
+      wait_beats(first_beat + SUBCARRIERS - 2 * lanes, 30000);
+      stall = 1'b1;
+      wait_clk(8);
+      if (blocks_out != block)
+        fail($sformatf("block %0d ended before the output stalled", block));
+      reg_read(address(TOP, RPWR_LO), low);
+      if (blocks_out != block)
+        fail($sformatf("block %0d ended during the RPWR_LO read", block));
+      if (low !== held.total[31:0])
+        fail($sformatf("RPWR_LO reads %h with block %0d held back, expected %h", low, block, held.total[31:0]));
+      stall = 1'b0;
+      wait_idle(30000);
+
+      reg_read(address(TOP, RPWR_HI), high);
+      if ({high, low} !== {20'h80000, held.total}) begin
+        $display("RPWR pair reads %h %h, expected %h %h", high, low, {20'h80000, held.total[43:32]}, held.total[31:0]);
+        torn++;
+      end
+      for (int n = 0; n < NODES; n++) begin
+        reg_read(address(4'(n), NODE_RPWR_HI), node_high[n]);
+        if ({node_high[n], node_low[n]} !== {23'h400000, held.node[n]}) begin
+          $display("node %0d RPWR pair reads %h %h, expected %h %h", n, node_high[n], node_low[n],
+                   {23'h400000, held.node[n][40:32]}, held.node[n][31:0]);
+          torn++;
+        end
+      end
+      if (torn > 0)
+        fail($sformatf("%0d of %0d RPWR pairs read across the end of block %0d differ from block %0d", torn, NODES + 1, block, block - 1));
+
+      // writes to either address load nothing, and RPWR_HI reads the same again
+      reg_write_word(address(TOP, RPWR_LO), 32'hffffffff);
+      reg_write_word(address(TOP, RPWR_HI), 32'hffffffff);
+      reg_write_word(address(BROADCAST, NODE_RPWR_LO), 32'hffffffff);
+      reg_write_word(address(BROADCAST, NODE_RPWR_HI), 32'hffffffff);
+      reg_write_word(address(4'h5, NODE_RPWR_LO), 32'hffffffff);
+      expect_power_high(high, node_high, "RPWR_HI after writes to RPWR_LO and RPWR_HI");
+    endtask
+
+    // rst_n between the two reads of a pair clears the held bits and rpwr_held
+    task check_power_reset();
+      logic [31:0] value;
+      logic [31:0] zeros [NODES];
+      power_t want;
+      want = last_power;
+      if (want.total[43:32] == 0)
+        fail("RPWR of the last block has bits 43:32 clear");
+      for (int n = 0; n < NODES; n++) begin
+        if (want.node[n][40:32] == 0)
+          fail($sformatf("node %0d RPWR of the last block has bits 40:32 clear", n));
+        zeros[n] = 0;
+      end
+      reg_read(address(TOP, RPWR_LO), value);
+      for (int n = 0; n < NODES; n++)
+        reg_read(address(4'(n), NODE_RPWR_LO), value);
+
+      off_edge();
+      rst_n = 1'b0;
+      #(16 * clk_period);
+      rst_n = 1'b1;
+      wait_ready();
+      expect_power_high(0, zeros, "RPWR_HI after rst_n between the reads of a pair");
+      set_group_last(5);
+    endtask
+
+    // with no RPWR_LO read since rst_n, RPWR_HI reads 0 whatever the block's power
+    task check_power_unloaded();
+      logic [31:0] low;
+      logic [31:0] zeros [NODES];
+      logic [31:0] node0_only [NODES];
+      power_t want;
+      want = last_power;
+      if (want.total[43:32] == 0)
+        fail("RPWR of the last block has bits 43:32 clear");
+      for (int n = 0; n < NODES; n++) begin
+        if (want.node[n][40:32] == 0)
+          fail($sformatf("node %0d RPWR of the last block has bits 40:32 clear", n));
+        zeros[n] = 0;
+        node0_only[n] = 0;
+      end
+      expect_power_high(0, zeros, "RPWR_HI with no RPWR_LO read since rst_n");
+      reg_write_word(address(TOP, RPWR_LO), 32'h0);
+      reg_write_word(address(BROADCAST, NODE_RPWR_LO), 32'h0);
+      expect_power_high(0, zeros, "RPWR_HI after writes to RPWR_LO alone");
+
+      // a read through target 8 loads node 0's hold register alone
+      reg_read(address(BROADCAST, NODE_RPWR_LO), low);
+      if (low !== want.node[0][31:0])
+        fail($sformatf("RPWR_LO read through target 8 reads %h, expected node 0's %h", low, want.node[0][31:0]));
+      node0_only[0] = {23'h400000, want.node[0][40:32]};
+      expect_power_high(0, node0_only, "RPWR_HI after an RPWR_LO read through target 8");
+      reg_expect(address(BROADCAST, NODE_RPWR_HI), node0_only[0], 32'hffffffff, "RPWR_HI read through target 8");
+    endtask
+
     task check_idle_status(input bit loaded);
       logic [31:0] value;
       value = 32'h0;
@@ -1425,10 +1567,14 @@
         reg_expect(address(4'(n), NODE_STATUS), 0, 32'h1ff, "node STATUS after BIST_START from the port");
       reg_expect(address(TOP, STATUS), 0, 32'h3, "STATUS after BIST_START from the port");
 
+      // residual power read pairs, ending in rst_n
+      check_power_across();
+      check_power_reset();
+
       // traffic fills BLOCKS, UNITS, RPWR and the status bits
       send_channel(6, 256, 256);
       send_block(0, 256, SAMPLE_BEATS);
-      wait_beats(4, 30000);
+      wait_beats(beats_out + 4, 30000);
       status = '0;
       status[CHANNEL_LOADED] = 1'b1;
       status[BANK0_TAKEN] = 1'b1;
@@ -1440,6 +1586,7 @@
       reg_expect(address(TOP, BLOCKS), 1, 32'hffffffff, "BLOCKS after a block");
       for (int n = 0; n < NODES; n++)
         reg_expect(address(4'(n), NODE_UNITS), 2 * SUBCARRIERS / lanes, 32'hffffffff, $sformatf("node %0d UNITS after a block", n));
+      check_power_unloaded();
       check_power();
       check_idle_status(1'b1);
 
