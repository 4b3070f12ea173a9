module deq_node #(
  parameter int LANES = deq_pkg::LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cin_valid,
  output logic         cin_ready,
  input  logic [207:0] cin_data,
  output logic         cout_valid,
  input  logic         cout_ready,
  output logic [207:0] cout_data,
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [9:0]   ld_addr,
  input  logic [127:0] ld_data,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         rpwr_valid,
  output logic [40:0]  rpwr_sum,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int CYCLES      = 8 / LANES;
  localparam int CYCLE_BITS  = $clog2(CYCLES);
  localparam int MEMBER_BITS = $clog2(LANES);

  logic                   reset_n;

  logic                   unit_ready;
  logic [LANES*208-1:0]   unit_data;
  logic [LANES*16-1:0]    unit_tags;
  logic                   chain_accept;
  logic                   chain_empty;

  logic                   ch_read;
  logic [7:0]             ch_addr;
  logic                   cmd_valid;
  logic                   cmd_update;
  logic [MEMBER_BITS-1:0] cmd_member;
  logic [CYCLE_BITS-1:0]  cmd_cycle;
  logic                   cmd_chain;
  logic                   cmd_first;
  logic                   cmd_last;
  logic                   cmd_stage;
  logic                   cmd_release;
  logic                   cmd_complete;
  logic [7:0]             cmd_addr;
  logic                   cmd_bank;
  logic                   cmd_odd;
  logic                   cmd_pass2;
  logic                   cmd_report;
  logic                   stage_claim;
  logic [LANES*16-1:0]    stage_tags;
  logic                   stage_drained;
  logic                   sequencer_idle;

  logic [LANES*24-1:0]    lane_x;
  logic [LANES*24-1:0]    lane_h;
  logic [LANES*56-1:0]    lane_sum;
  logic [LANES*24-1:0]    lane_result;
  logic [31:0]            g;
  logic [15:0]            w;

  logic                   rs_read;
  logic                   rs_write;
  logic                   rs_bank;
  logic [7:0]             rs_addr;
  logic [63:0]            rs_wdata;

  logic                   load_ch_write;
  logic                   load_rs_write;
  logic                   load_bank;
  logic [7:0]             load_addr;
  logic [127:0]           load_ch_data;
  logic [63:0]            load_rs_data;
  logic                   load_accept;
  logic                   load_busy;
  logic                   ch_conflict;
  logic                   rs_conflict;

  logic                   bist_request;
  logic                   bist_start;
  logic                   bist_busy;
  logic                   bist_next;
  logic                   bist_done;
  logic                   bist_pass;
  logic [3:0]             bist_fail;
  logic                   bist_ce;
  logic                   bist_we;
  logic [7:0]             bist_addr;
  logic                   bist_bit;
  logic [127:0]           ch0_rdata;
  logic [127:0]           ch1_rdata;
  logic [63:0]            rs0_rdata;
  logic [63:0]            rs1_rdata;

  logic                   node_idle;
  logic                   unused_scan;

  // rst_n is synchronous here, registered once before it fans out
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // chains are stitched in the flow
  assign scan_out    = 8'd0;
  assign unused_scan = ^{scan_en, scan_in};

  deq_chain_in #(
    .LANES (LANES)
  ) u_chain_in (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .cin_valid   (cin_valid),
    .cin_ready   (cin_ready),
    .cin_data    (cin_data),
    .cmd_release (cmd_release),
    .bist_next   (bist_next),
    .unit_ready  (unit_ready),
    .unit_data   (unit_data),
    .accept      (chain_accept),
    .empty       (chain_empty)
  );

  for (genvar m = 0; m < LANES; m++) begin : g_tags
    assign unit_tags[16*m +: 16] = unit_data[208*m + 192 +: 16];
  end

  deq_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk           (clk),
    .rst_n         (reset_n),
    .unit_ready    (unit_ready),
    .unit_tags     (unit_tags),
    .stage_drained (stage_drained),
    .bist_busy     (bist_busy),
    .ch_read       (ch_read),
    .ch_addr       (ch_addr),
    .cmd_valid     (cmd_valid),
    .cmd_update    (cmd_update),
    .cmd_member    (cmd_member),
    .cmd_cycle     (cmd_cycle),
    .cmd_chain     (cmd_chain),
    .cmd_first     (cmd_first),
    .cmd_last      (cmd_last),
    .cmd_stage     (cmd_stage),
    .cmd_release   (cmd_release),
    .cmd_complete  (cmd_complete),
    .cmd_addr      (cmd_addr),
    .cmd_bank      (cmd_bank),
    .cmd_odd       (cmd_odd),
    .cmd_pass2     (cmd_pass2),
    .cmd_report    (cmd_report),
    .stage_claim   (stage_claim),
    .stage_tags    (stage_tags),
    .idle          (sequencer_idle)
  );

  deq_estimate #(
    .LANES (LANES)
  ) u_estimate (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .cmd_valid     (cmd_valid),
    .cmd_update    (cmd_update),
    .cmd_member    (cmd_member),
    .cmd_cycle     (cmd_cycle),
    .cmd_chain     (cmd_chain),
    .cmd_stage     (cmd_stage),
    .cmd_complete  (cmd_complete),
    .unit_data     (unit_data),
    .lane_result   (lane_result),
    .lane_x        (lane_x),
    .stage_claim   (stage_claim),
    .stage_tags    (stage_tags),
    .cout_valid    (cout_valid),
    .cout_ready    (cout_ready),
    .cout_data     (cout_data),
    .stage_drained (stage_drained)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    deq_lane u_lane (
      .clk        (clk),
      .rst_n      (reset_n),
      .cmd_valid  (cmd_valid),
      .cmd_update (cmd_update),
      .cmd_first  (cmd_first),
      .x          (lane_x[24*l +: 24]),
      .g          (g),
      .h          (lane_h[24*l +: 24]),
      .sum        (lane_sum[56*l +: 56]),
      .result     (lane_result[24*l +: 24])
    );
  end

  deq_residual #(
    .LANES (LANES)
  ) u_residual (
    .clk          (clk),
    .rst_n        (reset_n),
    .cmd_dot_last (cmd_valid && !cmd_update && cmd_last),
    .cmd_addr     (cmd_addr),
    .cmd_bank     (cmd_bank),
    .cmd_odd      (cmd_odd),
    .cmd_pass2    (cmd_pass2),
    .cmd_report   (cmd_report),
    .w            (w),
    .lane_sum     (lane_sum),
    .rs0_rdata    (rs0_rdata),
    .rs1_rdata    (rs1_rdata),
    .g            (g),
    .rs_read      (rs_read),
    .rs_write     (rs_write),
    .rs_bank      (rs_bank),
    .rs_addr      (rs_addr),
    .rs_wdata     (rs_wdata),
    .rpwr_valid   (rpwr_valid),
    .rpwr_sum     (rpwr_sum)
  );

  deq_channel_mem #(
    .LANES (LANES)
  ) u_channel_mem (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .seq_read      (ch_read),
    .seq_addr      (ch_addr),
    .cmd_cycle     (cmd_cycle),
    .load_write    (load_ch_write),
    .load_bank     (load_bank),
    .load_addr     (load_addr),
    .load_data     (load_ch_data),
    .bist_next     (bist_next),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_bit      (bist_bit),
    .lane_h        (lane_h),
    .w             (w),
    .load_conflict (ch_conflict),
    .ch0_rdata     (ch0_rdata),
    .ch1_rdata     (ch1_rdata)
  );

  deq_residual_mem u_residual_mem (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .seq_read      (rs_read),
    .seq_write     (rs_write),
    .seq_bank      (rs_bank),
    .seq_addr      (rs_addr),
    .seq_wdata     (rs_wdata),
    .load_write    (load_rs_write),
    .load_bank     (load_bank),
    .load_addr     (load_addr),
    .load_data     (load_rs_data),
    .bist_next     (bist_next),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_bit      (bist_bit),
    .load_conflict (rs_conflict),
    .rs0_rdata     (rs0_rdata),
    .rs1_rdata     (rs1_rdata)
  );

  deq_load u_load (
    .clk        (clk),
    .rst_n      (reset_n),
    .test_mode  (test_mode),
    .ld_valid   (ld_valid),
    .ld_ready   (ld_ready),
    .ld_addr    (ld_addr),
    .ld_data    (ld_data),
    .bist_next  (bist_next),
    .ch_write   (load_ch_write),
    .rs_write   (load_rs_write),
    .write_bank (load_bank),
    .write_addr (load_addr),
    .ch_data    (load_ch_data),
    .rs_data    (load_rs_data),
    .accept     (load_accept),
    .busy       (load_busy)
  );

  // bist needs a node without a beat or a unit
  assign node_idle = sequencer_idle && chain_empty && !chain_accept && !load_busy && !load_accept;

  deq_mbist u_mbist (
    .clk       (clk),
    .rst_n     (reset_n),
    .test_mode (test_mode),
    .request   (bist_request),
    .start     (bist_start),
    .ch0_rdata (ch0_rdata),
    .ch1_rdata (ch1_rdata),
    .rs0_rdata (rs0_rdata),
    .rs1_rdata (rs1_rdata),
    .busy      (bist_busy),
    .busy_next (bist_next),
    .done      (bist_done),
    .pass      (bist_pass),
    .fail      (bist_fail),
    .mem_ce    (bist_ce),
    .mem_we    (bist_we),
    .mem_addr  (bist_addr),
    .mem_bit   (bist_bit)
  );

  deq_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk           (clk),
    .rst_n         (reset_n),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .node_idle     (node_idle),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_pass     (bist_pass),
    .bist_fail     (bist_fail),
    .load_conflict (ch_conflict || rs_conflict),
    .unit_done     (stage_drained),
    .rpwr_sum      (rpwr_sum),
    .bist_request  (bist_request),
    .bist_start    (bist_start)
  );

endmodule
