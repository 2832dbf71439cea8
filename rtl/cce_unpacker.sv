// ============================================================================
// cce_unpacker.sv
// Record queue, prefetch window and sector extraction
// ============================================================================

module cce_unpacker
  import cce_pkg::*;
#(
  parameter int LANES = cce_pkg::LANES
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // Control
  input  logic                         restore_start,
  input  logic [9:0]                   restore_groups,
  input  logic [9:0]                   fill_rows_total,

  // Stream rows
  input  logic                         fill_row_valid,
  input  logic [GROUP_BITS-1:0]        fill_row_data,
  output logic                         fill_row_ready,
  output logic                         rows_wanted,

  // Index records
  output logic                         restore_rec_req_valid,
  output logic [GROUP_INDEX_BITS-1:0]  restore_rec_req_group,
  input  logic                         restore_rec_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                  restore_rec_record,
  /* verilator lint_on UNUSEDSIGNAL */

  // Sectors to the lanes
  input  logic                         advance,
  output logic                         sector_valid,
  output logic [LANES*7-1:0]           sector_mode,
  output logic [LANES*SECTOR_BITS-1:0] sector_payload
);

  localparam int SECTORS      = 4;
  localparam int PHASES       = SECTORS / LANES;
  localparam int QUEUE_DEPTH  = 6;
  localparam int SECTOR_UNITS = SECTOR_BITS / 4;
  localparam int GROUP_UNITS  = ROW_UNITS + 15;
  localparam int SPAN_UNITS   = 2 * SECTOR_UNITS + 191;

  typedef struct packed {
    logic [8:0]                        row;
    logic [3:0]                        coarse;
    logic [SECTORS-1:0][7:0]           fine;
    logic [SECTORS-1:0][MODE_BITS-1:0] mode;
  } entry_t;

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    return {slot[1:0], slot[2]};
  endfunction

  // ==========================================================================
  // Record decode
  // ==========================================================================

  // The group window is aligned to 16 units of the start, so that each
  // sector lies at the start's low four bits plus its prefix offset.
  entry_t     incoming;
  logic [7:0] sector_offset [SECTORS];

  // The size of sector 3 and the reserved bits are not needed.
  always_comb begin
    for (int k = 0; k < SECTORS; k++) begin
      sector_offset[k] = {4'd0, restore_rec_record[3:0]};
      for (int earlier = 0; earlier < k; earlier++) begin
        sector_offset[k] = sector_offset[k] + 8'(restore_rec_record[20 + 10*earlier +: SIZE_BITS]);
      end
    end

    incoming.row    = restore_rec_record[16:8];
    incoming.coarse = restore_rec_record[7:4];
    for (int k = 0; k < SECTORS; k++) begin
      incoming.fine[k] = sector_offset[k];
      incoming.mode[k] = restore_rec_record[17 + 10*k +: MODE_BITS];
    end
  end

  // ==========================================================================
  // Record requests
  // ==========================================================================

  logic       active;
  logic       primed;
  logic       prime_now;
  logic [9:0] request_group;
  logic [2:0] in_flight;
  logic [2:0] queue_count;
  logic [3:0] queue_claim;

  // Every outstanding request has a queue entry waiting for its record
  assign queue_claim = {1'b0, queue_count} + {1'b0, in_flight};

  assign restore_rec_req_valid = active
                              && (primed || prime_now)
                              && (request_group != restore_groups)
                              && (queue_claim < 4'(QUEUE_DEPTH));
  assign restore_rec_req_group = request_group[GROUP_INDEX_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_group <= '0;
      in_flight     <= '0;
    end else if (restore_start) begin
      request_group <= '0;
      in_flight     <= '0;
    end else begin
      request_group <= request_group + 10'(restore_rec_req_valid);
      in_flight     <= in_flight + 3'(restore_rec_req_valid) - 3'(restore_rec_valid);
    end
  end

  // ==========================================================================
  // Record queue
  // ==========================================================================

  entry_t queue       [QUEUE_DEPTH];
  entry_t queue_above [QUEUE_DEPTH];
  logic   dequeue;
  entry_t head;
  logic   head_valid;

  assign head       = queue[0];
  assign head_valid = (queue_count != '0);

  always_comb begin
    for (int slot = 0; slot < QUEUE_DEPTH - 1; slot++) begin
      queue_above[slot] = queue[slot + 1];
    end
    queue_above[QUEUE_DEPTH - 1] = incoming;
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (restore_rec_valid && (queue_count == 3'(dequeue ? slot + 1 : slot))) begin
        queue[slot] <= incoming;
      end else if (dequeue) begin
        queue[slot] <= queue_above[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else if (restore_start) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 3'(restore_rec_valid) - 3'(dequeue);
    end
  end

  // ==========================================================================
  // Prefetch window
  // ==========================================================================

  // Three rows in a circular set of slots. read_slot holds the row of the
  // group in the X stage, and the rows after it follow in slot order.
  logic [GROUP_BITS-1:0] window [3];
  logic [2:0]            read_slot;
  logic [2:0]            write_slot;
  logic [1:0]            row_count;
  logic [8:0]            base_row;
  logic [9:0]            rows_taken;
  logic [9:0]            rows_taken_next;
  logic                  rows_done;
  logic                  rows_last;
  logic                  fill_take;

  assign fill_take = fill_row_valid && fill_row_ready;

  always_comb begin
    case (row_count)
      2'd0:    write_slot = read_slot;
      2'd1:    write_slot = next_slot(read_slot);
      2'd2:    write_slot = next_slot(next_slot(read_slot));
      default: write_slot = 3'b000;
    endcase
  end

  for (genvar slot = 0; slot < 3; slot++) begin : g_window
    always_ff @(posedge clk) begin
      if (fill_take && write_slot[slot]) begin
        window[slot] <= fill_row_data;
      end
    end
  end

  // Once the last row has arrived, a missing row of the window lies past the
  // end of the stream and holds no unit of any group.
  assign rows_taken_next = rows_taken + 10'(fill_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_taken <= '0;
      rows_done  <= 1'b0;
      rows_last  <= 1'b0;
    end else if (restore_start) begin
      rows_taken <= '0;
      rows_done  <= (fill_rows_total == 10'd0);
      rows_last  <= (fill_rows_total == 10'd1);
    end else begin
      rows_taken <= rows_taken_next;
      rows_done  <= (rows_taken_next == fill_rows_total);
      rows_last  <= (rows_taken_next + 10'd1 == fill_rows_total);
    end
  end

  // ==========================================================================
  // Group issue
  // ==========================================================================

  logic       all_rows;
  logic [2:0] row_ready;
  logic       step_row;
  logic       rows_ok;
  logic       x_valid;
  logic       x_free;
  logic       g_free;
  logic       issue;
  logic       slide;
  logic       row_drop;
  logic [1:0] row_count_next;
  logic [9:0] issued;
  logic [9:0] issued_next;
  logic       groups_left;

  assign all_rows = rows_done || (fill_take && rows_last);

  // A row that arrives in the issue cycle is in the window when the X stage
  // reads it
  for (genvar offset = 0; offset < 3; offset++) begin : g_row_ready
    assign row_ready[offset] = (row_count > 2'(offset))
                            || (fill_take && (row_count == 2'(offset)))
                            || all_rows;
  end

  // A group starts in the window's first row or in the next one, never later
  assign step_row = (head.row != base_row);
  assign rows_ok  = step_row ? (row_ready[1] && row_ready[2]) : (row_ready[0] && row_ready[1]);

  assign x_free  = !x_valid || g_free;
  assign issue   = head_valid && x_free && rows_ok;
  assign dequeue = issue;
  assign slide   = issue && step_row;

  assign row_drop       = slide && ((row_count != 2'd0) || fill_take);
  assign row_count_next = row_count + 2'(fill_take) - 2'(row_drop);
  assign issued_next    = issued + 10'(issue);
  assign groups_left    = (issued_next != restore_groups);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= 3'b001;
      row_count <= '0;
      base_row  <= '0;
    end else if (restore_start) begin
      read_slot <= 3'b001;
      row_count <= '0;
      base_row  <= '0;
    end else begin
      read_slot <= slide ? next_slot(read_slot) : read_slot;
      row_count <= row_count_next;
      base_row  <= base_row + 9'(slide);
    end
  end

  // Group 0's record is read once the window holds the first three rows, or
  // every row of a shorter stream. The request leaves with the row that
  // completes the window.
  assign prime_now = (row_count == 2'd3) || ((row_count == 2'd2) && fill_take) || all_rows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      primed <= 1'b0;
      issued <= '0;
    end else if (restore_start) begin
      active <= 1'b1;
      primed <= 1'b0;
      issued <= '0;
    end else begin
      active <= active && groups_left;
      primed <= primed || prime_now;
      issued <= issued_next;
    end
  end

  // Rows past the last issued group belong to no group, so the buffer drops
  // them from here on.
  assign rows_wanted = active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_row_ready <= 1'b0;
    end else if (restore_start) begin
      fill_row_ready <= 1'b1;
    end else begin
      fill_row_ready <= active && groups_left && (row_count_next != 2'd3);
    end
  end

  // ==========================================================================
  // X stage: group window
  // ==========================================================================

  // The X stage reads the group's row and the next one, at the slots that
  // read_slot names until the next group is issued.
  logic [3:0]           x_coarse;
  logic [7:0]           x_fine [SECTORS];
  logic [MODE_BITS-1:0] x_mode [SECTORS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else if (restore_start) begin
      x_valid <= 1'b0;
    end else if (x_free) begin
      x_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      x_coarse <= head.coarse;
      for (int k = 0; k < SECTORS; k++) begin
        x_fine[k] <= head.fine[k];
        x_mode[k] <= head.mode[k];
      end
    end
  end

  function automatic logic [GROUP_BITS-1:0] pick_row(input logic [2:0] slot,
                                                     input logic [GROUP_BITS-1:0] row0,
                                                     input logic [GROUP_BITS-1:0] row1,
                                                     input logic [GROUP_BITS-1:0] row2);
    return ({GROUP_BITS{slot[0]}} & row0)
         | ({GROUP_BITS{slot[1]}} & row1)
         | ({GROUP_BITS{slot[2]}} & row2);
  endfunction

  // The window is shifted by 16-unit steps of the start, so that it holds
  // the group's 256 units from one of its first 16. The last unit of the
  // next row is never reached.
  function automatic logic [4*GROUP_UNITS-1:0] align_group(input logic [4*511-1:0] span,
                                                           input logic [3:0] coarse);
    logic [4*383-1:0] by128;
    logic [4*319-1:0] by64;
    logic [4*287-1:0] by32;
    logic [4*271-1:0] by16;
    by128 = coarse[3] ? span[4*128 +: 4*383] : span[0 +: 4*383];
    by64  = coarse[2] ? by128[4*64 +: 4*319] : by128[0 +: 4*319];
    by32  = coarse[1] ? by64[4*32 +: 4*287]  : by64[0 +: 4*287];
    by16  = coarse[0] ? by32[4*16 +: 4*271]  : by32[0 +: 4*271];
    return by16;
  endfunction

  logic [GROUP_BITS-1:0]    low_row;
  logic [2:0]               high_slot;
  logic [4*255-1:0]         high_row;
  logic [4*GROUP_UNITS-1:0] aligned;

  assign low_row   = pick_row(read_slot, window[0], window[1], window[2]);
  assign high_slot = next_slot(read_slot);
  assign high_row  = ({4*255{high_slot[0]}} & window[0][4*255-1:0])
                   | ({4*255{high_slot[1]}} & window[1][4*255-1:0])
                   | ({4*255{high_slot[2]}} & window[2][4*255-1:0]);
  assign aligned   = align_group({high_row, low_row}, x_coarse);

  // ==========================================================================
  // G stage: aligned group
  // ==========================================================================

  // With two lanes the group is served in two halves. Each lane's shift for
  // the second half waits in the upper phase entry and moves down.
  logic                     g_valid;
  logic                     g_closing;
  logic [4*GROUP_UNITS-1:0] g_group;
  logic [7:0]               g_fine [PHASES][LANES];
  logic [MODE_BITS-1:0]     g_mode [PHASES][LANES];

  assign g_free = !g_valid || (advance && g_closing);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g_valid <= 1'b0;
    end else if (restore_start) begin
      g_valid <= 1'b0;
    end else if (g_free) begin
      g_valid <= x_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (g_free && x_valid) begin
      g_group <= aligned;
    end
  end

  always_ff @(posedge clk) begin
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (g_free && x_valid) begin
          g_fine[phase][lane] <= x_fine[lane + LANES*phase];
          g_mode[phase][lane] <= x_mode[lane + LANES*phase];
        end else if (advance && g_valid && !g_closing && (phase + 1 < PHASES)) begin
          g_fine[phase][lane] <= g_fine[(phase + 1) % PHASES][lane];
          g_mode[phase][lane] <= g_mode[(phase + 1) % PHASES][lane];
        end
      end
    end
  end

  if (PHASES == 1) begin : g_one_phase
    assign g_closing = 1'b1;
  end else begin : g_two_phases
    logic g_upper;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        g_upper <= 1'b0;
      end else if (restore_start || (g_free && x_valid)) begin
        g_upper <= 1'b0;
      end else if (advance && g_valid) begin
        g_upper <= 1'b1;
      end
    end

    assign g_closing = g_upper;
  end

  // ==========================================================================
  // Sector extraction
  // ==========================================================================

  // A sector starts at most 207 units into the aligned group
  function automatic logic [SECTOR_BITS-1:0] cut_sector(input logic [4*SPAN_UNITS-1:0] span,
                                                        input logic [7:0] shift);
    logic [4*191-1:0] by128;
    logic [4*127-1:0] by64;
    logic [4*95-1:0]  by32;
    logic [4*79-1:0]  by16;
    logic [4*71-1:0]  by8;
    logic [4*67-1:0]  by4;
    logic [4*65-1:0]  by2;
    logic [4*64-1:0]  by1;
    by128 = shift[7] ? span[4*128 +: 4*191] : span[0 +: 4*191];
    by64  = shift[6] ? by128[4*64 +: 4*127] : by128[0 +: 4*127];
    by32  = shift[5] ? by64[4*32 +: 4*95]   : by64[0 +: 4*95];
    by16  = shift[4] ? by32[4*16 +: 4*79]   : by32[0 +: 4*79];
    by8   = shift[3] ? by16[4*8 +: 4*71]    : by16[0 +: 4*71];
    by4   = shift[2] ? by8[4*4 +: 4*67]     : by8[0 +: 4*67];
    by2   = shift[1] ? by4[4*2 +: 4*65]     : by4[0 +: 4*65];
    by1   = shift[0] ? by2[4*1 +: 4*64]     : by2[0 +: 4*64];
    return by1;
  endfunction

  // Modes go to the lanes one-hot, RAW for the unused code 7
  function automatic logic [6:0] mode_lines(input logic [MODE_BITS-1:0] mode);
    logic [6:0] lines;
    for (int code = 0; code < 7; code++) begin
      lines[code] = (mode == 3'(code));
    end
    lines[0] = lines[0] || (mode == 3'd7);
    return lines;
  endfunction

  logic [4*SPAN_UNITS-1:0] g_span;

  assign g_span = {{4*(SPAN_UNITS - GROUP_UNITS){1'b0}}, g_group};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_valid <= 1'b0;
    end else if (restore_start) begin
      sector_valid <= 1'b0;
    end else if (advance) begin
      sector_valid <= g_valid;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_extract
    always_ff @(posedge clk) begin
      if (advance && g_valid) begin
        sector_payload[SECTOR_BITS*lane +: SECTOR_BITS] <= cut_sector(g_span, g_fine[0][lane]);
        sector_mode[7*lane +: 7]                        <= mode_lines(g_mode[0][lane]);
      end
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
    if (reset_seen && rst_n && !restore_start) begin
      assert (!(restore_rec_valid && !dequeue && (queue_count == 3'(QUEUE_DEPTH))));
      assert (!(restore_rec_valid && (in_flight == '0)));
    end
  end
`endif

endmodule
