// ============================================================================
// cce_top.sv
// Engine top with partitions, index and register access
// ============================================================================

module cce_top
  import cce_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             axi_clk,
  input  logic                             axi_rst_n,

  // GPU network
  input  logic [PARTITIONS-1:0]            net_save_valid,
  output logic [PARTITIONS-1:0]            net_save_ready,
  input  logic [PARTITIONS-1:0]            net_save_last,
  input  logic [PARTITIONS*GROUP_BITS-1:0] net_save_data,
  output logic [PARTITIONS-1:0]            net_restore_valid,
  input  logic [PARTITIONS-1:0]            net_restore_ready,
  output logic [PARTITIONS-1:0]            net_restore_last,
  output logic [PARTITIONS*GROUP_BITS-1:0] net_restore_data,

  // Memory fabric
  output logic [PARTITIONS-1:0]            mf_wr_valid,
  output logic [PARTITIONS*ADDR_BITS-1:0]  mf_wr_addr,
  output logic [PARTITIONS*LINE_BITS-1:0]  mf_wr_data,
  input  logic [PARTITIONS-1:0]            mf_wr_credit,
  output logic [PARTITIONS-1:0]            mf_link_up,
  output logic [PARTITIONS-1:0]            mf_rd_req_valid,
  output logic [PARTITIONS*ADDR_BITS-1:0]  mf_rd_req_addr,
  input  logic [PARTITIONS-1:0]            mf_rd_req_credit,
  input  logic [PARTITIONS-1:0]            mf_rd_resp_valid,
  input  logic [PARTITIONS*LINE_BITS-1:0]  mf_rd_resp_data,

  // AXI4-Lite
  input  logic                             s_axi_awvalid,
  output logic                             s_axi_awready,
  input  logic [15:0]                      s_axi_awaddr,
  input  logic [2:0]                       s_axi_awprot,
  input  logic                             s_axi_wvalid,
  output logic                             s_axi_wready,
  input  logic [31:0]                      s_axi_wdata,
  input  logic [3:0]                       s_axi_wstrb,
  output logic                             s_axi_bvalid,
  input  logic                             s_axi_bready,
  output logic [1:0]                       s_axi_bresp,
  input  logic                             s_axi_arvalid,
  output logic                             s_axi_arready,
  input  logic [15:0]                      s_axi_araddr,
  input  logic [2:0]                       s_axi_arprot,
  output logic                             s_axi_rvalid,
  input  logic                             s_axi_rready,
  output logic [31:0]                      s_axi_rdata,
  output logic [1:0]                       s_axi_rresp,

  // Test
  input  logic                             scan_en,
  input  logic                             test_mode,
  input  logic [SCAN_CHAINS-1:0]           scan_in,
  output logic [SCAN_CHAINS-1:0]           scan_out
);

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  // Each reset is synchronized into both clocks. The AXI4-Lite side learns
  // of the core reset through its own copy, and the core half of the bridge
  // is cleared by either reset.
  logic  core_rst_n;
  logic  core_rst_n_axi;
  logic  axi_rst_n_sync;
  logic  axi_rst_n_core;

  cce_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  cce_reset_sync u_core_reset_sync_axi (
    .clk       (axi_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_axi)
  );

  cce_reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .test_mode (test_mode),
    .rst_n_out (axi_rst_n_sync)
  );

  cce_reset_sync u_axi_reset_sync_core (
    .clk       (clk),
    .rst_n_in  (axi_rst_n),
    .test_mode (test_mode),
    .rst_n_out (axi_rst_n_core)
  );

  // Partition resets
  // Each partition's reset passes one more register of its own, which
  // placement puts on the way, because the far partitions stand up to 700 um
  // from the synchronizer.
  logic [PARTITIONS-1:0] partition_rst_n;

  always_ff @(posedge clk) begin
    partition_rst_n <= {PARTITIONS{core_rst_n}};
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  logic        access_valid;
  logic        access_write;
  logic [15:2] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;

  logic [PARTITIONS-1:0]    cfg_valid;
  logic [PARTITIONS-1:0]    part_write;
  logic [6*PARTITIONS-1:0]  part_addr;
  logic [32*PARTITIONS-1:0] part_wdata;
  logic                     cfg_write;
  logic [5:0]               cfg_addr;
  logic [31:0]              cfg_wdata;
  logic [32*PARTITIONS-1:0] cfg_rdata;
  logic [PARTITIONS-1:0]    cfg_ack;

  logic        regs_valid;
  logic [31:0] regs_rdata;
  logic        regs_ack;

  logic        index_valid;
  logic [13:2] index_addr;
  logic [31:0] index_rdata;
  logic        index_ack;

  cce_axil_slave u_axil_slave (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n_sync),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_done   (access_done),
    .access_error  (access_error),
    .access_rdata  (access_rdata)
  );

  cce_config_bridge u_config_bridge (
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n_sync),
    .core_rst_n_axi (core_rst_n_axi),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .axi_rst_n_core (axi_rst_n_core),
    .part_valid     (cfg_valid),
    .part_write     (part_write),
    .part_addr      (part_addr),
    .part_wdata     (part_wdata),
    .part_rdata     (cfg_rdata),
    .part_ack       (cfg_ack),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .regs_valid     (regs_valid),
    .regs_rdata     (regs_rdata),
    .regs_ack       (regs_ack),
    .index_valid    (index_valid),
    .index_addr     (index_addr),
    .index_rdata    (index_rdata),
    .index_ack      (index_ack)
  );

  cce_top_regs u_top_regs (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .cfg_valid (regs_valid),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (regs_rdata),
    .cfg_ack   (regs_ack)
  );

  // ==========================================================================
  // Index
  // ==========================================================================

  logic [PARTITIONS-1:0]                  idx_wr_valid;
  logic [PARTITIONS*GROUP_INDEX_BITS-1:0] idx_wr_group;
  logic [PARTITIONS*64-1:0]               idx_wr_record;
  logic [PARTITIONS-1:0]                  idx_rd_req_valid;
  logic [PARTITIONS*GROUP_INDEX_BITS-1:0] idx_rd_req_group;
  logic [PARTITIONS-1:0]                  idx_rd_resp_valid;
  logic [PARTITIONS*64-1:0]               idx_rd_resp_record;

  cce_index u_index (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .idx_wr_valid       (idx_wr_valid),
    .idx_wr_group       (idx_wr_group),
    .idx_wr_record      (idx_wr_record),
    .idx_rd_req_valid   (idx_rd_req_valid),
    .idx_rd_req_group   (idx_rd_req_group),
    .idx_rd_resp_valid  (idx_rd_resp_valid),
    .idx_rd_resp_record (idx_rd_resp_record),
    .axi_valid          (index_valid),
    .axi_write          (cfg_write),
    .axi_addr           (index_addr),
    .axi_wdata          (cfg_wdata),
    .axi_ack            (index_ack),
    .axi_rdata          (index_rdata)
  );

  // ==========================================================================
  // Fabric pipes of partitions 0 and 1
  // ==========================================================================

  logic [1:0]             partition_mf_wr_valid;
  logic [2*ADDR_BITS-1:0] partition_mf_wr_addr;
  logic [2*LINE_BITS-1:0] partition_mf_wr_data;
  logic [1:0]             partition_mf_wr_credit;
  logic [1:0]             partition_mf_link_up;
  logic [1:0]             partition_mf_rd_req_valid;
  logic [2*ADDR_BITS-1:0] partition_mf_rd_req_addr;
  logic [1:0]             partition_mf_rd_req_credit;
  logic [1:0]             partition_mf_rd_resp_valid;
  logic [2*LINE_BITS-1:0] partition_mf_rd_resp_data;

  cce_fabric_pipe #(
    .STAGES (2)
  ) u_fabric_pipe_0 (
    .clk                        (clk),
    .rst_n                      (core_rst_n),
    .partition_mf_wr_valid      (partition_mf_wr_valid[0]),
    .partition_mf_wr_addr       (partition_mf_wr_addr[0*ADDR_BITS +: ADDR_BITS]),
    .partition_mf_wr_data       (partition_mf_wr_data[0*LINE_BITS +: LINE_BITS]),
    .partition_mf_wr_credit     (partition_mf_wr_credit[0]),
    .partition_mf_link_up       (partition_mf_link_up[0]),
    .partition_mf_rd_req_valid  (partition_mf_rd_req_valid[0]),
    .partition_mf_rd_req_addr   (partition_mf_rd_req_addr[0*ADDR_BITS +: ADDR_BITS]),
    .partition_mf_rd_req_credit (partition_mf_rd_req_credit[0]),
    .partition_mf_rd_resp_valid (partition_mf_rd_resp_valid[0]),
    .partition_mf_rd_resp_data  (partition_mf_rd_resp_data[0*LINE_BITS +: LINE_BITS]),
    .mf_wr_valid                (mf_wr_valid[0]),
    .mf_wr_addr                 (mf_wr_addr[0*ADDR_BITS +: ADDR_BITS]),
    .mf_wr_data                 (mf_wr_data[0*LINE_BITS +: LINE_BITS]),
    .mf_wr_credit               (mf_wr_credit[0]),
    .mf_link_up                 (mf_link_up[0]),
    .mf_rd_req_valid            (mf_rd_req_valid[0]),
    .mf_rd_req_addr             (mf_rd_req_addr[0*ADDR_BITS +: ADDR_BITS]),
    .mf_rd_req_credit           (mf_rd_req_credit[0]),
    .mf_rd_resp_valid           (mf_rd_resp_valid[0]),
    .mf_rd_resp_data            (mf_rd_resp_data[0*LINE_BITS +: LINE_BITS])
  );

  cce_fabric_pipe #(
    .STAGES (2)
  ) u_fabric_pipe_1 (
    .clk                        (clk),
    .rst_n                      (core_rst_n),
    .partition_mf_wr_valid      (partition_mf_wr_valid[1]),
    .partition_mf_wr_addr       (partition_mf_wr_addr[1*ADDR_BITS +: ADDR_BITS]),
    .partition_mf_wr_data       (partition_mf_wr_data[1*LINE_BITS +: LINE_BITS]),
    .partition_mf_wr_credit     (partition_mf_wr_credit[1]),
    .partition_mf_link_up       (partition_mf_link_up[1]),
    .partition_mf_rd_req_valid  (partition_mf_rd_req_valid[1]),
    .partition_mf_rd_req_addr   (partition_mf_rd_req_addr[1*ADDR_BITS +: ADDR_BITS]),
    .partition_mf_rd_req_credit (partition_mf_rd_req_credit[1]),
    .partition_mf_rd_resp_valid (partition_mf_rd_resp_valid[1]),
    .partition_mf_rd_resp_data  (partition_mf_rd_resp_data[1*LINE_BITS +: LINE_BITS]),
    .mf_wr_valid                (mf_wr_valid[1]),
    .mf_wr_addr                 (mf_wr_addr[1*ADDR_BITS +: ADDR_BITS]),
    .mf_wr_data                 (mf_wr_data[1*LINE_BITS +: LINE_BITS]),
    .mf_wr_credit               (mf_wr_credit[1]),
    .mf_link_up                 (mf_link_up[1]),
    .mf_rd_req_valid            (mf_rd_req_valid[1]),
    .mf_rd_req_addr             (mf_rd_req_addr[1*ADDR_BITS +: ADDR_BITS]),
    .mf_rd_req_credit           (mf_rd_req_credit[1]),
    .mf_rd_resp_valid           (mf_rd_resp_valid[1]),
    .mf_rd_resp_data            (mf_rd_resp_data[1*LINE_BITS +: LINE_BITS])
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  // Network ports and the fabric ports of partitions 2 and 3 go straight to
  // the top ports, because the partitions register them at their pins.
  cce_partition u_partition_0 (
    .clk                (clk),
    .rst_n              (partition_rst_n[0]),
    .net_save_valid     (net_save_valid[0]),
    .net_save_ready     (net_save_ready[0]),
    .net_save_last      (net_save_last[0]),
    .net_save_data      (net_save_data[0*GROUP_BITS +: GROUP_BITS]),
    .net_restore_valid  (net_restore_valid[0]),
    .net_restore_ready  (net_restore_ready[0]),
    .net_restore_last   (net_restore_last[0]),
    .net_restore_data   (net_restore_data[0*GROUP_BITS +: GROUP_BITS]),
    .mf_wr_valid        (partition_mf_wr_valid[0]),
    .mf_wr_addr         (partition_mf_wr_addr[0*ADDR_BITS +: ADDR_BITS]),
    .mf_wr_data         (partition_mf_wr_data[0*LINE_BITS +: LINE_BITS]),
    .mf_wr_credit       (partition_mf_wr_credit[0]),
    .mf_link_up         (partition_mf_link_up[0]),
    .mf_rd_req_valid    (partition_mf_rd_req_valid[0]),
    .mf_rd_req_addr     (partition_mf_rd_req_addr[0*ADDR_BITS +: ADDR_BITS]),
    .mf_rd_req_credit   (partition_mf_rd_req_credit[0]),
    .mf_rd_resp_valid   (partition_mf_rd_resp_valid[0]),
    .mf_rd_resp_data    (partition_mf_rd_resp_data[0*LINE_BITS +: LINE_BITS]),
    .cfg_valid          (cfg_valid[0]),
    .cfg_write          (part_write[0]),
    .cfg_addr           (part_addr[6*0 +: 6]),
    .cfg_wdata          (part_wdata[32*0 +: 32]),
    .cfg_rdata          (cfg_rdata[0*32 +: 32]),
    .cfg_ack            (cfg_ack[0]),
    .idx_wr_valid       (idx_wr_valid[0]),
    .idx_wr_group       (idx_wr_group[0*GROUP_INDEX_BITS +: GROUP_INDEX_BITS]),
    .idx_wr_record      (idx_wr_record[0*64 +: 64]),
    .idx_rd_req_valid   (idx_rd_req_valid[0]),
    .idx_rd_req_group   (idx_rd_req_group[0*GROUP_INDEX_BITS +: GROUP_INDEX_BITS]),
    .idx_rd_resp_valid  (idx_rd_resp_valid[0]),
    .idx_rd_resp_record (idx_rd_resp_record[0*64 +: 64]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[0*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out           (scan_out[0*PARTITION_CHAINS +: PARTITION_CHAINS])
  );

  cce_partition u_partition_1 (
    .clk                (clk),
    .rst_n              (partition_rst_n[1]),
    .net_save_valid     (net_save_valid[1]),
    .net_save_ready     (net_save_ready[1]),
    .net_save_last      (net_save_last[1]),
    .net_save_data      (net_save_data[1*GROUP_BITS +: GROUP_BITS]),
    .net_restore_valid  (net_restore_valid[1]),
    .net_restore_ready  (net_restore_ready[1]),
    .net_restore_last   (net_restore_last[1]),
    .net_restore_data   (net_restore_data[1*GROUP_BITS +: GROUP_BITS]),
    .mf_wr_valid        (partition_mf_wr_valid[1]),
    .mf_wr_addr         (partition_mf_wr_addr[1*ADDR_BITS +: ADDR_BITS]),
    .mf_wr_data         (partition_mf_wr_data[1*LINE_BITS +: LINE_BITS]),
    .mf_wr_credit       (partition_mf_wr_credit[1]),
    .mf_link_up         (partition_mf_link_up[1]),
    .mf_rd_req_valid    (partition_mf_rd_req_valid[1]),
    .mf_rd_req_addr     (partition_mf_rd_req_addr[1*ADDR_BITS +: ADDR_BITS]),
    .mf_rd_req_credit   (partition_mf_rd_req_credit[1]),
    .mf_rd_resp_valid   (partition_mf_rd_resp_valid[1]),
    .mf_rd_resp_data    (partition_mf_rd_resp_data[1*LINE_BITS +: LINE_BITS]),
    .cfg_valid          (cfg_valid[1]),
    .cfg_write          (part_write[1]),
    .cfg_addr           (part_addr[6*1 +: 6]),
    .cfg_wdata          (part_wdata[32*1 +: 32]),
    .cfg_rdata          (cfg_rdata[1*32 +: 32]),
    .cfg_ack            (cfg_ack[1]),
    .idx_wr_valid       (idx_wr_valid[1]),
    .idx_wr_group       (idx_wr_group[1*GROUP_INDEX_BITS +: GROUP_INDEX_BITS]),
    .idx_wr_record      (idx_wr_record[1*64 +: 64]),
    .idx_rd_req_valid   (idx_rd_req_valid[1]),
    .idx_rd_req_group   (idx_rd_req_group[1*GROUP_INDEX_BITS +: GROUP_INDEX_BITS]),
    .idx_rd_resp_valid  (idx_rd_resp_valid[1]),
    .idx_rd_resp_record (idx_rd_resp_record[1*64 +: 64]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[1*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out           (scan_out[1*PARTITION_CHAINS +: PARTITION_CHAINS])
  );

  cce_partition u_partition_2 (
    .clk                (clk),
    .rst_n              (partition_rst_n[2]),
    .net_save_valid     (net_save_valid[2]),
    .net_save_ready     (net_save_ready[2]),
    .net_save_last      (net_save_last[2]),
    .net_save_data      (net_save_data[2*GROUP_BITS +: GROUP_BITS]),
    .net_restore_valid  (net_restore_valid[2]),
    .net_restore_ready  (net_restore_ready[2]),
    .net_restore_last   (net_restore_last[2]),
    .net_restore_data   (net_restore_data[2*GROUP_BITS +: GROUP_BITS]),
    .mf_wr_valid        (mf_wr_valid[2]),
    .mf_wr_addr         (mf_wr_addr[2*ADDR_BITS +: ADDR_BITS]),
    .mf_wr_data         (mf_wr_data[2*LINE_BITS +: LINE_BITS]),
    .mf_wr_credit       (mf_wr_credit[2]),
    .mf_link_up         (mf_link_up[2]),
    .mf_rd_req_valid    (mf_rd_req_valid[2]),
    .mf_rd_req_addr     (mf_rd_req_addr[2*ADDR_BITS +: ADDR_BITS]),
    .mf_rd_req_credit   (mf_rd_req_credit[2]),
    .mf_rd_resp_valid   (mf_rd_resp_valid[2]),
    .mf_rd_resp_data    (mf_rd_resp_data[2*LINE_BITS +: LINE_BITS]),
    .cfg_valid          (cfg_valid[2]),
    .cfg_write          (part_write[2]),
    .cfg_addr           (part_addr[6*2 +: 6]),
    .cfg_wdata          (part_wdata[32*2 +: 32]),
    .cfg_rdata          (cfg_rdata[2*32 +: 32]),
    .cfg_ack            (cfg_ack[2]),
    .idx_wr_valid       (idx_wr_valid[2]),
    .idx_wr_group       (idx_wr_group[2*GROUP_INDEX_BITS +: GROUP_INDEX_BITS]),
    .idx_wr_record      (idx_wr_record[2*64 +: 64]),
    .idx_rd_req_valid   (idx_rd_req_valid[2]),
    .idx_rd_req_group   (idx_rd_req_group[2*GROUP_INDEX_BITS +: GROUP_INDEX_BITS]),
    .idx_rd_resp_valid  (idx_rd_resp_valid[2]),
    .idx_rd_resp_record (idx_rd_resp_record[2*64 +: 64]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[2*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out           (scan_out[2*PARTITION_CHAINS +: PARTITION_CHAINS])
  );

  cce_partition u_partition_3 (
    .clk                (clk),
    .rst_n              (partition_rst_n[3]),
    .net_save_valid     (net_save_valid[3]),
    .net_save_ready     (net_save_ready[3]),
    .net_save_last      (net_save_last[3]),
    .net_save_data      (net_save_data[3*GROUP_BITS +: GROUP_BITS]),
    .net_restore_valid  (net_restore_valid[3]),
    .net_restore_ready  (net_restore_ready[3]),
    .net_restore_last   (net_restore_last[3]),
    .net_restore_data   (net_restore_data[3*GROUP_BITS +: GROUP_BITS]),
    .mf_wr_valid        (mf_wr_valid[3]),
    .mf_wr_addr         (mf_wr_addr[3*ADDR_BITS +: ADDR_BITS]),
    .mf_wr_data         (mf_wr_data[3*LINE_BITS +: LINE_BITS]),
    .mf_wr_credit       (mf_wr_credit[3]),
    .mf_link_up         (mf_link_up[3]),
    .mf_rd_req_valid    (mf_rd_req_valid[3]),
    .mf_rd_req_addr     (mf_rd_req_addr[3*ADDR_BITS +: ADDR_BITS]),
    .mf_rd_req_credit   (mf_rd_req_credit[3]),
    .mf_rd_resp_valid   (mf_rd_resp_valid[3]),
    .mf_rd_resp_data    (mf_rd_resp_data[3*LINE_BITS +: LINE_BITS]),
    .cfg_valid          (cfg_valid[3]),
    .cfg_write          (part_write[3]),
    .cfg_addr           (part_addr[6*3 +: 6]),
    .cfg_wdata          (part_wdata[32*3 +: 32]),
    .cfg_rdata          (cfg_rdata[3*32 +: 32]),
    .cfg_ack            (cfg_ack[3]),
    .idx_wr_valid       (idx_wr_valid[3]),
    .idx_wr_group       (idx_wr_group[3*GROUP_INDEX_BITS +: GROUP_INDEX_BITS]),
    .idx_wr_record      (idx_wr_record[3*64 +: 64]),
    .idx_rd_req_valid   (idx_rd_req_valid[3]),
    .idx_rd_req_group   (idx_rd_req_group[3*GROUP_INDEX_BITS +: GROUP_INDEX_BITS]),
    .idx_rd_resp_valid  (idx_rd_resp_valid[3]),
    .idx_rd_resp_record (idx_rd_resp_record[3*64 +: 64]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[3*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out           (scan_out[3*PARTITION_CHAINS +: PARTITION_CHAINS])
  );

  // Top chains are tied low until the flow stitches them
  assign scan_out[SCAN_CHAINS-1:PARTITIONS*PARTITION_CHAINS] = '0;

endmodule
