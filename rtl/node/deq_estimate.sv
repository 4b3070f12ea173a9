module deq_estimate #(
  parameter  int LANES       = 2,
  localparam int CYCLES      = 8 / LANES,
  localparam int CYCLE_BITS  = $clog2(CYCLES),
  localparam int MEMBER_BITS = $clog2(LANES)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   cmd_valid,
  input  logic                   cmd_update,
  input  logic [MEMBER_BITS-1:0] cmd_member,
  input  logic [CYCLE_BITS-1:0]  cmd_cycle,
  input  logic                   cmd_chain,
  input  logic                   cmd_stage,
  input  logic                   cmd_complete,
  input  logic [LANES*208-1:0]   unit_data,
  input  logic [LANES*24-1:0]    lane_result,
  output logic [LANES*24-1:0]    lane_x,
  input  logic                   stage_claim,
  input  logic [LANES*16-1:0]    stage_tags,
  output logic                   cout_valid,
  input  logic                   cout_ready,
  output logic [207:0]           cout_data,
  output logic                   stage_drained
);

  localparam int SOURCES    = 2 * LANES * CYCLES;
  localparam int COUNT_BITS = $clog2(LANES + 1);

  logic [SOURCES-1:0]     x_select [LANES];
  logic                   sel_dot;
  logic                   sel_write;
  logic [MEMBER_BITS-1:0] sel_member;
  logic [CYCLE_BITS-1:0]  sel_cycle;
  logic                   sel_stage;
  logic                   sel_complete;
  logic [1:0]             write_valid;
  logic [MEMBER_BITS-1:0] write_member [2];
  logic [CYCLE_BITS-1:0]  write_cycle [2];
  logic [1:0]             write_stage;
  logic [1:0]             write_complete;
  logic [CYCLES-1:0]      store_enable [LANES];
  logic [CYCLES-1:0]      stage_enable [LANES];
  logic                   stage_full;

  logic [LANES*24-1:0]    store [LANES][CYCLES];
  logic [LANES*24-1:0]    stage [LANES][CYCLES];
  logic [15:0]            stage_tag [LANES];
  logic [COUNT_BITS-1:0]  beats_left;
  logic [CYCLES:0]        shift_select [LANES-1];
  logic                   shift;

  // operand select, registered per lane one cycle before the operand edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        x_select[l] <= '0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        for (int s = 0; s < 2; s++) begin
          for (int m = 0; m < LANES; m++) begin
            for (int c = 0; c < CYCLES; c++) begin
              x_select[l][(s * LANES + m) * CYCLES + c] <= cmd_valid && cmd_chain == s[0]
                                                           && cmd_member == MEMBER_BITS'(m)
                                                           && cmd_cycle == CYCLE_BITS'(c);
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_x[24*l +: 24] = '0;
      for (int m = 0; m < LANES; m++) begin
        for (int c = 0; c < CYCLES; c++) begin
          if (x_select[l][m * CYCLES + c]) begin
            lane_x[24*l +: 24] = lane_x[24*l +: 24] | store[m][c][24*l +: 24];
          end
          if (x_select[l][(LANES + m) * CYCLES + c]) begin
            lane_x[24*l +: 24] = lane_x[24*l +: 24] | unit_data[208*m + 24*(l + LANES*c) +: 24];
          end
        end
      end
    end
  end

  // update results are written three edges after their operands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_dot        <= 1'b0;
      sel_write      <= 1'b0;
      sel_complete   <= 1'b0;
      write_valid    <= '0;
      write_complete <= '0;
      stage_full     <= 1'b0;
      for (int m = 0; m < LANES; m++) begin
        store_enable[m] <= '0;
        stage_enable[m] <= '0;
      end
    end else begin
      sel_dot        <= cmd_valid && !cmd_update;
      sel_write      <= cmd_valid && cmd_update;
      sel_complete   <= cmd_complete;
      write_valid    <= {write_valid[0], sel_write};
      write_complete <= {write_complete[0], sel_complete};
      stage_full     <= write_complete[1];
      for (int m = 0; m < LANES; m++) begin
        for (int c = 0; c < CYCLES; c++) begin
          store_enable[m][c] <= write_valid[1] && !write_stage[1]
                                && write_member[1] == MEMBER_BITS'(m)
                                && write_cycle[1] == CYCLE_BITS'(c);
          stage_enable[m][c] <= write_valid[1] && write_stage[1]
                                && write_member[1] == MEMBER_BITS'(m)
                                && write_cycle[1] == CYCLE_BITS'(c);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    sel_member      <= cmd_member;
    sel_cycle       <= cmd_cycle;
    sel_stage       <= cmd_stage;
    write_member[0] <= sel_member;
    write_cycle[0]  <= sel_cycle;
    write_stage[0]  <= sel_stage;
    write_member[1] <= write_member[0];
    write_cycle[1]  <= write_cycle[0];
    write_stage[1]  <= write_stage[0];
  end

  // working store
  for (genvar m = 0; m < LANES; m++) begin : g_store
    for (genvar c = 0; c < CYCLES; c++) begin : g_cycle
      logic                store_clk;
      logic [LANES*24-1:0] group_q;

      deq_clock_gate u_store_gate (
        .clk       (clk),
        .enable    (store_enable[m][c]),
        .test_mode (test_mode),
        .rst_n     (rst_n),
        .gated_clk (store_clk)
      );

      always_ff @(posedge store_clk) begin
        group_q <= lane_result;
      end

      assign store[m][c] = group_q;
    end
  end

  // output staging, released in member order by shifting towards entry 0
  assign shift = cout_valid && cout_ready;

  // the shift select is copied per group because each copy steers LANES x 24 bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= '0;
      cout_valid <= 1'b0;
      for (int m = 0; m < LANES - 1; m++) begin
        shift_select[m] <= '0;
      end
    end else if (stage_full) begin
      beats_left <= COUNT_BITS'(LANES);
      cout_valid <= 1'b1;
      for (int m = 0; m < LANES - 1; m++) begin
        shift_select[m] <= '1;
      end
    end else if (shift) begin
      beats_left <= beats_left - COUNT_BITS'(1);
      cout_valid <= beats_left != COUNT_BITS'(1);
      for (int m = 0; m < LANES - 1; m++) begin
        shift_select[m] <= {(CYCLES + 1){beats_left != COUNT_BITS'(1)}};
      end
    end
  end

  assign stage_drained = shift && beats_left == COUNT_BITS'(1);

  for (genvar m = 0; m < LANES; m++) begin : g_stage
    logic        tag_clk;
    logic [15:0] tag_q;

    if (m < LANES - 1) begin : g_shift
      deq_clock_gate u_tag_gate (
        .clk       (clk),
        .enable    (stage_claim || shift),
        .test_mode (test_mode),
        .rst_n     (rst_n),
        .gated_clk (tag_clk)
      );

      always_ff @(posedge tag_clk) begin
        tag_q <= shift_select[m][CYCLES] ? stage_tag[m+1] : stage_tags[16*m +: 16];
      end
    end else begin : g_last
      deq_clock_gate u_tag_gate (
        .clk       (clk),
        .enable    (stage_claim),
        .test_mode (test_mode),
        .rst_n     (rst_n),
        .gated_clk (tag_clk)
      );

      always_ff @(posedge tag_clk) begin
        tag_q <= stage_tags[16*m +: 16];
      end
    end

    assign stage_tag[m] = tag_q;

    for (genvar c = 0; c < CYCLES; c++) begin : g_cycle
      logic                stage_clk;
      logic [LANES*24-1:0] group_q;

      if (m < LANES - 1) begin : g_shift
        deq_clock_gate u_stage_gate (
          .clk       (clk),
          .enable    (stage_enable[m][c] || shift),
          .test_mode (test_mode),
          .rst_n     (rst_n),
          .gated_clk (stage_clk)
        );

        always_ff @(posedge stage_clk) begin
          group_q <= shift_select[m][c] ? stage[m+1][c] : lane_result;
        end
      end else begin : g_last
        deq_clock_gate u_stage_gate (
          .clk       (clk),
          .enable    (stage_enable[m][c]),
          .test_mode (test_mode),
          .rst_n     (rst_n),
          .gated_clk (stage_clk)
        );

        always_ff @(posedge stage_clk) begin
          group_q <= lane_result;
        end
      end

      assign stage[m][c] = group_q;
    end
  end

  always_comb begin
    cout_data[207:192] = stage_tag[0];
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < CYCLES; c++) begin
        cout_data[24*(l + LANES*c) +: 24] = stage[0][c][24*l +: 24];
      end
    end
  end

  // row loop: the update of row i is written at most 16 cycles after the same
  // user was selected for the dot product of row i. The check waits for the
  // first reset, because a netlist around this node can start from any state.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar m = 0; m < LANES; m++) begin : g_loop_member
    for (genvar k = 0; k < 8; k++) begin : g_loop_user
      logic       selected;
      logic       written;
      logic [4:0] age;

      assign selected = sel_dot && sel_member == MEMBER_BITS'(m) && sel_cycle == CYCLE_BITS'(k / LANES);
      assign written  = store_enable[m][k / LANES] || stage_enable[m][k / LANES];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          age <= '0;
        end else begin
          if (selected) begin
            age <= 5'd1;
          end else if (written) begin
            age <= '0;
          end else if (age != '0) begin
            age <= age + 5'd1;
          end
          row_loop : assert (!reset_seen || age < 5'd15 || written);
        end
      end
    end
  end

endmodule
