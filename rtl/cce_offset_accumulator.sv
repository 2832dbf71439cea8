// ============================================================================
// cce_offset_accumulator.sv
// One-cycle running offset and lane start positions
// ============================================================================

module cce_offset_accumulator
  import cce_pkg::*;
#(
  parameter int LANES = cce_pkg::LANES
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         clear,
  input  logic                         advance,
  input  logic [LANES*SIZE_BITS-1:0]   size,

  output logic [OFFSET_BITS-1:0]       offset,
  output logic [LANES*8-1:0]           lane_start,
  output logic                         row_cross
);

  // The sizes of one cycle add at most 256 units, so the low 8 bits and the
  // carry out of them are exact in 9 bits, and the high part only ever adds
  // that carry.
  localparam int LOW_BITS  = 9;
  localparam int HIGH_BITS = OFFSET_BITS - 8;

  logic [OFFSET_BITS-1:0] offset_q;

  logic [LANES-1:0][LOW_BITS-1:0] operand;

  for (genvar k = 0; k < LANES; k++) begin : g_operand
    assign operand[k] = LOW_BITS'(size[SIZE_BITS*k +: SIZE_BITS]);
  end

  // ==========================================================================
  // Carry-save stage
  // ==========================================================================

  // A chain of 3:2 compressors takes the offset and the first two sizes, then
  // one more size at each level, so five operands need three levels. The
  // partial sums of the chain also give the lane start positions.
  logic [LANES-1:1][LOW_BITS-1:0] partial_sum;
  logic [LANES-1:1][LOW_BITS-1:0] partial_carry;
  logic [LOW_BITS-1:0]            offset_low;

  assign offset_low       = {1'b0, offset_q[7:0]};
  assign partial_sum[1]   = offset_low ^ operand[0] ^ operand[1];
  assign partial_carry[1] = ((offset_low & operand[0]) |
                             (offset_low & operand[1]) |
                             (operand[0] & operand[1])) << 1;

  for (genvar k = 2; k < LANES; k++) begin : g_compress
    assign partial_sum[k]   = partial_sum[k-1] ^ partial_carry[k-1] ^ operand[k];
    assign partial_carry[k] = ((partial_sum[k-1] & partial_carry[k-1]) |
                               (partial_sum[k-1] & operand[k]) |
                               (partial_carry[k-1] & operand[k])) << 1;
  end

  // ==========================================================================
  // Carry-propagate and carry-select
  // ==========================================================================

  // The low 9 bits take the one carry-propagate adder of the loop. The high
  // part and its increment are both ready from the register, and the carry
  // out of the low bits selects between them.
  logic [LOW_BITS-1:0]    low_next;
  logic [HIGH_BITS-1:0]   high_next;
  logic [HIGH_BITS-1:0]   high_plus_one;
  logic [OFFSET_BITS-1:0] offset_next;

  assign low_next      = partial_sum[LANES-1] + partial_carry[LANES-1];
  assign high_plus_one = offset_q[OFFSET_BITS-1:8] + HIGH_BITS'(1);
  assign high_next     = low_next[8] ? high_plus_one : offset_q[OFFSET_BITS-1:8];
  assign offset_next   = {high_next, low_next[7:0]};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      offset_q <= '0;
    end else if (advance) begin
      offset_q <= offset_next;
    end
  end

  // ==========================================================================
  // Lane start positions
  // ==========================================================================

  // Lane k starts at the offset plus the sizes of lanes 0 to k-1, within the
  // row (modulo 256 units).
  logic [7:0] second_start;

  assign second_start     = offset_q[7:0] + operand[0][7:0];
  assign lane_start[7:0]  = offset_q[7:0];
  assign lane_start[15:8] = second_start;

  for (genvar k = 2; k < LANES; k++) begin : g_start
    assign lane_start[8*k +: 8] = partial_sum[k-1][7:0] + partial_carry[k-1][7:0];
  end

  assign offset    = offset_q;
  assign row_cross = low_next[8];

endmodule
