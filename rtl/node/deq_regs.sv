module deq_regs #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic        node_idle,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [3:0]  bist_fail,
  input  logic        load_conflict,
  input  logic        unit_done,
  input  logic [40:0] rpwr_sum,
  output logic        bist_request,
  output logic        bist_start
);

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_STATUS     = 8'h01;
  localparam logic [7:0] ADDR_CLEAR      = 8'h02;
  localparam logic [7:0] ADDR_UNITS      = 8'h03;
  localparam logic [7:0] ADDR_RPWR_LO    = 8'h04;
  localparam logic [7:0] ADDR_RPWR_HI    = 8'h05;
  localparam logic [7:0] ADDR_SCRATCH    = 8'h06;
  localparam logic [7:0] ADDR_BIST_START = 8'h80;

  logic        access;
  logic        write;
  logic        bist_refused;
  logic        conflict_seen;
  logic [31:0] units;
  logic [31:0] scratch;
  logic [31:0] status;
  logic [31:0] read_data;

  // four-phase handshake, the access is made once on the rising request
  assign access       = reg_req && !reg_ack;
  assign write        = access && reg_write;
  assign bist_request = write && reg_addr == ADDR_BIST_START;
  assign bist_start   = bist_request && node_idle && !bist_busy;

  assign status = {23'd0, bist_fail, conflict_seen, bist_refused, bist_pass, bist_done, bist_busy};

  always_comb begin
    case (reg_addr)
      ADDR_ID:      read_data = 32'h4445_5100 + 32'(LANES);
      ADDR_STATUS:  read_data = status;
      ADDR_UNITS:   read_data = units;
      ADDR_RPWR_LO: read_data = rpwr_sum[31:0];
      ADDR_RPWR_HI: read_data = {23'd0, rpwr_sum[40:32]};
      ADDR_SCRATCH: read_data = scratch;
      default:      read_data = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= reg_req;
      if (access) begin
        reg_rdata <= reg_write ? 32'd0 : read_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= 32'd0;
    end else if (write && reg_addr == ADDR_SCRATCH) begin
      scratch <= reg_wdata;
    end
  end

  // sticky flags, a new event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_refused  <= 1'b0;
      conflict_seen <= 1'b0;
    end else begin
      if (bist_request && !bist_start) begin
        bist_refused <= 1'b1;
      end else if (write && reg_addr == ADDR_CLEAR && reg_wdata[3]) begin
        bist_refused <= 1'b0;
      end
      if (load_conflict) begin
        conflict_seen <= 1'b1;
      end else if (write && reg_addr == ADDR_CLEAR && reg_wdata[4]) begin
        conflict_seen <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      units <= 32'd0;
    end else if (unit_done) begin
      units <= units + 32'd1;
    end
  end

endmodule
