// ============================================================================
// cce_ref_pkg.sv
// Reference encoder, packer and decoder of the bench
// ============================================================================

package cce_ref_pkg;

  typedef bit [31:0]   word_t;
  typedef bit [255:0]  sector_t;
  typedef bit [1023:0] group_t;
  typedef bit [511:0]  line_t;
  typedef bit [63:0]   record_t;
  typedef bit [3:0]    unit_t;
  typedef group_t      group_list_t[$];

  // ==========================================================================
  // Format constants
  // ==========================================================================

  localparam int SECTORS      = 4;
  localparam int WORDS        = 8;
  localparam int RAW_SIZE     = 64;
  localparam int ROW_UNITS    = 256;
  localparam int LINE_UNITS   = 128;
  localparam int MAX_GROUPS   = 512;

  localparam bit [2:0] RAW     = 3'd0;
  localparam bit [2:0] DELTA4  = 3'd1;
  localparam bit [2:0] DELTA8  = 3'd2;
  localparam bit [2:0] DELTA16 = 3'd3;
  localparam bit [2:0] BASE4   = 3'd4;
  localparam bit [2:0] BASE8   = 3'd5;
  localparam bit [2:0] BASE16  = 3'd6;

  // ==========================================================================
  // Field helpers
  // ==========================================================================

  function automatic int field_bits(bit [2:0] mode);
    return 4 << ((int'(mode) - 1) % 3);
  endfunction

  function automatic bit is_base(bit [2:0] mode);
    return mode >= BASE4;
  endfunction

  // A difference fits f bits when its bits 31 to f-1 are all equal
  function automatic bit fits(word_t difference, int bits);
    word_t upper;
    upper = difference >> (bits - 1);
    return (upper == 32'd0) || (upper == (32'hFFFF_FFFF >> (bits - 1)));
  endfunction

  function automatic word_t sign_extend(word_t value, int bits);
    word_t shifted;
    shifted = value << (32 - bits);
    return word_t'($signed(shifted) >>> (32 - bits));
  endfunction

  function automatic word_t word_of(sector_t sector, int index);
    return sector[32*index +: 32];
  endfunction

  function automatic sector_t sector_of(group_t group, int position);
    return group[256*position +: 256];
  endfunction

  function automatic bit [2:0] record_mode(record_t record, int position);
    return record[17 + 10*position +: 3];
  endfunction

  function automatic int record_size(record_t record, int position);
    return int'(record[20 + 10*position +: 7]);
  endfunction

  function automatic int record_start(record_t record);
    return int'(record[16:0]);
  endfunction

  function automatic string mode_name(bit [2:0] mode);
    case (mode)
      RAW:     return "RAW";
      DELTA4:  return "DELTA4";
      DELTA8:  return "DELTA8";
      DELTA16: return "DELTA16";
      BASE4:   return "BASE4";
      BASE8:   return "BASE8";
      BASE16:  return "BASE16";
      default: return "BAD";
    endcase
  endfunction

  // ==========================================================================
  // Sector encoder
  // ==========================================================================

  function automatic word_t difference_of(sector_t sector, sector_t reference, bit [2:0] mode, int index);
    if (is_base(mode)) begin
      return word_of(sector, index) - word_of(sector, 0);
    end
    return word_of(sector, index) - word_of(reference, index);
  endfunction

  function automatic int coded_size(sector_t sector, sector_t reference, bit [2:0] mode);
    int bits;
    int size;
    int first;
    bits = field_bits(mode);
    size = is_base(mode) ? 10 : 2;
    first = is_base(mode) ? 1 : 0;
    for (int index = first; index < WORDS; index++) begin
      size += fits(difference_of(sector, reference, mode, index), bits) ? bits / 4 : 8;
    end
    return size;
  endfunction

  function automatic void choose_mode(sector_t sector, sector_t reference,
                                      output bit [2:0] mode, output int size);
    int best_size;
    bit [2:0] best_mode;
    int candidate;
    best_size = 1000;
    best_mode = RAW;
    for (int code = 1; code <= 6; code++) begin
      candidate = coded_size(sector, reference, 3'(code));
      if (candidate < best_size) begin
        best_size = candidate;
        best_mode = 3'(code);
      end
    end
    if (best_size < RAW_SIZE) begin
      mode = best_mode;
      size = best_size;
    end else begin
      mode = RAW;
      size = RAW_SIZE;
    end
  endfunction

  function automatic void append_units(ref unit_t units[$], input word_t value, input int count);
    for (int unit_index = 0; unit_index < count; unit_index++) begin
      units.push_back(value[4*unit_index +: 4]);
    end
  endfunction

  function automatic void encode_sector(sector_t sector, sector_t reference, bit [2:0] mode,
                                        ref unit_t units[$]);
    int bits;
    bit [7:0] mask;
    int first;
    word_t difference;
    if (mode == RAW) begin
      for (int index = 0; index < WORDS; index++) begin
        append_units(units, word_of(sector, index), 8);
      end
      return;
    end
    bits = field_bits(mode);
    first = is_base(mode) ? 1 : 0;
    mask = 8'd0;
    for (int index = first; index < WORDS; index++) begin
      mask[index] = !fits(difference_of(sector, reference, mode, index), bits);
    end
    units.push_back(mask[3:0]);
    units.push_back(mask[7:4]);
    if (is_base(mode)) begin
      append_units(units, word_of(sector, 0), 8);
    end
    for (int index = first; index < WORDS; index++) begin
      difference = difference_of(sector, reference, mode, index);
      if (mask[index]) begin
        append_units(units, word_of(sector, index), 8);
      end else begin
        append_units(units, difference, bits / 4);
      end
    end
  endfunction

  // ==========================================================================
  // Stream packer
  // ==========================================================================

  class ref_stream;

    group_t  groups[$];
    record_t records[$];
    unit_t   units[$];
    sector_t reference[SECTORS];
    int      offered;
    bit      overflow;
    int      mode_count[7];

    function new();
      clear();
    endfunction

    function void clear();
      groups.delete();
      records.delete();
      units.delete();
      offered = 0;
      overflow = 0;
      for (int position = 0; position < SECTORS; position++) begin
        reference[position] = '0;
      end
      for (int code = 0; code < 7; code++) begin
        mode_count[code] = 0;
      end
    endfunction

    // Beats past the 512th group are offered but stored nowhere
    function void add(group_t group);
      record_t record;
      bit [2:0] mode;
      int size;
      sector_t sector;
      offered++;
      if (groups.size() >= MAX_GROUPS) begin
        overflow = 1;
        return;
      end
      record = '0;
      record[16:0] = 17'(units.size());
      for (int position = 0; position < SECTORS; position++) begin
        sector = sector_of(group, position);
        choose_mode(sector, reference[position], mode, size);
        encode_sector(sector, reference[position], mode, units);
        record[17 + 10*position +: 3] = mode;
        record[20 + 10*position +: 7] = 7'(size);
        reference[position] = sector;
        mode_count[mode]++;
      end
      groups.push_back(group);
      records.push_back(record);
    endfunction

    function int group_count();
      return groups.size();
    endfunction

    function int unit_count();
      return units.size();
    endfunction

    function int line_count();
      return 2 * ((units.size() + ROW_UNITS - 1) / ROW_UNITS);
    endfunction

    // Line 2r holds units 0 to 127 of row r, line 2r+1 units 128 to 255
    function line_t line(int index);
      line_t value;
      int first;
      value = '0;
      first = index * LINE_UNITS;
      for (int unit_index = 0; unit_index < LINE_UNITS; unit_index++) begin
        if (first + unit_index < units.size()) begin
          value[4*unit_index +: 4] = units[first + unit_index];
        end
      end
      return value;
    endfunction

  endclass

  // ==========================================================================
  // Stream decoder
  // ==========================================================================

  class ref_decoder;

    line_t   lines[$];
    sector_t reference[SECTORS];

    function new();
      for (int position = 0; position < SECTORS; position++) begin
        reference[position] = '0;
      end
    endfunction

    function unit_t unit_at(int unit_index);
      int line_index;
      line_index = unit_index / LINE_UNITS;
      if (line_index >= lines.size()) begin
        return 4'd0;
      end
      return lines[line_index][4*(unit_index % LINE_UNITS) +: 4];
    endfunction

    function word_t units_value(int first, int count);
      word_t value;
      value = '0;
      for (int unit_index = 0; unit_index < count; unit_index++) begin
        value[4*unit_index +: 4] = unit_at(first + unit_index);
      end
      return value;
    endfunction

    function sector_t decode_sector(int start, bit [2:0] mode, sector_t previous);
      sector_t sector;
      bit [7:0] mask;
      int cursor;
      int bits;
      word_t base;
      word_t field;
      sector = '0;
      if (mode == RAW) begin
        for (int index = 0; index < WORDS; index++) begin
          sector[32*index +: 32] = units_value(start + 8*index, 8);
        end
        return sector;
      end
      bits = field_bits(mode);
      mask = {unit_at(start + 1), unit_at(start)};
      cursor = start + 2;
      base = '0;
      if (is_base(mode)) begin
        base = units_value(cursor, 8);
        sector[31:0] = base;
        cursor += 8;
      end
      for (int index = is_base(mode) ? 1 : 0; index < WORDS; index++) begin
        if (mask[index]) begin
          sector[32*index +: 32] = units_value(cursor, 8);
          cursor += 8;
        end else begin
          field = sign_extend(units_value(cursor, bits / 4), bits);
          sector[32*index +: 32] = field + (is_base(mode) ? base : word_of(previous, index));
          cursor += bits / 4;
        end
      end
      return sector;
    endfunction

    // Sector k starts at the record's start plus the sizes of sectors 0 to k-1
    function group_t decode_group(record_t record);
      group_t group;
      int cursor;
      cursor = record_start(record);
      for (int position = 0; position < SECTORS; position++) begin
        group[256*position +: 256] = decode_sector(cursor, record_mode(record, position), reference[position]);
        reference[position] = group[256*position +: 256];
        cursor += record_size(record, position);
      end
      return group;
    endfunction

  endclass

endpackage
