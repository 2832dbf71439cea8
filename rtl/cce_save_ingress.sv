// ============================================================================
// cce_save_ingress.sv
// Save port registers, skid buffer and group limit
// ============================================================================

module cce_save_ingress
  import cce_pkg::*;
#(
  parameter  int LANES = cce_pkg::LANES,
  localparam int WORDS = SECTOR_BITS / 32
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         save_start,

  // Network port
  input  logic                         net_save_valid,
  output logic                         net_save_ready,
  input  logic                         net_save_last,
  input  logic [GROUP_BITS-1:0]        net_save_data,

  // Save pipeline
  input  logic                         save_hold,
  output logic                         group_valid,
  output logic                         group_stored,
  output logic                         group_last,
  output logic                         group_final,
  output logic                         group_half,
  output logic [LANES*WORDS-1:0]       group_half_words,
  output logic [LANES*SECTOR_BITS-1:0] group_data,

  output logic                         save_overflow_pulse
);

  // ==========================================================================
  // Armed state and group limit
  // ==========================================================================

  logic       ready_q;
  logic       armed_q;
  logic       accept;
  logic [9:0] count_q;
  logic       limit_reached;
  logic       overflow_q;

  assign accept        = net_save_valid && ready_q;
  assign limit_reached = (count_q == 10'(MAX_GROUPS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
    end else if (save_start) begin
      armed_q <= 1'b1;
    end else if (accept && net_save_last) begin
      armed_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || save_start) begin
      count_q <= '0;
    end else if (accept && !limit_reached) begin
      count_q <= count_q + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_q <= 1'b0;
    end else begin
      overflow_q <= accept && limit_reached;
    end
  end

  assign save_overflow_pulse = overflow_q;

  // ==========================================================================
  // I0: port register
  // ==========================================================================

  // The port register loads only while net_save_ready is high. When ready
  // is low no beat can arrive, so the register keeps a beat that the
  // pipeline has not taken, and the skid buffer needs a single entry.
  logic                  pin_valid_q;
  logic                  pin_last_q;
  logic                  pin_stored_q;
  logic                  pin_limit_q;
  logic [GROUP_BITS-1:0] pin_data_q;
  logic                  pin_token;
  logic                  pin_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid_q <= 1'b0;
    end else if (ready_q) begin
      pin_valid_q <= net_save_valid;
    end else begin
      pin_valid_q <= pin_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      pin_last_q   <= net_save_last;
      pin_data_q   <= net_save_data;
      pin_stored_q <= !limit_reached;
      pin_limit_q  <= (count_q == 10'(MAX_GROUPS - 1));
    end
  end

  // A discarded beat goes no further, unless it is the last of the stream,
  // which passes as a flush that stores nothing.
  assign pin_token = pin_valid_q && (pin_stored_q || pin_last_q);

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  logic                  skid_valid_q;
  logic                  skid_last_q;
  logic                  skid_stored_q;
  logic                  skid_limit_q;
  logic [GROUP_BITS-1:0] skid_data_q;

  logic                  head_valid;
  logic                  head_last;
  logic                  head_stored;
  logic                  head_limit;
  logic [GROUP_BITS-1:0] head_data;
  logic                  head_pop;
  logic                  skid_pop;
  logic                  pin_pop;
  logic                  skid_fill;
  logic                  skid_valid_next;

  assign head_valid  = skid_valid_q || pin_token;
  assign head_last   = skid_valid_q ? skid_last_q : pin_last_q;
  assign head_stored = skid_valid_q ? skid_stored_q : pin_stored_q;
  assign head_limit  = skid_valid_q ? skid_limit_q : pin_limit_q;

  // Each word's data select has its own copy of skid_valid_q, so that the
  // select of the 1024-bit head needs no deep buffer tree ahead of the
  // lanes' subtractors.
  localparam int GROUP_WORDS = GROUP_BITS / 32;

  logic [GROUP_WORDS-1:0] head_select_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_select_q <= '0;
    end else begin
      head_select_q <= {GROUP_WORDS{skid_valid_next}};
    end
  end

  for (genvar k = 0; k < GROUP_WORDS; k++) begin : g_head
    assign head_data[32*k +: 32] = head_select_q[k] ? skid_data_q[32*k +: 32] : pin_data_q[32*k +: 32];
  end

  assign skid_pop  = head_pop && skid_valid_q;
  assign pin_pop   = head_pop && !skid_valid_q;
  assign pin_keep  = pin_token && !pin_pop;
  assign skid_fill = ready_q && pin_keep;

  assign skid_valid_next = skid_fill || (skid_valid_q && !skid_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_fill) begin
      skid_last_q   <= pin_last_q;
      skid_stored_q <= pin_stored_q;
      skid_limit_q  <= pin_limit_q;
      skid_data_q   <= pin_data_q;
    end
  end

  // Ready waits for the skid entry to be free, so a beat taken in a cycle
  // whose hold is not yet known always has a place.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (save_start || (armed_q && !(accept && net_save_last))) && !skid_valid_next;
    end
  end

  assign net_save_ready = ready_q;

  // ==========================================================================
  // Pass to the lanes
  // ==========================================================================

  // With four lanes a group passes in one cycle. With two lanes it passes
  // as two halves, sectors 0 and 1 and then 2 and 3, and a flush takes a
  // single cycle.
  logic advance;

  assign advance = !save_hold;

  if (LANES == 2) begin : g_two_lanes
    logic                   phase_q;
    logic [LANES*WORDS-1:0] phase_copy_q;
    logic                   second;

    assign second = phase_q || !head_stored;

    // Each word of each lane selects its half with a copy of the phase of its
    // own, because one register for the 512 data and 512 reference
    // multiplexers was the worst path into C1.
    always_ff @(posedge clk) begin
      if (!rst_n || save_start) begin
        phase_q      <= 1'b0;
        phase_copy_q <= '0;
      end else if (advance && head_valid && head_stored) begin
        phase_q      <= !phase_q;
        phase_copy_q <= ~phase_copy_q;
      end
    end

    assign head_pop         = advance && head_valid && second;
    assign group_half       = phase_q;
    assign group_half_words = phase_copy_q;
    assign group_last       = head_last && second;
    assign group_final      = (head_last || head_limit) && second;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      for (genvar word = 0; word < WORDS; word++) begin : g_word
        localparam int LOW = SECTOR_BITS * lane + 32 * word;

        assign group_data[LOW +: 32] = phase_copy_q[WORDS * lane + word] ? head_data[GROUP_BITS/2 + LOW +: 32]
                                                                         : head_data[LOW +: 32];
      end
    end
  end else begin : g_four_lanes
    assign head_pop         = advance && head_valid;
    assign group_half       = 1'b0;
    assign group_half_words = '0;
    assign group_last       = head_last;
    assign group_final      = head_last || head_limit;
    assign group_data       = head_data;
  end

  assign group_valid  = head_valid;
  assign group_stored = head_stored;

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
      assert (head_select_q == {GROUP_WORDS{skid_valid_q}});
      assert (!(skid_fill && skid_valid_q && !skid_pop));
      assert (group_half_words == {LANES*WORDS{group_half}});
    end
  end
`endif

endmodule
