// ============================================================================
// cce_fabric_write.sv
// Row drain to the fabric write channel
// ============================================================================

module cce_fabric_write
  import cce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  save_start,
  input  logic [ADDR_BITS-1:0]  save_base,

  input  logic                  drain_commit,
  output logic                  drain_credit_ok,
  input  logic                  drain_valid,
  input  logic                  drain_from_ring,
  input  logic [GROUP_BITS-1:0] window_data,
  input  logic [GROUP_BITS-1:0] ring_data,
  input  logic                  drain_last,

  output logic                  mf_wr_valid,
  output logic [ADDR_BITS-1:0]  mf_wr_addr,
  output logic [LINE_BITS-1:0]  mf_wr_data,
  input  logic                  mf_wr_credit,

  output logic [4:0]            write_credits,
  output logic                  save_drained
);

  // ==========================================================================
  // Credits
  // ==========================================================================

  logic       credit_q;
  logic [4:0] credits_in_hand;
  logic [4:0] credits_spare;
  logic       line_send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= mf_wr_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_in_hand <= '0;
    end else begin
      credits_in_hand <= credits_in_hand + {4'd0, credit_q} - {4'd0, line_send};
    end
  end

  // Two credits are set aside when a row is committed, up to two cycles
  // before it arrives, so both of its lines leave without a wait.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_spare <= '0;
    end else begin
      credits_spare <= credits_spare + {4'd0, credit_q} - {3'd0, drain_commit, 1'b0};
    end
  end

  // A credit counts from the cycle after its pulse, in its pin register
  assign drain_credit_ok = |credits_spare[4:1] || (credits_spare[0] && credit_q);
  assign write_credits   = credits_in_hand;

  // ==========================================================================
  // Line sequence
  // ==========================================================================

  logic [LINE_BITS-1:0] high_half;
  logic                 high_pending;
  logic                 high_last;
  logic                 last_sent;

  assign line_send = drain_valid | high_pending;

  // The high half is read only in the cycle after a row arrives, so its
  // register loads in every cycle.
  always_ff @(posedge clk) begin
    high_half <= drain_from_ring ? ring_data[GROUP_BITS-1:LINE_BITS]
                                 : window_data[GROUP_BITS-1:LINE_BITS];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_pending <= 1'b0;
      high_last    <= 1'b0;
    end else begin
      high_pending <= drain_valid;
      if (drain_valid) begin
        high_last <= drain_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_sent <= 1'b0;
    end else if (save_start) begin
      last_sent <= 1'b0;
    end else if (high_pending && high_last) begin
      last_sent <= 1'b1;
    end
  end

  assign save_drained = last_sent && (credits_in_hand == 5'(WRITE_CREDITS));

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic first_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mf_wr_valid <= 1'b0;
    end else begin
      mf_wr_valid <= line_send;
    end
  end

  always_ff @(posedge clk) begin
    if (!drain_valid) begin
      mf_wr_data <= high_half;
    end else if (drain_from_ring) begin
      mf_wr_data <= ring_data[LINE_BITS-1:0];
    end else begin
      mf_wr_data <= window_data[LINE_BITS-1:0];
    end
  end

  // The address register holds the line just sent, so it steps before every
  // line but the first of a stream.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_line <= 1'b1;
    end else if (save_start) begin
      first_line <= 1'b1;
    end else if (line_send) begin
      first_line <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (save_start) begin
      mf_wr_addr <= save_base;
    end else if (line_send) begin
      mf_wr_addr <= mf_wr_addr + {{(ADDR_BITS-1){1'b0}}, !first_line};
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

`ifndef SYNTHESIS
  // A netlist run from a random or all-ones start state can show the reset as
  // released before any clock edge has cleared the registers, so the checks
  // are armed only once a clock edge has seen reset.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(drain_valid && high_pending));
      assert (!(drain_commit && !drain_credit_ok));
      assert (!(credit_q && credits_in_hand == 5'(WRITE_CREDITS)));
    end
  end
`endif

endmodule
