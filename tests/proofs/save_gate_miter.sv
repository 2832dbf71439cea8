// ============================================================================
// save_gate_miter.sv
// Packer behind a held-open save gate against the gated one
// ============================================================================

module save_gate_miter
  import cce_pkg::*;
#(
  parameter  bit HELD_OPEN    = 1'b1,
  localparam int PAYLOAD_BITS = 4 * (RAW_UNITS + 7)
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            save_start,
  input  logic                            net_save_valid,
  input  logic                            net_save_last,
  input  logic                            save_row_take,
  input  logic [LANES*SIZE_BITS-1:0]      gold_best_size,
  input  logic [LANES*MODE_BITS-1:0]      gold_best_mode,
  input  logic [LANES*PAYLOAD_BITS-1:0]   gold_payload,
  input  logic [LANES*SIZE_BITS-1:0]      test_best_size,
  input  logic [LANES*MODE_BITS-1:0]      test_best_mode,
  input  logic [LANES*PAYLOAD_BITS-1:0]   test_payload
);

  // Ingress on the free clock, shared, and held by the gated packer
  logic                              group_valid;
  logic                              group_stored;
  logic                              group_last;
  logic                              group_final;
  logic                              group_half;

  logic                              gold_enable;
  logic                              gold_c3_stored;
  logic                              gold_p1_stored;
  logic                              gold_p2_stored;
  logic [LANES*5+10:0]               gold_p2_place;
  logic [LANES*3-1:0]                gold_shift;
  logic                              gold_hold;
  logic [LANES-1:0]                  gold_choice_hold;
  logic                              gold_active;
  logic                              gold_end;
  logic [OFFSET_BITS-1:0]            gold_units;
  logic [9:0]                        gold_groups;
  logic                              gold_row_valid;
  logic [GROUP_BITS-1:0]             gold_row_data;
  logic                              gold_row_last;
  logic                              gold_row_urgent;
  logic                              gold_rec_valid;
  logic [GROUP_INDEX_BITS-1:0]       gold_rec_group;
  logic [63:0]                       gold_rec_record;

  logic                              test_enable;
  logic                              test_c3_stored;
  logic                              test_p1_stored;
  logic                              test_p2_stored;
  logic [LANES*5+10:0]               test_p2_place;
  logic [LANES*3-1:0]                test_shift;
  logic                              test_hold;
  logic [LANES-1:0]                  test_choice_hold;
  logic                              test_active;
  logic                              test_end;
  logic [OFFSET_BITS-1:0]            test_units;
  logic [9:0]                        test_groups;
  logic                              test_row_valid;
  logic [GROUP_BITS-1:0]             test_row_data;
  logic                              test_row_last;
  logic                              test_row_urgent;
  logic                              test_rec_valid;
  logic [GROUP_INDEX_BITS-1:0]       test_rec_group;
  logic [63:0]                       test_rec_record;

  cce_save_ingress #(
    .LANES (LANES)
  ) u_save_ingress (
    .clk                 (clk),
    .rst_n               (rst_n),
    .save_start          (save_start),
    .net_save_valid      (net_save_valid),
    .net_save_ready      (),
    .net_save_last       (net_save_last),
    .net_save_data       ('0),
    .save_hold           (gold_hold),
    .group_valid         (group_valid),
    .group_stored        (group_stored),
    .group_last          (group_last),
    .group_final         (group_final),
    .group_half          (group_half),
    .group_half_words    (),
    .group_data          (),
    .save_overflow_pulse ()
  );

  // Enable of the save gate as the partition forms it
  assign gold_enable = save_start || gold_active || !rst_n;

  // The held-open gate of the top's mutants 11 and 21, or else an enable
  // without save_start, a fault that the proof must find
  assign test_enable = HELD_OPEN ? 1'b1 : (test_active || !rst_n);

  cce_packer #(
    .LANES (LANES)
  ) u_gold (
    .clk             (clk),
    .gate_enable     (gold_enable),
    .proof_c3_stored (gold_c3_stored),
    .proof_p1_stored (gold_p1_stored),
    .proof_p2_stored (gold_p2_stored),
    .proof_p2_place  (gold_p2_place),
    .rst_n           (rst_n),
    .save_start      (save_start),
    .group_valid     (group_valid),
    .group_stored    (group_stored),
    .group_last      (group_last),
    .group_final     (group_final),
    .group_half      (group_half),
    .lane_best_size  (gold_best_size),
    .lane_best_mode  (gold_best_mode),
    .lane_payload    (gold_payload),
    .lane_shift      (gold_shift),
    .save_hold       (gold_hold),
    .choice_hold     (gold_choice_hold),
    .save_active     (gold_active),
    .save_stream_end (gold_end),
    .save_units      (gold_units),
    .save_groups     (gold_groups),
    .save_row_valid  (gold_row_valid),
    .save_row_data   (gold_row_data),
    .save_row_last   (gold_row_last),
    .save_row_urgent (gold_row_urgent),
    .save_row_take   (save_row_take),
    .save_rec_valid  (gold_rec_valid),
    .save_rec_group  (gold_rec_group),
    .save_rec_record (gold_rec_record)
  );

  cce_packer #(
    .LANES (LANES)
  ) u_test (
    .clk             (clk),
    .gate_enable     (test_enable),
    .proof_c3_stored (test_c3_stored),
    .proof_p1_stored (test_p1_stored),
    .proof_p2_stored (test_p2_stored),
    .proof_p2_place  (test_p2_place),
    .rst_n           (rst_n),
    .save_start      (save_start),
    .group_valid     (group_valid),
    .group_stored    (group_stored),
    .group_last      (group_last),
    .group_final     (group_final),
    .group_half      (group_half),
    .lane_best_size  (test_best_size),
    .lane_best_mode  (test_best_mode),
    .lane_payload    (test_payload),
    .lane_shift      (test_shift),
    .save_hold       (test_hold),
    .choice_hold     (test_choice_hold),
    .save_active     (test_active),
    .save_stream_end (test_end),
    .save_units      (test_units),
    .save_groups     (test_groups),
    .save_row_valid  (test_row_valid),
    .save_row_data   (test_row_data),
    .save_row_last   (test_row_last),
    .save_row_urgent (test_row_urgent),
    .save_row_take   (save_row_take),
    .save_rec_valid  (test_rec_valid),
    .save_rec_group  (test_rec_group),
    .save_rec_record (test_rec_record)
  );

  // The lanes' choices and payloads of each copy agree where a stored token
  // takes them, the buffer takes only a row on offer, and a save starts only
  // while the packer is idle, as the register bank refuses a start while busy
  always_comb begin
    if (gold_c3_stored) begin
      assume (test_best_size == gold_best_size && test_best_mode == gold_best_mode);
    end
    if (gold_p2_stored) begin
      assume (test_payload == gold_payload);
    end
    if (save_row_take) begin
      assume (gold_row_valid);
    end
    if (save_start) begin
      assume (!gold_active);
    end
  end

  // Every output that leaves the save clock domain, and the placement of a
  // stored token at P1 and P2, from which the lanes shift their payloads and
  // the window is written
  always_comb begin
    assert (test_hold == gold_hold && test_choice_hold == gold_choice_hold);
    assert (test_p1_stored == gold_p1_stored && test_c3_stored == gold_c3_stored && test_p2_stored == gold_p2_stored);
    assert (!gold_p1_stored || test_shift == gold_shift);
    assert (test_active == gold_active && test_end == gold_end);
    assert (test_units == gold_units && test_groups == gold_groups);
    assert (test_row_valid == gold_row_valid && test_row_last == gold_row_last && test_row_urgent == gold_row_urgent);
    assert (!gold_p2_stored || test_p2_place == gold_p2_place);
    assert (test_rec_valid == gold_rec_valid && test_rec_group == gold_rec_group && test_rec_record == gold_rec_record);
  end

  // A whole save that writes an index record can be reached under these rules
  logic record_seen;

  always_ff @(posedge clk) begin
    if (gold_rec_valid) begin
      record_seen <= 1'b1;
    end
  end

  always_comb begin
    cover (gold_end && record_seen);
  end

endmodule
