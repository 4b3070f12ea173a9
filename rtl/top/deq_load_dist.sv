module deq_load_dist (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0]        row_rst_n,
  input  logic              test_mode,

  input  logic [127:0]      s_axis_load_tdata,
  input  logic              s_axis_load_tvalid,
  output logic              s_axis_load_tready,
  input  logic              s_axis_load_tlast,
  input  logic [1:0]        s_axis_load_tuser,

  output logic [7:0]        ld_valid,
  input  logic [7:0]        ld_ready,
  output logic [7:0][9:0]   ld_addr,
  output logic [7:0][127:0] ld_data,

  input  logic [1:0]        bank_admit,
  input  logic [1:0]        bank_release,
  output logic              next_bank,
  output logic              next_bank_ready,
  output logic              channel_loaded,
  output logic              channel_start,

  input  logic              bist_active,
  input  logic              bist_accept,
  input  logic              bist_end,
  input  logic              tlast_error_clear,
  output logic              load_idle,
  output logic              all_ld_ready,
  output logic [1:0]        bank_taken,
  output logic              packet_open,
  output logic              tlast_error
);

  localparam int ROWS = 4;
  localparam int STAGES = ROWS + 1;
  localparam logic [12:0] SAMPLE_LAST = 13'd1023;

  typedef enum logic [1:0] {
    BANK_FREE,
    BANK_LOADING,
    BANK_READY,
    BANK_ACTIVE
  } bank_state_t;

  bank_state_t       bank_state [2];
  logic              take;
  logic              first_beat;
  logic              packet_kind;
  logic              packet_bank;
  logic              beat_kind;
  logic              beat_bank;
  logic [12:0]       beat_count;
  logic              beat_write;
  logic [9:0]        beat_addr;
  logic              first_allowed;
  logic              channel_allowed;
  logic [1:0]        bank_busy;
  logic              bank_waits;
  logic              pipe_empty;
  logic              tlast_wrong;

  logic [STAGES-1:0] shadow_busy;
  logic [STAGES-1:0] shadow_end_channel;
  logic [STAGES-1:0] shadow_end_bank0;
  logic [STAGES-1:0] shadow_end_bank1;

  logic              head_valid;
  logic [2:0]        head_node;
  logic [9:0]        head_addr;
  logic [127:0]      head_data;

  logic [ROWS-2:0]         row_pass;
  logic [ROWS-2:0][2:0]    row_node;
  logic [ROWS-1:0][9:0]    row_addr;
  logic [ROWS-1:0][127:0]  row_data;
  logic [ROWS-1:0]         row_ready;

  // packet framing
  assign take = s_axis_load_tvalid & s_axis_load_tready;
  assign first_beat = take & ~packet_open;
  assign beat_kind = packet_open ? packet_kind : s_axis_load_tuser[0];
  assign beat_bank = packet_open ? packet_bank : s_axis_load_tuser[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      packet_kind <= 1'b0;
      packet_bank <= 1'b0;
      beat_count <= '0;
    end else if (take) begin
      packet_open <= ~s_axis_load_tlast;
      if (first_beat) begin
        packet_kind <= s_axis_load_tuser[0];
        packet_bank <= s_axis_load_tuser[1];
      end
      if (s_axis_load_tlast) begin
        beat_count <= '0;
      end else if (!beat_count[12]) begin
        beat_count <= beat_count + 13'd1;
      end
    end
  end

  // beats past the last channel group or past beat 1,023 of a sample packet
  // are taken and dropped
  assign beat_write = beat_kind ? beat_count[12:10] == 3'd0 : ~beat_count[12];
  assign beat_addr = beat_kind ? {1'b1, beat_bank, beat_count[9:5], beat_count[4:3], 1'b0}
                               : {1'b0, beat_count[3], beat_count[11:7], beat_count[6:4]};

  // input handshake
  // tready rises for the first beat of a packet only after its tuser has been
  // checked against the bank states, so every packet starts one cycle after
  // it is offered. the bus below never stalls, so no skid entry is needed.
  assign first_allowed = s_axis_load_tuser[0] ? bank_state[s_axis_load_tuser[1]] == BANK_FREE
                                              : channel_allowed;

  // a channel packet waits for an empty ring and, while a channel is loaded,
  // for every loaded block to be admitted under it. blocks loaded with no
  // channel (after reset or BIST) are admitted under the next one.
  assign bank_busy[0] = bank_state[0] == BANK_LOADING || bank_state[0] == BANK_ACTIVE;
  assign bank_busy[1] = bank_state[1] == BANK_LOADING || bank_state[1] == BANK_ACTIVE;
  assign bank_waits = bank_state[0] == BANK_READY || bank_state[1] == BANK_READY;
  assign channel_allowed = pipe_empty & ~|bank_busy & ~(channel_loaded & bank_waits);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axis_load_tready <= 1'b0;
    end else if (bist_active || bist_accept) begin
      s_axis_load_tready <= 1'b0;
    end else if (take) begin
      s_axis_load_tready <= ~s_axis_load_tlast;
    end else if (packet_open) begin
      s_axis_load_tready <= 1'b1;
    end else begin
      s_axis_load_tready <= s_axis_load_tvalid & first_allowed;
    end
  end

  assign tlast_wrong = s_axis_load_tlast != (beat_count == SAMPLE_LAST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tlast_error <= 1'b0;
    end else if (take && beat_kind && tlast_wrong) begin
      tlast_error <= 1'b1;
    end else if (tlast_error_clear) begin
      tlast_error <= 1'b0;
    end
  end

  // drain tracking
  // the load bus never stalls, so a shadow of its valid bits tells when the
  // last write of a packet has passed the last row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_busy <= '0;
      shadow_end_channel <= '0;
      shadow_end_bank0 <= '0;
      shadow_end_bank1 <= '0;
    end else begin
      shadow_busy <= {shadow_busy[STAGES-2:0], take};
      shadow_end_channel <= {shadow_end_channel[STAGES-2:0], take & s_axis_load_tlast & ~beat_kind};
      shadow_end_bank0 <= {shadow_end_bank0[STAGES-2:0], take & s_axis_load_tlast & beat_kind & ~beat_bank};
      shadow_end_bank1 <= {shadow_end_bank1[STAGES-2:0], take & s_axis_load_tlast & beat_kind & beat_bank};
    end
  end

  assign pipe_empty = ~|shadow_busy;
  assign load_idle = ~packet_open & ~s_axis_load_tready & pipe_empty;

  // channel state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_loaded <= 1'b0;
      channel_start <= 1'b0;
    end else begin
      channel_start <= first_beat & ~beat_kind;
      if (bist_end || (first_beat && !beat_kind)) begin
        channel_loaded <= 1'b0;
      end else if (shadow_end_channel[STAGES-1]) begin
        channel_loaded <= 1'b1;
      end
    end
  end

  // bank states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_state[0] <= BANK_FREE;
      bank_state[1] <= BANK_FREE;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        case (bank_state[bank])
          BANK_FREE: begin
            if (first_beat && beat_kind && beat_bank == bank[0]) begin
              bank_state[bank] <= BANK_LOADING;
            end
          end
          BANK_LOADING: begin
            if (bank == 0 ? shadow_end_bank0[STAGES-1] : shadow_end_bank1[STAGES-1]) begin
              bank_state[bank] <= BANK_READY;
            end
          end
          BANK_READY: begin
            if (bist_end) begin
              bank_state[bank] <= BANK_FREE;
            end else if (bank_admit[bank]) begin
              bank_state[bank] <= BANK_ACTIVE;
            end
          end
          default: begin
            if (bank_release[bank]) begin
              bank_state[bank] <= BANK_FREE;
            end
          end
        endcase
      end
    end
  end

  assign bank_taken[0] = bank_state[0] != BANK_FREE;
  assign bank_taken[1] = bank_state[1] != BANK_FREE;

  // admission order
  // blocks are admitted in the order their packets started. a bank that
  // starts loading while no other block waits becomes the head.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_bank <= 1'b0;
    end else if (|bank_admit) begin
      next_bank <= ~bank_admit[1];
    end else if (first_beat && beat_kind && bank_state[~beat_bank] != BANK_LOADING && bank_state[~beat_bank] != BANK_READY) begin
      next_bank <= beat_bank;
    end
  end

  assign next_bank_ready = bank_state[next_bank] == BANK_READY;

  // distributor register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= take & beat_write;
    end
  end

  // The head register loads through an enable and not a clock gate,
  // because take follows s_axis_load_tvalid, and a gate's enable is due a
  // tree's insertion delay before the registers' clock edge.
  always_ff @(posedge clk) begin
    if (take) begin
      head_node <= beat_count[2:0];
      head_addr <= beat_addr;
      head_data <= s_axis_load_tdata;
    end
  end

  // row taps
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic         feed_valid;
    logic [2:0]   feed_node;
    logic [9:0]   feed_addr;
    logic [127:0] feed_data;
    logic         tap_clk;

    if (row == 0) begin : g_first
      assign feed_valid = head_valid;
      assign feed_node = head_node;
      assign feed_addr = head_addr;
      assign feed_data = head_data;
    end else begin : g_next
      assign feed_valid = row_pass[row-1];
      assign feed_node = row_node[row-1];
      assign feed_addr = row_addr[row-1];
      assign feed_data = row_data[row-1];
    end

    // the valids to the nodes come straight from registers
    always_ff @(posedge clk) begin
      if (!row_rst_n[row]) begin
        ld_valid[row] <= 1'b0;
        ld_valid[7-row] <= 1'b0;
      end else begin
        ld_valid[row] <= feed_valid & feed_node == 3'(row);
        ld_valid[7-row] <= feed_valid & feed_node == 3'(7 - row);
      end
    end

    deq_clock_gate u_tap_gate (
      .clk       (clk),
      .enable    (feed_valid),
      .test_mode (test_mode),
      .rst_n     (row_rst_n[row]),
      .gated_clk (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      row_addr[row] <= feed_addr;
      row_data[row] <= feed_data;
    end

    // a beat goes on only while its node lies further down
    if (row < ROWS - 1) begin : g_pass
      always_ff @(posedge clk) begin
        if (!row_rst_n[row]) begin
          row_pass[row] <= 1'b0;
        end else begin
          row_pass[row] <= feed_valid & feed_node != 3'(row) & feed_node != 3'(7 - row);
        end
      end

      always_ff @(posedge tap_clk) begin
        row_node[row] <= feed_node;
      end
    end

    assign ld_addr[row] = row_addr[row];
    assign ld_addr[7-row] = row_addr[row];
    assign ld_data[row] = row_data[row];
    assign ld_data[7-row] = row_data[row];

    // node readiness back to the north end
    logic below_ready;

    if (row == ROWS - 1) begin : g_last
      assign below_ready = 1'b1;
    end else begin : g_inner
      assign below_ready = row_ready[row+1];
    end

    always_ff @(posedge clk) begin
      if (!row_rst_n[row]) begin
        row_ready[row] <= 1'b0;
      end else begin
        row_ready[row] <= ld_ready[row] & ld_ready[7-row] & below_ready;
      end
    end
  end

  assign all_ld_ready = row_ready[0];

  // the load bus has no stall, so a beat must never meet a node that is not ready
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
      assert ((ld_valid & ~ld_ready) == 8'd0);
    end
  end

endmodule
