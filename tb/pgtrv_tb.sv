module pgtrv_tb;

  import pgtrv_ring_pkg::*;
  import pgtrv_traffic_pkg::*;
  import pgtrv_env_pkg::*;

  // PINS
  pgtrv_pins   pins ();
  wire         ring_in;
  wire         ring_out;
  wire         host_tx;
  wire         host_rx;
  wire         before_tx;
  wire         after_tx;
  wire         lnk_clk;
  wire  [15:0] lnk_d;
  wire         lnk_frame;
  wire         lnk_rf;
  real         period_ns;

  // TEST MODE PIN
  // The simulator does not re-evaluate logic that joins test_mode and rst_n when the
  // env changes test_mode through the interface, so the pin is driven from a register.
  logic chip_test_mode;
  initial chip_test_mode = 1'b0;
  always @(posedge pins.clk) chip_test_mode <= pins.test_mode;

  // LINK PINS
  wire  [15:0] chip_lnk_d     = pins.link_from_env ? pins.env_lnk_d : lnk_d;
  wire         chip_lnk_frame = pins.link_from_env ? pins.env_lnk_frame : lnk_frame;
  wire         chip_lnk_rf    = pins.link_from_env ? pins.env_lnk_rf : lnk_rf;

  // RING TOPOLOGY
  assign ring_in = pins.use_neighbours ? before_tx : host_tx;
  assign host_rx = pins.use_neighbours ? after_tx : ring_out;

  // A build for another lane count defines FIT_LANES. The sign-off bench keeps
  // the chip's default, since a netlist has no parameter to set.
`ifdef FIT_LANES
  pgtrv_chip #(.FIT_LANES(`FIT_LANES)) dut (
`else
  pgtrv_chip dut (
`endif
    .lnk_d     (chip_lnk_d),
    .lnk_clk   (lnk_clk),
    .lnk_frame (chip_lnk_frame),
    .lnk_rf    (chip_lnk_rf),
    .clk       (pins.clk),
    .rst_n     (pins.rst_n),
    .spot      (pins.spot),
    .scan_en   (pins.scan_en),
    .test_mode (chip_test_mode),
    .ring_clk  (pins.ring_clk),
    .ring_in   (ring_in),
    .ring_out  (ring_out),
    .res_clk   (pins.res_clk),
    .res_d     (pins.res_d),
    .res_frame (pins.res_frame),
    .interlock (pins.interlock)
  );

  link_source link (
    .lnk_clk   (lnk_clk),
    .lnk_d     (lnk_d),
    .lnk_frame (lnk_frame),
    .lnk_rf    (lnk_rf)
  );

  ring_host host (
    .ring_clk (pins.ring_clk),
    .ring_tx  (host_tx),
    .ring_rx  (host_rx)
  );

  // the neighbours see the line only while they are in the ring
  wire before_rx = pins.use_neighbours & host_tx;
  wire after_rx  = pins.use_neighbours & ring_out;

  ring_node before_chip (
    .ring_clk (pins.ring_clk),
    .ring_rx  (before_rx),
    .ring_tx  (before_tx)
  );

  ring_node after_chip (
    .ring_clk (pins.ring_clk),
    .ring_rx  (after_rx),
    .ring_tx  (after_tx)
  );

  pgtrv_env env;

  // CLOCKS
  initial begin
    pins.clk            = 1'b0;
    pins.ring_clk       = 1'b0;
    pins.rst_n          = 1'b1;
    pins.spot           = 1'b0;
    pins.use_neighbours = 1'b0;
    pins.scan_en        = 1'b0;
    pins.test_mode      = 1'b0;
    pins.link_from_env  = 1'b0;
    pins.env_lnk_d      = 16'h0;
    pins.env_lnk_frame  = 1'b0;
    pins.env_lnk_rf     = 1'b0;
    pins.releases_timed = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
  end

  initial begin : core_clock
    #(3.1ns);
    forever begin
      #(period_ns * 0.5ns);
      pins.clk = ~pins.clk;
    end
  end

  initial begin : ring_clock
    #(17ns);
    forever begin
      #(50ns);
      pins.ring_clk = ~pins.ring_clk;
    end
  end

  // RESULT PORT
  logic [63:0] res_shift;
  int          res_beats;
  bit          res_active;
  realtime     res_first_time;
  realtime     res_last_time;

  initial begin
    res_shift  = 64'h0;
    res_beats  = 0;
    res_active = 0;
  end

  always @(posedge pins.res_clk) begin
    if (env != null && env.judge) begin
      if (pins.res_frame === 1'b1) begin
        if (!res_active) begin
          res_active     = 1;
          res_beats      = 0;
          res_first_time = $realtime;
          if (env.results_forbidden || env.bist_running)
            env.fail("res_frame rose while no result may be sent");
        end
        res_shift = {res_shift[59:0], pins.res_d};
        res_beats++;
        res_last_time = $realtime;
        if (res_beats == 17)
          env.fail("res_frame high for more than 16 beats");
      end else begin
        if (res_active) begin
          res_active = 0;
          if (res_beats == 16)
            env.result_arrived(res_shift, res_first_time, res_last_time, pins.interlock);
          else if (env.cut_allowed)
            env.result_cut(res_shift, res_beats);
          else
            env.fail($sformatf("res_frame high for %0d beats", res_beats));
        end
        if (pins.res_d !== 4'h0)
          env.fail($sformatf("res_d %h between results", pins.res_d));
      end
    end else begin
      res_active = 0;
    end
  end

  // RESET RELEASE
  // The clk domain leaves reset on the second clk edge after rst_n rises, and
  // the divider raises res_clk three edges later. A release closer than 0.5 ns
  // to a clk edge may count that edge either way, so it is not judged.
  realtime clk_rise;
  realtime release_time;
  int      release_edges;
  bit      release_judged;

  initial begin
    clk_rise       = 0;
    release_time   = 0;
    release_edges  = 0;
    release_judged = 0;
  end

  always @(posedge pins.clk) begin
    clk_rise = $realtime;
    release_edges++;
    if (release_edges == 1 && clk_rise - release_time < 0.5ns)
      release_judged = 0;
    if (chip_test_mode !== 1'b0)
      release_judged = 0;
    if (env != null && release_judged && release_edges == 6) begin
      release_judged = 0;
      env.fail("res_clk did not rise within five clk edges after rst_n rose");
    end
  end

  always @(negedge pins.rst_n)
    release_judged = 0;

  always @(posedge pins.rst_n) begin
    release_time   = $realtime;
    release_edges  = 0;
    release_judged = (release_time - clk_rise >= 0.5ns) && (chip_test_mode === 1'b0);
  end

  always @(posedge pins.res_clk)
    if (env != null && release_judged) begin
      release_judged = 0;
      pins.releases_timed++;
      if (release_edges != 5)
        env.fail($sformatf("res_clk first rose on clk edge %0d after rst_n rose, not on edge 5", release_edges));
    end

  always @(posedge pins.res_frame)
    if (env != null)
      env.frame_rose = $realtime;

  always @(negedge pins.res_frame)
    if (env != null)
      env.frame_fell = $realtime;

  always @(posedge pins.interlock)
    if (env != null)
      env.interlock_rose = $realtime;

  always @(negedge pins.interlock)
    if (env != null)
      env.interlock_fell = $realtime;

  // WATCHDOG
  initial begin : watchdog
    real limit_us;
    limit_us = 30000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1us);
    $display("CHECK FAILED watchdog at %0t", $realtime);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // MAIN
  initial begin : main
    string       test_name;
    int unsigned seed;
    #(1ns);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    env = new(pins, host.port, before_chip.state, after_chip.state, period_ns);
    link.traffic = env.traffic;
    env.run(test_name, seed);
    $finish;
  end

endmodule
