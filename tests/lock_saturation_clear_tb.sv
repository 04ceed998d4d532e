// Lock counter clear at saturation, C stepping

`timescale 1ns/1ps

module lock_saturation_clear_tb;
  import fa_model_pkg::*;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_MISS_LIMIT = 12'h00c;
  localparam logic [11:0] REG_STATUS     = 12'h014;
  localparam logic [11:0] REG_LOCK_COUNT = 12'h018;
  localparam logic [11:0] REG_MISS_COUNT = 12'h01c;
  localparam logic [11:0] REG_COMMAND    = 12'h020;
  localparam logic [23:0] ID_MAP_2       = 24'h46_4102;

  localparam real CLK_HIGH_NS = 0.444;
  localparam real CLK_LOW_NS  = 0.445;
  localparam real HCLK_HALF_NS = 1.0;

  localparam int COUNT_MAX = 65535;
  localparam int LOSSES = COUNT_MAX + 5;
  localparam int LOSSES_AFTER_CLEAR = 3;
  localparam int RESTART_READ_EDGES = 20;
  localparam int STEADY_CYCLES = 300;
  localparam int CYCLE_LIMIT = 1000;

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
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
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
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  fa_stream stream;
  int       errors;
  longint   edges;
  int       locks;
  int       losses;
  int       clear_locks;
  int       clear_losses;
  bit       locked_before;

  // clocks
  initial begin
    clk = 0;
    forever begin
      #(CLK_LOW_NS) clk = 1;
      edges++;
      #(CLK_HIGH_NS) clk = 0;
    end
  end

  initial begin
    hclk = 0;
    #0.3;
    forever #(HCLK_HALF_NS) hclk = ~hclk;
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR edge %0d: %s", edges, text);
  endfunction

  task automatic give_up(string text);
    fail(text);
    $display("LOCK-SATURATION FAIL: %s", text);
    $finish;
  endtask

  // Drive the stream and count locks and losses at every clk negedge
  always @(negedge clk) begin
    bit           valid;
    logic [511:0] data;
    if (rst_n) begin
      stream.next_cycle(valid, data);
      rx_valid <= valid;
      rx_data <= data;
    end
    if (sb_locked === 1'b1 && !locked_before)
      locks++;
    if (sb_locked === 1'b0 && locked_before)
      losses++;
    locked_before = (sb_locked === 1'b1);
  end

  // Single transfers with no wait states
  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    @(negedge hclk);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(negedge hclk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    @(posedge hclk);
    rdata = ahb_hrdata;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("transfer to %03h not answered OKAY", address));
  endtask

  task automatic configure(logic [11:0] address, logic [31:0] data);
    logic [31:0] status;
    ahb_transfer(1, address, data, status);
    for (int n = 0; n < 200; n++) begin
      ahb_transfer(0, REG_STATUS, 0, status);
      if (!status[3])
        return;
    end
    give_up("STATUS.image_pending never cleared");
  endtask

  function automatic int saturated(int count);
    return (count < COUNT_MAX) ? count : COUNT_MAX;
  endfunction

  // Read both counters and compare them with the locks and losses since the reset or the last clear
  task automatic check_counters(string when);
    logic [31:0] lock_count;
    logic [31:0] miss_count;
    int acquired;
    int lost;
    ahb_transfer(0, REG_LOCK_COUNT, 0, lock_count);
    ahb_transfer(0, REG_MISS_COUNT, 0, miss_count);
    acquired = saturated(locks - clear_locks);
    lost = saturated(losses - clear_losses);
    $display("[%0.1f us] %s: %0d locks, %0d losses to count, LOCK_COUNT %08h, MISS_COUNT %08h",
             $realtime / 1000.0, when, locks - clear_locks, losses - clear_losses, lock_count, miss_count);
    if (lock_count[15:0] != acquired)
      fail($sformatf("LOCK_COUNT.acquired %0d %s, expected %0d", lock_count[15:0], when, acquired));
    if (lock_count[31:16] != lost)
      fail($sformatf("LOCK_COUNT.lost %0d %s, expected %0d", lock_count[31:16], when, lost));
    if (miss_count != lost)
      fail($sformatf("MISS_COUNT.missed %0d %s, expected %0d", miss_count, when, lost));
  endtask

  // Lock, then move the alignment word to another lane position. With a
  // miss limit of 1 the moved word ends lock and starts the next hunt.
  task automatic lock_and_lose(int count);
    hypothesis_t h;
    longint since;
    h = make_hypothesis(2, 0, 1, 3);
    stream.start_subframes(stream.count + 10, h);
    while (losses < count) begin
      since = edges;
      while (sb_locked !== 1'b1) begin
        @(negedge clk);
        if (edges - since > CYCLE_LIMIT)
          give_up($sformatf("no lock within %0d cycles after loss %0d", CYCLE_LIMIT, losses));
      end
      h.lane = (h.lane == 2) ? 5 : 2;
      stream.channel = h;
      since = edges;
      while (sb_locked !== 1'b0) begin
        @(negedge clk);
        if (edges - since > CYCLE_LIMIT)
          give_up($sformatf("no loss within %0d cycles after lock %0d", CYCLE_LIMIT, locks));
      end
      if (losses % 8192 == 0)
        $display("[%0.1f us] %0d losses", $realtime / 1000.0, losses);
    end
  endtask

  // Stop the alignment words and let the lock unit settle in hunt
  task automatic quiet();
    stream.stop_subframes();
    repeat (STEADY_CYCLES) @(negedge clk);
  endtask

  // Wait for the lock on the current lane and let it hold
  task automatic hold_lock();
    longint since;
    since = edges;
    while (sb_locked !== 1'b1) begin
      @(negedge clk);
      if (edges - since > CYCLE_LIMIT)
        give_up($sformatf("no lock within %0d cycles after loss %0d", CYCLE_LIMIT, losses));
    end
    repeat (STEADY_CYCLES) @(negedge clk);
  endtask

  initial begin
    logic [31:0] data;
    stream = new(1);
    stream.random_errors = 0;
    errors = 0;
    edges = 0;
    locks = 0;
    losses = 0;
    clear_locks = 0;
    clear_losses = 0;
    locked_before = 0;
    rst_n = 0;
    hresetn = 0;
    rx_valid = 0;
    rx_data = '0;
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hwdata = 0;

    // Release both resets, check for map 2 and set the miss limit to 1
    // Bits 31:8 of ID give the map, so the C and D steppings both pass.
    repeat (8) @(negedge hclk);
    hresetn = 1;
    repeat (20) @(negedge clk);
    rst_n = 1;
    repeat (20) @(negedge clk);
    ahb_transfer(0, REG_ID, 0, data);
    if (data[31:8] !== ID_MAP_2)
      give_up($sformatf("ID reads %08h, expected map 2 (%06hxx)", data, ID_MAP_2));
    configure(REG_MISS_LIMIT, 1);
    $display("lock_saturation_clear_tb: miss limit 1, %0d losses of lock to run, then a clear", LOSSES);

    // Saturate all three counters
    lock_and_lose(LOSSES);
    quiet();
    check_counters("at saturation");
    if (locks <= COUNT_MAX || losses <= COUNT_MAX)
      fail("the run did not pass the counter limit");

    // Clear with the stream quiet, so that no event meets the clearing edge
    clear_locks = locks;
    clear_losses = losses;
    $display("[%0.1f us] writing COMMAND.clear_counts", $realtime / 1000.0);
    configure(REG_COMMAND, 32'h1);
    repeat (RESTART_READ_EDGES) @(negedge hclk);
    if (locks != clear_locks || losses != clear_losses)
      give_up("a lock event during the clear leaves the expected counts open");
    check_counters("after the clear");
    ahb_transfer(0, REG_COMMAND, 0, data);
    if (data !== 32'h0)
      fail($sformatf("COMMAND reads %08h, expected 0", data));

    // Count a few events from the clear, and read while locked so that acquired and lost differ
    lock_and_lose(clear_losses + LOSSES_AFTER_CLEAR);
    hold_lock();
    check_counters("locked after the clear");
    if (sb_locked !== 1'b1 || locks - clear_locks != losses - clear_losses + 1)
      fail("the counters after the clear were not read while locked");

    if (errors == 0)
      $display("LOCK-SATURATION PASS");
    else
      $display("LOCK-SATURATION FAIL: %0d errors", errors);
    $finish;
  end

endmodule
