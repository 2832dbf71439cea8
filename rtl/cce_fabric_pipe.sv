// ============================================================================
// cce_fabric_pipe.sv
// Register stage on a partition's fabric route
// ============================================================================

module cce_fabric_pipe
  import cce_pkg::*;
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
  // Control bits
  // ==========================================================================

  // Every signal of the route, credits and link state included, passes one
  // register, so both directions see the same added cycle and no credit is
  // gained or lost. The outputs are not gated with the reset, because its net
  // reaches every register of the top. They fall one cycle after the
  // synchronized reset asserts, before the partition's own reset does.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mf_wr_valid                <= 1'b0;
      mf_link_up                 <= 1'b0;
      mf_rd_req_valid            <= 1'b0;
      partition_mf_wr_credit     <= 1'b0;
      partition_mf_rd_req_credit <= 1'b0;
      partition_mf_rd_resp_valid <= 1'b0;
    end else begin
      mf_wr_valid                <= partition_mf_wr_valid;
      mf_link_up                 <= partition_mf_link_up;
      mf_rd_req_valid            <= partition_mf_rd_req_valid;
      partition_mf_wr_credit     <= mf_wr_credit;
      partition_mf_rd_req_credit <= mf_rd_req_credit;
      partition_mf_rd_resp_valid <= mf_rd_resp_valid;
    end
  end

  // ==========================================================================
  // Address and data
  // ==========================================================================

  always_ff @(posedge clk) begin
    mf_wr_addr                <= partition_mf_wr_addr;
    mf_wr_data                <= partition_mf_wr_data;
    mf_rd_req_addr            <= partition_mf_rd_req_addr;
    partition_mf_rd_resp_data <= mf_rd_resp_data;
  end

endmodule
