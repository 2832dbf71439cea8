// ============================================================================
// cce_restore_egress.sv
// Restore port register, stall hold and stream end
// ============================================================================

module cce_restore_egress
  import cce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  gate_test,

  // Control
  input  logic                  restore_start,
  input  logic [9:0]            restore_groups,
  output logic                  restore_active,
  output logic                  restore_end,

  // Beats from the lanes
  input  logic                  beat_valid,
  input  logic [GROUP_BITS-1:0] beat_data,
  input  logic [GROUP_BITS-1:0] held_data,
  output logic                  advance,

  // Network restore stream
  output logic                  net_restore_valid,
  input  logic                  net_restore_ready,
  output logic                  net_restore_last,
  output logic [GROUP_BITS-1:0] net_restore_data
);

  // ==========================================================================
  // Beat count
  // ==========================================================================

  logic       held;
  logic       held_last;
  logic       take;
  logic       take_last;
  logic [9:0] beats_left;

  // The pipeline moves only while no beat is held, so a beat that it offers
  // is always taken and the stall comes from a register.
  assign advance   = !held;
  assign take      = beat_valid && advance;
  assign take_last = (beats_left == 10'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= '0;
    end else if (restore_start) begin
      beats_left <= restore_groups;
    end else if (take) begin
      beats_left <= beats_left - 10'd1;
    end
  end

  // ==========================================================================
  // Port register
  // ==========================================================================

  // net_restore_ready is used in its own cycle only here. A beat taken while
  // the port holds the previous one waits in the lanes' reference registers,
  // which the stall keeps unchanged, and follows from there.
  logic port_free;

  assign port_free = !net_restore_valid || net_restore_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      net_restore_valid <= 1'b0;
      net_restore_last  <= 1'b0;
      held              <= 1'b0;
    end else if (port_free) begin
      net_restore_valid <= held || take;
      net_restore_last  <= held ? held_last : take_last;
      held              <= 1'b0;
    end else if (take) begin
      held              <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      held_last <= take_last;
    end
  end

  // The data register has a clock gate of its own, because net_restore_ready
  // would else steer 1024 multiplexers within the port budget. Its enable
  // meets one gate, and the register takes the held beat or the new one.
  logic load_data;
  logic data_clk;

  assign load_data = port_free && (held || take);

  cce_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load_data || !rst_n),
    .test_enable (gate_test),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    net_restore_data <= held ? held_data : beat_data;
  end

  // ==========================================================================
  // Stream end
  // ==========================================================================

  assign restore_end = net_restore_valid && net_restore_ready && net_restore_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restore_active <= 1'b0;
    end else if (restore_start) begin
      restore_active <= 1'b1;
    end else if (restore_end) begin
      restore_active <= 1'b0;
    end
  end

endmodule
