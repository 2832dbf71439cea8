// ============================================================================
// cce_fabric_read.sv
// Line requests and row assembly from the fabric
// ============================================================================

module cce_fabric_read
  import cce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  restore_start,
  input  logic [ADDR_BITS-1:0]  restore_base,
  input  logic [9:0]            restore_rows,

  output logic                  mf_rd_req_valid,
  output logic [ADDR_BITS-1:0]  mf_rd_req_addr,
  input  logic                  mf_rd_req_credit,
  input  logic                  mf_rd_resp_valid,
  input  logic [LINE_BITS-1:0]  mf_rd_resp_data,

  output logic                  fill_valid,
  output logic [GROUP_BITS-1:0] fill_data,
  input  logic                  fill_taken,

  output logic [4:0]            read_credits,
  output logic                  restore_filled
);

  // Lines that the ring can hold
  localparam int RING_LINES = 2 * RING_ROWS;

  // ==========================================================================
  // Credits
  // ==========================================================================

  logic       credit_q;
  logic [4:0] credits_in_hand;
  logic       request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= mf_rd_req_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_in_hand <= '0;
    end else begin
      credits_in_hand <= credits_in_hand + {4'd0, credit_q} - {4'd0, request};
    end
  end

  assign read_credits = credits_in_hand;

  // ==========================================================================
  // Request schedule
  // ==========================================================================

  logic [10:0] lines_left;
  // A credit may come back before its response, so every line that the ring
  // can hold may be in flight at once.
  logic [9:0]  lines_in_flight;
  logic [9:0]  lines_held;
  logic        response;
  logic        first_request;

  // A line is held from its request until its row enters the unpacker, so
  // the ring always has room for every response.
  assign request = (lines_left != '0)
                && ((credits_in_hand != '0) || credit_q)
                && (lines_held != 10'(RING_LINES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines_left <= '0;
    end else if (restore_start) begin
      lines_left <= {restore_rows, 1'b0};
    end else if (request) begin
      lines_left <= lines_left - 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines_in_flight <= '0;
    end else begin
      lines_in_flight <= lines_in_flight + {9'd0, request} - {9'd0, response};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines_held <= '0;
    end else if (restore_start) begin
      lines_held <= '0;
    end else begin
      lines_held <= lines_held + {9'd0, request} - {8'd0, fill_taken, 1'b0};
    end
  end

  assign restore_filled = (lines_left == '0) && (lines_in_flight == '0);

  // ==========================================================================
  // Request pin registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mf_rd_req_valid <= 1'b0;
    end else begin
      mf_rd_req_valid <= request;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_request <= 1'b1;
    end else if (restore_start) begin
      first_request <= 1'b1;
    end else if (request) begin
      first_request <= 1'b0;
    end
  end

  // The address register holds the line just requested
  always_ff @(posedge clk) begin
    if (restore_start) begin
      mf_rd_req_addr <= restore_base;
    end else if (request) begin
      mf_rd_req_addr <= mf_rd_req_addr + {{(ADDR_BITS-1){1'b0}}, !first_request};
    end
  end

  // ==========================================================================
  // Response pin register and row assembly
  // ==========================================================================

  logic [LINE_BITS-1:0] response_data;
  logic [LINE_BITS-1:0] low_half;
  logic                 high_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response <= 1'b0;
    end else begin
      response <= mf_rd_resp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_data <= mf_rd_resp_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_next <= 1'b0;
    end else if (restore_start) begin
      high_next <= 1'b0;
    end else if (response) begin
      high_next <= !high_next;
    end
  end

  always_ff @(posedge clk) begin
    if (response && !high_next) begin
      low_half <= response_data;
    end
  end

  assign fill_valid = response && high_next;
  assign fill_data  = {response_data, low_half};

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(response && lines_in_flight == '0));
      assert (!(credit_q && credits_in_hand == 5'(READ_CREDITS)));
    end
  end

endmodule
