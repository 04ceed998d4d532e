--- a/model/fa_model_pkg.sv
+++ b/model/fa_model_pkg.sv
@@ -477,6 +477,20 @@
     bit          stopped;
   } segment_t;
 
+  // Edges at which a counter event reaches its counter, a range where the model leaves it open
+  typedef struct {
+    int     counter;
+    longint edge_lo;
+    longint edge_hi;
+  } count_event_t;
+
+  // A counter takes its event at the edge that updates the sideband, one edge before the bench samples it there
+  localparam int COUNT_LATENCY = SIDEBAND_LATENCY - 1;
+
+  localparam int COUNT_ACQUIRED = 0;
+  localparam int COUNT_LOST     = 1;
+  localparam int COUNT_MISSED   = 2;
+
   typedef struct {
     real         time_ns;
     logic [31:0] status;
@@ -574,6 +588,12 @@
     // Status history for register reads
     status_entry_t history [$];
 
+    // Counter events and clears
+    count_event_t count_events [$];
+    int           clears;
+    longint       clear_edge;
+    real          clear_ns;
+
     function new(string model_name);
       finder = new();
       name = model_name;
@@ -596,6 +616,9 @@
       recent.delete();
       fabric_image = reset_config();
       history.delete();
+      clears = 0;
+      clear_edge = -1;
+      clear_ns = -1.0;
       clear(0.0);
       in_reset = 1;
     endfunction
@@ -632,6 +655,7 @@
       acquired = 0;
       lost = 0;
       missed = 0;
+      count_events.delete();
       hazard_until = -1;
       events.delete();
       exp_sb_valid = 0;
@@ -658,14 +682,14 @@
       return s;
     endfunction
 
-    function void record_status(real now);
+    function void record_status(real now, bit always_record = 0);
       status_entry_t e;
       e.time_ns = now;
       e.status = status_word(miss_run);
       e.status_alt = status_word((state == LOCKED) ? miss_run : miss_run_alt);
       e.lock_count = {(lost > 65535) ? 16'hffff : lost[15:0], (acquired > 65535) ? 16'hffff : acquired[15:0]};
       e.miss_count = {16'h0, (missed > 65535) ? 16'hffff : missed[15:0]};
-      if (history.size() > 0) begin
+      if (history.size() > 0 && !always_record) begin
         status_entry_t l;
         l = history[$];
         if (l.status == e.status && l.status_alt == e.status_alt && l.lock_count == e.lock_count && l.miss_count == e.miss_count)
@@ -676,6 +700,59 @@
         void'(history.pop_front());
     endfunction
 
+    // Count events and clears
+
+    function void count_event(int counter, longint edge_lo, longint edge_hi);
+      count_event_t e;
+      e.counter = counter;
+      e.edge_lo = edge_lo;
+      e.edge_hi = edge_hi;
+      count_events.push_back(e);
+      while (count_events.size() > 0 && count_events[0].edge_hi < current_edge - 64)
+        void'(count_events.pop_front());
+    endfunction
+
+    // Restart the counters at edge x. An event that reaches its counter at x or later
+    // survives, so one at x counts as the first after the clear.
+    function void clear_counts(longint x, real now);
+      int survivors [3];
+      survivors = '{0, 0, 0};
+      foreach (count_events[e]) begin
+        if (count_events[e].edge_lo < x && count_events[e].edge_hi >= x)
+          fail($sformatf("stimulus hazard: a counter event between edges %0d and %0d meets a clear at edge %0d",
+                         count_events[e].edge_lo, count_events[e].edge_hi, x));
+        if (count_events[e].edge_lo >= x)
+          survivors[count_events[e].counter]++;
+      end
+      // Record the counts at edge x first, since later survivors reach their counters after it
+      acquired = 0;
+      lost = 0;
+      missed = 0;
+      foreach (count_events[e])
+        if (count_events[e].edge_lo == x)
+          case (count_events[e].counter)
+            COUNT_ACQUIRED: acquired++;
+            COUNT_LOST: lost++;
+            default: missed++;
+          endcase
+      clears++;
+      clear_edge = x;
+      clear_ns = now;
+      record_status(now, 1);
+      acquired = survivors[COUNT_ACQUIRED];
+      lost = survivors[COUNT_LOST];
+      missed = survivors[COUNT_MISSED];
+      record_status(now, 1);
+    endfunction
+
+    // List the status entries since the last clear, up to to_ns
+    function void since_clear(real to_ns, output status_entry_t options [$]);
+      options.delete();
+      foreach (history[e])
+        if (history[e].time_ns >= clear_ns && history[e].time_ns <= to_ns)
+          options.push_back(history[e]);
+    endfunction
+
     // Follow configuration images
 
     function hypothesis_t applied_mapping(config_t c);
@@ -781,6 +858,7 @@
         tol_canon = hi + 2;
         state = HUNT;
         lost++;
+        count_event(COUNT_LOST, window_lo, hi + GAP_FALL_BOUND);
         miss_run_alt = miss_run;
         miss_run = 0;
       end else if (pending_remap && remap_pushed) begin
@@ -888,6 +966,7 @@
       miss_run = 0;
       miss_run_alt = 0;
       acquired++;
+      count_event(COUNT_ACQUIRED, t + COUNT_LATENCY, t + COUNT_LATENCY);
       sampled = t + SIDEBAND_LATENCY;
       s = word_a;
       while (s + SUBFRAME_WORDS <= i && store_edge[s % STORE] + START_DEADLINE < sampled)
@@ -952,9 +1031,11 @@
             end else begin
               miss_run++;
               missed++;
+              count_event(COUNT_MISSED, t + COUNT_LATENCY, t + COUNT_LATENCY);
               if (miss_run >= limit_of(cfg)) begin
                 state = HUNT;
                 lost++;
+                count_event(COUNT_LOST, t + COUNT_LATENCY, t + COUNT_LATENCY);
                 miss_run_alt = miss_run;
                 miss_run = 0;
                 locked_level(t, 0);
@@ -1019,6 +1100,7 @@
         if (idle_run == GAP_LIMIT + 1 && state == LOCKED && !pending_loss) begin
           state = HUNT;
           lost++;
+          count_event(COUNT_LOST, t, t + GAP_FALL_BOUND);
           miss_run_alt = miss_run;
           miss_run = 0;
           tol_on = 1;
@@ -1275,11 +1357,12 @@
     endfunction
 
     function bit is_error(logic [11:0] address, logic [2:0] size);
-      return size != 3'b010 || address[1:0] != 2'b00 || address >= 12'h020;
+      return size != 3'b010 || address[1:0] != 2'b00 || address >= 12'h024;
     endfunction
 
+    // COMMAND is write-only, and its clear travels with the image like a setting
     function bit is_writable(logic [11:0] address);
-      return address == 12'h004 || address == 12'h008 || address == 12'h00c || address == 12'h010;
+      return address == 12'h004 || address == 12'h008 || address == 12'h00c || address == 12'h010 || address == 12'h020;
     endfunction
 
     function void write(logic [11:0] address, logic [31:0] data);
@@ -1306,7 +1389,7 @@
       logic [31:0] d;
       d = '0;
       case (address)
-        12'h000: d = 32'h4641_0100;
+        12'h000: d = 32'h4641_0200;
         12'h004: d[0] = regs.enable;
         12'h008: begin
           d[3:0] = regs.threshold_ax;
--- a/tb/tangiero_fa_tb.sv
+++ b/tb/tangiero_fa_tb.sv
@@ -14,6 +14,8 @@
   localparam logic [11:0] REG_STATUS     = 12'h014;
   localparam logic [11:0] REG_LOCK_COUNT = 12'h018;
   localparam logic [11:0] REG_MISS_COUNT = 12'h01c;
+  localparam logic [11:0] REG_COMMAND    = 12'h020;
+  localparam logic [31:0] ID_VALUE       = 32'h4641_0200;
 
   localparam int OP_IDLE  = 0;
   localparam int OP_WRITE = 1;
@@ -29,6 +31,10 @@
   // three hclk periods old.
   localparam real STATUS_MIN_LAG_NS = 3.0 * HCLK_PERIOD_NS;
 
+  // Counter reads this many hclk cycles after image_pending reads 0 show a clear
+  localparam int RESTART_READ_EDGES = 20;
+  localparam real RESTART_BOUND_NS = 40.0;
+
   // Connect the design
   logic         clk;
   logic         rst_n;
@@ -384,6 +390,7 @@
   int          next_tag;
   int          done_tag;
   logic [31:0] read_result [int];
+  real         read_ns [int];
 
   bit      dp_valid;
   bit      dp_error;
@@ -398,6 +405,7 @@
 
   // Track STATUS.image_pending
   longint pending_event;
+  longint settled_edge;
   bit     pending_settled;
   bit     pending_need_seen;
   int     releases_seen;
@@ -457,6 +465,9 @@
     if (must_in_reset)
       fail($sformatf("STATUS.core_in_reset clear while the core is in reset (%08h)", got));
     check_status_lag(a_ns, got);
+    if (got[3] !== pending_at[a_edge % 8])
+      fail($sformatf("STATUS.image_pending %b at hclk edge %0d, the configuration transfer gives %b", got[3], a_edge,
+                     pending_at[a_edge % 8]));
 
     // Check image_pending and detect that the image has landed
     if (got[3])
@@ -468,6 +479,7 @@
     if (!got[3] && !pending_settled && a_edge >= pending_event + 3 && !pending_need_seen &&
         !core_in_reset_at(a_ns) && (core_fell < 0 || a_ns >= core_reset_end_ns)) begin
       pending_settled = 1;
+      settled_edge = a_edge;
       model.config_settled(a_core + 1, a_ns);
     end
 
@@ -496,6 +508,7 @@
         fail($sformatf("counter %03h reads %08h during core reset, expected 0", address, got));
       return;
     end
+    measure_restart(a_ns, address, got);
     if (model.window_open || model.in_reset)
       return;
     from_ns = a_ns - STATUS_LAG_NS;
@@ -514,6 +527,50 @@
                      options.size() ? (address == REG_LOCK_COUNT ? options[$].lock_count : options[$].miss_count) : 0));
   endfunction
 
+  // Time the first counter read that shows a clear, where the value tells the counts apart
+  int  restart_measured;
+  bit  restart_polling;
+  real restart_interval_max;
+  int  restart_intervals;
+
+  function automatic bit counter_in(logic [11:0] address, logic [31:0] got, status_entry_t options [$]);
+    foreach (options[o])
+      if ((address == REG_LOCK_COUNT && got === options[o].lock_count) ||
+          (address == REG_MISS_COUNT && got === options[o].miss_count))
+        return 1;
+    return 0;
+  endfunction
+
+  function automatic void measure_restart(real a_ns, logic [11:0] address, logic [31:0] got);
+    status_entry_t since [$];
+    status_entry_t earlier [$];
+    if (model.clear_ns < 0.0)
+      return;
+    model.since_clear(a_ns, since);
+    if (a_ns >= model.clear_ns + RESTART_BOUND_NS && !counter_in(address, got, since))
+      fail($sformatf("counter %03h reads %08h %0.1f ns after the clearing edge, not a count since the clear", address, got,
+                     a_ns - model.clear_ns));
+    if (model.clears == restart_measured || !restart_polling)
+      return;
+    model.status_options(model.clear_ns - STATUS_LAG_NS, model.clear_ns - 0.001, earlier);
+    if (!counter_in(address, got, since) || counter_in(address, got, earlier))
+      return;
+    restart_measured = model.clears;
+    restart_intervals++;
+    if (a_ns - model.clear_ns > restart_interval_max)
+      restart_interval_max = a_ns - model.clear_ns;
+  endfunction
+
+  // Require a count since the last clear
+  function automatic void check_restarted(string what, logic [11:0] address, logic [31:0] got, real a_ns);
+    status_entry_t since [$];
+    model.since_clear(a_ns, since);
+    if (!counter_in(address, got, since))
+      fail($sformatf("%s: counter %03h reads %08h %0.1f ns after the clear, expected %08h", what, address, got,
+                     a_ns - model.clear_ns, since.size() == 0 ? 32'hx :
+                     (address == REG_LOCK_COUNT ? since[$].lock_count : since[$].miss_count)));
+  endfunction
+
   task automatic fabric_cycle();
     longint  h;
     bit      reset_out;
@@ -560,6 +617,7 @@
         logic [31:0] got;
         got = ahb_hrdata;
         read_result[dp_op.tag] = got;
+        read_ns[dp_op.tag] = hclk_edge_ns;
         case (dp_op.address)
           REG_STATUS:
             check_status(h - 1, hclk_edge_ns, hclk_edge_core, got);
@@ -633,6 +691,144 @@
     dp_error = taken && regs.is_error(op.address, op.size);
   endtask
 
+  // Follow the configuration transfer
+
+  // The bench repeats the handshake of the configuration crossing from the
+  // ports: snapshot, request through two clk flops, copy, acknowledge through
+  // two hclk flops, three quiet edges. Nonblocking updates let it sample as
+  // the design does where a clk edge and an hclk edge coincide.
+  bit         transfer_write;
+  bit         transfer_command;
+  bit         transfer_dirty;
+  bit         transfer_request;
+  bit [1:0]   transfer_quiet;
+  bit         transfer_ack_stage;
+  bit         transfer_ack_seen;
+  bit         core_reset_level;
+  bit         core_reset_stage;
+  bit         transfer_core_in_reset;
+  bit         request_stage;
+  bit         request_synchronized;
+  bit         request_seen;
+  bit         transfer_ack;
+  bit         clear_image;
+  bit         clear_snapshot;
+  bit         clear_landed;
+  bit         pending_at [8];
+
+  // Edges of the transfer, for the placement of stimulus
+  int         clear_writes;
+  int         clear_loads;
+  int         clear_landings;
+  longint     clear_write_edge;
+  longint     load_edge;
+  longint     load_core_edge;
+  longint     copy_edge;
+  longint     ack_edge;
+  longint     landing_edges [$];
+  longint     landing_load_edges [$];
+  int         copy_count;
+  int         ack_count;
+  longint     copy_edges [$];
+  longint     ack_edges [$];
+
+  always @(posedge hclk) begin
+    bit reset_now;
+    bit load;
+    bit accept;
+    bit clear_write;
+    reset_now = fabric_reset_at(hclk_edges);
+    load = transfer_dirty && !transfer_request && !transfer_ack_seen && transfer_quiet == 2'd3 && !transfer_core_in_reset;
+    pending_at[hclk_edges % 8] = transfer_write || transfer_dirty || transfer_request;
+    accept = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1 && ahb_hwrite === 1'b1 &&
+             !regs.is_error(ahb_haddr, ahb_hsize) && regs.is_writable(ahb_haddr);
+    clear_write = !reset_now && transfer_write && transfer_command && ahb_hwdata[0] === 1'b1;
+
+    core_reset_stage <= scan_capture ? !rst_n : core_reset_level;
+    transfer_core_in_reset <= core_reset_stage;
+    transfer_ack_stage <= transfer_ack;
+    transfer_ack_seen <= transfer_ack_stage;
+    transfer_write <= accept && !reset_now;
+    transfer_command <= ahb_haddr == REG_COMMAND;
+    if (reset_now) begin
+      transfer_dirty <= 1'b1;
+      transfer_request <= 1'b0;
+      transfer_quiet <= 2'd0;
+      clear_image <= 1'b0;
+    end else begin
+      transfer_dirty <= transfer_write || transfer_core_in_reset || (transfer_dirty && !load);
+      if (load) begin
+        transfer_request <= 1'b1;
+      end else if (transfer_ack_seen || transfer_core_in_reset) begin
+        transfer_request <= 1'b0;
+        if (transfer_request) begin
+          ack_edge = hclk_edges;
+          ack_edges.push_back(hclk_edges);
+          ack_count++;
+          if (ack_edges.size() > 16)
+            void'(ack_edges.pop_front());
+        end
+      end
+      if (transfer_request || transfer_ack_seen)
+        transfer_quiet <= 2'd0;
+      else if (transfer_quiet != 2'd3)
+        transfer_quiet <= transfer_quiet + 2'd1;
+      // A clear written at the loading edge stays pending for the next transfer
+      if (clear_write) begin
+        clear_image <= 1'b1;
+        clear_writes++;
+        clear_write_edge = hclk_edges;
+      end else if (load) begin
+        clear_image <= 1'b0;
+      end
+    end
+    if (load) begin
+      clear_snapshot <= clear_image;
+      load_edge = hclk_edges;
+      load_core_edge = core_edges;
+      if (clear_image)
+        clear_loads++;
+    end
+  end
+
+  always @(posedge clk) begin
+    bit reset_core;
+    bit copy;
+    reset_core = core_reset_edge(core_edges);
+    copy = request_synchronized && !request_seen;
+    core_reset_level <= core_reset_edge(core_edges + 1);
+    request_stage <= transfer_request;
+    request_synchronized <= request_stage;
+
+    // Restart the counters at the edge after the landing
+    if (clear_landed && !reset_core) begin
+      clear_landings++;
+      landing_edges.push_back(core_edges);
+      landing_load_edges.push_back(load_core_edge);
+      if (landing_edges.size() > 16) begin
+        void'(landing_edges.pop_front());
+        void'(landing_load_edges.pop_front());
+      end
+      model.clear_counts(core_edges, $realtime);
+    end
+    if (reset_core) begin
+      request_seen <= 1'b1;
+      transfer_ack <= 1'b0;
+      clear_landed <= 1'b0;
+    end else begin
+      request_seen <= request_synchronized;
+      transfer_ack <= request_synchronized && (transfer_ack || copy);
+      clear_landed <= copy && clear_snapshot;
+      if (copy) begin
+        copy_edge = core_edges;
+        copy_edges.push_back(core_edges);
+        copy_count++;
+        if (copy_edges.size() > 16)
+          void'(copy_edges.pop_front());
+      end
+    end
+  end
+
   // Run bus transfers
 
   function automatic int ahb_issue(int kind, logic [11:0] address, logic [31:0] data, longint at_edge = 0,
@@ -788,6 +984,273 @@
     repeat (4) @(negedge hclk);
   endtask
 
+  // Clear the counters
+
+  localparam int SHAPE_SINGLE         = 0;
+  localparam int SHAPE_AFTER_SNAPSHOT = 1;
+  localparam int SHAPE_AT_SNAPSHOT    = 2;
+  localparam int SHAPE_TWO_PENDING    = 3;
+  localparam int SHAPE_SECOND         = 4;
+
+  int aim_lead [5] = '{5, 5, 5, 18, 5};
+  logic [31:0] restart_lock_count;
+  logic [31:0] restart_miss_count;
+  int dr25_covered [16];
+  int dr25_span;
+
+  function automatic real core_edge_ns(longint k);
+    return clk_low_ns + real'(k - 1) * (clk_low_ns + clk_high_ns);
+  endfunction
+
+  function automatic real fabric_edge_ns(longint m);
+    return HCLK_PHASE_NS + real'(m - 1) * HCLK_PERIOD_NS;
+  endfunction
+
+  // Give the last hclk edge at or before at_ns
+  function automatic longint fabric_edge_at(real at_ns);
+    return longint'($floor((at_ns - HCLK_PHASE_NS) / HCLK_PERIOD_NS)) + 1;
+  endfunction
+
+  // Read both counters RESTART_READ_EDGES hclk cycles after image_pending read 0
+  task automatic read_restarted(string what, output logic [31:0] lock_count, output logic [31:0] miss_count);
+    int lock_tag;
+    int miss_tag;
+    if (hclk_edges >= settled_edge + RESTART_READ_EDGES)
+      fail($sformatf("%s: the counter read comes later than %0d hclk cycles after image_pending fell", what,
+                     RESTART_READ_EDGES));
+    lock_tag = ahb_issue(OP_READ, REG_LOCK_COUNT, 0, settled_edge + RESTART_READ_EDGES);
+    miss_tag = ahb_issue(OP_READ, REG_MISS_COUNT, 0, settled_edge + RESTART_READ_EDGES);
+    ahb_wait(miss_tag);
+    lock_count = read_result[lock_tag];
+    miss_count = read_result[miss_tag];
+    restart_lock_count = lock_count;
+    restart_miss_count = miss_count;
+    check_restarted(what, REG_LOCK_COUNT, lock_count, read_ns[lock_tag]);
+    check_restarted(what, REG_MISS_COUNT, miss_count, read_ns[miss_tag]);
+  endtask
+
+  task automatic clear_and_check(string what);
+    int landings;
+    logic [31:0] lock_count;
+    logic [31:0] miss_count;
+    landings = clear_landings;
+    ahb_write(REG_COMMAND, 32'h1);
+    settle();
+    if (clear_landings == landings)
+      fail($sformatf("%s: no clear landed before image_pending read 0", what));
+    read_restarted(what, lock_count, miss_count);
+    note($sformatf("%s: LOCK_COUNT %08h, MISS_COUNT %08h", what, lock_count, miss_count));
+  endtask
+
+  // Miss the next alignment word and place clears around the edge at which the miss is
+  // counted. The first landing of each shape is aimed a few edges before that edge, or
+  // onto it for a single clear, and the aim follows what the transfer did last time.
+  task automatic aimed_clear(string what, int shape, int offset, output bit placed, output longint at_edge);
+    longint t0;
+    longint x;
+    longint anchor;
+    longint load_at;
+    longint a;
+    longint e2;
+    int copies;
+    int acks;
+    int landings;
+    int tag;
+    logic [31:0] lock_count;
+    logic [31:0] miss_count;
+    longint first_copy;
+    longint first_ack;
+    longint l1;
+    longint l2;
+    longint l1_fabric;
+
+    wait_checks(1);
+    t0 = model.current_edge;
+    x = t0 + SUBFRAME_WORDS + COUNT_LATENCY;
+    anchor = (shape == SHAPE_SINGLE) ? x : x - 3;
+    stream.channel.swap = !stream.channel.swap;
+
+    // Issue the writes
+    load_at = fabric_edge_at(core_edge_ns(anchor - aim_lead[shape]));
+    a = load_at - 2;
+    if (a <= hclk_edges + 1)
+      give_up($sformatf("%s: no time left to aim the writes", what));
+    copies = copy_count;
+    acks = ack_count;
+    landings = clear_landings;
+    case (shape)
+      SHAPE_SINGLE:
+        tag = ahb_issue(OP_WRITE, REG_COMMAND, 32'h1, a);
+      SHAPE_AFTER_SNAPSHOT: begin
+        void'(ahb_issue(OP_WRITE, REG_THRESHOLD, regs.read(REG_THRESHOLD), a));
+        tag = ahb_issue(OP_WRITE, REG_COMMAND, 32'h1, a + 2);
+      end
+      SHAPE_AT_SNAPSHOT: begin
+        void'(ahb_issue(OP_WRITE, REG_THRESHOLD, regs.read(REG_THRESHOLD), a));
+        tag = ahb_issue(OP_WRITE, REG_COMMAND, 32'h1, a + 1);
+      end
+      SHAPE_TWO_PENDING: begin
+        void'(ahb_issue(OP_WRITE, REG_THRESHOLD, regs.read(REG_THRESHOLD), a));
+        void'(ahb_issue(OP_WRITE, REG_COMMAND, 32'h1, a + 2));
+        tag = ahb_issue(OP_WRITE, REG_COMMAND, 32'h1, a + 3);
+      end
+      default: begin
+        void'(ahb_issue(OP_WRITE, REG_COMMAND, 32'h1, a));
+        tag = ahb_issue(OP_WRITE, REG_COMMAND, 32'h1, a + offset);
+      end
+    endcase
+    e2 = a + offset + 1;
+
+    // Restore the channel after the miss and let the clears land
+    wait_checks(1);
+    stream.channel.swap = !stream.channel.swap;
+    ahb_wait(tag);
+    settle();
+    read_restarted(what, lock_count, miss_count);
+    first_copy = (copy_count > copies) ? copy_edges[copy_edges.size() - (copy_count - copies)] : -1;
+    first_ack = (ack_count > acks) ? ack_edges[ack_edges.size() - (ack_count - acks)] : -1;
+
+    // Judge the placement
+    placed = 0;
+    at_edge = -1;
+    if (clear_landings > landings) begin
+      l1 = landing_edges[landing_edges.size() - (clear_landings - landings)];
+      l2 = landing_edges[$];
+      at_edge = l1;
+      case (shape)
+        SHAPE_SINGLE:
+          placed = clear_landings == landings + 1 && l1 == x;
+        SHAPE_AFTER_SNAPSHOT, SHAPE_AT_SNAPSHOT:
+          placed = clear_landings == landings + 1 && first_copy + 1 <= x && x < l1;
+        SHAPE_TWO_PENDING:
+          placed = clear_landings == landings + 1 && l1 <= x && first_copy + 1 < l1;
+        default: begin
+          l1_fabric = fabric_edge_at(core_edge_ns(l1));
+          if (fabric_edge_ns(l1_fabric) < core_edge_ns(l1))
+            l1_fabric++;
+          placed = clear_landings == landings + 2 && l1 <= x && x < l2;
+          if (placed && e2 >= l1_fabric && e2 <= first_ack) begin
+            dr25_span = int'(first_ack - l1_fabric);
+            dr25_covered[e2 - l1_fabric]++;
+          end
+        end
+      endcase
+      aim_lead[shape] += int'((shape == SHAPE_AFTER_SNAPSHOT || shape == SHAPE_AT_SNAPSHOT ? first_copy + 1 : l1) - anchor);
+    end
+    note($sformatf("%s: miss counted at edge %0d, clears landed at %s, LOCK_COUNT %08h, MISS_COUNT %08h%s", what, x,
+                   landing_text(clear_landings - landings), lock_count, miss_count, placed ? "" : ", placement missed"));
+  endtask
+
+  function automatic string landing_text(int count);
+    string text;
+    text = "";
+    for (int n = landing_edges.size() - count; n < landing_edges.size(); n++)
+      text = {text, (text == "") ? "" : " and ", $sformatf("edge %0d", landing_edges[n])};
+    return (text == "") ? "no edge" : text;
+  endfunction
+
+  task automatic aim_until_placed(string what, int shape, int offset);
+    bit placed;
+    longint at_edge;
+    for (int attempt = 0; attempt < 8; attempt++) begin
+      aimed_clear(what, shape, offset, placed, at_edge);
+      if (placed)
+        return;
+    end
+    fail($sformatf("%s: eight attempts did not place the clears around a counted miss", what));
+  endtask
+
+  // Clear the counters while locked, at full rate, under a miss limit that misses never reach
+  task automatic clear_cases();
+    hypothesis_t h;
+    bit placed;
+    longint at_edge;
+    int delivered;
+
+    stream.stop_subframes();
+    stream.gap(stream.count + 2, GAP_LIMIT + 1);
+    wait_state(HUNT, 200, "loss of lock after a gap of G + 1");
+    stream.pattern = 0;
+    stream.random_errors = 2;
+    configure(REG_MISS_LIMIT, 15);
+    h = make_hypothesis(3, 0, 2, 1);
+    stream.start_subframes(stream.count + 10, h);
+    expect_lock(h, 800);
+    wait_delivered(SUBFRAME_WORDS);
+
+    note("clear while locked, no transfer in flight");
+    stream.channel.swap = 1;
+    wait_checks(2);
+    stream.channel.swap = 0;
+    wait_checks(1);
+    delivered = model.delivered;
+    clear_and_check("clear while locked");
+    wait_delivered(SUBFRAME_WORDS);
+    if (model.state != LOCKED || sb_locked !== 1'b1)
+      fail("a clear ended lock");
+    if (model.delivered - delivered < SUBFRAME_WORDS)
+      fail("delivery did not carry on through a clear");
+
+    note("a miss counted at the clearing edge");
+    for (int attempt = 0; attempt < 12; attempt++) begin
+      aimed_clear("miss at the clearing edge", SHAPE_SINGLE, 0, placed, at_edge);
+      if (placed)
+        break;
+    end
+    if (!placed) begin
+      fail("twelve attempts did not land a clear on the edge of a counted miss");
+    end else if (restart_lock_count !== 32'h0 || restart_miss_count !== 32'h1) begin
+      fail($sformatf("a miss at the clearing edge left LOCK_COUNT %08h and MISS_COUNT %08h, expected 0 and 1",
+                     restart_lock_count, restart_miss_count));
+    end
+
+    note("clear written after the snapshot of a transfer in flight");
+    aim_until_placed("clear after the snapshot", SHAPE_AFTER_SNAPSHOT, 0);
+    note("clear written at the edge that loads the snapshot");
+    aim_until_placed("clear at the snapshot", SHAPE_AT_SNAPSHOT, 0);
+    note("two clears before the snapshot that carries them");
+    aim_until_placed("two pending clears", SHAPE_TWO_PENDING, 0);
+
+    // DR-25: a second clear at every hclk edge from the first one's landing to its acknowledge
+    note("second clear between the landing of the first and its acknowledge");
+    dr25_covered = '{default: 0};
+    dr25_span = -1;
+    for (int offset = 1; offset <= 8; offset++)
+      aim_until_placed($sformatf("second clear %0d cycles after the first", offset), SHAPE_SECOND, offset);
+    if (dr25_span < 0)
+      fail("no second clear fell between the landing of the first and its acknowledge");
+    for (int n = 0; n <= dr25_span && n < 16; n++) begin
+      note($sformatf("second clear %0d hclk edges after the first landed: %0d runs", n, dr25_covered[n]));
+      if (dr25_covered[n] == 0)
+        fail($sformatf("no second clear at hclk edge %0d after the first landed", n));
+    end
+    if (model.state != LOCKED || sb_locked !== 1'b1)
+      fail("the clears ended lock");
+
+    // Poll the counters after each clear to time the first read that shows it
+    note("counter reads polled after a clear");
+    for (int n = 0; n < 8; n++) begin
+      int tag;
+      stream.channel.swap = !stream.channel.swap;
+      wait_checks(1);
+      stream.channel.swap = !stream.channel.swap;
+      // Let the miss leave the lag window of the reads, so that a read of 0 can only be the clear
+      core_wait(70 + stream.rng.below(12));
+      ahb_write(REG_COMMAND, 32'h1);
+      restart_polling = 1;
+      for (int r = 0; r < 32; r++)
+        tag = ahb_issue(OP_READ, (r % 2) ? REG_LOCK_COUNT : REG_MISS_COUNT, 0);
+      ahb_wait(tag);
+      restart_polling = 0;
+      settle();
+      read_restarted("polled clear", restart_lock_count, restart_miss_count);
+    end
+    note($sformatf("%0d polled clears timed, the first read showing the restart came at most %0.1f ns after the clearing edge",
+                   restart_intervals, restart_interval_max));
+    if (restart_intervals < 8)
+      fail($sformatf("only %0d of 8 polled clears showed in a counter read", restart_intervals));
+  endtask
+
   // Run the workload: sustained full rate after lock
 
   task automatic test_workload();
@@ -1328,6 +1791,7 @@
                        model.segments[$].start_lo, model.word_a));
       wait_delivered(4);
     end
+    clear_cases();
     drain();
   endtask
 
@@ -1470,11 +1934,12 @@
 
   task automatic read_all();
     logic [31:0] value;
-    for (int a = 0; a < 32; a += 4)
+    for (int a = 0; a <= 32; a += 4)
       ahb_read(a[11:0], value);
   endtask
 
   task automatic test_ahb();
+    logic [11:0] read_only [4] = '{REG_ID, REG_STATUS, REG_LOCK_COUNT, REG_MISS_COUNT};
     logic [31:0] value;
     int tag;
     longint h0;
@@ -1487,6 +1952,7 @@
     note("all ones, read-only writes");
     for (int a = 4; a <= 16; a += 4)
       ahb_write(a[11:0], 32'hffff_ffff);
+    ahb_write(REG_COMMAND, 32'hffff_ffff);
     settle();
     read_all();
     ahb_write(REG_ID, 32'h1234_5678);
@@ -1494,6 +1960,16 @@
     ahb_write(REG_LOCK_COUNT, 32'hffff_ffff);
     ahb_write(REG_MISS_COUNT, 32'hffff_ffff);
     read_all();
+
+    // Read STATUS in the data phase of each read-only write, where a write that was taken shows image_pending
+    foreach (read_only[r]) begin
+      void'(ahb_issue(OP_WRITE, read_only[r], 32'hffff_ffff));
+      tag = ahb_issue(OP_READ, REG_STATUS, 0);
+      ahb_wait(tag);
+      if (read_result[tag][3] !== 1'b0)
+        fail($sformatf("a write to read-only %03h started a configuration transfer (STATUS %08h)", read_only[r],
+                       read_result[tag]));
+    end
     for (int a = 4; a <= 16; a += 4)
       ahb_write(a[11:0], 32'h0);
     settle();
@@ -1517,8 +1993,19 @@
     void'(ahb_issue(OP_WRITE, 12'h009, 32'h0000_0f0f));
     void'(ahb_issue(OP_WRITE, 12'h00a, 32'h0000_0f0f));
     void'(ahb_issue(OP_READ, 12'h006, 0));
-    void'(ahb_issue(OP_WRITE, 12'h020, 32'h0000_0f0f));
+    void'(ahb_issue(OP_WRITE, 12'h024, 32'h0000_0f0f));
     void'(ahb_issue(OP_READ, 12'h024, 0));
+    void'(ahb_issue(OP_WRITE, 12'h028, 32'h0000_0001));
+    void'(ahb_issue(OP_READ, 12'h03c, 0));
+    void'(ahb_issue(OP_WRITE, 12'h040, 32'h0000_0001));
+    void'(ahb_issue(OP_WRITE, 12'h060, 32'h0000_0001));
+    void'(ahb_issue(OP_WRITE, 12'h120, 32'h0000_0001));
+    void'(ahb_issue(OP_WRITE, REG_COMMAND, 32'h0000_0001, 0, 3'b000));
+    void'(ahb_issue(OP_READ, REG_COMMAND, 0, 0, 3'b001));
+    void'(ahb_issue(OP_WRITE, 12'h022, 32'h0000_0001));
+    void'(ahb_issue(OP_READ, 12'h021, 0));
+    void'(ahb_issue(OP_READ, REG_COMMAND, 0));
+    void'(ahb_issue(OP_WRITE, REG_COMMAND, 32'h0000_0f0e));
     void'(ahb_issue(OP_WRITE, 12'hffc, 32'h0000_0f0f));
     void'(ahb_issue(OP_READ, 12'h808, 0));
     tag = ahb_issue(OP_READ, REG_THRESHOLD, 0);
@@ -1582,16 +2069,82 @@
     void'(ahb_issue(OP_WRITE, REG_FORCE, 32'h0, h0 + 5));
     tag = ahb_issue(OP_READ, REG_ID, 0, h0 + 6);
     ahb_wait(tag);
-    if (read_result[tag] !== 32'h4641_0100)
+    if (read_result[tag] !== ID_VALUE)
       fail("ID wrong after a fabric reset");
     settle();
     read_all();
     wait_delivered(SUBFRAME_WORDS);
     if (model.state != LOCKED || model.acquired != 1)
       fail("lock not kept through fabric resets");
+    command_cases();
     drain();
   endtask
 
+  // Write COMMAND without a clear, and clear around fabric resets
+  task automatic command_cases();
+    logic [31:0] value;
+    int tag;
+    int landings;
+    longint h0;
+    logic [31:0] lock_count;
+    logic [31:0] miss_count;
+
+    note("COMMAND writes of 0, an ID write of all ones and COMMAND transfers that are not taken");
+    stream.channel.swap = !stream.channel.swap;
+    wait_checks(1);
+    stream.channel.swap = !stream.channel.swap;
+    wait_checks(1);
+    landings = clear_landings;
+    ahb_write(REG_COMMAND, 32'h0);
+    ahb_write(REG_COMMAND, 32'hffff_fffe);
+    ahb_write(REG_ID, 32'hffff_ffff);
+    void'(ahb_issue(OP_WRITE, REG_COMMAND, 32'h1, 0, 3'b010, 2'b10, 0));
+    void'(ahb_issue(OP_WRITE, REG_COMMAND, 32'h1, 0, 3'b010, 2'b01));
+    void'(ahb_issue(OP_WRITE, REG_COMMAND, 32'h1, 0, 3'b010, 2'b00));
+    void'(ahb_issue(OP_IDLE, 0, 0));
+    void'(ahb_issue(OP_WRITE, REG_COMMAND, 32'h1, 0, 3'b010, 2'b10, 1, 1));
+    void'(ahb_issue(OP_IDLE, 0, 0));
+    tag = ahb_issue(OP_READ, REG_COMMAND, 0);
+    ahb_wait(tag);
+    settle();
+    tag = ahb_issue(OP_READ, REG_LOCK_COUNT, 0, settled_edge + RESTART_READ_EDGES);
+    void'(ahb_issue(OP_READ, REG_MISS_COUNT, 0, settled_edge + RESTART_READ_EDGES));
+    ahb_wait(tag + 1);
+    if (clear_landings != landings)
+      fail("a COMMAND write of 0, an ID write or a transfer that was not taken carried a clear");
+    if (read_result[tag] !== 32'h0000_0001 || read_result[tag + 1] !== 32'h0000_0001)
+      fail($sformatf("LOCK_COUNT %08h and MISS_COUNT %08h after COMMAND and ID writes without a clear, expected 1 and 1",
+                     read_result[tag], read_result[tag + 1]));
+    clear_and_check("clear after the writes of 0");
+
+    // Drop the fabric reset at each edge from the clear's data phase to after its landing
+    for (int k = 0; k < 9; k++) begin
+      int clears;
+      stream.channel.swap = !stream.channel.swap;
+      wait_checks(1);
+      stream.channel.swap = !stream.channel.swap;
+      wait_checks(1);
+      clears = model.clears;
+      landings = clear_landings;
+      h0 = hclk_edges + 3;
+      void'(ahb_issue(OP_WRITE, REG_COMMAND, 32'h1, h0));
+      fabric_fall_at = h0 + k - 1;
+      fabric_rise_at = h0 + k + 3;
+      tag = ahb_issue(OP_READ, REG_STATUS, 0, h0 + k + 4);
+      ahb_wait(tag);
+      settle();
+      tag = ahb_issue(OP_READ, REG_LOCK_COUNT, 0, settled_edge + RESTART_READ_EDGES);
+      void'(ahb_issue(OP_READ, REG_MISS_COUNT, 0, settled_edge + RESTART_READ_EDGES));
+      ahb_wait(tag + 1);
+      if (clear_landings != landings)
+        check_restarted("clear and fabric reset", REG_MISS_COUNT, read_result[tag + 1], read_ns[tag + 1]);
+      else if (read_result[tag + 1] === 32'h0)
+        fail("a fabric reset that dropped the clear left MISS_COUNT at 0");
+      note($sformatf("fabric reset %0d hclk cycles after the clear was written: %s, MISS_COUNT %08h", k,
+                     clear_landings != landings ? "clear landed" : "clear dropped", read_result[tag + 1]));
+    end
+  endtask
+
   // Reset the core in mid-traffic with configuration writes
 
   task automatic test_resets();
@@ -1600,6 +2153,7 @@
     longint fall;
     longint h0;
     int tag;
+    int landings;
     bring_up();
     configure(REG_THRESHOLD, 32'h0000_0405);
     configure(REG_MISS_LIMIT, 3);
@@ -1619,6 +2173,8 @@
       @(negedge clk);
     ahb_read(REG_STATUS, value);
     ahb_write(REG_THRESHOLD, 32'h0000_0302);
+    landings = clear_landings;
+    ahb_write(REG_COMMAND, 32'h1);
     ahb_read(REG_LOCK_COUNT, value);
     ahb_write(REG_MISS_LIMIT, 32'h0000_0002);
     ahb_read(REG_MISS_COUNT, value);
@@ -1634,6 +2190,11 @@
       fail($sformatf("first word accepted at edge %0d, rst_n rose before edge %0d", model.first_word_edge, fall + 60));
     settle();
     note("core reset released, image landed");
+    if (clear_landings != landings + 1)
+      fail($sformatf("a clear written during the core reset landed %0d times with the image after it",
+                     clear_landings - landings));
+    else if (landing_edges[$] < fall + 60 + core_release_edges())
+      fail("a clear written during the core reset landed before the core left reset");
     read_all();
 
     // Acquire again with the image written during the reset
@@ -1671,8 +2232,11 @@
     if (model.state != LOCKED)
       fail("a fabric reset ended lock");
 
-    note("shortest core reset while locked");
+    note("shortest core reset while locked, with a clear in flight");
     stream.stop_subframes();
+    void'(ahb_issue(OP_WRITE, REG_COMMAND, 32'h1));
+    while (transfer_write == 0)
+      @(negedge hclk);
     fall = core_edges + 2;
     core_fall_at = fall;
     core_rise_at = fall + 4;
@@ -1683,6 +2247,9 @@
     expect_lock(h, 800);
     wait_delivered(SUBFRAME_WORDS);
     ahb_read(REG_LOCK_COUNT, value);
+    if (value !== 32'h0000_0001)
+      fail($sformatf("LOCK_COUNT %08h after the core reset and one lock, expected 00000001", value));
+    clear_and_check("clear after the core reset");
     drain();
   endtask
 
@@ -1753,6 +2320,18 @@
     dp_error = 0;
     error_second = 0;
     pending_event = -10;
+    settled_edge = -1;
+    restart_measured = 0;
+    restart_polling = 0;
+    restart_interval_max = 0.0;
+    restart_intervals = 0;
+    transfer_dirty = 1;
+    request_seen = 1;
+    clear_writes = 0;
+    clear_loads = 0;
+    clear_landings = 0;
+    copy_count = 0;
+    ack_count = 0;
     pending_settled = 0;
     pending_need_seen = 0;
     releases_seen = 0;
@@ -1767,6 +2346,8 @@
       "sweep":  watchdog_ns = 40000.0;
       "lanes":  watchdog_ns = 12000.0;
       "counts": watchdog_ns = 40000.0;
+      "slips":  watchdog_ns = 20000.0;
+      "ahb":    watchdog_ns = 12000.0;
       "forced_slip": watchdog_ns = 20000.0;
       default:  watchdog_ns = 8000.0;
     endcase
@@ -1815,6 +2396,8 @@
                    sram_names.size(), sram_writes_total, sram_reads_total, sram_read_lead_max));
     if (sram_writes_total == 0)
       fail("no SRAM write was reported");
+    if (clear_writes > 0)
+      note($sformatf("%0d clears written, %0d landed", clear_writes, clear_landings));
     if (total_errors() == 0) begin
       $display("BENCH PASS");
     end else begin
