// ============================================================================
// cce_index_port.sv
// Pin registers of the index record port
// ============================================================================

module cce_index_port
  import cce_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Save records
  input  logic                        save_rec_valid,
  input  logic [GROUP_INDEX_BITS-1:0] save_rec_group,
  input  logic [63:0]                 save_rec_record,

  // Restore record reads
  input  logic                        restore_rec_req_valid,
  input  logic [GROUP_INDEX_BITS-1:0] restore_rec_req_group,
  output logic                        restore_rec_valid,
  output logic [63:0]                 restore_rec_record,

  // Pins
  output logic                        idx_wr_valid,
  output logic [GROUP_INDEX_BITS-1:0] idx_wr_group,
  output logic [63:0]                 idx_wr_record,
  output logic                        idx_rd_req_valid,
  output logic [GROUP_INDEX_BITS-1:0] idx_rd_req_group,
  input  logic                        idx_rd_resp_valid,
  input  logic [63:0]                 idx_rd_resp_record
);

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idx_wr_valid      <= 1'b0;
      idx_rd_req_valid  <= 1'b0;
      restore_rec_valid <= 1'b0;
    end else begin
      idx_wr_valid      <= save_rec_valid;
      idx_rd_req_valid  <= restore_rec_req_valid;
      restore_rec_valid <= idx_rd_resp_valid;
    end
  end

  // Record writes
  always_ff @(posedge clk) begin
    if (save_rec_valid) begin
      idx_wr_group  <= save_rec_group;
      idx_wr_record <= save_rec_record;
    end
  end

  // Record reads
  always_ff @(posedge clk) begin
    if (restore_rec_req_valid) begin
      idx_rd_req_group <= restore_rec_req_group;
    end
  end

  always_ff @(posedge clk) begin
    if (idx_rd_resp_valid) begin
      restore_rec_record <= idx_rd_resp_record;
    end
  end

endmodule
