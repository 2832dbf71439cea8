// ============================================================================
// cce_fabric_pipe.sv
// Register stages on a partition's fabric route
// ============================================================================

module cce_fabric_pipe
  import cce_pkg::*;
#(
  parameter int STAGES = 2
)
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Partition side
  input  logic                 partition_mf_wr_valid,
  input  logic [ADDR_BITS-1:0] partition_mf_wr_addr,
  input  logic [LINE_BITS-1:0] partition_mf_wr_data,
  output logic                 partition_mf_wr_credit,
  input  logic                 partition_mf_link_up,
  input  logic                 partition_mf_rd_req_valid,
  input  logic [ADDR_BITS-1:0] partition_mf_rd_req_addr,
  output logic                 partition_mf_rd_req_credit,
  output logic                 partition_mf_rd_resp_valid,
  output logic [LINE_BITS-1:0] partition_mf_rd_resp_data,

  // Fabric side
  output logic                 mf_wr_valid,
  output logic [ADDR_BITS-1:0] mf_wr_addr,
  output logic [LINE_BITS-1:0] mf_wr_data,
  input  logic                 mf_wr_credit,
  output logic                 mf_link_up,
  output logic                 mf_rd_req_valid,
  output logic [ADDR_BITS-1:0] mf_rd_req_addr,
  input  logic                 mf_rd_req_credit,
  input  logic                 mf_rd_resp_valid,
  input  logic [LINE_BITS-1:0] mf_rd_resp_data
);

  // ==========================================================================
  // Stages
  // ==========================================================================

  // Every signal of the route, credits and link state included, passes the
  // same number of registers, so both directions see the same added cycles
  // and no credit is gained or lost. The stages are not gated with the reset,
  // because its net reaches every register of the top. Their outputs fall
  // within STAGES cycles of the synchronized reset, before the partition's
  // own reset, which comes one register later.
  logic [STAGES:0]                wr_valid;
  logic [STAGES:0][ADDR_BITS-1:0] wr_addr;
  logic [STAGES:0][LINE_BITS-1:0] wr_data;
  logic [STAGES:0]                wr_credit;
  logic [STAGES:0]                link_up;
  logic [STAGES:0]                rd_req_valid;
  logic [STAGES:0][ADDR_BITS-1:0] rd_req_addr;
  logic [STAGES:0]                rd_req_credit;
  logic [STAGES:0]                rd_resp_valid;
  logic [STAGES:0][LINE_BITS-1:0] rd_resp_data;

  // Index 0 is the partition side for the outbound signals and the fabric
  // side for the inbound ones.
  assign wr_valid[0]      = partition_mf_wr_valid;
  assign wr_addr[0]       = partition_mf_wr_addr;
  assign wr_data[0]       = partition_mf_wr_data;
  assign link_up[0]       = partition_mf_link_up;
  assign rd_req_valid[0]  = partition_mf_rd_req_valid;
  assign rd_req_addr[0]   = partition_mf_rd_req_addr;
  assign wr_credit[0]     = mf_wr_credit;
  assign rd_req_credit[0] = mf_rd_req_credit;
  assign rd_resp_valid[0] = mf_rd_resp_valid;
  assign rd_resp_data[0]  = mf_rd_resp_data;

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    // Control bits
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wr_valid[stage]      <= 1'b0;
        link_up[stage]       <= 1'b0;
        rd_req_valid[stage]  <= 1'b0;
        wr_credit[stage]     <= 1'b0;
        rd_req_credit[stage] <= 1'b0;
        rd_resp_valid[stage] <= 1'b0;
      end else begin
        wr_valid[stage]      <= wr_valid[stage-1];
        link_up[stage]       <= link_up[stage-1];
        rd_req_valid[stage]  <= rd_req_valid[stage-1];
        wr_credit[stage]     <= wr_credit[stage-1];
        rd_req_credit[stage] <= rd_req_credit[stage-1];
        rd_resp_valid[stage] <= rd_resp_valid[stage-1];
      end
    end

    // Address and data
    always_ff @(posedge clk) begin
      wr_addr[stage]      <= wr_addr[stage-1];
      wr_data[stage]      <= wr_data[stage-1];
      rd_req_addr[stage]  <= rd_req_addr[stage-1];
      rd_resp_data[stage] <= rd_resp_data[stage-1];
    end
  end

  assign mf_wr_valid                = wr_valid[STAGES];
  assign mf_wr_addr                 = wr_addr[STAGES];
  assign mf_wr_data                 = wr_data[STAGES];
  assign mf_link_up                 = link_up[STAGES];
  assign mf_rd_req_valid            = rd_req_valid[STAGES];
  assign mf_rd_req_addr             = rd_req_addr[STAGES];
  assign partition_mf_wr_credit     = wr_credit[STAGES];
  assign partition_mf_rd_req_credit = rd_req_credit[STAGES];
  assign partition_mf_rd_resp_valid = rd_resp_valid[STAGES];
  assign partition_mf_rd_resp_data  = rd_resp_data[STAGES];

endmodule
