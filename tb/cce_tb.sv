// ============================================================================
// cce_tb.sv
// Self-checking top-level testbench of the engine
// ============================================================================

module cce_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cce_ref_pkg::*;
  import cce_tb_pkg::*;

  localparam int PARTS = 4;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] TOP_ID          = 16'h0000;
  localparam logic [15:0] TOP_CONFIG      = 16'h0004;
  localparam logic [15:0] TOP_SCRATCH     = 16'h0008;

  localparam int          CTRL            = 'h00;
  localparam int          STATUS          = 'h04;
  localparam int          SAVE_BASE_LO    = 'h08;
  localparam int          SAVE_BASE_HI    = 'h0C;
  localparam int          RESTORE_BASE_LO = 'h10;
  localparam int          RESTORE_BASE_HI = 'h14;
  localparam int          SAVE_UNITS      = 'h18;
  localparam int          SAVE_GROUPS     = 'h1C;
  localparam int          RESTORE_UNITS   = 'h20;
  localparam int          RESTORE_GROUPS  = 'h24;
  localparam int          FALLBACK        = 'h28;
  localparam int          CREDITS         = 'h2C;

  localparam logic [31:0] SAVE_START      = 32'h01;
  localparam logic [31:0] RESTORE_START   = 32'h02;
  localparam logic [31:0] CLEAR_STATUS    = 32'h04;

  localparam logic [31:0] SAVE_BUSY       = 32'h01;
  localparam logic [31:0] RESTORE_BUSY    = 32'h02;
  localparam logic [31:0] SAVE_DONE       = 32'h04;
  localparam logic [31:0] RESTORE_DONE    = 32'h08;
  localparam logic [31:0] OVERFLOW        = 32'h10;
  localparam logic [31:0] START_ERROR     = 32'h20;
  localparam logic [31:0] LINK_UP         = 32'h40;

  localparam logic [31:0] ID_VALUE        = 32'h4343_4501;
  localparam logic [31:0] FULL_CREDITS    = 32'h0000_1010;

  localparam logic [1:0]  OKAY            = 2'd0;
  localparam logic [1:0]  SLVERR          = 2'd2;
  localparam logic [1:0]  DECERR          = 2'd3;

  // Fabric entry delay of the latency figure
  localparam int          ENTRY_DELAY [PARTS] = '{4, 4, 2, 2};

  // Rising edges of clk with rst_n high up to the one that raises mf_link_up
  localparam int          LINK_UP_CYCLES [PARTS] = '{10, 10, 8, 8};

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic          clk;
  logic          rst_n;
  logic          axi_clk;
  logic          axi_rst_n;
  logic [3:0]    net_save_valid;
  logic [3:0]    net_save_ready;
  logic [3:0]    net_save_last;
  logic [4095:0] net_save_data;
  logic [3:0]    net_restore_valid;
  logic [3:0]    net_restore_ready;
  logic [3:0]    net_restore_last;
  logic [4095:0] net_restore_data;
  logic [3:0]    mf_wr_valid;
  logic [135:0]  mf_wr_addr;
  logic [2047:0] mf_wr_data;
  logic [3:0]    mf_wr_credit;
  logic [3:0]    mf_link_up;
  logic [3:0]    mf_rd_req_valid;
  logic [135:0]  mf_rd_req_addr;
  logic [3:0]    mf_rd_req_credit;
  logic [3:0]    mf_rd_resp_valid;
  logic [2047:0] mf_rd_resp_data;
  logic          s_axi_awvalid;
  logic          s_axi_awready;
  logic [15:0]   s_axi_awaddr;
  logic [2:0]    s_axi_awprot;
  logic          s_axi_wvalid;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata;
  logic [3:0]    s_axi_wstrb;
  logic          s_axi_bvalid;
  logic          s_axi_bready;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid;
  logic          s_axi_arready;
  logic [15:0]   s_axi_araddr;
  logic [2:0]    s_axi_arprot;
  logic          s_axi_rvalid;
  logic          s_axi_rready;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          scan_en;
  logic          test_mode;
  logic [35:0]   scan_in;
  logic [35:0]   scan_out;

  cce_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .axi_clk           (axi_clk),
    .axi_rst_n         (axi_rst_n),
    .net_save_valid    (net_save_valid),
    .net_save_ready    (net_save_ready),
    .net_save_last     (net_save_last),
    .net_save_data     (net_save_data),
    .net_restore_valid (net_restore_valid),
    .net_restore_ready (net_restore_ready),
    .net_restore_last  (net_restore_last),
    .net_restore_data  (net_restore_data),
    .mf_wr_valid       (mf_wr_valid),
    .mf_wr_addr        (mf_wr_addr),
    .mf_wr_data        (mf_wr_data),
    .mf_wr_credit      (mf_wr_credit),
    .mf_link_up        (mf_link_up),
    .mf_rd_req_valid   (mf_rd_req_valid),
    .mf_rd_req_addr    (mf_rd_req_addr),
    .mf_rd_req_credit  (mf_rd_req_credit),
    .mf_rd_resp_valid  (mf_rd_resp_valid),
    .mf_rd_resp_data   (mf_rd_resp_data),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awprot      (s_axi_awprot),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arprot      (s_axi_arprot),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  fabric_hub    hub    [PARTS];
  save_source   source [PARTS];
  restore_sink  sink   [PARTS];

  ref_stream    save_stream  [PARTS];
  bit [33:0]    save_base    [PARTS];
  bit           save_armed   [PARTS];
  bit           save_active  [PARTS];
  bit           restore_active [PARTS];

  string        test_name;
  int           trace_part;
  int           seed;
  int           lanes;
  longint       watchdog_cycles;
  bit           checks_armed;
  int           core_reset_cycles;
  int           core_run_cycles;
  int           axi_reset_cycles;
  bit           axi_reset_active;
  bit           axi_busy;
  int           core_reset_count;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks come from one process, so the rising edges of axi_clk fall
  // exactly on every second rising edge of clk
  real period_ns;
  int  high_ps;
  int  low_ps;

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    period_ns = 0.6667;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Port defaults
  // ==========================================================================

  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    net_save_valid = '0;
    net_save_last = '0;
    net_save_data = '0;
    net_restore_ready = '0;
    mf_wr_credit = '0;
    mf_rd_req_credit = '0;
    mf_rd_resp_valid = '0;
    mf_rd_resp_data = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // ==========================================================================
  // Network and fabric models
  // ==========================================================================

  // The models sample the ports at the rising edge of clk and drive them at
  // the falling edge, so that no input changes at an edge that samples it
  bit     drive_wr_credit     [PARTS];
  bit     drive_rd_credit     [PARTS];
  bit     drive_resp_valid    [PARTS];
  line_t  drive_resp_data     [PARTS];
  bit     drive_save_valid    [PARTS];
  group_t drive_save_data     [PARTS];
  bit     drive_save_last     [PARTS];
  bit     drive_restore_ready [PARTS];

  always @(negedge clk) begin
    for (int k = 0; k < PARTS; k++) begin
      mf_wr_credit[k] = drive_wr_credit[k];
      mf_rd_req_credit[k] = drive_rd_credit[k];
      mf_rd_resp_valid[k] = drive_resp_valid[k];
      mf_rd_resp_data[512*k +: 512] = drive_resp_data[k];
      net_save_valid[k] = drive_save_valid[k];
      net_save_data[1024*k +: 1024] = drive_save_data[k];
      net_save_last[k] = drive_save_last[k];
      net_restore_ready[k] = drive_restore_ready[k];
    end
  end

  always @(posedge clk) begin
    bit     wr_credit;
    bit     rd_credit;
    bit     resp_valid;
    line_t  resp_data;
    bit     valid;
    group_t data;
    bit     last;
    bit     ready;
    bit     last_moved;

    cycle++;
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
      end_run();
    end

    if (!rst_n) begin
      core_reset_cycles++;
      core_run_cycles = 0;
    end else begin
      core_reset_cycles = 0;
      core_run_cycles++;
    end

    for (int k = 0; k < PARTS; k++) begin
      hub[k].step(cycle, !rst_n, mf_link_up[k], mf_wr_valid[k], mf_wr_addr[34*k +: 34],
                  mf_wr_data[512*k +: 512], mf_rd_req_valid[k], mf_rd_req_addr[34*k +: 34],
                  wr_credit, rd_credit, resp_valid, resp_data);
      drive_wr_credit[k] = wr_credit;
      drive_rd_credit[k] = rd_credit;
      drive_resp_valid[k] = resp_valid;
      drive_resp_data[k] = resp_data;

      // net_save_ready stays low while no save is armed
      if (checks_armed && rst_n && core_run_cycles > 1 && !save_armed[k] && net_save_ready[k] !== 1'b0) begin
        fail($sformatf("partition %0d: net_save_ready is %b while no save is armed", k, net_save_ready[k]));
      end
      last_moved = source[k].valid && source[k].last && net_save_ready[k] === 1'b1;
      source[k].step(cycle, net_save_ready[k], valid, data, last);
      if (last_moved) begin
        save_armed[k] = 0;
      end
      drive_save_valid[k] = valid;
      drive_save_data[k] = data;
      drive_save_last[k] = last;

      sink[k].step(cycle, !rst_n || core_run_cycles <= 1 || !checks_armed, net_restore_valid[k], net_restore_last[k],
                   net_restore_data[1024*k +: 1024], ready);
      drive_restore_ready[k] = ready;

      // Writes and requests only while an operation is in flight
      if (checks_armed && rst_n && core_run_cycles > 1) begin
        if (mf_wr_valid[k] === 1'b1 && !save_active[k]) begin
          fail($sformatf("partition %0d: mf_wr_valid with no save in flight", k));
        end
        if (mf_rd_req_valid[k] === 1'b1 && !restore_active[k]) begin
          fail($sformatf("partition %0d: mf_rd_req_valid with no restore in flight", k));
        end
        if (net_restore_valid[k] === 1'b1 && !restore_active[k]) begin
          fail($sformatf("partition %0d: net_restore_valid with no restore in flight", k));
        end
      end
    end

    // Port trace of one partition, +trace=K
    if (trace_part >= 0) begin
      $display("TRACE %0d rst %b link %b | save v%b r%b l%b | wr v%b c%b held %0d | req v%b c%b held %0d resp %b | rest v%b r%b l%b",
               cycle, rst_n, mf_link_up[trace_part], net_save_valid[trace_part], net_save_ready[trace_part],
               net_save_last[trace_part], mf_wr_valid[trace_part], mf_wr_credit[trace_part], hub[trace_part].write_held,
               mf_rd_req_valid[trace_part], mf_rd_req_credit[trace_part], hub[trace_part].read_held,
               mf_rd_resp_valid[trace_part], net_restore_valid[trace_part], net_restore_ready[trace_part],
               net_restore_last[trace_part]);
    end

    // Control outputs are never unknown once the first reset has acted
    if (checks_armed) begin
      if ($isunknown({net_save_ready, net_restore_valid, mf_wr_valid, mf_rd_req_valid, mf_link_up})) begin
        fail($sformatf("unknown control output: save_ready %b restore_valid %b wr_valid %b rd_req_valid %b link_up %b",
                       net_save_ready, net_restore_valid, mf_wr_valid, mf_rd_req_valid, mf_link_up));
      end
      for (int k = 0; k < PARTS; k++) begin
        if (mf_wr_valid[k] === 1'b1 && $isunknown(mf_wr_addr[34*k +: 34])) begin
          fail($sformatf("partition %0d: mf_wr_addr unknown", k));
        end
        if (mf_rd_req_valid[k] === 1'b1 && $isunknown(mf_rd_req_addr[34*k +: 34])) begin
          fail($sformatf("partition %0d: mf_rd_req_addr unknown", k));
        end
        if (net_restore_valid[k] === 1'b1 && $isunknown(net_restore_last[k])) begin
          fail($sformatf("partition %0d: net_restore_last unknown", k));
        end
      end
    end

    // Every listed output is low by the end of a reset of minimum length
    if (core_reset_cycles >= 16) begin
      if ({net_save_ready, net_restore_valid, mf_wr_valid, mf_rd_req_valid, mf_link_up} !== '0) begin
        fail($sformatf("rst_n low for %0d cycles: save_ready %b restore_valid %b wr_valid %b rd_req_valid %b link_up %b",
                       core_reset_cycles, net_save_ready, net_restore_valid, mf_wr_valid, mf_rd_req_valid,
                       mf_link_up));
      end
    end
  end

  // ==========================================================================
  // Link-up time
  // ==========================================================================

  // Sampled at the falling edge of clk, where mf_link_up and the cycle count
  // of the rising edge before it are both settled
  bit link_timed [PARTS];
  bit link_noted [PARTS];

  always @(negedge clk) begin
    for (int k = 0; k < PARTS; k++) begin
      if (core_run_cycles == 0) begin
        link_timed[k] = 0;
      end else if (mf_link_up[k] === 1'b1 && !link_timed[k]) begin
        link_timed[k] = 1;
        if (!link_noted[k]) begin
          $display("NOTE partition %0d: mf_link_up rises %0d clk cycles after rst_n", k, core_run_cycles);
          link_noted[k] = 1;
        end
        if (core_run_cycles != LINK_UP_CYCLES[k]) begin
          fail($sformatf("partition %0d: mf_link_up rose %0d clk cycles after rst_n, expected %0d",
                         k, core_run_cycles, LINK_UP_CYCLES[k]));
        end
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite monitor
  // ==========================================================================

  int   axi_address_writes;
  int   axi_data_writes;
  int   axi_responses;
  int   axi_reads;
  int   axi_read_data;
  bit   previous_bvalid;
  bit   previous_bready;
  logic [1:0]  previous_bresp;
  bit   previous_rvalid;
  bit   previous_rready;
  logic [1:0]  previous_rresp;
  logic [31:0] previous_rdata;

  // Access classes: 1 inside a core reset, 2 far from any core reset
  int   write_class [$];
  int   read_class [$];
  int   write_epoch [$];
  int   read_epoch [$];

  function automatic int access_class();
    if (!rst_n && core_reset_cycles >= 4) begin
      return 1;
    end
    if (rst_n && core_run_cycles >= 32) begin
      return 2;
    end
    return 0;
  endfunction

  function automatic void check_response(string kind, logic [1:0] response, int access, int epoch);
    if (access == 1 && response !== SLVERR && response !== DECERR) begin
      fail($sformatf("AXI4-Lite %s taken during a core reset answered %0d", kind, response));
    end
    if (access == 2 && epoch == core_reset_count && response === SLVERR) begin
      fail($sformatf("AXI4-Lite %s answered SLVERR with no core reset near it", kind));
    end
  endfunction

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_address_writes = 0;
      axi_data_writes = 0;
      axi_responses = 0;
      axi_reads = 0;
      axi_read_data = 0;
      previous_bvalid = 0;
      previous_rvalid = 0;
      write_class.delete();
      read_class.delete();
      write_epoch.delete();
      read_epoch.delete();
      axi_reset_cycles++;
      if (axi_reset_cycles >= 8 && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== '0) begin
        fail($sformatf("axi_rst_n low for %0d cycles: awready %b wready %b arready %b bvalid %b rvalid %b",
                       axi_reset_cycles, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
    end else begin
      axi_reset_cycles = 0;
      if (checks_armed) begin
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
          fail($sformatf("unknown AXI4-Lite control output: awready %b wready %b arready %b bvalid %b rvalid %b",
                         s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
        end
        if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) begin
          fail("s_axi_bresp unknown");
        end
        if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata})) begin
          fail("s_axi_rresp or s_axi_rdata unknown");
        end
      end
      if (previous_bvalid && !previous_bready) begin
        if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== previous_bresp) begin
          fail("s_axi_bvalid or s_axi_bresp changed before the response moved");
        end
      end
      if (previous_rvalid && !previous_rready) begin
        if (s_axi_rvalid !== 1'b1 || s_axi_rresp !== previous_rresp || s_axi_rdata !== previous_rdata) begin
          fail("s_axi_rvalid, s_axi_rresp or s_axi_rdata changed before the data moved");
        end
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        axi_address_writes++;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        axi_data_writes++;
      end
      if (axi_address_writes > write_class.size() && axi_data_writes > write_class.size()) begin
        write_class.push_back(access_class());
        write_epoch.push_back(core_reset_count);
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        axi_reads++;
        read_class.push_back(access_class());
        read_epoch.push_back(core_reset_count);
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        if (write_class.size() <= axi_responses) begin
          fail("s_axi_bvalid with no write taken");
        end else begin
          check_response("write", s_axi_bresp, write_class[axi_responses], write_epoch[axi_responses]);
        end
        axi_responses++;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        if (axi_reads <= axi_read_data) begin
          fail("s_axi_rvalid with no read taken");
        end else begin
          check_response("read", s_axi_rresp, read_class[axi_read_data], read_epoch[axi_read_data]);
        end
        axi_read_data++;
      end
      previous_bvalid = (s_axi_bvalid === 1'b1);
      previous_bready = s_axi_bready;
      previous_bresp = s_axi_bresp;
      previous_rvalid = (s_axi_rvalid === 1'b1);
      previous_rready = s_axi_rready;
      previous_rresp = s_axi_rresp;
      previous_rdata = s_axi_rdata;
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  int axi_timeout = 400;

  task automatic axi_acquire();
    while (axi_busy) begin
      @(posedge axi_clk);
    end
    axi_busy = 1;
  endtask

  task automatic axi_idle_outputs();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // The master samples at the rising edge of axi_clk and drives at the next
  // falling edge of clk.
  // order: 0 address and data together, 1 address first, 2 data first.
  // now: drive at the current falling edge, for an access right at a reset edge
  task automatic axi_write_access(input logic [15:0] address, input logic [31:0] value, input logic [3:0] strobe,
                                  input int order, input bit now, output logic [1:0] response,
                                  output bit aborted);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    int waited;
    axi_acquire();
    if (!now) begin
      @(negedge clk);
    end
    aborted = 0;
    response = 2'bxx;
    address_done = 0;
    data_done = 0;
    waited = 0;
    s_axi_awaddr = address;
    s_axi_awprot = 3'(random.range(0, 7));
    s_axi_wdata = value;
    s_axi_wstrb = strobe;
    s_axi_bready = 1'b1;
    s_axi_awvalid = (order != 2);
    s_axi_wvalid = (order != 1);
    forever begin
      @(posedge axi_clk);
      if (axi_reset_active) begin
        aborted = 1;
        break;
      end
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      address_done |= address_taken;
      data_done |= data_taken;
      if (s_axi_bvalid === 1'b1) begin
        if (!(address_done && data_done)) begin
          fail($sformatf("AXI4-Lite write response to 0x%04h before address and data were taken", address));
        end
        response = s_axi_bresp;
        break;
      end
      waited++;
      if (waited > axi_timeout) begin
        fail($sformatf("AXI4-Lite write to 0x%04h got no response in %0d cycles", address, axi_timeout));
        aborted = 1;
        break;
      end
      @(negedge clk);
      if (axi_reset_active) begin
        aborted = 1;
        break;
      end
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
      end

      // The second channel follows two cycles later, whether or not the first was taken
      if (waited == 2 && order == 1 && !data_done) begin
        s_axi_wvalid = 1'b1;
      end
      if (waited == 2 && order == 2 && !address_done) begin
        s_axi_awvalid = 1'b1;
      end
    end
    @(negedge clk);
    if (!axi_reset_active) begin
      axi_idle_outputs();
    end
    axi_busy = 0;
  endtask

  task automatic axi_read_access(input logic [15:0] address, input bit now, output logic [31:0] value,
                                 output logic [1:0] response, output bit aborted);
    bit address_taken;
    int waited;
    axi_acquire();
    if (!now) begin
      @(negedge clk);
    end
    aborted = 0;
    response = 2'bxx;
    value = 'x;
    waited = 0;
    s_axi_araddr = address;
    s_axi_arprot = 3'(random.range(0, 7));
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    forever begin
      @(posedge axi_clk);
      if (axi_reset_active) begin
        aborted = 1;
        break;
      end
      address_taken = s_axi_arvalid && s_axi_arready === 1'b1;
      if (s_axi_rvalid === 1'b1) begin
        response = s_axi_rresp;
        value = s_axi_rdata;
        break;
      end
      waited++;
      if (waited > axi_timeout) begin
        fail($sformatf("AXI4-Lite read of 0x%04h got no response in %0d cycles", address, axi_timeout));
        aborted = 1;
        break;
      end
      @(negedge clk);
      if (axi_reset_active) begin
        aborted = 1;
        break;
      end
      if (address_taken) begin
        s_axi_arvalid = 1'b0;
      end
    end
    @(negedge clk);
    if (!axi_reset_active) begin
      axi_idle_outputs();
    end
    axi_busy = 0;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] value, output logic [1:0] response);
    bit aborted;
    axi_write_access(address, value, 4'hF, 0, 0, response, aborted);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] value, output logic [1:0] response);
    bit aborted;
    axi_read_access(address, 0, value, response, aborted);
  endtask

  // Write and read presented in one cycle
  task automatic axi_write_and_read(input logic [15:0] write_address, input logic [31:0] write_value,
                                    input logic [15:0] read_address, output logic [1:0] write_response,
                                    output logic [1:0] read_response, output logic [31:0] read_value);
    bit write_done;
    bit read_done;
    bit address_taken;
    bit data_taken;
    bit read_taken;
    int waited;
    axi_acquire();
    @(negedge clk);
    write_done = 0;
    read_done = 0;
    waited = 0;
    s_axi_awaddr = write_address;
    s_axi_wdata = write_value;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = read_address;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    while (!(write_done && read_done)) begin
      @(posedge axi_clk);
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      read_taken = s_axi_arvalid && s_axi_arready === 1'b1;
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        write_response = s_axi_bresp;
        write_done = 1;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        read_response = s_axi_rresp;
        read_value = s_axi_rdata;
        read_done = 1;
        if (!write_done) begin
          fail("read answered before the write presented in the same cycle");
        end
      end
      waited++;
      if (waited > axi_timeout) begin
        fail("AXI4-Lite write and read in one cycle got no answer");
        break;
      end
      @(negedge clk);
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
      end
      if (read_taken) begin
        s_axi_arvalid = 1'b0;
      end
      if (write_done) begin
        s_axi_bready = 1'b0;
      end
      if (read_done) begin
        s_axi_rready = 1'b0;
      end
    end
    axi_idle_outputs();
    axi_busy = 0;
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  function automatic logic [15:0] partition_address(int k, int offset);
    return 16'h1000 + 16'(k * 'h100) + 16'(offset);
  endfunction

  function automatic logic [15:0] index_address(int k, int group);
    return 16'h8000 + 16'(k * 'h1000) + 16'(group * 8);
  endfunction

  task automatic top_write(logic [15:0] address, logic [31:0] value);
    logic [1:0] response;
    axi_write(address, value, response);
    if (response !== OKAY) begin
      fail($sformatf("write of 0x%08h to 0x%04h answered %0d", value, address, response));
    end
  endtask

  task automatic top_read(logic [15:0] address, output logic [31:0] value);
    logic [1:0] response;
    axi_read(address, value, response);
    if (response !== OKAY) begin
      fail($sformatf("read of 0x%04h answered %0d", address, response));
    end
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    top_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, address, value, expected));
    end
  endtask

  task automatic reg_write(int k, int offset, logic [31:0] value);
    top_write(partition_address(k, offset), value);
  endtask

  task automatic reg_read(int k, int offset, output logic [31:0] value);
    top_read(partition_address(k, offset), value);
  endtask

  task automatic index_write(int k, int group, record_t record);
    top_write(index_address(k, group), record[31:0]);
    top_write(index_address(k, group) + 16'd4, record[63:32]);
  endtask

  task automatic index_read(int k, int group, output record_t record);
    logic [31:0] low;
    logic [31:0] high;
    top_read(index_address(k, group), low);
    top_read(index_address(k, group) + 16'd4, high);
    record = {high, low};
  endtask

  task automatic wait_status(int k, logic [31:0] mask, logic [31:0] expected, int timeout_cycles, string what);
    logic [31:0] status;
    longint deadline;
    deadline = cycle + longint'(timeout_cycles);
    forever begin
      reg_read(k, STATUS, status);
      if ((status & mask) === expected) begin
        break;
      end
      if (cycle > deadline) begin
        fail($sformatf("partition %0d: %s not seen in %0d cycles (STATUS 0x%08h)", k, what, timeout_cycles, status));
        break;
      end
      repeat (8) @(posedge clk);
    end
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // ==========================================================================
  // Saves and restores
  // ==========================================================================

  task automatic start_save(int k, bit [33:0] base, group_t groups[$], bit load = 1);
    ref_stream stream;
    stream = new();
    foreach (groups[index]) begin
      stream.add(groups[index]);
    end
    save_stream[k] = stream;
    save_base[k] = base;
    hub[k].clear_logs();
    source[k].clear_log();
    reg_write(k, SAVE_BASE_LO, base[31:0]);
    reg_write(k, SAVE_BASE_HI, {30'd0, base[33:32]});
    if (load) begin
      source[k].load(groups);
    end
    save_armed[k] = 1;
    save_active[k] = 1;
    reg_write(k, CTRL, SAVE_START);
  endtask

  // record_stride 0 checks no record, 1 every record, N every Nth and the last
  task automatic finish_save(int k, int timeout_cycles, int record_stride);
    ref_stream   stream;
    logic [31:0] value;
    record_t     record;
    int          lines;
    int          seen [bit [33:0]];
    stream = save_stream[k];
    wait_status(k, SAVE_BUSY | SAVE_DONE, SAVE_DONE, timeout_cycles, "save_done");
    save_active[k] = 0;
    if (source[k].pending() != 0) begin
      fail($sformatf("partition %0d: %0d save beats never accepted", k, source[k].pending()));
      source[k].clear();
    end

    // Status and lengths
    reg_read(k, STATUS, value);
    if (value[4] !== stream.overflow) begin
      fail($sformatf("partition %0d: STATUS.overflow %b after %0d groups", k, value[4], stream.offered));
    end
    reg_read(k, SAVE_UNITS, value);
    if (value !== 32'(stream.unit_count())) begin
      fail($sformatf("partition %0d: SAVE_UNITS 0x%08h, expected 0x%08h", k, value, stream.unit_count()));
    end
    reg_read(k, SAVE_GROUPS, value);
    if (value !== 32'(stream.group_count())) begin
      fail($sformatf("partition %0d: SAVE_GROUPS 0x%08h, expected 0x%08h", k, value, stream.group_count()));
    end

    // Every line once, where it belongs, with the packed data
    lines = stream.line_count();
    for (int index = 0; index < hub[k].write_log.size(); index++) begin
      bit [33:0] address;
      address = hub[k].write_log[index];
      if (address - save_base[k] >= 34'(lines)) begin
        fail($sformatf("partition %0d: line written at 0x%09h, outside the stream of %0d lines at 0x%09h",
                       k, address, lines, save_base[k]));
      end else if (seen.exists(address)) begin
        fail($sformatf("partition %0d: line 0x%09h written twice", k, address));
      end
      seen[address] = 1;
    end
    if (hub[k].write_log.size() != lines) begin
      fail($sformatf("partition %0d: %0d lines written, expected %0d", k, hub[k].write_log.size(), lines));
    end
    for (int index = 0; index < lines; index++) begin
      bit [33:0] address;
      address = save_base[k] + 34'(index);
      if (!hub[k].memory.exists(address)) begin
        fail($sformatf("partition %0d: line %0d missing at save_done", k, index));
      end else if (hub[k].memory[address] != stream.line(index)) begin
        fail($sformatf("partition %0d: line %0d differs\n  got      %h\n  expected %h",
                       k, index, hub[k].memory[address], stream.line(index)));
      end
    end

    // Index records through the AXI4-Lite port
    if (record_stride > 0) begin
      for (int group = 0; group < stream.group_count(); group++) begin
        if (group % record_stride == 0 || group == stream.group_count() - 1) begin
          index_read(k, group, record);
          if (record !== stream.records[group]) begin
            fail($sformatf("partition %0d: index record %0d is 0x%016h, expected 0x%016h",
                           k, group, record, stream.records[group]));
          end
        end
      end
    end
  endtask

  // Lines that a restore of the given units requests
  function automatic int restore_lines(int units);
    return 2 * ((units + ROW_UNITS - 1) / ROW_UNITS);
  endfunction

  // units and groups are the values written to RESTORE_UNITS and
  // RESTORE_GROUPS, the stream's own when left at -1
  task automatic start_restore(int k, bit [33:0] base, ref_stream stream, int units = -1, int groups = -1);
    group_t expected[$];
    if (units < 0) begin
      units = stream.unit_count();
    end
    if (groups < 0) begin
      groups = stream.group_count();
    end
    for (int group = 0; group < groups && group < stream.group_count(); group++) begin
      expected.push_back(stream.groups[group]);
    end
    sink[k].clear();
    sink[k].clear_log();
    sink[k].expect_groups(expected);
    hub[k].clear_logs();
    reg_write(k, RESTORE_BASE_LO, base[31:0]);
    reg_write(k, RESTORE_BASE_HI, {30'd0, base[33:32]});
    reg_write(k, RESTORE_UNITS, 32'(units));
    reg_write(k, RESTORE_GROUPS, 32'(groups));
    restore_active[k] = 1;
    reg_write(k, CTRL, RESTORE_START);
  endtask

  task automatic finish_restore(int k, bit [33:0] base, ref_stream stream, int timeout_cycles,
                                int units = -1, int groups = -1);
    int lines;
    int seen [bit [33:0]];
    if (units < 0) begin
      units = stream.unit_count();
    end
    if (groups < 0) begin
      groups = stream.group_count();
    end
    wait_status(k, RESTORE_BUSY | RESTORE_DONE, RESTORE_DONE, timeout_cycles, "restore_done");
    restore_active[k] = 0;

    // Every requested line has arrived once restore_done reads 1
    if (hub[k].lines_due() != 0 || hub[k].response_log.size() != hub[k].request_log.size()) begin
      fail($sformatf("partition %0d: restore_done with %0d requested lines still due (%0d requested, %0d answered)",
                     k, hub[k].lines_due(), hub[k].request_log.size(), hub[k].response_log.size()));
    end
    if (sink[k].pending() != 0) begin
      fail($sformatf("partition %0d: restore done with %0d of %0d groups missing",
                     k, sink[k].pending(), groups));
    end
    lines = restore_lines(units);
    for (int index = 0; index < hub[k].request_log.size(); index++) begin
      bit [33:0] address;
      address = hub[k].request_log[index];
      if (address - base >= 34'(lines)) begin
        fail($sformatf("partition %0d: line 0x%09h requested, outside the %0d lines from 0x%09h",
                       k, address, lines, base));
      end else if (seen.exists(address)) begin
        fail($sformatf("partition %0d: line 0x%09h requested twice", k, address));
      end
      seen[address] = 1;
    end
    if (hub[k].request_log.size() != lines) begin
      fail($sformatf("partition %0d: %0d lines requested, expected %0d", k, hub[k].request_log.size(), lines));
    end
  endtask

  task automatic save_stream_on(int k, bit [33:0] base, group_t groups[$], int record_stride);
    start_save(k, base, groups);
    finish_save(k, 40000, record_stride);
  endtask

  task automatic restore_stream_on(int k, bit [33:0] base, ref_stream stream, int units = -1, int groups = -1);
    start_restore(k, base, stream, units, groups);
    finish_restore(k, base, stream, 40000, units, groups);
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  // Sectors per cycle from beat 4 to the last beat of the window. The first
  // beats are left out because the port's skid buffer can take two beats in
  // a row before a two-lane partition settles at one beat in two cycles.
  localparam int SETTLE_BEATS = 4;

  function automatic real sector_rate(longint beats[$], int count);
    if (count > beats.size()) begin
      count = beats.size();
    end
    if (count < SETTLE_BEATS + 2) begin
      return 0.0;
    end
    return 4.0 * real'(count - 1 - SETTLE_BEATS) / real'(beats[count - 1] - beats[SETTLE_BEATS]);
  endfunction

  // Cycle of the response that completes the first three rows, or all rows
  function automatic longint prefetch_cycle(int k, bit [33:0] base, int lines);
    int needed;
    int found;
    bit got [bit [33:0]];
    needed = (lines < 6) ? lines : 6;
    found = 0;
    for (int index = 0; index < hub[k].response_log.size(); index++) begin
      bit [33:0] address;
      address = hub[k].response_log[index];
      if (address - base < 34'(needed) && !got.exists(address)) begin
        got[address] = 1;
        found++;
        if (found == needed) begin
          return hub[k].response_cycle[index];
        end
      end
    end
    return -1;
  endfunction

  function automatic int restore_latency(int k, bit [33:0] base, int lines);
    longint complete;
    complete = prefetch_cycle(k, base, lines);
    if (complete < 0 || sink[k].first_valid_cycle < 0) begin
      fail($sformatf("partition %0d: restore latency cannot be measured", k));
      return 1000;
    end
    return int'(sink[k].first_valid_cycle - complete) - ENTRY_DELAY[k];
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic abort_traffic();
    for (int k = 0; k < PARTS; k++) begin
      source[k].clear();
      sink[k].clear();
      save_armed[k] = 0;
      save_active[k] = 0;
      restore_active[k] = 0;
    end
  endtask

  // Asserted at the current falling edge of clk, and released at a falling
  // edge, so that exactly the given number of rising edges see it low
  task automatic core_reset(int cycles);
    rst_n = 1'b0;
    core_reset_count++;
    abort_traffic();
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(int cycles);
    axi_reset_active = 1;
    axi_rst_n = 1'b0;
    axi_idle_outputs();
    repeat (2 * cycles) @(negedge clk);
    axi_rst_n = 1'b1;
    axi_reset_active = 0;
  endtask

  // The falling edge of clk in the middle of an axi_clk cycle
  task automatic axi_cycle_edge();
    @(posedge axi_clk);
    @(negedge clk);
  endtask

  task automatic wait_link(int timeout_cycles);
    longint deadline;
    deadline = cycle + longint'(timeout_cycles);
    while (mf_link_up !== 4'hF) begin
      @(posedge clk);
      if (cycle > deadline) begin
        fail($sformatf("mf_link_up is %b %0d cycles after reset", mf_link_up, timeout_cycles));
        break;
      end
    end
  endtask

  task automatic wait_credits(int k, logic [31:0] expected, int timeout_cycles);
    logic [31:0] value;
    longint deadline;
    deadline = cycle + longint'(timeout_cycles);
    forever begin
      reg_read(k, CREDITS, value);
      if (value === expected) begin
        break;
      end
      if (cycle > deadline) begin
        fail($sformatf("partition %0d: CREDITS 0x%08h, expected 0x%08h", k, value, expected));
        break;
      end
      repeat (4) @(posedge clk);
    end
  endtask

  // Both resets at their minimum length from the power-up state
  // Released after exactly 16 rising edges of clk and 8 of axi_clk
  task automatic bring_up();
    repeat (16) @(negedge clk);
    axi_rst_n = 1'b1;
    rst_n = 1'b1;
    checks_armed = 1;
    wait_link(200);
    read_lanes();
  endtask

  task automatic read_lanes();
    logic [31:0] value;
    expect_read(TOP_ID, ID_VALUE, "ID");
    top_read(TOP_CONFIG, value);
    lanes = int'(value[7:0]);
    if (value[15:8] !== 8'd4 || value[31:16] !== 16'd0 || (lanes != 2 && lanes != 4)) begin
      fail($sformatf("CONFIG reads 0x%08h", value));
    end
    if (lanes != cce_pkg::LANES) begin
      fail($sformatf("CONFIG gives %0d lanes, the build has %0d", lanes, cce_pkg::LANES));
    end
    $display("NOTE lanes per partition %0d", lanes);
  endtask

  // ==========================================================================
  // Stream helpers
  // ==========================================================================

  function automatic bit [33:0] random_base();
    bit [33:0] base;
    base = 34'({random.next(), random.next()});
    base[33] = 1'b0;
    return base;
  endfunction

  function automatic void set_fast(int k);
    hub[k].set_timing(0, 0, 1, 1, 0, 0);
    source[k].valid_percent = 100;
    sink[k].ready_percent = 100;
  endfunction

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  localparam int WORKLOAD_R1_PERIODS = 4;
  localparam int WORKLOAD_MIXED      = 12;

  task automatic workload_groups(output group_t groups[$]);
    groups.delete();
    groups = {groups, r1_pattern(WORKLOAD_R1_PERIODS)};
    groups = {groups, mixed_groups(WORKLOAD_MIXED)};
  endtask

  task automatic run_workload();
    group_t    groups [PARTS][$];
    ref_stream first [PARTS];
    bit [33:0] first_base [PARTS];
    real       save_rate [PARTS];
    real       restore_rate [PARTS];
    real       lowest_save;
    real       lowest_restore;
    int        window;
    longint    start_ns;

    window = 13 * WORKLOAD_R1_PERIODS;
    for (int k = 0; k < PARTS; k++) begin
      set_fast(k);
      hub[k].set_timing(0, 0, 2, 2, 0, 0);
    end

    // Streams of partitions 1 and 3 to restore later
    for (int k = 1; k < PARTS; k += 2) begin
      workload_groups(groups[k]);
      first_base[k] = 34'h2_0000_0000 + 34'(k * 'h10000);
    end
    fork
      save_stream_on(1, first_base[1], groups[1], 4);
      save_stream_on(3, first_base[3], groups[3], 4);
    join
    first[1] = save_stream[1];
    first[3] = save_stream[3];

    // Saves on 0 and 2 while 1 and 3 restore
    start_ns = longint'($realtime);
    for (int k = 0; k < PARTS; k += 2) begin
      workload_groups(groups[k]);
      first_base[k] = 34'h0_4000_0000 + 34'(k * 'h10000);
    end
    fork
      start_save(0, first_base[0], groups[0]);
      start_save(2, first_base[2], groups[2]);
      start_restore(1, first_base[1], first[1]);
      start_restore(3, first_base[3], first[3]);
    join
    fork
      finish_save(0, 20000, 4);
      finish_save(2, 20000, 4);
      finish_restore(1, first_base[1], first[1], 20000);
      finish_restore(3, first_base[3], first[3], 20000);
    join
    for (int k = 0; k < PARTS; k += 2) begin
      save_rate[k] = sector_rate(source[k].accept_cycle, window);
      restore_rate[k + 1] = sector_rate(sink[k + 1].beat_cycle, window);
      first[k] = save_stream[k];
    end

    // Saves on 1 and 3 while 0 and 2 restore
    for (int k = 1; k < PARTS; k += 2) begin
      workload_groups(groups[k]);
    end
    fork
      start_save(1, first_base[1] + 34'h800, groups[1]);
      start_save(3, first_base[3] + 34'h800, groups[3]);
      start_restore(0, first_base[0], first[0]);
      start_restore(2, first_base[2], first[2]);
    join
    fork
      finish_save(1, 20000, 4);
      finish_save(3, 20000, 4);
      finish_restore(0, first_base[0], first[0], 20000);
      finish_restore(2, first_base[2], first[2], 20000);
    join
    for (int k = 0; k < PARTS; k += 2) begin
      save_rate[k + 1] = sector_rate(source[k + 1].accept_cycle, window);
      restore_rate[k] = sector_rate(sink[k].beat_cycle, window);
    end
    $display("FIGURE workload_start_ns %0d", start_ns);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));

    lowest_save = 100.0;
    lowest_restore = 100.0;
    for (int k = 0; k < PARTS; k++) begin
      $display("NOTE partition %0d: save %.2f, restore %.2f sectors per cycle", k, save_rate[k], restore_rate[k]);
      if (save_rate[k] < lowest_save) begin
        lowest_save = save_rate[k];
      end
      if (restore_rate[k] < lowest_restore) begin
        lowest_restore = restore_rate[k];
      end
    end
    $display("FIGURE save_sectors_per_cycle %.2f", lowest_save);
    $display("FIGURE restore_sectors_per_cycle %.2f", lowest_restore);
    if (lowest_save < real'(lanes) - 0.005) begin
      fail($sformatf("save rate %.2f sectors per cycle, below the %0d of the lanes", lowest_save, lanes));
    end
    if (lowest_restore < real'(lanes) - 0.005) begin
      fail($sformatf("restore rate %.2f sectors per cycle, below the %0d of the lanes", lowest_restore, lanes));
    end
  endtask

  // ==========================================================================
  // Run: latency
  // ==========================================================================

  task automatic run_latency();
    group_t    groups [PARTS][$];
    ref_stream stream [PARTS];
    bit [33:0] base [PARTS];
    int        latency;
    int        largest;

    largest = 0;
    for (int k = 0; k < PARTS; k++) begin
      set_fast(k);
      hub[k].set_timing(0, 0, 0, 0, 0, 0);
    end

    // A stream of several rows and a stream of one row
    for (int length = 0; length < 2; length++) begin
      for (int k = 0; k < PARTS; k++) begin
        groups[k].delete();
        if (length == 0) begin
          groups[k] = {groups[k], mixed_groups(24)};
        end else begin
          groups[k] = {groups[k], mixed_groups(1)};
        end
        base[k] = random_base();
      end
      fork
        save_stream_on(0, base[0], groups[0], 0);
        save_stream_on(1, base[1], groups[1], 0);
        save_stream_on(2, base[2], groups[2], 0);
        save_stream_on(3, base[3], groups[3], 0);
      join
      for (int k = 0; k < PARTS; k++) begin
        stream[k] = save_stream[k];
      end
      fork
        restore_stream_on(0, base[0], stream[0]);
        restore_stream_on(1, base[1], stream[1]);
        restore_stream_on(2, base[2], stream[2]);
        restore_stream_on(3, base[3], stream[3]);
      join
      for (int k = 0; k < PARTS; k++) begin
        latency = restore_latency(k, base[k], stream[k].line_count());
        $display("NOTE partition %0d: restore latency %0d cycles over %0d lines", k, latency, stream[k].line_count());
        if (latency > largest) begin
          largest = latency;
        end
      end
    end
    $display("FIGURE restore_latency_cycles %0d", largest);
    if (largest > 11) begin
      fail($sformatf("restore latency %0d cycles, above 11", largest));
    end
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  // Short saves and restores on every partition, to check function after a reset
  task automatic check_function(int groups_per_stream);
    group_t    groups [PARTS][$];
    bit [33:0] base [PARTS];
    for (int k = 0; k < PARTS; k++) begin
      groups[k].delete();
      groups[k] = {groups[k], mixed_groups(groups_per_stream)};
      base[k] = random_base();
    end
    fork
      begin
        save_stream_on(0, base[0], groups[0], 3);
        restore_stream_on(0, base[0], save_stream[0]);
      end
      begin
        save_stream_on(1, base[1], groups[1], 3);
        restore_stream_on(1, base[1], save_stream[1]);
      end
      begin
        save_stream_on(2, base[2], groups[2], 3);
        restore_stream_on(2, base[2], save_stream[2]);
      end
      begin
        save_stream_on(3, base[3], groups[3], 3);
        restore_stream_on(3, base[3], save_stream[3]);
      end
    join
  endtask

  task automatic check_reset_values(int k);
    logic [31:0] value;
    reg_read(k, STATUS, value);
    if (value !== LINK_UP) begin
      fail($sformatf("partition %0d: STATUS 0x%08h after reset", k, value));
    end
    for (int offset = SAVE_BASE_LO; offset <= FALLBACK; offset += 4) begin
      reg_read(k, offset, value);
      if (value !== 32'd0) begin
        fail($sformatf("partition %0d: word 0x%02h reads 0x%08h after reset", k, offset, value));
      end
    end
  endtask

  ref_stream traffic_stream [PARTS];
  bit [33:0] traffic_base [PARTS];

  // Saves on 0 and 1, restores on 2 and 3, left running
  task automatic start_traffic();
    group_t groups [PARTS][$];
    for (int k = 0; k < PARTS; k++) begin
      hub[k].set_timing(0, 6, 1, 4, 0, 3);
      source[k].valid_percent = 80;
      sink[k].ready_percent = 80;
    end
    for (int k = 0; k < 2; k++) begin
      groups[k].delete();
      groups[k] = {groups[k], mixed_groups(40)};
    end
    fork
      start_save(0, random_base(), groups[0]);
      start_save(1, random_base(), groups[1]);
      start_restore(2, traffic_base[2], traffic_stream[2]);
      start_restore(3, traffic_base[3], traffic_stream[3]);
    join
  endtask

  task automatic prepare_restores();
    group_t groups [PARTS][$];
    for (int k = 2; k < PARTS; k++) begin
      groups[k].delete();
      groups[k] = {groups[k], mixed_groups(40)};
      traffic_base[k] = random_base();
    end
    fork
      save_stream_on(2, traffic_base[2], groups[2], 0);
      save_stream_on(3, traffic_base[3], groups[3], 0);
    join
    traffic_stream[2] = save_stream[2];
    traffic_stream[3] = save_stream[3];
  endtask

  task automatic finish_traffic();
    fork
      finish_save(0, 20000, 2);
      finish_save(1, 20000, 2);
      finish_restore(2, traffic_base[2], traffic_stream[2], 20000);
      finish_restore(3, traffic_base[3], traffic_stream[3], 20000);
    join
  endtask

  task automatic access_after_core_reset();
    logic [1:0]  response;
    logic [31:0] value;
    bit          aborted;

    // The core may still be in reset here, so SLVERR with no change or OKAY with the write done
    axi_write_access(TOP_SCRATCH, 32'h5A5A_0001, 4'hF, 0, 1, response, aborted);
    if (aborted || (response !== OKAY && response !== SLVERR)) begin
      fail($sformatf("write in the first cycle after rst_n answered %0d", response));
    end
    wait_link(200);
    wait_clk(32);
    top_read(TOP_SCRATCH, value);
    if (response === OKAY && value !== 32'h5A5A_0001) begin
      fail($sformatf("write in the first cycle after rst_n answered OKAY, SCRATCH reads 0x%08h", value));
    end
    if (response === SLVERR && value !== 32'd0) begin
      fail($sformatf("write in the first cycle after rst_n answered SLVERR, SCRATCH reads 0x%08h", value));
    end
    $display("NOTE access in the first cycle after rst_n answered %0d", response);
  endtask

  task automatic access_after_axi_reset(logic [31:0] scratch);
    logic [1:0]  response;
    logic [31:0] value;
    bit          aborted;
    axi_read_access(TOP_SCRATCH, 1, value, response, aborted);
    if (aborted || response !== OKAY || value !== scratch) begin
      fail($sformatf("read in the first cycle after axi_rst_n answered %0d with 0x%08h, expected 0x%08h",
                     response, value, scratch));
    end
  endtask

  task automatic core_reset_mid_traffic(int reset_cycles);
    logic [1:0]  response;
    logic [31:0] value;

    prepare_restores();
    start_traffic();
    wait_clk(30);
    axi_cycle_edge();
    fork
      core_reset(reset_cycles);
      begin
        // The AXI4-Lite port stays up and answers SLVERR
        wait_clk(6);
        if (reset_cycles >= 40) begin
          axi_read(partition_address(1, STATUS), value, response);
          if (response !== SLVERR) begin
            fail($sformatf("partition read during rst_n answered %0d", response));
          end
          axi_write(TOP_SCRATCH, 32'h1234_5678, response);
          if (response !== SLVERR) begin
            fail($sformatf("top write during rst_n answered %0d", response));
          end
          axi_read(index_address(2, 0), value, response);
          if (response !== SLVERR) begin
            fail($sformatf("index read during rst_n answered %0d", response));
          end
          axi_read(16'h0100, value, response);
          if (response !== DECERR) begin
            fail($sformatf("read outside the map during rst_n answered %0d", response));
          end
        end
      end
    join
    access_after_core_reset();
    for (int k = 0; k < PARTS; k++) begin
      check_reset_values(k);
      wait_credits(k, FULL_CREDITS, 200);
    end
    top_write(TOP_SCRATCH, 32'd0);
  endtask

  task automatic axi_reset_mid_traffic(int reset_cycles);
    top_write(TOP_SCRATCH, 32'hC0DE_0042);
    prepare_restores();
    start_traffic();
    wait_clk(20);
    axi_cycle_edge();
    axi_reset(reset_cycles);
    access_after_axi_reset(32'hC0DE_0042);

    // Saves and restores went on through the reset
    finish_traffic();
  endtask

  // One access, with a reset asserted a given number of clk cycles after it starts
  task automatic access_with_core_reset(bit write, int offset_cycles);
    logic [1:0]  response;
    logic [31:0] value;
    bit          aborted;
    reg_write(3, SAVE_BASE_LO, 32'hA5A5_0003);
    reg_write(3, SAVE_BASE_HI, 32'h2);
    axi_cycle_edge();
    fork
      begin
        if (write) begin
          axi_write_access(partition_address(3, SAVE_BASE_LO), 32'h0F0F_1234, 4'hF, 0, 1, response, aborted);
        end else begin
          axi_read_access(partition_address(3, SAVE_BASE_LO), 1, value, response, aborted);
        end
      end
      begin
        repeat (offset_cycles) @(negedge clk);
        core_reset(16);
      end
    join
    if (aborted || (response !== OKAY && response !== SLVERR)) begin
      fail($sformatf("%s with rst_n after %0d cycles answered %0d", write ? "write" : "read", offset_cycles, response));
    end else if (!write && response === OKAY && value !== 32'hA5A5_0003) begin
      fail($sformatf("read with rst_n after %0d cycles returned 0x%08h", offset_cycles, value));
    end
    wait_link(200);
    wait_clk(24);

    // The next answer is its own, and the reset cleared the register
    expect_read(partition_address(3, SAVE_BASE_HI), 32'd0, "SAVE_BASE_HI after rst_n");
    expect_read(partition_address(3, SAVE_BASE_LO), 32'd0, "SAVE_BASE_LO after rst_n");
  endtask

  task automatic access_with_axi_reset(bit write, int offset_cycles);
    logic [1:0]  response;
    logic [31:0] value;
    bit          aborted;
    reg_write(3, SAVE_BASE_LO, 32'hA5A5_0003);
    reg_write(3, SAVE_BASE_HI, 32'h2);
    reg_write(3, RESTORE_BASE_LO, 32'h3C3C_7777);
    axi_cycle_edge();
    fork
      begin
        if (write) begin
          axi_write_access(partition_address(3, SAVE_BASE_LO), 32'h0F0F_1234, 4'hF, 0, 1, response, aborted);
        end else begin
          axi_read_access(partition_address(3, SAVE_BASE_LO), 1, value, response, aborted);
        end
      end
      begin
        // Any falling edge of clk, so half of them fall inside an axi_clk cycle
        repeat (offset_cycles) @(negedge clk);
        axi_reset_active = 1;
        axi_rst_n = 1'b0;
        axi_idle_outputs();
        repeat (16) @(negedge clk);
        while (!axi_clk) begin
          @(negedge clk);
        end
        axi_rst_n = 1'b1;
        axi_reset_active = 0;
      end
    join

    // The first answer after the reset belongs to the access after it
    axi_read_access(partition_address(3, RESTORE_BASE_LO), 1, value, response, aborted);
    if (aborted || response !== OKAY || value !== 32'h3C3C_7777) begin
      fail($sformatf("first read after axi_rst_n at %0d answered %0d with 0x%08h", offset_cycles, response, value));
    end
    top_read(partition_address(3, SAVE_BASE_LO), value);
    if (value !== 32'hA5A5_0003 && !(write && value === 32'h0F0F_1234)) begin
      fail($sformatf("SAVE_BASE_LO 0x%08h after an access cut by axi_rst_n at %0d", value, offset_cycles));
    end
  endtask

  task automatic min_length_resets(int rounds);
    int which;
    for (int round = 0; round < rounds; round++) begin
      which = round % 3;
      top_write(TOP_SCRATCH, 32'h0000_1000 + 32'(round));
      prepare_restores();
      start_traffic();
      wait_clk(random.range(4, 60));
      axi_cycle_edge();
      if (which == 0) begin
        core_reset(16);
        access_after_core_reset();
      end else if (which == 1) begin
        axi_reset(8);
        access_after_axi_reset(32'h0000_1000 + 32'(round));
        finish_traffic();
      end else begin
        fork
          core_reset(16);
          axi_reset(8);
        join
        access_after_core_reset();
      end
      for (int k = 0; k < PARTS; k++) begin
        set_fast(k);
      end
      check_function(6);
    end
  endtask

  task automatic run_resets();
    int length;
    logic [1:0]  response;
    bit          aborted;
    longint      begin_cycle;

    core_reset_mid_traffic(80);
    axi_reset_mid_traffic(12);
    min_length_resets(3);

    // Length of one partition register write, to bound the sweeps
    axi_cycle_edge();
    begin_cycle = cycle;
    axi_write_access(partition_address(3, SAVE_BASE_LO), 32'h1, 4'hF, 0, 1, response, aborted);
    expect_okay(response, aborted);
    length = int'(cycle - begin_cycle) + 2;
    $display("NOTE partition register write takes %0d clk cycles", length - 2);
    for (int offset = 0; offset <= length; offset++) begin
      access_with_core_reset(1, offset);
      access_with_core_reset(0, offset);
      access_with_axi_reset(1, offset);
      access_with_axi_reset(0, offset);
    end
    check_function(4);
  endtask

  // ==========================================================================
  // Run: credits
  // ==========================================================================

  task automatic back_to_back_on(int k, int count);
    group_t groups[$];
    for (int round = 0; round < count; round++) begin
      groups.delete();
      groups = {groups, mixed_groups(20)};
      save_stream_on(k, random_base(), groups, 0);
    end
    wait_credits(k, FULL_CREDITS, 400);
  endtask

  task automatic saves_back_to_back(int delay_min, int delay_max, int count);
    for (int k = 0; k < PARTS; k++) begin
      hub[k].set_timing(delay_min, delay_max, 1, 3, 0, 2);
      source[k].valid_percent = 100;
    end
    fork
      back_to_back_on(0, count);
      back_to_back_on(1, count);
      back_to_back_on(2, count);
      back_to_back_on(3, count);
    join
  endtask

  // Backlog: the write credits stay out until the ring and the staging
  // window are full, so the whole save pipeline holds and net_save_ready
  // falls with a beat offered. The rows then leave the ring in order. The
  // drain must not stand idle with credits in hand while rows wait in the
  // ring. More rows inside the partition than its pipeline, port register
  // and window can hold means that some are in the ring. The stream ends in
  // coded groups, so that the hold also stops groups whose fields are in
  // the lanes' stages.
  localparam int BACKLOG_GROUPS      = 320;
  localparam int BACKLOG_CODED       = 64;
  localparam int BACKLOG_CREDIT_WAIT = 800;
  localparam int BACKLOG_MIN_STALL   = 100;
  localparam int BACKLOG_OUTSIDE     = 16;
  localparam int BACKLOG_MAX_IDLE    = 16;

  task automatic backlog_on(int k);
    group_t    groups[$];
    bit [33:0] base;
    longint    longest_stall;
    int        idle_cycles;
    int        longest_idle;
    bit        saving;
    bit        watching;
    int        rows_in;
    ref_stream stream;
    data_generator generator;

    set_fast(k);
    hub[k].set_timing(BACKLOG_CREDIT_WAIT, BACKLOG_CREDIT_WAIT, 1, 2, 0, 2);
    groups = raw_groups(BACKLOG_GROUPS - BACKLOG_CODED);

    // DELTA groups against the last RAW group and each other
    generator = new();
    for (int kind = 0; kind < KIND_COUNT; kind++) begin
      generator.weight[kind] = 0;
    end
    generator.weight[KIND_DELTA4] = 1;
    generator.weight[KIND_DELTA8] = 2;
    generator.weight[KIND_DELTA16] = 1;
    for (int position = 0; position < SECTORS; position++) begin
      generator.previous[position] = sector_of(groups[groups.size() - 1], position);
    end
    for (int index = 0; index < BACKLOG_CODED; index++) begin
      groups.push_back(generator.next_group());
    end
    base = random_base();
    idle_cycles = 0;
    longest_idle = 0;
    saving = 1;
    watching = 0;
    fork
      begin
        start_save(k, base, groups);
        watching = 1;

        // Every line sent with the 16 credits in hand waits for its credit
        wait_clk(100);
        hub[k].set_timing(0, 2, 1, 2, 0, 2);
        finish_save(k, 40000, 16);
        saving = 0;
      end
      while (saving) begin
        @(posedge clk);

        // Complete rows of the groups accepted so far
        rows_in = 0;
        if (watching) begin
          stream = save_stream[k];
          if (source[k].accepted >= stream.group_count()) begin
            rows_in = stream.unit_count() / ROW_UNITS;
          end else begin
            rows_in = record_start(stream.records[source[k].accepted]) / ROW_UNITS;
          end
        end
        if (watching && hub[k].write_held >= 2 && mf_wr_valid[k] !== 1'b1
            && rows_in - hub[k].write_log.size() / 2 > BACKLOG_OUTSIDE) begin
          idle_cycles++;
        end else begin
          idle_cycles = 0;
        end
        if (idle_cycles > longest_idle) begin
          longest_idle = idle_cycles;
        end
      end
    join

    longest_stall = 0;
    for (int index = 1; index < source[k].accept_cycle.size(); index++) begin
      if (source[k].accept_cycle[index] - source[k].accept_cycle[index - 1] > longest_stall) begin
        longest_stall = source[k].accept_cycle[index] - source[k].accept_cycle[index - 1];
      end
    end
    $display("NOTE partition %0d: backlog stall %0d cycles, drain idle with rows in the ring %0d cycles",
             k, longest_stall, longest_idle);
    if (longest_idle > BACKLOG_MAX_IDLE) begin
      fail($sformatf("partition %0d: drain idle for %0d cycles with write credits in hand and rows in the ring",
                     k, longest_idle));
    end
    if (longest_stall < BACKLOG_MIN_STALL) begin
      fail($sformatf("partition %0d: longest stall of net_save_ready %0d cycles, expected at least %0d with the credits out for %0d",
                     k, longest_stall, BACKLOG_MIN_STALL, BACKLOG_CREDIT_WAIT));
    end
    for (int index = 0; index < hub[k].write_log.size(); index++) begin
      if (hub[k].write_log[index] != base + 34'(index)) begin
        fail($sformatf("partition %0d: line %0d of the backlog written at 0x%09h, expected 0x%09h",
                       k, index, hub[k].write_log[index], base + 34'(index)));
        break;
      end
    end

    restore_stream_on(k, base, save_stream[k]);
    wait_credits(k, FULL_CREDITS, 400);
  endtask

  // Partial backlog: the write credits stay out long enough to put rows in
  // the ring but not to fill it, then come back at once. The stream is a
  // little below RAW size, so that rows end at no fixed phase of the groups
  // and the drain's ring reads meet the writes of younger rows at every
  // phase. Rows go to the ring whenever the window would otherwise overflow,
  // so the save keeps full rate throughout. Once the drain is under way again
  // it sends a line in every cycle while rows wait and credits are in hand.
  localparam int PARTIAL_GROUPS      = 200;
  localparam int PARTIAL_CREDIT_WAIT = 100;
  localparam int PARTIAL_RESTART     = 32;
  localparam int PARTIAL_BACKLOG     = 12;
  localparam int PARTIAL_CREDIT_AGE  = 12;

  task automatic partial_backlog_on(int k, int credit_wait);
    group_t    groups[$];
    bit [33:0] base;
    ref_stream stream;
    bit        saving;
    int        full_rate_gap;
    int        restart_lines;
    int        credit_age;
    int        rows_in;
    int        backlog;
    int        idle_cycles;
    longint    gap;
    longint    longest_gap;

    set_fast(k);
    hub[k].set_timing(credit_wait, credit_wait, 1, 2, 0, 2);
    groups = near_raw_groups(PARTIAL_GROUPS);
    base = random_base();
    full_rate_gap = SECTORS / lanes;
    restart_lines = -1;
    credit_age = 0;
    idle_cycles = 0;
    saving = 1;
    fork
      begin
        start_save(k, base, groups);
        wait_clk(100);
        restart_lines = hub[k].write_log.size() + PARTIAL_RESTART;
        hub[k].set_timing(0, 2, 1, 2, 0, 2);
        finish_save(k, 40000, 16);
        saving = 0;
      end
      while (saving) begin
        @(posedge clk);
        credit_age = (hub[k].write_held >= 2) ? credit_age + 1 : 0;
        if (restart_lines < 0 || hub[k].write_log.size() < restart_lines) begin
          continue;
        end

        // Complete rows of the groups accepted so far, less those sent
        stream = save_stream[k];
        if (source[k].accepted >= stream.group_count()) begin
          rows_in = stream.unit_count() / ROW_UNITS;
        end else begin
          rows_in = record_start(stream.records[source[k].accepted]) / ROW_UNITS;
        end
        backlog = rows_in - hub[k].write_log.size() / 2;
        if (backlog > PARTIAL_BACKLOG && credit_age > PARTIAL_CREDIT_AGE && mf_wr_valid[k] !== 1'b1) begin
          idle_cycles++;
          if (idle_cycles <= 4) begin
            fail($sformatf("partition %0d: no line sent with %0d rows waiting and %0d write credits held for %0d cycles",
                           k, backlog, hub[k].write_held, credit_age));
          end
        end
      end
    join

    longest_gap = 0;
    for (int index = SETTLE_BEATS + 1; index < source[k].accept_cycle.size(); index++) begin
      gap = source[k].accept_cycle[index] - source[k].accept_cycle[index - 1];
      if (gap > longest_gap) begin
        longest_gap = gap;
      end
    end
    $display("NOTE partition %0d: partial backlog, longest gap between beats %0d cycles, drain idle %0d cycles",
             k, longest_gap, idle_cycles);
    if (longest_gap > full_rate_gap) begin
      fail($sformatf("partition %0d: %0d cycles between save beats with the ring far from full, %0d at full rate",
                     k, longest_gap, full_rate_gap));
    end
  endtask

  // Rows waiting in the window: the 16 write credits go to eight RAW rows,
  // whose credits come back late. One or two more RAW rows and a partial row
  // then wait in the four-row window, and the source pauses. The window is
  // far from overflowing, so the waiting rows stay there and leave straight
  // from it once the credits return. The first line must therefore follow
  // the first returning credit after the same delay with one or with two
  // rows waiting.
  localparam int WINDOW_CREDIT_WAIT = 150;
  localparam int WINDOW_FIRST_ROWS  = 8;

  task automatic window_wait_on(int k, int rows, output int delay);
    group_t    groups[$];
    group_t    rest[$];
    bit [33:0] base;
    longint    credit_cycle;

    set_fast(k);
    hub[k].set_timing(WINDOW_CREDIT_WAIT, WINDOW_CREDIT_WAIT, 1, 2, 0, 2);
    groups = raw_groups(WINDOW_FIRST_ROWS + rows);
    groups.push_back('0);
    rest = mixed_groups(6);
    base = random_base();
    start_save(k, base, {groups, rest}, 0);
    source[k].load(groups, 0);
    while (source[k].accepted < groups.size()) begin
      @(posedge clk);
    end
    wait_clk(24);
    if (hub[k].write_log.size() != 2 * WINDOW_FIRST_ROWS || mf_wr_credit[k] !== 1'b0) begin
      fail($sformatf("partition %0d: %0d lines sent before the window test, expected %0d with the credits out",
                     k, hub[k].write_log.size(), 2 * WINDOW_FIRST_ROWS));
    end

    // First returning credit and first line after it, both at the ports
    while (mf_wr_credit[k] !== 1'b1) begin
      @(posedge clk);
    end
    credit_cycle = cycle;
    while (mf_wr_valid[k] !== 1'b1) begin
      @(posedge clk);
    end
    delay = int'(cycle - credit_cycle);

    hub[k].set_timing(0, 2, 1, 2, 0, 2);
    source[k].load(rest);
    finish_save(k, 4000, 1);
  endtask

  task automatic window_waits_on(int k);
    int delay [2];
    window_wait_on(k, 1, delay[0]);
    window_wait_on(k, 2, delay[1]);
    $display("NOTE partition %0d: first line %0d cycles after the credits with one row in the window, %0d with two",
             k, delay[0], delay[1]);
    if (delay[1] != delay[0]) begin
      fail($sformatf("partition %0d: first line %0d cycles after the credits with two rows in the window, %0d with one",
                     k, delay[1], delay[0]));
    end
    wait_credits(k, FULL_CREDITS, 400);
  endtask

  // Slow fill: after the first 16 lines the read responses come more slowly
  // than the restore takes rows, so the restore waits for the fabric at
  // every group. One to four zero groups ahead of the RAW groups put each
  // RAW group across two rows at a phase of its own on each partition, so
  // that every RAW group waits for the second of its rows.
  localparam int SLOW_FILL_LATENCY = 40;
  localparam int SLOW_FILL_GROUPS  = 16;

  task automatic slow_fill_on(int k);
    group_t    groups[$];
    bit [33:0] base;

    set_fast(k);
    hub[k].set_timing(0, 2, 1, 2, 0, 2);
    for (int index = 0; index <= k; index++) begin
      groups.push_back('0);
    end
    groups = {groups, raw_groups(SLOW_FILL_GROUPS)};
    base = random_base();
    save_stream_on(k, base, groups, 1);
    hub[k].set_timing(0, 2, SLOW_FILL_LATENCY, SLOW_FILL_LATENCY, 0, 2);
    restore_stream_on(k, base, save_stream[k]);
    wait_credits(k, FULL_CREDITS, 400);
  endtask

  task automatic run_credits();
    group_t    groups [PARTS][$];
    bit [33:0] base [PARTS];
    real       rate;
    real       lowest;
    logic [31:0] value;

    // Credits start at zero and come only after mf_link_up
    for (int k = 0; k < PARTS; k++) begin
      hub[k].initial_delay = 240;
    end
    axi_cycle_edge();
    core_reset(16);
    wait_link(200);
    for (int k = 0; k < PARTS; k++) begin
      reg_read(k, CREDITS, value);
      if (value !== 32'd0) begin
        fail($sformatf("partition %0d: CREDITS 0x%08h before the hub sent any", k, value));
      end
    end
    for (int k = 0; k < PARTS; k++) begin
      wait_credits(k, FULL_CREDITS, 500);
      hub[k].initial_delay = 0;
    end

    // Late returns, then earliest-legal returns
    saves_back_to_back(40, 120, 3);
    saves_back_to_back(0, 0, 3);

    // Restores with late and with earliest request credits
    for (int delay = 0; delay < 2; delay++) begin
      for (int k = 0; k < PARTS; k++) begin
        groups[k].delete();
        groups[k] = {groups[k], mixed_groups(24)};
        base[k] = random_base();
        hub[k].set_timing(0, 2, 1, 2, delay * 40, delay * 90);
      end
      fork
        begin
          save_stream_on(0, base[0], groups[0], 0);
          restore_stream_on(0, base[0], save_stream[0]);
        end
        begin
          save_stream_on(1, base[1], groups[1], 0);
          restore_stream_on(1, base[1], save_stream[1]);
        end
        begin
          save_stream_on(2, base[2], groups[2], 0);
          restore_stream_on(2, base[2], save_stream[2]);
        end
        begin
          save_stream_on(3, base[3], groups[3], 0);
          restore_stream_on(3, base[3], save_stream[3]);
        end
      join
      for (int k = 0; k < PARTS; k++) begin
        wait_credits(k, FULL_CREDITS, 400);
      end
    end

    // Restores that wait for rows from a slow fabric
    fork
      slow_fill_on(0);
      slow_fill_on(1);
      slow_fill_on(2);
      slow_fill_on(3);
    join

    // Ring backlog on every partition
    fork
      backlog_on(0);
      backlog_on(1);
      backlog_on(2);
      backlog_on(3);
    join

    // Rows waiting in the window, then a partial backlog, on every partition
    fork
      window_waits_on(0);
      window_waits_on(1);
      window_waits_on(2);
      window_waits_on(3);
    join
    fork
      partial_backlog_on(0, PARTIAL_CREDIT_WAIT);
      partial_backlog_on(1, PARTIAL_CREDIT_WAIT + 20);
      partial_backlog_on(2, PARTIAL_CREDIT_WAIT + 40);
      partial_backlog_on(3, PARTIAL_CREDIT_WAIT + 60);
    join
    for (int k = 0; k < PARTS; k++) begin
      wait_credits(k, FULL_CREDITS, 400);
    end

    // A core reset in mid-save, then a full-rate save
    for (int k = 0; k < PARTS; k++) begin
      set_fast(k);
      hub[k].set_timing(0, 30, 1, 1, 0, 0);
      groups[k].delete();
      groups[k] = {groups[k], r1_pattern(4)};
    end
    fork
      start_save(0, random_base(), groups[0]);
      start_save(1, random_base(), groups[1]);
      start_save(2, random_base(), groups[2]);
      start_save(3, random_base(), groups[3]);
    join
    wait_clk(25);
    axi_cycle_edge();
    core_reset(16);
    wait_link(200);
    lowest = 100.0;
    for (int k = 0; k < PARTS; k++) begin
      set_fast(k);
      groups[k].delete();
      groups[k] = {groups[k], r1_pattern(4)};
      base[k] = random_base();
    end
    fork
      save_stream_on(0, base[0], groups[0], 4);
      save_stream_on(1, base[1], groups[1], 4);
      save_stream_on(2, base[2], groups[2], 4);
      save_stream_on(3, base[3], groups[3], 4);
    join
    for (int k = 0; k < PARTS; k++) begin
      rate = sector_rate(source[k].accept_cycle, 52);
      $display("NOTE partition %0d: save after reset %.2f sectors per cycle", k, rate);
      if (rate < lowest) begin
        lowest = rate;
      end
      wait_credits(k, FULL_CREDITS, 200);
    end
    if (lowest < real'(lanes) - 0.005) begin
      fail($sformatf("save after a core reset ran at %.2f sectors per cycle, below %0d", lowest, lanes));
    end
  endtask

  // ==========================================================================
  // Run: roundtrip
  // ==========================================================================

  // A partition uses one bank at most every second cycle, so an AXI4-Lite
  // access to the index waits one clk cycle at most. That cycle can cost one
  // axi_clk cycle of the answer, hence the allowance of two clk cycles.
  localparam int INDEX_WAIT_ALLOWED = 2;
  localparam int INDEX_READ_OFFSETS = 24;

  task automatic timed_index_read(int k, int group, int word, output logic [31:0] value, output int cycles);
    longint begin_cycle;
    axi_cycle_edge();
    begin_cycle = cycle;
    top_read(index_address(k, group) + 16'(4 * word), value);
    cycles = int'(cycle - begin_cycle);
  endtask

  // Index reads of partition 3's even records (bank 6) at each axi_clk cycle
  // from the start of its restore. The restore only reads the index, so the
  // records keep the values of the save.
  task automatic index_reads_during_restore();
    group_t      groups[$];
    ref_stream   stream;
    bit [33:0]   base;
    logic [31:0] value;
    int          group;
    int          idle_cycles;
    int          cycles;
    int          longest;

    set_fast(3);
    hub[3].set_timing(0, 2, 1, 2, 0, 2);
    groups = {groups, mixed_groups(24)};
    base = random_base();
    save_stream_on(3, base, groups, 0);
    stream = save_stream[3];

    timed_index_read(3, 0, 0, value, idle_cycles);
    longest = idle_cycles;
    for (int offset = 0; offset < INDEX_READ_OFFSETS; offset++) begin
      group = 2 * (offset % 12);
      start_restore(3, base, stream);
      repeat (offset) @(posedge axi_clk);
      for (int word = 0; word < 2; word++) begin
        timed_index_read(3, group, word, value, cycles);
        if (value !== stream.records[group][32*word +: 32]) begin
          fail($sformatf("partition 3: word %0d of record %0d reads 0x%08h during a restore, expected 0x%08h",
                         word, group, value, stream.records[group][32*word +: 32]));
        end
        if (cycles > longest) begin
          longest = cycles;
        end
      end
      finish_restore(3, base, stream, 4000);
    end
    $display("NOTE index read of an idle partition %0d clk cycles, during a restore at most %0d",
             idle_cycles, longest);
    if (longest > idle_cycles + INDEX_WAIT_ALLOWED) begin
      fail($sformatf("index read took %0d clk cycles during a restore, %0d when idle, at most %0d more allowed",
                     longest, idle_cycles, INDEX_WAIT_ALLOWED));
    end
  endtask

  task automatic run_roundtrip();
    group_t      first_groups[$];
    group_t      second_groups[$];
    ref_stream   stream;
    ref_decoder  decoder;
    bit [33:0]   base;
    record_t     record;

    // Slow fabric and sink, so that rows wait in the ring in both directions
    hub[0].set_timing(20, 40, 3, 8, 0, 10);
    source[0].valid_percent = 100;
    sink[0].ready_percent = 40;

    // First stream dense in zeros, second dense in ones, so that an OR shows
    first_groups = {first_groups, mixed_groups(48)};
    for (int index = 0; index < 48; index++) begin
      second_groups.push_back(~first_groups[index]);
    end

    base = 34'h1_0000_0000;
    save_stream_on(0, base, first_groups, 1);
    stream = save_stream[0];
    decoder = new();
    for (int line_index = 0; line_index < stream.line_count(); line_index++) begin
      decoder.lines.push_back(hub[0].memory[base + 34'(line_index)]);
    end
    for (int group = 0; group < stream.group_count(); group++) begin
      if (decoder.decode_group(stream.records[group]) != stream.groups[group]) begin
        fail($sformatf("bench decoder disagrees with the bench encoder at group %0d", group));
      end
    end
    restore_stream_on(0, base, stream);

    // Same base, so the second stream lands on the lines of the first
    save_stream_on(0, base, second_groups, 1);
    restore_stream_on(0, base, save_stream[0]);
    save_stream_on(0, base, first_groups, 1);
    restore_stream_on(0, base, save_stream[0]);

    // Every word of one index record, and the holding register rules
    index_write(1, 77, 64'h0123_4567_89AB_CDEF);
    index_read(1, 77, record);
    if (record !== 64'h0123_4567_89AB_CDEF) begin
      fail($sformatf("index record reads 0x%016h after a write of both words", record));
    end
    index_write(1, 77, 64'hFEDC_BA98_7654_3210);
    index_read(1, 77, record);
    if (record !== 64'hFEDC_BA98_7654_3210) begin
      fail($sformatf("index record reads 0x%016h after a second write", record));
    end
    top_write(index_address(1, 78), 32'h1111_1111);
    top_write(index_address(1, 78), 32'h2222_2222);
    top_write(index_address(1, 78) + 16'd4, 32'h3333_3333);
    index_read(1, 78, record);
    if (record !== 64'h3333_3333_2222_2222) begin
      fail($sformatf("low word written twice: record reads 0x%016h", record));
    end
    top_write(index_address(1, 78) + 16'd4, 32'h4444_4444);
    index_read(1, 78, record);
    if (record !== 64'h4444_4444_2222_2222) begin
      fail($sformatf("high word alone: record reads 0x%016h", record));
    end
    index_read(1, 77, record);
    if (record !== 64'hFEDC_BA98_7654_3210) begin
      fail($sformatf("neighbouring record changed to 0x%016h", record));
    end

    index_reads_during_restore();
  endtask

  // ==========================================================================
  // Run: lengths
  // ==========================================================================

  task automatic run_lengths();
    group_t      groups [PARTS][$];
    bit [33:0]   base [PARTS];
    ref_stream   stream [PARTS];

    for (int k = 0; k < PARTS; k++) begin
      set_fast(k);
      base[k] = random_base();
      groups[k].delete();
    end
    groups[0] = {groups[0], mixed_groups(1)};
    groups[1] = {groups[1], raw_groups(512)};
    groups[2] = {groups[2], raw_groups(513)};
    for (int index = 0; index < 513; index++) begin
      groups[3].push_back('0);
    end
    fork
      save_stream_on(0, base[0], groups[0], 1);
      save_stream_on(1, base[1], groups[1], 85);
      save_stream_on(2, base[2], groups[2], 85);
      save_stream_on(3, base[3], groups[3], 85);
    join
    for (int k = 0; k < PARTS; k++) begin
      stream[k] = save_stream[k];
    end
    if (stream[2].unit_count() != 131072 || stream[2].group_count() != 512) begin
      fail("bench stream of 513 raw groups is not 512 groups of 131,072 units");
    end

    // Group 0 must keep its own record after the 513th beat
    for (int k = 2; k < PARTS; k++) begin
      record_t record;
      index_read(k, 0, record);
      if (record !== stream[k].records[0]) begin
        fail($sformatf("partition %0d: record 0 is 0x%016h after 513 groups", k, record));
      end
    end
    fork
      restore_stream_on(0, base[0], stream[0]);
      restore_stream_on(1, base[1], stream[1]);
      restore_stream_on(2, base[2], stream[2]);
      restore_stream_on(3, base[3], stream[3]);
    join
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  function automatic void expect_okay(logic [1:0] response, bit aborted);
    if (aborted || response !== OKAY) begin
      fail($sformatf("write answered %0d", response));
    end
  endfunction

  task automatic expect_status(int k, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(k, STATUS, value);
    if (value !== expected) begin
      fail($sformatf("partition %0d: STATUS 0x%08h %s, expected 0x%08h", k, value, what, expected));
    end
  endtask

  task automatic expect_response(logic [15:0] address, bit write, logic [1:0] expected);
    logic [1:0]  response;
    logic [31:0] value;
    if (write) begin
      axi_write(address, 32'hFFFF_FFFF, response);
    end else begin
      axi_read(address, value, response);
      if (value !== 32'd0) begin
        fail($sformatf("read of 0x%04h returned 0x%08h, expected zero", address, value));
      end
    end
    if (response !== expected) begin
      fail($sformatf("%s of 0x%04h answered %0d, expected %0d", write ? "write" : "read", address, response, expected));
    end
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] reset_value;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] pattern;
    logic [1:0]  response;
    bit          aborted;
    group_t      groups[$];
    ref_stream   stream;
    bit [33:0]   base;
    int          count;

    // Reset values and unused words
    expect_read(TOP_ID, ID_VALUE, "ID");
    expect_read(TOP_SCRATCH, 32'd0, "SCRATCH after reset");
    for (int offset = 'h0C; offset < 'h100; offset += 4) begin
      expect_read(16'(offset), 32'd0, "unused top word");
    end
    for (int k = 0; k < PARTS; k++) begin
      wait_credits(k, FULL_CREDITS, 200);
      for (int offset = 0; offset < 'h100; offset += 4) begin
        if (offset == STATUS) begin
          reset_value = LINK_UP;
        end else if (offset == CREDITS) begin
          reset_value = FULL_CREDITS;
        end else begin
          reset_value = 32'd0;
        end
        if (k == 0 || offset < 'h40 || offset == 'hFC) begin
          expect_read(partition_address(k, offset), reset_value, $sformatf("partition %0d reset value", k));
        end
      end
    end

    // Read-write fields, one pattern per partition so that no two alias
    for (int k = 0; k < PARTS; k++) begin
      pattern = 32'hFFFF_FFFF - 32'(k);
      reg_write(k, SAVE_BASE_LO, pattern);
      reg_write(k, SAVE_BASE_HI, pattern);
      reg_write(k, RESTORE_BASE_LO, ~pattern);
      reg_write(k, RESTORE_BASE_HI, pattern);
      reg_write(k, RESTORE_UNITS, pattern);
      reg_write(k, RESTORE_GROUPS, pattern);
    end
    for (int k = 0; k < PARTS; k++) begin
      pattern = 32'hFFFF_FFFF - 32'(k);
      expect_read(partition_address(k, SAVE_BASE_LO), pattern, "SAVE_BASE_LO");
      expect_read(partition_address(k, SAVE_BASE_HI), pattern & 32'h3, "SAVE_BASE_HI");
      expect_read(partition_address(k, RESTORE_BASE_LO), ~pattern, "RESTORE_BASE_LO");
      expect_read(partition_address(k, RESTORE_BASE_HI), pattern & 32'h3, "RESTORE_BASE_HI");
      expect_read(partition_address(k, RESTORE_UNITS), pattern & 32'h3_FFFF, "RESTORE_UNITS");
      expect_read(partition_address(k, RESTORE_GROUPS), pattern & 32'h3FF, "RESTORE_GROUPS");
      reg_write(k, SAVE_BASE_HI, 32'h0);
      expect_read(partition_address(k, SAVE_BASE_HI), 32'h0, "SAVE_BASE_HI");
    end

    // Write strobes are ignored outside the index
    axi_write_access(TOP_SCRATCH, 32'hA1B2_C3D4, 4'b0001, 0, 0, response, aborted);
    expect_okay(response, aborted);
    expect_read(TOP_SCRATCH, 32'hA1B2_C3D4, "SCRATCH after a write with one strobe");
    axi_write_access(partition_address(2, RESTORE_BASE_LO), 32'h0BAD_F00D, 4'b0000, 0, 0, response, aborted);
    expect_okay(response, aborted);
    expect_read(partition_address(2, RESTORE_BASE_LO), 32'h0BAD_F00D, "RESTORE_BASE_LO after a write with no strobe");

    // Address and data in either order
    axi_write_access(TOP_SCRATCH, 32'h1357_9BDF, 4'hF, 1, 0, response, aborted);
    expect_okay(response, aborted);
    expect_read(TOP_SCRATCH, 32'h1357_9BDF, "SCRATCH after address first");
    axi_write_access(TOP_SCRATCH, 32'h2468_ACE0, 4'hF, 2, 0, response, aborted);
    expect_okay(response, aborted);
    expect_read(TOP_SCRATCH, 32'h2468_ACE0, "SCRATCH after data first");

    // A write and a read of one register in the same cycle
    axi_write_and_read(TOP_SCRATCH, 32'h600D_CAFE, TOP_SCRATCH, write_response, read_response, value);
    if (write_response !== OKAY || read_response !== OKAY || value !== 32'h600D_CAFE) begin
      fail($sformatf("write and read in one cycle: responses %0d %0d, read 0x%08h", write_response, read_response, value));
    end
    axi_write_and_read(partition_address(1, RESTORE_BASE_LO), 32'h7777_0001, partition_address(1, RESTORE_BASE_LO),
                       write_response, read_response, value);
    if (write_response !== OKAY || read_response !== OKAY || value !== 32'h7777_0001) begin
      fail($sformatf("partition write and read in one cycle: responses %0d %0d, read 0x%08h",
                     write_response, read_response, value));
    end

    // Read-only and unused words ignore writes, with OKAY
    top_write(TOP_ID, 32'hFFFF_FFFF);
    top_write(TOP_CONFIG, 32'hFFFF_FFFF);
    expect_read(TOP_ID, ID_VALUE, "ID after a write");
    top_read(TOP_CONFIG, value);
    if (value[7:0] != 8'(lanes) || value[31:8] !== 24'h000004) begin
      fail($sformatf("CONFIG 0x%08h after a write", value));
    end
    top_write(16'h00FC, 32'hFFFF_FFFF);
    expect_read(16'h00FC, 32'd0, "unused top word after a write");
    for (int k = 0; k < PARTS; k++) begin
      reg_write(k, STATUS, 32'hFFFF_FFFF);
      reg_write(k, SAVE_UNITS, 32'hFFFF_FFFF);
      reg_write(k, SAVE_GROUPS, 32'hFFFF_FFFF);
      reg_write(k, FALLBACK, 32'hFFFF_FFFF);
      reg_write(k, CREDITS, 32'h0);
      reg_write(k, 'h30, 32'hFFFF_FFFF);
      reg_write(k, 'hFC, 32'hFFFF_FFFF);
      expect_status(k, LINK_UP, "after a write to STATUS");
      expect_read(partition_address(k, SAVE_UNITS), 32'd0, "SAVE_UNITS after a write");
      expect_read(partition_address(k, SAVE_GROUPS), 32'd0, "SAVE_GROUPS after a write");
      expect_read(partition_address(k, FALLBACK), 32'd0, "FALLBACK after a write");
      expect_read(partition_address(k, CREDITS), FULL_CREDITS, "CREDITS after a write");
      expect_read(partition_address(k, 'h30), 32'd0, "unused word after a write");
      expect_read(partition_address(k, 'hFC), 32'd0, "unused word after a write");
      expect_read(partition_address(k, CTRL), 32'd0, "CTRL");
    end

    // Outside the windows: DECERR, reads zero, writes change nothing
    top_write(TOP_SCRATCH, 32'h0000_5C5C);
    expect_response(16'h0100, 0, DECERR);
    expect_response(16'h0108, 1, DECERR);
    expect_response(16'h0FFC, 0, DECERR);
    expect_response(16'h1400, 0, DECERR);
    expect_response(16'h1408, 1, DECERR);
    expect_response(16'h7FFC, 0, DECERR);
    expect_response(16'hC000, 0, DECERR);
    expect_response(16'hC000, 1, DECERR);
    expect_response(16'hFFFC, 0, DECERR);
    expect_read(TOP_SCRATCH, 32'h0000_5C5C, "SCRATCH after writes outside the map");
    expect_read(partition_address(0, SAVE_BASE_LO), 32'hFFFF_FFFF, "partition 0 after writes outside the map");

    // Both start bits in one write count as a start while busy
    for (int k = 0; k < PARTS; k++) begin
      set_fast(k);
    end
    reg_write(0, CTRL, SAVE_START | RESTORE_START);
    wait_clk(20);
    expect_status(0, LINK_UP | START_ERROR, "after both start bits");
    reg_write(0, CTRL, CLEAR_STATUS);
    expect_status(0, LINK_UP, "after clear_status");

    // restore_start with 0 or more than 512 groups
    reg_write(0, RESTORE_GROUPS, 32'd0);
    reg_write(0, CTRL, RESTORE_START);
    wait_clk(20);
    expect_status(0, LINK_UP | START_ERROR, "after a restore of 0 groups");
    reg_write(0, CTRL, CLEAR_STATUS);
    reg_write(0, RESTORE_GROUPS, 32'd513);
    reg_write(0, CTRL, RESTORE_START);
    wait_clk(20);
    expect_status(0, LINK_UP | START_ERROR, "after a restore of 513 groups");
    reg_write(0, CTRL, CLEAR_STATUS);

    // Beats offered with no save armed are not taken
    groups = {groups, mixed_groups(6)};
    source[0].load(groups);
    wait_clk(40);
    if (source[0].accepted != 0) begin
      fail("save beat taken with no save armed");
    end
    source[0].clear();

    // Starts while a save is busy
    base = 34'h3_0000_0100;
    start_save(0, base, groups, 0);
    stream = save_stream[0];
    wait_clk(10);
    expect_status(0, LINK_UP | SAVE_BUSY, "with a save armed");
    reg_write(0, CTRL, SAVE_START);
    reg_write(0, CTRL, RESTORE_START);
    expect_status(0, LINK_UP | SAVE_BUSY | START_ERROR, "after starts while busy");
    source[0].load(groups);
    finish_save(0, 4000, 1);
    expect_status(0, LINK_UP | SAVE_DONE | START_ERROR, "after the save");
    reg_write(0, CTRL, CLEAR_STATUS);
    expect_status(0, LINK_UP, "after clear_status");
    expect_read(partition_address(0, SAVE_UNITS), 32'(stream.unit_count()), "SAVE_UNITS after clear_status");
    expect_read(partition_address(0, SAVE_GROUPS), 32'(stream.group_count()), "SAVE_GROUPS after clear_status");

    // Starts while a restore is busy
    sink[0].ready_percent = 0;
    start_restore(0, base, stream);
    wait_clk(10);
    expect_status(0, LINK_UP | RESTORE_BUSY, "with a restore busy");
    reg_write(0, CTRL, SAVE_START);
    reg_write(0, CTRL, RESTORE_START);
    expect_status(0, LINK_UP | RESTORE_BUSY | START_ERROR, "after starts while restoring");
    sink[0].ready_percent = 100;
    finish_restore(0, base, stream, 4000);
    expect_status(0, LINK_UP | RESTORE_DONE | START_ERROR, "after the restore");

    // A taken restore_start clears restore_done only
    restore_stream_on(0, base, stream);
    expect_status(0, LINK_UP | RESTORE_DONE | START_ERROR, "after a second restore");
    reg_write(0, CTRL, CLEAR_STATUS);
    expect_status(0, LINK_UP, "after clear_status");

    // Overflow is sticky, and a taken save_start clears it with save_done
    groups.delete();
    for (int index = 0; index < 514; index++) begin
      groups.push_back('0);
    end
    save_stream_on(0, base, groups, 256);
    expect_status(0, LINK_UP | SAVE_DONE | OVERFLOW, "after 514 groups");
    groups.delete();
    groups = {groups, mixed_groups(2)};
    start_save(0, base, groups, 0);
    expect_status(0, LINK_UP | SAVE_BUSY, "after a save_start that was taken");
    source[0].load(groups);
    finish_save(0, 4000, 1);
    expect_status(0, LINK_UP | SAVE_DONE, "after a short save");
    groups.delete();
    for (int index = 0; index < 513; index++) begin
      groups.push_back('0);
    end
    save_stream_on(0, base, groups, 0);
    reg_write(0, CTRL, CLEAR_STATUS);
    expect_status(0, LINK_UP, "after clear_status of an overflow");

    // A second stream right after last waits for the next save_start
    groups.delete();
    groups = {groups, mixed_groups(3)};
    start_save(1, base, groups);
    stream = save_stream[1];
    groups.delete();
    groups = {groups, mixed_groups(3)};
    source[1].load(groups);
    wait_status(1, SAVE_BUSY | SAVE_DONE, SAVE_DONE, 4000, "save_done");
    count = source[1].accepted;
    wait_clk(40);
    if (count != 3 || source[1].accepted != count) begin
      fail($sformatf("%0d beats taken from two streams of 3 with one save_start", source[1].accepted));
    end
    source[1].clear();
    finish_save(1, 4000, 1);
  endtask

  // ==========================================================================
  // Run: vectors
  // ==========================================================================

  bit [1023:0] vector_in     [512];
  bit [511:0]  vector_packed [1100];
  bit [63:0]   vector_index  [512];
  bit [31:0]   vector_meta   [3];

  function automatic bit file_exists(string name);
    int descriptor;
    descriptor = $fopen(name, "r");
    if (descriptor == 0) begin
      return 0;
    end
    $fclose(descriptor);
    return 1;
  endfunction

  task automatic load_case(string name, output ref_stream model, output int lines);
    string prefix;
    prefix = {"tests/cases/", name};
    model = new();
    lines = 0;
    if (!file_exists({prefix, "_in.hex"}) || !file_exists({prefix, "_packed.hex"}) ||
        !file_exists({prefix, "_index.hex"}) || !file_exists({prefix, "_meta.hex"})) begin
      fail($sformatf("case %s: files of the reference model missing", name));
      return;
    end
    $readmemh({prefix, "_in.hex"}, vector_in);
    $readmemh({prefix, "_packed.hex"}, vector_packed);
    $readmemh({prefix, "_index.hex"}, vector_index);
    $readmemh({prefix, "_meta.hex"}, vector_meta);
    for (int group = 0; group < int'(vector_meta[0]); group++) begin
      model.groups.push_back(vector_in[group]);
      model.records.push_back(vector_index[group]);
    end
    lines = int'(vector_meta[2]);
  endtask

  line_t case_lines [PARTS][$];
  int    vector_meta_units [PARTS];

  task automatic check_case_save(int k, string name, bit [33:0] base, ref_stream model, int lines, int record_stride);
    record_t record;
    finish_save(k, 20000, 0);
    if (save_stream[k].unit_count() != int'(vector_meta_units[k])) begin
      fail($sformatf("case %s: bench encoder gives %0d units, the model %0d", name,
                     save_stream[k].unit_count(), vector_meta_units[k]));
    end
    for (int line_index = 0; line_index < lines; line_index++) begin
      if (!hub[k].memory.exists(base + 34'(line_index)) ||
          hub[k].memory[base + 34'(line_index)] != case_lines[k][line_index]) begin
        fail($sformatf("case %s: line %0d differs from the model", name, line_index));
      end
      if (save_stream[k].line(line_index) != case_lines[k][line_index]) begin
        fail($sformatf("case %s: bench encoder differs from the model at line %0d", name, line_index));
      end
    end
    for (int group = 0; group < model.groups.size(); group++) begin
      if (save_stream[k].records[group] != model.records[group]) begin
        fail($sformatf("case %s: bench encoder differs from the model at record %0d", name, group));
      end
      if (group % record_stride != 0 && group != model.groups.size() - 1) begin
        continue;
      end
      index_read(k, group, record);
      if (record !== model.records[group]) begin
        fail($sformatf("case %s: record %0d is 0x%016h, the model 0x%016h", name, group, record, model.records[group]));
      end
    end
  endtask

  task automatic run_vectors();
    string     names [PARTS];
    ref_stream model [PARTS];
    int        lines [PARTS];
    bit [33:0] base [PARTS];

    names = '{"mixed", "r1", "mixed", "r1"};
    for (int k = 0; k < PARTS; k++) begin
      set_fast(k);
      hub[k].set_timing(0, 4, 1, 3, 0, 2);
      load_case(names[k], model[k], lines[k]);
      vector_meta_units[k] = int'(vector_meta[1]);
      case_lines[k].delete();
      for (int line_index = 0; line_index < lines[k]; line_index++) begin
        case_lines[k].push_back(vector_packed[line_index]);
      end
      base[k] = random_base();
    end
    if (error_count > 0) begin
      return;
    end

    // Partitions 2 and 3 restore the model's streams from its lines and records
    for (int k = 2; k < PARTS; k++) begin
      for (int line_index = 0; line_index < lines[k]; line_index++) begin
        hub[k].memory[base[k] + 34'(line_index)] = case_lines[k][line_index];
      end
      for (int group = 0; group < model[k].groups.size(); group++) begin
        index_write(k, group, model[k].records[group]);
      end
      model[k].units.delete();
      for (int unit_index = 0; unit_index < vector_meta_units[k]; unit_index++) begin
        model[k].units.push_back(4'd0);
      end
    end

    // Partitions 0 and 1 save the model's input groups
    fork
      begin
        start_save(0, base[0], model[0].groups);
        check_case_save(0, names[0], base[0], model[0], lines[0], 1);
      end
      begin
        start_save(1, base[1], model[1].groups);
        check_case_save(1, names[1], base[1], model[1], lines[1], 1);
      end
      restore_stream_on(2, base[2], model[2]);
      restore_stream_on(3, base[3], model[3]);
    join

    // The model's stream of 512 groups, saved on partition 2
    load_case("long", model[2], lines[2]);
    vector_meta_units[2] = int'(vector_meta[1]);
    case_lines[2].delete();
    for (int line_index = 0; line_index < lines[2]; line_index++) begin
      case_lines[2].push_back(vector_packed[line_index]);
    end
    if (error_count > 0) begin
      return;
    end
    start_save(2, base[2], model[2].groups);
    check_case_save(2, "long", base[2], model[2], lines[2], 16);
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================

  task automatic random_partition(int k, int operations);
    ref_stream     last_stream;
    bit [33:0]     last_base;
    data_generator generator;
    group_t        groups[$];
    int            length;
    last_stream = null;
    for (int operation = 0; operation < operations; operation++) begin
      hub[k].set_timing(random.range(0, 2), random.range(2, 30), random.range(0, 3), random.range(3, 12),
                        random.range(0, 2), random.range(2, 20));
      source[k].valid_percent = random.range(20, 100);
      sink[k].ready_percent = random.range(20, 100);
      if (last_stream == null || random.percent(50)) begin
        generator = new();
        for (int kind = 0; kind < KIND_COUNT; kind++) begin
          generator.weight[kind] = random.range(0, 4);
        end
        generator.weight[KIND_RANDOM] += 1;
        generator.escape_percent = random.range(0, 30);
        length = random.percent(15) ? random.range(1, 3) : random.range(4, 36);
        groups.delete();
        for (int index = 0; index < length; index++) begin
          groups.push_back(generator.next_group());
        end
        last_base = random_base();
        save_stream_on(k, last_base, groups, random.percent(30) ? 1 : 0);
        last_stream = save_stream[k];
      end else begin
        restore_stream_on(k, last_base, last_stream);
      end
    end
  endtask

  task automatic run_random();
    fork
      random_partition(0, 10);
      random_partition(1, 10);
      random_partition(2, 10);
      random_partition(3, 10);
    join
  endtask

  // ==========================================================================
  // Run: restore_tail, also part of the run lengths
  // ==========================================================================

  // A restore that leaves rows of its stream unused, then a save or a
  // restore of another stream with no reset between. The stream is
  // +zero_groups=Z zero groups and 20 RAW groups. +groups=G of them are
  // restored (all by default), RESTORE_UNITS is +extra_rows=R rows above the
  // stream's units, and +then=save or +then=restore picks what follows.
  // Without any of these the run takes its six cases in turn.
  //
  // A zero group ahead puts each RAW group across two rows, so that the last
  // group issues with the prefetch window full and a single extra row is left
  // in the ring. Without it the window takes the first extra row before the
  // last group issues, and only a second one is left. With LANES = 4 the
  // buffer's 3-row queue takes up to three more rows, so that more extra
  // rows are needed there to leave one in the ring.
  //
  // Rows left in the ring can be read again in a loop of three cycles, and a
  // start that meets no read in flight shows nothing. The restore and what
  // follows it are therefore run three times, with the next start 0, 1 and
  // 2 axi_clk cycles later, which meets each phase of the loop once.
  localparam int        TAIL_PART        = 3;
  localparam bit [33:0] TAIL_BASE        = 34'h5000;
  localparam bit [33:0] TAIL_NEXT_BASE   = 34'h6000;
  localparam bit [33:0] TAIL_SAVE_BASE   = 34'h7000;
  localparam int        TAIL_GROUPS      = 20;
  localparam int        TAIL_NEXT_GROUPS = 10;
  localparam int        TAIL_SAVE_GROUPS = 30;
  localparam int        TAIL_OFFSETS     = 3;

  function automatic line_t random_line();
    line_t value;
    for (int index = 0; index < 16; index++) begin
      value[32*index +: 32] = random.next();
    end
    return value;
  endfunction

  function automatic ref_stream stream_of(group_t groups[$]);
    ref_stream stream;
    stream = new();
    foreach (groups[index]) begin
      stream.add(groups[index]);
    end
    return stream;
  endfunction

  // The stream's lines go straight into the hub's memory, followed by
  // random lines up to the given count, and its first records into the index
  task automatic place_stream(int k, bit [33:0] base, ref_stream stream, int lines, int records);
    for (int index = 0; index < lines; index++) begin
      hub[k].memory[base + 34'(index)] = (index < stream.line_count()) ? stream.line(index) : random_line();
    end
    for (int group = 0; group < records; group++) begin
      index_write(k, group, stream.records[group]);
    end
  endtask

  task automatic restore_tail(int groups, int zero_groups, int extra_rows, string follow);
    int        k;
    int        units;
    ref_stream stream;
    ref_stream next_stream;
    group_t    stream_groups[$];
    group_t    save_groups[$];

    k = TAIL_PART;
    set_fast(k);
    hub[k].set_timing(4, 4, 4, 4, 3, 3);
    wait_credits(k, FULL_CREDITS, 200);

    // 20 RAW groups, 5,120 units in 40 lines without zero groups
    for (int index = 0; index < zero_groups; index++) begin
      stream_groups.push_back('0);
    end
    stream_groups = {stream_groups, raw_groups(TAIL_GROUPS)};
    stream = stream_of(stream_groups);
    if (stream.mode_count[RAW] != SECTORS * TAIL_GROUPS) begin
      fail($sformatf("%0d RAW sectors in the stream, expected %0d", stream.mode_count[RAW], SECTORS * TAIL_GROUPS));
    end
    if (groups < 0) begin
      groups = stream.group_count();
    end
    units = stream.unit_count() + extra_rows * ROW_UNITS;

    for (int offset = 0; offset < TAIL_OFFSETS; offset++) begin
      $display("NOTE partition %0d: restore of %0d of %0d groups with RESTORE_UNITS %0d, then a %s %0d axi_clk cycles on (error count %0d)",
               k, groups, stream.group_count(), units, follow, offset, error_count);
      place_stream(k, TAIL_BASE, stream, restore_lines(units), groups);
      restore_stream_on(k, TAIL_BASE, stream, units, groups);
      if (follow == "restore") begin
        next_stream = stream_of(mixed_groups(TAIL_NEXT_GROUPS));
        place_stream(k, TAIL_NEXT_BASE, next_stream, next_stream.line_count(), next_stream.group_count());
      end
      repeat (offset) @(posedge axi_clk);

      if (follow == "save") begin
        save_groups = mixed_groups(TAIL_SAVE_GROUPS);
        save_stream_on(k, TAIL_SAVE_BASE, save_groups, 1);
        restore_stream_on(k, TAIL_SAVE_BASE, save_stream[k]);
      end else begin
        restore_stream_on(k, TAIL_NEXT_BASE, next_stream);
      end
      wait_credits(k, FULL_CREDITS, 400);
    end
  endtask

  // One case from +groups, +zero_groups, +extra_rows and +then, or else
  // every case in turn
  task automatic run_restore_tail();
    int    groups;
    int    zero_groups;
    int    extra_rows;
    string follow;
    bit    one_case;
    one_case = 0;
    groups = -1;
    zero_groups = 0;
    extra_rows = 0;
    follow = "save";
    one_case |= $value$plusargs("groups=%d", groups);
    one_case |= $value$plusargs("zero_groups=%d", zero_groups);
    one_case |= $value$plusargs("extra_rows=%d", extra_rows);
    one_case |= $value$plusargs("then=%s", follow);
    if (follow != "save" && follow != "restore") begin
      fail($sformatf("+then=%s, expected save or restore", follow));
      return;
    end
    if (one_case) begin
      restore_tail(groups, zero_groups, extra_rows, follow);
    end else begin
      restore_tail(1, 0, 0, "save");
      restore_tail(1, 0, 0, "restore");
      restore_tail(8, 0, 0, "save");
      restore_tail(-1, 1, 1, "restore");
      restore_tail(-1, 0, 2, "save");
      restore_tail(-1, 0, 6, "restore");
    end
  endtask

  // ==========================================================================
  // Run: early_credits, also part of the run credits
  // ==========================================================================

  // The hub returns each read-request credit one cycle after the request,
  // so the lines in flight are bounded by the read latency and the ring,
  // not by the 16 credits
  localparam int EARLY_PART        = 2;
  localparam int EARLY_GROUPS      = 60;
  localparam int EARLY_LATENCY     = 40;
  localparam int EARLY_ROUNDS      = 6;
  localparam int EARLY_NEXT_GROUPS = 8;

  // Restore with the most lines due at the hub at any one time
  task automatic restore_counting_due(int k, bit [33:0] base, ref_stream stream, int units, output int most_due);
    bit restoring;
    most_due = 0;
    restoring = 1;
    fork
      begin
        restore_stream_on(k, base, stream, units);
        restoring = 0;
      end
      while (restoring) begin
        @(posedge clk);
        if (hub[k].lines_due() > most_due) begin
          most_due = hub[k].lines_due();
        end
      end
    join
  endtask

  task automatic run_early_credits();
    int        k;
    int        units;
    int        extra_rows;
    int        most_due;
    bit [33:0] base;
    ref_stream stream;
    ref_stream next_stream;

    k = EARLY_PART;
    set_fast(k);
    wait_credits(k, FULL_CREDITS, 200);

    // 60 RAW groups with every response 40 cycles after its request
    hub[k].set_timing(0, 2, EARLY_LATENCY, EARLY_LATENCY, 1, 1, 1);
    stream = stream_of(raw_groups(EARLY_GROUPS));
    base = random_base();
    place_stream(k, base, stream, stream.line_count(), stream.group_count());
    restore_counting_due(k, base, stream, stream.unit_count(), most_due);
    $display("NOTE partition %0d: %0d RAW groups restored with up to %0d lines due", k, EARLY_GROUPS, most_due);
    if (most_due <= 32) begin
      fail($sformatf("partition %0d: at most %0d lines due, so no more than 32 requests were ever in flight", k, most_due));
    end
    wait_credits(k, FULL_CREDITS, 400);

    // Restores 40 to 60 rows longer than their streams of 2 to 6 groups,
    // each followed by a restore of another stream with slower credits
    for (int round = 0; round < EARLY_ROUNDS; round++) begin
      hub[k].set_timing(0, 2, 29, 32, 1, 1, 1);
      stream = stream_of(mixed_groups(random.range(2, 6)));
      extra_rows = random.range(40, 60);
      units = stream.unit_count() + extra_rows * ROW_UNITS;
      base = random_base();
      place_stream(k, base, stream, restore_lines(units), stream.group_count());
      restore_counting_due(k, base, stream, units, most_due);
      $display("NOTE partition %0d: %0d groups restored with RESTORE_UNITS %0d, up to %0d lines due (error count %0d)",
               k, stream.group_count(), units, most_due, error_count);

      hub[k].set_timing(0, 2, 1, 4, 0, 2);
      next_stream = stream_of(mixed_groups(EARLY_NEXT_GROUPS));
      base = random_base();
      place_stream(k, base, next_stream, next_stream.line_count(), next_stream.group_count());
      restore_stream_on(k, base, next_stream);
    end
    wait_credits(k, FULL_CREDITS, 400);
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  task automatic end_run();
    if (error_count == 0) begin
      $display("NOTE run %s ended at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("NOTE run %s: %0d errors, the first at cycle %0d", test_name, error_count, first_error_cycle);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Each run is a process of its own, started once the bring-up has passed.
  // The simulator builds every task into each process that calls it, so one
  // process that called every run became a single function of 519,000 lines
  // of C++ that took over an hour to compile with -O1 (the ECO's mutant
  // bench, which timed out the CI run of commit 612a1d4); split, the largest
  // is 165,000 lines, and the bench builds in about six minutes.
  bit bench_ready = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("trace=%d", trace_part)) begin
      trace_part = -1;
    end
    random = new(64'(seed));
    for (int k = 0; k < PARTS; k++) begin
      hub[k] = new(k);
      source[k] = new(k);
      sink[k] = new(k);
      save_armed[k] = 0;
      save_active[k] = 0;
      restore_active[k] = 0;
    end
    watchdog_cycles = 200000;
    checks_armed = 0;
    axi_busy = 0;
    axi_reset_active = 0;
    core_reset_count = 0;
    core_reset_cycles = 0;
    core_run_cycles = 0;
    axi_reset_cycles = 0;

    bring_up();
    case (test_name)
      "workload", "latency", "resets", "credits", "roundtrip", "lengths", "registers", "vectors", "random", "restore_tail", "early_credits":
        bench_ready = 1;
      default: begin
        fail($sformatf("no run named %s", test_name));
        wait_clk(20);
        end_run();
      end
    endcase
  end

  initial begin
    wait (bench_ready);
    if (test_name == "workload") begin
      run_workload();
      wait_clk(20);
      end_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "latency") begin
      run_latency();
      wait_clk(20);
      end_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "resets") begin
      run_resets();
      wait_clk(20);
      end_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "credits") begin
      run_credits();
      run_early_credits();
      wait_clk(20);
      end_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "roundtrip") begin
      run_roundtrip();
      wait_clk(20);
      end_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "lengths") begin
      run_lengths();
      run_restore_tail();
      wait_clk(20);
      end_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "registers") begin
      run_registers();
      wait_clk(20);
      end_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "vectors") begin
      run_vectors();
      wait_clk(20);
      end_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "random") begin
      run_random();
      wait_clk(20);
      end_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "restore_tail") begin
      run_restore_tail();
      wait_clk(20);
      end_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "early_credits") begin
      run_early_credits();
      wait_clk(20);
      end_run();
    end
  end

endmodule
