// ============================================================================
// cce_index.sv
// Group index banks with partition and AXI4-Lite ports
// ============================================================================

module cce_index
  import cce_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // Partition ports
  input  logic [PARTITIONS-1:0]                  idx_wr_valid,
  input  logic [PARTITIONS*GROUP_INDEX_BITS-1:0] idx_wr_group,
  input  logic [PARTITIONS*64-1:0]               idx_wr_record,
  input  logic [PARTITIONS-1:0]                  idx_rd_req_valid,
  input  logic [PARTITIONS*GROUP_INDEX_BITS-1:0] idx_rd_req_group,
  output logic [PARTITIONS-1:0]                  idx_rd_resp_valid,
  output logic [PARTITIONS*64-1:0]               idx_rd_resp_record,

  // AXI4-Lite port, held from axi_valid to axi_ack
  input  logic                                   axi_valid,
  input  logic                                   axi_write,
  input  logic [13:2]                            axi_addr,
  input  logic [31:0]                            axi_wdata,
  output logic                                   axi_ack,
  output logic [31:0]                            axi_rdata
);

  localparam int BANKS = 2 * PARTITIONS;

  logic [63:0] bank_rdata [BANKS];

  // ==========================================================================
  // Partition requests
  // ==========================================================================

  // Each partition's requests are registered beside its bank pair, because
  // partition 3's control corner stands about 200 um from its banks and the
  // valid bits steer 146 multiplexer inputs of two banks.
  logic [PARTITIONS-1:0]                  wr_valid_q;
  logic [PARTITIONS*GROUP_INDEX_BITS-1:0] wr_group_q;
  logic [PARTITIONS*64-1:0]               wr_record_q;
  logic [PARTITIONS-1:0]                  rd_valid_q;
  logic [PARTITIONS*GROUP_INDEX_BITS-1:0] rd_group_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid_q <= '0;
      rd_valid_q <= '0;
    end else begin
      wr_valid_q <= idx_wr_valid;
      rd_valid_q <= idx_rd_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    wr_group_q  <= idx_wr_group;
    wr_record_q <= idx_wr_record;
    rd_group_q  <= idx_rd_req_group;
  end

  // ==========================================================================
  // AXI4-Lite request
  // ==========================================================================

  // Byte address 0x1000 k + 8 g + 4 h within the index window: partition k,
  // group g, high word h. Group g of partition k is in bank 2k + g[0].
  logic [2:0]       axi_bank;
  logic [7:0]       axi_row;
  logic             axi_high;
  logic             axi_low_write;
  logic             axi_pending;
  logic             axi_request;
  logic [BANKS-1:0] axi_bank_grant;
  logic             axi_grant;
  logic [2:0]       axi_answer;
  logic [31:0]      holding;

  assign axi_bank      = {axi_addr[13:12], axi_addr[3]};
  assign axi_row       = axi_addr[11:4];
  assign axi_high      = axi_addr[2];
  assign axi_low_write = axi_write & !axi_high;
  assign axi_request   = axi_valid | axi_pending;

  // A low word goes to the holding register and needs no bank cycle
  assign axi_grant = axi_request & (axi_low_write | (|axi_bank_grant));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_pending <= 1'b0;
      axi_answer  <= 3'b000;
    end else begin
      axi_pending <= axi_request & !axi_grant;
      axi_answer  <= {axi_answer[1:0], axi_grant};
    end
  end

  always_ff @(posedge clk) begin
    if (axi_request & axi_low_write) begin
      holding <= axi_wdata;
    end
  end

  // Read data leave the bank register two cycles after the grant and are
  // registered once more here, since the bridge stands away from the banks.
  // The read multiplexer selects by a local copy of the held address, which
  // is stable from the cycle after the request until the answer.
  logic [2:0]  axi_bank_q;
  logic        axi_high_q;
  logic [63:0] axi_record;

  always_ff @(posedge clk) begin
    axi_bank_q <= axi_bank;
    axi_high_q <= axi_high;
  end

  assign axi_record = bank_rdata[axi_bank_q];

  always_ff @(posedge clk) begin
    if (axi_answer[1]) begin
      axi_rdata <= axi_high_q ? axi_record[63:32] : axi_record[31:0];
    end
  end

  assign axi_ack = axi_answer[2];

  // ==========================================================================
  // Banks
  // ==========================================================================

  // A partition has priority over the AXI4-Lite port. It never uses one bank
  // in two consecutive cycles, so the AXI4-Lite access waits one cycle at most.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam int   PART   = bank / 2;
    localparam logic PARITY = 1'(bank % 2);

    logic [GROUP_INDEX_BITS-1:0] wr_group;
    logic [GROUP_INDEX_BITS-1:0] rd_group;
    logic                        write_hit;
    logic                        read_hit;
    logic                        ce;
    logic                        we;
    logic [7:0]                  addr;
    logic [63:0]                 wdata;

    assign wr_group  = wr_group_q[PART*GROUP_INDEX_BITS +: GROUP_INDEX_BITS];
    assign rd_group  = rd_group_q[PART*GROUP_INDEX_BITS +: GROUP_INDEX_BITS];
    assign write_hit = wr_valid_q[PART] & (wr_group[0] == PARITY);
    assign read_hit  = rd_valid_q[PART] & (rd_group[0] == PARITY);

    assign axi_bank_grant[bank] = axi_request & !axi_low_write & (axi_bank == 3'(bank))
                                & !write_hit & !read_hit;

    // Bank port
    assign ce    = write_hit | read_hit | axi_bank_grant[bank];
    assign we    = write_hit | (!read_hit & axi_write);
    assign wdata = write_hit ? wr_record_q[PART*64 +: 64] : {axi_wdata, holding};

    always_comb begin
      if (write_hit) begin
        addr = wr_group[8:1];
      end else if (read_hit) begin
        addr = rd_group[8:1];
      end else begin
        addr = axi_row;
      end
    end

    cce_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (bank_rdata[bank])
    );

    // One partition access per bank and cycle. The check is armed only after
    // rst_n has been low on four edges in a row, which clears the top's
    // partition reset register, the partition's two reset levels and its
    // request registers. From a random start state the synchronizer's plain
    // stages can show rst_n low for one edge and high for the next two before
    // the held reset reaches them, while the requests are still random.
`ifndef SYNTHESIS
    localparam int RESET_EDGES = 4;

    int   low_edges;
    logic armed;

    initial begin
      low_edges = 0;
      armed     = 1'b0;
    end

    always @(posedge clk) begin
      if (rst_n === 1'b0) begin
        low_edges <= low_edges + 1;
      end else begin
        low_edges <= 0;
      end
      if (low_edges >= RESET_EDGES) begin
        armed <= 1'b1;
      end
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !armed)
                     !(write_hit && read_hit));
`endif
  end

  // ==========================================================================
  // Partition read responses
  // ==========================================================================

  // The bank samples the request one cycle after the request register, and
  // the record leaves the bank register one cycle later, three cycles after
  // the partition's pin register drives the request.
  logic [PARTITIONS-1:0] read_valid;
  logic [PARTITIONS-1:0] read_odd;
  logic [PARTITIONS-1:0] response_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid        <= '0;
      idx_rd_resp_valid <= '0;
    end else begin
      read_valid        <= rd_valid_q;
      idx_rd_resp_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PARTITIONS; k++) begin
      read_odd[k]     <= rd_group_q[k*GROUP_INDEX_BITS];
      response_odd[k] <= read_odd[k];
    end
  end

  always_comb begin
    for (int k = 0; k < PARTITIONS; k++) begin
      idx_rd_resp_record[k*64 +: 64] = response_odd[k] ? bank_rdata[2*k + 1] : bank_rdata[2*k];
    end
  end

endmodule
