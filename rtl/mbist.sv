// March C- BIST of all eight macros in parallel, port A then port B of the two-port ones.
module mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  output logic             run,
  output logic             done,
  output logic [7:0]       fail,
  output logic [7:0][10:0] fail_addr,
  output logic [15:0]      cycles,
  output logic             bist_en,
  output logic [8:0]       bist_addr,
  output logic             bist_wen,
  output logic             bist_ren,
  output logic [31:0]      bist_hist_din,
  output logic [63:0]      bist_ref_din,
  output logic             bist_hist_a_men,
  output logic             bist_hist_b_men,
  output logic             bist_ref_men,
  input  logic [3:0][31:0] hist_a_rdata,
  input  logic [3:0][31:0] hist_b_rdata,
  input  logic [3:0][63:0] ref_rdata
);

  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0,
  // 5 down r0. A write puts element[0] into every bit, and a read expects
  // its complement.

  logic       issue;
  logic       port_b;
  logic [2:0] element;
  logic       second;         // write of a read-write element
  logic [8:0] addr;
  logic       two_ops;
  logic       down;
  logic       op_write;
  logic       element_end;
  logic       finish;

  logic       check_1;
  logic       expect_1;
  logic       port_1;
  logic [8:0] addr_1;
  logic       check_2;
  logic       expect_2;
  logic       port_2;
  logic [8:0] addr_2;

  // SEQUENCE
  assign two_ops     = (element != 3'd0) && (element != 3'd5);
  assign down        = element >= 3'd3;
  assign op_write    = (element == 3'd0) || (two_ops && second);
  assign element_end = (addr == (down ? 9'd0 : 9'd511)) && (!two_ops || second);
  assign finish      = run && !issue && !check_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run     <= 1'b0;
      done    <= 1'b0;
      issue   <= 1'b0;
      port_b  <= 1'b0;
      element <= 3'd0;
      second  <= 1'b0;
      addr    <= 9'd0;
      cycles  <= 16'd0;
    end else if (start && !run) begin
      run     <= 1'b1;
      done    <= 1'b0;
      issue   <= 1'b1;
      port_b  <= 1'b0;
      element <= 3'd0;
      second  <= 1'b0;
      addr    <= 9'd0;
      cycles  <= 16'd0;
    end else begin
      if (run) begin
        cycles <= cycles + 16'd1;
      end
      if (finish) begin
        run  <= 1'b0;
        done <= 1'b1;
      end

      if (issue) begin
        if (two_ops && !second) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          if (!element_end) begin
            addr <= down ? addr - 9'd1 : addr + 9'd1;
          end else if (element != 3'd5) begin
            element <= element + 3'd1;
            addr    <= (element >= 3'd2) ? 9'd511 : 9'd0;
          end else if (!port_b) begin
            port_b  <= 1'b1;
            element <= 3'd0;
            addr    <= 9'd0;
          end else begin
            issue <= 1'b0;
          end
        end
      end
    end
  end

  // MACRO PORTS
  // The reference macros have one port and sit out the port B pass.
  assign bist_en         = run;
  assign bist_addr       = addr;
  assign bist_wen        = op_write;
  assign bist_ren        = !op_write;
  assign bist_hist_din   = {32{element[0]}};
  assign bist_ref_din    = {64{element[0]}};
  assign bist_hist_a_men = issue && !port_b;
  assign bist_hist_b_men = issue && port_b;
  assign bist_ref_men    = issue && !port_b;

  // COMPARE
  // Read data reaches the read registers two cycles after the request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_1 <= 1'b0;
      check_2 <= 1'b0;
    end else begin
      check_1 <= issue && !op_write;
      check_2 <= check_1;
    end
  end

  always_ff @(posedge clk) begin
    expect_1 <= !element[0];
    port_1   <= port_b;
    addr_1   <= addr;
    expect_2 <= expect_1;
    port_2   <= port_1;
    addr_2   <= addr_1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_addr <= '0;
    end else if (start && !run) begin
      fail_addr <= '0;
    end else if (check_2) begin
      for (int m = 0; m < 4; m++) begin
        if (!fail_addr[m][10] && ((port_2 ? hist_b_rdata[m] : hist_a_rdata[m]) != {32{expect_2}})) begin
          fail_addr[m] <= {1'b1, port_2, addr_2};
        end
        if (!fail_addr[4 + m][10] && !port_2 && (ref_rdata[m] != {64{expect_2}})) begin
          fail_addr[4 + m] <= {1'b1, 1'b0, addr_2};
        end
      end
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_fail
    assign fail[m] = fail_addr[m][10];
  end

endmodule
