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

  // The offset and the sizes enter one multi-operand sum of 9 bits, which
  // synthesis builds as a carry-save tree and one fast adder. It is left
  // whole because 3:2 compressors written out by hand map onto the kit's
  // full-adder cells, which are slower than the tree that synthesis builds.
  logic [LOW_BITS-1:0] low_next;

  always_comb begin
    low_next = {1'b0, offset_q[7:0]};
    for (int k = 0; k < LANES; k++) begin
      low_next = low_next + operand[k];
    end
  end

  // ==========================================================================
  // Carry-propagate and carry-select
  // ==========================================================================

  // The high part and its increment are both ready from the register, and
  // the carry out of the low bits selects between them.
  logic [HIGH_BITS-1:0]   high_next;
  logic [HIGH_BITS-1:0]   high_plus_one;
  logic [OFFSET_BITS-1:0] offset_next;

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
  // row (modulo 256 units). The size prefixes are summed apart from the
  // offset, so that synthesis does not share them with the loop's sum and
  // lengthen the loop.
  logic [LANES-1:0][7:0] prefix;
  logic [LANES-1:0][7:0] start;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      prefix[k] = 8'h00;
      for (int j = 0; j < k; j++) begin
        prefix[k] = prefix[k] + operand[j][7:0];
      end
      start[k] = offset_q[7:0] + prefix[k];
    end
  end

  assign lane_start = start;

  assign offset    = offset_q;
  assign row_cross = low_next[8];

endmodule
