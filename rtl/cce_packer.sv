// ============================================================================
// cce_packer.sv
// Running offset, lane shifters, staging window and index records
// ============================================================================

module cce_packer
  import cce_pkg::*;
#(
  parameter  int LANES         = cce_pkg::LANES,
  localparam int PAYLOAD_UNITS = RAW_UNITS + 7,
  localparam int PAYLOAD_BITS  = 4 * PAYLOAD_UNITS
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          save_start,

  // Tokens from the ingress
  input  logic                          group_valid,
  input  logic                          group_stored,
  input  logic                          group_last,
  input  logic                          group_final,
  input  logic                          group_half,

  // Lanes
  input  logic [LANES*SIZE_BITS-1:0]    lane_best_size,
  input  logic [LANES*MODE_BITS-1:0]    lane_best_mode,
  input  logic [LANES*PAYLOAD_BITS-1:0] lane_payload,
  output logic [LANES*3-1:0]            lane_shift,
  output logic                          save_hold,
  output logic [LANES-1:0]              choice_hold,

  // Status
  output logic                          save_active,
  output logic                          save_stream_end,
  output logic [OFFSET_BITS-1:0]        save_units,
  output logic [9:0]                    save_groups,

  // Rows to the buffer
  output logic                          save_row_valid,
  output logic [GROUP_BITS-1:0]         save_row_data,
  output logic                          save_row_last,
  output logic                          save_row_urgent,
  input  logic                          save_row_take,

  // Index records
  output logic                          save_rec_valid,
  output logic [GROUP_INDEX_BITS-1:0]   save_rec_group,
  output logic [63:0]                   save_rec_record
);

  localparam int SLOTS = 4;

  logic hold_q;
  logic [LANES:0] choice_hold_q;
  logic advance;
  logic choice_advance;

  // The size and mode registers of C4 and their centre copies take the hold
  // from copies of their own, one for each lane and one for the centre, so
  // that the raw-fallback change finds its setup reserve there and not behind
  // the enable tree of the whole pipeline.
  assign advance        = !hold_q;
  assign choice_advance = !choice_hold_q[LANES];
  assign save_hold      = hold_q;
  assign choice_hold    = choice_hold_q[LANES-1:0];

  // ==========================================================================
  // Token pipeline
  // ==========================================================================

  // One token per cycle follows the lane stages C1 to C4, P1 and P2. A token
  // is a group (or with two lanes a half group), or, when the stream's last
  // beat was discarded past the group limit, a flush that stores nothing.
  // All stages stand still while hold_q is high.
  typedef struct packed {
    logic stored;
    logic last;
    logic final_group;
    logic half;
  } token_t;

  localparam int STAGES = 6;
  localparam int C4     = 3;
  localparam int P1     = 4;
  localparam int P2     = 5;

  logic [STAGES-1:0]   token_valid_q;
  token_t [STAGES-1:0] token_q;
  token_t              token_in;

  assign token_in.stored      = group_stored;
  assign token_in.last        = group_last;
  assign token_in.final_group = group_final;
  assign token_in.half        = group_half;

  always_ff @(posedge clk) begin
    if (!rst_n || save_start) begin
      token_valid_q <= '0;
    end else if (advance) begin
      token_valid_q <= {token_valid_q[STAGES-2:0], group_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      token_q <= {token_q[STAGES-2:0], token_in};
    end
  end

  logic c4_stored;
  logic p1_stored;
  logic p2_stored;

  assign c4_stored = token_valid_q[C4] && token_q[C4].stored;
  assign p1_stored = token_valid_q[P1] && token_q[P1].stored;
  assign p2_stored = token_valid_q[P2] && token_q[P2].stored;

  // ==========================================================================
  // C4: centre copies of the lane choices
  // ==========================================================================

  // lane_best_* come straight from the lanes' C3 registers. This plain
  // register path is where the raw-fallback change inserts its compare and
  // select, so nothing else is placed on it.
  logic [LANES*SIZE_BITS-1:0] size_copy_q;
  logic [LANES*MODE_BITS-1:0] mode_copy_q;

  always_ff @(posedge clk) begin
    if (choice_advance) begin
      size_copy_q <= lane_best_size;
      mode_copy_q <= lane_best_mode;
    end
  end

  // ==========================================================================
  // P1: running offset and lane starts
  // ==========================================================================

  logic                   offset_advance;
  logic [OFFSET_BITS-1:0] offset;
  logic [LANES*8-1:0]     lane_start;
  logic                   row_cross;

  assign offset_advance = advance && c4_stored;

  cce_offset_accumulator #(
    .LANES (LANES)
  ) u_offset_accumulator (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (save_start),
    .advance    (offset_advance),
    .size       (size_copy_q),
    .offset     (offset),
    .lane_start (lane_start),
    .row_cross  (row_cross)
  );

  logic [LANES*8-1:0] p1_lane_start;
  logic [7:0]         p1_start;
  logic [1:0]         p1_slot;
  logic               p1_cross;

  always_ff @(posedge clk) begin
    if (advance) begin
      p1_lane_start <= lane_start;
      p1_start      <= offset[7:0];
      p1_slot       <= offset[9:8];
      p1_cross      <= row_cross;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane_shift
    assign lane_shift[3*k +: 3] = p1_lane_start[8*k +: 3];
  end

  // ==========================================================================
  // P1: index records
  // ==========================================================================

  // A record is written once per stored group. With two lanes the first half
  // holds the start and sectors 0 and 1 until the second half brings 2 and 3.
  localparam int SECTOR_FIELDS = MODE_BITS + SIZE_BITS;

  logic [LANES*SECTOR_FIELDS-1:0] sector_fields;

  for (genvar k = 0; k < LANES; k++) begin : g_sector_fields
    assign sector_fields[SECTOR_FIELDS*k +: SECTOR_FIELDS] = {size_copy_q[SIZE_BITS*k +: SIZE_BITS],
                                                              mode_copy_q[MODE_BITS*k +: MODE_BITS]};
  end

  logic                   record_emit;
  logic [START_BITS-1:0]  record_start;
  logic [4*SECTOR_FIELDS-1:0] record_fields;
  logic [9:0]             group_count_q;

  if (LANES == 2) begin : g_record_two
    logic [START_BITS-1:0]      first_start_q;
    logic [2*SECTOR_FIELDS-1:0] first_fields_q;

    always_ff @(posedge clk) begin
      if (offset_advance && !token_q[C4].half) begin
        first_start_q  <= offset[START_BITS-1:0];
        first_fields_q <= sector_fields;
      end
    end

    assign record_emit   = offset_advance && token_q[C4].half;
    assign record_start  = first_start_q;
    assign record_fields = {sector_fields, first_fields_q};
  end else begin : g_record_four
    assign record_emit   = offset_advance;
    assign record_start  = offset[START_BITS-1:0];
    assign record_fields = sector_fields;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || save_start) begin
      group_count_q <= '0;
    end else if (record_emit) begin
      group_count_q <= group_count_q + 10'd1;
    end
  end

  logic rec_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid_q <= 1'b0;
    end else begin
      rec_valid_q <= record_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (record_emit) begin
      save_rec_group  <= group_count_q[GROUP_INDEX_BITS-1:0];
      save_rec_record <= {7'h00, record_fields, record_start};
    end
  end

  assign save_rec_valid = rec_valid_q;
  assign save_units     = offset;
  assign save_groups    = group_count_q;

  // ==========================================================================
  // P2: alignment with the lane payloads
  // ==========================================================================

  logic [LANES*5-1:0] p2_lane_high;
  logic [7:0]         p2_start;
  logic [1:0]         p2_slot;
  logic               p2_cross;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int k = 0; k < LANES; k++) begin
        p2_lane_high[5*k +: 5] <= p1_lane_start[8*k+3 +: 5];
      end
      p2_start <= p1_start;
      p2_slot  <= p1_slot;
      p2_cross <= p1_cross;
    end
  end

  // ==========================================================================
  // P3: lane shifters and row image
  // ==========================================================================

  // Each lane payload arrives shifted by bits 2:0 of its start. Bits 5:3
  // shift it on by up to 56 units into a 128-unit span, and bits 7:6 place
  // that span on two of the four quarters of a row, wrapping at the end. The
  // lanes never overlap, so the row image is their OR.
  logic [LANES-1:0][GROUP_BITS-1:0] lane_image;
  logic [GROUP_BITS-1:0]            row_image;

  for (genvar k = 0; k < LANES; k++) begin : g_shifter
    logic [511:0] span;
    logic [2:0]   step;
    logic [1:0]   quarter;

    assign step    = p2_lane_high[5*k +: 3];
    assign quarter = p2_lane_high[5*k+3 +: 2];
    assign span    = {(512 - PAYLOAD_BITS)'(0), lane_payload[PAYLOAD_BITS*k +: PAYLOAD_BITS]} << (32 * step);

    for (genvar q = 0; q < 4; q++) begin : g_quarter
      assign lane_image[k][256*q +: 256] = (quarter == 2'(q))     ? span[255:0] :
                                           (quarter == 2'(q + 3)) ? span[511:256] :
                                                                    256'h0;
    end
  end

  always_comb begin
    row_image = '0;
    for (int k = 0; k < LANES; k++) begin
      row_image = row_image | lane_image[k];
    end
  end

  // ==========================================================================
  // P3: staging window
  // ==========================================================================

  // Four row slots form a ring. A token that starts at unit o of slot A
  // writes units o to 255 of slot A and all of slot A+1, units o to 255 of
  // slot A+1 as zero. A payload never spans more than 256 units, so the
  // zeros only cover units that no earlier token wrote, and they are the
  // padding of the final row.
  logic [SLOTS-1:0][GROUP_BITS-1:0] window_q;
  logic [ROW_UNITS-1:0]             tail;
  logic                             window_write;
  logic [1:0]                       slot_next;

  assign tail = ~((ROW_UNITS'(1) << p2_start) - ROW_UNITS'(1));
  assign window_write = advance && p2_stored;
  assign slot_next    = p2_slot + 2'd1;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic write_first;
    logic write_second;

    assign write_first  = window_write && (p2_slot == 2'(i));
    assign write_second = window_write && (slot_next == 2'(i));

    for (genvar u = 0; u < ROW_UNITS; u++) begin : g_unit
      always_ff @(posedge clk) begin
        if (write_second) begin
          window_q[i][4*u +: 4] <= tail[u] ? 4'h0 : row_image[4*u +: 4];
        end else if (write_first && tail[u]) begin
          window_q[i][4*u +: 4] <= row_image[4*u +: 4];
        end
      end
    end
  end

  // ==========================================================================
  // Row accounting
  // ==========================================================================

  // full_rows_q counts complete rows not yet taken. A token writes only while
  // at most two wait, so slot A+1 never holds one of them. The final row of
  // a stream is shown only once the stream's last beat has passed, because a
  // stream past the group limit is sealed at group 511 and ends later.
  logic [1:0] full_rows_q;
  logic [1:0] read_slot_q;
  logic       sealed_q;
  logic       ended_q;
  logic       urgent_q;
  logic       row_valid_q;
  logic       row_last_q;
  logic       active_q;

  logic       take;
  logic       take_full;
  logic       take_last;
  logic       final_partial;
  logic [2:0] full_rows_next;
  logic       sealed_next;
  logic       ended_next;

  assign take          = save_row_take;
  assign take_full     = take && (full_rows_q != 2'd0);
  assign take_last     = take && row_last_q;
  assign final_partial = (offset[7:0] != 8'h00);

  assign full_rows_next = 3'(full_rows_q) + 3'(window_write && p2_cross) - 3'(take_full);
  assign sealed_next    = sealed_q || (advance && token_valid_q[P2] && token_q[P2].final_group);
  assign ended_next     = (ended_q || (advance && token_valid_q[P2] && token_q[P2].last)) && !take_last;

  // Rows shown next cycle
  logic final_full_next;
  logic more_rows_next;
  logic final_row_next;

  assign final_full_next = sealed_next && !final_partial;
  assign more_rows_next  = (full_rows_next > 3'(final_full_next));
  assign final_row_next  = ended_next && (final_partial ? (full_rows_next == 3'd0) : (full_rows_next == 3'd1));

  // Hold and urgency next cycle. The token at the window in the next cycle
  // stalls when three full rows wait. The buffer sees urgent a cycle ahead,
  // so that a row it takes then avoids the stall.
  logic       p2_stored_next;
  logic       p2_cross_next;
  logic       p1_stored_next;
  logic       hold_next;
  logic [2:0] rows_after_next;
  logic       urgent_next;

  assign p2_stored_next  = advance ? p1_stored : p2_stored;
  assign p2_cross_next   = advance ? p1_cross : p2_cross;
  assign p1_stored_next  = advance ? c4_stored : p1_stored;
  assign hold_next       = p2_stored_next && (full_rows_next >= 3'd3);
  assign rows_after_next = full_rows_next + 3'(p2_stored_next && p2_cross_next);
  assign urgent_next     = hold_next || (p1_stored_next && rows_after_next >= 3'd3);

  always_ff @(posedge clk) begin
    if (!rst_n || save_start) begin
      full_rows_q   <= 2'd0;
      read_slot_q   <= 2'd0;
      sealed_q      <= 1'b0;
      ended_q       <= 1'b0;
      hold_q        <= 1'b0;
      choice_hold_q <= '0;
      urgent_q      <= 1'b0;
      row_valid_q   <= 1'b0;
      row_last_q    <= 1'b0;
    end else begin
      full_rows_q   <= full_rows_next[1:0];
      read_slot_q   <= read_slot_q + 2'(take);
      sealed_q      <= sealed_next;
      ended_q       <= ended_next;
      hold_q        <= hold_next;
      choice_hold_q <= {(LANES+1){hold_next}};
      urgent_q      <= urgent_next;
      row_valid_q   <= more_rows_next || final_row_next;
      row_last_q    <= final_row_next && !more_rows_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (save_start) begin
      active_q <= 1'b1;
    end else if (take_last) begin
      active_q <= 1'b0;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign save_row_valid  = row_valid_q;
  assign save_row_last   = row_last_q;
  assign save_row_urgent = urgent_q;
  assign save_row_data   = window_q[read_slot_q];

  // The save clock stops once active_q falls, so the end pulse is taken
  // from the buffer's take in the same cycle rather than from a register.
  assign save_active     = active_q;
  assign save_stream_end = take_last;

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
      assert (!(take && !row_valid_q));
      assert (!(window_write && full_rows_q == 2'd3));
    end
  end
`endif

endmodule
