module deq_ring_entry (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [207:0] out_data,

  input  logic         return_valid,
  output logic         return_ready,
  input  logic [207:0] return_data,

  input  logic         next_bank,
  input  logic         next_bank_ready,
  input  logic         channel_loaded,
  input  logic         channel_start,
  input  logic [4:0]   group_last,
  input  logic         bist_active,
  input  logic         bist_accept,
  input  logic         unit_done,

  output logic [1:0]   bank_admit,
  output logic [4:0]   ring_units,
  output logic         ring_empty
);

  localparam int LANES = deq_pkg::LANES;
  localparam int RING_UNITS = deq_pkg::RING_UNITS;
  localparam int BEAT_BITS = $clog2(LANES);
  localparam int UNIT_BITS = 6 - BEAT_BITS;
  localparam int PASS_BIT = 192 + 7;

  logic [BEAT_BITS-1:0] beat;
  logic                 unit_open;
  logic                 unit_return;
  logic                 unit_end;
  logic                 block_open;
  logic                 block_bank;
  logic [UNIT_BITS-1:0] unit_number;
  logic [4:0]           group;
  logic [3:0]           group_offset;
  logic                 can_admit;
  logic                 start_new;
  logic                 from_return;
  logic                 advance;
  logic                 emit;
  logic                 new_bank;
  logic [15:0]          new_tag;
  logic                 out_clk;

  assign unit_open = |beat;
  assign unit_end = &beat;
  assign advance = ~out_valid | out_ready;

  // source choice
  assign can_admit = ring_units < 5'(RING_UNITS) & ~bist_active & ~bist_accept
                   & (block_open | (next_bank_ready & channel_loaded));
  assign from_return = unit_open ? unit_return : return_valid;
  assign emit = advance & (from_return ? return_valid : unit_open | can_admit);
  assign start_new = emit & ~unit_open & ~return_valid;
  assign return_ready = advance & from_return;

  // new unit tag
  assign new_bank = block_open ? block_bank : next_bank;
  assign new_tag = {2'b00, group, &unit_number, 1'b0, new_bank, unit_number, beat};

  // unit and block progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      unit_return <= 1'b0;
      block_open <= 1'b0;
      block_bank <= 1'b0;
      unit_number <= '0;
    end else if (emit) begin
      beat <= beat + 1'b1;
      if (!unit_open) begin
        unit_return <= return_valid;
      end
      if (start_new && !block_open) begin
        block_open <= 1'b1;
        block_bank <= next_bank;
      end
      if (unit_end && !unit_return) begin
        unit_number <= unit_number + 1'b1;
        if (&unit_number) begin
          block_open <= 1'b0;
        end
      end
    end
  end

  assign bank_admit[0] = start_new & ~block_open & ~next_bank;
  assign bank_admit[1] = start_new & ~block_open & next_bank;

  // channel group count
  always_ff @(posedge clk) begin
    if (!rst_n || channel_start) begin
      group <= '0;
      group_offset <= '0;
    end else if (emit && unit_end && !unit_return) begin
      if (group_offset == 4'(12 - LANES)) begin
        group_offset <= '0;
        group <= group == group_last ? 5'd0 : group + 5'd1;
      end else begin
        group_offset <= group_offset + 4'(LANES);
      end
    end
  end

  // units in the ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_units <= '0;
    end else if (start_new != unit_done) begin
      ring_units <= start_new ? ring_units + 5'd1 : ring_units - 5'd1;
    end
  end

  assign ring_empty = ring_units == 5'd0 & ~block_open;

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= emit;
    end
  end

  deq_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (emit),
    .test_mode (test_mode),
    .rst_n     (rst_n),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (from_return) begin
      out_data <= return_data | (208'd1 << PASS_BIT);
    end else begin
      out_data <= {new_tag, 192'd0};
    end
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
    if (rst_n && reset_seen) begin
      assert (ring_units <= 5'(RING_UNITS));
    end
  end

endmodule
