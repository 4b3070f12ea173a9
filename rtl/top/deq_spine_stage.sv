module deq_spine_stage #(
  parameter int WIDTH = 208
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_take;
  logic             out_take;
  logic             load_out;
  logic             load_skid;
  logic             out_clk;
  logic             skid_clk;
  logic             took_into_empty;
  logic [WIDTH-1:0] took_data;

  assign in_take = in_valid & in_ready;
  assign out_take = out_valid & out_ready;
  // out_ready selects last, because at the exit it comes from a port and
  // the enable ends on a clock gate, which is clocked early
  assign load_out = out_ready ? (skid_valid ? out_valid : in_take) : in_take & ~out_valid & ~skid_valid;
  assign load_skid = in_take & out_valid & ~out_ready;

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= skid_valid | in_take | (out_valid & ~out_ready);
      skid_valid <= skid_valid ? ~out_take : load_skid;
      in_ready <= skid_valid ? out_take : ~load_skid;
    end
  end

  // output register
  deq_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load_out),
    .test_mode (test_mode),
    .rst_n     (rst_n),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  // skid register
  deq_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (load_skid),
    .test_mode (test_mode),
    .rst_n     (rst_n),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  // a beat taken into an empty stage is offered on the next cycle, so an
  // extra register in the hop fails here
  always_ff @(posedge clk) begin
    took_into_empty <= rst_n & in_take & ~out_valid;
    took_data       <= in_data;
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

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && took_into_empty) begin
      assert (out_valid && out_data == took_data);
    end
  end

endmodule
