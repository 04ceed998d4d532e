--- a/model/fa_model_pkg.sv
+++ b/model/fa_model_pkg.sv
@@ -1356,8 +1356,13 @@
       regs = reset_config();
     endfunction
 
-    function bit is_error(logic [11:0] address, logic [2:0] size);
-      return size != 3'b010 || address[1:0] != 2'b00 || address >= 12'h024;
+    function bit is_read_only(logic [11:0] address);
+      return address == 12'h000 || address == 12'h014 || address == 12'h018 || address == 12'h01c;
+    endfunction
+
+    // Map 2.1 answers a write to a read-only word with ERROR
+    function bit is_error(logic [11:0] address, logic [2:0] size, bit write);
+      return size != 3'b010 || address[1:0] != 2'b00 || address >= 12'h024 || (write && is_read_only(address));
     endfunction
 
     // COMMAND is write-only, and its clear travels with the image like a setting
@@ -1389,7 +1394,7 @@
       logic [31:0] d;
       d = '0;
       case (address)
-        12'h000: d = 32'h4641_0200;
+        12'h000: d = 32'h4641_0201;
         12'h004: d[0] = regs.enable;
         12'h008: begin
           d[3:0] = regs.threshold_ax;
--- a/tb/tangiero_fa_tb.sv
+++ b/tb/tangiero_fa_tb.sv
@@ -15,7 +15,8 @@
   localparam logic [11:0] REG_LOCK_COUNT = 12'h018;
   localparam logic [11:0] REG_MISS_COUNT = 12'h01c;
   localparam logic [11:0] REG_COMMAND    = 12'h020;
-  localparam logic [31:0] ID_VALUE       = 32'h4641_0200;
+  localparam logic [31:0] ID_VALUE       = 32'h4641_0201;
+  localparam logic [11:0] READ_ONLY [4]  = '{REG_ID, REG_STATUS, REG_LOCK_COUNT, REG_MISS_COUNT};
 
   localparam int OP_IDLE  = 0;
   localparam int OP_WRITE = 1;
@@ -380,6 +381,7 @@
     logic [1:0]  trans;
     bit          select;
     bit          ready_low;
+    bit          in_error;
     logic [2:0]  burst;
     logic [3:0]  prot;
     longint      at_edge;
@@ -398,6 +400,10 @@
   bit      error_second;
   ahb_op_t error_op;
 
+  // Count read-only writes answered with both ERROR cycles
+  int      read_only_errors;
+  bit      read_only_first;
+
   longint fabric_fall_at;
   longint fabric_rise_at;
   longint fabric_fell;
@@ -630,6 +636,14 @@
       end else if (ahb_hrdata !== 32'h0) begin
         fail($sformatf("ahb_hrdata %08h outside a read data phase (hclk edge %0d)", ahb_hrdata, h));
       end
+      if (!reset_out && dp_valid && dp_error) begin
+        read_only_first = read_only_write(dp_op) && ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1 &&
+                          ahb_hrdata === 32'h0;
+      end else if (!reset_out && error_second && read_only_first) begin
+        if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1 && ahb_hrdata === 32'h0)
+          read_only_errors++;
+        read_only_first = 0;
+      end
     end
 
     // Reset the registers at the edge that takes the fabric reset, after checking the read data of edge h - 1
@@ -670,10 +684,12 @@
     op.data = 0;
     op.size = 3'b010;
     op.ready_low = 0;
+    op.in_error = 0;
     op.burst = 3'b000;
     op.prot = 4'b0011;
     op.tag = 0;
-    if (!(dp_valid && dp_error) && ops.size() > 0 && h >= ops[0].at_edge)
+    // A transfer marked in_error waits for the first cycle of an ERROR response, where ahb_hready is low
+    if (ops.size() > 0 && h >= ops[0].at_edge && ops[0].in_error == (dp_valid && dp_error))
       op = ops.pop_front();
     ahb_hsel = op.select;
     ahb_haddr = op.address;
@@ -688,9 +704,13 @@
       done_tag = op.tag;
     dp_valid = taken;
     dp_op = op;
-    dp_error = taken && regs.is_error(op.address, op.size);
+    dp_error = taken && regs.is_error(op.address, op.size, op.kind == OP_WRITE);
   endtask
 
+  function automatic bit read_only_write(ahb_op_t op);
+    return op.kind == OP_WRITE && op.size == 3'b010 && regs.is_read_only(op.address);
+  endfunction
+
   // Follow the configuration transfer
 
   // The bench repeats the handshake of the configuration crossing from the
@@ -741,7 +761,7 @@
     load = transfer_dirty && !transfer_request && !transfer_ack_seen && transfer_quiet == 2'd3 && !transfer_core_in_reset;
     pending_at[hclk_edges % 8] = transfer_write || transfer_dirty || transfer_request;
     accept = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1 && ahb_hwrite === 1'b1 &&
-             !regs.is_error(ahb_haddr, ahb_hsize) && regs.is_writable(ahb_haddr);
+             !regs.is_error(ahb_haddr, ahb_hsize, 1'b1) && regs.is_writable(ahb_haddr);
     clear_write = !reset_now && transfer_write && transfer_command && ahb_hwdata[0] === 1'b1;
 
     core_reset_stage <= scan_capture ? !rst_n : core_reset_level;
@@ -833,7 +853,7 @@
 
   function automatic int ahb_issue(int kind, logic [11:0] address, logic [31:0] data, longint at_edge = 0,
                                    logic [2:0] size = 3'b010, logic [1:0] trans = 2'b10, bit select = 1,
-                                   bit ready_low = 0, logic [2:0] burst = 3'b000);
+                                   bit ready_low = 0, logic [2:0] burst = 3'b000, bit in_error = 0);
     ahb_op_t op;
     op.kind = kind;
     if (kind == OP_IDLE)
@@ -844,6 +864,7 @@
     op.trans = trans;
     op.select = select;
     op.ready_low = ready_low;
+    op.in_error = in_error;
     op.burst = burst;
     op.prot = 4'b0011;
     op.at_edge = at_edge;
@@ -1939,7 +1960,6 @@
   endtask
 
   task automatic test_ahb();
-    logic [11:0] read_only [4] = '{REG_ID, REG_STATUS, REG_LOCK_COUNT, REG_MISS_COUNT};
     logic [31:0] value;
     int tag;
     longint h0;
@@ -1961,13 +1981,13 @@
     ahb_write(REG_MISS_COUNT, 32'hffff_ffff);
     read_all();
 
-    // Read STATUS in the data phase of each read-only write, where a write that was taken shows image_pending
-    foreach (read_only[r]) begin
-      void'(ahb_issue(OP_WRITE, read_only[r], 32'hffff_ffff));
+    // Read STATUS right after each read-only write, where a write that was taken shows image_pending
+    foreach (READ_ONLY[r]) begin
+      void'(ahb_issue(OP_WRITE, READ_ONLY[r], 32'hffff_ffff));
       tag = ahb_issue(OP_READ, REG_STATUS, 0);
       ahb_wait(tag);
       if (read_result[tag][3] !== 1'b0)
-        fail($sformatf("a write to read-only %03h started a configuration transfer (STATUS %08h)", read_only[r],
+        fail($sformatf("a write to read-only %03h started a configuration transfer (STATUS %08h)", READ_ONLY[r],
                        read_result[tag]));
     end
     for (int a = 4; a <= 16; a += 4)
@@ -2033,6 +2053,7 @@
     tag = ahb_issue(OP_READ, REG_FORCE, 0, 0, 3'b010, 2'b11, 1, 0, 3'b001);
     ahb_wait(tag);
     settle();
+    read_only_cases();
 
     // Lock, then reset the fabric alone
     h = make_hypothesis(14, 1, 2, 1);
@@ -2077,6 +2098,10 @@
     if (model.state != LOCKED || model.acquired != 1)
       fail("lock not kept through fabric resets");
     command_cases();
+    read_only_fabric_reset(1);
+    read_only_fabric_reset(2);
+    if (model.state != LOCKED)
+      fail("read-only writes around fabric resets ended lock");
     drain();
   endtask
 
@@ -2145,6 +2170,222 @@
     end
   endtask
 
+  // Write the read-only words
+
+  task automatic read_words(output logic [31:0] values [9]);
+    for (int a = 0; a < 9; a++)
+      ahb_read(12'(4 * a), values[a]);
+  endtask
+
+  // Compare the words that the fabric holds itself: ID, CONTROL to FORCE, and COMMAND
+  function automatic void check_unchanged(string what, logic [31:0] earlier [9], logic [31:0] later [9]);
+    foreach (earlier[a])
+      if (a <= 4 || a == 8)
+        if (later[a] !== earlier[a])
+          fail($sformatf("%s: %03h reads %08h, %08h before", what, 4 * a, later[a], earlier[a]));
+  endfunction
+
+  function automatic void expect_read_only_errors(string what, int start, int count);
+    if (read_only_errors - start != count)
+      fail($sformatf("%s: %0d read-only writes got both ERROR cycles, expected %0d", what, read_only_errors - start,
+                     count));
+  endfunction
+
+  task automatic read_only_cases();
+    logic [31:0] earlier [9];
+    logic [31:0] later [9];
+    logic [31:0] value;
+    int errors;
+    int tag;
+    int status_tags [$];
+
+    note("ID of map 2.1");
+    ahb_read(REG_ID, value);
+    if (value !== 32'h4641_0201)
+      fail($sformatf("ID reads %08h, expected 46410201", value));
+
+    // Write ones and zeros, so that a write taken by any RW field would show
+    note("writes to each read-only word, each followed by a STATUS read");
+    read_words(earlier);
+    errors = read_only_errors;
+    status_tags.delete();
+    foreach (READ_ONLY[r]) begin
+      void'(ahb_issue(OP_WRITE, READ_ONLY[r], 32'hffff_ffff));
+      status_tags.push_back(ahb_issue(OP_READ, REG_STATUS, 0));
+      void'(ahb_issue(OP_WRITE, READ_ONLY[r], 32'h0));
+      void'(ahb_issue(OP_READ, READ_ONLY[r], 0));
+      status_tags.push_back(ahb_issue(OP_READ, REG_STATUS, 0));
+    end
+    ahb_wait(status_tags[$]);
+    foreach (status_tags[n])
+      if (read_result[status_tags[n]][3] !== 1'b0)
+        fail($sformatf("a read-only write started a configuration transfer (STATUS %08h)", read_result[status_tags[n]]));
+    expect_read_only_errors("read-only writes", errors, 8);
+    read_words(later);
+    check_unchanged("read-only writes", earlier, later);
+
+    note("read-only writes back to back with reads and writes");
+    errors = read_only_errors;
+    void'(ahb_issue(OP_WRITE, REG_THRESHOLD, 32'h0000_0a05));
+    void'(ahb_issue(OP_WRITE, REG_STATUS, 32'h0000_0f0f));
+    void'(ahb_issue(OP_READ, REG_THRESHOLD, 0));
+    void'(ahb_issue(OP_WRITE, REG_LOCK_COUNT, 32'hffff_ffff));
+    void'(ahb_issue(OP_WRITE, REG_MISS_COUNT, 32'h0));
+    void'(ahb_issue(OP_WRITE, REG_MISS_LIMIT, 32'h0000_000b));
+    void'(ahb_issue(OP_WRITE, REG_ID, 32'hffff_fffe));
+    void'(ahb_issue(OP_WRITE, REG_FORCE, 32'h0003_3f71));
+    void'(ahb_issue(OP_READ, REG_MISS_LIMIT, 0));
+    void'(ahb_issue(OP_WRITE, REG_ID, 32'h0));
+    void'(ahb_issue(OP_READ, REG_ID, 0));
+    void'(ahb_issue(OP_WRITE, REG_CONTROL, 32'h0));
+    void'(ahb_issue(OP_WRITE, REG_STATUS, 32'hffff_ffff));
+    void'(ahb_issue(OP_READ, REG_STATUS, 0));
+    void'(ahb_issue(OP_WRITE, REG_COMMAND, 32'h0));
+    void'(ahb_issue(OP_WRITE, REG_LOCK_COUNT, 32'h0));
+    void'(ahb_issue(OP_READ, REG_COMMAND, 0));
+    void'(ahb_issue(OP_READ, REG_FORCE, 0));
+    tag = ahb_issue(OP_READ, REG_CONTROL, 0);
+    ahb_wait(tag);
+    expect_read_only_errors("back to back", errors, 7);
+    settle();
+    read_all();
+
+    note("read-only writes among the ERROR cases of map 2.0");
+    errors = read_only_errors;
+    void'(ahb_issue(OP_WRITE, REG_THRESHOLD, 32'h0000_0f0f, 0, 3'b001));
+    void'(ahb_issue(OP_WRITE, REG_STATUS, 32'h1));
+    void'(ahb_issue(OP_WRITE, 12'h024, 32'h1));
+    void'(ahb_issue(OP_WRITE, REG_MISS_COUNT, 32'h1));
+    void'(ahb_issue(OP_READ, 12'h016, 0));
+    void'(ahb_issue(OP_WRITE, REG_ID, 32'h1, 0, 3'b001));
+    void'(ahb_issue(OP_WRITE, 12'h01a, 32'h1));
+    void'(ahb_issue(OP_WRITE, 12'h814, 32'h1));
+    void'(ahb_issue(OP_WRITE, REG_LOCK_COUNT, 32'h1, 0, 3'b000));
+    void'(ahb_issue(OP_READ, REG_MISS_COUNT, 0));
+    void'(ahb_issue(OP_WRITE, REG_LOCK_COUNT, 32'h1));
+    void'(ahb_issue(OP_READ, REG_LOCK_COUNT, 0));
+    tag = ahb_issue(OP_READ, REG_ID, 0);
+    ahb_wait(tag);
+    expect_read_only_errors("among map 2.0 ERROR cases", errors, 3);
+
+    note("read-only writes that are not taken");
+    errors = read_only_errors;
+    void'(ahb_issue(OP_WRITE, REG_ID, 32'h1, 0, 3'b010, 2'b10, 0));
+    void'(ahb_issue(OP_WRITE, REG_STATUS, 32'h1, 0, 3'b010, 2'b01));
+    void'(ahb_issue(OP_WRITE, REG_LOCK_COUNT, 32'h1, 0, 3'b010, 2'b00));
+    void'(ahb_issue(OP_WRITE, REG_MISS_COUNT, 32'h1, 0, 3'b010, 2'b10, 1, 1));
+    void'(ahb_issue(OP_READ, REG_ID, 0));
+    void'(ahb_issue(OP_WRITE, REG_STATUS, 32'h1, 0, 3'b010, 2'b11, 1, 0, 3'b001));
+    tag = ahb_issue(OP_READ, REG_STATUS, 0);
+    ahb_wait(tag);
+    expect_read_only_errors("transfers not taken and a SEQ write", errors, 1);
+
+    // A transfer taken in the first ERROR cycle would show as a third ERROR cycle, read data or a register change
+    note("transfers presented in the first ERROR cycle, with ahb_hready low");
+    errors = read_only_errors;
+    void'(ahb_issue(OP_WRITE, REG_LOCK_COUNT, 32'h1));
+    void'(ahb_issue(OP_WRITE, REG_THRESHOLD, 32'h0000_0c0c, 0, 3'b010, 2'b10, 1, 0, 3'b000, 1));
+    void'(ahb_issue(OP_READ, REG_THRESHOLD, 0));
+    void'(ahb_issue(OP_WRITE, REG_ID, 32'h1));
+    void'(ahb_issue(OP_WRITE, REG_MISS_COUNT, 32'h1, 0, 3'b010, 2'b10, 1, 0, 3'b000, 1));
+    void'(ahb_issue(OP_READ, REG_STATUS, 0));
+    void'(ahb_issue(OP_WRITE, 12'h028, 32'h1));
+    void'(ahb_issue(OP_READ, REG_ID, 0, 0, 3'b010, 2'b10, 1, 0, 3'b000, 1));
+    void'(ahb_issue(OP_WRITE, REG_STATUS, 32'h1));
+    void'(ahb_issue(OP_WRITE, REG_CONTROL, 32'h1, 0, 3'b010, 2'b10, 1, 0, 3'b000, 1));
+    void'(ahb_issue(OP_WRITE, REG_MISS_COUNT, 32'h1));
+    void'(ahb_issue(OP_READ, REG_ID, 0, 0, 3'b010, 2'b10, 1, 0, 3'b000, 1));
+    tag = ahb_issue(OP_READ, REG_CONTROL, 0);
+    ahb_wait(tag);
+    expect_read_only_errors("first ERROR cycle", errors, 4);
+    if (read_result[tag] !== 32'h0)
+      fail("a CONTROL write presented in the first ERROR cycle was taken");
+    settle();
+
+    // Put back the settings of the bursts for the lock that follows
+    for (int a = 1; a <= 4; a++)
+      ahb_write(12'(4 * a), earlier[a]);
+    settle();
+    read_words(later);
+    check_unchanged("settings put back", earlier, later);
+  endtask
+
+  // Write read-only words before a fabric reset takes effect, lead edges ahead of it,
+  // while it holds, and at the first edge with hresetn high
+  task automatic read_only_fabric_reset(int lead);
+    longint h0;
+    longint first;
+    longint rise;
+    int errors;
+    int tag;
+    note($sformatf("read-only writes around a fabric reset, the first %0d edges before it takes effect", lead));
+    errors = read_only_errors;
+    h0 = hclk_edges + 4;
+    first = h0 + fabric_assert_edges();
+    rise = first + 3;
+    fabric_fall_at = h0;
+    fabric_rise_at = rise;
+    void'(ahb_issue(OP_WRITE, REG_ID, 32'hffff_ffff, first - lead));
+    void'(ahb_issue(OP_WRITE, REG_STATUS, 32'hffff_ffff, first + 1));
+    void'(ahb_issue(OP_WRITE, REG_LOCK_COUNT, 32'hffff_ffff, first + 2));
+    void'(ahb_issue(OP_WRITE, REG_MISS_COUNT, 32'hffff_ffff, rise));
+    void'(ahb_issue(OP_READ, REG_STATUS, 0));
+    tag = ahb_issue(OP_READ, REG_ID, 0);
+    ahb_wait(tag);
+    if (read_result[tag] !== ID_VALUE)
+      fail("ID wrong after read-only writes around a fabric reset");
+    // With one edge of lead the reset cuts the ERROR response after its first cycle
+    expect_read_only_errors("around a fabric reset", errors, (lead >= 2) ? 2 : 1);
+    settle();
+    read_all();
+  endtask
+
+  // Write read-only words during a core reset, and from the first hclk edge after rst_n rises
+  task automatic read_only_core_reset();
+    longint fall;
+    longint first;
+    logic [31:0] earlier [9];
+    logic [31:0] later [9];
+    int errors;
+    int tag;
+    note("read-only writes during a core reset and as it ends");
+    read_words(earlier);
+    stream.stop_subframes();
+    fall = core_edges + 2;
+    core_fall_at = fall;
+    core_rise_at = fall + 60;
+    while (!core_in_reset_at($realtime - 8.0))
+      @(negedge hclk);
+    errors = read_only_errors;
+    foreach (READ_ONLY[r]) begin
+      void'(ahb_issue(OP_WRITE, READ_ONLY[r], 32'hffff_ffff));
+      void'(ahb_issue(OP_READ, READ_ONLY[r], 0));
+    end
+    tag = ahb_issue(OP_READ, REG_STATUS, 0);
+    ahb_wait(tag);
+    if (read_result[tag] !== 32'h0000_0010 || !core_in_reset_at(read_ns[tag]))
+      fail($sformatf("stimulus: the read-only writes did not fall within the core reset (STATUS %08h)",
+                     read_result[tag]));
+    expect_read_only_errors("during a core reset", errors, 4);
+
+    // rst_n moves at the clk negedge before edge core_rise_at
+    errors = read_only_errors;
+    first = fabric_edge_at(core_edge_ns(fall + 60) - clk_high_ns) + 1;
+    if (first < hclk_edges + 2)
+      fail("stimulus: the writes during the core reset ran past the rise of rst_n");
+    for (int n = 0; n < 12; n++) begin
+      void'(ahb_issue(OP_WRITE, READ_ONLY[n % 4], 32'hffff_ffff, (n == 0) ? first : 0));
+      if (n % 2)
+        void'(ahb_issue(OP_READ, REG_STATUS, 0));
+    end
+    tag = ahb_issue(OP_READ, REG_ID, 0);
+    ahb_wait(tag);
+    expect_read_only_errors("as a core reset ends", errors, 12);
+    settle();
+    read_words(later);
+    check_unchanged("read-only writes around a core reset", earlier, later);
+  endtask
+
   // Reset the core in mid-traffic with configuration writes
 
   task automatic test_resets();
@@ -2250,6 +2491,9 @@
     if (value !== 32'h0000_0001)
       fail($sformatf("LOCK_COUNT %08h after the core reset and one lock, expected 00000001", value));
     clear_and_check("clear after the core reset");
+    read_only_fabric_reset(1);
+    read_only_fabric_reset(2);
+    read_only_core_reset();
     drain();
   endtask
 
@@ -2319,6 +2563,8 @@
     dp_valid = 0;
     dp_error = 0;
     error_second = 0;
+    read_only_errors = 0;
+    read_only_first = 0;
     pending_event = -10;
     settled_edge = -1;
     restart_measured = 0;
