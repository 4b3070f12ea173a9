`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 8;
`endif
  localparam real HALF_PERIOD = 5.0;

  integer      clk_cycles;
  integer      ctl_cycles;
  logic [31:0] pattern;
  integer      trace;
  string       trace_name;

  logic              clk;
  logic              ctl_clk;
  logic              rst_n;
  logic              ctl_rst_n;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  wire               s_axis_load_tready;
  wire  [191:0]      m_axis_est_tdata;
  wire               m_axis_est_tvalid;
  wire               m_axis_est_tlast;
  wire  [15:0]       m_axis_est_tuser;
  wire               reg_ack;
  wire  [31:0]       reg_rdata;

  deq_top dut (
    .clk                (clk),
    .ctl_clk            (ctl_clk),
    .rst_n              (rst_n),
    .ctl_rst_n          (ctl_rst_n),
    .s_axis_load_tdata  (128'd0),
    .s_axis_load_tvalid (1'b0),
    .s_axis_load_tready (s_axis_load_tready),
    .s_axis_load_tlast  (1'b0),
    .s_axis_load_tuser  (2'd0),
    .m_axis_est_tdata   (m_axis_est_tdata),
    .m_axis_est_tvalid  (m_axis_est_tvalid),
    .m_axis_est_tready  (1'b0),
    .m_axis_est_tlast   (m_axis_est_tlast),
    .m_axis_est_tuser   (m_axis_est_tuser),
    .reg_req            (1'b0),
    .reg_ack            (reg_ack),
    .reg_write          (1'b0),
    .reg_addr           (16'd0),
    .reg_wdata          (32'd0),
    .reg_rdata          (reg_rdata),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );
`else
  wire               cin_ready;
  wire               cout_valid;
  wire  [207:0]      cout_data;
  wire               ld_ready;
  wire               reg_ack;
  wire  [31:0]       reg_rdata;
  wire               rpwr_valid;
  wire  [40:0]       rpwr_sum;

  deq_node dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cin_valid  (1'b0),
    .cin_ready  (cin_ready),
    .cin_data   (208'd0),
    .cout_valid (cout_valid),
    .cout_ready (1'b0),
    .cout_data  (cout_data),
    .ld_valid   (1'b0),
    .ld_ready   (ld_ready),
    .ld_addr    (10'd0),
    .ld_data    (128'd0),
    .reg_req    (1'b0),
    .reg_ack    (reg_ack),
    .reg_write  (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_rdata  (reg_rdata),
    .rpwr_valid (rpwr_valid),
    .rpwr_sum   (rpwr_sum),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // one shift on the named clock, with scan_out sampled just before the edge
  task automatic shift(input string clock, input integer cycle);
    pattern ^= pattern << 13;
    pattern ^= pattern >> 17;
    pattern ^= pattern << 5;
    scan_in = pattern[CHAINS-1:0];
    #(HALF_PERIOD - 1.0);
    $fwrite(trace, "%s %0d %b %b\n", clock, cycle, scan_in, scan_out);
    #1.0;
    if (clock == "clk") begin
      clk = 1'b1;
    end else begin
      ctl_clk = 1'b1;
    end
    #(HALF_PERIOD);
    clk = 1'b0;
    ctl_clk = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("clk_cycles=%d", clk_cycles)) clk_cycles = 0;
    if (!$value$plusargs("ctl_clk_cycles=%d", ctl_cycles)) ctl_cycles = 0;
    if (!$value$plusargs("seed=%d", pattern) || pattern == 0) pattern = 32'h1;
    if (!$value$plusargs("trace=%s", trace_name)) trace_name = "scan_shift.trace";
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $display("scan_shift_tb: cannot write %s", trace_name);
      $finish;
    end

    // resets stay asserted throughout. chain flops have no reset pin and
    // take SI in shift, and the reset synchronizers, the only flops outside
    // the chains, then hold a known value.
    clk = 1'b0;
    ctl_clk = 1'b0;
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    #(2 * HALF_PERIOD);

    // each clock shifts alone, so a flop on the wrong clock breaks its chain
    for (int cycle = 0; cycle < clk_cycles; cycle++) begin
      shift("clk", cycle);
    end
    for (int cycle = 0; cycle < ctl_cycles; cycle++) begin
      shift("ctl_clk", cycle);
    end

    $fclose(trace);
    $display("scan_shift_tb: done, %0d clk and %0d ctl_clk shifts", clk_cycles, ctl_cycles);
    $finish;
  end

endmodule
