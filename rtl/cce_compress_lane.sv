// ============================================================================
// cce_compress_lane.sv
// Compressor lane: mode choice and payload formatting
// ============================================================================

module cce_compress_lane
  import cce_pkg::*;
#(
  parameter  int LANES         = cce_pkg::LANES,
  localparam int PAYLOAD_UNITS = RAW_UNITS + 7,
  localparam int PAYLOAD_BITS  = 4 * PAYLOAD_UNITS
) (
  input  logic                          clk,
  input  logic                          save_start,
  input  logic                          save_hold,
  input  logic                          choice_hold,

  // Sector from the ingress
  input  logic                          group_valid,
  input  logic                          group_stored,
  input  logic                          group_half,
  input  logic [SECTOR_BITS/32-1:0]     group_half_words,
  input  logic [SECTOR_BITS-1:0]        group_sector,

  // Choice, to the centre copies
  output logic [SIZE_BITS-1:0]          best_size,
  output logic [MODE_BITS-1:0]          best_mode,

  // Payload, to the packer
  input  logic [2:0]                    lane_shift,
  output logic [PAYLOAD_BITS-1:0]       lane_payload
);

  localparam int WORDS       = SECTOR_BITS / 32;
  localparam int DIFFERENCES = 2 * WORDS - 1;
  localparam int CANDIDATES  = 6;
  localparam int POSITIONS   = 4 / LANES;

  // Every register of the lane moves with the save pipeline
  logic advance;

  assign advance = !save_hold;

  // ==========================================================================
  // Reference registers
  // ==========================================================================

  // With two lanes, lane j codes positions j and j+2 in alternate cycles and
  // keeps one reference for each.
  logic [POSITIONS-1:0][SECTOR_BITS-1:0] reference_q;
  logic [SECTOR_BITS-1:0]                reference;
  logic [POSITIONS-1:0]                  reference_load;

  for (genvar position = 0; position < POSITIONS; position++) begin : g_reference
    assign reference_load[position] = advance && group_valid && group_stored &&
                                      (POSITIONS == 1 || group_half == position[0]);

    always_ff @(posedge clk) begin
      if (save_start) begin
        reference_q[position] <= '0;
      end else if (reference_load[position]) begin
        reference_q[position] <= group_sector;
      end
    end
  end

  // Each word selects with its own copy of the phase
  if (POSITIONS == 2) begin : g_reference_two
    for (genvar w = 0; w < SECTOR_BITS / 32; w++) begin : g_word
      assign reference[32*w +: 32] = group_half_words[w] ? reference_q[1][32*w +: 32] : reference_q[0][32*w +: 32];
    end
  end else begin : g_reference_one
    assign reference = reference_q[0];
  end

  // ==========================================================================
  // C1: subtractors
  // ==========================================================================

  // Differences 0 to 7 are word minus reference, 8 to 14 are words 1 to 7
  // minus word 0. Only the low 16 bits and two flags for the high half are
  // kept, which is all that the fit test and the fields need.
  logic [WORDS-1:0][31:0]       word;
  logic [WORDS-1:0][31:0]       reference_word;
  logic [DIFFERENCES-1:0][31:0] difference;

  assign word           = group_sector;
  assign reference_word = reference;

  for (genvar w = 0; w < WORDS; w++) begin : g_delta
    assign difference[w] = word[w] - reference_word[w];
  end

  for (genvar w = 1; w < WORDS; w++) begin : g_base
    assign difference[WORDS + w - 1] = word[w] - word[0];
  end

  logic [WORDS-1:0][31:0]       c1_word;
  logic [DIFFERENCES-1:0][15:0] c1_low;
  logic [DIFFERENCES-1:0]       c1_high_zero;
  logic [DIFFERENCES-1:0]       c1_high_ones;

  always_ff @(posedge clk) begin
    if (advance) begin
      c1_word <= word;
      for (int i = 0; i < DIFFERENCES; i++) begin
        c1_low[i]       <= difference[i][15:0];
        c1_high_zero[i] <= (difference[i][31:16] == 16'h0000);
        c1_high_ones[i] <= (difference[i][31:16] == 16'hffff);
      end
    end
  end

  // ==========================================================================
  // C2: fit flags and candidate sizes
  // ==========================================================================

  logic [DIFFERENCES-1:0] fit4;
  logic [DIFFERENCES-1:0] fit8;
  logic [DIFFERENCES-1:0] fit16;

  for (genvar i = 0; i < DIFFERENCES; i++) begin : g_fit
    assign fit4[i]  = (c1_high_zero[i] && c1_low[i][15:3] == 13'h0000) ||
                      (c1_high_ones[i] && c1_low[i][15:3] == 13'h1fff);
    assign fit8[i]  = (c1_high_zero[i] && c1_low[i][15:7] == 9'h000) ||
                      (c1_high_ones[i] && c1_low[i][15:7] == 9'h1ff);
    assign fit16[i] = (c1_high_zero[i] && !c1_low[i][15]) ||
                      (c1_high_ones[i] && c1_low[i][15]);
  end

  // Every coded size is 66 units less the saving of each fitting field
  // (7, 6 or 4 units for 4-, 8- and 16-bit fields), for DELTA over 8 fields
  // after the mask and for BASE over 7 fields after the mask and word 0.
  function automatic logic [SIZE_BITS-1:0] coded_size(input logic [WORDS-1:0] fits,
                                                      input logic [2:0] saving);
    logic [SIZE_BITS-1:0] size;
    size = SIZE_BITS'(66);
    for (int w = 0; w < WORDS; w++) begin
      if (fits[w]) begin
        size = size - SIZE_BITS'(saving);
      end
    end
    return size;
  endfunction

  logic [CANDIDATES-1:0][SIZE_BITS-1:0] size;

  assign size[0] = coded_size(fit4[WORDS-1:0], 3'd7);
  assign size[1] = coded_size(fit8[WORDS-1:0], 3'd6);
  assign size[2] = coded_size(fit16[WORDS-1:0], 3'd4);
  assign size[3] = coded_size({fit4[DIFFERENCES-1:WORDS], 1'b0}, 3'd7);
  assign size[4] = coded_size({fit8[DIFFERENCES-1:WORDS], 1'b0}, 3'd6);
  assign size[5] = coded_size({fit16[DIFFERENCES-1:WORDS], 1'b0}, 3'd4);

  logic [WORDS-1:0][31:0]               c2_word;
  logic [DIFFERENCES-1:0][15:0]         c2_low;
  logic [DIFFERENCES-1:0]               c2_fit4;
  logic [DIFFERENCES-1:0]               c2_fit8;
  logic [DIFFERENCES-1:0]               c2_fit16;
  logic [CANDIDATES-1:0][SIZE_BITS-1:0] c2_size;

  always_ff @(posedge clk) begin
    if (advance) begin
      c2_word  <= c1_word;
      c2_low   <= c1_low;
      c2_fit4  <= fit4;
      c2_fit8  <= fit8;
      c2_fit16 <= fit16;
      c2_size  <= size;
    end
  end

  // ==========================================================================
  // C3: minimum and mode choice
  // ==========================================================================

  // Candidate m is mode code m+1. It wins when it is below every lower code
  // and not above any higher one, so exactly one candidate wins.
  logic [CANDIDATES-1:0] win;

  always_comb begin
    for (int m = 0; m < CANDIDATES; m++) begin
      win[m] = 1'b1;
      for (int j = 0; j < CANDIDATES; j++) begin
        if (j < m && c2_size[m] >= c2_size[j]) begin
          win[m] = 1'b0;
        end
        if (j > m && c2_size[m] > c2_size[j]) begin
          win[m] = 1'b0;
        end
      end
    end
  end

  // Sizes run from 10 to 66, so a size below 64 is one with bit 6 clear
  logic                 raw;
  logic                 base_win;
  logic [SIZE_BITS-1:0] win_size;
  logic [MODE_BITS-1:0] win_mode;
  logic [WORDS-1:0]     win_escape;

  always_comb begin
    raw = 1'b1;
    for (int m = 0; m < CANDIDATES; m++) begin
      raw = raw && c2_size[m][6];
    end
  end

  assign base_win = |win[5:3];

  always_comb begin
    win_size   = '0;
    win_mode   = '0;
    win_escape = '0;
    for (int m = 0; m < CANDIDATES; m++) begin
      if (win[m]) begin
        win_size = win_size | c2_size[m];
        win_mode = win_mode | MODE_BITS'(m + 1);
      end
    end
    if (win[0]) begin
      win_escape = win_escape | ~c2_fit4[WORDS-1:0];
    end
    if (win[1]) begin
      win_escape = win_escape | ~c2_fit8[WORDS-1:0];
    end
    if (win[2]) begin
      win_escape = win_escape | ~c2_fit16[WORDS-1:0];
    end
    if (win[3]) begin
      win_escape = win_escape | {~c2_fit4[DIFFERENCES-1:WORDS], 1'b0};
    end
    if (win[4]) begin
      win_escape = win_escape | {~c2_fit8[DIFFERENCES-1:WORDS], 1'b0};
    end
    if (win[5]) begin
      win_escape = win_escape | {~c2_fit16[DIFFERENCES-1:WORDS], 1'b0};
    end
  end

  // Field differences of the winning kind
  logic [WORDS-1:0][15:0] win_field;

  assign win_field[0] = c2_low[0];

  for (genvar w = 1; w < WORDS; w++) begin : g_field
    assign win_field[w] = base_win ? c2_low[WORDS + w - 1] : c2_low[w];
  end

  logic [SIZE_BITS-1:0]   best_size_q;
  logic [MODE_BITS-1:0]   best_mode_q;
  logic [WORDS-1:0][31:0] c3_word;
  logic [WORDS-1:0][15:0] c3_field;
  logic [WORDS-1:0]       c3_escape;

  always_ff @(posedge clk) begin
    if (advance) begin
      best_size_q <= raw ? SIZE_BITS'(RAW_UNITS) : win_size;
      best_mode_q <= raw ? MODE_RAW : win_mode;
      c3_word     <= c2_word;
      c3_field    <= win_field;
      c3_escape   <= win_escape;
    end
  end

  assign best_size = best_size_q;
  assign best_mode = best_mode_q;

  // ==========================================================================
  // C4: mode register
  // ==========================================================================

  // best_mode_q to mode_q stays a plain register path. The raw-fallback
  // change inserts its compare and select here, and the formatting below
  // reads only mode_q, so a sector turned RAW is also formatted RAW.
  logic [MODE_BITS-1:0]   mode_q;
  logic [WORDS-1:0][31:0] c4_word;
  logic [WORDS-1:0][15:0] c4_field;
  logic [WORDS-1:0]       c4_escape;

  always_ff @(posedge clk) begin
    if (!choice_hold) begin
      mode_q <= best_mode_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      c4_word   <= c3_word;
      c4_field  <= c3_field;
      c4_escape <= c3_escape;
    end
  end

  // ==========================================================================
  // P1: items, pairs and quads
  // ==========================================================================

  // Each word becomes an item of its field width or a plain word of 8 units,
  // and the items are compacted by their widths, two and then four at a
  // time. The mask leads pair 0.
  logic        mode_raw;
  logic        mode_base;
  logic [3:0]  field_units;
  logic [15:0] field_mask;
  logic [1:0]  header_units;

  assign mode_raw     = (mode_q == MODE_RAW);
  assign mode_base    = mode_q[2];
  assign header_units = mode_raw ? 2'd0 : 2'd2;

  always_comb begin
    unique case (mode_q)
      MODE_DELTA4, MODE_BASE4: begin
        field_units = 4'd1;
        field_mask  = 16'h000f;
      end
      MODE_DELTA8, MODE_BASE8: begin
        field_units = 4'd2;
        field_mask  = 16'h00ff;
      end
      default: begin
        field_units = 4'd4;
        field_mask  = 16'hffff;
      end
    endcase
  end

  // The width of the last item is never needed
  logic [WORDS-1:0]       plain;
  logic [WORDS-1:0][31:0] item;
  logic [WORDS-2:0][3:0]  item_units;

  for (genvar w = 0; w < WORDS; w++) begin : g_item
    assign plain[w] = mode_raw || c4_escape[w] || (mode_base && w == 0);
    assign item[w]  = plain[w] ? c4_word[w] : {16'h0000, c4_field[w] & field_mask};
  end

  for (genvar w = 0; w < WORDS - 1; w++) begin : g_item_units
    assign item_units[w] = plain[w] ? 4'd8 : field_units;
  end

  // Pairs
  logic [71:0]      pair_first;
  logic [2:0][63:0] pair;
  logic [4:0]       pair_first_units;
  logic [1:0][4:0]  pair_units;
  logic [7:0]       mask;
  logic [3:0]       second_item_at;

  assign mask           = mode_raw ? 8'h00 : c4_escape;
  assign second_item_at = 4'(header_units) + item_units[0];

  assign pair_first = {64'h0, mask} |
                      ({40'h0, item[0]} << (4 * header_units)) |
                      ({40'h0, item[1]} << (4 * second_item_at));

  assign pair_first_units = 5'(second_item_at) + 5'(item_units[1]);

  for (genvar j = 0; j < 3; j++) begin : g_pair
    assign pair[j] = {32'h0, item[2*j+2]} | ({32'h0, item[2*j+3]} << (4 * item_units[2*j+2]));
  end

  for (genvar j = 0; j < 2; j++) begin : g_pair_units
    assign pair_units[j] = 5'(item_units[2*j+2]) + 5'(item_units[2*j+3]);
  end

  // Quads
  logic [135:0] quad_first;
  logic [127:0] quad_second;
  logic [5:0]   quad_first_units;

  assign quad_first       = {64'h0, pair_first} | ({72'h0, pair[0]} << (4 * pair_first_units));
  assign quad_first_units = 6'(pair_first_units) + 6'(pair_units[0]);
  assign quad_second      = {64'h0, pair[1]} | ({64'h0, pair[2]} << (4 * pair_units[1]));

  logic [135:0] p1_quad_first;
  logic [127:0] p1_quad_second;
  logic [5:0]   p1_quad_first_units;

  always_ff @(posedge clk) begin
    if (advance) begin
      p1_quad_first       <= quad_first;
      p1_quad_second      <= quad_second;
      p1_quad_first_units <= quad_first_units;
    end
  end

  // ==========================================================================
  // P2: payload and first shifter stages
  // ==========================================================================

  // The payload holds at most 64 units, so the join is cut to 256 bits and
  // only zeros fall off its end. The packer's lane shifter starts here with the low three bits of the lane
  // start, and finishes the shift in its window stage.
  logic [4*RAW_UNITS-1:0]  payload;
  logic [PAYLOAD_BITS-1:0] payload_shifted;

  assign payload         = {120'h0, p1_quad_first} | ({128'h0, p1_quad_second} << (4 * p1_quad_first_units));
  assign payload_shifted = {28'h0, payload} << (4 * lane_shift);

  logic [PAYLOAD_BITS-1:0] payload_q;

  always_ff @(posedge clk) begin
    if (advance) begin
      payload_q <= payload_shifted;
    end
  end

  assign lane_payload = payload_q;

endmodule
