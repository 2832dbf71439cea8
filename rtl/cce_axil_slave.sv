// ============================================================================
// cce_axil_slave.sv
// AXI4-Lite slave and address decode
// ============================================================================

module cce_axil_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // Access to the core domain
  output logic        access_valid,
  output logic        access_write,
  output logic [15:2] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  logic        aw_full;
  logic [15:2] aw_addr;
  logic        w_full;
  logic [31:0] w_data;
  logic        w_strobe_all;
  logic        ar_full;
  logic [15:2] ar_addr;
  logic        read_active;
  logic        b_valid;
  logic [1:0]  b_resp;
  logic        r_valid;
  logic [1:0]  r_resp;
  logic [31:0] r_data;

  // ==========================================================================
  // Channel handshakes
  // ==========================================================================

  // Every ready and valid output follows the synchronized reset at once
  assign s_axi_awready = axi_rst_n & !aw_full;
  assign s_axi_wready  = axi_rst_n & !w_full;
  assign s_axi_arready = axi_rst_n & !ar_full;
  assign s_axi_bvalid  = axi_rst_n & b_valid;
  assign s_axi_rvalid  = axi_rst_n & r_valid;
  assign s_axi_bresp   = b_resp;
  assign s_axi_rresp   = r_resp;
  assign s_axi_rdata   = r_data;

  logic aw_take;
  logic w_take;
  logic ar_take;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take  = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;

  // ==========================================================================
  // Access selection
  // ==========================================================================

  // A read that has started keeps the port until it is answered, so a write
  // that completes meanwhile cannot change the access under the bridge.
  logic response_free;
  logic write_ready;
  logic read_ready;
  logic selected;

  assign response_free = !b_valid & !r_valid;
  assign write_ready   = aw_full & w_full & !read_active;
  assign read_ready    = ar_full & !write_ready;
  assign selected      = response_free & (write_ready | read_ready);

  assign access_write = write_ready;
  assign access_addr  = write_ready ? aw_addr : ar_addr;
  assign access_wdata = w_data;

  // Address decode
  logic in_top;
  logic in_partition;
  logic in_index;
  logic decode_error;
  logic strobe_error;
  logic local_answer;
  logic answer;

  assign in_top       = access_addr[15:8] == 8'h00;
  assign in_partition = access_addr[15:10] == 6'b0001_00;
  assign in_index     = access_addr[15:14] == 2'b10;
  assign decode_error = !(in_top | in_partition | in_index);

  // The index banks have no write mask, so a partial write of a record word
  // is refused rather than merged.
  assign strobe_error = write_ready & in_index & !w_strobe_all;

  assign local_answer = selected & (decode_error | strobe_error);
  assign access_valid = selected & !decode_error & !strobe_error;
  assign answer       = local_answer | access_done;

  // Response code and read data
  logic [1:0]  answer_resp;
  logic [31:0] answer_rdata;

  always_comb begin
    if (decode_error) begin
      answer_resp = RESP_DECERR;
    end else if (strobe_error | access_error) begin
      answer_resp = RESP_SLVERR;
    end else begin
      answer_resp = RESP_OKAY;
    end
  end

  assign answer_rdata = (local_answer | access_error) ? 32'h0 : access_rdata;

  // ==========================================================================
  // Control state
  // ==========================================================================

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_full     <= 1'b0;
      w_full      <= 1'b0;
      ar_full     <= 1'b0;
      read_active <= 1'b0;
      b_valid     <= 1'b0;
      b_resp      <= RESP_OKAY;
      r_valid     <= 1'b0;
      r_resp      <= RESP_OKAY;
    end else begin
      // Address and data holding
      if (aw_take) begin
        aw_full <= 1'b1;
      end else if (answer & write_ready) begin
        aw_full <= 1'b0;
      end

      if (w_take) begin
        w_full <= 1'b1;
      end else if (answer & write_ready) begin
        w_full <= 1'b0;
      end

      if (ar_take) begin
        ar_full <= 1'b1;
      end else if (answer & read_ready) begin
        ar_full <= 1'b0;
      end

      if (answer) begin
        read_active <= 1'b0;
      end else if (selected & read_ready) begin
        read_active <= 1'b1;
      end

      // Write response
      if (answer & write_ready) begin
        b_valid <= 1'b1;
        b_resp  <= answer_resp;
      end else if (s_axi_bready) begin
        b_valid <= 1'b0;
      end

      // Read response
      if (answer & read_ready) begin
        r_valid <= 1'b1;
        r_resp  <= answer_resp;
      end else if (s_axi_rready) begin
        r_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Holding registers
  // ==========================================================================

  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      aw_addr <= s_axi_awaddr[15:2];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (w_take) begin
      w_data       <= s_axi_wdata;
      w_strobe_all <= &s_axi_wstrb;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (ar_take) begin
      ar_addr <= s_axi_araddr[15:2];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (answer & read_ready) begin
      r_data <= answer_rdata;
    end
  end

endmodule
