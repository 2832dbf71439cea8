// ============================================================================
// cce_decompress_lane.sv
// Field extraction and reference add of one lane
// ============================================================================

module cce_decompress_lane
  import cce_pkg::*;
#(
  parameter int LANES = cce_pkg::LANES
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             restore_start,
  input  logic                             advance,

  // Sector from the unpacker, mode one-hot by code
  input  logic                             sector_valid,
  input  logic [6:0]                       sector_mode,
  input  logic [SECTOR_BITS-1:0]           sector_payload,

  // Decoded sectors of the served positions
  output logic                             restored_valid,
  output logic [(4/LANES)*SECTOR_BITS-1:0] restored_data,
  output logic [(4/LANES)*SECTOR_BITS-1:0] reference_data
);

  localparam int SERVED       = 4 / LANES;
  localparam int WORDS        = 8;
  localparam int SECTOR_UNITS = SECTOR_BITS / 4;

  // ==========================================================================
  // Mode decode
  // ==========================================================================

  logic       is_raw;
  logic       is_delta;
  logic       is_base;
  logic       narrow;
  logic       middle;
  logic [7:0] mask;

  assign is_raw   = sector_mode[MODE_RAW];
  assign is_delta = sector_mode[MODE_DELTA4] || sector_mode[MODE_DELTA8] || sector_mode[MODE_DELTA16];
  assign is_base  = sector_mode[MODE_BASE4] || sector_mode[MODE_BASE8] || sector_mode[MODE_BASE16];
  assign narrow   = sector_mode[MODE_DELTA4] || sector_mode[MODE_BASE4];
  assign middle   = sector_mode[MODE_DELTA8] || sector_mode[MODE_BASE8];

  // Mask bit 0 is written as 0 in BASE modes, so it counts for no escape
  assign mask = sector_payload[7:0];

  // ==========================================================================
  // Field positions
  // ==========================================================================

  // Word w starts after the mask (and the base), the w fields before it of
  // f/4 units each, and 8 - f/4 more units for each escaped word among them.
  logic [2:0] escaped_before [WORDS];
  logic       at_unit        [WORDS][SECTOR_UNITS];

  always_comb begin
    escaped_before[0] = 3'd0;
    for (int w = 1; w < WORDS; w++) begin
      escaped_before[w] = escaped_before[w-1] + 3'(mask[w-1]);
    end
  end

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      for (int unit = 0; unit < SECTOR_UNITS; unit++) begin
        at_unit[w][unit] = 1'b0;
      end
    end

    for (int w = 0; w < WORDS; w++) begin
      at_unit[w][8*w] = at_unit[w][8*w] || is_raw;
      for (int n = 0; n <= w; n++) begin
        at_unit[w][2 + w + 7*n]   = at_unit[w][2 + w + 7*n]
                                 || (sector_mode[MODE_DELTA4] && (escaped_before[w] == 3'(n)));
        at_unit[w][2 + 2*w + 6*n] = at_unit[w][2 + 2*w + 6*n]
                                 || (sector_mode[MODE_DELTA8] && (escaped_before[w] == 3'(n)));
        at_unit[w][2 + 4*w + 4*n] = at_unit[w][2 + 4*w + 4*n]
                                 || (sector_mode[MODE_DELTA16] && (escaped_before[w] == 3'(n)));
      end
    end

    at_unit[0][2] = at_unit[0][2] || is_base;
    for (int w = 1; w < WORDS; w++) begin
      for (int n = 0; n < w; n++) begin
        at_unit[w][9 + w + 7*n]   = at_unit[w][9 + w + 7*n]
                                 || (sector_mode[MODE_BASE4] && (escaped_before[w] == 3'(n)));
        at_unit[w][8 + 2*w + 6*n] = at_unit[w][8 + 2*w + 6*n]
                                 || (sector_mode[MODE_BASE8] && (escaped_before[w] == 3'(n)));
        at_unit[w][6 + 4*w + 4*n] = at_unit[w][6 + 4*w + 4*n]
                                 || (sector_mode[MODE_BASE16] && (escaped_before[w] == 3'(n)));
      end
    end
  end

  // ==========================================================================
  // Field extraction
  // ==========================================================================

  // Eight units are taken at the field's start. Units past the sector read
  // as zero, since a narrow field near the end needs fewer than eight.
  logic [SECTOR_BITS+31:0] padded;
  logic [31:0]             field   [WORDS];
  logic [WORDS-1:0]        escaped;

  assign padded = {32'd0, sector_payload};

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      field[w] = 32'd0;
      for (int unit = 0; unit < SECTOR_UNITS; unit++) begin
        field[w] = field[w] | ({32{at_unit[w][unit]}} & padded[4*unit +: 32]);
      end
    end
  end

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      escaped[w] = is_raw || (is_base && (w == 0)) || mask[w];
    end
  end

  // ==========================================================================
  // F stage
  // ==========================================================================

  // The add stage's selects are kept for each word, so that none of them
  // drives more than one word's adder.
  logic              f_valid;
  logic [31:0]       f_field  [WORDS];
  logic [WORDS-1:0]  f_escaped;
  logic [WORDS-1:0]  f_delta;
  logic [WORDS-1:0]  f_narrow;
  logic [WORDS-1:0]  f_middle;
  logic [SERVED-1:0] f_serve;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
    end else if (restore_start) begin
      f_valid <= 1'b0;
    end else if (advance) begin
      f_valid <= sector_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && sector_valid) begin
      f_field   <= field;
      f_escaped <= escaped;
      f_delta   <= {WORDS{is_delta}};
      f_narrow  <= {WORDS{narrow}};
      f_middle  <= {WORDS{middle}};
    end
  end

  // With two lanes, sectors alternate between the lane's two positions
  if (SERVED == 1) begin : g_one_position
    assign f_serve = 1'b1;
  end else begin : g_two_positions
    logic upper_next;
    logic f_upper;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        upper_next <= 1'b0;
      end else if (restore_start) begin
        upper_next <= 1'b0;
      end else if (advance && sector_valid) begin
        upper_next <= !upper_next;
      end
    end

    always_ff @(posedge clk) begin
      if (advance && sector_valid) begin
        f_upper <= upper_next;
      end
    end

    assign f_serve = {f_upper, !f_upper};
  end

  // ==========================================================================
  // Reference add
  // ==========================================================================

  logic [SECTOR_BITS-1:0] reference [SERVED];
  logic [SECTOR_BITS-1:0] previous;
  logic [SECTOR_BITS-1:0] result;

  always_comb begin
    previous = '0;
    for (int position = 0; position < SERVED; position++) begin
      previous = previous | ({SECTOR_BITS{f_serve[position]}} & reference[position]);
    end
  end

  // An escaped word adds zero, a BASE field adds word 0 and a DELTA field
  // the same word of the previous sector
  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      logic [31:0] value;
      logic [31:0] anchor;
      if (f_escaped[w]) begin
        value = f_field[w];
      end else if (f_narrow[w]) begin
        value = {{28{f_field[w][3]}}, f_field[w][3:0]};
      end else if (f_middle[w]) begin
        value = {{24{f_field[w][7]}}, f_field[w][7:0]};
      end else begin
        value = {{16{f_field[w][15]}}, f_field[w][15:0]};
      end
      if (f_escaped[w]) begin
        anchor = 32'd0;
      end else if (f_delta[w]) begin
        anchor = previous[32*w +: 32];
      end else begin
        anchor = f_field[0];
      end
      result[32*w +: 32] = value + anchor;
    end
  end

  // ==========================================================================
  // Reference registers
  // ==========================================================================

  // A reference register takes its sector in the cycle in which the beat
  // leaves for the egress, or in which the first half of a beat is decoded.
  // The beat is the new sector with the lane's other references. Once taken,
  // the beat stays in the references until the next one leaves, which lets
  // the egress hold a stalled beat without a copy.
  always_ff @(posedge clk) begin
    for (int position = 0; position < SERVED; position++) begin
      if (restore_start) begin
        reference[position] <= '0;
      end else if (advance && f_valid && f_serve[position]) begin
        reference[position] <= result;
      end
    end
  end

  assign restored_valid = f_valid && f_serve[SERVED-1];

  always_comb begin
    for (int position = 0; position < SERVED - 1; position++) begin
      restored_data[SECTOR_BITS*position +: SECTOR_BITS] = reference[position];
    end
    restored_data[SECTOR_BITS*(SERVED-1) +: SECTOR_BITS] = result;
  end

  always_comb begin
    for (int position = 0; position < SERVED; position++) begin
      reference_data[SECTOR_BITS*position +: SECTOR_BITS] = reference[position];
    end
  end

endmodule
