module deq_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         request,
  input  logic         start,
  input  logic [127:0] ch0_rdata,
  input  logic [127:0] ch1_rdata,
  input  logic [63:0]  rs0_rdata,
  input  logic [63:0]  rs1_rdata,
  output logic         busy,
  output logic         busy_next,
  output logic         done,
  output logic         pass,
  output logic [3:0]   fail,
  output logic         mem_ce,
  output logic         mem_we,
  output logic [7:0]   mem_addr,
  output logic         mem_bit
);

  // march c-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  logic       bist_clk;
  logic       active;
  logic [2:0] element;
  logic [7:0] addr;
  logic       second;
  logic       descending;
  logic       two_ops;
  logic       element_end;
  logic       op_write;
  logic       op_bit;
  logic [1:0] check;
  logic [1:0] check_bit;
  logic       finish;

  // the gate opens on every request, taken or refused, because the start
  // decision depends on the chain and load inputs and arrives too late for
  // the gate's early clock. A refused request clocks an idle engine, which
  // holds its state.
  deq_clock_gate u_bist_gate (
    .clk       (clk),
    .enable    (request || busy),
    .test_mode (test_mode),
    .rst_n     (rst_n),
    .gated_clk (bist_clk)
  );

  assign descending  = element == 3'd3 || element == 3'd4;
  assign two_ops     = element != 3'd0 && element != 3'd5;
  assign element_end = descending ? addr == 8'd0 : addr == 8'd255;
  assign op_write    = two_ops ? second : element == 3'd0;
  assign op_bit      = op_write ? (element == 3'd1 || element == 3'd3)
                                : (element == 3'd2 || element == 3'd4);

  // address and element sequence
  always_ff @(posedge bist_clk) begin
    if (!rst_n) begin
      active  <= 1'b0;
      element <= 3'd0;
      addr    <= 8'd0;
      second  <= 1'b0;
    end else if (start) begin
      active  <= 1'b1;
      element <= 3'd0;
      addr    <= 8'd0;
      second  <= 1'b0;
    end else if (active) begin
      if (two_ops && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!element_end) begin
          addr <= descending ? addr - 8'd1 : addr + 8'd1;
        end else if (element == 3'd5) begin
          active <= 1'b0;
        end else begin
          element <= element + 3'd1;
          addr    <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
        end
      end
    end
  end

  always_ff @(posedge bist_clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_ce <= active;
      mem_we <= active && op_write;
    end
  end

  always_ff @(posedge bist_clk) begin
    mem_addr <= addr;
    mem_bit  <= op_bit;
  end

  // compare on the wrappers' read registers, two edges after the read
  always_ff @(posedge bist_clk) begin
    if (!rst_n) begin
      check <= '0;
    end else begin
      check <= {check[0], mem_ce && !mem_we};
    end
  end

  always_ff @(posedge bist_clk) begin
    check_bit <= {check_bit[0], mem_bit};
  end

  assign finish    = busy && !active && !mem_ce && check == 2'b00 && !start;
  assign busy_next = start || (busy && !finish);

  always_ff @(posedge bist_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      fail <= '0;
    end else begin
      busy <= busy_next;
      if (start) begin
        done <= 1'b0;
        pass <= 1'b0;
        fail <= '0;
      end else if (finish) begin
        done <= 1'b1;
        pass <= fail == '0;
      end else if (check[1]) begin
        if (ch0_rdata != {128{check_bit[1]}}) begin
          fail[0] <= 1'b1;
        end
        if (ch1_rdata != {128{check_bit[1]}}) begin
          fail[1] <= 1'b1;
        end
        if (rs0_rdata != {64{check_bit[1]}}) begin
          fail[2] <= 1'b1;
        end
        if (rs1_rdata != {64{check_bit[1]}}) begin
          fail[3] <= 1'b1;
        end
      end
    end
  end

endmodule
