// Tangiero-FA top-level testbench

`timescale 1ns/1ps

module tangiero_fa_tb;
  import fa_model_pkg::*;
  import fa_sram_monitor_pkg::*;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CONTROL    = 12'h004;
  localparam logic [11:0] REG_THRESHOLD  = 12'h008;
  localparam logic [11:0] REG_MISS_LIMIT = 12'h00c;
  localparam logic [11:0] REG_FORCE      = 12'h010;
  localparam logic [11:0] REG_STATUS     = 12'h014;
  localparam logic [11:0] REG_LOCK_COUNT = 12'h018;
  localparam logic [11:0] REG_MISS_COUNT = 12'h01c;

  localparam int OP_IDLE  = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ  = 2;

  localparam real HCLK_PERIOD_NS = 2.0;
  localparam real HCLK_PHASE_NS  = 0.737;
  localparam real STATUS_LAG_NS  = 60.0;

  // The snapshot is loaded as the request rises, and the request passes two
  // synchronizer flops before the copy register, whose output the read data
  // register samples. A read therefore shows a core status that is at least
  // three hclk periods old.
  localparam real STATUS_MIN_LAG_NS = 3.0 * HCLK_PERIOD_NS;

  // Connect the design
  logic         clk;
  logic         rst_n;
  logic         rx_valid;
  logic [511:0] rx_data;
  logic         sb_valid;
  logic         sb_locked;
  logic [3:0]   sb_lane;
  logic         sb_swap;
  logic [1:0]   sb_quad_x;
  logic [1:0]   sb_quad_y;
  logic         dec_valid;
  logic         dec_sof;
  logic [511:0] dec_data;
  logic         hclk;
  logic         hresetn;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  tangiero_fa dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .sb_valid      (sb_valid),
    .sb_locked     (sb_locked),
    .sb_lane       (sb_lane),
    .sb_swap       (sb_swap),
    .sb_quad_x     (sb_quad_x),
    .sb_quad_y     (sb_quad_y),
    .dec_valid     (dec_valid),
    .dec_sof       (dec_sof),
    .dec_data      (dec_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Hold the run settings
  string       test_name;
  int unsigned seed;
  real         period_ns;
  real         clk_high_ns;
  real         clk_low_ns;
  real         watchdog_ns;
  bit          scan_capture;

  fa_core_model     model;
  fa_stream         stream;
  fa_register_model regs;

  // Keep the sideband fields seen at the ports, for the status lag check
  typedef struct {
    real        time_ns;
    logic [8:0] fields;
  } sideband_entry_t;

  sideband_entry_t sideband_history [$];

  int     bench_errors;
  bit     stream_on;
  bit     check_sent;
  int     sent_checked;
  longint check_from;

  // Generate the clocks

  longint core_edges;
  longint hclk_edges;
  real    hclk_edge_ns;
  longint hclk_edge_core;

  task automatic run_core_clock();
    forever begin
      #(clk_low_ns);
      core_edges++;
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  endtask

  task automatic run_fabric_clock();
    #(HCLK_PHASE_NS);
    forever begin
      hclk_edges++;
      hclk_edge_ns = $realtime;
      hclk_edge_core = core_edges;
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0);
    end
  endtask

  // Report errors and progress

  function automatic int total_errors();
    return bench_errors + model.errors;
  endfunction

  function automatic void fail(string text);
    bench_errors++;
    if (bench_errors <= 20)
      $display("ERROR bench edge %0d: %s", core_edges, text);
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, text);
  endfunction

  task automatic give_up(string text);
    fail(text);
    $display("BENCH FAIL: %s (%0d errors)", text, total_errors());
    $finish;
  endtask

  // Drive and check the core side at every clk negedge

  longint core_fall_at;
  longint core_rise_at;
  longint core_fell;
  longint core_rose;
  real    core_reset_start_ns;
  real    core_reset_end_ns;
  int     core_releases;
  bit     measuring;
  longint measure_edges;
  longint measure_valid;

  // In test mode rst_n drives the core reset straight, with no synchronizer delay
  function automatic int core_assert_edges();
    return scan_capture ? 0 : 2;
  endfunction

  function automatic int core_release_edges();
    return scan_capture ? 0 : 4;
  endfunction

  function automatic bit core_reset_edge(longint t);
    if (core_fell < 0 || t < core_fell + core_assert_edges())
      return 0;
    return (core_rose < core_fell) || (t < core_rose + core_release_edges());
  endfunction

  // Record the fields with the edge at which the sideband register took them
  function automatic void record_sideband(logic [8:0] fields, real at_ns);
    sideband_entry_t entry;
    if ($isunknown(fields))
      return;
    if (sideband_history.size() > 0 && sideband_history[$].fields === fields)
      return;
    entry.time_ns = at_ns;
    entry.fields = fields;
    sideband_history.push_back(entry);
    while (sideband_history.size() > 2 && sideband_history[1].time_ns < at_ns - 2000.0)
      void'(sideband_history.pop_front());
  endfunction

  // Check the SRAM accesses that the macro models report

  localparam int SRAMS = 16;

  bit     sram_reset_seen;
  bit     sram_differs [SRAMS];
  longint sram_read_edges [$];
  longint sram_writes_seen;
  longint sram_reads_seen;
  longint sram_writes_total;
  longint sram_reads_total;
  int     sram_read_lead_max;

  function automatic void sram_restart();
    sram_clear();
    sram_read_edges.delete();
    sram_writes_seen = 0;
    sram_reads_seen = 0;
  endfunction

  // Compare the accesses of every SRAM up to edge e with those of the first
  function automatic void check_srams(longint e);
    longint pairs;
    longint reads;
    if (sram_names.size() != SRAMS) begin
      fail($sformatf("%0d SRAM models report accesses, expected %0d", sram_names.size(), SRAMS));
      return;
    end
    for (int id = 1; id < SRAMS; id++)
      if ((sram_writes[id] != sram_writes[0] || sram_reads[id] != sram_reads[0]) && !sram_differs[id]) begin
        fail($sformatf("%s made %0d writes and %0d reads, %s %0d and %0d", sram_names[id], sram_writes[id],
                       sram_reads[id], sram_names[0], sram_writes[0], sram_reads[0]));
        sram_differs[id] = 1;
      end

    // Write each completed pair once, soon after its second word
    pairs = model.widx / 2;
    reads = 0;
    for (int id = 0; id < SRAMS; id++) begin
      if (sram_repeats[id] != 0) begin
        fail($sformatf("%s made the same kind of access at two consecutive edges", sram_names[id]));
        sram_repeats[id] = 0;
      end
      if (sram_writes[id] > pairs || sram_writes[id] < pairs - 2)
        fail($sformatf("%s made %0d writes for %0d completed pairs", sram_names[id], sram_writes[id], pairs));
      reads += sram_reads[id];
    end
    sram_writes_total += sram_writes[0] - sram_writes_seen;
    sram_writes_seen = sram_writes[0];

    // A mapping change or CONTROL.enable can halt words whose window was already read, so reads
    // made while an image lands are not matched to output words.
    if (reads != sram_reads_seen) begin
      if (!model.window_open)
        sram_read_edges.push_back(e);
      sram_reads_seen = reads;
      sram_reads_total++;
    end
  endfunction

  // Match reads to the next delivered output word at edge t
  function automatic void check_sram_reads(longint t, logic delivered);
    while (sram_read_edges.size() > 0 && t - sram_read_edges[0] > START_LEAD) begin
      fail($sformatf("SRAM read at edge %0d serves no output word within %0d edges", sram_read_edges[0], START_LEAD));
      void'(sram_read_edges.pop_front());
    end
    if (delivered === 1'b1) begin
      foreach (sram_read_edges[r])
        if (t - sram_read_edges[r] > sram_read_lead_max)
          sram_read_lead_max = t - sram_read_edges[r];
      sram_read_edges.delete();
    end
  endfunction

  task automatic core_cycle();
    longint       t;
    bit           valid;
    logic [511:0] data;
    bit           reset_edge;
    hypothesis_t  fields;
    t = core_edges + 1;

    // Move rst_n between two clk edges
    if (t == core_fall_at) begin
      rst_n = 1'b0;
      core_fell = t;
      core_reset_start_ns = $realtime + (core_assert_edges() + 0.5) * period_ns;
    end
    if (t == core_rise_at) begin
      rst_n = 1'b1;
      core_rose = t;
      core_reset_end_ns = $realtime + (core_release_edges() + 0.5) * period_ns;
      core_releases++;
    end
    reset_edge = core_reset_edge(t);

    // Check the SRAM accesses of edge t - 1, and forget those made before the reset took effect
    if (core_reset_edge(t - 1))
      sram_reset_seen = 1;
    if (core_reset_edge(t - 1) || model.in_reset || !sram_reset_seen) begin
      sram_restart();
    end else begin
      check_srams(t - 1);
    end

    // Check the outputs sampled at edge t
    fields.lane = sb_lane;
    fields.swap = sb_swap;
    fields.quad_x = sb_quad_x;
    fields.quad_y = sb_quad_y;
    record_sideband({sb_quad_y, sb_quad_x, sb_swap, sb_lane}, $realtime - clk_high_ns);
    model.evaluate(t);
    check_sram_reads(t, dec_valid);
    if (t >= check_from)
      model.compare(t, sb_valid, sb_locked, fields, dec_valid, dec_sof, dec_data);
    // Check that the first word of a sub-frame carries AX and AY as sent
    if (check_sent && dec_valid === 1'b1 && dec_sof === 1'b1) begin
      logic [127:0] xs;
      logic [127:0] ys;
      sign_bits(dec_data, xs, ys);
      if (xs[63:0] !== AX || ys[63:0] !== AY)
        fail($sformatf("first output word of a sub-frame carries %016h %016h, not AX and AY", xs[63:0], ys[63:0]));
      sent_checked++;
    end
    if (measuring) begin
      measure_edges++;
      if (dec_valid === 1'b1)
        measure_valid++;
    end

    // Drive the word sampled at edge t
    if (stream_on) begin
      stream.next_cycle(valid, data);
    end else begin
      valid = 0;
      data = stream.rng.word();
    end
    model.clock_edge(t, reset_edge, valid, data, $realtime + period_ns / 2.0);
    rx_valid = valid;
    rx_data = data;

    if (total_errors() >= 10) begin
      $display("BENCH FAIL: %0d errors", total_errors());
      $finish;
    end
  endtask

  // Drive and check the AHB-Lite side at every hclk negedge

  typedef struct {
    int          kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          select;
    bit          ready_low;
    logic [2:0]  burst;
    logic [3:0]  prot;
    longint      at_edge;
    int          tag;
  } ahb_op_t;

  ahb_op_t     ops [$];
  int          next_tag;
  int          done_tag;
  logic [31:0] read_result [int];

  bit      dp_valid;
  bit      dp_error;
  ahb_op_t dp_op;
  bit      error_second;
  ahb_op_t error_op;

  longint fabric_fall_at;
  longint fabric_rise_at;
  longint fabric_fell;
  longint fabric_rose;

  // Track STATUS.image_pending
  longint pending_event;
  bit     pending_settled;
  bit     pending_need_seen;
  int     releases_seen;

  // In test mode hresetn alone resets the fabric, from the first edge that samples it low
  function automatic int fabric_assert_edges();
    return scan_capture ? 0 : 2;
  endfunction

  function automatic bit fabric_reset_at(longint e);
    if (fabric_fell < 0 || e < fabric_fell + fabric_assert_edges())
      return 0;
    return (fabric_rose < fabric_fell) || (e < fabric_rose);
  endfunction

  function automatic bit core_in_reset_at(real at_ns);
    if (core_fell < 0 || at_ns < core_reset_start_ns)
      return 0;
    return (core_rose < core_fell) || (at_ns < core_reset_end_ns);
  endfunction

  // Check that the hypothesis in STATUS stood on the sideband ports within the lag of the status crossing
  function automatic void check_status_lag(real a_ns, logic [31:0] got);
    logic [8:0] fields;
    bit ok;
    fields = {got[21:20], got[17:16], got[12], got[11:8]};
    ok = 0;
    foreach (sideband_history[e]) begin
      real ends;
      ends = (e + 1 < sideband_history.size()) ? sideband_history[e+1].time_ns : 1.0e30;
      if (sideband_history[e].fields === fields && sideband_history[e].time_ns <= a_ns - STATUS_MIN_LAG_NS &&
          ends >= a_ns - STATUS_LAG_NS)
        ok = 1;
    end
    if (!ok)
      fail($sformatf("STATUS %08h shows a hypothesis that was not on the sideband %0.0f to %0.0f ns before the read", got,
                     STATUS_LAG_NS, STATUS_MIN_LAG_NS));
  endfunction

  function automatic void check_status(longint a_edge, real a_ns, longint a_core, logic [31:0] got);
    bit must_in_reset;
    bit must_out_of_reset;
    status_entry_t options [$];
    real from_ns;
    bit ok;

    must_in_reset = core_in_reset_at(a_ns) && a_ns >= core_reset_start_ns + 8.0;
    must_out_of_reset = !core_in_reset_at(a_ns) && (core_fell < 0 || a_ns >= core_reset_end_ns + 28.0);

    if (got[4]) begin
      if (must_out_of_reset)
        fail($sformatf("STATUS.core_in_reset set with the core out of reset (%08h)", got));
      if (got !== 32'h0000_0010)
        fail($sformatf("STATUS %08h during core reset, expected 00000010", got));
      return;
    end
    if (must_in_reset)
      fail($sformatf("STATUS.core_in_reset clear while the core is in reset (%08h)", got));
    check_status_lag(a_ns, got);

    // Check image_pending and detect that the image has landed
    if (got[3])
      pending_need_seen = 0;
    if (a_edge >= pending_event + 1 && a_edge <= pending_event + 2 && !got[3] && !core_in_reset_at(a_ns))
      fail($sformatf("STATUS.image_pending clear just after a write or reset (%08h)", got));
    if (pending_settled && got[3])
      fail($sformatf("STATUS.image_pending set with no new image (%08h)", got));
    if (!got[3] && !pending_settled && a_edge >= pending_event + 3 && !pending_need_seen &&
        !core_in_reset_at(a_ns) && (core_fell < 0 || a_ns >= core_reset_end_ns)) begin
      pending_settled = 1;
      model.config_settled(a_core + 1, a_ns);
    end

    // Compare the fields with the lock unit over the lag of the status crossing
    if (model.window_open || !pending_settled || model.in_reset)
      return;
    from_ns = a_ns - STATUS_LAG_NS;
    if (core_fell >= 0 && core_rose > core_fell && from_ns < core_reset_end_ns && a_ns >= core_reset_end_ns)
      from_ns = core_reset_end_ns;
    model.status_options(from_ns, a_ns, options);
    ok = 0;
    foreach (options[o])
      if ((got & 32'hffff_ffe7) === options[o].status || (got & 32'hffff_ffe7) === options[o].status_alt)
        ok = 1;
    if (!ok)
      fail($sformatf("STATUS %08h matches no state of the lock unit in the last %0.0f ns (now %08h)", got,
                     STATUS_LAG_NS, options.size() ? options[$].status : 0));
  endfunction

  function automatic void check_counter(longint a_edge, real a_ns, logic [11:0] address, logic [31:0] got);
    status_entry_t options [$];
    real from_ns;
    bit ok;
    if (core_in_reset_at(a_ns) && a_ns >= core_reset_start_ns + 8.0) begin
      if (got !== 0)
        fail($sformatf("counter %03h reads %08h during core reset, expected 0", address, got));
      return;
    end
    if (model.window_open || model.in_reset)
      return;
    from_ns = a_ns - STATUS_LAG_NS;
    ok = (got === 0) && core_fell >= 0 && a_ns < core_reset_end_ns + 40.0;
    if (core_fell >= 0 && core_rose > core_fell && from_ns < core_reset_end_ns && a_ns >= core_reset_end_ns)
      from_ns = core_reset_end_ns;
    model.status_options(from_ns, a_ns, options);
    foreach (options[o]) begin
      if (address == REG_LOCK_COUNT && got === options[o].lock_count)
        ok = 1;
      if (address == REG_MISS_COUNT && got === options[o].miss_count)
        ok = 1;
    end
    if (!ok)
      fail($sformatf("counter %03h reads %08h, expected %08h", address, got,
                     options.size() ? (address == REG_LOCK_COUNT ? options[$].lock_count : options[$].miss_count) : 0));
  endfunction

  task automatic fabric_cycle();
    longint  h;
    bit      reset_out;
    bit      exp_ready;
    bit      exp_resp;
    ahb_op_t op;
    bit      taken;
    h = hclk_edges + 1;

    // Move hresetn between two hclk edges
    if (h == fabric_fall_at) begin
      hresetn = 1'b0;
      fabric_fell = h;
    end
    if (h == fabric_rise_at) begin
      hresetn = 1'b1;
      fabric_rose = h;
      pending_event = h;
      pending_settled = 0;
      model.config_write(regs.regs, core_edges);
    end
    if (core_releases != releases_seen) begin
      releases_seen = core_releases;
      pending_settled = 0;
      pending_need_seen = 1;
    end

    // Check the slave outputs sampled at edge h
    reset_out = fabric_reset_at(h - 1);
    exp_ready = 1;
    exp_resp = 0;
    if (!reset_out && error_second)
      exp_resp = 1;
    if (!reset_out && dp_valid && dp_error) begin
      exp_ready = 0;
      exp_resp = 1;
    end
    if (hclk_edges > 4) begin
      if (ahb_hreadyout !== exp_ready)
        fail($sformatf("ahb_hreadyout %b, expected %b (hclk edge %0d)", ahb_hreadyout, exp_ready, h));
      if (ahb_hresp !== exp_resp)
        fail($sformatf("ahb_hresp %b, expected %b (hclk edge %0d)", ahb_hresp, exp_resp, h));
      if (!reset_out && dp_valid && !dp_error && dp_op.kind == OP_READ) begin
        logic [31:0] got;
        got = ahb_hrdata;
        read_result[dp_op.tag] = got;
        case (dp_op.address)
          REG_STATUS:
            check_status(h - 1, hclk_edge_ns, hclk_edge_core, got);
          REG_LOCK_COUNT, REG_MISS_COUNT:
            check_counter(h - 1, hclk_edge_ns, dp_op.address, got);
          default:
            if (got !== regs.read(dp_op.address))
              fail($sformatf("read of %03h gave %08h, expected %08h", dp_op.address, got, regs.read(dp_op.address)));
        endcase
      end else if (ahb_hrdata !== 32'h0) begin
        fail($sformatf("ahb_hrdata %08h outside a read data phase (hclk edge %0d)", ahb_hrdata, h));
      end
    end

    // Reset the registers at the edge that takes the fabric reset, after checking the read data of edge h - 1
    if (fabric_fell >= 0 && h == fabric_fell + fabric_assert_edges() && !hresetn) begin
      regs.reset();
      model.fabric_image = regs.regs;
    end

    // Complete the data phase that ends at edge h
    if (error_second) begin
      error_second = 0;
      done_tag = error_op.tag;
    end
    ahb_hwdata = stream.rng.next();
    if (dp_valid) begin
      if (dp_error) begin
        error_second = 1;
        error_op = dp_op;
      end else begin
        if (dp_op.kind == OP_WRITE) begin
          ahb_hwdata = dp_op.data;
          if (regs.is_writable(dp_op.address) && !fabric_reset_at(h)) begin
            regs.write(dp_op.address, dp_op.data);
            pending_event = h;
            pending_settled = 0;
            model.config_write(regs.regs, core_edges);
          end
        end
        done_tag = dp_op.tag;
      end
    end

    // Present the address phase sampled at edge h
    op.kind = OP_IDLE;
    op.select = 0;
    op.trans = 2'b00;
    op.address = stream.rng.next();
    op.data = 0;
    op.size = 3'b010;
    op.ready_low = 0;
    op.burst = 3'b000;
    op.prot = 4'b0011;
    op.tag = 0;
    if (!(dp_valid && dp_error) && ops.size() > 0 && h >= ops[0].at_edge)
      op = ops.pop_front();
    ahb_hsel = op.select;
    ahb_haddr = op.address;
    ahb_htrans = op.trans;
    ahb_hwrite = (op.kind == OP_WRITE);
    ahb_hsize = op.size;
    ahb_hburst = op.burst;
    ahb_hprot = op.prot;
    ahb_hready = !(dp_valid && dp_error) && !op.ready_low;
    taken = op.select && op.trans[1] && ahb_hready && !fabric_reset_at(h);
    if (op.kind != OP_IDLE && !taken)
      done_tag = op.tag;
    dp_valid = taken;
    dp_op = op;
    dp_error = taken && regs.is_error(op.address, op.size);
  endtask

  // Run bus transfers

  function automatic int ahb_issue(int kind, logic [11:0] address, logic [31:0] data, longint at_edge = 0,
                                   logic [2:0] size = 3'b010, logic [1:0] trans = 2'b10, bit select = 1,
                                   bit ready_low = 0, logic [2:0] burst = 3'b000);
    ahb_op_t op;
    op.kind = kind;
    if (kind == OP_IDLE)
      trans = 2'b00;
    op.address = address;
    op.data = data;
    op.size = size;
    op.trans = trans;
    op.select = select;
    op.ready_low = ready_low;
    op.burst = burst;
    op.prot = 4'b0011;
    op.at_edge = at_edge;
    op.tag = next_tag;
    next_tag++;
    ops.push_back(op);
    return op.tag;
  endfunction

  task automatic ahb_wait(int tag);
    while (done_tag < tag)
      @(negedge hclk);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    ahb_wait(ahb_issue(OP_WRITE, address, data));
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    int tag;
    tag = ahb_issue(OP_READ, address, 0);
    ahb_wait(tag);
    data = read_result.exists(tag) ? read_result[tag] : 32'hdead_beef;
  endtask

  // Poll STATUS back to back until the last image has landed
  task automatic settle();
    int polls;
    polls = 0;
    while (!pending_settled || model.window_open) begin
      int tag;
      for (int n = 0; n < 4; n++)
        tag = ahb_issue(OP_READ, REG_STATUS, 0);
      ahb_wait(tag);
      polls++;
      if (polls > 60)
        give_up(pending_need_seen ? "STATUS.image_pending never rose after the core left reset" :
                                    "STATUS.image_pending never cleared");
    end
  endtask

  task automatic configure(logic [11:0] address, logic [31:0] data);
    ahb_write(address, data);
    settle();
  endtask

  // Wait for events of the model

  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_words(int count);
    while (stream.count < count)
      @(negedge clk);
  endtask

  task automatic wait_state(int state, int cycles, string what);
    int n;
    n = 0;
    while (model.state != state) begin
      @(negedge clk);
      n++;
      if (n > cycles)
        give_up($sformatf("timed out waiting for %s", what));
    end
  endtask

  task automatic wait_checks(int count);
    int target;
    int n;
    target = model.checks + count;
    n = 0;
    while (model.checks < target) begin
      @(negedge clk);
      n++;
      if (n > 400 * count)
        give_up("timed out waiting for a sub-frame check");
    end
  endtask

  task automatic wait_delivered(int count);
    int target;
    int n;
    target = model.delivered + count;
    n = 0;
    while (model.delivered < target) begin
      @(negedge clk);
      n++;
      if (n > 2000)
        give_up("timed out waiting for delivered words");
    end
  endtask

  task automatic wait_started();
    int n;
    n = 0;
    while (model.segments.size() == 0 || !model.segments[$].started) begin
      @(negedge clk);
      n++;
      if (n > 1000)
        give_up("timed out waiting for the first word of a delivery");
    end
  endtask

  task automatic expect_lock(hypothesis_t h, int cycles);
    wait_state(LOCKED, cycles, $sformatf("lock at %s", hyp_text(h)));
    if (model.hyp !== h)
      fail($sformatf("locked at %s, the stream carries %s", hyp_text(model.hyp), hyp_text(h)));
    note($sformatf("locked at %s, sub-frame word %0d, delivery from word %0d", hyp_text(model.hyp), model.word_a,
                   model.segments.size() ? model.segments[$].start_lo : -1));
  endtask

  // Give the packed write index of the next stream word
  function automatic int packed_next();
    return model.widx;
  endfunction

  // Release both resets and wait for the first image

  task automatic bring_up();
    core_fall_at = 1;
    core_rise_at = 24;
    fabric_fall_at = 1;
    fabric_rise_at = 9;
    stream_on = 1;
    while (core_edges < 30 || hclk_edges < 12)
      @(negedge clk);
    settle();
    note("both resets released, image landed");
  endtask

  task automatic drain();
    stream_on = 0;
    core_wait(OUTPUT_LATENCY + 20);
    while (ops.size() > 0)
      @(negedge hclk);
    repeat (4) @(negedge hclk);
  endtask

  // Run the workload: sustained full rate after lock

  task automatic test_workload();
    hypothesis_t h;
    logic [31:0] value;
    real words_per_cycle;
    bring_up();
    h = make_hypothesis(5, 1, 2, 3);
    stream.random_errors = 3;
    stream.start_subframes(stream.count + 10, h);
    expect_lock(h, 600);
    wait_delivered(1);
    core_wait(40);

    // Measure over eighteen sub-frames of full-rate input
    measure_edges = 0;
    measure_valid = 0;
    measuring = 1;
    for (int n = 0; n < 8; n++) begin
      ahb_read(REG_STATUS, value);
      ahb_read(REG_LOCK_COUNT, value);
      core_wait(120);
    end
    while (measure_edges < 18 * SUBFRAME_WORDS)
      @(negedge clk);
    measuring = 0;
    words_per_cycle = real'(measure_valid) / real'(measure_edges);
    note($sformatf("%0d words in %0d cycles", measure_valid, measure_edges));
    if (model.state != LOCKED || model.acquired != 1)
      fail("the workload lost lock");
    $display("FIGURE words_per_cycle %0.3f", words_per_cycle);
    if (measure_valid != measure_edges)
      fail("output words per cycle below 1.0 at full-rate input");
    drain();
  endtask

  // Sweep every lane position, swap and quadrant pair through detection

  task automatic test_sweep();
    int base;
    int combo;
    int expected;
    bring_up();
    base = stream.count + 8;
    combo = 0;
    expected = model.detections;
    for (int k = 0; k < 16; k++) begin
      for (int s = 0; s < 2; s++) begin
        for (int q = 0; q < 16; q++) begin
          int at;
          hypothesis_t h;
          at = base + 60 * combo;
          h = make_hypothesis((k + q) % 16, s, q / 4, q % 4);
          stream.inject(at, h, stream.rng.below(7), stream.rng.below(7));
          // Put another hypothesis in the word that fails confirm 1, which must not be a new detection
          if (combo % 8 == 3)
            stream.inject(at + SUBFRAME_WORDS, make_hypothesis(h.lane, !h.swap, h.quad_y, h.quad_x), 0, 0);
          combo++;
        end
      end
    end
    expected += combo;
    for (int n = 0; n < 16; n++) begin
      while (stream.count < base + 60 * 32 * (n + 1)) begin
        logic [31:0] value;
        ahb_read(REG_STATUS, value);
        core_wait(37);
      end
      note($sformatf("lane position %0d of 16 swept, %0d detections", n + 1, model.detections));
    end

    // Send words with two valid candidates
    base = stream.count + 8;
    stream.inject(base, make_hypothesis(0, 0, 1, 2), 2, 0);
    stream.inject(base, make_hypothesis(8, 1, 3, 0), 1, 0);
    stream.inject(base + 60, make_hypothesis(0, 1, 2, 2), 1, 0);
    stream.inject(base + 60, make_hypothesis(8, 0, 0, 3), 0, 1);
    stream.inject(base + 120, make_hypothesis(2, 0, 1, 1), 3, 0);
    stream.inject(base + 119, make_hypothesis(10, 1, 2, 0), 0, 0);
    wait_words(base + 190);
    expected += 3;
    if (model.detections != expected)
      fail($sformatf("%0d detections, %0d alignment words were sent", model.detections, expected));
    if (model.reported !== make_hypothesis(10, 1, 2, 0))
      fail($sformatf("two-candidate word reported %s", hyp_text(model.reported)));

    // Put both swaps at one position, first with equal scores, then swap 1 ahead by two
    configure(REG_THRESHOLD, 32'h0000_0f0f);
    base = stream.count + 8;
    inject_between(base, 6, 14, 15, 15, 14);
    inject_between(base + 60, 11, 15, 14, 15, 14);
    wait_words(base + 4);
    if (model.reported !== make_hypothesis(6, 0, 0, 0))
      fail($sformatf("equal scores at one position reported %s", hyp_text(model.reported)));
    wait_words(base + 125);
    if (model.detections != expected + 2 || model.reported !== make_hypothesis(11, 1, 2, 2))
      fail($sformatf("same-position candidates reported %s", hyp_text(model.reported)));
    drain();
  endtask

  // Place sign bits that lie between AX and AY rotated by a half turn, at chosen distances from each
  task automatic inject_between(int at, int lane, int x_from_ax, int x_from_ay, int y_from_ay, int y_from_ax);
    logic [63:0] x_signs;
    logic [63:0] y_signs;
    logic [63:0] differ;
    int flips;
    differ = AX ^ rotate_sequence(AY, 2);
    x_signs = AX;
    flips = 0;
    for (int b = 0; b < 64; b++)
      if (differ[b] && flips < x_from_ax) begin
        x_signs[b] = !x_signs[b];
        flips++;
      end
    differ = AY ^ rotate_sequence(AX, 2);
    y_signs = AY;
    flips = 0;
    for (int b = 0; b < 64; b++)
      if (differ[b] && flips < y_from_ay) begin
        y_signs[b] = !y_signs[b];
        flips++;
      end
    if ($countones(x_signs ^ rotate_sequence(AY, 2)) != x_from_ay || $countones(y_signs ^ rotate_sequence(AX, 2)) != y_from_ax)
      fail("sign patterns between AX and AY not at the requested distances");
    stream.inject_signs(at, lane, x_signs, y_signs);
  endtask

  // Count mismatches exactly at the limits of the compare

  // Expect one detection per alignment word, spaced past confirm 1
  task automatic detect_every(int errors, string what);
    int base;
    int expected;
    base = stream.count + 8;
    expected = model.detections;
    for (int n = 0; n < 128; n++) begin
      hypothesis_t h;
      h = make_hypothesis(n % 16, (n / 16) % 2, n / 32, n / 32);
      stream.inject(base + 60 * n, h, errors, errors);
    end
    wait_words(base + 60 * 128);
    expected += 128;
    note($sformatf("%s: %0d detections of 128 alignment words", what, model.detections - (expected - 128)));
    if (model.detections != expected)
      fail($sformatf("%s: %0d detections, %0d expected", what, model.detections, expected));
  endtask

  // Send one alignment word per word, each with one polarization just over its threshold
  task automatic detect_none(int threshold_ax, int threshold_ay, int span);
    int base;
    int detections_before;
    configure(REG_THRESHOLD, (threshold_ay << 8) | threshold_ax);
    base = stream.count + 8;
    detections_before = model.detections;
    for (int n = 0; n < 1024; n++) begin
      hypothesis_t h;
      int ex;
      int ey;
      int q;
      q = (n / 32) % 16;
      h = make_hypothesis(n % 16, (n / 16) % 2, q / 4, q % 4);
      if (n / 512 == 0) begin
        ex = threshold_ax + 1 + stream.rng.below(span);
        ey = stream.rng.below(threshold_ay + 1);
      end else begin
        ex = stream.rng.below(threshold_ax + 1);
        ey = threshold_ay + 1 + stream.rng.below(span);
      end
      // Leave a word free after lane position 15, whose alignment word runs into the next word
      stream.inject(base + n + n / 16, h, ex, ey);
    end
    wait_words(base + 1100);
    note($sformatf("thresholds AX %0d, AY %0d: 1024 alignment words, one polarization 1 to %0d errors over",
                   threshold_ax, threshold_ay, span));
    if (model.detections != detections_before)
      fail($sformatf("%0d detections of alignment words over the threshold", model.detections - detections_before));
  endtask

  task automatic test_counts();
    int settings [9][3] = '{'{6, 6, 4}, '{15, 15, 4}, '{9, 9, 4}, '{12, 12, 4}, '{0, 0, 4}, '{3, 9, 4},
                            '{9, 3, 4}, '{11, 11, 4}, '{6, 6, 26}};
    bring_up();

    // Detect exact matches and matches with 15 errors at every position, swap and quadrant
    detect_every(0, "no errors");
    configure(REG_THRESHOLD, 32'h0000_0f0f);
    detect_every(15, "15 errors at threshold 15");

    // Miss alignment words that are just over the threshold
    foreach (settings[n])
      detect_none(settings[n][0], settings[n][1], settings[n][2]);
    drain();
  endtask

  // Lock and deliver at every lane position, with gaps of G and G + 1

  task automatic test_lanes();
    int order [16] = '{0, 8, 9, 15, 1, 14, 7, 10, 2, 13, 6, 11, 3, 12, 4, 5};
    bring_up();
    check_sent = 1;
    for (int n = 0; n < 16; n++) begin
      hypothesis_t h;
      int first;
      int offset;
      int pair_bit;
      h = make_hypothesis(order[n], n % 2, stream.rng.below(4), stream.rng.below(4));
      stream.pattern = (n % 4 == 3) ? 1 : 0;
      stream.random_errors = 0;
      stream.start_subframes(stream.count + 20, h);
      expect_lock(h, 800);
      if (model.segments[$].start_lo != model.word_a)
        fail($sformatf("delivery at k=%0d starts at word %0d, not at sub-frame word %0d", h.lane,
                       model.segments[$].start_lo, model.word_a));

      // Insert gaps of G after the first or the second word of a pair
      offset = stream.count - packed_next();
      pair_bit = n % 2;
      first = stream.count + 6;
      if (((first - offset) % 2) != pair_bit)
        first++;
      stream.gap(first, GAP_LIMIT);
      if (n % 4 == 1) begin
        // Put the first word of a pair between two gaps of G
        first += 12;
        if (((first - offset) % 2) != 1)
          first++;
        stream.gap(first, GAP_LIMIT);
        stream.gap(first + 1, GAP_LIMIT);
        first++;
      end
      wait_words(first + 2);
      wait_checks(1);
      if (model.state != LOCKED)
        fail("a gap of G idle cycles ended lock");

      // End lock with G + 1 idle cycles, with no alignment word near the loss
      first = stream.count + 4;
      if (((first - offset) % 2) != (1 - pair_bit))
        first++;
      stream.gap(first, GAP_LIMIT + 1);
      stream.stop_subframes();
      wait_words(first + 1);
      wait_state(HUNT, 200, "loss of lock after a gap of G + 1");
      note($sformatf("gap of G + 1 after packed word %0d ended lock", first - offset));
    end
    drain();
    if (sent_checked < 32)
      fail($sformatf("only %0d sub-frame starts were checked against AX and AY", sent_checked));
  endtask

  // Lock under valid patterns and check the first delivered sub-frame

  task automatic lock_and_release(hypothesis_t h, int pattern, int percent, int idle_at, int idle_cycles, int start_offset);
    int a;
    stream.pattern = pattern;
    stream.valid_percent = percent;
    stream.random_errors = 4;
    a = stream.count + 20;
    if (idle_cycles > 0)
      stream.gap(a + idle_at, idle_cycles);
    stream.start_subframes(a, h);
    expect_lock(h, 1500);
    if (start_offset >= 0 && model.segments[$].start_lo != model.word_a + start_offset)
      fail($sformatf("delivery starts at word %0d, expected %0d", model.segments[$].start_lo, model.word_a + start_offset));
    wait_delivered(SUBFRAME_WORDS + 4);
    stream.stop_subframes();
    stream.pattern = 0;
    stream.gap(stream.count + 2, GAP_LIMIT + 1);
    wait_state(HUNT, 200, "loss of lock");
    core_wait(70);
  endtask

  task automatic test_patterns();
    bring_up();
    note("five in six valid");
    lock_and_release(make_hypothesis(3, 0, 1, 2), 1, 0, 0, 0, 0);
    note("random valid, 80%");
    lock_and_release(make_hypothesis(12, 1, 3, 1), 2, 80, 0, 0, -1);
    note("T_e2 - T_a = 155 at k=6");
    lock_and_release(make_hypothesis(6, 1, 0, 3), 0, 0, 50, 155 - 116, 0);
    note("T_e2 - T_a = 156 at k=6");
    lock_and_release(make_hypothesis(6, 0, 2, 1), 0, 0, 50, 156 - 116, SUBFRAME_WORDS);
    note("T_e2 - T_a = 155 at k=13");
    lock_and_release(make_hypothesis(13, 0, 1, 0), 0, 0, 70, 155 - 117, 0);
    note("T_e2 - T_a = 156 at k=13");
    lock_and_release(make_hypothesis(13, 1, 3, 3), 0, 0, 70, 156 - 117, SUBFRAME_WORDS);
    note("two in three valid");
    lock_and_release(make_hypothesis(15, 0, 2, 0), 3, 0, 0, 0, SUBFRAME_WORDS);
    note("one in three valid");
    lock_and_release(make_hypothesis(9, 1, 1, 3), 4, 0, 0, 0, 2 * SUBFRAME_WORDS);

    // Lose lock to a gap while delivery still waits for its first sub-frame
    note("gap of G + 1 after sub-frame word 116, before delivery starts");
    lose_before_start(make_hypothesis(5, 0, 3, 1), 2 * SUBFRAME_WORDS, 0);
    note("gap of G + 1 after sub-frame word 118");
    lose_before_start(make_hypothesis(2, 1, 0, 2), 2 * SUBFRAME_WORDS + 2, 1);
    drain();
  endtask

  // At one in three valid, delivery starts at sub-frame word 116, and the last two words before the gap are not delivered
  task automatic lose_before_start(hypothesis_t h, int gap_after, int expected);
    int a;
    int delivered_before;
    core_wait(OUTPUT_LATENCY);
    stream.pattern = 4;
    stream.random_errors = 4;
    a = stream.count + 20;
    stream.start_subframes(a, h);
    stream.gap(a + gap_after, GAP_LIMIT + 1);
    delivered_before = model.delivered;
    expect_lock(h, 1500);
    stream.stop_subframes();
    wait_state(HUNT, 400, "loss of lock after a gap of G + 1");
    core_wait(OUTPUT_LATENCY + 20);
    if (model.delivered - delivered_before != expected)
      fail($sformatf("%0d words delivered before the gap, expected %0d", model.delivered - delivered_before, expected));
    stream.pattern = 0;
  endtask

  // Check thresholds per sequence, and threshold and miss-limit changes

  task automatic detect(int ax_errors, int ay_errors, bit expected);
    int detections_before;
    int at;
    hypothesis_t h;
    detections_before = model.detections;
    h = make_hypothesis(stream.rng.below(16), stream.rng.below(2), stream.rng.below(4), stream.rng.below(4));
    at = stream.count + 4;
    stream.inject(at, h, ax_errors, ay_errors);
    wait_words(at + 3);
    if ((model.detections != detections_before) != expected)
      fail($sformatf("%0d AX and %0d AY errors at thresholds %0d/%0d: detection %0d, expected %0d", ax_errors,
                     ay_errors, regs.regs.threshold_ax, regs.regs.threshold_ay, model.detections != detections_before, expected));
    // Wait out confirm 1, which ignores every word up to a + 58
    if (expected)
      wait_words(at + 62);
  endtask

  task automatic test_errors();
    int settings [4][2] = '{'{6, 6}, '{0, 15}, '{15, 0}, '{3, 9}};
    logic [31:0] value;
    hypothesis_t h;
    bring_up();
    stream.pattern = 1;
    for (int n = 0; n < 4; n++) begin
      int ax, ay;
      ax = settings[n][0];
      ay = settings[n][1];
      configure(REG_THRESHOLD, (ay << 8) | ax);
      note($sformatf("thresholds AX %0d, AY %0d", ax, ay));
      detect(ax + 1, 0, 0);
      detect(0, ay + 1, 0);
      detect(ax, 0, 1);
      detect(0, ay, 1);
      detect(ax, ay, 1);
      detect(ax + 1, ay, 0);
      detect(ax, ay + 1, 0);
    end

    // Lock with errors just under the thresholds
    configure(REG_THRESHOLD, 32'h0000_0504);
    h = make_hypothesis(7, 1, 3, 2);
    stream.random_errors = -1;
    stream.errors_x = 4;
    stream.errors_y = 5;
    stream.start_subframes(stream.count + 10, h);
    expect_lock(h, 800);
    configure(REG_MISS_LIMIT, 15);

    // Lower the AY threshold under the errors for one sub-frame
    wait_checks(1);
    configure(REG_THRESHOLD, 32'h0000_0404);
    wait_checks(1);
    if (model.miss_run != 1)
      fail("an AY threshold under the errors did not miss");
    configure(REG_THRESHOLD, 32'h0000_0504);
    wait_checks(1);
    if (model.miss_run != 0 || model.state != LOCKED)
      fail("the alignment word was not found again");

    // Lower the AX threshold under the errors with a high miss limit
    wait_checks(1);
    configure(REG_THRESHOLD, 32'h0000_0503);
    wait_checks(3);
    note($sformatf("three misses, run %0d", model.miss_run));
    if (model.miss_run != 3 || model.state != LOCKED)
      fail("misses under a miss limit of 15 ended lock");
    ahb_read(REG_MISS_COUNT, value);

    // Lower the miss limit below the running count
    configure(REG_MISS_LIMIT, 2);
    if (model.state != LOCKED)
      fail("lowering the miss limit ended lock before a miss");
    wait_checks(1);
    if (model.state != HUNT)
      fail("a miss limit below the running count did not end lock at the next miss");
    core_wait(30);
    ahb_read(REG_MISS_COUNT, value);
    ahb_read(REG_LOCK_COUNT, value);
    ahb_read(REG_STATUS, value);

    // Check that a miss limit of 0 acts as 1
    stream.stop_subframes();
    core_wait(20);
    configure(REG_THRESHOLD, 32'h0000_0504);
    configure(REG_MISS_LIMIT, 0);
    stream.start_subframes(stream.count + 10, h);
    expect_lock(h, 800);
    wait_checks(1);
    stream.errors_x = 5;
    wait_checks(1);
    if (model.state != HUNT)
      fail("a miss limit of 0 did not end lock at the first miss");
    stream.stop_subframes();
    core_wait(20);
    ahb_read(REG_LOCK_COUNT, value);
    ahb_read(REG_MISS_COUNT, value);
    drain();
  endtask

  // Slip quadrant, swap, position and cycle while locked

  task automatic test_slips();
    hypothesis_t h;
    hypothesis_t slipped;
    logic [31:0] value;
    int acquired;
    bring_up();
    stream.pattern = 2;
    stream.valid_percent = 92;
    stream.random_errors = 3;
    h = make_hypothesis(3, 0, 1, 2);
    stream.start_subframes(stream.count + 10, h);
    expect_lock(h, 800);
    wait_checks(1);

    // Slip the quadrants: reported, remap unchanged
    stream.channel.quad_x = 3;
    wait_checks(2);
    if (model.reported.quad_x != 3 || model.state != LOCKED)
      fail("quadrant slip not reported while locked");
    stream.channel.quad_y = 1;
    wait_checks(1);
    if (model.reported.quad_y != 1 || model.state != LOCKED)
      fail("quadrant slip of the AY polarization not reported while locked");
    ahb_read(REG_STATUS, value);
    note("quadrant slip reported");

    // Swap the polarizations for two sub-frames
    stream.channel.swap = 1;
    wait_checks(2);
    if (model.miss_run != 2)
      fail("swapped alignment words were not missed");
    stream.channel.swap = 0;
    wait_checks(1);
    if (model.miss_run != 0)
      fail("the alignment word was not found after the swap returned");

    // Move the alignment word to another lane of the same word half
    stream.channel.lane = 5;
    wait_checks(1);
    stream.channel.lane = 3;
    wait_checks(1);
    if (model.missed != 3 || model.state != LOCKED)
      fail("a winner at another position was not a miss");
    note("swap and position misses counted");

    // Slip one word early: four misses, loss and a new hunt
    acquired = model.acquired;
    stream.next_align -= 1;
    wait_state(HUNT, 600, "loss of lock after an early cycle slip");
    slipped = stream.channel;
    expect_lock(slipped, 600);
    if (model.acquired != acquired + 1)
      fail("no new lock after the early cycle slip");
    note("relocked after an early cycle slip");

    // Stop the alignment words, then acquire again
    wait_checks(1);
    stream.stop_subframes();
    wait_state(HUNT, 600, "loss of lock without alignment words");
    core_wait(20);
    ahb_read(REG_LOCK_COUNT, value);
    h = make_hypothesis(14, 1, 0, 1);
    stream.start_subframes(stream.count + 10, h);
    expect_lock(h, 800);
    wait_delivered(SUBFRAME_WORDS);
    ahb_read(REG_MISS_COUNT, value);

    // Slip one word late: the new sub-frame starts one word after the missed one
    acquired = model.acquired;
    stream.next_align += 1;
    wait_state(HUNT, 600, "loss of lock after a cycle slip");
    slipped = stream.channel;
    expect_lock(slipped, 600);
    if (model.acquired != acquired + 1)
      fail("no new lock after the cycle slip");
    note("relocked after a late cycle slip");
    wait_delivered(SUBFRAME_WORDS);

    // Slip from k of 8 or less to k of 9 or more with a miss limit of 1
    stream.stop_subframes();
    stream.gap(stream.count + 2, GAP_LIMIT + 1);
    wait_state(HUNT, 200, "loss of lock after a gap of G + 1");
    configure(REG_MISS_LIMIT, 1);
    h = make_hypothesis(2, 0, 1, 3);
    stream.start_subframes(stream.count + 10, h);
    expect_lock(h, 800);
    wait_delivered(SUBFRAME_WORDS);
    wait_checks(1);
    stream.channel.lane = 12;
    wait_state(HUNT, 300, "loss of lock after a slip to k=12");
    expect_lock(make_hypothesis(12, 0, 1, 3), 600);
    wait_started();
    if (model.segments[$].start_lo != model.word_a + SUBFRAME_WORDS)
      fail($sformatf("delivery at the higher lane position starts at word %0d, sub-frame word %0d",
                     model.segments[$].start_lo, model.word_a));
    note("delivery after the slip to a higher lane position began one sub-frame later");

    // Slip one word late from k of 4 to 8 down to k of 3 or less with a miss limit of 1. The new
    // delivery follows the last word of the old one with only the missed word between them.
    for (int n = 0; n < 6; n++) begin
      h = make_hypothesis(4 + stream.rng.below(5), n % 2, stream.rng.below(4), stream.rng.below(4));
      stream.channel = h;
      wait_state(HUNT, 300, "loss of lock after a move to a higher lane position");
      expect_lock(h, 600);
      wait_started();
      stream.gap(stream.count + 3, 1 + stream.rng.below(5));
      wait_delivered(8);
      slipped = make_hypothesis(stream.rng.below(4), h.swap, h.quad_x, h.quad_y);
      stream.channel = slipped;
      stream.next_align += 1;
      wait_state(HUNT, 300, "loss of lock after a late slip to a lower lane position");
      expect_lock(slipped, 600);
      wait_started();
      if (model.segments[$].start_lo != model.word_a)
        fail($sformatf("delivery after the late slip to k=%0d starts at word %0d, sub-frame word %0d", slipped.lane,
                       model.segments[$].start_lo, model.word_a));
      wait_delivered(4);
    end
    drain();
  endtask

  // Slip from k of 8 or less to k of 9 or more under a forced lane, so that the new sub-frame a
  // begins on the word whose miss ended lock. The idle cycle just before that word puts its index
  // at the start tap one edge early, and the stop must still wait for the word itself.

  task automatic test_forced_slip();
    hypothesis_t h;
    hypothesis_t slipped;
    int offset;
    int limit;
    int missed_word;
    bring_up();
    configure(REG_FORCE, (6 << 4) | 1);
    for (int n = 0; n < 8; n++) begin
      limit = 1 + n % 2;
      configure(REG_MISS_LIMIT, limit);
      h = make_hypothesis(1 + stream.rng.below(8), stream.rng.below(2), stream.rng.below(4), stream.rng.below(4));
      stream.start_subframes(stream.count + 10, h);
      expect_lock(h, 800);
      wait_started();
      wait_delivered(4);
      wait_checks(1);

      // Slip the lane and put one idle cycle before the word whose miss ends lock
      offset = stream.count - model.widx;
      missed_word = stream.next_align + (limit - 1) * SUBFRAME_WORDS;
      stream.gap(missed_word - 1, 1);
      slipped = make_hypothesis(9 + stream.rng.below(7), h.swap, h.quad_x, h.quad_y);
      stream.channel = slipped;
      wait_state(HUNT, 300 * limit, "loss of lock after a slip under a forced lane");
      expect_lock(slipped, 600);
      if (model.word_a != missed_word - offset)
        fail($sformatf("sub-frame word %0d after the slip, the missed word is %0d", model.word_a, missed_word - offset));
      wait_started();
      if (model.segments[$].start_lo != model.word_a + SUBFRAME_WORDS)
        fail($sformatf("delivery after the forced slip starts at word %0d, sub-frame word %0d",
                       model.segments[$].start_lo, model.word_a));
      note($sformatf("miss limit %0d, slip k=%0d to k=%0d: delivery from word %0d, missed word %0d", limit, h.lane,
                     slipped.lane, model.segments[$].start_lo, model.word_a));
      wait_delivered(4);

      // End lock with a gap and let the output drain
      stream.stop_subframes();
      stream.gap(stream.count + 2, GAP_LIMIT + 1);
      wait_state(HUNT, 200, "loss of lock after a gap of G + 1");
      core_wait(OUTPUT_LATENCY + 20);
    end
    drain();
  endtask

  // Change the forced mapping and CONTROL.enable

  task automatic test_config();
    int moves [8][2] = '{'{13, 2}, '{9, 0}, '{15, 3}, '{12, 1}, '{10, 3}, '{14, 0}, '{11, 2}, '{4, 3}};
    hypothesis_t h;
    int reports;
    logic [31:0] value;
    bring_up();
    stream.pattern = 1;
    stream.random_errors = 2;

    // Force a mapping before lock
    configure(REG_FORCE, 32'h0001_2000 | (11 << 4) | (1 << 8) | 1);
    h = make_hypothesis(6, 0, 3, 0);
    stream.start_subframes(stream.count + 10, h);
    expect_lock(h, 800);
    if (model.segments[$].mapping !== make_hypothesis(11, 1, 2, 1))
      fail("forced mapping not applied at lock");
    wait_delivered(30);

    // Change the forced lane while locked
    wait_checks(1);
    configure(REG_FORCE, 32'h0003_1000 | (2 << 4) | 1);
    wait_delivered(2 * SUBFRAME_WORDS);
    note("forced lane changed while locked");

    // Switch the forced mapping off
    wait_checks(1);
    configure(REG_FORCE, 32'h0003_1000 | (2 << 4));
    wait_delivered(2 * SUBFRAME_WORDS);
    note("forced mapping switched off");

    // Change forced fields while off, which must not disturb delivery
    wait_checks(1);
    reports = model.remaps;
    configure(REG_FORCE, 32'h0000_3000 | (7 << 4) | (1 << 8));
    if (model.remaps != reports)
      fail("a forced field change while off changed the mapping");
    wait_delivered(SUBFRAME_WORDS);

    // Clear CONTROL.enable while locked
    wait_checks(1);
    configure(REG_CONTROL, 0);
    reports = model.reports;
    core_wait(4 * SUBFRAME_WORDS * 6 / 5);
    if (model.state != HUNT || model.reports != reports)
      fail("CONTROL.enable = 0 did not hold the lock unit in hunt");
    ahb_read(REG_STATUS, value);
    ahb_read(REG_LOCK_COUNT, value);
    note("CONTROL.enable cleared");

    // Enable again and acquire
    wait_words(stream.next_align + 20);
    configure(REG_CONTROL, 1);
    expect_lock(h, 800);
    wait_delivered(SUBFRAME_WORDS);

    // Move the forced lane from above lane 3 to lane 3 or below, at random phases of the read slots
    foreach (moves[n]) begin
      core_wait(stream.rng.below(12));
      configure(REG_FORCE, (moves[n][0] << 4) | 1);
      wait_started();
      wait_delivered(4);
      core_wait(stream.rng.below(12));
      configure(REG_FORCE, (moves[n][1] << 4) | 1);
      wait_started();
      wait_delivered(4);
      note($sformatf("forced lane moved from %0d to %0d", moves[n][0], moves[n][1]));
    end

    // Raise the forced lane from 0 to 8 at full rate, where lanes 0 to 7 would need two pairs in one read slot
    stream.pattern = 0;
    repeat (4) begin
      core_wait(stream.rng.below(12));
      configure(REG_FORCE, 1);
      wait_started();
      wait_delivered(4);
      core_wait(stream.rng.below(12));
      configure(REG_FORCE, (8 << 4) | 1);
      wait_started();
      wait_delivered(4);
      note("forced lane raised from 0 to 8 at full rate");
    end
    drain();
  endtask

  // Check the register map, bus responses and fabric resets

  task automatic read_all();
    logic [31:0] value;
    for (int a = 0; a < 32; a += 4)
      ahb_read(a[11:0], value);
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    int tag;
    longint h0;
    hypothesis_t h;
    bring_up();

    note("reset values");
    read_all();

    note("all ones, read-only writes");
    for (int a = 4; a <= 16; a += 4)
      ahb_write(a[11:0], 32'hffff_ffff);
    settle();
    read_all();
    ahb_write(REG_ID, 32'h1234_5678);
    ahb_write(REG_STATUS, 32'hffff_ffff);
    ahb_write(REG_LOCK_COUNT, 32'hffff_ffff);
    ahb_write(REG_MISS_COUNT, 32'hffff_ffff);
    read_all();
    for (int a = 4; a <= 16; a += 4)
      ahb_write(a[11:0], 32'h0);
    settle();
    read_all();

    note("read in the data phase of a write, back-to-back transfers");
    void'(ahb_issue(OP_WRITE, REG_THRESHOLD, 32'h0000_0302));
    void'(ahb_issue(OP_READ, REG_THRESHOLD, 0));
    void'(ahb_issue(OP_WRITE, REG_MISS_LIMIT, 32'h0000_0009));
    void'(ahb_issue(OP_WRITE, REG_FORCE, 32'h0002_31a0));
    void'(ahb_issue(OP_READ, REG_MISS_LIMIT, 0));
    tag = ahb_issue(OP_READ, REG_FORCE, 0);
    ahb_wait(tag);
    settle();

    note("error responses");
    void'(ahb_issue(OP_WRITE, REG_THRESHOLD, 32'h0000_0f0f, 0, 3'b000));
    void'(ahb_issue(OP_WRITE, REG_THRESHOLD, 32'h0000_0f0f, 0, 3'b001));
    void'(ahb_issue(OP_WRITE, REG_THRESHOLD, 32'h0000_0f0f, 0, 3'b011));
    void'(ahb_issue(OP_READ, REG_THRESHOLD, 0, 0, 3'b000));
    void'(ahb_issue(OP_WRITE, 12'h009, 32'h0000_0f0f));
    void'(ahb_issue(OP_WRITE, 12'h00a, 32'h0000_0f0f));
    void'(ahb_issue(OP_READ, 12'h006, 0));
    void'(ahb_issue(OP_WRITE, 12'h020, 32'h0000_0f0f));
    void'(ahb_issue(OP_READ, 12'h024, 0));
    void'(ahb_issue(OP_WRITE, 12'hffc, 32'h0000_0f0f));
    void'(ahb_issue(OP_READ, 12'h808, 0));
    tag = ahb_issue(OP_READ, REG_THRESHOLD, 0);
    ahb_wait(tag);
    read_all();

    note("transfers that are not taken, bursts");
    void'(ahb_issue(OP_WRITE, REG_THRESHOLD, 32'h0000_0f0f, 0, 3'b010, 2'b10, 0));
    void'(ahb_issue(OP_WRITE, REG_THRESHOLD, 32'h0000_0e0e, 0, 3'b010, 2'b01));
    void'(ahb_issue(OP_WRITE, REG_THRESHOLD, 32'h0000_0d0d, 0, 3'b010, 2'b00));
    void'(ahb_issue(OP_IDLE, 0, 0));
    void'(ahb_issue(OP_WRITE, REG_THRESHOLD, 32'h0000_0c0c, 0, 3'b010, 2'b10, 1, 1));
    void'(ahb_issue(OP_IDLE, 0, 0));
    tag = ahb_issue(OP_READ, REG_THRESHOLD, 0);
    ahb_wait(tag);
    if (read_result[tag] !== 32'h0000_0302)
      fail("a transfer that must not be taken changed THRESHOLD");
    void'(ahb_issue(OP_WRITE, REG_CONTROL, 32'h1, 0, 3'b010, 2'b10, 1, 0, 3'b011));
    void'(ahb_issue(OP_WRITE, REG_THRESHOLD, 32'h0000_0606, 0, 3'b010, 2'b11, 1, 0, 3'b011));
    void'(ahb_issue(OP_WRITE, REG_MISS_LIMIT, 32'h4, 0, 3'b010, 2'b11, 1, 0, 3'b011));
    void'(ahb_issue(OP_WRITE, REG_FORCE, 32'h0, 0, 3'b010, 2'b11, 1, 0, 3'b011));
    void'(ahb_issue(OP_READ, REG_CONTROL, 0, 0, 3'b010, 2'b10, 1, 0, 3'b001));
    void'(ahb_issue(OP_READ, REG_THRESHOLD, 0, 0, 3'b010, 2'b11, 1, 0, 3'b001));
    void'(ahb_issue(OP_READ, REG_MISS_LIMIT, 0, 0, 3'b010, 2'b11, 1, 0, 3'b001));
    tag = ahb_issue(OP_READ, REG_FORCE, 0, 0, 3'b010, 2'b11, 1, 0, 3'b001);
    ahb_wait(tag);
    settle();

    // Lock, then reset the fabric alone
    h = make_hypothesis(14, 1, 2, 1);
    stream.random_errors = 3;
    stream.start_subframes(stream.count + 10, h);
    expect_lock(h, 800);
    wait_checks(1);

    note("fabric reset during a configuration transfer");
    h0 = hclk_edges + 3;
    void'(ahb_issue(OP_WRITE, REG_THRESHOLD, 32'h0000_0505, h0));
    fabric_fall_at = h0 + 2;
    void'(ahb_issue(OP_WRITE, REG_MISS_LIMIT, 32'h9, h0 + 6));
    void'(ahb_issue(OP_READ, REG_THRESHOLD, 0, h0 + 7));
    fabric_rise_at = h0 + 10;
    void'(ahb_issue(OP_WRITE, REG_MISS_LIMIT, 32'h7, h0 + 10));
    void'(ahb_issue(OP_READ, REG_MISS_LIMIT, 0, h0 + 11));
    tag = ahb_issue(OP_READ, REG_THRESHOLD, 0, h0 + 12);
    ahb_wait(tag);
    if (read_result[tag] !== 32'h0000_0606)
      fail("THRESHOLD not at its reset value after a fabric reset");
    settle();
    read_all();
    wait_checks(2);
    if (model.state != LOCKED)
      fail("a fabric reset ended lock");

    note("fabric reset with a read before it takes effect and one in the first cycle after it");
    h0 = hclk_edges + 3;
    fabric_fall_at = h0;
    fabric_rise_at = h0 + 4;
    void'(ahb_issue(OP_READ, REG_MISS_LIMIT, 0, h0));
    void'(ahb_issue(OP_READ, REG_MISS_LIMIT, 0, h0 + 4));
    void'(ahb_issue(OP_WRITE, REG_FORCE, 32'h0, h0 + 5));
    tag = ahb_issue(OP_READ, REG_ID, 0, h0 + 6);
    ahb_wait(tag);
    if (read_result[tag] !== 32'h4641_0100)
      fail("ID wrong after a fabric reset");
    settle();
    read_all();
    wait_delivered(SUBFRAME_WORDS);
    if (model.state != LOCKED || model.acquired != 1)
      fail("lock not kept through fabric resets");
    drain();
  endtask

  // Reset the core in mid-traffic with configuration writes

  task automatic test_resets();
    hypothesis_t h;
    logic [31:0] value;
    longint fall;
    longint h0;
    int tag;
    bring_up();
    configure(REG_THRESHOLD, 32'h0000_0405);
    configure(REG_MISS_LIMIT, 3);
    configure(REG_FORCE, 32'h0003_1000 | (4 << 4) | 1);
    h = make_hypothesis(10, 1, 0, 2);
    stream.random_errors = 2;
    stream.start_subframes(stream.count + 10, h);
    expect_lock(h, 800);
    wait_delivered(40);

    note("core reset in mid-traffic");
    stream.stop_subframes();
    fall = core_edges + 2;
    core_fall_at = fall;
    core_rise_at = fall + 60;
    while (core_edges < fall + 12)
      @(negedge clk);
    ahb_read(REG_STATUS, value);
    ahb_write(REG_THRESHOLD, 32'h0000_0302);
    ahb_read(REG_LOCK_COUNT, value);
    ahb_write(REG_MISS_LIMIT, 32'h0000_0002);
    ahb_read(REG_MISS_COUNT, value);
    ahb_read(REG_THRESHOLD, value);
    ahb_read(REG_STATUS, value);
    while (core_edges < fall + 60)
      @(negedge clk);

    // Check that the first word accepted is the one at the fifth edge after rst_n rose, or the first in test mode
    while (core_edges < fall + 66)
      @(negedge clk);
    if (model.first_word_edge != fall + 60 + core_release_edges())
      fail($sformatf("first word accepted at edge %0d, rst_n rose before edge %0d", model.first_word_edge, fall + 60));
    settle();
    note("core reset released, image landed");
    read_all();

    // Acquire again with the image written during the reset
    stream.start_subframes(stream.count + 10, h);
    expect_lock(h, 800);
    if (model.cfg.threshold_ax != 2 || model.cfg.miss_limit != 2 || !model.cfg.force_enable)
      fail("the image after the core reset is not the one written");
    wait_checks(1);
    stream.errors_x = 3;
    stream.random_errors = -1;
    wait_checks(1);
    if (model.miss_run != 1)
      fail("threshold written during the core reset not in use");
    stream.errors_x = 0;
    stream.errors_y = 0;
    wait_checks(1);
    ahb_read(REG_LOCK_COUNT, value);
    ahb_read(REG_MISS_COUNT, value);

    // Reset the fabric alone, with reads on either side of the edge that takes the reset
    note("fabric reset while locked");
    h0 = hclk_edges + 4;
    fabric_fall_at = h0;
    fabric_rise_at = h0 + 5;
    for (int n = -1; n <= 3; n++)
      void'(ahb_issue(OP_READ, REG_THRESHOLD, 0, h0 + n));
    void'(ahb_issue(OP_READ, REG_MISS_LIMIT, 0, h0 + 5));
    tag = ahb_issue(OP_READ, REG_FORCE, 0, h0 + 6);
    ahb_wait(tag);
    if (read_result[tag] !== 32'h0)
      fail("FORCE not at its reset value after a fabric reset");
    settle();
    read_all();
    wait_checks(2);
    if (model.state != LOCKED)
      fail("a fabric reset ended lock");

    note("shortest core reset while locked");
    stream.stop_subframes();
    fall = core_edges + 2;
    core_fall_at = fall;
    core_rise_at = fall + 4;
    while (core_edges < fall + 10)
      @(negedge clk);
    settle();
    stream.start_subframes(stream.count + 10, h);
    expect_lock(h, 800);
    wait_delivered(SUBFRAME_WORDS);
    ahb_read(REG_LOCK_COUNT, value);
    drain();
  endtask

  // Run one test

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test_mode=%d", scan_capture))
      scan_capture = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8889;
    clk_high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    clk_low_ns = real'($rtoi(period_ns * 1000.0 + 0.5)) / 1000.0 - clk_high_ns;

    model = new("model");
    stream = new(seed);
    regs = new();
    bench_errors = 0;
    stream_on = 0;
    check_sent = 0;
    sent_checked = 0;
    check_from = 8;
    measuring = 0;
    sram_reset_seen = 0;
    sram_differs = '{default: 0};
    sram_writes_seen = 0;
    sram_reads_seen = 0;
    sram_writes_total = 0;
    sram_reads_total = 0;
    sram_read_lead_max = 0;

    clk = 0;
    hclk = 0;
    rst_n = 1;
    hresetn = 0;
    rx_valid = 0;
    rx_data = '0;
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hsize = 3'b010;
    ahb_hburst = 0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = 0;
    ahb_hready = 1;
    test_mode = scan_capture;
    scan_en = 0;
    scan_in = 0;

    core_edges = 0;
    hclk_edges = 0;
    core_fall_at = -1;
    core_rise_at = -1;
    core_fell = -1;
    core_rose = -1;
    core_releases = 0;
    fabric_fall_at = -1;
    fabric_rise_at = -1;
    fabric_fell = -1;
    fabric_rose = -1;
    next_tag = 1;
    done_tag = 0;
    dp_valid = 0;
    dp_error = 0;
    error_second = 0;
    pending_event = -10;
    pending_settled = 0;
    pending_need_seen = 0;
    releases_seen = 0;

    // Assert both resets before the first clock edges
    core_fell = 1;
    core_reset_start_ns = 0.0;
    core_reset_end_ns = 1.0e9;
    fabric_fell = 1;

    case (test_name)
      "sweep":  watchdog_ns = 40000.0;
      "lanes":  watchdog_ns = 12000.0;
      "counts": watchdog_ns = 40000.0;
      "forced_slip": watchdog_ns = 20000.0;
      default:  watchdog_ns = 8000.0;
    endcase
    $display("tangiero_fa_tb: test %s, seed %0d, clk %0.4f ns, hclk %0.1f ns, test_mode %0d", test_name, seed,
             clk_high_ns + clk_low_ns, HCLK_PERIOD_NS, scan_capture);

    fork
      run_core_clock();
      run_fabric_clock();
      #0.1 rst_n = 1'b0;
      forever begin
        @(negedge clk);
        core_cycle();
      end
      forever begin
        @(negedge hclk);
        fabric_cycle();
      end
      begin
        #(watchdog_ns);
        give_up("watchdog");
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "sweep":    test_sweep();
      "lanes":    test_lanes();
      "patterns": test_patterns();
      "errors":   test_errors();
      "slips":    test_slips();
      "config":   test_config();
      "ahb":      test_ahb();
      "resets":   test_resets();
      "counts":   test_counts();
      "forced_slip": test_forced_slip();
      default:    give_up({"unknown test ", test_name});
    endcase

    if (model.sideband_latency >= 0)
      $display("FIGURE sideband_latency_cycles %0d", model.sideband_latency);
    if (model.output_latency >= 0)
      $display("FIGURE output_latency_cycles %0d", model.output_latency);
    note($sformatf("%0d reports, %0d words delivered, %0d locks", model.reports, model.delivered, model.acquired));
    note($sformatf("%0d SRAMs, %0d writes and %0d reads each, reads at most %0d edges ahead of their output word",
                   sram_names.size(), sram_writes_total, sram_reads_total, sram_read_lead_max));
    if (sram_writes_total == 0)
      fail("no SRAM write was reported");
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total_errors());
    end
    $finish;
  end

endmodule
