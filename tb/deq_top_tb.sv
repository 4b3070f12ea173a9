`timescale 1ns/1ps

module deq_top_tb;

  localparam int USERS = 8;
  localparam int NODES = 8;
  localparam int ANTENNAS = 64;
  localparam int SUBCARRIERS = 64;
  localparam int GROUPS = 32;
  localparam int GROUP_SUBCARRIERS = 12;
  localparam int GROUP_BEATS = 128;
  localparam int SAMPLE_BEATS = 1024;
  localparam int RING_LIMIT = 16;
  localparam int RESET_SETTLE = 10;
  // two synchronizer stages and the 32-cycle hold
  localparam int HOLD_EDGES = 34;
  localparam int ACK_LIMIT = 300;
  // march c- makes ten accesses to each of the 256 words of a single-port macro
  localparam int MARCH_CYCLES = 2560;
  localparam longint NEVER = 64'h7fffffffffffffff;

  localparam int CASE_LOAD_BEATS = 2560;
  localparam int CASE_BEATS = 128;
  localparam int CASE_BLOCKS = 2;
  localparam int CASE_GROUP_LAST = 3;

  // register map
  localparam logic [3:0] TOP = 4'hf;
  localparam logic [3:0] BROADCAST = 4'h8;
  localparam logic [11:0] TOP_ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h001;
  localparam logic [11:0] STATUS = 12'h002;
  localparam logic [11:0] CLEAR = 12'h003;
  localparam logic [11:0] BLOCKS = 12'h004;
  localparam logic [11:0] RPWR_LO = 12'h005;
  localparam logic [11:0] RPWR_HI = 12'h006;
  localparam logic [11:0] RING_UNITS = 12'h007;
  localparam logic [11:0] SCRATCH = 12'h008;
  localparam logic [11:0] BRIDGE = 12'hfff;
  localparam logic [11:0] NODE_ID = 12'h000;
  localparam logic [11:0] NODE_STATUS = 12'h001;
  localparam logic [11:0] NODE_CLEAR = 12'h002;
  localparam logic [11:0] NODE_UNITS = 12'h003;
  localparam logic [11:0] NODE_RPWR_LO = 12'h004;
  localparam logic [11:0] NODE_RPWR_HI = 12'h005;
  localparam logic [11:0] NODE_SCRATCH = 12'h006;
  localparam logic [11:0] NODE_BIST_START = 12'h080;

  localparam logic [31:0] TOP_ID_VALUE = 32'h44455154;
  localparam logic [31:0] NODE_ID_BASE = 32'h44455100;
  localparam logic [31:0] ABORTED = 32'hffffffff;
  localparam logic [31:0] PROBE = 32'h77770007;

  // top STATUS bits
  localparam int BIST_ACTIVE = 0;
  localparam int BIST_REFUSED = 1;
  localparam int CHANNEL_LOADED = 2;
  localparam int BANK0_TAKEN = 3;
  localparam int BANK1_TAKEN = 4;
  localparam int RING_EMPTY = 5;
  localparam int PACKET_OPEN = 6;
  localparam int TLAST_ERROR = 7;

  // node STATUS after a passing BIST, bist_done and bist_pass
  localparam logic [31:0] NODE_BIST_PASSED = 32'h6;

  typedef struct packed {
    logic [191:0] data;
    logic [15:0] user;
    logic last;
    logic known;
    logic [15:0] block;
  } beat_t;

  typedef struct packed {
    logic [43:0] total;
    logic [7:0][40:0] node;
    logic known;
  } power_t;

  typedef enum int {MASTER_IDLE, MASTER_ACK, MASTER_RELEASE} master_state_t;

  logic clk;
  logic ctl_clk;
  logic rst_n;
  logic ctl_rst_n;
  logic [127:0] s_axis_load_tdata;
  logic s_axis_load_tvalid;
  logic s_axis_load_tready;
  logic s_axis_load_tlast;
  logic [1:0] s_axis_load_tuser;
  logic [191:0] m_axis_est_tdata;
  logic m_axis_est_tvalid;
  logic m_axis_est_tready;
  logic m_axis_est_tlast;
  logic [15:0] m_axis_est_tuser;
  logic reg_req;
  logic reg_ack;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  deq_top dut (
    .clk(clk),
    .ctl_clk(ctl_clk),
    .rst_n(rst_n),
    .ctl_rst_n(ctl_rst_n),
    .s_axis_load_tdata(s_axis_load_tdata),
    .s_axis_load_tvalid(s_axis_load_tvalid),
    .s_axis_load_tready(s_axis_load_tready),
    .s_axis_load_tlast(s_axis_load_tlast),
    .s_axis_load_tuser(s_axis_load_tuser),
    .m_axis_est_tdata(m_axis_est_tdata),
    .m_axis_est_tvalid(m_axis_est_tvalid),
    .m_axis_est_tready(m_axis_est_tready),
    .m_axis_est_tlast(m_axis_est_tlast),
    .m_axis_est_tuser(m_axis_est_tuser),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test;
  int seed;
  real clk_period;
  int lanes;
  int group_last;
  bit failed;

  // clk domain state
  longint cycle;
  int low_edges;
  int high_edges;
  bit settle;
  bit quiet;
  bit reset_applied;

  // load input
  logic [130:0] load_queue [$];
  longint load_accepted;
  longint load_stop_at;
  int load_gap_pct;
  int load_position;
  bit bank_taken [2];
  bit load_samples;
  bit load_bank;
  bit channel_loaded;
  longint first_accept_watch;
  int first_accept_edges;

  // estimate output
  beat_t expected [$];
  power_t powers [$];
  power_t last_power;
  longint beats_out;
  longint blocks_out;
  longint blocks_pushed;
  int ready_pct;
  bit stall;
  int stall_left;
  int long_stall_per_mille;
  int long_stall_max;
  bit pending_valid;
  logic [208:0] pending_beat;
  longint window_first;
  longint window_last;
  longint window_first_cycle;
  real window_sums [5];

  // register master on ctl_clk
  master_state_t master_state;
  bit master_go;
  bit master_write_bit;
  logic [15:0] master_addr;
  logic [31:0] master_wdata;
  logic [31:0] master_rdata;
  bit master_interrupted;
  longint master_served;
  longint master_ticket;
  int master_wait;
  int ctl_low_edges;
  int ctl_high_edges;
  bit ctl_reset_applied;

  // scoreboard copy of what the design holds
  // its loops run to variables because Verilator takes minutes to unroll them at constant bounds
  int subcarrier_count;
  int antenna_count;
  int h_real [GROUPS][ANTENNAS][USERS];
  int h_imag [GROUPS][ANTENNAS][USERS];
  int w_row [GROUPS][ANTENNAS];
  int y_real [2][SUBCARRIERS][ANTENNAS];
  int y_imag [2][SUBCARRIERS][ANTENNAS];
  bit y_known [2][SUBCARRIERS][ANTENNAS];
  int running_count;
  bit channel_valid;
  int deferred [$];
  int feed_position;
  bit feed_samples;
  bit feed_bank;

  // generator scratch
  int gen_real [GROUPS][ANTENNAS][USERS];
  int gen_imag [GROUPS][ANTENNAS][USERS];
  int gen_w [GROUPS][ANTENNAS];
  int gen_y_real [SUBCARRIERS][ANTENNAS];
  int gen_y_imag [SUBCARRIERS][ANTENNAS];

  longint unsigned data_state;
  longint unsigned traffic_state;

  // committed vector case
  logic [130:0] case_load [CASE_LOAD_BEATS];
  logic [208:0] case_lanes2 [CASE_BEATS];
  logic [208:0] case_lanes4 [CASE_BEATS];
  logic [43:0] case_power [CASE_BLOCKS * 9];

  // clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.9042;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // ctl_clk with its first edge off the clk grid
  initial begin
    ctl_clk = 1'b0;
    #3.217;
    forever #5.0 ctl_clk = ~ctl_clk;
  end

  // watchdog
  initial begin
    #400000.0;
    fail($sformatf("watchdog: %0d load beats taken, %0d estimate beats out, %0d expected", load_accepted, beats_out, expected.size()));
  end

  // helpers

  function automatic void fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL %s (test %s, %0.3f ns, clk cycle %0d)", message, test, $realtime, cycle);
      failed = 1'b1;
      $finish;
    end
  endfunction

  function automatic longint unsigned mix(input longint unsigned value);
    longint unsigned z;
    z = value;
    z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
    z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
    return z ^ (z >> 31);
  endfunction

  function automatic longint unsigned data_next();
    data_state = data_state + 64'h9e3779b97f4a7c15;
    return mix(data_state);
  endfunction

  function automatic longint unsigned traffic_next();
    traffic_state = traffic_state + 64'h9e3779b97f4a7c15;
    return mix(traffic_state);
  endfunction

  function automatic int traffic_below(input int limit);
    return int'(traffic_next() % longint'(limit));
  endfunction

  // signed value of the given width, scaled by scale / 256
  function automatic int data_value(input int bits, input int scale);
    longint value;
    value = longint'(data_next()) >>> (64 - bits);
    return int'((value * scale) >>> 8);
  endfunction

  function automatic logic [15:0] address(input logic [3:0] target, input logic [11:0] word);
    return {target, word};
  endfunction

  // arithmetic

  function automatic longint rnd(input longint value, input int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(input longint value, input int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  // round(mu 2^36 / norm) with mu = mu_q8 / 256, clamped to 16 bits
  function automatic int w_from_norm(input longint norm, input int mu_q8);
    longint value;
    if (norm == 0)
      return 65535;
    value = ((longint'(mu_q8) <<< 29) + norm) / (2 * norm);
    return value > 65535 ? 65535 : int'(value);
  endfunction

  function automatic logic [15:0] estimate_tag(input int subcarrier, input int bank, input int group);
    logic [15:0] tag;
    tag = '0;
    tag[5:0] = subcarrier[5:0];
    tag[6] = bank[0];
    tag[7] = 1'b1;
    tag[8] = subcarrier >= SUBCARRIERS - lanes;
    tag[13:9] = group[4:0];
    return tag;
  endfunction

  // scoreboard

  function automatic void scoreboard_clear();
    for (int bank = 0; bank < 2; bank++)
      for (int s = 0; s < subcarrier_count; s++)
        for (int a = 0; a < antenna_count; a++)
          y_known[bank][s][a] = 1'b0;
    running_count = 0;
    channel_valid = 1'b0;
    deferred.delete();
    feed_position = 0;
    expected.delete();
    powers.delete();
  endfunction

  // both passes of every subcarrier of the bank's block, with the pass-2 write-back
  function automatic void scoreboard_block(input int bank);
    longint node_power [NODES];
    power_t power;
    int x_real [USERS];
    int x_imag [USERS];
    beat_t beat;
    bit block_known;
    block_known = 1'b1;
    for (int n = 0; n < NODES; n++)
      node_power[n] = 0;

    for (int s = 0; s < subcarrier_count; s++) begin
      int group;
      bit known;
      group = (running_count / GROUP_SUBCARRIERS) % (group_last + 1);
      known = 1'b1;
      for (int k = 0; k < USERS; k++) begin
        x_real[k] = 0;
        x_imag[k] = 0;
      end

      for (int chain_pass = 0; chain_pass < 2; chain_pass++) begin
        for (int a = 0; a < antenna_count; a++) begin
          longint d_real;
          longint d_imag;
          longint r_real;
          longint r_imag;
          longint g_real;
          longint g_imag;
          d_real = 0;
          d_imag = 0;
          for (int k = 0; k < USERS; k++) begin
            d_real += longint'(h_real[group][a][k]) * x_real[k] - longint'(h_imag[group][a][k]) * x_imag[k];
            d_imag += longint'(h_real[group][a][k]) * x_imag[k] + longint'(h_imag[group][a][k]) * x_real[k];
          end
          r_real = sat(y_real[bank][s][a] - rnd(d_real, 10), 16);
          r_imag = sat(y_imag[bank][s][a] - rnd(d_imag, 10), 16);
          g_real = rnd(r_real * w_row[group][a], 16);
          g_imag = rnd(r_imag * w_row[group][a], 16);
          for (int k = 0; k < USERS; k++) begin
            longint u_real;
            longint u_imag;
            u_real = g_real * h_real[group][a][k] + g_imag * h_imag[group][a][k];
            u_imag = g_imag * h_real[group][a][k] - g_real * h_imag[group][a][k];
            x_real[k] = int'(sat(x_real[k] + rnd(u_real, 10), 12));
            x_imag[k] = int'(sat(x_imag[k] + rnd(u_imag, 10), 12));
          end
          known &= y_known[bank][s][a];
          if (chain_pass == 1) begin
            node_power[a / 8] += r_real * r_real + r_imag * r_imag;
            y_real[bank][s][a] = int'(r_real);
            y_imag[bank][s][a] = int'(r_imag);
          end
        end
      end

      // one unknown sample spoils every residual of the subcarrier
      if (!known)
        for (int a = 0; a < antenna_count; a++)
          y_known[bank][s][a] = 1'b0;

      beat.data = '0;
      for (int k = 0; k < USERS; k++) begin
        beat.data[24 * k +: 12] = x_real[k][11:0];
        beat.data[24 * k + 12 +: 12] = x_imag[k][11:0];
      end
      beat.user = estimate_tag(s, bank, group);
      beat.last = s == SUBCARRIERS - 1;
      beat.known = known;
      beat.block = blocks_pushed[15:0];
      expected.push_back(beat);
      block_known &= known;
      running_count++;
    end

    power.total = '0;
    for (int n = 0; n < NODES; n++) begin
      power.node[n] = node_power[n][40:0];
      power.total += node_power[n][43:0];
    end
    power.known = block_known;
    powers.push_back(power);
    blocks_pushed++;
  endfunction

  // every beat pushed to the load input passes through here, in order
  function automatic void scoreboard_feed(input logic [130:0] beat);
    int j;
    int node;
    if (feed_position == 0) begin
      feed_samples = beat[128];
      feed_bank = beat[129];
    end
    j = feed_position;
    node = j % NODES;

    if (!feed_samples) begin
      int bank;
      int row;
      int group;
      int a;
      bank = (j / 8) % 2;
      row = (j / 16) % 8;
      group = j / GROUP_BEATS;
      a = 8 * node + row;
      for (int slot = 0; slot < 4; slot++) begin
        h_real[group][a][4 * bank + slot] = int'($signed(beat[24 * slot +: 12]));
        h_imag[group][a][4 * bank + slot] = int'($signed(beat[24 * slot + 12 +: 12]));
      end
      if (bank == 0)
        w_row[group][a] = int'(beat[111:96]);
    end else begin
      int m;
      int pair;
      m = j / NODES;
      pair = m / 4;
      for (int half = 0; half < 2; half++) begin
        int a;
        a = 8 * node + 2 * (m % 4) + half;
        for (int odd = 0; odd < 2; odd++) begin
          y_real[feed_bank][2 * pair + odd][a] = int'($signed(beat[64 * half + 32 * odd +: 16]));
          y_imag[feed_bank][2 * pair + odd][a] = int'($signed(beat[64 * half + 32 * odd + 16 +: 16]));
          y_known[feed_bank][2 * pair + odd][a] = 1'b1;
        end
      end
    end

    // blocks loaded with no channel wait for the next channel packet
    if (beat[130]) begin
      if (feed_samples && channel_valid) begin
        scoreboard_block(feed_bank);
      end else if (feed_samples) begin
        deferred.push_back(feed_bank);
      end else begin
        running_count = 0;
        channel_valid = 1'b1;
        while (deferred.size() > 0)
          scoreboard_block(deferred.pop_front());
      end
      feed_position = 0;
    end else begin
      feed_position++;
    end
  endfunction

  function automatic void push_beat(input logic [130:0] beat);
    load_queue.push_back(beat);
    scoreboard_feed(beat);
  endfunction

  // load packets

  function automatic void send_channel(input int groups, input int mu_q8, input int scale);
    for (int g = 0; g < groups; g++)
      for (int a = 0; a < antenna_count; a++) begin
        longint norm;
        norm = 0;
        for (int k = 0; k < USERS; k++) begin
          gen_real[g][a][k] = data_value(12, scale);
          gen_imag[g][a][k] = data_value(12, scale);
          norm += longint'(gen_real[g][a][k]) * gen_real[g][a][k] + longint'(gen_imag[g][a][k]) * gen_imag[g][a][k];
        end
        gen_w[g][a] = w_from_norm(norm, mu_q8);
      end

    for (int j = 0; j < groups * GROUP_BEATS; j++) begin
      logic [130:0] beat;
      int bank;
      int a;
      int g;
      bank = (j / 8) % 2;
      a = 8 * (j % NODES) + (j / 16) % 8;
      g = j / GROUP_BEATS;

      // bits that the node ignores carry noise
      beat = {1'b0, 2'(data_next()), data_next(), data_next()};
      for (int slot = 0; slot < 4; slot++) begin
        beat[24 * slot +: 12] = gen_real[g][a][4 * bank + slot][11:0];
        beat[24 * slot + 12 +: 12] = gen_imag[g][a][4 * bank + slot][11:0];
      end
      if (bank == 0)
        beat[111:96] = gen_w[g][a][15:0];
      if (j == 0)
        beat[128] = 1'b0;
      beat[130] = j == groups * GROUP_BEATS - 1;
      push_beat(beat);
    end
  endfunction

  // a sample packet, cut short at tlast when beats is below SAMPLE_BEATS
  function automatic void send_block(input int bank, input int scale, input int beats);
    for (int s = 0; s < subcarrier_count; s++)
      for (int a = 0; a < antenna_count; a++) begin
        gen_y_real[s][a] = data_value(16, scale);
        gen_y_imag[s][a] = data_value(16, scale);
      end

    for (int j = 0; j < beats; j++) begin
      logic [130:0] beat;
      int m;
      int pair;
      m = j / NODES;
      pair = m / 4;
      for (int half = 0; half < 2; half++) begin
        int a;
        a = 8 * (j % NODES) + 2 * (m % 4) + half;
        for (int odd = 0; odd < 2; odd++) begin
          beat[64 * half + 32 * odd +: 16] = gen_y_real[2 * pair + odd][a][15:0];
          beat[64 * half + 32 * odd + 16 +: 16] = gen_y_imag[2 * pair + odd][a][15:0];
        end
      end

      // tuser counts on the first beat alone
      beat[129:128] = j == 0 ? {bank[0], 1'b1} : 2'(data_next());
      beat[130] = j == beats - 1;
      push_beat(beat);
    end
  endfunction

  // clk domain: reset tracking, load driver, estimate monitor
  always @(posedge clk) begin
    if (!failed) begin
      cycle++;

      if (!rst_n) begin
        low_edges++;
        high_edges = 0;
        if (low_edges == 1)
          clk_reset();
        if (low_edges > RESET_SETTLE)
          reset_applied = 1'b1;
      end else begin
        low_edges = 0;
        if (high_edges < 1000000)
          high_edges++;
      end
      settle = !rst_n && low_edges <= RESET_SETTLE;
      quiet = reset_applied && (!rst_n ? !settle : high_edges <= HOLD_EDGES);

      if (reset_applied) begin
        if ($isunknown(s_axis_load_tready) || $isunknown(m_axis_est_tvalid))
          fail("X on s_axis_load_tready or m_axis_est_tvalid");
        if (m_axis_est_tvalid === 1'b1 && $isunknown({m_axis_est_tlast, m_axis_est_tuser, m_axis_est_tdata}))
          fail("X on the estimate beat");
      end
      if (quiet && (s_axis_load_tready !== 1'b0 || m_axis_est_tvalid !== 1'b0))
        fail($sformatf("tready %b, tvalid %b during reset or its %0d-cycle hold", s_axis_load_tready, m_axis_est_tvalid, HOLD_EDGES));

      // load beat taken at this edge
      if (rst_n && s_axis_load_tvalid === 1'b1 && s_axis_load_tready === 1'b1)
        load_taken();

      if (!rst_n)
        s_axis_load_tvalid <= 1'b0;
      else if (s_axis_load_tvalid === 1'b1 && s_axis_load_tready !== 1'b1)
        s_axis_load_tvalid <= 1'b1;
      else if (load_queue.size() > 0 && load_accepted < load_stop_at && traffic_below(100) >= load_gap_pct) begin
        s_axis_load_tvalid <= 1'b1;
        {s_axis_load_tlast, s_axis_load_tuser, s_axis_load_tdata} <= load_queue[0];
      end else begin
        s_axis_load_tvalid <= 1'b0;
      end

      // estimate beat taken at this edge
      if (rst_n && !settle) begin
        if (pending_valid && (m_axis_est_tvalid !== 1'b1 || {m_axis_est_tlast, m_axis_est_tuser, m_axis_est_tdata} !== pending_beat))
          fail("estimate beat dropped or changed while m_axis_est_tready was low");
        if (m_axis_est_tvalid === 1'b1 && m_axis_est_tready === 1'b1)
          estimate_taken();
        pending_valid = m_axis_est_tvalid === 1'b1 && m_axis_est_tready !== 1'b1;
        pending_beat = {m_axis_est_tlast, m_axis_est_tuser, m_axis_est_tdata};
      end else begin
        pending_valid = 1'b0;
      end

      if (stall_left > 0)
        stall_left--;
      else if (long_stall_per_mille > 0 && traffic_below(1000) < long_stall_per_mille)
        stall_left = 1 + traffic_below(long_stall_max);
      m_axis_est_tready <= !stall && stall_left == 0 && traffic_below(100) < ready_pct;
    end
  end

  function automatic void clk_reset();
    load_queue.delete();
    load_position = 0;
    load_stop_at = NEVER;
    bank_taken[0] = 1'b0;
    bank_taken[1] = 1'b0;
    channel_loaded = 1'b0;
    pending_valid = 1'b0;
    group_last = 23;
    scoreboard_clear();
  endfunction

  function automatic void load_taken();
    logic [130:0] beat;
    if (failed)
      return;
    if (load_queue.size() == 0) begin
      fail("load beat taken with none offered");
      return;
    end
    beat = load_queue.pop_front();
    if (load_position == 0) begin
      load_samples = beat[128];
      load_bank = beat[129];
      if (load_samples) begin
        if (bank_taken[load_bank])
          fail($sformatf("sample packet for bank %0d accepted while the bank is taken", load_bank));
        bank_taken[load_bank] = 1'b1;
      end else begin
        // with no channel loaded, blocks that are loaded wait for this packet
        if (channel_loaded && (bank_taken[0] || bank_taken[1]))
          fail("channel packet accepted while a block is loaded or in the ring");
        channel_loaded = 1'b0;
      end
    end
    if (beat[130]) begin
      if (!load_samples)
        channel_loaded = 1'b1;
      load_position = 0;
    end else begin
      load_position++;
    end
    if (load_accepted == first_accept_watch)
      first_accept_edges = high_edges;
    load_accepted++;
  endfunction

  function automatic void estimate_taken();
    beat_t want;
    if (failed)
      return;
    if (expected.size() == 0) begin
      fail($sformatf("estimate beat %0d with none expected, tuser %h", beats_out, m_axis_est_tuser));
      return;
    end
    want = expected.pop_front();
    if (m_axis_est_tuser !== want.user || m_axis_est_tlast !== want.last || (want.known && m_axis_est_tdata !== want.data)) begin
      $display("estimate beat %0d, block %0d, subcarrier %0d: tuser %h tlast %b, expected tuser %h tlast %b",
               beats_out, want.block, want.user[5:0], m_axis_est_tuser, m_axis_est_tlast, want.user, want.last);
      for (int k = 0; k < USERS; k++)
        $display("  user %0d: got (%0d, %0d), expected (%0d, %0d)", k,
                 $signed(m_axis_est_tdata[24 * k +: 12]), $signed(m_axis_est_tdata[24 * k + 12 +: 12]),
                 $signed(want.data[24 * k +: 12]), $signed(want.data[24 * k + 12 +: 12]));
      fail($sformatf("estimate mismatch at beat %0d (block %0d, subcarrier %0d)", beats_out, want.block, want.user[5:0]));
      return;
    end
    if (beats_out == window_first)
      window_first_cycle = cycle;
    if (beats_out >= window_first && beats_out < window_last) begin
      real x;
      real y;
      x = real'(beats_out - window_first);
      y = real'(cycle - window_first_cycle);
      window_sums[0] += 1.0;
      window_sums[1] += x;
      window_sums[2] += y;
      window_sums[3] += x * y;
      window_sums[4] += x * x;
    end
    beats_out++;
    if (want.last) begin
      bank_taken[want.user[6]] = 1'b0;
      last_power = powers.pop_front();
      blocks_out++;
    end
  endfunction

  // register master: four-phase handshake on ctl_clk
  always @(posedge ctl_clk) begin
    if (!failed) begin
      if (!ctl_rst_n) begin
        ctl_low_edges++;
        ctl_high_edges = 0;
        if (ctl_low_edges >= 3)
          ctl_reset_applied = 1'b1;
        reg_req <= 1'b0;
        if (master_state != MASTER_IDLE || master_go) begin
          master_state = MASTER_IDLE;
          master_go = 1'b0;
          master_interrupted = 1'b1;
          master_served++;
        end
        if (ctl_low_edges >= 3 && reg_ack !== 1'b0)
          fail("reg_ack high during ctl_rst_n");
      end else begin
        ctl_low_edges = 0;
        ctl_high_edges++;
        if (ctl_reset_applied && $isunknown(reg_ack))
          fail("X on reg_ack");
        case (master_state)
          MASTER_IDLE: begin
            if (ctl_reset_applied && reg_ack !== 1'b0)
              fail("reg_ack high with no request");
            if (master_go) begin
              reg_req <= 1'b1;
              reg_write <= master_write_bit;
              reg_addr <= master_addr;
              reg_wdata <= master_wdata;
              master_go = 1'b0;
              master_interrupted = 1'b0;
              master_wait = 0;
              master_state = MASTER_ACK;
            end
          end
          MASTER_ACK: begin
            if (reg_ack === 1'b1) begin
              master_rdata = reg_rdata;
              if (!reg_write && $isunknown(reg_rdata))
                fail($sformatf("X on reg_rdata, address %h", reg_addr));
              reg_req <= 1'b0;
              master_wait = 0;
              master_state = MASTER_RELEASE;
            end else if (++master_wait > ACK_LIMIT) begin
              fail($sformatf("no reg_ack for address %h", reg_addr));
            end
          end
          MASTER_RELEASE: begin
            if (reg_ack === 1'b0) begin
              master_state = MASTER_IDLE;
              master_served++;
            end else if (++master_wait > ACK_LIMIT) begin
              fail($sformatf("reg_ack stays high after reg_req fell, address %h", reg_addr));
            end
          end
          default: master_state = MASTER_IDLE;
        endcase
      end
    end
  end

  // BIST leaves test patterns in the memories, unloads the channel and drops a block that waits for one
  function automatic void scoreboard_after_bist();
    channel_valid = 1'b0;
    channel_loaded = 1'b0;
    deferred.delete();
    bank_taken[0] = 1'b0;
    bank_taken[1] = 1'b0;
    for (int bank = 0; bank < 2; bank++)
      for (int s = 0; s < subcarrier_count; s++)
        for (int a = 0; a < antenna_count; a++)
          y_known[bank][s][a] = 1'b0;
  endfunction

  // the timed steps are class methods so that Verilator builds each as a coroutine of its own
  // instead of inlining all of them into one process that takes minutes to compile
  class bench_tasks;

    // register port

    task reg_start(input bit write, input logic [15:0] addr, input logic [31:0] data);
      wait (master_state == MASTER_IDLE && !master_go);
      master_write_bit = write;
      master_addr = addr;
      master_wdata = write ? data : 32'(traffic_next());
      master_ticket = master_served;
      master_go = 1'b1;
      wait (master_state != MASTER_IDLE || master_served != master_ticket);
    endtask

    task reg_finish(output logic [31:0] data, output bit interrupted);
      wait (master_served != master_ticket);
      data = master_rdata;
      interrupted = master_interrupted;
    endtask

    task reg_read(input logic [15:0] addr, output logic [31:0] data);
      bit interrupted;
      reg_start(1'b0, addr, '0);
      reg_finish(data, interrupted);
      if (interrupted)
        fail($sformatf("read of %h interrupted by ctl_rst_n", addr));
    endtask

    task reg_write_word(input logic [15:0] addr, input logic [31:0] data);
      logic [31:0] unused;
      bit interrupted;
      reg_start(1'b1, addr, data);
      reg_finish(unused, interrupted);
      if (interrupted)
        fail($sformatf("write of %h interrupted by ctl_rst_n", addr));
    endtask

    task reg_expect(input logic [15:0] addr, input logic [31:0] value, input logic [31:0] mask, input string name);
      logic [31:0] data;
      reg_read(addr, data);
      if ((data & mask) !== (value & mask))
        fail($sformatf("%s (%h) reads %h, expected %h under mask %h", name, addr, data, value, mask));
    endtask

    task set_group_last(input int value);
      reg_write_word(address(TOP, CONTROL), 32'(value) << 8);
      group_last = value;
    endtask

    // waits

    task wait_clk(input int edges);
      repeat (edges) @(posedge clk);
    endtask

    // an asynchronous edge that falls between clk edges
    task off_edge();
      @(posedge clk);
      #(clk_period * 0.37);
    endtask

    task wait_ready();
      wait (rst_n && high_edges > HOLD_EDGES + 16 && ctl_rst_n && ctl_high_edges > 4);
    endtask

    task wait_beats(input longint count, input int limit);
      longint stop;
      stop = cycle + limit;
      while (beats_out < count && cycle < stop && !failed)
        @(posedge clk);
      if (beats_out < count)
        fail($sformatf("only %0d of %0d estimate beats within %0d cycles", beats_out, count, limit));
    endtask

    task wait_accepted(input longint count, input int limit);
      longint stop;
      stop = cycle + limit;
      while (load_accepted < count && cycle < stop && !failed)
        @(posedge clk);
      if (load_accepted < count)
        fail($sformatf("only %0d of %0d load beats taken within %0d cycles", load_accepted, count, limit));
    endtask

    task wait_idle(input int limit);
      longint stop;
      stop = cycle + limit;
      while ((expected.size() > 0 || load_queue.size() > 0) && cycle < stop && !failed)
        @(posedge clk);
      if (expected.size() > 0 || load_queue.size() > 0)
        fail($sformatf("not idle after %0d cycles: %0d load beats and %0d estimate beats left", limit, load_queue.size(), expected.size()));
      wait_clk(8);
    endtask

    // register checks

    task check_power();
      logic [31:0] low;
      logic [31:0] high;
      power_t want;
      want = last_power;
      reg_read(address(TOP, RPWR_LO), low);
      reg_read(address(TOP, RPWR_HI), high);
      if (want.known && {high, low} !== {20'h0, want.total})
        fail($sformatf("RPWR of block %0d reads %h, expected %h", blocks_out - 1, {high[11:0], low}, want.total));
      for (int n = 0; n < NODES; n++) begin
        reg_read(address(4'(n), NODE_RPWR_LO), low);
        reg_read(address(4'(n), NODE_RPWR_HI), high);
        if (want.known && {high, low} !== {23'h0, want.node[n]})
          fail($sformatf("node %0d RPWR of block %0d reads %h, expected %h", n, blocks_out - 1, {high[8:0], low}, want.node[n]));
      end
    endtask

    task check_idle_status(input bit loaded);
      logic [31:0] value;
      value = 32'h0;
      value[RING_EMPTY] = 1'b1;
      value[CHANNEL_LOADED] = loaded;
      reg_expect(address(TOP, STATUS), value, 32'hff, "idle STATUS");
      reg_expect(address(TOP, RING_UNITS), 0, 32'hffffffff, "RING_UNITS when idle");
    endtask

    // the SV scoreboard against the committed case from the Python model
    task check_case();
      int saved_lanes;
      saved_lanes = lanes;
      for (int i = 0; i < CASE_LOAD_BEATS; i++)
        case_load[i] = '1;
      for (int i = 0; i < CASE_BEATS; i++) begin
        case_lanes2[i] = '1;
        case_lanes4[i] = '1;
      end
      for (int i = 0; i < CASE_BLOCKS * 9; i++)
        case_power[i] = '1;
      $readmemh("tests/cases/small_load.hex", case_load);
      $readmemh("tests/cases/small_est_lanes2.hex", case_lanes2);
      $readmemh("tests/cases/small_est_lanes4.hex", case_lanes4);
      $readmemh("tests/cases/small_power.hex", case_power);
      if (case_load[CASE_LOAD_BEATS - 1] === '1 || case_lanes2[CASE_BEATS - 1] === '1 || case_lanes4[CASE_BEATS - 1] === '1
          || case_power[CASE_BLOCKS * 9 - 1] === '1)
        fail("case files under tests/cases missing or short");

      for (int pass_lanes = 2; pass_lanes <= 4; pass_lanes += 2) begin
        lanes = pass_lanes;
        group_last = CASE_GROUP_LAST;
        scoreboard_clear();
        for (int i = 0; i < CASE_LOAD_BEATS; i++)
          scoreboard_feed(case_load[i]);
        if (expected.size() != CASE_BEATS || powers.size() != CASE_BLOCKS)
          fail($sformatf("case: scoreboard made %0d beats", expected.size()));
        for (int i = 0; i < CASE_BEATS; i++) begin
          beat_t want;
          logic [208:0] model;
          want = expected[i];
          model = pass_lanes == 2 ? case_lanes2[i] : case_lanes4[i];
          if ({want.last, want.user, want.data} !== model)
            fail($sformatf("case: scoreboard and model differ at beat %0d, lanes %0d: %h against %h", i, pass_lanes, {want.last, want.user, want.data}, model));
        end
        for (int b = 0; b < CASE_BLOCKS; b++) begin
          for (int n = 0; n < NODES; n++)
            if (44'(powers[b].node[n]) !== case_power[9 * b + n])
              fail($sformatf("case: node %0d power of block %0d differs from the model", n, b));
          if (powers[b].total !== case_power[9 * b + 8])
            fail($sformatf("case: power of block %0d differs from the model", b));
        end
      end
      lanes = saved_lanes;
      scoreboard_clear();
      group_last = 23;
      blocks_pushed = 0;
    endtask

    // run start and end

    task start();
      logic [31:0] id;
      rst_n = 1'b0;
      ctl_rst_n = 1'b0;
      scan_en = 1'b0;
      test_mode = 1'b0;
      scan_in = '0;
      wait_clk(60);
      #(clk_period * 0.41);
      ctl_rst_n = 1'b1;
      rst_n = 1'b1;
      wait_ready();
      reg_read(address(4'h0, NODE_ID), id);
      lanes = int'(id - NODE_ID_BASE);
      if (lanes != 2 && lanes != 4)
        fail($sformatf("node ID %h gives no lane count of 2 or 4", id));
      check_case();
      $display("lanes %0d, seed %0d, clk period %0.4f ns", lanes, seed, clk_period);
    endtask

    task pass();
      if (expected.size() != 0 || load_queue.size() != 0)
        fail($sformatf("%0d estimate beats and %0d load beats outstanding at the end", expected.size(), load_queue.size()));
      if (master_state != MASTER_IDLE || master_go)
        fail("register access outstanding at the end");
      if (!failed) begin
        $display("%0d load beats, %0d estimate beats, %0d blocks, %0d clk cycles", load_accepted, beats_out, blocks_out, cycle);
        $display("BENCH PASS");
        $finish;
      end
    endtask

    // runs

    task run_workload();
      int blocks;
      real slope;
      blocks = lanes == 4 ? 8 : 5;

      // the window leaves out the ring's fill and its drain after the last unit is admitted
      window_first = 2 * RING_LIMIT * lanes;
      window_last = blocks * SUBCARRIERS - 2 * RING_LIMIT * lanes;
      send_channel(24, 256, 256);
      for (int b = 0; b < blocks; b++)
        send_block(b % 2, 256, SAMPLE_BEATS);
      wait_idle(60000);

      // units leave in bursts, so the rate is the fitted slope of cycle against beat
      slope = (window_sums[0] * window_sums[3] - window_sums[1] * window_sums[2])
              / (window_sums[0] * window_sums[4] - window_sums[1] * window_sums[1]);
      $display("FIGURE subcarrier_cycles %0d", $rtoi(slope + 0.5));
      reg_expect(address(TOP, BLOCKS), blocks, 32'hffffffff, "BLOCKS");
      check_idle_status(1'b1);
    endtask

    task run_backpressure();
      logic [31:0] value;
      longint taken;
      longint stop;
      set_group_last(5);
      send_channel(6, 256, 256);
      for (int b = 0; b < 5; b++)
        send_block(b % 2, 256, SAMPLE_BEATS);
      load_gap_pct = 20;
      ready_pct = 60;
      wait_beats(12, 30000);

      // a stall long enough to fill the ring
      stall = 1'b1;
      wait_clk(5000);
      reg_expect(address(TOP, RING_UNITS), RING_LIMIT, 32'hffffffff, "RING_UNITS with the output stalled");
      value = '0;
      value[CHANNEL_LOADED] = 1'b1;
      value[BANK0_TAKEN] = 1'b1;
      value[BANK1_TAKEN] = 1'b1;
      reg_expect(address(TOP, STATUS), value, 32'h3f, "STATUS with the output stalled");
      taken = load_accepted;
      wait_clk(2000);
      if (load_accepted != taken)
        fail("load input took beats with both banks taken");
      stall = 1'b0;

      // short random stalls, then long ones
      long_stall_per_mille = 20;
      long_stall_max = 40;
      wait_beats(beats_out + 120, 40000);
      long_stall_per_mille = 2;
      long_stall_max = 2500;
      ready_pct = 80;
      stop = cycle + 150000;
      while ((expected.size() > 0 || load_queue.size() > 0) && cycle < stop && !failed) begin
        reg_read(address(TOP, RING_UNITS), value);
        if (value > RING_LIMIT)
          fail($sformatf("RING_UNITS reads %0d", value));
        wait_clk(300);
      end
      long_stall_per_mille = 0;
      ready_pct = 100;
      wait_idle(20000);
      check_idle_status(1'b1);

      // repeated fills with short releases between them
      for (int b = 0; b < 4; b++)
        send_block(b % 2, 256, SAMPLE_BEATS);
      wait_beats(beats_out + 12, 30000);
      for (int round = 0; round < 12 && expected.size() > 0; round++) begin
        stall = 1'b1;
        wait_clk(1200 + traffic_below(1800));
        reg_read(address(TOP, RING_UNITS), value);
        if (value > RING_LIMIT)
          fail($sformatf("RING_UNITS reads %0d", value));
        stall = 1'b0;
        wait_clk(20 + traffic_below(400));
      end
      wait_idle(60000);
      check_idle_status(1'b1);
    endtask

    task run_trickle();
      logic [31:0] value;
      longint stop;
      set_group_last(5);
      send_channel(6, 256, 256);
      send_block(0, 256, SAMPLE_BEATS);
      send_block(1, 256, SAMPLE_BEATS);

      // fill the ring
      stall = 1'b1;
      stop = cycle + 20000;
      value = 0;
      while (value != RING_LIMIT && cycle < stop && !failed)
        reg_read(address(TOP, RING_UNITS), value);
      if (value != RING_LIMIT)
        fail($sformatf("RING_UNITS reads %0d with the output stalled, expected %0d", value, RING_LIMIT));

      // one unit out, then a stall. at 2 lanes a stall of 560 to 572 cycles lets node 4's
      // output staging drain inside its tail period, so node 4 claims it as the tail ends
      while (expected.size() > 0 && !failed) begin
        stall = 1'b0;
        wait_beats((beats_out / lanes + 1) * lanes, 20000);
        stall = 1'b1;
        wait_clk(564);
      end
      stall = 1'b0;
      wait_idle(20000);
      reg_expect(address(TOP, BLOCKS), 2, 32'hffffffff, "BLOCKS");
      check_idle_status(1'b1);
    endtask

    task run_reset_clk();
      logic [31:0] value;
      bit interrupted;
      longint stop_at;
      set_group_last(3);
      reg_write_word(address(4'h3, NODE_SCRATCH), 32'h5a5a0003);
      reg_write_word(address(TOP, SCRATCH), 32'h0f0f1234);
      send_channel(4, 256, 256);
      send_block(0, 256, SAMPLE_BEATS);
      send_block(1, 256, SAMPLE_BEATS);
      send_block(0, 256, SAMPLE_BEATS);

      // leave the second sample packet open
      stop_at = load_accepted + 4 * GROUP_BEATS + SAMPLE_BEATS + 300;
      load_stop_at = stop_at;
      wait_beats(20, 30000);
      wait_accepted(stop_at, 10000);
      value = '0;
      value[CHANNEL_LOADED] = 1'b1;
      value[BANK0_TAKEN] = 1'b1;
      value[BANK1_TAKEN] = 1'b1;
      value[PACKET_OPEN] = 1'b1;
      reg_expect(address(TOP, STATUS), value, 32'hff, "STATUS before the reset");

      // the read is in flight but cannot have reached clk when the reset asserts
      reg_start(1'b0, address(4'h3, NODE_SCRATCH), '0);
      #(clk_period * 0.3);
      rst_n = 1'b0;
      wait_clk(40);
      #(clk_period * 0.41);
      rst_n = 1'b1;
      reg_finish(value, interrupted);
      if (value !== ABORTED)
        fail($sformatf("read in flight at rst_n returned %h", value));
      wait_ready();
      reg_expect(address(TOP, BRIDGE), 1, 32'h1, "BRIDGE aborted after rst_n");
      reg_expect(address(TOP, BRIDGE), 0, 32'h1, "BRIDGE aborted, read again");
      check_idle_status(1'b0);
      reg_expect(address(TOP, BLOCKS), 0, 32'hffffffff, "BLOCKS after rst_n");
      reg_expect(address(TOP, SCRATCH), 0, 32'hffffffff, "SCRATCH after rst_n");
      reg_expect(address(4'h3, NODE_SCRATCH), 0, 32'hffffffff, "node 3 SCRATCH after rst_n");
      reg_expect(address(TOP, CONTROL), 23 << 8, 32'h00001f01, "CONTROL after rst_n");

      // nothing may leave the ring after the reset
      wait_clk(3000);

      // fresh load
      set_group_last(3);
      send_channel(4, 256, 256);
      send_block(1, 256, SAMPLE_BEATS);
      send_block(0, 256, SAMPLE_BEATS);
      wait_idle(40000);
      check_idle_status(1'b1);

      // a load beat and a register request from the first cycle after the reset
      off_edge();
      rst_n = 1'b0;
      wait_clk(20);
      send_channel(24, 256, 256);
      first_accept_watch = load_accepted;
      first_accept_edges = -1;
      @(posedge ctl_clk);
      #0.5;
      rst_n = 1'b1;
      reg_start(1'b0, address(TOP, TOP_ID), '0);
      reg_finish(value, interrupted);
      wait_accepted(first_accept_watch + 1, 200);
      if (first_accept_edges <= HOLD_EDGES || first_accept_edges > 80)
        fail($sformatf("first load beat after the reset taken at edge %0d after the release", first_accept_edges));
      if (value == ABORTED) begin
        reg_expect(address(TOP, BRIDGE), 1, 32'h1, "BRIDGE after a request at the release");
        $display("request at the release: aborted");
      end else if (value != TOP_ID_VALUE) begin
        fail($sformatf("request at the release read ID %h", value));
      end else begin
        reg_expect(address(TOP, BRIDGE), 0, 32'h1, "BRIDGE after a request at the release");
        $display("request at the release: served");
      end
      $display("first load beat after the reset taken at edge %0d", first_accept_edges);
      send_block(0, 256, SAMPLE_BEATS);
      wait_idle(40000);
      check_idle_status(1'b1);
    endtask

    // ctl_rst_n at an offset into an access, with node 7 SCRATCH holding PROBE and never the target
    task ctl_reset_during(input logic [15:0] addr, input bit write, input logic [31:0] original,
                          input logic [31:0] interrupted_value, input real offset);
      logic [31:0] value;
      bit interrupted;
      reg_write_word(addr, original);
      reg_start(write, addr, interrupted_value);
      #(offset);
      ctl_rst_n = 1'b0;
      #40.0;
      ctl_rst_n = 1'b1;
      reg_finish(value, interrupted);

      // the first access after the reset must not see the interrupted one's data
      wait (ctl_high_edges >= 1);
      reg_expect(address(4'h7, NODE_SCRATCH), PROBE, 32'hffffffff, $sformatf("first read after ctl_rst_n %0.1f ns into an access", offset));
      reg_read(addr, value);
      if (value !== original && !(write && value === interrupted_value))
        fail($sformatf("after ctl_rst_n at %0.1f ns into an access, %h reads %h", offset, addr, value));
      reg_write_word(addr, original ^ 32'h00ff00ff);
      reg_expect(addr, original ^ 32'h00ff00ff, 32'hffffffff, "register written after ctl_rst_n");
      reg_expect(address(TOP, BRIDGE), 0, 32'h1, "BRIDGE after ctl_rst_n alone");
    endtask

    task run_reset_ctl();
      logic [31:0] value;
      bit interrupted;

      // an abort from rst_n, then ctl_rst_n clears the flag
      rst_n = 1'b0;
      wait_clk(20);
      reg_read(address(TOP, SCRATCH), value);
      if (value !== ABORTED)
        fail($sformatf("read during rst_n returned %h", value));
      off_edge();
      rst_n = 1'b1;
      wait_ready();
      @(posedge ctl_clk);
      #1.3;
      ctl_rst_n = 1'b0;
      #40.0;
      ctl_rst_n = 1'b1;
      wait_ready();
      reg_expect(address(TOP, BRIDGE), 0, 32'h1, "BRIDGE after ctl_rst_n");

      // traffic runs through every ctl reset below
      reg_write_word(address(4'h7, NODE_SCRATCH), PROBE);
      set_group_last(5);
      send_channel(6, 256, 256);
      send_block(0, 256, SAMPLE_BEATS);
      send_block(1, 256, SAMPLE_BEATS);
      ready_pct = 90;
      wait_beats(4, 30000);
      for (int step = 0; step < 12; step++) begin
        real offset;
        if (expected.size() < 2 * SUBCARRIERS)
          send_block(step % 2, 256, SAMPLE_BEATS);
        offset = 1.7 + 6.1 * step;
        ctl_reset_during(address(TOP, SCRATCH), 1'b1, 32'h1000 + step, 32'h2000 + step, offset);
        ctl_reset_during(address(4'(step % 7), NODE_SCRATCH), 1'b1, 32'h3000 + step, 32'h4000 + step, offset + 2.9);
        reg_write_word(address(4'h5, NODE_SCRATCH), 32'h5555 + step);
        ctl_reset_during(address(4'h2, NODE_SCRATCH), 1'b0, 32'h6000 + step, 32'h0, offset);
        reg_expect(address(4'h5, NODE_SCRATCH), 32'h5555 + step, 32'hffffffff, "node 5 SCRATCH after an interrupted read");
      end
      wait_idle(60000);
      check_idle_status(1'b1);
    endtask

    task quick_check(input logic [31:0] value);
      check_idle_status(1'b0);
      reg_write_word(address(TOP, SCRATCH), value);
      reg_write_word(address(4'h6, NODE_SCRATCH), ~value);
      reg_expect(address(TOP, SCRATCH), value, 32'hffffffff, "SCRATCH after a reset");
      reg_expect(address(4'h6, NODE_SCRATCH), ~value, 32'hffffffff, "node 6 SCRATCH after a reset");
    endtask

    task random_activity();
      set_group_last(3);
      send_channel(4, 256, 256);
      send_block(traffic_below(2), 256, SAMPLE_BEATS);
      reg_write_word(address(TOP, SCRATCH), 32'(traffic_next()));
      reg_write_word(address(4'(traffic_below(8)), NODE_SCRATCH), 32'(traffic_next()));
      wait_clk(500 + traffic_below(5000));
    endtask

    task run_reset_min();
      logic [31:0] value;
      logic [31:0] bridge;
      bit interrupted;
      ready_pct = 80;
      load_gap_pct = 10;

      // rst_n alone
      random_activity();
      off_edge();
      rst_n = 1'b0;
      #(16 * clk_period);
      rst_n = 1'b1;
      wait_ready();
      quick_check(32'h11111111);

      // ctl_rst_n alone, traffic carries on
      random_activity();
      @(posedge ctl_clk);
      #2.1;
      ctl_rst_n = 1'b0;
      #40.0;
      ctl_rst_n = 1'b1;
      wait_ready();
      reg_write_word(address(TOP, SCRATCH), 32'h22222222);
      reg_expect(address(TOP, SCRATCH), 32'h22222222, 32'hffffffff, "SCRATCH after ctl_rst_n");
      wait_idle(40000);

      // both together
      random_activity();
      off_edge();
      rst_n = 1'b0;
      ctl_rst_n = 1'b0;
      #(16 * clk_period);
      rst_n = 1'b1;
      #(40.0 - 16 * clk_period);
      ctl_rst_n = 1'b1;
      wait_ready();
      quick_check(32'h33333333);

      // rst_n at every other clk offset into a read
      for (int offset = 0; offset < 48; offset += 2) begin
        reg_write_word(address(TOP, SCRATCH), 32'h4000 + offset);
        reg_start(1'b0, address(TOP, SCRATCH), '0);
        #((offset + 0.37) * clk_period);
        rst_n = 1'b0;
        #(16 * clk_period);
        rst_n = 1'b1;
        reg_finish(value, interrupted);
        wait_ready();
        reg_read(address(TOP, BRIDGE), bridge);
        if (value === ABORTED ? bridge[0] !== 1'b1 : (value !== 32'h4000 + offset || bridge[0] !== 1'b0))
          fail($sformatf("rst_n %0d cycles into a read: data %h, BRIDGE %h", offset, value, bridge));
        reg_expect(address(TOP, BRIDGE), 0, 32'h1, "BRIDGE read twice");
        reg_expect(address(TOP, SCRATCH), 0, 32'hffffffff, "SCRATCH after rst_n");
      end

      // ctl_rst_n at every ctl half-cycle into a write
      reg_write_word(address(4'h7, NODE_SCRATCH), PROBE);
      for (int step = 0; step < 16; step++)
        ctl_reset_during(address(4'(step % 7), NODE_SCRATCH), 1'b1, 32'h5000 + step, 32'h6000 + step, 0.9 + 5.0 * step);

      // the design works after all of it
      ready_pct = 100;
      load_gap_pct = 0;
      set_group_last(3);
      send_channel(4, 256, 256);
      send_block(1, 256, SAMPLE_BEATS);
      wait_idle(40000);
      check_idle_status(1'b1);
    endtask

    task run_regs();
      logic [31:0] value;
      logic [31:0] status;
      reg_expect(address(TOP, TOP_ID), TOP_ID_VALUE, 32'hffffffff, "top ID");
      for (int n = 0; n < NODES; n++)
        reg_expect(address(4'(n), NODE_ID), NODE_ID_BASE + lanes, 32'hffffffff, $sformatf("node %0d ID", n));
      reg_expect(address(BROADCAST, NODE_ID), NODE_ID_BASE + lanes, 32'hffffffff, "ID read through target 8");
      check_idle_status(1'b0);
      reg_expect(address(TOP, CONTROL), 23 << 8, 32'h00001f01, "CONTROL after reset");
      reg_expect(address(TOP, BLOCKS), 0, 32'hffffffff, "BLOCKS after reset");
      reg_expect(address(TOP, SCRATCH), 0, 32'hffffffff, "SCRATCH after reset");
      reg_expect(address(TOP, BRIDGE), 0, 32'h1, "BRIDGE after reset");
      for (int n = 0; n < NODES; n++) begin
        reg_expect(address(4'(n), NODE_STATUS), 0, 32'h1ff, $sformatf("node %0d STATUS after reset", n));
        reg_expect(address(4'(n), NODE_UNITS), 0, 32'hffffffff, $sformatf("node %0d UNITS after reset", n));
        reg_expect(address(4'(n), NODE_SCRATCH), 0, 32'hffffffff, $sformatf("node %0d SCRATCH after reset", n));
      end

      // CONTROL
      reg_write_word(address(TOP, CONTROL), 32'hfffffffe);
      reg_expect(address(TOP, CONTROL), 32'h1f00, 32'h00001f01, "CONTROL written with all ones but bit 0");
      reg_expect(address(TOP, STATUS), 0, 32'h3, "STATUS after a CONTROL write with bit 0 clear");
      set_group_last(5);
      reg_expect(address(TOP, CONTROL), 32'h0500, 32'h00001f01, "CONTROL group_last 5");

      // scratch registers hold their own values
      reg_write_word(address(TOP, SCRATCH), 32'hc001d00d);
      for (int n = 0; n < NODES; n++)
        reg_write_word(address(4'(n), NODE_SCRATCH), 32'h01020304 << n ^ 32'(n));
      reg_write_word(address(TOP, SCRATCH), 32'hffff0000);
      reg_write_word(address(TOP, SCRATCH), 32'h0000ffff ^ 32'ha5a5a5a5);
      for (int n = 0; n < NODES; n++)
        reg_expect(address(4'(n), NODE_SCRATCH), 32'h01020304 << n ^ 32'(n), 32'hffffffff, $sformatf("node %0d SCRATCH", n));
      reg_expect(address(TOP, SCRATCH), 32'h0000ffff ^ 32'ha5a5a5a5, 32'hffffffff, "top SCRATCH");
      reg_expect(address(BROADCAST, NODE_SCRATCH), 32'h01020304, 32'hffffffff, "SCRATCH read through target 8");

      // broadcast write
      reg_write_word(address(BROADCAST, NODE_SCRATCH), 32'h7e57ab1e);
      for (int n = 0; n < NODES; n++)
        reg_expect(address(4'(n), NODE_SCRATCH), 32'h7e57ab1e, 32'hffffffff, $sformatf("node %0d SCRATCH after a broadcast", n));
      reg_expect(address(TOP, SCRATCH), 32'h0000ffff ^ 32'ha5a5a5a5, 32'hffffffff, "top SCRATCH after a broadcast");

      // unmapped targets and the bridge's node addresses
      for (int target = 9; target < 15; target++) begin
        reg_write_word(address(4'(target), NODE_SCRATCH), 32'hdeadbeef);
        reg_write_word(address(4'(target), SCRATCH), 32'hdeadbeef);
        reg_expect(address(4'(target), NODE_ID), 0, 32'hffffffff, $sformatf("target %0d", target));
        reg_expect(address(4'(target), NODE_SCRATCH), 0, 32'hffffffff, $sformatf("target %0d", target));
        reg_expect(address(4'(target), SCRATCH), 0, 32'hffffffff, $sformatf("target %0d", target));
      end
      for (int n = 0; n < NODES; n++)
        reg_expect(address(4'(n), NODE_SCRATCH), 32'h7e57ab1e, 32'hffffffff, "node SCRATCH after writes to unmapped targets");
      reg_expect(address(TOP, SCRATCH), 32'h0000ffff ^ 32'ha5a5a5a5, 32'hffffffff, "top SCRATCH after writes to unmapped targets");
      reg_write_word(address(4'h2, 12'h086), 32'hbad00086);
      reg_write_word(address(4'h2, 12'h106), 32'hbad00106);
      reg_write_word(address(4'h2, 12'h806), 32'hbad00806);
      reg_write_word(address(4'h2, NODE_BIST_START), 32'h1);
      reg_write_word(address(BROADCAST, NODE_BIST_START), 32'h1);
      reg_expect(address(4'h2, 12'h086), 0, 32'hffffffff, "node address 0x086");
      reg_expect(address(4'h2, 12'h106), 0, 32'hffffffff, "node address 0x106");
      reg_expect(address(4'h2, 12'h0ff), 0, 32'hffffffff, "node address 0x0ff");
      reg_expect(address(4'h2, 12'hfff), 0, 32'hffffffff, "node address 0xfff");
      reg_expect(address(4'h2, NODE_BIST_START), 0, 32'hffffffff, "node BIST_START from the port");
      reg_expect(address(4'h2, NODE_SCRATCH), 32'h7e57ab1e, 32'hffffffff, "node 2 SCRATCH after writes at 0x80 and above");
      for (int n = 0; n < NODES; n++)
        reg_expect(address(4'(n), NODE_STATUS), 0, 32'h1ff, "node STATUS after BIST_START from the port");
      reg_expect(address(TOP, STATUS), 0, 32'h3, "STATUS after BIST_START from the port");

      // traffic fills BLOCKS, UNITS, RPWR and the status bits
      send_channel(6, 256, 256);
      send_block(0, 256, SAMPLE_BEATS);
      wait_beats(4, 30000);
      status = '0;
      status[CHANNEL_LOADED] = 1'b1;
      status[BANK0_TAKEN] = 1'b1;
      reg_expect(address(TOP, STATUS), status, 32'hff, "STATUS with one block in the ring");
      reg_read(address(TOP, RING_UNITS), value);
      if (value == 0 || value > RING_LIMIT)
        fail($sformatf("RING_UNITS reads %0d with a block in the ring", value));
      wait_idle(30000);
      reg_expect(address(TOP, BLOCKS), 1, 32'hffffffff, "BLOCKS after a block");
      for (int n = 0; n < NODES; n++)
        reg_expect(address(4'(n), NODE_UNITS), 2 * SUBCARRIERS / lanes, 32'hffffffff, $sformatf("node %0d UNITS after a block", n));
      check_power();
      check_idle_status(1'b1);

      // a short sample packet over the residuals of that block
      send_block(0, 256, 100);
      wait_idle(30000);
      status = '0;
      status[CHANNEL_LOADED] = 1'b1;
      status[RING_EMPTY] = 1'b1;
      status[TLAST_ERROR] = 1'b1;
      reg_expect(address(TOP, STATUS), status, 32'hff, "STATUS after a short packet");
      check_power();
      reg_expect(address(TOP, BLOCKS), 2, 32'hffffffff, "BLOCKS after two blocks");

      // bist_refused with a packet open, then CLEAR bit by bit
      load_stop_at = load_accepted + 10;
      send_block(1, 256, SAMPLE_BEATS);
      wait_accepted(load_stop_at, 2000);
      wait_clk(20);
      reg_write_word(address(TOP, CONTROL), 32'h0501);
      status[BIST_REFUSED] = 1'b1;
      status[PACKET_OPEN] = 1'b1;
      status[BANK1_TAKEN] = 1'b1;
      reg_expect(address(TOP, STATUS), status, 32'hff, "STATUS after a refused BIST start");
      reg_write_word(address(TOP, CLEAR), 32'h1 << BIST_REFUSED);
      status[BIST_REFUSED] = 1'b0;
      reg_expect(address(TOP, STATUS), status, 32'hff, "STATUS after clearing bist_refused");
      reg_write_word(address(TOP, CLEAR), 32'h1 << TLAST_ERROR);
      status[TLAST_ERROR] = 1'b0;
      reg_expect(address(TOP, STATUS), status, 32'hff, "STATUS after clearing tlast_error");
      load_stop_at = NEVER;
      for (int n = 0; n < NODES; n++)
        reg_write_word(address(4'(n), NODE_CLEAR), 32'h1ff);
      wait_idle(30000);
      for (int n = 0; n < NODES; n++)
        reg_expect(address(4'(n), NODE_STATUS), 0, 32'h1ff, "node STATUS after CLEAR");
      reg_expect(address(TOP, BLOCKS), 3, 32'hffffffff, "BLOCKS after three blocks");
      reg_expect(address(TOP, CONTROL), 32'h0500, 32'h00001f01, "CONTROL after a BIST start");
      check_power();
      check_idle_status(1'b1);
    endtask

    longint bist_begun;

    task bist_start();
      logic [31:0] value;
      bist_begun = cycle;
      reg_write_word(address(TOP, CONTROL), 32'h0501);
      scoreboard_after_bist();
      reg_read(address(TOP, STATUS), value);
      if (value[BIST_ACTIVE] !== 1'b1 || value[BIST_REFUSED] !== 1'b0)
        fail($sformatf("BIST start when idle: STATUS %h", value));
      reg_expect(address(4'h3, NODE_STATUS), 1, 32'h1, "node 3 bist_busy");
    endtask

    // taken counts the load beats accepted before the start, and none may follow while BIST runs
    task bist_finish(input longint taken);
      logic [31:0] status;

      // a node that is done sooner has skipped part of the march
      for (int n = 0; cycle - bist_begun < MARCH_CYCLES; n = (n + 1) % NODES) begin
        reg_read(address(4'(n), NODE_STATUS), status);
        if (cycle - bist_begun < MARCH_CYCLES && status[1:0] !== 2'b01)
          fail($sformatf("node %0d STATUS %h within %0d cycles of the BIST start", n, status, cycle - bist_begun));
      end

      status = '0;
      status[BIST_ACTIVE] = 1'b1;
      for (int poll = 0; status[BIST_ACTIVE] === 1'b1; poll++) begin
        longint earlier;
        if (poll > 2000)
          fail("BIST still active after 2000 polls");
        earlier = load_accepted;
        wait_clk(200);
        reg_read(address(TOP, STATUS), status);
        if (status[BIST_ACTIVE] === 1'b1 && earlier != taken)
          fail("load beat taken while BIST runs");
      end
      if (status[CHANNEL_LOADED] !== 1'b0)
        fail($sformatf("STATUS %h after BIST: the channel must be unloaded", status));
      for (int n = 0; n < NODES; n++)
        reg_expect(address(4'(n), NODE_STATUS), NODE_BIST_PASSED, 32'h1ff, $sformatf("node %0d STATUS after BIST", n));
    endtask

    task run_bist();
      logic [31:0] value;
      longint taken;
      set_group_last(5);
      send_channel(6, 256, 256);
      send_block(0, 256, SAMPLE_BEATS);
      send_block(1, 256, SAMPLE_BEATS);

      // refused with units in the ring
      wait_beats(10, 30000);
      reg_write_word(address(TOP, CONTROL), 32'h0501);
      reg_read(address(TOP, STATUS), value);
      if (value[BIST_REFUSED] !== 1'b1 || value[BIST_ACTIVE] !== 1'b0)
        fail($sformatf("BIST start with units in the ring: STATUS %h", value));
      reg_write_word(address(TOP, CLEAR), 32'h1 << BIST_REFUSED);
      reg_expect(address(4'h4, NODE_STATUS), 0, 32'h1ff, "node STATUS after a refused start");
      wait_idle(40000);

      // refused with a packet open and tvalid paused
      load_stop_at = load_accepted + 40;
      send_channel(6, 256, 256);
      wait_accepted(load_stop_at, 2000);
      wait_clk(30);
      reg_write_word(address(TOP, CONTROL), 32'h0501);
      reg_read(address(TOP, STATUS), value);
      if (value[BIST_REFUSED] !== 1'b1 || value[BIST_ACTIVE] !== 1'b0 || value[PACKET_OPEN] !== 1'b1)
        fail($sformatf("BIST start with a packet open: STATUS %h", value));
      reg_write_word(address(TOP, CLEAR), 32'h1 << BIST_REFUSED);
      load_stop_at = NEVER;
      wait_idle(10000);

      // accepted when idle, the load input waits, and the block sent meanwhile waits for the channel behind it
      check_idle_status(1'b1);
      taken = load_accepted;
      bist_start();
      send_block(1, 256, SAMPLE_BEATS);
      send_channel(6, 256, 256);
      reg_write_word(address(TOP, CONTROL), 32'h0501);
      reg_read(address(TOP, STATUS), value);
      if (value[BIST_REFUSED] !== 1'b1 || value[BIST_ACTIVE] !== 1'b1)
        fail($sformatf("BIST start while BIST runs: STATUS %h", value));
      bist_finish(taken);
      reg_write_word(address(TOP, CLEAR), 32'h1 << BIST_REFUSED);
      reg_expect(address(TOP, STATUS), 0, 32'h3, "STATUS after BIST");
      wait_idle(40000);
      check_idle_status(1'b1);

      // BIST unloads the channel, and drops a block that waits for one
      bist_start();
      bist_finish(load_accepted);
      check_idle_status(1'b0);
      taken = load_accepted;
      send_block(0, 256, SAMPLE_BEATS);
      wait_accepted(taken + SAMPLE_BEATS, 4000);
      wait_clk(100);
      value = '0;
      value[BANK0_TAKEN] = 1'b1;
      value[RING_EMPTY] = 1'b1;
      reg_expect(address(TOP, STATUS), value, 32'hff, "STATUS with a block and no channel");
      bist_start();
      bist_finish(load_accepted);
      check_idle_status(1'b0);

      // reload and run
      send_channel(6, 256, 256);
      send_block(1, 256, SAMPLE_BEATS);
      send_block(0, 256, SAMPLE_BEATS);
      wait_idle(40000);
      check_idle_status(1'b1);
    endtask

    task run_reload();
      set_group_last(5);
      send_channel(6, 256, 256);
      send_block(0, 256, SAMPLE_BEATS);
      send_channel(6, 192, 256);
      send_block(1, 256, SAMPLE_BEATS);
      send_block(0, 256, SAMPLE_BEATS);
      send_channel(6, 128, 256);
      send_block(1, 256, SAMPLE_BEATS);
      wait_idle(80000);
      reg_expect(address(TOP, BLOCKS), 4, 32'hffffffff, "BLOCKS");
      check_idle_status(1'b1);
    endtask

    task run_bank();
      longint done;
      set_group_last(CASE_GROUP_LAST);
      for (int i = 0; i < CASE_LOAD_BEATS; i++)
        push_beat(case_load[i]);
      for (int b = 0; b < 4; b++)
        send_block(b % 2, 256, SAMPLE_BEATS);
      for (int b = 0; b < CASE_BLOCKS + 4; b++) begin
        wait_blocks(b + 1);
        check_power();
      end
      wait_idle(10000);
      check_idle_status(1'b1);
    endtask

    task wait_blocks(input longint count);
      longint stop;
      stop = cycle + 30000;
      while (blocks_out < count && cycle < stop && !failed)
        @(posedge clk);
      if (blocks_out < count)
        fail($sformatf("block %0d not out", count - 1));
    endtask

    task run_random();
      int segments;
      segments = 2 + traffic_below(2);
      for (int segment = 0; segment < segments; segment++) begin
        int groups;
        int blocks;
        if (segment == 0 || traffic_below(2) == 0) begin
          wait_idle(100000);
          set_group_last(traffic_below(4) == 0 ? traffic_below(32) : traffic_below(6));
        end
        load_gap_pct = traffic_below(4) * 15;
        ready_pct = 40 + traffic_below(61);
        long_stall_per_mille = traffic_below(3);
        long_stall_max = 1 + traffic_below(1500);
        groups = group_last + 1;
        send_channel(groups, 64 + traffic_below(193), traffic_below(3) == 0 ? 256 : 16 + traffic_below(241));
        blocks = 1 + traffic_below(2);
        for (int b = 0; b < blocks; b++)
          send_block(traffic_below(2), traffic_below(3) == 0 ? 256 : 16 + traffic_below(241), SAMPLE_BEATS);
        wait_clk(traffic_below(4000));
        for (int access = 0; access < 4; access++) begin
          logic [31:0] value;
          reg_read(address(TOP, RING_UNITS), value);
          if (value > RING_LIMIT)
            fail($sformatf("RING_UNITS reads %0d", value));
          reg_write_word(address(4'(traffic_below(8)), NODE_SCRATCH), 32'(access));
        end
      end
      long_stall_per_mille = 0;
      ready_pct = 100;
      wait_idle(200000);
      check_idle_status(1'b1);
    endtask

  endclass

  bench_tasks tasks;

  initial begin
    failed = 1'b0;
    subcarrier_count = SUBCARRIERS;
    antenna_count = ANTENNAS;
    cycle = 0;
    low_edges = 0;
    high_edges = 0;
    settle = 1'b0;
    quiet = 1'b0;
    reset_applied = 1'b0;
    load_accepted = 0;
    load_stop_at = NEVER;
    load_gap_pct = 0;
    load_position = 0;
    first_accept_watch = -1;
    first_accept_edges = -1;
    beats_out = 0;
    blocks_out = 0;
    blocks_pushed = 0;
    ready_pct = 100;
    stall = 1'b0;
    stall_left = 0;
    long_stall_per_mille = 0;
    long_stall_max = 1;
    pending_valid = 1'b0;
    window_first = -1;
    window_last = -1;
    window_first_cycle = 0;
    for (int i = 0; i < 5; i++)
      window_sums[i] = 0.0;
    master_state = MASTER_IDLE;
    master_go = 1'b0;
    master_served = 0;
    master_ticket = 0;
    master_interrupted = 1'b0;
    ctl_low_edges = 0;
    ctl_high_edges = 0;
    ctl_reset_applied = 1'b0;
    lanes = 2;
    group_last = 23;
    bank_taken[0] = 1'b0;
    bank_taken[1] = 1'b0;
    channel_loaded = 1'b0;
    s_axis_load_tvalid = 1'b0;
    s_axis_load_tdata = '0;
    s_axis_load_tlast = 1'b0;
    s_axis_load_tuser = '0;
    m_axis_est_tready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    scoreboard_clear();

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    data_state = 64'h6c61786669656c64 ^ (longint'(seed) << 32);
    traffic_state = 64'h7472616666696321 ^ longint'(seed);
    for (int i = 0; i < test.len(); i++) begin
      data_state = mix(data_state ^ longint'(test[i]));
      traffic_state = mix(traffic_state + longint'(test[i]));
    end

    tasks = new;
    tasks.start();
    case (test)
      "workload": tasks.run_workload();
      "backpressure": tasks.run_backpressure();
      "reset_clk": tasks.run_reset_clk();
      "reset_ctl": tasks.run_reset_ctl();
      "reset_min": tasks.run_reset_min();
      "regs": tasks.run_regs();
      "bist": tasks.run_bist();
      "reload": tasks.run_reload();
      "bank": tasks.run_bank();
      "random": tasks.run_random();
      "trickle": tasks.run_trickle();
      default: fail($sformatf("unknown test %s", test));
    endcase
    tasks.pass();
  end

endmodule
