// ============================================================================
// cce_save_path_tb.sv
// Save path unit testbench against an encoder model
// ============================================================================

`timescale 1ns/1ps

module cce_save_path_tb;
  import cce_pkg::*;

  localparam int WATCHDOG = 200000;

  // ==========================================================================
  // Clocks, reset and the units under test
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n;
  logic rst_n_tree;
  logic save_start;
  logic save_clk;

  assign rst_n_tree = rst_n;

  always #0.5 clk = !clk;

  logic                        net_save_valid;
  logic                        net_save_ready;
  logic                        net_save_last;
  logic [GROUP_BITS-1:0]       net_save_data;

  logic                        save_active;
  logic                        save_stream_end;
  logic [OFFSET_BITS-1:0]      save_units;
  logic [9:0]                  save_groups;
  logic                        save_overflow_pulse;
  logic                        save_row_valid;
  logic [GROUP_BITS-1:0]       save_row_data;
  logic                        save_row_last;
  logic                        save_row_urgent;
  logic                        save_row_take;
  logic                        save_rec_valid;
  logic [GROUP_INDEX_BITS-1:0] save_rec_group;
  logic [63:0]                 save_rec_record;

  cce_clock_gate u_save_gate (
    .clk         (clk),
    .enable      (save_start || save_active || !rst_n),
    .test_enable (1'b0),
    .gated_clk   (save_clk)
  );

  localparam int LANE_PAYLOAD_BITS = 4 * (RAW_UNITS + 7);

  logic                               save_hold;
  logic                               group_valid;
  logic                               group_stored;
  logic                               group_last;
  logic                               group_final;
  logic                               group_half;
  logic [LANES*SECTOR_BITS/32-1:0]    group_half_words;
  logic [LANES-1:0]                   choice_hold;
  logic [LANES*SECTOR_BITS-1:0]       group_data;
  logic [LANES*SIZE_BITS-1:0]         lane_best_size;
  logic [LANES*MODE_BITS-1:0]         lane_best_mode;
  logic [LANES*3-1:0]                 lane_shift;
  logic [LANES*LANE_PAYLOAD_BITS-1:0] lane_payload;

  cce_save_ingress #(
    .LANES (LANES)
  ) u_save_ingress (
    .clk                 (clk),
    .rst_n               (rst_n_tree),
    .save_start          (save_start),
    .net_save_valid      (net_save_valid),
    .net_save_ready      (net_save_ready),
    .net_save_last       (net_save_last),
    .net_save_data       (net_save_data),
    .save_hold           (save_hold),
    .group_valid         (group_valid),
    .group_stored        (group_stored),
    .group_last          (group_last),
    .group_final         (group_final),
    .group_half          (group_half),
    .group_half_words    (group_half_words),
    .group_data          (group_data),
    .save_overflow_pulse (save_overflow_pulse)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_compress_lane
    cce_compress_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk              (save_clk),
      .save_start       (save_start),
      .save_hold        (save_hold),
      .choice_hold      (choice_hold[lane]),
      .group_valid      (group_valid),
      .group_stored     (group_stored),
      .group_half       (group_half),
      .group_half_words (group_half_words[SECTOR_BITS/32*lane +: SECTOR_BITS/32]),
      .group_sector     (group_data[SECTOR_BITS*lane +: SECTOR_BITS]),
      .best_size        (lane_best_size[SIZE_BITS*lane +: SIZE_BITS]),
      .best_mode        (lane_best_mode[MODE_BITS*lane +: MODE_BITS]),
      .lane_shift       (lane_shift[3*lane +: 3]),
      .lane_payload     (lane_payload[LANE_PAYLOAD_BITS*lane +: LANE_PAYLOAD_BITS])
    );
  end

  cce_packer #(
    .LANES (LANES)
  ) u_packer (
    .clk             (save_clk),
    .rst_n           (rst_n_tree),
    .save_start      (save_start),
    .group_valid     (group_valid),
    .group_stored    (group_stored),
    .group_last      (group_last),
    .group_final     (group_final),
    .group_half      (group_half),
    .lane_best_size  (lane_best_size),
    .lane_best_mode  (lane_best_mode),
    .lane_payload    (lane_payload),
    .lane_shift      (lane_shift),
    .save_hold       (save_hold),
    .choice_hold     (choice_hold),
    .save_active     (save_active),
    .save_stream_end (save_stream_end),
    .save_units      (save_units),
    .save_groups     (save_groups),
    .save_row_valid  (save_row_valid),
    .save_row_data   (save_row_data),
    .save_row_last   (save_row_last),
    .save_row_urgent (save_row_urgent),
    .save_row_take   (save_row_take),
    .save_rec_valid  (save_rec_valid),
    .save_rec_group  (save_rec_group),
    .save_rec_record (save_rec_record)
  );

  // ==========================================================================
  // Encoder model
  // ==========================================================================

  function automatic logic [31:0] word_of(input logic [SECTOR_BITS-1:0] sector, input int w);
    return sector[32*w +: 32];
  endfunction

  function automatic bit fits(input logic [31:0] difference, input int bits);
    logic [31:0] upper;
    upper = difference >> (bits - 1);
    return (upper == 32'h0) || (upper == (32'hffff_ffff >> (bits - 1)));
  endfunction

  function automatic void push_value(ref logic [3:0] units[$], input logic [31:0] value, input int count);
    for (int i = 0; i < count; i++) begin
      units.push_back(4'(value >> (4 * i)));
    end
  endfunction

  function automatic void encode_sector(input logic [SECTOR_BITS-1:0] sector,
                                        input logic [SECTOR_BITS-1:0] reference,
                                        output int mode,
                                        output int size,
                                        output bit tie,
                                        ref logic [3:0] units[$]);
    int          bits;
    int          candidate;
    bit          base;
    logic [31:0] difference;
    logic [7:0]  mask;
    logic [3:0]  fields[$];

    size = 1000;
    mode = 0;
    tie  = 1'b0;
    for (int m = 1; m <= 6; m++) begin
      bits      = (m == 1 || m == 4) ? 4 : (m == 2 || m == 5) ? 8 : 16;
      base      = (m >= 4);
      candidate = base ? 10 : 2;
      for (int w = base ? 1 : 0; w < 8; w++) begin
        difference = word_of(sector, w) - (base ? word_of(sector, 0) : word_of(reference, w));
        candidate += fits(difference, bits) ? bits / 4 : 8;
      end
      tie = (candidate == size) || (tie && candidate > size);
      if (candidate < size) begin
        size = candidate;
        mode = m;
      end
    end

    if (size >= RAW_UNITS) begin
      mode = 0;
      size = RAW_UNITS;
      for (int w = 0; w < 8; w++) begin
        push_value(units, word_of(sector, w), 8);
      end
      return;
    end

    bits = (mode == 1 || mode == 4) ? 4 : (mode == 2 || mode == 5) ? 8 : 16;
    base = (mode >= 4);
    mask = 8'h00;
    for (int w = base ? 1 : 0; w < 8; w++) begin
      difference = word_of(sector, w) - (base ? word_of(sector, 0) : word_of(reference, w));
      if (fits(difference, bits)) begin
        push_value(fields, difference, bits / 4);
      end else begin
        mask[w] = 1'b1;
        push_value(fields, word_of(sector, w), 8);
      end
    end
    push_value(units, 32'(mask), 2);
    if (base) begin
      push_value(units, word_of(sector, 0), 8);
    end
    foreach (fields[i]) begin
      units.push_back(fields[i]);
    end
  endfunction

  // ==========================================================================
  // Expected stream
  // ==========================================================================

  logic [GROUP_BITS-1:0] stream_groups[$];
  logic [3:0]            stream_units[$];
  logic [63:0]           stream_records[$];
  int                    stream_stored;

  int mode_count[7];
  int tie_count;

  task automatic build_expected();
    logic [SECTOR_BITS-1:0] reference[4];
    int                     mode;
    int                     size;
    bit                     tie;
    logic [63:0]            record;
    logic [3:0]             units[$];

    stream_units.delete();
    stream_records.delete();
    for (int k = 0; k < 4; k++) begin
      reference[k] = '0;
    end
    stream_stored = (stream_groups.size() > MAX_GROUPS) ? MAX_GROUPS : stream_groups.size();
    for (int g = 0; g < stream_stored; g++) begin
      record = 64'(stream_units.size());
      for (int k = 0; k < 4; k++) begin
        units.delete();
        encode_sector(stream_groups[g][256*k +: 256], reference[k], mode, size, tie, units);
        check(units.size() == size, "model size mismatch");
        mode_count[mode]++;
        tie_count += int'(tie && mode != 0);
        record[17 + 10*k +: 3] = 3'(mode);
        record[20 + 10*k +: 7] = 7'(size);
        foreach (units[i]) begin
          stream_units.push_back(units[i]);
        end
        reference[k] = stream_groups[g][256*k +: 256];
      end
      stream_records.push_back(record);
    end
  endtask

  function automatic logic [GROUP_BITS-1:0] expected_row(input int row);
    logic [GROUP_BITS-1:0] data;
    data = '0;
    for (int u = 0; u < ROW_UNITS; u++) begin
      if (row * ROW_UNITS + u < stream_units.size()) begin
        data[4*u +: 4] = stream_units[row * ROW_UNITS + u];
      end
    end
    return data;
  endfunction

  // ==========================================================================
  // Group generator
  // ==========================================================================

  logic [SECTOR_BITS-1:0] previous[4];

  function automatic logic [31:0] small_delta(input int bits);
    logic [31:0] limit;
    int          pick;
    limit = 32'h1 << (bits - 1);
    pick  = $urandom_range(9);
    if (pick == 0) begin
      return -limit;
    end else if (pick == 1) begin
      return limit - 1;
    end else if (pick == 2) begin
      return limit;
    end else if (pick == 3) begin
      return -limit - 1;
    end
    return ($urandom() % (2 * limit)) - limit;
  endfunction

  function automatic int random_bits();
    int pick;
    pick = $urandom_range(3);
    return (pick == 0) ? 4 : (pick == 1) ? 8 : (pick == 2) ? 16 : 32;
  endfunction

  function automatic logic [SECTOR_BITS-1:0] random_sector(input logic [SECTOR_BITS-1:0] reference);
    logic [SECTOR_BITS-1:0] sector;
    logic [31:0]            word;
    int                     bits;
    int                     kind;
    kind = $urandom_range(7);
    for (int w = 0; w < 8; w++) begin
      sector[32*w +: 32] = $urandom();
    end
    case (kind)
      0: sector = '0;
      1: sector = reference;
      2, 3: begin
        bits = random_bits();
        for (int w = 0; w < 8; w++) begin
          if ($urandom_range(7) == 0) begin
            bits = random_bits();
          end
          sector[32*w +: 32] = word_of(reference, w) + ((bits == 32) ? 32'($urandom()) : small_delta(bits));
        end
      end
      4, 5: begin
        bits = random_bits();
        word = $urandom();
        sector[31:0] = word;
        for (int w = 1; w < 8; w++) begin
          if ($urandom_range(7) == 0) begin
            bits = random_bits();
          end
          sector[32*w +: 32] = word + ((bits == 32) ? 32'($urandom()) : small_delta(bits));
        end
      end
      6: begin
        sector = reference;
        sector[32*$urandom_range(7) +: 32] = $urandom();
      end
      default: begin
      end
    endcase
    return sector;
  endfunction

  function automatic logic [GROUP_BITS-1:0] random_group();
    logic [GROUP_BITS-1:0] group;
    for (int k = 0; k < 4; k++) begin
      group[256*k +: 256] = random_sector(previous[k]);
      previous[k] = group[256*k +: 256];
    end
    return group;
  endfunction

  // Random words that happen to code below 64 units are drawn again, so
  // that a raw stream ends exactly on a row boundary
  function automatic logic [GROUP_BITS-1:0] raw_group();
    logic [GROUP_BITS-1:0] group;
    logic [3:0]            units[$];
    int                    mode;
    int                    size;
    bit                    tie;
    for (int k = 0; k < 4; k++) begin
      do begin
        for (int w = 0; w < 8; w++) begin
          group[256*k + 32*w +: 32] = $urandom();
        end
        units.delete();
        encode_sector(group[256*k +: 256], previous[k], mode, size, tie, units);
      end while (mode != 0);
      previous[k] = group[256*k +: 256];
    end
    return group;
  endfunction

  function automatic logic [GROUP_BITS-1:0] zero_group();
    for (int k = 0; k < 4; k++) begin
      previous[k] = '0;
    end
    return '0;
  endfunction

  // ==========================================================================
  // Source
  // ==========================================================================

  int source_index;
  int source_gap;
  int accepted;
  int overflow_pulses;

  always @(posedge clk) begin
    int next_index;
    if (!rst_n) begin
      net_save_valid <= 1'b0;
    end else begin
      next_index = source_index;
      if (net_save_valid && net_save_ready) begin
        next_index = source_index + 1;
      end
      source_index <= next_index;
      if (!net_save_valid || net_save_ready) begin
        if (next_index < stream_groups.size() && $urandom_range(99) >= source_gap) begin
          net_save_valid <= 1'b1;
          net_save_data  <= stream_groups[next_index];
          net_save_last  <= (next_index == stream_groups.size() - 1);
        end else begin
          net_save_valid <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Row sink
  // ==========================================================================

  // Sink modes: 0 random takes, 1 the buffer schedule, 2 a take in every
  // cycle. The schedule passes a row straight to a drain that takes one row
  // every second cycle while no row waits in the ring, writes the ring when
  // the window is urgent, or in a free port cycle once rows wait there, and
  // reads the ring back in order with two cycles of read latency.
  int sink_mode;
  bit sink_urgent;
  int sink_percent;
  int sink_pause;
  int ring_rows;
  int ring_reads[$];
  int drain_wait;
  bit read_before;

  logic [GROUP_BITS-1:0] rows_taken[$];
  bit                    rows_last[$];

  always @(negedge clk) begin
    bit take;
    bit bypass;
    bit urgent_write;
    bit ring_read;
    bit follow_write;
    take = 1'b0;
    if (rst_n && sink_mode == 1) begin
      if (ring_reads.size() > 0 && ring_reads[0] == 0) begin
        void'(ring_reads.pop_front());
        drain_wait = 2;
      end
      bypass       = save_row_valid && ring_rows == 0 && ring_reads.size() == 0 && drain_wait == 0;
      urgent_write = save_row_valid && !bypass && save_row_urgent;
      ring_read    = ring_rows > 0 && !read_before && !urgent_write;
      follow_write = save_row_valid && !bypass && (ring_rows > 0 || ring_reads.size() > 0) &&
                     !ring_read && !urgent_write;
      take         = bypass || urgent_write || follow_write;
      if (bypass) begin
        drain_wait = 2;
      end
      if (urgent_write || follow_write) begin
        ring_rows = ring_rows + 1;
      end
      if (ring_read) begin
        ring_rows = ring_rows - 1;
        ring_reads.push_back(2);
      end
      read_before = ring_read;
      foreach (ring_reads[i]) begin
        ring_reads[i] = ring_reads[i] - 1;
      end
      if (drain_wait > 0) begin
        drain_wait = drain_wait - 1;
      end
    end else if (rst_n && save_row_valid) begin
      if (sink_mode == 2) begin
        take = 1'b1;
      end else if (sink_pause > 0) begin
        sink_pause = sink_pause - 1;
      end else if ($urandom_range(99) == 0) begin
        sink_pause = $urandom_range(40);
      end else begin
        take = ($urandom_range(99) < ((save_row_urgent && sink_urgent) ? 90 : sink_percent));
      end
    end
    save_row_take = take;
    if (take) begin
      rows_taken.push_back(save_row_data);
      rows_last.push_back(save_row_last);
    end
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  logic [63:0] records_seen[$];
  int          record_groups[$];
  int          stream_ends;
  int          ready_low_cycles;
  int          stream_cycles;
  int          hold_cycles;
  int          errors;
  bit          armed;
  bit          active_expected;
  bit          counting;

  // Sampled at the rising edge, which sees the values of both clock domains
  // from before the edge
  always @(posedge clk) begin
    if (!rst_n) begin
      armed           = 1'b0;
      active_expected = 1'b0;
      counting        = 1'b0;
    end else begin
      if (save_rec_valid) begin
        records_seen.push_back(save_rec_record);
        record_groups.push_back(int'(save_rec_group));
      end
      if (save_stream_end) begin
        stream_ends = stream_ends + 1;
      end
      if (save_overflow_pulse) begin
        overflow_pulses = overflow_pulses + 1;
      end
      check(!$isunknown({net_save_ready, save_overflow_pulse, save_hold, save_active, save_stream_end,
                         save_row_valid, save_row_last, save_row_urgent, save_rec_valid,
                         save_units, save_groups, group_valid}),
            "control output unknown after reset");
      check(!(net_save_ready && !armed), "net_save_ready high while no save is armed");
      check(save_active == active_expected,
            $sformatf("save_active is %0d, expected %0d", save_active, active_expected));
      if (save_hold) begin
        hold_cycles = hold_cycles + 1;
      end
      if (counting) begin
        stream_cycles = stream_cycles + 1;
        if (net_save_valid && !net_save_ready) begin
          ready_low_cycles = ready_low_cycles + 1;
        end
      end
      if (net_save_valid && net_save_ready) begin
        accepted = accepted + 1;
        counting = !net_save_last;
      end
      if (save_start) begin
        armed           = 1'b1;
        active_expected = 1'b1;
      end
      if (net_save_valid && net_save_ready && net_save_last) begin
        armed = 1'b0;
      end
      if (save_row_take && save_row_last) begin
        active_expected = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Stream run and checks
  // ==========================================================================

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("ERROR: %s", message);
      errors = errors + 1;
      if (errors == 40) begin
        $display("BENCH FAIL (%0d errors)", errors);
        $finish;
      end
    end
  endtask

  task automatic run_stream(input string name);
    int rows_expected;
    int records_expected;
    int start_errors;

    start_errors = errors;
    build_expected();
    rows_taken.delete();
    rows_last.delete();
    records_seen.delete();
    record_groups.delete();
    stream_ends      = 0;
    overflow_pulses  = 0;
    accepted         = 0;
    source_index     = 0;
    ready_low_cycles = 0;
    stream_cycles    = 0;
    hold_cycles      = 0;
    ring_rows        = 0;
    drain_wait       = 0;
    read_before      = 1'b0;
    ring_reads.delete();

    // Inputs of the gated clock's flops change at the falling edge, as the
    // partition's own registers make them change after the rising one.
    @(negedge clk);
    save_start = 1'b1;
    @(negedge clk);
    save_start = 1'b0;
    wait (stream_ends == 1);
    repeat (4) @(posedge clk);

    rows_expected    = (stream_units.size() + ROW_UNITS - 1) / ROW_UNITS;
    records_expected = stream_stored;
    check(rows_taken.size() == rows_expected,
          $sformatf("%s: %0d rows, expected %0d", name, rows_taken.size(), rows_expected));
    for (int r = 0; r < rows_taken.size() && r < rows_expected; r++) begin
      check(rows_taken[r] == expected_row(r), $sformatf("%s: row %0d differs", name, r));
      check(rows_last[r] == (r == rows_expected - 1), $sformatf("%s: row %0d last flag", name, r));
    end
    check(records_seen.size() == records_expected,
          $sformatf("%s: %0d records, expected %0d", name, records_seen.size(), records_expected));
    for (int g = 0; g < records_seen.size() && g < records_expected; g++) begin
      check(record_groups[g] == g % MAX_GROUPS, $sformatf("%s: record %0d group %0d", name, g, record_groups[g]));
      check(records_seen[g] == stream_records[g],
            $sformatf("%s: record %0d is %h, expected %h", name, g, records_seen[g], stream_records[g]));
    end
    check(int'(save_units) == stream_units.size(),
          $sformatf("%s: save_units %0d, expected %0d", name, save_units, stream_units.size()));
    check(int'(save_groups) == stream_stored,
          $sformatf("%s: save_groups %0d, expected %0d", name, save_groups, stream_stored));
    check(overflow_pulses == stream_groups.size() - stream_stored,
          $sformatf("%s: %0d overflow pulses", name, overflow_pulses));
    check(stream_ends == 1, $sformatf("%s: %0d stream ends", name, stream_ends));
    check(!net_save_ready, $sformatf("%s: ready after the last beat", name));
    $display("%s: %0d groups, %0d units, %0d rows, %0d ready-low cycles in %0d, %0d hold cycles, %0d errors",
             name, stream_groups.size(), stream_units.size(), rows_taken.size(),
             ready_low_cycles, stream_cycles, hold_cycles, errors - start_errors);
  endtask

  task automatic new_stream();
    stream_groups.delete();
    for (int k = 0; k < 4; k++) begin
      previous[k] = '0;
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  int    seed;
  string test;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    void'($urandom(seed));

    errors          = 0;
    armed           = 1'b0;
    active_expected = 1'b0;
    counting        = 1'b0;
    save_row_take   = 1'b0;
    save_start      = 1'b0;
    sink_mode       = 0;
    sink_urgent     = 1'b1;
    sink_percent    = 50;
    sink_pause      = 0;
    source_gap      = 0;
    rst_n           = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    if (test == "all" || test == "random") begin
      // Mixed streams of 1 to 60 groups with gaps and random takes
      for (int s = 0; s < 12; s++) begin
        new_stream();
        for (int g = 0, n = (s == 0) ? 1 : $urandom_range(60, 1); g < n; g++) begin
          stream_groups.push_back(random_group());
        end
        source_gap   = (s % 3) * 20;
        sink_mode    = (s % 4 == 3) ? 2 : 0;
        sink_urgent  = (s % 2 == 0);
        sink_percent = 10 + 20 * (s % 4);
        run_stream($sformatf("random %0d", s));
      end
    end

    if (test == "all" || test == "limit") begin
      // 513 raw groups end on a row boundary after the limit, and a mixed
      // stream of 515 groups ends in a partial row
      new_stream();
      for (int g = 0; g < MAX_GROUPS + 1; g++) begin
        stream_groups.push_back(raw_group());
      end
      source_gap = 10;
      sink_mode  = 2;
      run_stream("limit raw");

      new_stream();
      for (int g = 0; g < MAX_GROUPS + 3; g++) begin
        stream_groups.push_back(random_group());
      end
      source_gap   = 0;
      sink_mode    = 0;
      sink_urgent  = 1'b0;
      sink_percent = 40;
      run_stream("limit mixed");
    end

    if (test == "all" || test == "reset") begin
      // A reset of two cycles in mid-stream, then a stream that must be whole
      for (int s = 0; s < 4; s++) begin
        new_stream();
        for (int g = 0; g < 40; g++) begin
          stream_groups.push_back(random_group());
        end
        build_expected();
        source_index = 0;
        sink_mode    = s % 3;
        sink_urgent  = 1'b1;
        sink_percent = 30;
        @(negedge clk);
        save_start = 1'b1;
        @(negedge clk);
        save_start = 1'b0;
        repeat ($urandom_range(60, 1)) @(negedge clk);
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        check(!save_row_valid && !save_rec_valid && !save_active && !net_save_ready && !save_hold,
              "outputs active after the reset");
        new_stream();
        for (int g = 0, n = $urandom_range(30, 1); g < n; g++) begin
          stream_groups.push_back(random_group());
        end
        run_stream($sformatf("after reset %0d", s));
      end
    end

    if (test == "all" || test == "rate") begin
      // Five raw groups among zero groups, 2:1 overall, against the buffer
      // schedule. Four lanes must take a beat in every cycle.
      new_stream();
      for (int r = 0; r < 24; r++) begin
        for (int g = 0; g < 5; g++) begin
          stream_groups.push_back(raw_group());
        end
        for (int g = 0; g < 8; g++) begin
          stream_groups.push_back(zero_group());
        end
      end
      source_gap = 0;
      sink_mode  = 1;
      run_stream("rate");
      if (LANES == 4) begin
        check(ready_low_cycles == 0, $sformatf("rate: input stalled in %0d cycles", ready_low_cycles));
      end else begin
        check(2 * stream_groups.size() >= stream_cycles - 2,
              $sformatf("rate: %0d groups in %0d cycles", stream_groups.size(), stream_cycles));
      end
    end

    $display("sectors by mode (RAW, DELTA4, DELTA8, DELTA16, BASE4, BASE8, BASE16): %0d %0d %0d %0d %0d %0d %0d, %0d ties at the minimum",
             mode_count[0], mode_count[1], mode_count[2], mode_count[3], mode_count[4], mode_count[5],
             mode_count[6], tie_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
