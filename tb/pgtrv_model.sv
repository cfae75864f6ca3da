package pgtrv_model_pkg;

  localparam int unsigned TIME_MASK   = 32'h003F_FFFF;
  localparam int unsigned HALF_WRAP   = 32'h0020_0000;
  localparam int          STEP_WINDOW = 40960;
  localparam int unsigned COUNT_MAX   = 65535;
  localparam int unsigned TOTAL_MAX   = 32'h00FF_FFFF;
  localparam longint      SAD_MAX     = 64'h0000_0000_FFFF_FFFF;

  // SIGNED 22-BIT DIFFERENCE
  function automatic int time_diff(int unsigned a, int unsigned b);
    int unsigned d;
    d = (a - b) & TIME_MASK;
    if (d >= HALF_WRAP)
      return int'(d) - int'(TIME_MASK + 1);
    return int'(d);
  endfunction

  function automatic int unsigned sat_inc(int unsigned v, int unsigned limit);
    return (v >= limit) ? limit : v + 1;
  endfunction

  // RF TRACKER
  class rf_tracker_model;
    bit          have_prev;
    int unsigned t_prev;
    int unsigned period;       // F, 64 periods in 1/16 count
    bit          locked;
    int          rejects;
    int unsigned t_rf;
    int unsigned recip_active;
    bit          active_valid;
    int unsigned recip_pending;
    bit          pending_valid;
    int unsigned glitches;

    function new();
      reset();
      glitches = 0;
    endfunction

    function void reset();
      have_prev     = 0;
      t_prev        = 0;
      period        = 0;
      locked        = 0;
      rejects       = 0;
      t_rf          = 0;
      recip_active  = 0;
      active_valid  = 0;
      recip_pending = 0;
      pending_valid = 0;
    endfunction

    static function int unsigned reciprocal(int unsigned f);
      longint unsigned q;
      if (f == 0)
        return 32'h00FF_FFFF;
      q = (64'd1 << 42) / longint'(f);
      if (q > 64'h00FF_FFFF)
        q = 64'h00FF_FFFF;
      return int'(q);
    endfunction

    // one crossing word in merged order
    function void crossing(int unsigned t, int unsigned count);
      int unsigned d;
      int          p;
      int          diff;
      int          step;
      bit          accept;

      if (!have_prev) begin
        have_prev = 1;
        t_prev    = t;
        return;
      end

      d = (t - t_prev) & TIME_MASK;
      if (!locked) begin
        accept = (count == 64) && (d >= 16384) && (d <= 65535);
      end else begin
        p    = int'(period >> 4);
        diff = int'(d) - p;
        if (diff < 0)
          diff = -diff;
        accept = (count == 64) && (diff <= (p >> 5));
      end

      if (accept) begin
        if (!locked) begin
          period = (d << 4) & 32'h000F_FFFF;
          locked = 1;
        end else begin
          step   = int'(d << 4) - int'(period);
          period = (period + (step >>> 3)) & 32'h000F_FFFF;
        end
        if (pending_valid) begin
          recip_active = recip_pending;
          active_valid = 1;
        end
        t_rf          = t;
        recip_pending = reciprocal(period);
        pending_valid = 1;
        rejects       = 0;
      end else begin
        glitches++;
        if (locked) begin
          rejects++;
          if (rejects >= 4) begin
            locked        = 0;
            pending_valid = 0;
            active_valid  = 0;
            rejects       = 0;
          end
        end
      end
      t_prev = t;
    endfunction

    // bin of a hit, or -1 without a valid reciprocal
    function int bin_of(int unsigned t, logic [15:0] offset);
      int unsigned off22;
      int unsigned d;
      longint      delta;
      longint      product;
      if (!active_valid)
        return -1;
      off22 = {{16{offset[15]}}, offset} & TIME_MASK;
      d     = (t - off22 - t_rf) & TIME_MASK;
      delta = longint'(d);
      if (d >= HALF_WRAP)
        delta = delta - longint'(TIME_MASK + 1);
      product = delta * longint'(recip_active);
      return int'((product >> 24) & 64'hFF);
    endfunction
  endclass

  // ONE MERGED WORD
  class stream_word;
    longint      stamp;        // unwrapped time, counts
    int          chan;
    int          lane;
    logic [31:0] word;
    bit          poison;       // sent where its fate is uncertain
    int          seq;
  endclass

  // ONE HISTOGRAMMED HIT
  class counted_hit;
    longint stamp;
    int     det;
    int     bin;
  endclass

  // FIT OUTCOME OF ONE SPOT
  class spot_result;
    logic [63:0] word;
    logic [15:0] flags;        // [7:0] valid, [15:8] exceed
    int          exceed_count;
    int unsigned total[8];
    int          min_shift[8];
    longint      sad[8][32];
    int          spot_index;
    bit          trip;
    logic [7:0]  ignore;       // detectors whose bytes are not predicted
  endclass

  // DATAPATH MODEL
  class pgtrv_model;
    // configuration
    bit          dp_en;
    logic [7:0]  chan_en;
    logic [15:0] offset[8];
    int unsigned ewin_lo[8];
    int unsigned ewin_hi[8];
    int unsigned min_count;
    int unsigned tol;
    int unsigned nmin;

    logic [15:0] ref_mem[8][1024];

    rf_tracker_model tracker;

    // counters
    int unsigned hit_count;
    int unsigned gate_drop;
    int unsigned phase_drop;
    int unsigned both_drop;    // no phase and outside the window
    int unsigned drop[9];
    int unsigned poison_hits;  // hits whose fate is not predicted
    int unsigned uncertain_hits; // of those, hits that the chip may histogram
    int unsigned disabled_hits;
    int unsigned dropped_hits; // hits among the out-of-step words
    int unsigned unqueued_hits; // hits of disabled channels
    int          issue_index;
    int          last_index[2][512];
    int          last_half[2][512];
    int          spacing[2][5];   // [same half][spacing] of hits to one word
    int unsigned spots;

    stream_word  pending[$];
    longint      tail[9];       // last queued stamp of each channel, markers included
    counted_hit  log[$];
    int          seq;

    function new();
      tracker = new();
      seq     = 0;
      chip_reset();
      for (int d = 0; d < 8; d++)
        for (int k = 0; k < 1024; k++)
          ref_mem[d][k] = 16'h0000;
    endfunction

    function void chip_reset();
      dp_en   = 0;
      chan_en = 8'hFF;
      for (int d = 0; d < 8; d++) begin
        offset[d]  = 16'h0000;
        ewin_lo[d] = 1;
        ewin_hi[d] = 1023;
      end
      min_count     = 256;
      tol           = 16;
      nmin          = 1;
      hit_count     = 0;
      gate_drop     = 0;
      phase_drop    = 0;
      both_drop     = 0;
      poison_hits   = 0;
      uncertain_hits = 0;
      disabled_hits = 0;
      dropped_hits  = 0;
      unqueued_hits = 0;
      issue_index   = 0;
      for (int p = 0; p < 2; p++)
        for (int a = 0; a < 512; a++) begin
          last_index[p][a] = -100;
          last_half[p][a]  = 0;
        end
      for (int h = 0; h < 2; h++)
        for (int s = 0; s < 5; s++)
          spacing[h][s] = 0;
      spots         = 0;
      for (int c = 0; c < 9; c++)
        drop[c] = 0;
      tracker.reset();
      tracker.glitches = 0;
      log.delete();
      for (int c = 0; c < 9; c++)
        tail[c] = -(longint'(1) << 40);
    endfunction

    function void dp_reset();
      tracker.reset();
      log.delete();
    endfunction

    // REFERENCE WINDOW
    function void ref_write(int unsigned address, logic [31:0] data);
      int det;
      int k;
      det = (address >> 9) & 7;
      k   = (address & 9'h1FF) << 1;
      ref_mem[det][k]     = data[15:0];
      ref_mem[det][k + 1] = data[31:16];
    endfunction

    function logic [31:0] ref_read(int unsigned address);
      int det;
      int k;
      det = (address >> 9) & 7;
      k   = (address & 9'h1FF) << 1;
      return {ref_mem[det][k + 1], ref_mem[det][k]};
    endfunction

    // LINK FRAME ARRIVAL
    function void frame_in(logic [31:0] words[17], longint stamps[17], logic [16:0] poison);
      int unsigned rf_t;
      int          diff;
      bit          dropped;
      int          kept;
      stream_word  w;

      rf_t = words[16][31:10];
      for (int d = 0; d < 8; d++) begin
        if (!chan_en[d]) begin
          for (int l = 0; l < 2; l++)
            if (words[2 * d + l][9:0] != 0 && !poison[2 * d + l])
              unqueued_hits++;
          continue;
        end
        kept = 0;
        for (int l = 0; l < 2; l++) begin
          diff    = time_diff(words[2 * d + l][31:10], rf_t);
          dropped = (diff > STEP_WINDOW) || (diff < -STEP_WINDOW);
          if (dropped) begin
            drop[d]     = sat_inc(drop[d], COUNT_MAX);
            if (words[2 * d + l][9:0] != 0 && !poison[2 * d + l])
              dropped_hits++;
          end else begin
            kept++;
            tail[d] = stamps[2 * d + l];
          end
          if (!dropped && words[2 * d + l][9:0] != 0) begin
            w        = new();
            w.stamp  = stamps[2 * d + l];
            w.chan   = d;
            w.lane   = l;
            w.word   = words[2 * d + l];
            w.poison = poison[2 * d + l];
            w.seq    = seq++;
            insert_word(w);
          end
        end
        // a marker 40,960 counts before RF stands in for a wholly dropped frame
        if (kept == 0)
          tail[d] = stamps[16] - STEP_WINDOW;
      end
      tail[8] = stamps[16];
      if (words[16][9:0] != 0) begin
        w        = new();
        w.stamp  = stamps[16];
        w.chan   = 8;
        w.lane   = 0;
        w.word   = words[16];
        w.poison = poison[16];
        w.seq    = seq++;
        insert_word(w);
      end
    endfunction

    static function bit word_before(stream_word a, stream_word b);
      if (a.stamp != b.stamp)
        return a.stamp < b.stamp;
      if (a.chan != b.chan)
        return a.chan < b.chan;
      if (a.lane != b.lane)
        return a.lane < b.lane;
      return a.seq < b.seq;
    endfunction

    function void insert_word(stream_word w);
      int i;
      i = pending.size();
      while (i > 0 && word_before(w, pending[i - 1]))
        i--;
      pending.insert(i, w);
    endfunction

    // MERGED STREAM UP TO A STAMP
    function void process_until(longint limit);
      stream_word w;
      while (pending.size() > 0 && pending[0].stamp < limit) begin
        w = pending.pop_front();
        process_word(w);
      end
    endfunction

    // With the link silent the merger issues a word only when every other live channel
    // holds a later one, so the last words of each channel stay in the queues.
    function void process_issuable();
      stream_word w;
      bit         ok;
      while (pending.size() > 0) begin
        w  = pending[0];
        ok = 1;
        for (int c = 0; c < 9; c++) begin
          if (c == w.chan || (c < 8 && !chan_en[c]))
            continue;
          if (!(w.stamp < tail[c] || (w.stamp == tail[c] && w.chan < c)))
            ok = 0;
        end
        if (!ok)
          break;
        void'(pending.pop_front());
        process_word(w);
      end
    endfunction

    // link reset with the links silent: what the merger could issue has left, the rest
    // is emptied with the queues
    function void link_reset();
      process_issuable();
      pending.delete();
      for (int c = 0; c < 9; c++)
        tail[c] = -(longint'(1) << 40);
    endfunction

    function void process_word(stream_word w);
      int          det;
      int          bin;
      int unsigned t;
      int unsigned e;
      bit          in_window;
      counted_hit  h;

      t = w.word[31:10];
      issue_index++;
      if (w.chan == 8) begin
        tracker.crossing(t, w.word[9:0]);
        return;
      end
      det = w.chan;
      e   = w.word[9:0];
      if (w.poison) begin
        poison_hits++;
        if (e >= ewin_lo[det] && e <= ewin_hi[det])
          uncertain_hits++;
        return;
      end
      if (!dp_en) begin
        disabled_hits++;
        return;
      end
      bin       = tracker.bin_of(t, offset[det]);
      in_window = (e >= ewin_lo[det]) && (e <= ewin_hi[det]);
      if (bin < 0 && !in_window) begin
        both_drop++;
      end else if (bin < 0) begin
        phase_drop++;
      end else if (!in_window) begin
        gate_drop++;
      end else begin
        hit_count++;
        note_spacing(det, bin);
        h       = new();
        h.stamp = w.stamp;
        h.det   = det;
        h.bin   = bin;
        log.push_back(h);
      end
    endfunction

    // hits to one histogram word close together in the merged stream
    function void note_spacing(int det, int bin);
      int pipe;
      int address;
      int gap;
      pipe    = det >> 2;
      address = ((det >> 1) & 1) * 256 + bin;
      gap     = issue_index - last_index[pipe][address];
      if (gap >= 1 && gap <= 4)
        spacing[(last_half[pipe][address] == (det & 1)) ? 1 : 0][gap]++;
      last_index[pipe][address] = issue_index;
      last_half[pipe][address]  = det & 1;
    endfunction

    // SWAP
    // Splits the counted hits at the swap. With totals from the chip the split is the
    // prefix whose per-detector counts equal them, else all hits stamped before limit.
    function bit take_spot(bit by_totals, int unsigned chip_total[8], longint limit, logic [7:0] ignore,
                           output int unsigned hist[8][256], output int unsigned total[8],
                           output longint split_before, output longint split_after);
      int unsigned count[8];
      int          k;
      bit          found;

      for (int d = 0; d < 8; d++) begin
        count[d] = 0;
        total[d] = 0;
        for (int b = 0; b < 256; b++)
          hist[d][b] = 0;
      end
      found = 0;
      k     = 0;
      if (by_totals) begin
        for (k = 0; k <= log.size(); k++) begin
          found = 1;
          for (int d = 0; d < 8; d++)
            if (!ignore[d] && count[d] != chip_total[d] && !(chip_total[d] == TOTAL_MAX && count[d] >= TOTAL_MAX))
              found = 0;
          if (found || k == log.size())
            break;
          count[log[k].det]++;
        end
      end else begin
        while (k < log.size() && log[k].stamp < limit)
          k++;
        found = 1;
      end
      if (!found)
        return 0;

      split_before = (k > 0) ? log[k - 1].stamp : -1;
      split_after  = (k < log.size()) ? log[k].stamp : -1;
      for (int i = 0; i < k; i++) begin
        hist[log[0].det][log[0].bin] = (hist[log[0].det][log[0].bin] >= COUNT_MAX) ?
                                       COUNT_MAX : hist[log[0].det][log[0].bin] + 1;
        total[log[0].det] = sat_inc(total[log[0].det], TOTAL_MAX);
        void'(log.pop_front());
      end
      spots++;
      return 1;
    endfunction

    // FIT AND RESULT WORD
    function spot_result fit(int unsigned hist[8][256], int unsigned total[8]);
      spot_result r;
      longint     sad;
      longint     expected;
      int         m;
      int         k;

      r = new();
      r.word         = 64'h0;
      r.flags        = 16'h0;
      r.exceed_count = 0;
      r.ignore       = 8'h00;
      for (int det = 0; det < 8; det++) begin
        r.total[det] = total[det];
        for (int s = 0; s < 32; s++) begin
          sad = 0;
          for (int bin = 0; bin < 256; bin++) begin
            k        = (4 * bin + s - 16 + 1024) % 1024;
            expected = (longint'(total[det]) * longint'(ref_mem[det][k])) >>> 16;
            expected = expected & 64'hFF_FFFF;
            if (longint'(hist[det][bin]) >= expected)
              sad += longint'(hist[det][bin]) - expected;
            else
              sad += expected - longint'(hist[det][bin]);
            if (sad > SAD_MAX)
              sad = SAD_MAX;
          end
          r.sad[det][s] = sad;
        end

        m = 0;
        for (int s = 1; s < 32; s++)
          if (r.sad[det][s] < r.sad[det][m])
            m = s;
        r.min_shift[det] = m;

        judge(r, det, min_count, tol);
      end
      count_trip(r, nmin);
      return r;
    endfunction

    // result byte and flags of one detector from its SAD values
    static function void judge(spot_result r, int det, int unsigned least, int unsigned tolerance);
      longint a;
      longint b;
      longint c;
      longint n;
      longint dd;
      longint delta8;
      longint shift;
      int     m;
      bit     valid;
      bit     exceed;
      m     = r.min_shift[det];
      shift = 0;
      if (m >= 1 && m <= 30) begin
        a  = r.sad[det][m - 1];
        b  = r.sad[det][m];
        c  = r.sad[det][m + 1];
        n  = 4 * (a - c);
        dd = a - 2 * b + c;
        if (n >= 0)
          delta8 = (2 * n + dd) / (2 * dd);
        else
          delta8 = -((-2 * n + dd) / (2 * dd));
        shift = 8 * (16 - m) - delta8;
      end
      valid  = (r.total[det] >= least) && (m >= 1) && (m <= 30);
      exceed = (r.total[det] >= least) &&
               ((m == 0) || (m == 31) || (shift > longint'(tolerance)) || (-shift > longint'(tolerance)));
      r.word[8 * det +: 8] = valid ? shift[7:0] : 8'h80;
      r.flags[det]         = valid;
      r.flags[8 + det]     = exceed;
    endfunction

    static function void count_trip(spot_result r, int unsigned least);
      r.exceed_count = 0;
      for (int det = 0; det < 8; det++)
        if (r.flags[8 + det])
          r.exceed_count++;
      r.trip = (r.exceed_count >= int'(least));
    endfunction

    // histogram word as the window returns it
    static function logic [31:0] hist_word(int unsigned hist[8][256], int unsigned address);
      int pair;
      int bin;
      pair = (address >> 8) & 3;
      bin  = address & 8'hFF;
      return {hist[2 * pair + 1][bin][15:0], hist[2 * pair][bin][15:0]};
    endfunction
  endclass

endpackage
