module link_source #(
  parameter realtime PERIOD = 10ns
) (
  output logic        lnk_clk,
  output logic [15:0] lnk_d,
  output logic        lnk_frame,
  output logic        lnk_rf
);

  import pgtrv_traffic_pkg::*;

  link_traffic traffic;

  localparam realtime PHASE       = 1.3ns;
  localparam realtime DRIVE_DELAY = 2.5ns;   // within 1.0 to 4.5 ns after the edge

  initial begin
    lnk_clk   = 1'b0;
    lnk_d     = 16'h0;
    lnk_frame = 1'b0;
    lnk_rf    = 1'b0;
    traffic   = null;
  end

  // OWN CLOCK
  initial begin : clock
    #(PHASE);
    forever begin
      #(PERIOD / 2);
      lnk_clk = ~lnk_clk;
    end
  end

  // FRAMES
  // A link that already drives zeros is left alone rather than driven again
  // 2.5 ns after every edge, since each such drive costs the simulator a time step.
  function automatic bit idle_pins();
    return lnk_d == 16'h0 && !lnk_rf && !lnk_frame;
  endfunction

  initial begin : frames
    logic [31:0] words[17];
    int          cut_bits;
    int          length;
    bit          send;
    forever begin
      @(posedge lnk_clk);
      if (traffic == null || !traffic.running) begin
        if ((traffic != null && traffic.garbage) || !idle_pins()) begin
          #(DRIVE_DELAY);
          if (traffic != null && traffic.garbage) begin
            lnk_d     = 16'($urandom);
            lnk_rf    = 1'($urandom);
            lnk_frame = (($urandom % 29) == 0);
          end else begin
            lnk_d     = 16'h0;
            lnk_rf    = 1'b0;
            lnk_frame = 1'b0;
          end
        end
      end else begin
        send   = traffic.next_frame(words, cut_bits);
        length = (cut_bits > 0) ? cut_bits : 32;
        traffic.slots++;
        for (int k = 0; k < length; k++) begin
          if (k > 0)
            @(posedge lnk_clk);
          if (send || !idle_pins()) begin
            #(DRIVE_DELAY);
            if (send) begin
              lnk_frame = (k == 0);
              for (int i = 0; i < 16; i++)
                lnk_d[i] = words[i][31 - k];
              lnk_rf = words[16][31 - k];
            end else begin
              lnk_frame = 1'b0;
              lnk_d     = 16'h0;
              lnk_rf    = 1'b0;
            end
          end
        end
      end
    end
  end

endmodule
