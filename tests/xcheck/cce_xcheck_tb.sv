// ============================================================================
// cce_xcheck_tb.sv
// Four-state check of the top's control outputs after reset
// ============================================================================

module cce_xcheck_tb;

  timeunit 1ps;
  timeprecision 10fs;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam realtime CLK_PERIOD   = 666.7ps;
  localparam int      CORE_RESET   = 16;
  localparam int      AXI_RESET    = 8;
  localparam int      SETTLE_AXI   = 12;
  localparam int      AFTER_ACCESS = 128;
  localparam int      CHECK_CYCLES = 256;
  localparam int      WAIT_LIMIT   = 64;
  localparam int      REPORT_LIMIT = 20;

  localparam logic [15:0] ADDR_ID      = 16'h0000;
  localparam logic [15:0] ADDR_SCRATCH = 16'h0008;
  localparam logic [31:0] ID_VALUE     = 32'h4343_4501;
  localparam logic [31:0] SCRATCH_DATA = 32'hA5C3_0F96;
  localparam logic [1:0]  RESP_OKAY    = 2'b00;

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
  // Clocks
  // ==========================================================================

  // axi_clk toggles on every rising edge of clk, so its rising edges fall
  // on every second one
  initial begin
    clk     = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2);
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #(CLK_PERIOD / 2);
      clk     = 1'b0;
    end
  end

  int clk_cycle = 0;
  int axi_cycle = 0;

  always @(posedge clk) begin
    clk_cycle++;
  end

  always @(posedge axi_clk) begin
    axi_cycle++;
  end

  // ==========================================================================
  // Idle inputs
  // ==========================================================================

  // Every input is defined from time zero and changes only at a falling
  // edge of clk, away from the rising edges of both clocks
  initial begin
    rst_n             = 1'b0;
    axi_rst_n         = 1'b0;
    net_save_valid    = '0;
    net_save_last     = '0;
    net_save_data     = '0;
    net_restore_ready = '0;
    mf_wr_credit      = '0;
    mf_rd_req_credit  = '0;
    mf_rd_resp_valid  = '0;
    mf_rd_resp_data   = '0;
    s_axi_awvalid     = 1'b0;
    s_axi_awaddr      = '0;
    s_axi_awprot      = '0;
    s_axi_wvalid      = 1'b0;
    s_axi_wdata       = '0;
    s_axi_wstrb       = '0;
    s_axi_bready      = 1'b0;
    s_axi_arvalid     = 1'b0;
    s_axi_araddr      = '0;
    s_axi_arprot      = '0;
    s_axi_rready      = 1'b0;
    scan_en           = 1'b0;
    test_mode         = 1'b0;
    scan_in           = '0;
  end

  // ==========================================================================
  // Unknown-value monitor
  // ==========================================================================

  int  errors    = 0;
  int  samples   = 0;
  bit  checking  = 1'b0;
  int  check_end = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("XCHECK ERROR at %0.2f ps, clk cycle %0d: %s", $realtime, clk_cycle, text);
    end
  endfunction

  function automatic void check_known(string name, logic [35:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        fail($sformatf("%s[%0d] is %b", name, bit_index, value[bit_index]));
      end
    end
  endfunction

  logic [64:0] control_outputs;
  int          last_unknown_cycle = -1;

  assign control_outputs = {net_save_ready, net_restore_valid, net_restore_last, mf_wr_valid, mf_link_up,
                            mf_rd_req_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                            s_axi_rvalid, scan_out};

  // Sampled three quarters into every clk cycle, where the inputs have
  // settled and both phases of axi_clk are seen
  always @(negedge clk) begin
    #(CLK_PERIOD / 4);
    if ($isunknown(control_outputs)) begin
      last_unknown_cycle = clk_cycle;
    end
    if (checking) begin
      samples++;
      check_known("net_save_ready",    36'(net_save_ready),    4);
      check_known("net_restore_valid", 36'(net_restore_valid), 4);
      check_known("net_restore_last",  36'(net_restore_last),  4);
      check_known("mf_wr_valid",       36'(mf_wr_valid),       4);
      check_known("mf_link_up",        36'(mf_link_up),        4);
      check_known("mf_rd_req_valid",   36'(mf_rd_req_valid),   4);
      check_known("s_axi_awready",     36'(s_axi_awready),     1);
      check_known("s_axi_wready",      36'(s_axi_wready),      1);
      check_known("s_axi_bvalid",      36'(s_axi_bvalid),      1);
      check_known("s_axi_arready",     36'(s_axi_arready),     1);
      check_known("s_axi_rvalid",      36'(s_axi_rvalid),      1);
      check_known("scan_out",          scan_out,               36);

      // Responses are judged only while they are offered
      if (s_axi_bvalid === 1'b1) begin
        check_known("s_axi_bresp", 36'(s_axi_bresp), 2);
      end
      if (s_axi_rvalid === 1'b1) begin
        check_known("s_axi_rresp", 36'(s_axi_rresp), 2);
        check_known("s_axi_rdata", 36'(s_axi_rdata), 32);
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite accesses
  // ==========================================================================

  // Handshakes are sampled at the falling edge of clk just before a rising
  // edge of axi_clk, and inputs change at the falling edge just after it.
  // Sampling at the rising edge itself would race with the flip-flop models
  // of a netlist.
  task automatic before_axi_edge();
    @(negedge axi_clk);
    @(negedge clk);
  endtask

  task automatic after_axi_edge();
    @(posedge axi_clk);
    @(negedge clk);
  endtask

  // Address and data are offered together, and each is held until taken
  task automatic axi_write(logic [15:0] address, logic [31:0] data, output logic [1:0] response);
    bit address_taken = 1'b0;
    bit data_taken    = 1'b0;
    bit answered      = 1'b0;
    int waited        = 0;

    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_bready  = 1'b1;
    response      = 2'bxx;
    while (!answered) begin
      if (++waited > WAIT_LIMIT) begin
        fail("write not answered");
        break;
      end
      before_axi_edge();
      if (s_axi_awvalid && s_axi_awready === 1'b1) address_taken = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)   data_taken = 1'b1;
      if (address_taken && data_taken && s_axi_bvalid === 1'b1) begin
        answered = 1'b1;
        response = s_axi_bresp;
      end
      after_axi_edge();
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken)    s_axi_wvalid = 1'b0;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
  endtask

  task automatic axi_read(logic [15:0] address, output logic [1:0] response, output logic [31:0] data);
    bit address_taken = 1'b0;
    bit answered      = 1'b0;
    int waited        = 0;

    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    s_axi_rready  = 1'b1;
    response      = 2'bxx;
    data          = 'x;
    while (!answered) begin
      if (++waited > WAIT_LIMIT) begin
        fail("read not answered");
        break;
      end
      before_axi_edge();
      if (s_axi_arvalid && s_axi_arready === 1'b1) address_taken = 1'b1;
      if (address_taken && s_axi_rvalid === 1'b1) begin
        answered = 1'b1;
        response = s_axi_rresp;
        data     = s_axi_rdata;
      end
      after_axi_edge();
      if (address_taken) s_axi_arvalid = 1'b0;
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [1:0]  response;
    logic [31:0] read_data;

    // Both resets for their minimum lengths, released together at a
    // falling edge of clk while axi_clk is low
    fork
      begin
        repeat (CORE_RESET) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (AXI_RESET) @(posedge axi_clk);
        @(negedge axi_clk);
        @(negedge clk);
        axi_rst_n = 1'b1;
      end
    join
    $display("XCHECK reset released at clk cycle %0d, axi_clk cycle %0d", clk_cycle, axi_cycle);
    checking  = 1'b1;
    check_end = clk_cycle + CHECK_CYCLES;

    // Past the window in which the bridge still sees the core reset
    repeat (SETTLE_AXI) after_axi_edge();

    axi_write(ADDR_SCRATCH, SCRATCH_DATA, response);
    $display("XCHECK write SCRATCH at clk cycle %0d: bresp %b", clk_cycle, response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("write of SCRATCH answered %b", response));
    end

    axi_read(ADDR_SCRATCH, response, read_data);
    $display("XCHECK read SCRATCH at clk cycle %0d: rresp %b rdata %h", clk_cycle, response, read_data);
    if (response !== RESP_OKAY || read_data !== SCRATCH_DATA) begin
      fail($sformatf("read of SCRATCH answered %b with %h, expected %b with %h",
                     response, read_data, RESP_OKAY, SCRATCH_DATA));
    end

    axi_read(ADDR_ID, response, read_data);
    $display("XCHECK read ID at clk cycle %0d: rresp %b rdata %h", clk_cycle, response, read_data);
    if (response !== RESP_OKAY || read_data !== ID_VALUE) begin
      fail($sformatf("read of ID answered %b with %h, expected %b with %h",
                     response, read_data, RESP_OKAY, ID_VALUE));
    end

    // The check runs on for at least AFTER_ACCESS cycles past the last access
    if (check_end < clk_cycle + AFTER_ACCESS) begin
      check_end = clk_cycle + AFTER_ACCESS;
    end
    wait (clk_cycle >= check_end);
    @(posedge clk);

    if (samples < CHECK_CYCLES) begin
      fail($sformatf("only %0d samples taken", samples));
    end
    $display("XCHECK control outputs last unknown in clk cycle %0d", last_unknown_cycle);
    $display("XCHECK %0d clk cycles sampled after reset, %0d faults", samples, errors);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(CLK_PERIOD * 4000);
    $error("XCHECK FAIL: watchdog after 4000 clk cycles");
    $finish;
  end

endmodule
