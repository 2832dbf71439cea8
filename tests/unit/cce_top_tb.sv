// ============================================================================
// cce_top_tb.sv
// Unit testbench of register access, index and fabric pipe
// ============================================================================

module cce_top_tb;

  import cce_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk and axi_clk change in one time step, so their rising edges stay
  // aligned as at the top's ports
  localparam realtime HALF_PERIOD = 0.333ns;
  localparam int      TIMEOUT     = 400;

  logic clk     = 1'b0;
  logic axi_clk = 1'b0;
  int   phase   = 0;

  initial begin
    forever begin
      #(HALF_PERIOD);
      phase   = (phase + 1) % 4;
      clk     = (phase == 1) || (phase == 3);
      axi_clk = (phase == 1) || (phase == 2);
    end
  end

  longint clk_cycle = 0;

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  int errors = 0;
  bit started = 0;
  int notes_landed = 0;
  string test_name = "all";

  // ==========================================================================
  // Units under test, wired as in cce_top
  // ==========================================================================

  logic rst_n     = 1'b0;
  logic axi_rst_n = 1'b0;
  logic test_mode = 1'b0;

  logic core_rst_n;
  logic core_rst_n_axi;
  logic axi_rst_n_sync;
  logic axi_rst_n_core;

  cce_reset_sync u_core_reset_sync     (.clk(clk),     .rst_n_in(rst_n),     .test_mode(test_mode), .rst_n_out(core_rst_n));
  cce_reset_sync u_core_reset_sync_axi (.clk(axi_clk), .rst_n_in(rst_n),     .test_mode(test_mode), .rst_n_out(core_rst_n_axi));
  cce_reset_sync u_axi_reset_sync      (.clk(axi_clk), .rst_n_in(axi_rst_n), .test_mode(test_mode), .rst_n_out(axi_rst_n_sync));
  cce_reset_sync u_axi_reset_sync_core (.clk(clk),     .rst_n_in(axi_rst_n), .test_mode(test_mode), .rst_n_out(axi_rst_n_core));

  // AXI4-Lite
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr  = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready  = 1'b1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr  = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic        access_valid;
  logic        access_write;
  logic [15:2] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;

  logic [PARTITIONS-1:0]    cfg_valid;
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
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .cfg_ack        (cfg_ack),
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

  logic [PARTITIONS-1:0]                  idx_wr_valid     = '0;
  logic [PARTITIONS*GROUP_INDEX_BITS-1:0] idx_wr_group     = '0;
  logic [PARTITIONS*64-1:0]               idx_wr_record    = '0;
  logic [PARTITIONS-1:0]                  idx_rd_req_valid = '0;
  logic [PARTITIONS*GROUP_INDEX_BITS-1:0] idx_rd_req_group = '0;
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
  // Partition register models
  // ==========================================================================

  // Each model registers its reset twice, as a partition does, and answers
  // after k + 1 cycles, so partition 3 takes the longest allowed time.
  logic [1:0]  part_reset_pipe [PARTITIONS];
  logic [31:0] part_regs       [PARTITIONS][64];
  int          part_accesses   [PARTITIONS];

  for (genvar k = 0; k < PARTITIONS; k++) begin : g_part
    logic        pending;
    int          countdown;
    logic        write;
    logic [5:0]  addr;
    logic [31:0] wdata;
    logic        ack;
    logic [31:0] rdata;
    logic        part_rst_n;

    assign part_rst_n           = part_reset_pipe[k][1];
    assign cfg_ack[k]           = ack;
    assign cfg_rdata[32*k +: 32] = rdata;

    always @(posedge clk) begin
      part_reset_pipe[k] <= {part_reset_pipe[k][0], core_rst_n};
    end

    always @(posedge clk) begin
      if (!part_rst_n) begin
        pending   <= 1'b0;
        countdown <= 0;
        ack       <= 1'b0;
        for (int w = 0; w < 64; w++) begin
          part_regs[k][w] <= 32'h0;
        end
      end else begin
        ack <= 1'b0;
        if (cfg_valid[k]) begin
          if (started && pending) begin
            $error("partition %0d: cfg_valid while an access is pending", k);
            errors++;
          end
          part_accesses[k]++;
          pending <= 1'b1;
          write   <= cfg_write;
          addr    <= cfg_addr;
          wdata   <= cfg_wdata;
          if (k == 0) begin
            ack     <= 1'b1;
            pending <= 1'b0;
            rdata   <= part_regs[k][cfg_addr];
            if (cfg_write) begin
              part_regs[k][cfg_addr] <= cfg_wdata;
            end
          end else begin
            countdown <= k;
          end
        end else if (pending) begin
          if (countdown == 1) begin
            ack     <= 1'b1;
            pending <= 1'b0;
            rdata   <= part_regs[k][addr];
            if (write) begin
              part_regs[k][addr] <= wdata;
            end
          end
          countdown <= countdown - 1;
        end
      end
    end
  end

  // ==========================================================================
  // Fabric pipe
  // ==========================================================================

  logic                 pipe_wr_valid   = 1'b0;
  logic [ADDR_BITS-1:0] pipe_wr_addr    = '0;
  logic [LINE_BITS-1:0] pipe_wr_data    = '0;
  logic                 pipe_link_up    = 1'b0;
  logic                 pipe_rd_valid   = 1'b0;
  logic [ADDR_BITS-1:0] pipe_rd_addr    = '0;
  logic                 pipe_wr_credit  = 1'b0;
  logic                 pipe_rd_credit  = 1'b0;
  logic                 pipe_resp_valid = 1'b0;
  logic [LINE_BITS-1:0] pipe_resp_data  = '0;
  logic                 part_wr_credit;
  logic                 part_rd_credit;
  logic                 part_resp_valid;
  logic [LINE_BITS-1:0] part_resp_data;
  logic                 hub_wr_valid;
  logic [ADDR_BITS-1:0] hub_wr_addr;
  logic [LINE_BITS-1:0] hub_wr_data;
  logic                 hub_link_up;
  logic                 hub_rd_valid;
  logic [ADDR_BITS-1:0] hub_rd_addr;

  cce_fabric_pipe u_fabric_pipe (
    .clk                        (clk),
    .rst_n                      (core_rst_n),
    .partition_mf_wr_valid      (pipe_wr_valid),
    .partition_mf_wr_addr       (pipe_wr_addr),
    .partition_mf_wr_data       (pipe_wr_data),
    .partition_mf_wr_credit     (part_wr_credit),
    .partition_mf_link_up       (pipe_link_up),
    .partition_mf_rd_req_valid  (pipe_rd_valid),
    .partition_mf_rd_req_addr   (pipe_rd_addr),
    .partition_mf_rd_req_credit (part_rd_credit),
    .partition_mf_rd_resp_valid (part_resp_valid),
    .partition_mf_rd_resp_data  (part_resp_data),
    .mf_wr_valid                (hub_wr_valid),
    .mf_wr_addr                 (hub_wr_addr),
    .mf_wr_data                 (hub_wr_data),
    .mf_wr_credit               (pipe_wr_credit),
    .mf_link_up                 (hub_link_up),
    .mf_rd_req_valid            (hub_rd_valid),
    .mf_rd_req_addr             (hub_rd_addr),
    .mf_rd_req_credit           (pipe_rd_credit),
    .mf_rd_resp_valid           (pipe_resp_valid),
    .mf_rd_resp_data            (pipe_resp_data)
  );

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // Time of the last W handshake and of the next cfg_valid, in clk cycles
  longint w_handshake_cycle = -1;
  longint cfg_valid_cycle   = -1;
  longint b_valid_cycle     = -1;

  always @(posedge clk) begin
    if (s_axi_wvalid && s_axi_wready && axi_clk) begin
      w_handshake_cycle <= clk_cycle;
    end
    if (|cfg_valid && cfg_valid_cycle < 0) begin
      cfg_valid_cycle <= clk_cycle;
    end
    if (s_axi_bvalid && b_valid_cycle < 0) begin
      b_valid_cycle <= clk_cycle;
    end
  end

  // AXI4-Lite outputs stay low while the synchronized AXI reset is asserted
  always @(posedge axi_clk) begin
    if (started && !axi_rst_n_sync && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
      $error("AXI4-Lite ready or valid high in reset");
      errors++;
    end
  end

  // Configuration valids stay low while either synchronized reset is asserted
  always @(posedge clk) begin
    if (started && !(core_rst_n && axi_rst_n_core) && (|cfg_valid || regs_valid || index_valid)) begin
      $error("configuration valid high in reset");
      errors++;
    end
  end

  // No control output is unknown once the first reset has acted
  always @(posedge clk) begin
    if (started && $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
                               cfg_valid, regs_valid, index_valid, idx_rd_resp_valid,
                               hub_wr_valid, hub_link_up, hub_rd_valid, part_wr_credit, part_rd_credit,
                               part_resp_valid})) begin
      $error("control output unknown");
      errors++;
    end
    if (started && ((s_axi_bvalid && $isunknown(s_axi_bresp)) || (s_axi_rvalid && $isunknown({s_axi_rresp, s_axi_rdata})))) begin
      $error("AXI4-Lite response unknown");
      errors++;
    end
  end

  // Wait of the index AXI4-Lite port on a partition
  int index_wait       = 0;
  int index_wait_worst = 0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      index_wait <= 0;
    end else if (u_index.axi_request && !u_index.axi_grant) begin
      index_wait <= index_wait + 1;
      if (index_wait + 1 > index_wait_worst) begin
        index_wait_worst <= index_wait + 1;
      end
    end else begin
      index_wait <= 0;
    end
  end

  // Partition index reads: response exactly two cycles after the request
  logic [63:0] index_model [PARTITIONS][512];
  logic [PARTITIONS-1:0] rd_req_d1 = '0;
  logic [PARTITIONS-1:0] rd_req_d2 = '0;
  logic [8:0]            rd_group_d1 [PARTITIONS];
  logic [8:0]            rd_group_d2 [PARTITIONS];
  int                    index_reads_checked = 0;

  always @(posedge clk) begin
    for (int k = 0; k < PARTITIONS; k++) begin
      rd_req_d1[k]   <= idx_rd_req_valid[k] && core_rst_n;
      rd_req_d2[k]   <= rd_req_d1[k] && core_rst_n;
      rd_group_d1[k] <= idx_rd_req_group[9*k +: 9];
      rd_group_d2[k] <= rd_group_d1[k];
      if (started && core_rst_n) begin
        if (idx_rd_resp_valid[k] !== rd_req_d2[k]) begin
          $error("partition %0d: idx_rd_resp_valid %b, expected %b", k, idx_rd_resp_valid[k], rd_req_d2[k]);
          errors++;
        end else if (rd_req_d2[k]) begin
          index_reads_checked++;
          if (idx_rd_resp_record[64*k +: 64] !== index_model[k][rd_group_d2[k]]) begin
            $error("partition %0d group %0d: record %h, expected %h", k, rd_group_d2[k],
                   idx_rd_resp_record[64*k +: 64], index_model[k][rd_group_d2[k]]);
            errors++;
          end
        end
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // The bench drives and samples a short skew after each rising edge, so its
  // inputs never change on an edge
  localparam realtime SKEW = 0.05ns;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  task automatic tick_clk(input int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #(SKEW);
    end
  endtask

  task automatic tick_axi(input int cycles = 1);
    repeat (cycles) begin
      @(posedge axi_clk);
      #(SKEW);
    end
  endtask

  // The AW and W channels open after aw_delay and w_delay cycles
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int aw_delay, input int w_delay, output logic [1:0] resp);
    bit aw_done = 0;
    bit w_done  = 0;
    bit aw_fire;
    bit w_fire;
    int t       = 0;
    resp = 2'bxx;
    while (!(aw_done && w_done)) begin
      if (!aw_done && t == aw_delay) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr  = addr;
      end
      if (!w_done && t == w_delay) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata  = data;
        s_axi_wstrb  = strb;
      end
      aw_fire = s_axi_awvalid && s_axi_awready;
      w_fire  = s_axi_wvalid && s_axi_wready;
      tick_axi();
      if (aw_fire) begin
        aw_done       = 1;
        s_axi_awvalid = 1'b0;
      end
      if (w_fire) begin
        w_done       = 1;
        s_axi_wvalid = 1'b0;
      end
      t++;
      if (t > TIMEOUT) begin
        $error("write %h: no address or data handshake", addr);
        errors++;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        return;
      end
    end
    t = 0;
    while (!(s_axi_bvalid && s_axi_bready)) begin
      tick_axi();
      t++;
      if (t > TIMEOUT) begin
        $error("write %h: no response", addr);
        errors++;
        return;
      end
    end
    resp = s_axi_bresp;
    tick_axi();
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int t = 0;
    resp = 2'bxx;
    data = 'x;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = addr;
    while (!s_axi_arready) begin
      tick_axi();
      t++;
      if (t > TIMEOUT) begin
        $error("read %h: no address handshake", addr);
        errors++;
        s_axi_arvalid = 1'b0;
        return;
      end
    end
    tick_axi();
    s_axi_arvalid = 1'b0;
    t = 0;
    while (!(s_axi_rvalid && s_axi_rready)) begin
      tick_axi();
      t++;
      if (t > TIMEOUT) begin
        $error("read %h: no response", addr);
        errors++;
        return;
      end
    end
    resp = s_axi_rresp;
    data = s_axi_rdata;
    tick_axi();
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] resp;
    axi_write(addr, data, 4'hf, 0, 0, resp);
    if (resp !== expected) begin
      $error("write %h: bresp %b, expected %b", addr, resp, expected);
      errors++;
    end
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected_data, input logic [1:0] expected);
    logic [1:0]  resp;
    logic [31:0] data;
    axi_read(addr, data, resp);
    if (resp !== expected || data !== expected_data) begin
      $error("read %h: %h with rresp %b, expected %h with %b", addr, data, resp, expected_data, expected);
      errors++;
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Minimum lengths of the specification: rst_n 16 clk cycles, axi_rst_n
  // 8 axi_clk cycles
  task automatic pulse_core_reset();
    rst_n = 1'b0;
    tick_clk(16);
    rst_n = 1'b1;
  endtask

  task automatic pulse_axi_reset();
    axi_rst_n     = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    tick_axi(8);
    axi_rst_n = 1'b1;
  endtask

  task automatic wait_core_view();
    int t = 0;
    while (!(core_rst_n_axi && core_rst_n)) begin
      tick_axi();
      t++;
      if (t > TIMEOUT) begin
        $error("core reset never released");
        errors++;
        return;
      end
    end
    tick_axi();
  endtask

  // Partition drivers of the index ports
  task automatic part_write(input int k, input int group, input logic [63:0] record);
    idx_wr_valid[k]           = 1'b1;
    idx_wr_group[9*k +: 9]    = 9'(group);
    idx_wr_record[64*k +: 64] = record;
    index_model[k][group]     = record;
    tick_clk();
    idx_wr_valid[k]           = 1'b0;
    tick_clk();
  endtask

  task automatic part_read(input int k, input int group);
    idx_rd_req_valid[k]        = 1'b1;
    idx_rd_req_group[9*k +: 9] = 9'(group);
    tick_clk();
    idx_rd_req_valid[k]        = 1'b0;
    tick_clk(3);
  endtask

  function automatic logic [15:0] index_address(input int k, input int group, input bit high);
    return 16'h8000 + 16'(k) * 16'h1000 + 16'(group) * 16'd8 + (high ? 16'd4 : 16'd0);
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_top_registers();
    expect_read(16'h0000, 32'h4343_4501, OKAY);
    expect_read(16'h0004, {16'h0, 8'(PARTITIONS), 8'(LANES)}, OKAY);
    expect_read(16'h0008, 32'h0, OKAY);
    expect_write(16'h0008, 32'hdead_beef, OKAY);
    expect_read(16'h0008, 32'hdead_beef, OKAY);
    expect_write(16'h0000, 32'h1234_5678, OKAY);
    expect_read(16'h0000, 32'h4343_4501, OKAY);
    expect_read(16'h00fc, 32'h0, OKAY);
    expect_write(16'h00fc, 32'hffff_ffff, OKAY);
    expect_read(16'h00fc, 32'h0, OKAY);
  endtask

  task automatic test_decode_errors();
    logic [15:0] holes [6] = '{16'h0100, 16'h0ffc, 16'h1400, 16'h2000, 16'h7ffc, 16'hc000};
    foreach (holes[i]) begin
      expect_read(holes[i], 32'h0, DECERR);
      expect_write(holes[i], 32'h5a5a_5a5a, DECERR);
    end
    if (part_accesses[0] + part_accesses[1] + part_accesses[2] + part_accesses[3] != 0) begin
      $error("a decode error reached a partition");
      errors++;
    end
    expect_read(16'h0008, 32'hdead_beef, OKAY);
  endtask

  task automatic test_partitions();
    logic [1:0]  resp;
    logic [1:0]  read_resp;
    logic [31:0] data;
    for (int k = 0; k < PARTITIONS; k++) begin
      for (int w = 0; w < 4; w++) begin
        expect_write(16'h1000 + 16'(k) * 16'h100 + 16'(4 * (w * 13 % 64)), 32'(k * 1000 + w), OKAY);
      end
    end
    for (int k = 0; k < PARTITIONS; k++) begin
      for (int w = 0; w < 4; w++) begin
        expect_read(16'h1000 + 16'(k) * 16'h100 + 16'(4 * (w * 13 % 64)), 32'(k * 1000 + w), OKAY);
      end
    end

    // Address first, data first, and both with a read in the same cycle
    axi_write(16'h1204, 32'h0000_0a01, 4'hf, 0, 3, resp);
    if (resp !== OKAY || part_regs[2][1] !== 32'h0000_0a01) begin
      $error("write with address first: %b, register %h", resp, part_regs[2][1]);
      errors++;
    end
    axi_write(16'h1208, 32'h0000_0a02, 4'h1, 4, 0, resp);
    if (resp !== OKAY || part_regs[2][2] !== 32'h0000_0a02) begin
      $error("write with data first: %b, register %h", resp, part_regs[2][2]);
      errors++;
    end
    fork
      axi_write(16'h120c, 32'h0000_0a03, 4'hf, 0, 0, resp);
      axi_read(16'h120c, data, read_resp);
    join
    if (resp !== OKAY || read_resp !== OKAY || data !== 32'h0000_0a03) begin
      $error("read beside a write of the same register: %h", data);
      errors++;
    end

    // Latency from the W handshake to the write response, for answers after
    // 1 to 4 cycles at the partitions
    begin
      logic [15:0] targets [6]   = '{16'h0008, 16'h1020, 16'h1120, 16'h1220, 16'h1320, 16'h8048};
      int          expected [6]  = '{7, 7, 9, 9, 11, 9};
      foreach (targets[i]) begin
        b_valid_cycle = -1;
        axi_write(targets[i], 32'h0, 4'hf, 0, 0, resp);
        $display("NOTE W handshake edge to the edge that takes bvalid, address %h: %0d clk cycles",
                 targets[i], b_valid_cycle - w_handshake_cycle);
        if (b_valid_cycle - w_handshake_cycle != expected[i]) begin
          $error("write response of %h after %0d cycles, expected %0d", targets[i],
                 b_valid_cycle - w_handshake_cycle, expected[i]);
          errors++;
        end
      end
    end

    // Latency from the W handshake to cfg_valid
    for (int d = 0; d < 2; d++) begin
      cfg_valid_cycle = -1;
      axi_write(16'h1300, 32'h77, 4'hf, 0, d, resp);
      $display("NOTE W handshake edge to the edge that takes cfg_valid: %0d clk cycles",
               cfg_valid_cycle - w_handshake_cycle);
      if (cfg_valid_cycle - w_handshake_cycle != 4) begin
        $error("W handshake to cfg_valid: %0d cycles", cfg_valid_cycle - w_handshake_cycle);
        errors++;
      end
    end
  endtask

  task automatic test_index();
    logic [1:0] resp;

    // Record write by AXI4-Lite, read back by AXI4-Lite and by the partition
    for (int k = 0; k < PARTITIONS; k++) begin
      for (int g = 0; g < 512; g += 171) begin
        logic [63:0] record = {32'(k * 7 + g), 32'(32'h1000_0000 + g)};
        expect_write(index_address(k, g, 0), record[31:0], OKAY);
        expect_write(index_address(k, g, 1), record[63:32], OKAY);
        index_model[k][g] = record;
        expect_read(index_address(k, g, 0), record[31:0], OKAY);
        expect_read(index_address(k, g, 1), record[63:32], OKAY);
        part_read(k, g);
      end
    end

    // Record write by the partition, read by AXI4-Lite
    part_write(1, 6, 64'h0123_4567_89ab_cdef);
    part_write(1, 7, 64'hfedc_ba98_7654_3210);
    expect_read(index_address(1, 6, 0), 32'h89ab_cdef, OKAY);
    expect_read(index_address(1, 6, 1), 32'h0123_4567, OKAY);
    expect_read(index_address(1, 7, 1), 32'hfedc_ba98, OKAY);
    part_read(1, 7);

    // Low word twice: the second is held
    expect_write(index_address(2, 10, 0), 32'h1111_1111, OKAY);
    expect_write(index_address(3, 11, 0), 32'h2222_2222, OKAY);
    expect_write(index_address(2, 10, 1), 32'h3333_3333, OKAY);
    index_model[2][10] = 64'h3333_3333_2222_2222;
    expect_read(index_address(2, 10, 0), 32'h2222_2222, OKAY);

    // High word alone takes the holding register's value
    expect_write(index_address(2, 12, 1), 32'h4444_4444, OKAY);
    index_model[2][12] = 64'h4444_4444_2222_2222;
    expect_read(index_address(2, 12, 0), 32'h2222_2222, OKAY);
    part_read(2, 10);
    part_read(2, 12);

    // Partial strobes are refused
    axi_write(index_address(2, 12, 1), 32'h5555_5555, 4'h3, 0, 0, resp);
    if (resp !== SLVERR) begin
      $error("partial index write: %b", resp);
      errors++;
    end
    expect_read(index_address(2, 12, 1), 32'h4444_4444, OKAY);

    // AXI4-Lite reads while the partition writes its banks in turn
    index_wait_worst = 0;
    fork
      begin
        for (int g = 100; g < 140; g++) begin
          idx_wr_valid[0]        = 1'b1;
          idx_wr_group[0 +: 9]   = 9'(g);
          idx_wr_record[0 +: 64] = {32'(g), 32'hcafe_0000 + 32'(g)};
          index_model[0][g]      = {32'(g), 32'hcafe_0000 + 32'(g)};
          tick_clk();
        end
        idx_wr_valid[0] = 1'b0;
      end
      begin
        for (int i = 0; i < 4; i++) begin
          expect_read(index_address(0, 0, i % 2), index_model[0][0][32*(i%2) +: 32], OKAY);
          expect_read(index_address(0, 171, i % 2), index_model[0][171][32*(i%2) +: 32], OKAY);
        end
      end
    join
    $display("NOTE index AXI4-Lite wait under partition traffic: %0d cycles at most", index_wait_worst);
    if (index_wait_worst != 1) begin
      $error("index AXI4-Lite access waited %0d cycles at most, expected 1", index_wait_worst);
      errors++;
    end
    for (int g = 100; g < 140; g += 13) begin
      expect_read(index_address(0, g, 0), index_model[0][g][31:0], OKAY);
    end
    part_read(0, 139);
  endtask

  // Core reset in each cycle of a pending access to partition 3
  task automatic test_core_reset_partition();
    logic [1:0]  resp;
    logic [31:0] data;
    for (int offset = 0; offset < 14; offset++) begin
      fork
        axi_write(16'h1310, 32'h600d_0000 + 32'(offset), 4'hf, 0, 0, resp);
        begin
          wait (s_axi_wvalid);
          tick_axi();
          tick_clk(offset);
          pulse_core_reset();
        end
      join
      if (resp !== OKAY && resp !== SLVERR) begin
        $error("core reset at offset %0d: bresp %b", offset, resp);
        errors++;
      end
      wait_core_view();

      // The register was reset, and the next access gets its own answer
      expect_read(16'h1310, 32'h0, OKAY);
      expect_write(16'h1310, 32'h0000_1310, OKAY);
      expect_read(16'h1310, 32'h0000_1310, OKAY);
    end

    // Reads with a reset in flight, then an access to another partition
    for (int offset = 0; offset < 14; offset++) begin
      expect_write(16'h1314, 32'hbad0_0000, OKAY);
      fork
        axi_read(16'h1314, data, resp);
        begin
          wait (s_axi_arvalid);
          tick_axi();
          tick_clk(offset);
          pulse_core_reset();
        end
      join
      if (!((resp === OKAY && data === 32'hbad0_0000) || (resp === SLVERR && data === 32'h0))) begin
        $error("core reset at offset %0d: read %h with %b", offset, data, resp);
        errors++;
      end
      wait_core_view();
      expect_write(16'h1014, 32'h0000_1014, OKAY);
      expect_read(16'h1014, 32'h0000_1014, OKAY);
    end
  endtask

  // Core reset during pending index writes: a write that lands before the
  // reset but is answered with SLVERR is counted
  task automatic test_core_reset_index();
    logic [1:0]  resp;
    logic [1:0]  read_resp;
    logic [31:0] data;
    for (int offset = 0; offset < 14; offset++) begin
      expect_write(index_address(3, 20, 0), 32'h0, OKAY);
      expect_write(index_address(3, 20, 1), 32'h0, OKAY);
      expect_write(index_address(3, 20, 0), 32'h7000_0000 + 32'(offset), OKAY);
      fork
        axi_write(index_address(3, 20, 1), 32'h7100_0000 + 32'(offset), 4'hf, 0, 0, resp);
        begin
          wait (s_axi_wvalid);
          tick_axi();
          tick_clk(offset);
          pulse_core_reset();
        end
      join
      wait_core_view();
      axi_read(index_address(3, 20, 1), data, read_resp);
      if (read_resp !== OKAY || (resp === OKAY && data !== 32'h7100_0000 + 32'(offset))
          || (resp !== OKAY && resp !== SLVERR)) begin
        $error("core reset at offset %0d: index write %b, read %h with %b", offset, resp, data, read_resp);
        errors++;
      end
      if (resp === SLVERR && data !== 32'h0) begin
        notes_landed++;
        $display("NOTE index write answered SLVERR but written, reset %0d clk cycles after W", offset);
      end
    end
  endtask

  // AXI reset in each cycle of a pending access, then an access in the first
  // cycle after the reset
  task automatic test_axi_reset();
    logic [1:0]  resp;
    logic [31:0] data;
    expect_write(16'h0008, 32'h5eed_0001, OKAY);
    for (int offset = 0; offset < 14; offset++) begin
      expect_write(16'h1318, 32'hab00_0000 + 32'(offset), OKAY);
      fork
        begin
          fork
            axi_read(16'h1318, data, resp);
          join_none
          wait (s_axi_arvalid);
          tick_axi();
          tick_clk(offset);
          disable fork;
          pulse_axi_reset();
        end
      join

      // First cycle after the reset: a read of another register
      expect_read(16'h0008, 32'h5eed_0001, OKAY);
      if (part_regs[3][6] !== 32'hab00_0000 + 32'(offset)) begin
        $error("AXI reset changed partition state");
        errors++;
      end
    end

    // A write presented with the rise of axi_rst_n waits for the
    // synchronizer and completes
    pulse_axi_reset();
    expect_write(16'h1008, 32'h0000_f00d, OKAY);
    expect_read(16'h1008, 32'h0000_f00d, OKAY);
  endtask

  // Accesses while the core reset lasts and just after it
  task automatic test_core_reset_window();
    logic [1:0]  resp;
    logic [31:0] data;
    expect_write(16'h0008, 32'h0bad_cafe, OKAY);
    rst_n = 1'b0;
    tick_clk(6);
    for (int k = 0; k < PARTITIONS; k++) begin
      part_accesses[k] = 0;
    end
    expect_write(16'h1000, 32'h1, SLVERR);
    expect_read(16'h0008, 32'h0, SLVERR);
    expect_write(index_address(0, 0, 1), 32'h1, SLVERR);
    expect_read(16'h7000, 32'h0, DECERR);
    if (part_accesses[0] != 0) begin
      $error("an access reached a partition in reset");
      errors++;
    end
    tick_clk(10);
    rst_n = 1'b1;

    // The AXI4-Lite side sees the core reset until its synchronizer releases
    axi_read(16'h0008, data, resp);
    $display("NOTE read presented with the rise of rst_n: %b", resp);
    if (!((resp === SLVERR && data === 32'h0) || (resp === OKAY && data === 32'h0))) begin
      $error("read after rst_n: %h with %b", data, resp);
      errors++;
    end
    tick_axi(4);
    expect_read(16'h0008, 32'h0, OKAY);
    expect_write(16'h0008, 32'h0000_0042, OKAY);
    expect_read(16'h0008, 32'h0000_0042, OKAY);
    expect_read(index_address(0, 0, 1), index_model[0][0][63:32], OKAY);
  endtask

  // Both resets together, then an access at once
  task automatic test_both_resets();
    expect_write(16'h0008, 32'h0000_0077, OKAY);
    fork
      pulse_core_reset();
      pulse_axi_reset();
    join
    wait_core_view();
    expect_read(16'h0008, 32'h0, OKAY);
    expect_read(16'h1318, 32'h0, OKAY);
  endtask

  // Every signal of the pipe is delayed by exactly one cycle
  task automatic test_fabric_pipe();
    logic [ADDR_BITS+LINE_BITS+ADDR_BITS+2:0] out_expected;
    logic [LINE_BITS+2:0]                      in_expected;
    for (int i = 0; i < 200; i++) begin
      pipe_wr_valid   = 1'($urandom);
      pipe_link_up    = 1'($urandom);
      pipe_rd_valid   = 1'($urandom);
      pipe_wr_addr    = {$urandom, $urandom};
      pipe_rd_addr    = {$urandom, $urandom};
      pipe_wr_credit  = 1'($urandom);
      pipe_rd_credit  = 1'($urandom);
      pipe_resp_valid = 1'($urandom);
      for (int w = 0; w < LINE_BITS / 32; w++) begin
        pipe_wr_data[32*w +: 32]   = $urandom;
        pipe_resp_data[32*w +: 32] = $urandom;
      end
      out_expected = {pipe_wr_valid, pipe_link_up, pipe_rd_valid, pipe_wr_addr, pipe_wr_data, pipe_rd_addr};
      in_expected  = {pipe_wr_credit, pipe_rd_credit, pipe_resp_valid, pipe_resp_data};
      tick_clk();
      if ({hub_wr_valid, hub_link_up, hub_rd_valid, hub_wr_addr, hub_wr_data, hub_rd_addr} !== out_expected
          || {part_wr_credit, part_rd_credit, part_resp_valid, part_resp_data} !== in_expected) begin
        $error("fabric pipe: output differs from the input one cycle earlier");
        errors++;
      end
    end

    // Valid and link outputs fall in the cycle after the synchronized reset
    // asserts, while the partition still drives them
    pipe_wr_valid = 1'b1;
    pipe_link_up  = 1'b1;
    pipe_rd_valid = 1'b1;
    tick_clk(2);
    if (!(hub_wr_valid && hub_link_up && hub_rd_valid)) begin
      $error("fabric pipe: valid or link low before the reset");
      errors++;
    end
    rst_n = 1'b0;
    @(negedge core_rst_n);
    tick_clk();
    if (hub_wr_valid || hub_link_up || hub_rd_valid) begin
      $error("fabric pipe: valid or link high one cycle after the reset asserted");
      errors++;
    end
    tick_clk(16);
    rst_n = 1'b1;
    pipe_wr_valid = 1'b0;
    pipe_link_up  = 1'b0;
    pipe_rd_valid = 1'b0;
    wait_core_view();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
      $display("NOTE test %s", test_name);
    end
    for (int k = 0; k < PARTITIONS; k++) begin
      part_accesses[k] = 0;
      for (int g = 0; g < 512; g++) begin
        index_model[k][g] = 'x;
      end
    end

    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    tick_clk(20);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    wait_core_view();
    tick_axi(8);
    started = 1;

    if (test_name == "all") begin
      test_top_registers();
      test_decode_errors();
      test_partitions();
      test_index();
      test_fabric_pipe();
      test_core_reset_window();
      test_core_reset_partition();
      test_axi_reset();
      test_both_resets();
      test_core_reset_index();
      $display("NOTE index writes answered SLVERR but written: %0d", notes_landed);
      $display("NOTE partition index reads checked: %0d", index_reads_checked);
    end else if (test_name == "reset_index_strict") begin
      test_core_reset_index();
      if (notes_landed != 0) begin
        $error("%0d index writes were answered SLVERR but written", notes_landed);
        errors++;
      end
    end else begin
      $error("unknown test %s", test_name);
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2ms);
    $error("watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
