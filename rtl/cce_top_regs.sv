// ============================================================================
// cce_top_regs.sv
// Identification, configuration and scratch registers
// ============================================================================

module cce_top_regs
  import cce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Configuration bus
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack
);

  // ==========================================================================
  // Word addresses and fixed values
  // ==========================================================================

  localparam logic [5:0]  ADDR_ID       = 6'h00;
  localparam logic [5:0]  ADDR_CONFIG   = 6'h01;
  localparam logic [5:0]  ADDR_SCRATCH  = 6'h02;

  localparam logic [31:0] ENGINE_ID     = 32'h4343_4501;
  localparam logic [31:0] ENGINE_CONFIG = {16'h0000, 8'(PARTITIONS), 8'(LANES)};

  logic [31:0] scratch;
  logic [31:0] read_value;

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= 32'h0000_0000;
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_valid;
      if (cfg_valid & cfg_write & (cfg_addr == ADDR_SCRATCH)) begin
        scratch <= cfg_wdata;
      end
    end
  end

  // Read data
  always_comb begin
    case (cfg_addr)
      ADDR_ID:      read_value = ENGINE_ID;
      ADDR_CONFIG:  read_value = ENGINE_CONFIG;
      ADDR_SCRATCH: read_value = scratch;
      default:      read_value = 32'h0000_0000;
    endcase
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      cfg_rdata <= read_value;
    end
  end

endmodule
