package pgtrv_traffic_pkg;

  import pgtrv_model_pkg::*;

  localparam int     FRAME_COUNTS = 20480;    // 320 ns of timestamp
  localparam longint TIME_SPAN    = 64'h40_0000;
  localparam longint TIME_HALF    = 64'h20_0000;

  function automatic real urand();
    return real'($urandom) / 4294967296.0;
  endfunction

  function automatic int urange(int lo, int hi);
    if (hi <= lo)
      return lo;
    return lo + int'($urandom % (hi - lo + 1));
  endfunction

  // HIT AND RF TRAFFIC OF THE LINK
  class link_traffic;
    pgtrv_model model;

    // stamp of the end of the window of frame 0, sent at t0_ns
    longint stamp0;
    real    t0_ns;
    longint frame_index;

    // RF
    real    rf_period;         // counts per RF period
    real    rf_x0;             // stamp of a reported crossing
    int     rf_jitter;
    bit     rf_quiet;          // no crossing reported
    int     rf_skipped;
    int     rf_bad_count;      // crossings still to report with a count of 63
    longint rf_next;

    // detectors
    bit     det_on[8];
    real    rate[8];
    int     delay[8];
    int     skew[8];
    real    shift_q[8];
    real    background[8];
    int     stuck_lane[8];
    real    shape_cdf[8][1024];
    int     e_lo;
    int     e_hi;
    bit     poison;
    bit     uncertain[8];      // normal energies, but the model does not predict them
    bit     cluster;
    bit     silent;            // no frames on the link
    int     cut_next;          // cut the next frame after this many bits
    real    cluster_phase[2];  // clustered frames start at one of these phases
    bit     stratified;        // low-discrepancy phases for smooth histograms
    real    golden[8];
    real    golden_fraction[8];
    bit     fixed[8];          // words at fixed times after the frame boundary
    int     fixed_rel[8][2];
    bit     rf_fixed;          // a crossing in every frame at a fixed time
    int     rf_fixed_rel;
    int     oos_next[8];       // move lane 0 of the next frame this far

    // driver control
    bit          garbage;      // random lanes and strobes before the first reset
    bit          running;
    int unsigned slots;

    // statistics
    int unsigned hits_sent;

    function new(pgtrv_model m);
      model       = m;
      stamp0      = 0;
      t0_ns       = 0.0;
      frame_index = 0;
      rf_period   = 603.7736;
      rf_x0       = 0.0;
      rf_jitter   = 0;
      rf_quiet    = 0;
      rf_skipped  = 0;
      rf_bad_count = 0;
      rf_next     = 0;
      for (int d = 0; d < 8; d++) begin
        det_on[d]     = 0;
        rate[d]       = 1.0;
        delay[d]      = 0;
        skew[d]       = 0;
        shift_q[d]    = 0.0;
        background[d] = 0.0;
        stuck_lane[d] = -1;
        uncertain[d]  = 0;
        for (int k = 0; k < 1024; k++)
          shape_cdf[d][k] = real'(k + 1) / 1024.0;
      end
      e_lo          = 20;
      e_hi          = 1010;
      poison        = 0;
      cluster       = 0;
      silent        = 0;
      cut_next      = 0;
      cluster_phase[0] = 0.25;
      cluster_phase[1] = 0.2539;
      stratified    = 0;
      rf_fixed      = 0;
      rf_fixed_rel  = 0;
      for (int d = 0; d < 8; d++) begin
        golden[d]     = urand();
        golden_fraction[d] = urand();
        fixed[d]        = 0;
        fixed_rel[d][0] = 0;
        fixed_rel[d][1] = 0;
        oos_next[d]     = 0;
      end
      garbage       = 0;
      running       = 0;
      slots         = 0;
      hits_sent     = 0;
    endfunction

    function longint stamp_at(real t_ns);
      return stamp0 + longint'((t_ns - t0_ns) * 64.0);
    endfunction

    // hit density of detector d from its reference samples
    function void set_shape(int d, logic [15:0] samples[1024]);
      real sum;
      sum = 0.0;
      for (int k = 0; k < 1024; k++)
        sum += real'(samples[k]);
      if (sum <= 0.0)
        sum = 1.0;
      for (int k = 0; k < 1024; k++) begin
        shape_cdf[d][k] = ((k > 0) ? shape_cdf[d][k - 1] : 0.0) + real'(samples[k]) / sum;
      end
      shape_cdf[d][1023] = 1.0;
    endfunction

    // phase in RF periods, drawn from the shape moved by the true shift
    function real next_uniform(int d);
      if (!stratified)
        return urand();
      golden[d] = golden[d] + 0.6180339887498949;
      golden[d] = golden[d] - $floor(golden[d]);
      return golden[d];
    endfunction

    function real draw_phase(int d);
      real u;
      real q;
      int  lo;
      int  hi;
      int  mid;
      u = next_uniform(d);
      if (u < background[d])
        return u / background[d];
      u  = (u - background[d]) / (1.0 - background[d]);
      lo = 0;
      hi = 1023;
      while (lo < hi) begin
        mid = (lo + hi) / 2;
        if (shape_cdf[d][mid] < u)
          lo = mid + 1;
        else
          hi = mid;
      end
      // a sample at k stands for bin k/4, so the density is centred two quarter-bins on
      if (stratified) begin
        golden_fraction[d] = golden_fraction[d] + 0.4142135623730950;
        golden_fraction[d] = golden_fraction[d] - $floor(golden_fraction[d]);
        q = real'(lo) + golden_fraction[d] + 1.5 + shift_q[d];
      end else begin
        q = real'(lo) + urand() + 1.5 + shift_q[d];
      end
      q = q / 1024.0;
      q = q - $floor(q);
      return q;
    endfunction

    function longint place_at_phase(longint t, real phase, longint lo, longint hi);
      real    periods;
      longint p;
      periods = $floor((real'(t) - rf_x0) / rf_period);
      p       = longint'($floor(rf_x0 + (periods + phase) * rf_period + 0.5));
      while (p < lo)
        p = longint'($floor(real'(p) + rf_period + 0.5));
      while (p >= hi)
        p = longint'($floor(real'(p) - rf_period + 0.5));
      if (p < lo)
        p = lo;
      return p;
    endfunction

    // NEXT FRAME
    // Returns 0 when the link stays silent for this frame slot.
    function bit next_frame(output logic [31:0] words[17], output int cut_bits);
      longint win_end;
      longint win_start;
      longint stamps[17];
      logic [16:0] poison_mask;
      longint t;
      longint x;
      longint base;
      longint pair[2];
      int     energy[2];
      bit     hit[2];
      int     n;
      bit     send;
      longint wrap_point;
      bit     near_wrap;

      frame_index++;
      win_end   = stamp0 + frame_index * FRAME_COUNTS;
      win_start = win_end - FRAME_COUNTS;
      cut_bits  = cut_next;
      cut_next  = 0;
      send      = !silent;

      // RF lane
      x = longint'($floor(rf_x0 + real'(rf_next) * 64.0 * rf_period + 0.5));
      while (x < win_start) begin
        rf_next++;
        x = longint'($floor(rf_x0 + real'(rf_next) * 64.0 * rf_period + 0.5));
      end
      if (rf_fixed && send && !rf_quiet) begin
        x = win_end + rf_fixed_rel;
        words[16]  = {x[21:0], 10'd64};
        stamps[16] = x;
      end else if (x < win_end && send && !rf_quiet && !rf_fixed) begin
        x = x + urange(-rf_jitter, rf_jitter);
        n = (rf_skipped + 1) * 64;
        if (n > 1023)
          n = 1023;
        if (rf_bad_count > 0) begin
          n = 63;
          rf_bad_count--;
        end
        words[16]  = {x[21:0], 10'(n)};
        stamps[16] = x;
        rf_skipped = 0;
        rf_next++;
      end else begin
        if (x < win_end) begin
          rf_skipped++;
          rf_next++;
        end
        words[16]  = {22'(win_end - 1), 10'd0};
        stamps[16] = win_end - 1;
      end

      // detector lanes
      // A lane stuck at zero is in step within 40,960 counts of the timestamp wrap, and
      // its words then come after the next frame's lane 0 in modular order. Its detector
      // sends only markers around each wrap, so that no hit depends on that order.
      wrap_point = (win_end + TIME_HALF) & ~longint'(TIME_SPAN - 1);
      near_wrap  = (win_end > wrap_point - 3 * FRAME_COUNTS) && (win_start < wrap_point + FRAME_COUNTS);
      base = place_at_phase(win_start + urange(0, FRAME_COUNTS - 64), cluster_phase[$urandom % 2],
                            win_start, win_end - 64);
      for (int d = 0; d < 8; d++) begin
        for (int l = 0; l < 2; l++) begin
          hit[l] = det_on[d] && (urand() < rate[d]) && !(near_wrap && stuck_lane[d] >= 0);
          if (hit[l] && fixed[d]) begin
            pair[l]   = win_end + fixed_rel[d][l];
            energy[l] = (poison && !uncertain[d]) ? 1023 : urange(e_lo, e_hi);
          end else if (hit[l]) begin
            if (cluster)
              t = base + urange(0, 4);
            else
              t = place_at_phase(win_start + urange(0, FRAME_COUNTS - 1), draw_phase(d),
                                 win_start, win_end);
            pair[l]   = t + delay[d] + skew[d];
            energy[l] = (poison && !uncertain[d]) ? 1023 : urange(e_lo, e_hi);
          end else begin
            pair[l]   = win_end - 1 + delay[d] + skew[d];
            energy[l] = 0;
          end
        end
        if (pair[1] < pair[0]) begin
          t         = pair[0];
          pair[0]   = pair[1];
          pair[1]   = t;
          n         = energy[0];
          energy[0] = energy[1];
          energy[1] = n;
        end
        for (int l = 0; l < 2; l++) begin
          stamps[2 * d + l] = pair[l];
          words[2 * d + l]  = {pair[l][21:0], 10'(energy[l])};
          if (l == 0 && oos_next[d] != 0) begin
            energy[0]     = 500;
            words[2 * d]  = {22'(pair[0] + oos_next[d]), 10'd500};
            stamps[2 * d] = pair[0] + oos_next[d];
          end
          if (stuck_lane[d] == l) begin
            words[2 * d + l]  = 32'h0;
            stamps[2 * d + l] = (stamps[16] + TIME_HALF) & ~longint'(TIME_SPAN - 1);
            energy[l]         = 0;
          end
          poison_mask[2 * d + l] = poison || uncertain[d];
          if (energy[l] != 0 && send && cut_bits == 0) begin
            if (!poison && !uncertain[d])
              hits_sent++;
          end
        end
      end

      if (send && cut_bits == 0) begin
        for (int d = 0; d < 8; d++)
          oos_next[d] = 0;
        poison_mask[16] = poison;
        model.frame_in(words, stamps, poison_mask);
      end
      return send;
    endfunction
  endclass

endpackage
