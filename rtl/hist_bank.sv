// Double histogram buffer with read-modify-write pipelines, spot swap and clears.
module hist_bank (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             spot,
  input  logic             dp_en,
  input  logic             bist_run,
  input  logic             hold,
  input  logic             hit_valid,
  input  logic [2:0]       hit_det,
  input  logic [7:0]       hit_bin,
  output logic             drain_req,
  input  logic             pipe_empty,
  output logic             init_busy,
  output logic             swap_pending,
  output logic             clearing,
  output logic             held,
  output logic             fit_start,
  output logic             result_busy,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             fit_done,        // the clear waits for result_done instead
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             result_done,
  output logic             late_pulse,
  output logic             overrun_pulse,
  output logic             init_drop_pulse,
  output logic             hit_pulse,
  output logic             spot_pulse,
  output logic [7:0][23:0] spot_total,
  input  logic             fit_rd_en,
  input  logic [8:0]       fit_rd_addr,
  output logic [31:0]      fit_a_word,
  output logic [31:0]      fit_b_word,
  input  logic             hist_rd_req,
  input  logic [9:0]       hist_rd_addr,
  output logic             hist_rd_ack,
  output logic             hist_rd_ok,
  output logic [31:0]      hist_rd_data,
  output logic [3:0]       hm_a_men,
  output logic [3:0]       hm_a_wen,
  output logic [3:0]       hm_a_ren,
  output logic [3:0][8:0]  hm_a_addr,
  output logic [3:0][31:0] hm_a_din,
  output logic [3:0][31:0] hm_a_bm,
  output logic [3:0]       hm_b_men,
  output logic [3:0]       hm_b_wen,
  output logic [3:0]       hm_b_ren,
  output logic [3:0][8:0]  hm_b_addr,
  output logic [3:0][31:0] hm_b_din,
  output logic [3:0][31:0] hm_b_bm,
  input  logic [3:0][31:0] hm_a_rdata,
  input  logic [3:0][31:0] hm_b_rdata
);

  logic             spot_sync;
  logic             spot_last;
  logic             strobe;
  logic             active_buffer;   // buffer taking increments
  logic             frozen_busy;
  logic             drained;
  logic             swap_now;
  logic             clear_run;
  logic             clear_last;
  logic             clear_start;
  logic [7:0]       clear_count;
  logic             accept;
  logic             ring_ok;
  logic             ring_wait;
  logic             ring_wait_ok;
  logic [1:0]       ring_macro;
  logic [7:0][23:0] total;

  // read-modify-write pipeline of each macro half
  logic [1:0]       read_valid;
  logic [1:0][8:0]  read_addr;
  logic [1:0]       read_upper;
  logic [1:0]       data_valid;
  logic [1:0][8:0]  data_addr;
  logic [1:0]       data_upper;
  logic [1:0]       form_valid;
  logic [1:0][8:0]  form_addr;
  logic [1:0]       form_upper;
  logic [1:0]       form_from_write;
  logic [1:0]       form_from_last;
  logic [1:0]       form_from_oldest;
  logic [1:0][31:0] form_source;
  logic [1:0][31:0] form_word;
  logic [1:0]       write_valid;
  logic [1:0][8:0]  write_addr;
  logic [1:0][31:0] write_data;
  logic [1:0]       last_valid;
  logic [1:0][8:0]  last_addr;
  logic [1:0][31:0] last_data;
  logic [1:0][31:0] oldest_data;
  logic [1:0][31:0] macro_word;

  // SPOT STROBE
  sync_cell u_spot_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spot),
    .q     (spot_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spot_last <= 1'b0;
    end else begin
      spot_last <= spot_sync;
    end
  end

  assign strobe = spot_sync && !spot_last && dp_en && !bist_run && !init_busy;

  // SWAP AND CLEAR CONTROL
  assign frozen_busy = result_busy || clearing || held;
  assign drained     = pipe_empty && !hit_valid && !(|read_valid) && !(|data_valid) && !(|form_valid) && !(|write_valid);
  assign swap_now    = drain_req && drained;
  assign clear_run   = init_busy || clearing;
  assign clear_last  = clear_run && (clear_count == 8'hFF);
  assign clear_start = (result_done || held) && !hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_pending  <= 1'b0;
      drain_req     <= 1'b0;
      active_buffer <= 1'b0;
      result_busy   <= 1'b0;
      held          <= 1'b0;
      clearing      <= 1'b0;
      init_busy     <= 1'b1;
      clear_count   <= 8'd0;
      fit_start     <= 1'b0;
      late_pulse    <= 1'b0;
      overrun_pulse <= 1'b0;
    end else begin
      swap_pending <= (swap_pending && !swap_now) || strobe;
      drain_req    <= swap_pending && !swap_now && !frozen_busy;

      if (swap_now) begin
        active_buffer <= !active_buffer;
      end

      if (swap_now) begin
        result_busy <= 1'b1;
      end else if (result_done) begin
        result_busy <= 1'b0;
      end

      if (result_done && hold) begin
        held <= 1'b1;
      end else if (!hold) begin
        held <= 1'b0;
      end

      if (clear_start) begin
        clearing <= 1'b1;
      end else if (clear_last) begin
        clearing <= 1'b0;
      end

      if (clear_last) begin
        init_busy <= 1'b0;
      end

      if (clear_run) begin
        clear_count <= clear_count + 8'd1;
      end

      // A strobe in the cycle of a swap opens the next one, which then waits.
      fit_start     <= swap_now;
      late_pulse    <= strobe && !(swap_pending && !swap_now) && (frozen_busy || swap_now);
      overrun_pulse <= strobe && swap_pending && !swap_now;
    end
  end

  assign spot_pulse = fit_start;

  // HITS AND SPOT TOTALS
  // Hits are dropped while the reset clear runs.
  assign accept    = hit_valid && !init_busy;
  assign hit_pulse = |read_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_drop_pulse <= 1'b0;
      total           <= '0;
      spot_total      <= '0;
    end else begin
      init_drop_pulse <= hit_valid && init_busy;
      for (int d = 0; d < 8; d++) begin
        if (swap_now) begin
          spot_total[d] <= total[d];
          total[d]      <= 24'd0;
        end else if (accept && (hit_det == 3'(d)) && (total[d] != 24'hFFFFFF)) begin
          total[d] <= total[d] + 24'd1;
        end
      end
    end
  end

  // READ-MODIFY-WRITE PIPELINES
  // Half 0 serves detectors 0-3 (macro a), half 1 detectors 4-7 (macro b).
  // A hit reads port A, gets its data two cycles later and writes port B a
  // cycle after that. The writes of the three hits before it have not landed
  // when it reads, and the macro does not resolve a read and a write to one
  // address on one edge, so those writes are kept here and the youngest one
  // to the same word replaces the macro data.
  for (genvar x = 0; x < 2; x++) begin : g_rmw

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_valid[x]  <= 1'b0;
        data_valid[x]  <= 1'b0;
        form_valid[x]  <= 1'b0;
        write_valid[x] <= 1'b0;
        last_valid[x]  <= 1'b0;
      end else begin
        read_valid[x]  <= accept && (hit_det[2] == 1'(x));
        data_valid[x]  <= read_valid[x];
        form_valid[x]  <= data_valid[x];
        write_valid[x] <= form_valid[x];
        last_valid[x]  <= write_valid[x];
      end
    end

    // address compare one stage ahead of the merge
    always_ff @(posedge clk) begin
      read_addr[x]        <= {hit_det[1], hit_bin};
      read_upper[x]       <= hit_det[0];
      data_addr[x]        <= read_addr[x];
      data_upper[x]       <= read_upper[x];
      form_addr[x]        <= data_addr[x];
      form_upper[x]       <= data_upper[x];
      form_from_write[x]  <= form_valid[x] && (form_addr[x] == data_addr[x]);
      form_from_last[x]   <= write_valid[x] && (write_addr[x] == data_addr[x]);
      form_from_oldest[x] <= last_valid[x] && (last_addr[x] == data_addr[x]);
      write_addr[x]       <= form_addr[x];
      write_data[x]       <= form_word[x];
      last_addr[x]        <= write_addr[x];
      last_data[x]        <= write_data[x];
      oldest_data[x]      <= last_data[x];
    end

    assign macro_word[x] = active_buffer ? hm_a_rdata[2 + x] : hm_a_rdata[x];

    // merge and saturating increment
    always_comb begin
      if (form_from_write[x]) begin
        form_source[x] = write_data[x];
      end else if (form_from_last[x]) begin
        form_source[x] = last_data[x];
      end else if (form_from_oldest[x]) begin
        form_source[x] = oldest_data[x];
      end else begin
        form_source[x] = macro_word[x];
      end

      form_word[x] = form_source[x];
      if (form_upper[x]) begin
        if (form_source[x][31:16] != 16'hFFFF) begin
          form_word[x][31:16] = form_source[x][31:16] + 16'd1;
        end
      end else begin
        if (form_source[x][15:0] != 16'hFFFF) begin
          form_word[x][15:0] = form_source[x][15:0] + 16'd1;
        end
      end
    end

  end

  // RING READ
  // Refused during a clear or BIST, since the frozen port B is taken then.
  assign ring_ok = !clear_run && !bist_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_wait    <= 1'b0;
      ring_wait_ok <= 1'b0;
      ring_macro   <= 2'd0;
      hist_rd_ack  <= 1'b0;
      hist_rd_ok   <= 1'b0;
    end else begin
      ring_wait    <= hist_rd_req;
      ring_wait_ok <= ring_ok;
      hist_rd_ack  <= ring_wait;
      hist_rd_ok   <= ring_wait_ok;
      if (hist_rd_req) begin
        ring_macro <= {!active_buffer, hist_rd_addr[9]};
      end
    end
  end

  assign hist_rd_data = hm_b_rdata[ring_macro];

  // FIT READ
  assign fit_a_word = active_buffer ? hm_a_rdata[0] : hm_a_rdata[2];
  assign fit_b_word = active_buffer ? hm_a_rdata[1] : hm_a_rdata[3];

  // MACRO PORTS
  // Macro h belongs to buffer h[1] and half h[0]. Port A reads for the
  // increments or the fit, port B writes the increments or serves the ring,
  // and a clear writes zeros through both.
  for (genvar h = 0; h < 4; h++) begin : g_port
    logic active;
    logic clear_here;

    assign active     = active_buffer == 1'(h / 2);
    assign clear_here = init_busy || (clearing && !active);

    assign hm_a_men[h]  = clear_here || (active ? read_valid[h % 2] : fit_rd_en);
    assign hm_a_wen[h]  = clear_here;
    assign hm_a_ren[h]  = !clear_here;
    assign hm_a_addr[h] = clear_here ? {1'b0, clear_count} : (active ? read_addr[h % 2] : fit_rd_addr);
    assign hm_a_din[h]  = 32'd0;
    assign hm_a_bm[h]   = 32'hFFFFFFFF;

    assign hm_b_men[h]  = clear_here || (active ? write_valid[h % 2] : (hist_rd_req && ring_ok && (hist_rd_addr[9] == 1'(h % 2))));
    assign hm_b_wen[h]  = clear_here || active;
    assign hm_b_ren[h]  = !(clear_here || active);
    assign hm_b_addr[h] = clear_here ? {1'b1, clear_count} : (active ? write_addr[h % 2] : hist_rd_addr[8:0]);
    assign hm_b_din[h]  = clear_here ? 32'd0 : write_data[h % 2];
    assign hm_b_bm[h]   = 32'hFFFFFFFF;
  end

endmodule
