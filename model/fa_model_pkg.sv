// Tangiero-FA reference model

package fa_model_pkg;

  // Alignment sequences
  localparam logic [63:0] AX = 64'h75c884d786ffc468;
  localparam logic [63:0] AY = 64'h69d529b94a466e1e;

  // Figures of the specification
  localparam int SUBFRAME_WORDS   = 58;
  localparam int OUTPUT_LATENCY   = 180;
  localparam int SIDEBAND_LATENCY = 9;
  localparam int START_LEAD       = 16;
  localparam int GAP_LIMIT        = 64;
  localparam int GAP_FALL_BOUND   = 12;
  localparam int START_DEADLINE   = OUTPUT_LATENCY - START_LEAD;

  localparam int NEVER = 32'h7fff_ffff;
  localparam int STORE = 1024;

  localparam int HUNT     = 0;
  localparam int CONFIRM1 = 1;
  localparam int CONFIRM2 = 2;
  localparam int LOCKED   = 3;

  typedef struct packed {
    logic [3:0] lane;
    logic       swap;
    logic [1:0] quad_x;
    logic [1:0] quad_y;
  } hypothesis_t;

  typedef struct packed {
    logic        enable;
    logic [3:0]  threshold_ax;
    logic [3:0]  threshold_ay;
    logic [3:0]  miss_limit;
    logic        force_enable;
    hypothesis_t force_map;
  } config_t;

  typedef struct packed {
    logic        found;
    logic [6:0]  score;
    hypothesis_t hyp;
  } winner_t;

  function automatic hypothesis_t make_hypothesis(int lane, int swap, int quad_x, int quad_y);
    hypothesis_t h;
    h.lane   = lane[3:0];
    h.swap   = swap[0];
    h.quad_x = quad_x[1:0];
    h.quad_y = quad_y[1:0];
    return h;
  endfunction

  function automatic string hyp_text(hypothesis_t h);
    return $sformatf("k=%0d swap=%0d qx=%0d qy=%0d", h.lane, h.swap, h.quad_x, h.quad_y);
  endfunction

  function automatic config_t reset_config();
    config_t c;
    c.enable       = 1'b1;
    c.threshold_ax = 4'd6;
    c.threshold_ay = 4'd6;
    c.miss_limit   = 4'd4;
    c.force_enable = 1'b0;
    c.force_map    = '0;
    return c;
  endfunction

  // Turn sign bits {sI, sQ} to {not sQ, sI} once per quarter turn
  function automatic logic [1:0] rotate_signs(logic [1:0] iq, int turns);
    logic [1:0] r;
    r = iq;
    for (int n = 0; n < turns; n++)
      r = {~r[0], r[1]};
    return r;
  endfunction

  function automatic logic [63:0] rotate_sequence(logic [63:0] sequence_bits, int turns);
    logic [63:0] r;
    for (int i = 0; i < 32; i++)
      r[2*i +: 2] = rotate_signs(sequence_bits[2*i +: 2], turns);
    return r;
  endfunction

  // Turn a nibble {I sign, I mag, Q sign, Q mag} from (I, Q) to (-Q, I) per quarter turn
  function automatic logic [3:0] rotate_nibble(logic [3:0] n, int turns);
    logic [3:0] r;
    r = n;
    for (int t = 0; t < turns; t++)
      r = {~r[1], r[0], r[3], r[2]};
    return r;
  endfunction

  // Turn a nibble back from (I, Q) to (Q, -I) per quarter turn
  function automatic logic [3:0] unrotate_nibble(logic [3:0] n, int turns);
    logic [3:0] r;
    r = n;
    for (int t = 0; t < turns; t++)
      r = {r[1], r[0], ~r[3], r[2]};
    return r;
  endfunction

  // Pass a sent symbol through the channel: quadrant per polarization, then swap
  function automatic logic [7:0] channel_symbol(logic [7:0] sent, hypothesis_t h);
    logic [3:0] x;
    logic [3:0] y;
    x = rotate_nibble(sent[7:4], h.quad_x);
    y = rotate_nibble(sent[3:0], h.quad_y);
    return h.swap ? {y, x} : {x, y};
  endfunction

  // Remap a received symbol: swap first, then undo each sequence's quadrant
  function automatic logic [7:0] remap_symbol(logic [7:0] received, hypothesis_t h);
    logic [7:0] s;
    s = h.swap ? {received[3:0], received[7:4]} : received;
    return {unrotate_nibble(s[7:4], h.quad_x), unrotate_nibble(s[3:0], h.quad_y)};
  endfunction

  function automatic void sign_bits(input logic [511:0] word, output logic [127:0] xs, output logic [127:0] ys);
    for (int n = 0; n < 64; n++) begin
      xs[2*n+1] = word[8*n+7];
      xs[2*n]   = word[8*n+5];
      ys[2*n+1] = word[8*n+3];
      ys[2*n]   = word[8*n+1];
    end
  endfunction

  // Build an output word from two input words under one mapping
  function automatic logic [511:0] aligned_word(logic [511:0] first, logic [511:0] second, hypothesis_t m);
    logic [511:0] joined;
    logic [511:0] result;
    for (int l = 0; l < 16; l++) begin
      int source;
      source = l + m.lane;
      if (source < 16)
        joined[32*l +: 32] = first[32*source +: 32];
      else
        joined[32*l +: 32] = second[32*(source-16) +: 32];
    end
    for (int n = 0; n < 64; n++)
      result[8*n +: 8] = remap_symbol(joined[8*n +: 8], m);
    return result;
  endfunction

  // Generate random numbers with a small xorshift, so that runs repeat on every simulator
  class fa_random;
    longint unsigned state;

    function new(int unsigned seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ {32'h5851_f42d, seed};
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int n);
      return (n <= 1) ? 0 : int'(next() % n);
    endfunction

    function logic [511:0] word();
      logic [511:0] w;
      for (int l = 0; l < 16; l++)
        w[32*l +: 32] = next();
      return w;
    endfunction
  endclass

  // Search one word and pick its winner
  class fa_search;
    logic [63:0] rotated_ax [4];
    logic [63:0] rotated_ay [4];

    function new();
      for (int q = 0; q < 4; q++) begin
        rotated_ax[q] = rotate_sequence(AX, q);
        rotated_ay[q] = rotate_sequence(AY, q);
      end
    endfunction

    function void best(input logic [63:0] window, input bit use_ay, output int score, output logic [1:0] quadrant);
      score = 65;
      quadrant = 0;
      for (int q = 0; q < 4; q++) begin
        int m;
        m = $countones(window ^ (use_ay ? rotated_ay[q] : rotated_ax[q]));
        if (m < score) begin
          score = m;
          quadrant = q[1:0];
        end
      end
    endfunction

    function winner_t search(logic [511:0] previous, logic [511:0] current, logic [3:0] threshold_ax, logic [3:0] threshold_ay);
      logic [127:0] xp, yp, xc, yc;
      logic [255:0] xa, ya;
      winner_t w;
      int best_score;
      w = '0;
      best_score = 1000;
      sign_bits(previous, xp, yp);
      sign_bits(current, xc, yc);
      xa = {xc, xp};
      ya = {yc, yp};
      for (int k = 0; k < 16; k++) begin
        logic [63:0] wx, wy;
        int s_x_ax, s_x_ay, s_y_ax, s_y_ay;
        logic [1:0] q_x_ax, q_x_ay, q_y_ax, q_y_ay;
        if (k <= 8) begin
          wx = xc[8*k +: 64];
          wy = yc[8*k +: 64];
        end else begin
          wx = xa[8*k +: 64];
          wy = ya[8*k +: 64];
        end
        best(wx, 0, s_x_ax, q_x_ax);
        best(wx, 1, s_x_ay, q_x_ay);
        best(wy, 0, s_y_ax, q_y_ax);
        best(wy, 1, s_y_ay, q_y_ay);
        if (s_x_ax <= threshold_ax && s_y_ay <= threshold_ay && s_x_ax + s_y_ay < best_score) begin
          best_score = s_x_ax + s_y_ay;
          w.found = 1;
          w.score = best_score[6:0];
          w.hyp = make_hypothesis(k, 0, q_x_ax, q_y_ay);
        end
        if (s_y_ax <= threshold_ax && s_x_ay <= threshold_ay && s_y_ax + s_x_ay < best_score) begin
          best_score = s_y_ax + s_x_ay;
          w.found = 1;
          w.score = best_score[6:0];
          w.hyp = make_hypothesis(k, 1, q_y_ax, q_x_ay);
        end
      end
      return w;
    endfunction
  endclass

  // Generate the transmit stream through the channel
  class fa_stream;
    fa_random rng;

    // Valid pattern: 0 full rate, 1 five in six, 2 random, 3 two in three, 4 one in three
    int     pattern;
    int     valid_percent;
    longint cycle;
    int     idle_left;
    bit     after_gap;
    int     gap_after [int];

    // Schedule alignment words
    bit          periodic;
    int          next_align;
    hypothesis_t channel;
    int          errors_x;
    int          errors_y;
    int          random_errors;
    int          shot_at [$];
    hypothesis_t shot_hyp [$];
    int          shot_ex [$];
    int          shot_ey [$];
    int          raw_at [$];
    int          raw_lane [$];
    logic [63:0] raw_x [$];
    logic [63:0] raw_y [$];

    logic [511:0] carry_data;
    logic [511:0] carry_mask;
    int count;
    int placed;

    function new(int unsigned seed);
      rng = new(seed);
      pattern = 0;
      valid_percent = 100;
      cycle = 0;
      idle_left = 0;
      after_gap = 0;
      periodic = 0;
      next_align = 0;
      channel = '0;
      errors_x = 0;
      errors_y = 0;
      random_errors = -1;
      carry_data = '0;
      carry_mask = '0;
      count = 0;
      placed = 0;
    endfunction

    // Start periodic sub-frames at word at_word
    function void start_subframes(int at_word, hypothesis_t h);
      periodic = 1;
      next_align = at_word;
      channel = h;
    endfunction

    function void stop_subframes();
      periodic = 0;
    endfunction

    function void inject(int at_word, hypothesis_t h, int ex, int ey);
      shot_at.push_back(at_word);
      shot_hyp.push_back(h);
      shot_ex.push_back(ex);
      shot_ey.push_back(ey);
    endfunction

    // Place given sign bits at a lane, with no channel
    function void inject_signs(int at_word, int lane, logic [63:0] x_signs, logic [63:0] y_signs);
      raw_at.push_back(at_word);
      raw_lane.push_back(lane);
      raw_x.push_back(x_signs);
      raw_y.push_back(y_signs);
    endfunction

    function void gap(int after_word, int idle_cycles);
      gap_after[after_word] = idle_cycles;
    endfunction

    function bit pattern_valid();
      case (pattern)
        1: return (cycle % 6) != 5;
        2: return rng.below(100) < valid_percent;
        3: return (cycle % 3) != 2;
        4: return (cycle % 3) == 0;
        default: return 1;
      endcase
    endfunction

    // Place 32 alignment symbols with sign errors, through the channel
    function void place(inout logic [511:0] data, input hypothesis_t h, input int ex, input int ey);
      logic [63:0] flip_x, flip_y;
      flip_x = '0;
      flip_y = '0;
      for (int e = 0; e < ex && e < 64; e++) begin
        int p;
        do p = rng.below(64); while (flip_x[p]);
        flip_x[p] = 1;
      end
      for (int e = 0; e < ey && e < 64; e++) begin
        int p;
        do p = rng.below(64); while (flip_y[p]);
        flip_y[p] = 1;
      end
      for (int i = 0; i < 32; i++) begin
        logic [7:0] sent;
        logic [7:0] received;
        int position;
        int unsigned magnitudes;
        magnitudes = rng.next();
        sent[7] = AX[2*i+1] ^ flip_x[2*i+1];
        sent[6] = magnitudes[0];
        sent[5] = AX[2*i] ^ flip_x[2*i];
        sent[4] = magnitudes[1];
        sent[3] = AY[2*i+1] ^ flip_y[2*i+1];
        sent[2] = magnitudes[2];
        sent[1] = AY[2*i] ^ flip_y[2*i];
        sent[0] = magnitudes[3];
        received = channel_symbol(sent, h);
        put(data, 4 * h.lane + i, received);
      end
      placed++;
    endfunction

    function void put(inout logic [511:0] data, input int position, input logic [7:0] symbol);
      if (position < 64) begin
        data[8*position +: 8] = symbol;
      end else begin
        carry_data[8*(position-64) +: 8] = symbol;
        carry_mask[8*(position-64) +: 8] = 8'hff;
      end
    endfunction

    function void place_signs(inout logic [511:0] data, input int lane, input logic [63:0] x_signs, input logic [63:0] y_signs);
      for (int i = 0; i < 32; i++) begin
        int unsigned magnitudes;
        magnitudes = rng.next();
        put(data, 4 * lane + i, {x_signs[2*i+1], magnitudes[0], x_signs[2*i], magnitudes[1],
                                 y_signs[2*i+1], magnitudes[2], y_signs[2*i], magnitudes[3]});
      end
      placed++;
    endfunction

    function void next_cycle(output bit valid, output logic [511:0] data);
      cycle++;
      data = rng.word();
      if (idle_left > 0) begin
        idle_left--;
        valid = 0;
        after_gap = (idle_left == 0);
        return;
      end
      // Keep a requested gap exact: the valid pattern never lengthens it
      valid = pattern_valid() || after_gap;
      after_gap = 0;
      if (!valid)
        return;

      // Finish an alignment word that started in the previous word
      data = (data & ~carry_mask) | carry_data;
      carry_mask = '0;
      carry_data = '0;

      if (periodic && count == next_align) begin
        int ex, ey;
        ex = errors_x;
        ey = errors_y;
        if (random_errors >= 0) begin
          ex = rng.below(random_errors + 1);
          ey = rng.below(random_errors + 1);
        end
        place(data, channel, ex, ey);
        next_align += SUBFRAME_WORDS;
      end
      for (int s = 0; s < shot_at.size(); s++) begin
        if (shot_at[s] == count) begin
          place(data, shot_hyp[s], shot_ex[s], shot_ey[s]);
          shot_at.delete(s);
          shot_hyp.delete(s);
          shot_ex.delete(s);
          shot_ey.delete(s);
          s--;
        end
      end
      for (int r = 0; r < raw_at.size(); r++) begin
        if (raw_at[r] == count) begin
          place_signs(data, raw_lane[r], raw_x[r], raw_y[r]);
          raw_at.delete(r);
          raw_lane.delete(r);
          raw_x.delete(r);
          raw_y.delete(r);
          r--;
        end
      end
      if (gap_after.exists(count)) begin
        idle_left = gap_after[count];
        gap_after.delete(count);
      end
      count++;
    endfunction
  endclass

  typedef struct {
    longint      edge_out;
    bit          report;
    hypothesis_t hyp;
    bit          set_locked;
    bit          locked;
    longint      word_edge;
  } sideband_event_t;

  typedef struct {
    longint edge_in;
    int     index;
  } slot_t;

  // Describe the delivery of one mapping. Words from start to stop go out, and
  // each bound is a range where the clock crossing leaves the exact word open.
  typedef struct {
    int          start_lo;
    int          start_hi;
    int          stop_lo;
    int          stop_hi;
    int          stop_canon;
    int          word_a;
    hypothesis_t mapping;
    bit          started;
    bit          stopped;
  } segment_t;

  typedef struct {
    real         time_ns;
    logic [31:0] status;
    logic [31:0] status_alt;
    logic [31:0] lock_count;
    logic [31:0] miss_count;
  } status_entry_t;

  // Model the core domain: search, lock unit, sideband and delivery, one call per clk edge
  class fa_core_model;
    fa_search finder;

    int     errors;
    int     error_limit;
    string  name;

    // Input history
    bit           in_reset;
    bit           checking;
    int           widx;
    logic [511:0] store_data [STORE];
    longint       store_edge [STORE];
    logic [511:0] previous;
    int           idle_run;
    int           last_index;
    longint       last_edge;
    longint       current_edge;

    // Configuration as held in the core
    bit      have_image;
    config_t cfg;
    config_t fabric_image;
    bit      window_open;
    longint  window_lo;
    config_t cand_cfg [$];
    bit      cand_have [$];
    bit      pending_loss;
    bit      pending_remap;
    bit      remap_pushed;

    // Lock unit
    int          state;
    hypothesis_t hyp;
    hypothesis_t reported;
    int          word_a;
    int          check_word;
    int          miss_stop;
    int          miss_run;
    int          miss_run_alt;
    int          acquired;
    int          lost;
    int          missed;
    int          reports;
    int          checks;
    int          detections;
    int          remaps;
    longint      first_word_edge;
    longint      hazard_until;

    // Sideband expectation
    sideband_event_t events [$];
    sideband_event_t recent [$];
    bit          exp_sb_valid;
    hypothesis_t exp_sb_fields;
    bit          exp_sb_locked;
    bit          tol_on;
    bit          tol_target;
    longint      tol_deadline;
    longint      tol_canon;
    longint      exp_report_edge;

    // Output expectation
    slot_t        slots [$];
    segment_t     segments [$];
    bit           slot_now;
    int           slot_index;
    logic [511:0] exp_hold;
    bit           hold_known;
    int           delivered;
    int           last_delivered_index;
    int           last_delivered_lane;

    // Figures
    int sideband_latency;
    int output_latency;

    // One allowed value of each output, to drive a stand-in
    bit           canon_sb_valid;
    hypothesis_t  canon_sb_fields;
    bit           canon_sb_locked;
    bit           canon_dec_valid;
    bit           canon_dec_sof;
    logic [511:0] canon_dec_data;

    // Status history for register reads
    status_entry_t history [$];

    function new(string model_name);
      finder = new();
      name = model_name;
      errors = 0;
      error_limit = 20;
      checking = 0;
      sideband_latency = -1;
      output_latency = -1;
      last_delivered_index = -1;
      last_delivered_lane = 0;
      hold_known = 0;
      exp_hold = '0;
      reports = 0;
      checks = 0;
      detections = 0;
      remaps = 0;
      delivered = 0;
      first_word_edge = -1;
      current_edge = 0;
      recent.delete();
      fabric_image = reset_config();
      history.delete();
      clear(0.0);
      in_reset = 1;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= error_limit)
        $display("ERROR %s edge %0d: %s", name, current_edge, text);
    endfunction

    // Clear the state at a core reset edge
    function void clear(real now);
      widx = 0;
      previous = '0;
      idle_run = 0;
      last_index = -1;
      last_edge = 0;
      have_image = 0;
      cfg = reset_config();
      window_open = 0;
      cand_cfg.delete();
      cand_have.delete();
      pending_loss = 0;
      pending_remap = 0;
      remap_pushed = 0;
      state = HUNT;
      hyp = '0;
      reported = '0;
      word_a = 0;
      check_word = NEVER;
      miss_stop = -1;
      miss_run = 0;
      miss_run_alt = 0;
      acquired = 0;
      lost = 0;
      missed = 0;
      hazard_until = -1;
      events.delete();
      exp_sb_valid = 0;
      exp_sb_fields = '0;
      exp_sb_locked = 0;
      tol_on = 0;
      slots.delete();
      segments.delete();
      last_delivered_index = -1;
      last_delivered_lane = 0;
      record_status(now);
    endfunction

    function logic [31:0] status_word(int run);
      logic [31:0] s;
      s = '0;
      s[0] = (state == LOCKED);
      s[2:1] = state[1:0];
      s[11:8] = reported.lane;
      s[12] = reported.swap;
      s[17:16] = reported.quad_x;
      s[21:20] = reported.quad_y;
      s[27:24] = run[3:0];
      return s;
    endfunction

    function void record_status(real now);
      status_entry_t e;
      e.time_ns = now;
      e.status = status_word(miss_run);
      e.status_alt = status_word((state == LOCKED) ? miss_run : miss_run_alt);
      e.lock_count = {(lost > 65535) ? 16'hffff : lost[15:0], (acquired > 65535) ? 16'hffff : acquired[15:0]};
      e.miss_count = {16'h0, (missed > 65535) ? 16'hffff : missed[15:0]};
      if (history.size() > 0) begin
        status_entry_t l;
        l = history[$];
        if (l.status == e.status && l.status_alt == e.status_alt && l.lock_count == e.lock_count && l.miss_count == e.miss_count)
          return;
      end
      history.push_back(e);
      while (history.size() > 2 && history[1].time_ns < now - 2000.0)
        void'(history.pop_front());
    endfunction

    // Follow configuration images

    function hypothesis_t applied_mapping(config_t c);
      return c.force_enable ? c.force_map : hyp;
    endfunction

    function bit mapping_changes(config_t from, config_t to);
      return (from.force_enable != to.force_enable) || (to.force_enable && from.force_map != to.force_map);
    endfunction

    function int first_word_out_after(int from_index, longint edge_out);
      for (int i = (from_index < widx - 400) ? widx - 400 : from_index; i < widx; i++) begin
        if (i >= 0 && store_edge[i % STORE] + OUTPUT_LATENCY > edge_out)
          return i;
      end
      return widx;
    endfunction

    function int active_segment();
      for (int g = segments.size() - 1; g >= 0; g--)
        if (segments[g].stop_hi == NEVER)
          return g;
      return -1;
    endfunction

    // Take a new image from the fabric, which can land at any edge from lo on
    function void config_write(config_t c, longint lo);
      fabric_image = c;
      if (in_reset)
        return;
      if (!window_open) begin
        window_open = 1;
        window_lo = lo;
        cand_cfg.delete();
        cand_have.delete();
        cand_cfg.push_back(cfg);
        cand_have.push_back(have_image);
      end
      cand_cfg.push_back(c);
      cand_have.push_back(1);

      // Open the tolerance of a loss or remap at once, since it can start before the window closes
      if (state == LOCKED && have_image && cfg.enable && !c.enable && !pending_loss && !pending_remap) begin
        int g;
        pending_loss = 1;
        tol_on = 1;
        tol_target = 0;
        tol_deadline = NEVER;
        tol_canon = NEVER;
        g = active_segment();
        if (g >= 0)
          segments[g].stop_lo = first_word_out_after(segments[g].start_lo, window_lo);
      end else if (state == LOCKED && have_image && c.enable && mapping_changes(cfg, c) && !pending_loss && !pending_remap) begin
        int g;
        g = active_segment();
        pending_remap = 1;
        if (g >= 0) begin
          segment_t n;
          int s;
          segments[g].stop_lo = first_word_out_after(segments[g].start_lo, window_lo);
          // Skip whole sub-frames that the word store no longer holds
          s = segments[g].word_a;
          while (s < widx - STORE / 2)
            s += SUBFRAME_WORDS;
          while (s < widx && store_edge[s % STORE] + START_DEADLINE < window_lo)
            s += SUBFRAME_WORDS;
          n.start_lo = s;
          n.start_hi = NEVER;
          n.stop_lo = NEVER;
          n.stop_hi = NEVER;
          n.stop_canon = NEVER;
          n.word_a = segments[g].word_a;
          n.mapping = applied_mapping(c);
          n.started = 0;
          n.stopped = 0;
          segments.push_back(n);
          remap_pushed = 1;
          remaps++;
        end
      end
    endfunction

    // Apply the last image, which has landed by edge hi
    function void config_settled(longint hi, real now);
      config_t c;
      if (!window_open)
        return;
      c = cand_cfg[$];
      window_open = 0;
      cand_cfg.delete();
      cand_have.delete();

      if (pending_loss) begin
        int g;
        g = active_segment();
        if (g >= 0) begin
          segments[g].stop_hi = first_word_out_after(segments[g].start_lo, hi + START_LEAD);
          segments[g].stop_canon = first_word_out_after(segments[g].start_lo, hi + START_LEAD - 1);
          if (segments[g].stop_lo > segments[g].stop_hi)
            segments[g].stop_lo = segments[g].stop_hi;
        end
        tol_deadline = hi + GAP_FALL_BOUND;
        tol_canon = hi + 2;
        state = HUNT;
        lost++;
        miss_run_alt = miss_run;
        miss_run = 0;
      end else if (pending_remap && remap_pushed) begin
        int g;
        // Close the replaced segment and fix the start of the remap segment after it
        g = segments.size() - 2;
        if (g >= 0) begin
          int s;
          segments[g].stop_hi = first_word_out_after(segments[g].start_lo, hi + START_LEAD);
          segments[g].stop_canon = first_word_out_after(segments[g].start_lo, hi + START_LEAD - 1);
          if (segments[g].stop_lo > segments[g].stop_hi)
            segments[g].stop_lo = segments[g].stop_hi;
          s = segments[$].start_lo;
          while (s < widx && store_edge[s % STORE] + START_DEADLINE < hi)
            s += SUBFRAME_WORDS;
          segments[$].start_hi = s;
        end
      end else if (!c.enable && state != LOCKED) begin
        state = HUNT;
      end
      pending_loss = 0;
      pending_remap = 0;
      remap_pushed = 0;
      cfg = c;
      have_image = 1;
      record_status(now);
    endfunction

    // Run the lock unit

    function int limit_of(config_t c);
      return (c.miss_limit == 0) ? 1 : int'(c.miss_limit);
    endfunction

    // Code what the lock unit does with word i under one image, to find stimulus hazards
    function int decision(config_t c, bit have, int i, winner_t w);
      bit on;
      on = have && c.enable;
      case (state)
        HUNT:
          return (on && w.found) ? (32'h1000 | int'(w.hyp)) : 0;
        CONFIRM1, CONFIRM2:
          if (i != check_word)
            return 0;
          else if (!on)
            return 2;
          else if (w.found && w.hyp == hyp)
            return (state == CONFIRM2) ? (32'h4000 | int'(c.force_enable) << 9 | int'(c.force_map)) : 3;
          else
            return 4;
        default:
          if (i != check_word)
            return 0;
          else if (!on)
            return 5;
          else if (w.found && w.hyp.lane == hyp.lane && w.hyp.swap == hyp.swap)
            return 6;
          else if (miss_run + 1 >= limit_of(c))
            return 7;
          else
            return 8;
      endcase
    endfunction

    function void report(longint t, hypothesis_t h, bit set_locked, bit locked_value);
      sideband_event_t e;
      e.edge_out = t + SIDEBAND_LATENCY;
      e.report = 1;
      e.hyp = h;
      e.set_locked = set_locked;
      e.locked = locked_value;
      e.word_edge = t;
      events.push_back(e);
      reported = h;
      reports++;
    endfunction

    function void locked_level(longint t, bit value);
      sideband_event_t e;
      e.edge_out = t + SIDEBAND_LATENCY;
      e.report = 0;
      e.hyp = '0;
      e.set_locked = 1;
      e.locked = value;
      e.word_edge = t;
      events.push_back(e);
    endfunction

    function void stop_all(int stop);
      foreach (segments[g]) begin
        if (segments[g].stop_lo > stop)
          segments[g].stop_lo = stop;
        if (segments[g].stop_hi > stop)
          segments[g].stop_hi = stop;
        if (segments[g].stop_canon > stop)
          segments[g].stop_canon = stop;
      end
    endfunction

    function void acquire(int i, longint t);
      segment_t n;
      int s;
      longint sampled;
      state = LOCKED;
      miss_run = 0;
      miss_run_alt = 0;
      acquired++;
      sampled = t + SIDEBAND_LATENCY;
      s = word_a;
      while (s + SUBFRAME_WORDS <= i && store_edge[s % STORE] + START_DEADLINE < sampled)
        s += SUBFRAME_WORDS;
      // Skip a sub-frame that begins on the word whose miss ended the last lock. Under a forced
      // lane nothing else blocks it, and the stop rule takes precedence over the start rule.
      if (s == miss_stop)
        s += SUBFRAME_WORDS;
      n.start_lo = s;
      n.start_hi = s;
      n.stop_lo = NEVER;
      n.stop_hi = NEVER;
      n.stop_canon = NEVER;
      n.word_a = word_a;
      n.mapping = applied_mapping(cfg);
      n.started = 0;
      n.stopped = 0;
      segments.push_back(n);
    endfunction

    function void lock_unit(int i, longint t, winner_t w);
      bit on;
      on = have_image && cfg.enable;
      case (state)
        HUNT: begin
          if (on && w.found) begin
            if (t <= hazard_until)
              fail($sformatf("stimulus hazard: winner at word %0d right after a gap loss", i));
            hyp = w.hyp;
            word_a = (w.hyp.lane >= 9) ? i - 1 : i;
            check_word = i + SUBFRAME_WORDS;
            detections++;
            report(t, w.hyp, 0, 0);
            state = CONFIRM1;
          end
        end
        CONFIRM1, CONFIRM2: begin
          if (i == check_word) begin
            checks++;
            if (on && w.found && w.hyp == hyp) begin
              if (state == CONFIRM1) begin
                report(t, w.hyp, 0, 0);
                state = CONFIRM2;
                check_word += SUBFRAME_WORDS;
              end else begin
                report(t, w.hyp, 1, 1);
                check_word += SUBFRAME_WORDS;
                acquire(i, t);
              end
            end else begin
              state = HUNT;
            end
          end
        end
        default: begin
          if (i == check_word) begin
            checks++;
            check_word += SUBFRAME_WORDS;
            if (on && w.found && w.hyp.lane == hyp.lane && w.hyp.swap == hyp.swap) begin
              report(t, w.hyp, 0, 0);
              miss_run = 0;
            end else begin
              miss_run++;
              missed++;
              if (miss_run >= limit_of(cfg)) begin
                state = HUNT;
                lost++;
                miss_run_alt = miss_run;
                miss_run = 0;
                locked_level(t, 0);
                miss_stop = i - ((hyp.lane >= 9) ? 1 : 0);
                stop_all(miss_stop);
              end
            end
          end
        end
      endcase
    endfunction

    // Take the word sampled at edge t

    function void clock_edge(longint t, bit reset_edge, bit valid, logic [511:0] data, real now);
      current_edge = t;
      if (reset_edge) begin
        if (!in_reset)
          clear(now);
        in_reset = 1;
        checking = 1;
        return;
      end
      if (in_reset) begin
        in_reset = 0;
        clear(now);
        // Expect the fabric to send its image again when the core leaves reset
        config_write(fabric_image, t);
      end

      if (valid) begin
        int i;
        winner_t w;
        slot_t s;
        i = widx;
        store_data[i % STORE] = data;
        store_edge[i % STORE] = t;
        if (i == 0)
          first_word_edge = t;
        w = finder.search(previous, data, cfg.threshold_ax, cfg.threshold_ay);
        if (window_open) begin
          int code0;
          code0 = decision(cand_cfg[0], cand_have[0], i, w);
          for (int c = 1; c < cand_cfg.size(); c++) begin
            winner_t wc;
            wc = finder.search(previous, data, cand_cfg[c].threshold_ax, cand_cfg[c].threshold_ay);
            if (decision(cand_cfg[c], cand_have[c], i, wc) != code0)
              fail($sformatf("stimulus hazard: word %0d is decided while a configuration lands", i));
          end
        end
        previous = data;
        widx++;
        idle_run = 0;
        last_index = i;
        last_edge = t;
        s.edge_in = t;
        s.index = i;
        slots.push_back(s);
        lock_unit(i, t, w);
      end else if (widx > 0) begin
        idle_run++;
        if (idle_run == GAP_LIMIT + 1 && state == LOCKED && !pending_loss) begin
          state = HUNT;
          lost++;
          miss_run_alt = miss_run;
          miss_run = 0;
          tol_on = 1;
          tol_target = 0;
          tol_deadline = t + GAP_FALL_BOUND;
          tol_canon = t + 3;
          hazard_until = t + GAP_FALL_BOUND;
          stop_all(last_index - 1);
        end
      end
      record_status(now);
    endfunction

    // Expect the outputs sampled at edge t

    function bit in_segment(int g, int i);
      return i >= segments[g].start_lo && i < segments[g].stop_hi;
    endfunction

    function logic [511:0] expected_data(int g, int i);
      if (segments[g].mapping.lane != 0 && i + 1 >= widx) begin
        fail($sformatf("model: word %0d goes out before word %0d entered", i, i + 1));
        return '0;
      end
      return aligned_word(store_data[i % STORE], store_data[(i + 1) % STORE], segments[g].mapping);
    endfunction

    // A delivery at a higher lane position may not begin within three words of the last delivered word
    function bit start_blocked(int g, int i);
      return last_delivered_index >= 0 && segments[g].mapping.lane > last_delivered_lane &&
             i - last_delivered_index < 3;
    endfunction

    function bit expected_sof(int g, int i);
      return ((i - segments[g].word_a) % SUBFRAME_WORDS) == 0;
    endfunction

    function void evaluate(longint t);
      current_edge = t;
      exp_sb_valid = 0;
      if (!checking)
        return;
      while (events.size() > 0 && events[0].edge_out < t)
        void'(events.pop_front());
      if (events.size() > 0 && events[0].edge_out == t) begin
        sideband_event_t e;
        e = events.pop_front();
        if (e.report) begin
          exp_sb_valid = 1;
          exp_sb_fields = e.hyp;
          exp_report_edge = e.word_edge;
          recent.push_back(e);
          if (recent.size() > 8)
            void'(recent.pop_front());
        end
        if (e.set_locked) begin
          exp_sb_locked = e.locked;
          tol_on = 0;
        end
      end
      if (tol_on && t >= tol_deadline) begin
        exp_sb_locked = tol_target;
        tol_on = 0;
      end
      canon_sb_valid = exp_sb_valid;
      canon_sb_fields = exp_sb_fields;
      canon_sb_locked = (tol_on && t >= tol_canon) ? tol_target : exp_sb_locked;

      // Find the output slot of the word that entered D edges ago
      slot_now = 0;
      while (slots.size() > 0 && slots[0].edge_in + OUTPUT_LATENCY < t)
        void'(slots.pop_front());
      if (slots.size() > 0 && slots[0].edge_in + OUTPUT_LATENCY == t) begin
        slot_t s;
        s = slots.pop_front();
        slot_now = 1;
        slot_index = s.index;
      end
      while (segments.size() > 1 && slot_now && segments[0].stop_hi <= slot_index && segments[0].stop_hi != NEVER)
        void'(segments.pop_front());

      // Move a blocked start to the next sub-frame
      if (slot_now) begin
        foreach (segments[g]) begin
          if (!segments[g].started && slot_index == segments[g].start_lo && start_blocked(g, slot_index)) begin
            if (segments[g].start_hi == NEVER || segments[g].start_hi == segments[g].start_lo) begin
              segments[g].start_lo += SUBFRAME_WORDS;
              if (segments[g].start_hi != NEVER)
                segments[g].start_hi += SUBFRAME_WORDS;
            end else begin
              segments[g].start_lo = segments[g].start_hi;
            end
          end
        end
      end

      canon_dec_valid = 0;
      canon_dec_sof = 0;
      canon_dec_data = exp_hold;
      if (slot_now) begin
        foreach (segments[g]) begin
          int start;
          start = segments[g].start_hi == NEVER ? segments[g].start_lo : segments[g].start_hi;
          if (slot_index >= start && slot_index < segments[g].stop_canon) begin
            canon_dec_valid = 1;
            canon_dec_sof = expected_sof(g, slot_index);
            canon_dec_data = expected_data(g, slot_index);
          end
        end
      end
    endfunction

    function string lanes_differ(logic [511:0] got, logic [511:0] want);
      string s;
      s = "";
      for (int l = 0; l < 16; l++)
        if (got[32*l +: 32] !== want[32*l +: 32])
          s = {s, $sformatf(" lane%0d %08h/%08h", l, got[32*l +: 32], want[32*l +: 32])};
      return s;
    endfunction

    function void compare(longint t, bit sb_valid, bit sb_locked, hypothesis_t sb_fields,
                          bit dec_valid, bit dec_sof, logic [511:0] dec_data);
      current_edge = t;
      if (!checking)
        return;

      // Compare the sideband
      if (sb_valid !== exp_sb_valid) begin
        if (sb_valid === 1'b1) begin
          string near;
          near = "";
          foreach (events[e])
            if (events[e].report && events[e].edge_out <= t + 4)
              near = $sformatf(" (a report of %s is due at edge %0d)", hyp_text(events[e].hyp), events[e].edge_out);
          foreach (recent[e])
            if (recent[e].edge_out >= t - 4)
              near = $sformatf(" (a report of %s was due at edge %0d)", hyp_text(recent[e].hyp), recent[e].edge_out);
          fail($sformatf("sb_valid high with %s, no report expected%s", hyp_text(sb_fields), near));
        end else begin
          fail($sformatf("sb_valid low, report of %s expected", hyp_text(exp_sb_fields)));
        end
      end
      if (sb_fields !== exp_sb_fields)
        fail($sformatf("sideband fields %s, expected %s", hyp_text(sb_fields), hyp_text(exp_sb_fields)));
      if (sb_valid === 1'b1 && exp_sb_valid) begin
        int latency;
        latency = int'(t - exp_report_edge);
        if (latency > sideband_latency)
          sideband_latency = latency;
      end
      if (tol_on) begin
        if (sb_locked === tol_target) begin
          exp_sb_locked = tol_target;
          tol_on = 0;
        end else if (sb_locked !== exp_sb_locked) begin
          fail($sformatf("sb_locked %b, expected %b or %b", sb_locked, exp_sb_locked, tol_target));
        end
      end else if (sb_locked !== exp_sb_locked) begin
        fail($sformatf("sb_locked %b, expected %b", sb_locked, exp_sb_locked));
      end

      // Compare the decoder output
      if (!slot_now) begin
        if (dec_valid !== 1'b0)
          fail("dec_valid high in a cycle whose input was idle or not delivered");
      end else if (dec_valid === 1'b1) begin
        bit matched;
        string why;
        matched = 0;
        why = "";
        foreach (segments[g]) begin
          if (!matched && in_segment(g, slot_index) && !segments[g].stopped) begin
            bit may_start;
            may_start = segments[g].started || slot_index == segments[g].start_lo ||
                        (segments[g].start_hi != NEVER && slot_index >= segments[g].start_hi);
            if (may_start) begin
              logic [511:0] want;
              bit sof;
              want = expected_data(g, slot_index);
              sof = expected_sof(g, slot_index);
              if (dec_data === want && dec_sof === sof) begin
                matched = 1;
                segments[g].started = 1;
                last_delivered_index = slot_index;
                last_delivered_lane = segments[g].mapping.lane;
                for (int h = 0; h < g; h++)
                  segments[h].stopped = 1;
              end else begin
                why = $sformatf("%s; mapping %s sof %b/%b%s", why, hyp_text(segments[g].mapping), dec_sof, sof,
                                lanes_differ(dec_data, want));
              end
            end
          end
        end
        if (!matched) begin
          fail($sformatf("output word %0d (input word %0d at edge %0d) not as expected%s", slot_index,
                         slot_index, t - OUTPUT_LATENCY, why == "" ? ": no delivery expected" : why));
        end else begin
          delivered++;
          if (output_latency < 0)
            output_latency = int'(t - store_edge[slot_index % STORE]);
        end
        exp_hold = dec_data;
        hold_known = 1;
      end else begin
        foreach (segments[g]) begin
          if (in_segment(g, slot_index) && !segments[g].stopped) begin
            int start;
            start = segments[g].start_hi == NEVER ? NEVER : segments[g].start_hi;
            if (segments[g].started && slot_index >= segments[g].stop_lo)
              segments[g].stopped = 1;
            else if ((segments[g].started || slot_index >= start) && slot_index < segments[g].stop_lo)
              fail($sformatf("output word of input word %0d (edge %0d) missing, mapping %s", slot_index,
                             t - OUTPUT_LATENCY, hyp_text(segments[g].mapping)));
          end
        end
      end
      if (dec_valid !== 1'b1) begin
        if (dec_sof !== 1'b0)
          fail("dec_sof high without dec_valid");
        // Take the first value of dec_data as seen, since it has no reset value
        if (!hold_known) begin
          exp_hold = dec_data;
          hold_known = 1;
        end
        if (dec_data !== exp_hold)
          fail($sformatf("dec_data changed without dec_valid:%s", lanes_differ(dec_data, exp_hold)));
      end
    endfunction

    // List the status entries that a register read may show
    function void status_options(real from_ns, real to_ns, output status_entry_t options [$]);
      options.delete();
      for (int e = 0; e < history.size(); e++) begin
        real ends;
        ends = (e + 1 < history.size()) ? history[e+1].time_ns : 1.0e30;
        if (ends >= from_ns && history[e].time_ns <= to_ns)
          options.push_back(history[e]);
      end
    endfunction
  endclass

  // Model the register file of the fabric domain
  class fa_register_model;
    config_t regs;

    function new();
      regs = reset_config();
    endfunction

    function void reset();
      regs = reset_config();
    endfunction

    function bit is_error(logic [11:0] address, logic [2:0] size);
      return size != 3'b010 || address[1:0] != 2'b00 || address >= 12'h020;
    endfunction

    function bit is_writable(logic [11:0] address);
      return address == 12'h004 || address == 12'h008 || address == 12'h00c || address == 12'h010;
    endfunction

    function void write(logic [11:0] address, logic [31:0] data);
      case (address)
        12'h004: regs.enable = data[0];
        12'h008: begin
          regs.threshold_ax = data[3:0];
          regs.threshold_ay = data[11:8];
        end
        12'h00c: regs.miss_limit = data[3:0];
        12'h010: begin
          regs.force_enable = data[0];
          regs.force_map.lane = data[7:4];
          regs.force_map.swap = data[8];
          regs.force_map.quad_x = data[13:12];
          regs.force_map.quad_y = data[17:16];
        end
        default: ;
      endcase
    endfunction

    // Read RW registers and ID, since the rest come from the core
    function logic [31:0] read(logic [11:0] address);
      logic [31:0] d;
      d = '0;
      case (address)
        12'h000: d = 32'h4641_0100;
        12'h004: d[0] = regs.enable;
        12'h008: begin
          d[3:0] = regs.threshold_ax;
          d[11:8] = regs.threshold_ay;
        end
        12'h00c: d[3:0] = regs.miss_limit;
        12'h010: begin
          d[0] = regs.force_enable;
          d[7:4] = regs.force_map.lane;
          d[8] = regs.force_map.swap;
          d[13:12] = regs.force_map.quad_x;
          d[17:16] = regs.force_map.quad_y;
        end
        default: ;
      endcase
      return d;
    endfunction
  endclass

endpackage
