module deq_residual_power (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       row_rst_n,
  input  logic             test_mode,

  input  logic [7:0]       rpwr_valid,
  input  logic [7:0][40:0] rpwr_sum,

  output logic [43:0]      rpwr_total
);

  logic [7:0]       arrive_valid;
  logic [7:0][40:0] arrive_sum;
  logic [7:0]       report_parity;
  logic [1:0][43:0] accumulator;
  logic [1:0][2:0]  reports;
  logic [1:0][7:0]  hit;
  logic [1:0][43:0] total;

  // report lines, one register per row up to the north end
  for (genvar node = 0; node < 8; node++) begin : g_node
    localparam int ROW = node < 4 ? node : 7 - node;

    logic [ROW:0]       line_valid;
    logic [ROW:0][40:0] line_sum;

    for (genvar stage = 0; stage <= ROW; stage++) begin : g_stage
      logic        feed_valid;
      logic [40:0] feed_sum;
      logic        stage_clk;

      if (stage == 0) begin : g_first
        assign feed_valid = rpwr_valid[node];
        assign feed_sum = rpwr_sum[node];
      end else begin : g_next
        assign feed_valid = line_valid[stage-1];
        assign feed_sum = line_sum[stage-1];
      end

      always_ff @(posedge clk) begin
        if (!row_rst_n[ROW-stage]) begin
          line_valid[stage] <= 1'b0;
        end else begin
          line_valid[stage] <= feed_valid;
        end
      end

      deq_clock_gate u_stage_gate (
        .clk       (clk),
        .enable    (feed_valid),
        .test_mode (test_mode),
        .rst_n     (row_rst_n[ROW-stage]),
        .gated_clk (stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        line_sum[stage] <= feed_sum;
      end
    end

    assign arrive_valid[node] = line_valid[ROW];
    assign arrive_sum[node] = line_sum[ROW];
  end

  // the check waits for the first reset, because a gate-level run can
  // start this block from any state
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // block sums
  // a node's reports alternate between two accumulators, so the reports of
  // the next block can start before the last node has reported this one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_parity <= '0;
    end else begin
      report_parity <= report_parity ^ arrive_valid;
    end
  end

  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    logic [40:0] addend;

    assign hit[parity] = arrive_valid & (parity == 0 ? ~report_parity : report_parity);

    always_comb begin
      addend = '0;
      for (int node = 0; node < 8; node++) begin
        addend = addend | (arrive_sum[node] & {41{hit[parity][node]}});
      end
    end

    assign total[parity] = accumulator[parity] + 44'(addend);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        accumulator[parity] <= '0;
        reports[parity] <= '0;
      end else if (|hit[parity]) begin
        reports[parity] <= reports[parity] + 3'd1;
        accumulator[parity] <= &reports[parity] ? 44'd0 : total[parity];
      end
    end

    // reports of one block are a node pass apart
    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert ((hit[parity] & (hit[parity] - 8'd1)) == 8'd0);
      end
    end
  end

  // last completed block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpwr_total <= '0;
    end else if (|hit[0] && &reports[0]) begin
      rpwr_total <= total[0];
    end else if (|hit[1] && &reports[1]) begin
      rpwr_total <= total[1];
    end
  end

endmodule
