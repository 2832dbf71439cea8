// ============================================================================
// cce_partition.sv
// One compression partition with its ring and fabric ports
// ============================================================================

module cce_partition
  import cce_pkg::*;
#(
  parameter int LANES = cce_pkg::LANES
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // Network save stream
  input  logic                        net_save_valid,
  output logic                        net_save_ready,
  input  logic                        net_save_last,
  input  logic [GROUP_BITS-1:0]       net_save_data,

  // Network restore stream
  output logic                        net_restore_valid,
  input  logic                        net_restore_ready,
  output logic                        net_restore_last,
  output logic [GROUP_BITS-1:0]       net_restore_data,

  // Fabric write channel
  output logic                        mf_wr_valid,
  output logic [ADDR_BITS-1:0]        mf_wr_addr,
  output logic [LINE_BITS-1:0]        mf_wr_data,
  input  logic                        mf_wr_credit,
  output logic                        mf_link_up,

  // Fabric read channel
  output logic                        mf_rd_req_valid,
  output logic [ADDR_BITS-1:0]        mf_rd_req_addr,
  input  logic                        mf_rd_req_credit,
  input  logic                        mf_rd_resp_valid,
  input  logic [LINE_BITS-1:0]        mf_rd_resp_data,

  // Configuration bus
  input  logic                        cfg_valid,
  input  logic                        cfg_write,
  input  logic [5:0]                  cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic [31:0]                 cfg_rdata,
  output logic                        cfg_ack,

  // Index records
  output logic                        idx_wr_valid,
  output logic [GROUP_INDEX_BITS-1:0] idx_wr_group,
  output logic [63:0]                 idx_wr_record,
  output logic                        idx_rd_req_valid,
  output logic [GROUP_INDEX_BITS-1:0] idx_rd_req_group,
  input  logic                        idx_rd_resp_valid,
  input  logic [63:0]                 idx_rd_resp_record,

  // Test
  input  logic                        scan_en,
  input  logic                        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PARTITION_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PARTITION_CHAINS-1:0] scan_out
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic rst_n_pin;
  logic rst_n_tree;
  logic link_up;

  always_ff @(posedge clk) begin
    rst_n_pin  <= rst_n;
    rst_n_tree <= rst_n_pin;
    link_up    <= rst_n_pin;
  end

  // The link output has a register of its own at the pin, which drops it at
  // the first edge of a reset, one cycle before the credit counters clear.
  logic link_up_port;

  always_ff @(posedge clk) begin
    link_up_port <= link_up && rst_n;
  end

  assign mf_link_up = link_up_port;

  // ==========================================================================
  // Engine clocks
  // ==========================================================================

  logic save_clk;
  logic restore_clk;
  logic gate_test;
  logic save_start;
  logic save_active;
  logic restore_start;
  logic restore_active;

  assign gate_test = test_mode || scan_en;

  cce_clock_gate u_save_gate (
    .clk         (clk),
    .enable      (save_start || save_active || !rst_n_tree),
    .test_enable (gate_test),
    .gated_clk   (save_clk)
  );

  cce_clock_gate u_restore_gate (
    .clk         (clk),
    .enable      (restore_start || restore_active || !rst_n_tree),
    .test_enable (gate_test),
    .gated_clk   (restore_clk)
  );

  // ==========================================================================
  // Internal interfaces
  // ==========================================================================

  /* verilator lint_off UNUSEDSIGNAL */
  logic                        save_stream_end;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [OFFSET_BITS-1:0]      save_units;
  logic [9:0]                  save_groups;
  logic                        save_overflow_pulse;

  logic                        save_row_valid;
  logic [GROUP_BITS-1:0]       save_row_data;
  logic                        save_row_last;
  logic                        save_row_urgent;
  logic                        save_row_take;

  logic                        save_rec_valid;
  logic [GROUP_INDEX_BITS-1:0] save_rec_group;
  logic [63:0]                 save_rec_record;

  logic [9:0]                  restore_groups;
  logic                        restore_end;

  logic                        fill_row_valid;
  logic [GROUP_BITS-1:0]       fill_row_data;
  logic                        fill_row_ready;
  logic                        rows_wanted;
  logic [9:0]                  fill_rows_total;

  logic                        restore_rec_req_valid;
  logic [GROUP_INDEX_BITS-1:0] restore_rec_req_group;
  logic                        restore_rec_valid;
  logic [63:0]                 restore_rec_record;

  logic [ADDR_BITS-1:0]        save_base;
  logic [ADDR_BITS-1:0]        restore_base;
  logic [OFFSET_BITS-1:0]      restore_units;

  logic                        drain_commit;
  logic                        drain_credit_ok;
  logic                        drain_valid;
  logic                        drain_from_ring;
  logic [GROUP_BITS-1:0]       ring_data;
  logic                        drain_last;
  logic                        fill_valid;
  logic [GROUP_BITS-1:0]       fill_data;
  logic                        fill_taken;

  logic [4:0]                  write_credits;
  logic [4:0]                  read_credits;
  logic                        save_drained;
  logic                        restore_filled;

  // ==========================================================================
  // Save path
  // ==========================================================================

  localparam int LANE_PAYLOAD_BITS = 4 * (RAW_UNITS + 7);

  logic                               save_hold;
  logic [LANES-1:0]                   choice_hold;
  logic                               group_valid;
  logic                               group_stored;
  logic                               group_last;
  logic                               group_final;
  logic                               group_half;
  logic [LANES*SECTOR_BITS/32-1:0]    group_half_words;
  logic [LANES*SECTOR_BITS-1:0]       group_data;
  logic [LANES*SIZE_BITS-1:0]         lane_best_size;
  logic [LANES*MODE_BITS-1:0]         lane_best_mode;
  logic [LANES*3-1:0]                 lane_shift;
  logic [LANES*LANE_PAYLOAD_BITS-1:0] lane_payload;

  cce_save_ingress #(
    .LANES (LANES)
  ) u_save_ingress (
    .clk                 (clk),
    .rst_n               (rst_n_tree),
    .save_start          (save_start),
    .net_save_valid      (net_save_valid),
    .net_save_ready      (net_save_ready),
    .net_save_last       (net_save_last),
    .net_save_data       (net_save_data),
    .save_hold           (save_hold),
    .group_valid         (group_valid),
    .group_stored        (group_stored),
    .group_last          (group_last),
    .group_final         (group_final),
    .group_half          (group_half),
    .group_half_words    (group_half_words),
    .group_data          (group_data),
    .save_overflow_pulse (save_overflow_pulse)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_compress_lane
    cce_compress_lane #(
      .LANES            (LANES)
    ) u_lane (
      .clk              (save_clk),
      .save_start       (save_start),
      .save_hold        (save_hold),
      .choice_hold      (choice_hold[lane]),
      .group_valid      (group_valid),
      .group_stored     (group_stored),
      .group_half       (group_half),
      .group_half_words (group_half_words[SECTOR_BITS/32*lane +: SECTOR_BITS/32]),
      .group_sector     (group_data[SECTOR_BITS*lane +: SECTOR_BITS]),
      .best_size        (lane_best_size[SIZE_BITS*lane +: SIZE_BITS]),
      .best_mode        (lane_best_mode[MODE_BITS*lane +: MODE_BITS]),
      .lane_shift       (lane_shift[3*lane +: 3]),
      .lane_payload     (lane_payload[LANE_PAYLOAD_BITS*lane +: LANE_PAYLOAD_BITS])
    );
  end

  cce_packer #(
    .LANES (LANES)
  ) u_packer (
    .clk             (save_clk),
    .rst_n           (rst_n_tree),
    .save_start      (save_start),
    .group_valid     (group_valid),
    .group_stored    (group_stored),
    .group_last      (group_last),
    .group_final     (group_final),
    .group_half      (group_half),
    .lane_best_size  (lane_best_size),
    .lane_best_mode  (lane_best_mode),
    .lane_payload    (lane_payload),
    .lane_shift      (lane_shift),
    .save_hold       (save_hold),
    .choice_hold     (choice_hold),
    .save_active     (save_active),
    .save_stream_end (save_stream_end),
    .save_units      (save_units),
    .save_groups     (save_groups),
    .save_row_valid  (save_row_valid),
    .save_row_data   (save_row_data),
    .save_row_last   (save_row_last),
    .save_row_urgent (save_row_urgent),
    .save_row_take   (save_row_take),
    .save_rec_valid  (save_rec_valid),
    .save_rec_group  (save_rec_group),
    .save_rec_record (save_rec_record)
  );

  // ==========================================================================
  // Restore path
  // ==========================================================================

  logic                         restore_advance;
  logic                         restore_sector_valid;
  logic [LANES*7-1:0]           restore_sector_mode;
  logic [LANES*SECTOR_BITS-1:0] restore_sector_payload;
  logic [LANES-1:0]             restore_lane_valid;
  logic [GROUP_BITS-1:0]        restore_beat_data;
  logic [GROUP_BITS-1:0]        restore_held_data;

  cce_unpacker #(
    .LANES (LANES)
  ) u_unpacker (
    .clk                   (restore_clk),
    .rst_n                 (rst_n_tree),
    .restore_start         (restore_start),
    .restore_groups        (restore_groups),
    .fill_rows_total       (fill_rows_total),
    .fill_row_valid        (fill_row_valid),
    .fill_row_data         (fill_row_data),
    .fill_row_ready        (fill_row_ready),
    .rows_wanted           (rows_wanted),
    .restore_rec_req_valid (restore_rec_req_valid),
    .restore_rec_req_group (restore_rec_req_group),
    .restore_rec_valid     (restore_rec_valid),
    .restore_rec_record    (restore_rec_record),
    .advance               (restore_advance),
    .sector_valid          (restore_sector_valid),
    .sector_mode           (restore_sector_mode),
    .sector_payload        (restore_sector_payload)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_decompress_lane
    logic [(4/LANES)*SECTOR_BITS-1:0] restored_data;
    logic [(4/LANES)*SECTOR_BITS-1:0] reference_data;

    cce_decompress_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk            (restore_clk),
      .rst_n          (rst_n_tree),
      .restore_start  (restore_start),
      .advance        (restore_advance),
      .sector_valid   (restore_sector_valid),
      .sector_mode    (restore_sector_mode[7*lane +: 7]),
      .sector_payload (restore_sector_payload[SECTOR_BITS*lane +: SECTOR_BITS]),
      .restored_valid (restore_lane_valid[lane]),
      .restored_data  (restored_data),
      .reference_data (reference_data)
    );

    // Lane j serves positions j, j + LANES and so on
    for (genvar served = 0; served < 4/LANES; served++) begin : g_position
      assign restore_beat_data[SECTOR_BITS*(lane + LANES*served) +: SECTOR_BITS] =
        restored_data[SECTOR_BITS*served +: SECTOR_BITS];
      assign restore_held_data[SECTOR_BITS*(lane + LANES*served) +: SECTOR_BITS] =
        reference_data[SECTOR_BITS*served +: SECTOR_BITS];
    end
  end

  cce_restore_egress u_restore_egress (
    .clk               (clk),
    .rst_n             (rst_n_tree),
    .gate_test         (gate_test),
    .restore_start     (restore_start),
    .restore_groups    (restore_groups),
    .restore_active    (restore_active),
    .restore_end       (restore_end),
    .beat_valid        (&restore_lane_valid),
    .beat_data         (restore_beat_data),
    .held_data         (restore_held_data),
    .advance           (restore_advance),
    .net_restore_valid (net_restore_valid),
    .net_restore_ready (net_restore_ready),
    .net_restore_last  (net_restore_last),
    .net_restore_data  (net_restore_data)
  );

  // ==========================================================================
  // Ring
  // ==========================================================================

  cce_buffer #(
    .LANES (LANES)
  ) u_buffer (
    .clk             (clk),
    .rst_n           (rst_n_tree),
    .save_start      (save_start),
    .restore_start   (restore_start),
    .restore_units   (restore_units),
    .fill_rows_total (fill_rows_total),
    .save_row_valid  (save_row_valid),
    .save_row_data   (save_row_data),
    .save_row_last   (save_row_last),
    .save_row_urgent (save_row_urgent),
    .save_row_take   (save_row_take),
    .drain_commit    (drain_commit),
    .drain_credit_ok (drain_credit_ok),
    .drain_valid     (drain_valid),
    .drain_from_ring (drain_from_ring),
    .ring_data       (ring_data),
    .drain_last      (drain_last),
    .fill_valid      (fill_valid),
    .fill_data       (fill_data),
    .fill_taken      (fill_taken),
    .fill_row_valid  (fill_row_valid),
    .fill_row_data   (fill_row_data),
    .fill_row_ready  (fill_row_ready),
    .rows_wanted     (rows_wanted)
  );

  // ==========================================================================
  // Fabric
  // ==========================================================================

  cce_fabric_write u_fabric_write (
    .clk             (clk),
    .rst_n           (rst_n_tree),
    .save_start      (save_start),
    .save_base       (save_base),
    .drain_commit    (drain_commit),
    .drain_credit_ok (drain_credit_ok),
    .drain_valid     (drain_valid),
    .drain_from_ring (drain_from_ring),
    .window_data     (save_row_data),
    .ring_data       (ring_data),
    .drain_last      (drain_last),
    .mf_wr_valid     (mf_wr_valid),
    .mf_wr_addr      (mf_wr_addr),
    .mf_wr_data      (mf_wr_data),
    .mf_wr_credit    (mf_wr_credit),
    .write_credits   (write_credits),
    .save_drained    (save_drained)
  );

  cce_fabric_read u_fabric_read (
    .clk              (clk),
    .rst_n            (rst_n_tree),
    .restore_start    (restore_start),
    .restore_base     (restore_base),
    .restore_rows     (fill_rows_total),
    .mf_rd_req_valid  (mf_rd_req_valid),
    .mf_rd_req_addr   (mf_rd_req_addr),
    .mf_rd_req_credit (mf_rd_req_credit),
    .mf_rd_resp_valid (mf_rd_resp_valid),
    .mf_rd_resp_data  (mf_rd_resp_data),
    .fill_valid       (fill_valid),
    .fill_data        (fill_data),
    .fill_taken       (fill_taken),
    .read_credits     (read_credits),
    .restore_filled   (restore_filled)
  );

  // ==========================================================================
  // Index port
  // ==========================================================================

  cce_index_port u_index_port (
    .clk                   (clk),
    .rst_n                 (rst_n_tree),
    .save_rec_valid        (save_rec_valid),
    .save_rec_group        (save_rec_group),
    .save_rec_record       (save_rec_record),
    .restore_rec_req_valid (restore_rec_req_valid),
    .restore_rec_req_group (restore_rec_req_group),
    .restore_rec_valid     (restore_rec_valid),
    .restore_rec_record    (restore_rec_record),
    .idx_wr_valid          (idx_wr_valid),
    .idx_wr_group          (idx_wr_group),
    .idx_wr_record         (idx_wr_record),
    .idx_rd_req_valid      (idx_rd_req_valid),
    .idx_rd_req_group      (idx_rd_req_group),
    .idx_rd_resp_valid     (idx_rd_resp_valid),
    .idx_rd_resp_record    (idx_rd_resp_record)
  );

  // ==========================================================================
  // Registers and control
  // ==========================================================================

  cce_partition_regs u_regs (
    .clk                 (clk),
    .rst_n               (rst_n_tree),
    .cfg_valid           (cfg_valid),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_rdata           (cfg_rdata),
    .cfg_ack             (cfg_ack),
    .save_start          (save_start),
    .restore_start       (restore_start),
    .save_base           (save_base),
    .restore_base        (restore_base),
    .restore_units       (restore_units),
    .restore_groups      (restore_groups),
    .save_overflow_pulse (save_overflow_pulse),
    .save_units          (save_units),
    .save_groups         (save_groups),
    .save_drained        (save_drained),
    .restore_end         (restore_end),
    .restore_filled      (restore_filled),
    .link_up             (link_up),
    .write_credits       (write_credits),
    .read_credits        (read_credits)
  );

endmodule
