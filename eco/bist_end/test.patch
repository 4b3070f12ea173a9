--- a/tb/deq_top_tb.sv
+++ b/tb/deq_top_tb.sv
@@ -1,5 +1,25 @@
 `timescale 1ns/1ps
 
+// stuck-at bits that the macro models apply to their reads while armed
+package deq_tb_faults;
+
+  localparam int FAULTS = 4;
+
+  // numbered as their failing bits in node STATUS, from bit 5
+  localparam int CH0 = 0;
+  localparam int CH1 = 1;
+  localparam int RS0 = 2;
+  localparam int RS1 = 3;
+
+  bit armed = 1'b0;
+  int node [FAULTS] = '{-1, -1, -1, -1};
+  int macro [FAULTS] = '{-1, -1, -1, -1};
+  int address [FAULTS] = '{0, 0, 0, 0};
+  int position [FAULTS] = '{0, 0, 0, 0};
+  bit value [FAULTS] = '{1'b0, 1'b0, 1'b0, 1'b0};
+
+endpackage
+
 module deq_top_tb;
 
   localparam int USERS = 8;
@@ -17,6 +37,11 @@ module deq_top_tb;
   localparam int ACK_LIMIT = 300;
   // march c- makes ten accesses to each of the 256 words of a single-port macro
   localparam int MARCH_CYCLES = 2560;
+  localparam real CTL_PERIOD = 10.0;
+  // clk edges are counted from the first one after the ctl_clk edge that takes a request. the bridge's core
+  // side decides on a BIST start in the cycle after edge 3, and a block reads ready five edges after the
+  // last beat that it waits for.
+  localparam int HELD_BEAT_EDGE = -2;
   localparam longint NEVER = 64'h7fffffffffffffff;
 
   localparam int CASE_LOAD_BEATS = 2560;
@@ -63,6 +88,8 @@ module deq_top_tb;
 
   // node STATUS after a passing BIST, bist_done and bist_pass
   localparam logic [31:0] NODE_BIST_PASSED = 32'h6;
+  localparam logic [31:0] NODE_BIST_DONE = 32'h2;
+  localparam int NODE_FAILING_SHIFT = 5;
 
   typedef struct packed {
     logic [191:0] data;
@@ -139,6 +166,7 @@ module deq_top_tb;
   int lanes;
   int group_last;
   bit failed;
+  string scenario;
 
   // clk domain state
   longint cycle;
@@ -253,6 +281,8 @@ module deq_top_tb;
 
   function automatic void fail(input string message);
     if (!failed) begin
+      if (scenario != "")
+        message = {scenario, ": ", message};
       $display("BENCH FAIL %s (test %s, %0.3f ns, clk cycle %0d)", message, test, $realtime, cycle);
       failed = 1'b1;
       $finish;
@@ -779,8 +809,12 @@ module deq_top_tb;
     end
   end
 
-  // BIST leaves test patterns in the memories, unloads the channel and drops a block that waits for one
+  // BIST leaves test patterns in the memories, unloads the channel and drops every block not yet admitted.
+  // a start is taken only with the ring empty, so every beat still expected is of a dropped block.
   function automatic void scoreboard_after_bist();
+    blocks_pushed -= powers.size();
+    expected.delete();
+    powers.delete();
     channel_valid = 1'b0;
     channel_loaded = 1'b0;
     deferred.delete();
@@ -1643,7 +1677,7 @@ module deq_top_tb;
     endtask
 
     // taken counts the load beats accepted before the start, and none may follow while BIST runs
-    task bist_finish(input longint taken);
+    task bist_wait(input longint taken);
       logic [31:0] status;
 
       // a node that is done sooner has skipped part of the march
@@ -1667,10 +1701,93 @@ module deq_top_tb;
       end
       if (status[CHANNEL_LOADED] !== 1'b0)
         fail($sformatf("STATUS %h after BIST: the channel must be unloaded", status));
+    endtask
+
+    task bist_finish(input longint taken);
+      bist_wait(taken);
       for (int n = 0; n < NODES; n++)
         reg_expect(address(4'(n), NODE_STATUS), NODE_BIST_PASSED, 32'h1ff, $sformatf("node %0d STATUS after BIST", n));
     endtask
 
+    // the beat held at load_stop_at is taken at the given clk edge. the period is measured because the
+    // half period is rounded to the time precision.
+    task bist_start_with_beat(input int offset);
+      real step;
+      @(posedge clk);
+      step = $realtime;
+      @(posedge clk);
+      step = $realtime - step;
+      bist_begun = cycle;
+      fork
+        reg_write_word(address(TOP, CONTROL), 32'h1);
+        begin
+          @(posedge reg_req);
+          #(CTL_PERIOD + (offset - 2) * step);
+          @(posedge clk);
+          @(negedge clk);
+          load_stop_at = NEVER;
+        end
+      join
+    endtask
+
+    // a start decided in the cycle in which the held beat makes a block ready for the ring
+    task bist_end_case(input string name);
+      logic [31:0] status;
+      logic [31:0] blocks;
+      scenario = name;
+      wait_accepted(load_stop_at, 4000);
+      wait_clk(40);
+      reg_read(address(TOP, BLOCKS), blocks);
+      bist_start_with_beat(HELD_BEAT_EDGE);
+      reg_read(address(TOP, STATUS), status);
+      if (status[BIST_ACTIVE] !== 1'b1 || status[BIST_REFUSED] !== 1'b0)
+        fail($sformatf("STATUS %h after the start: refused, so the held beat missed the cycle of the decision", status));
+      scoreboard_after_bist();
+      bist_finish(load_accepted);
+
+      // the block is dropped, and its bank must not read free while units of it are in the ring
+      for (int poll = 0; poll < 20; poll++) begin
+        reg_read(address(TOP, STATUS), status);
+        if (status[BANK0_TAKEN] !== 1'b1 && status[RING_EMPTY] !== 1'b1)
+          fail($sformatf("STATUS %h after BIST: bank 0 reads free with units in the ring", status));
+        wait_clk(200);
+      end
+      reg_expect(address(TOP, STATUS), 32'h20, 32'hff, "STATUS after BIST, with the block dropped");
+      reg_expect(address(TOP, RING_UNITS), 0, 32'hffffffff, "RING_UNITS after BIST, with the block dropped");
+      reg_expect(address(TOP, BLOCKS), blocks, 32'hffffffff, "BLOCKS after BIST, with the block dropped");
+      scenario = "";
+    endtask
+
+    function automatic void plant(input int index, input int node, input int macro, input int word, input int position,
+                                  input bit value);
+      deq_tb_faults::node[index] = node;
+      deq_tb_faults::macro[index] = macro;
+      deq_tb_faults::address[index] = word;
+      deq_tb_faults::position[index] = position;
+      deq_tb_faults::value[index] = value;
+    endfunction
+
+    // one stuck-at bit in a macro of each kind, each in a node of its own
+    task bist_fault_case();
+      logic [31:0] want [NODES];
+      scenario = "BIST fault case";
+      for (int n = 0; n < NODES; n++)
+        want[n] = NODE_BIST_PASSED;
+      plant(0, 1, deq_tb_faults::CH0, 8'h2c, 77, 1'b0);
+      plant(1, 3, deq_tb_faults::CH1, 8'hd3, 127, 1'b1);
+      plant(2, 4, deq_tb_faults::RS0, 8'h00, 40, 1'b1);
+      plant(3, 6, deq_tb_faults::RS1, 8'hff, 0, 1'b0);
+      for (int f = 0; f < deq_tb_faults::FAULTS; f++)
+        want[deq_tb_faults::node[f]] = NODE_BIST_DONE | 32'h1 << (NODE_FAILING_SHIFT + deq_tb_faults::macro[f]);
+      deq_tb_faults::armed = 1'b1;
+      bist_start();
+      bist_wait(load_accepted);
+      for (int n = 0; n < NODES; n++)
+        reg_expect(address(4'(n), NODE_STATUS), want[n], 32'h1ff, $sformatf("node %0d STATUS after BIST", n));
+      deq_tb_faults::armed = 1'b0;
+      scenario = "";
+    endtask
+
     task run_bist();
       logic [31:0] value;
       longint taken;
@@ -1740,6 +1857,35 @@ module deq_top_tb;
       send_block(0, 256, SAMPLE_BEATS);
       wait_idle(40000);
       check_idle_status(1'b1);
+
+      // a start decided as the last beat of a sample packet makes bank 0 ready
+      set_group_last(0);
+      send_channel(1, 256, 256);
+      wait_idle(20000);
+      reg_expect(address(TOP, STATUS), 32'h24, 32'hff, "STATUS before BIST end case A");
+      load_stop_at = load_accepted + SAMPLE_BEATS - 1;
+      send_block(0, 256, SAMPLE_BEATS);
+      bist_end_case("BIST end case A");
+
+      // a start decided as the last beat of a channel packet releases the block that waits for it
+      taken = load_accepted;
+      send_block(0, 256, SAMPLE_BEATS);
+      wait_accepted(taken + SAMPLE_BEATS, 4000);
+      wait_clk(100);
+      reg_expect(address(TOP, STATUS), 32'h28, 32'hff, "STATUS before BIST end case B");
+      load_stop_at = load_accepted + GROUP_BEATS - 1;
+      send_channel(1, 256, 256);
+      bist_end_case("BIST end case B");
+
+      // failing macros
+      set_group_last(5);
+      bist_fault_case();
+      bist_start();
+      bist_finish(load_accepted);
+      send_channel(6, 256, 256);
+      send_block(0, 256, SAMPLE_BEATS);
+      wait_idle(40000);
+      check_idle_status(1'b1);
     endtask
 
     task run_reload();
@@ -1820,6 +1966,8 @@ module deq_top_tb;
 
   initial begin
     failed = 1'b0;
+    scenario = "";
+    deq_tb_faults::armed = 1'b0;
     subcarrier_count = SUBCARRIERS;
     antenna_count = ANTENNAS;
     cycle = 0;
--- a/tb/models/fakeram_256x128.v
+++ b/tb/models/fakeram_256x128.v
@@ -22,6 +22,41 @@ module fakeram_256x128
    reg    [BITS-1:0]        mem [0:WORD_DEPTH-1];
 
    integer j;
+   integer node;
+   integer macro;
+
+   // the node's and the wrapper's names are searched for anywhere in the
+   // path, because a netlist of the node flattens the names below the node
+   // into one escaped name
+   initial
+   begin : identity
+      string path;
+      integer i;
+      path = $sformatf("%m");
+      node = -1;
+      macro = -1;
+      for (i = 0; i + 5 < path.len(); i = i + 1)
+      begin
+         if (path.substr(i, i + 5) == "u_node" && i + 6 < path.len())
+            node = path[i + 6] - "0";
+         else if (path.substr(i, i + 4) == "u_ch0")
+            macro = deq_tb_faults::CH0;
+         else if (path.substr(i, i + 4) == "u_ch1")
+            macro = deq_tb_faults::CH1;
+      end
+   end
+
+   // stuck-at bits read as their value while armed
+   function [BITS-1:0] stuck(input [BITS-1:0] word, input [ADDR_WIDTH-1:0] address);
+      integer f;
+      begin
+         stuck = word;
+         for (f = 0; f < deq_tb_faults::FAULTS; f = f + 1)
+            if (deq_tb_faults::armed && deq_tb_faults::node[f] == node && deq_tb_faults::macro[f] == macro
+                && deq_tb_faults::address[f] == address)
+               stuck[deq_tb_faults::position[f]] = deq_tb_faults::value[f];
+      end
+   endfunction
 
    // a write replaces the word, unlike the kit model, which ors it in
    always @(posedge clk)
@@ -38,7 +73,7 @@ module fakeram_256x128
          begin
             mem[addr_in] <= wd_in;
          end
-         rd_out <= mem[addr_in];
+         rd_out <= stuck(mem[addr_in], addr_in);
       end
       else
       begin
--- a/tb/models/fakeram_256x64.v
+++ b/tb/models/fakeram_256x64.v
@@ -22,6 +22,41 @@ module fakeram_256x64
    reg    [BITS-1:0]        mem [0:WORD_DEPTH-1];
 
    integer j;
+   integer node;
+   integer macro;
+
+   // the node's and the wrapper's names are searched for anywhere in the
+   // path, because a netlist of the node flattens the names below the node
+   // into one escaped name
+   initial
+   begin : identity
+      string path;
+      integer i;
+      path = $sformatf("%m");
+      node = -1;
+      macro = -1;
+      for (i = 0; i + 5 < path.len(); i = i + 1)
+      begin
+         if (path.substr(i, i + 5) == "u_node" && i + 6 < path.len())
+            node = path[i + 6] - "0";
+         else if (path.substr(i, i + 4) == "u_rs0")
+            macro = deq_tb_faults::RS0;
+         else if (path.substr(i, i + 4) == "u_rs1")
+            macro = deq_tb_faults::RS1;
+      end
+   end
+
+   // stuck-at bits read as their value while armed
+   function [BITS-1:0] stuck(input [BITS-1:0] word, input [ADDR_WIDTH-1:0] address);
+      integer f;
+      begin
+         stuck = word;
+         for (f = 0; f < deq_tb_faults::FAULTS; f = f + 1)
+            if (deq_tb_faults::armed && deq_tb_faults::node[f] == node && deq_tb_faults::macro[f] == macro
+                && deq_tb_faults::address[f] == address)
+               stuck[deq_tb_faults::position[f]] = deq_tb_faults::value[f];
+      end
+   endfunction
 
    // a write replaces the word, unlike the kit model, which ors it in
    always @(posedge clk)
@@ -38,7 +73,7 @@ module fakeram_256x64
          begin
             mem[addr_in] <= wd_in;
          end
-         rd_out <= mem[addr_in];
+         rd_out <= stuck(mem[addr_in], addr_in);
       end
       else
       begin
