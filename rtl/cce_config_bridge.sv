// ============================================================================
// cce_config_bridge.sv
// Register access handoff from axi_clk to clk
// ============================================================================

module cce_config_bridge
  import cce_pkg::*;
(
  // AXI4-Lite side
  input  logic                     axi_clk,
  input  logic                     axi_rst_n,
  input  logic                     core_rst_n_axi,
  input  logic                     access_valid,
  input  logic                     access_write,
  input  logic [15:2]              access_addr,
  input  logic [31:0]              access_wdata,
  output logic                     access_done,
  output logic                     access_error,
  output logic [31:0]              access_rdata,

  // Core side
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     axi_rst_n_core,

  // Configuration bus
  output logic [PARTITIONS-1:0]    part_valid,
  output logic [PARTITIONS-1:0]    part_write,
  output logic [6*PARTITIONS-1:0]  part_addr,
  output logic [32*PARTITIONS-1:0] part_wdata,
  input  logic [32*PARTITIONS-1:0] part_rdata,
  input  logic [PARTITIONS-1:0]    part_ack,
  output logic                     cfg_write,
  output logic [5:0]               cfg_addr,
  output logic [31:0]              cfg_wdata,

  // Top registers
  output logic                     regs_valid,
  input  logic [31:0]              regs_rdata,
  input  logic                     regs_ack,

  // Index
  output logic                     index_valid,
  output logic [13:2]              index_addr,
  input  logic [31:0]              index_rdata,
  input  logic                     index_ack
);

  // axi_clk is clk divided by two with aligned rising edges, so the two
  // halves read each other's registers directly and every path between them
  // is timed as one clk cycle. The slave holds the access fields from the
  // request until the answer, and the core half holds its answer until the
  // request falls.

  // Targets, one-hot: partitions 0 to 3, top registers, index
  localparam int TARGETS      = PARTITIONS + 2;
  localparam int TARGET_REGS  = PARTITIONS;
  localparam int TARGET_INDEX = PARTITIONS + 1;

  logic               request;
  logic               answer;
  logic [31:0]        answer_data;
  logic [TARGETS-1:0] target;
  logic [TARGETS-1:0] strobe;
  logic               write;
  logic [13:2]        addr;
  logic [31:0]        wdata;

  // ==========================================================================
  // AXI4-Lite side
  // ==========================================================================

  // A request is raised only once the previous answer has gone. While the
  // core reset is seen here, a new or pending access ends at once with SLVERR.
  assign access_error = !core_rst_n_axi;
  assign access_done  = access_valid & (access_error | (request & answer));
  assign access_rdata = answer_data;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      request <= 1'b0;
    end else if (access_done) begin
      request <= 1'b0;
    end else if (access_valid & !answer) begin
      request <= 1'b1;
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  // Either reset clears this half, so no answer from before a reset is
  // returned after it.
  logic core_rst_n;

  assign core_rst_n = rst_n & axi_rst_n_core;

  // The request and the held access fields are registered on arrival, because
  // the slave stands at the west edge and the bridge between the partitions.
  // The fields are stable from before the request rises until it falls, so
  // their copies are valid whenever the request copy is high.
  logic               request_core;
  logic               access_write_core;
  logic [15:2]        access_addr_core;
  logic [31:0]        access_wdata_core;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request_core <= 1'b0;
    end else begin
      request_core <= request;
    end
  end

  always_ff @(posedge clk) begin
    access_write_core <= access_write;
    access_addr_core  <= access_addr;
    access_wdata_core <= access_wdata;
  end

  // Target decode on the held address
  logic [TARGETS-1:0] decoded;

  always_comb begin
    decoded = '0;
    if (access_addr_core[15]) begin
      decoded[TARGET_INDEX] = 1'b1;
    end else if (access_addr_core[12]) begin
      for (int k = 0; k < PARTITIONS; k++) begin
        decoded[k] = access_addr_core[9:8] == 2'(k);
      end
    end else begin
      decoded[TARGET_REGS] = 1'b1;
    end
  end

  // Partition answers, registered twice on the way from the partition pins
  logic [PARTITIONS-1:0]    part_ack_q;
  logic [32*PARTITIONS-1:0] part_rdata_q;

  // Answer of the selected target
  logic [TARGETS-1:0] acks;
  logic               target_ack;
  logic [31:0]        target_rdata;

  assign acks       = {index_ack, regs_ack, part_ack_q};
  assign target_ack = |(target & acks);

  always_comb begin
    target_rdata = '0;
    for (int k = 0; k < PARTITIONS; k++) begin
      if (target[k]) begin
        target_rdata = target_rdata | part_rdata_q[32*k +: 32];
      end
    end
    if (target[TARGET_REGS]) begin
      target_rdata = target_rdata | regs_rdata;
    end
    if (target[TARGET_INDEX]) begin
      target_rdata = target_rdata | index_rdata;
    end
  end

  // Access state
  logic start;

  assign start = request_core & !(|target) & !answer;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      target <= '0;
      strobe <= '0;
      answer <= 1'b0;
    end else begin
      strobe <= start ? decoded : '0;

      if (start) begin
        target <= decoded;
      end else if (target_ack) begin
        target <= '0;
      end

      if (target_ack) begin
        answer <= 1'b1;
      end else if (!request_core) begin
        answer <= 1'b0;
      end
    end
  end

  // Request and answer data
  always_ff @(posedge clk) begin
    if (start) begin
      write <= access_write_core;
      addr  <= access_addr_core[13:2];
      wdata <= access_wdata_core;
    end
  end

  always_ff @(posedge clk) begin
    if (target_ack) begin
      answer_data <= target_rdata;
    end
  end

  // ==========================================================================
  // Target buses
  // ==========================================================================

  // Partition buses
  // The far partitions stand up to 700 um from the bridge, so each partition
  // gets two request and two answer registers of its own, which placement
  // puts on the way. A partition then answers four cycles later, within the
  // bridge's wait.
  logic [PARTITIONS-1:0]    part_valid_early;
  logic [PARTITIONS-1:0]    part_write_early;
  logic [6*PARTITIONS-1:0]  part_addr_early;
  logic [32*PARTITIONS-1:0] part_wdata_early;
  logic [PARTITIONS-1:0]    part_ack_early;
  logic [32*PARTITIONS-1:0] part_rdata_early;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      part_valid_early <= '0;
      part_valid       <= '0;
      part_ack_early   <= '0;
      part_ack_q       <= '0;
    end else begin
      part_valid_early <= strobe[PARTITIONS-1:0];
      part_valid       <= part_valid_early;
      part_ack_early   <= part_ack;
      part_ack_q       <= part_ack_early;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PARTITIONS; k++) begin
      part_write_early[k]          <= write;
      part_addr_early[6*k +: 6]    <= addr[7:2];
      part_wdata_early[32*k +: 32] <= wdata;
      part_rdata_early[32*k +: 32] <= part_rdata[32*k +: 32];
    end
    part_write   <= part_write_early;
    part_addr    <= part_addr_early;
    part_wdata   <= part_wdata_early;
    part_rdata_q <= part_rdata_early;
  end

  // Valid outputs fall with either synchronized reset
  assign regs_valid  = strobe[TARGET_REGS] & core_rst_n;
  assign index_valid = strobe[TARGET_INDEX] & core_rst_n;
  assign cfg_write   = write;
  assign cfg_addr    = addr[7:2];
  assign cfg_wdata   = wdata;
  assign index_addr  = addr;

endmodule
