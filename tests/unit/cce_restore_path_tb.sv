// ============================================================================
// cce_restore_path_tb.sv
// Unit testbench of the unpacker, lanes and restore egress
// ============================================================================

`timescale 1ns / 1ps

module cce_restore_path_tb;

  import cce_pkg::*;

  localparam int PHASES = 4 / LANES;

  // ==========================================================================
  // Settings
  // ==========================================================================

  int    seed          = 1;
  string test          = "random";
  int    fill_percent  = 70;
  int    ready_percent = 75;
  int    group_target  = 400;

  int fill_choices  [4] = '{100, 70, 30, 10};
  int ready_choices [4] = '{100, 75, 30, 10};

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  logic   clk        = 1'b0;
  logic   rst_n_tree = 1'b0;
  longint cycle      = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Units under test
  // ==========================================================================

  logic                        restore_clk;
  logic                        restore_start = 1'b0;
  logic                        restore_active;
  logic                        restore_end;
  logic [9:0]                  restore_groups = '0;
  logic [9:0]                  fill_rows_total = '0;

  logic                        fill_row_valid = 1'b0;
  logic [GROUP_BITS-1:0]       fill_row_data = '0;
  logic                        fill_row_ready;

  logic                        restore_rec_req_valid;
  logic [GROUP_INDEX_BITS-1:0] restore_rec_req_group;
  logic                        restore_rec_valid = 1'b0;
  logic [63:0]                 restore_rec_record = '0;

  logic                        net_restore_valid;
  logic                        net_restore_ready = 1'b0;
  logic                        net_restore_last;
  logic [GROUP_BITS-1:0]       net_restore_data;

  cce_clock_gate u_restore_gate (
    .clk         (clk),
    .enable      (restore_start || restore_active || !rst_n_tree),
    .test_enable (1'b0),
    .gated_clk   (restore_clk)
  );

  logic                         restore_advance;
  logic                         restore_sector_valid;
  logic [LANES*7-1:0]           restore_sector_mode;
  logic [LANES*SECTOR_BITS-1:0] restore_sector_payload;
  logic [LANES-1:0]             restore_lane_valid;
  logic [GROUP_BITS-1:0]        restore_beat_data;
  logic [GROUP_BITS-1:0]        restore_held_data;

  cce_unpacker #(
    .LANES (LANES)
  ) u_unpacker (
    .clk                   (restore_clk),
    .rst_n                 (rst_n_tree),
    .restore_start         (restore_start),
    .restore_groups        (restore_groups),
    .fill_rows_total       (fill_rows_total),
    .fill_row_valid        (fill_row_valid),
    .fill_row_data         (fill_row_data),
    .fill_row_ready        (fill_row_ready),
    .rows_wanted           (),
    .restore_rec_req_valid (restore_rec_req_valid),
    .restore_rec_req_group (restore_rec_req_group),
    .restore_rec_valid     (restore_rec_valid),
    .restore_rec_record    (restore_rec_record),
    .advance               (restore_advance),
    .sector_valid          (restore_sector_valid),
    .sector_mode           (restore_sector_mode),
    .sector_payload        (restore_sector_payload)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_decompress_lane
    logic [(4/LANES)*SECTOR_BITS-1:0] restored_data;
    logic [(4/LANES)*SECTOR_BITS-1:0] reference_data;

    cce_decompress_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk            (restore_clk),
      .rst_n          (rst_n_tree),
      .restore_start  (restore_start),
      .advance        (restore_advance),
      .sector_valid   (restore_sector_valid),
      .sector_mode    (restore_sector_mode[7*lane +: 7]),
      .sector_payload (restore_sector_payload[SECTOR_BITS*lane +: SECTOR_BITS]),
      .restored_valid (restore_lane_valid[lane]),
      .restored_data  (restored_data),
      .reference_data (reference_data)
    );

    // Lane j serves positions j, j + LANES and so on
    for (genvar served = 0; served < 4/LANES; served++) begin : g_position
      assign restore_beat_data[SECTOR_BITS*(lane + LANES*served) +: SECTOR_BITS] =
        restored_data[SECTOR_BITS*served +: SECTOR_BITS];
      assign restore_held_data[SECTOR_BITS*(lane + LANES*served) +: SECTOR_BITS] =
        reference_data[SECTOR_BITS*served +: SECTOR_BITS];
    end
  end

  cce_restore_egress u_restore_egress (
    .clk               (clk),
    .rst_n             (rst_n_tree),
    .gate_test         (1'b0),
    .restore_start     (restore_start),
    .restore_groups    (restore_groups),
    .restore_active    (restore_active),
    .restore_end       (restore_end),
    .beat_valid        (&restore_lane_valid),
    .beat_data         (restore_beat_data),
    .held_data         (restore_held_data),
    .advance           (restore_advance),
    .net_restore_valid (net_restore_valid),
    .net_restore_ready (net_restore_ready),
    .net_restore_last  (net_restore_last),
    .net_restore_data  (net_restore_data)
  );

  // ==========================================================================
  // Checking
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 12) begin
      $display("ERROR at cycle %0d: %s", cycle, text);
    end
  endtask

  // ==========================================================================
  // Encoder and packer
  // ==========================================================================

  function automatic logic [31:0] word_of(input logic [SECTOR_BITS-1:0] sector, input int w);
    return sector[32*w +: 32];
  endfunction

  function automatic bit fits(input logic [31:0] difference, input int bits);
    logic [31:0] upper;
    upper = difference >> (bits - 1);
    return (upper == '0) || (upper == ('1 >> (bits - 1)));
  endfunction

  function automatic int field_bits(input int mode);
    case (mode)
      1, 4:    return 4;
      2, 5:    return 8;
      default: return 16;
    endcase
  endfunction

  // Differences of a mode's fields, word 0 unused in BASE modes
  function automatic void mode_differences(input  int          mode,
                                           input  logic [31:0] words     [8],
                                           input  logic [31:0] reference [8],
                                           output logic [31:0] difference [8]);
    /* verilator no_inline_task */
    for (int w = 0; w < 8; w++) begin
      difference[w] = words[w] - ((mode >= 4) ? words[0] : reference[w]);
    end
  endfunction

  function automatic int coded_size(input int mode,
                                    input logic [31:0] words     [8],
                                    input logic [31:0] reference [8]);
    /* verilator no_inline_task */
    logic [31:0] difference [8];
    int          size;
    int          bits;
    mode_differences(mode, words, reference, difference);
    bits = field_bits(mode);
    size = (mode >= 4) ? 10 : 2;
    for (int w = (mode >= 4) ? 1 : 0; w < 8; w++) begin
      size += fits(difference[w], bits) ? bits / 4 : 8;
    end
    return size;
  endfunction

  logic [3:0] stream_units [$];

  task automatic push_value(input logic [31:0] value, input int units);
    for (int u = 0; u < units; u++) begin
      stream_units.push_back(value[4*u +: 4]);
    end
  endtask

  task automatic encode_sector(input  logic [SECTOR_BITS-1:0] sector,
                               input  logic [SECTOR_BITS-1:0] previous,
                               output int                     mode,
                               output int                     size);
    logic [31:0] words      [8];
    logic [31:0] reference  [8];
    logic [31:0] difference [8];
    logic [7:0]  mask;
    int          bits;

    for (int w = 0; w < 8; w++) begin
      words[w]     = word_of(sector, w);
      reference[w] = word_of(previous, w);
    end

    mode = 1;
    size = coded_size(1, words, reference);
    for (int candidate = 2; candidate <= 6; candidate++) begin
      int candidate_size;
      candidate_size = coded_size(candidate, words, reference);
      if (candidate_size < size) begin
        mode = candidate;
        size = candidate_size;
      end
    end

    if (size >= RAW_UNITS) begin
      mode = 0;
      size = RAW_UNITS;
      for (int w = 0; w < 8; w++) begin
        push_value(words[w], 8);
      end
      return;
    end

    bits = field_bits(mode);
    mode_differences(mode, words, reference, difference);
    mask = '0;
    for (int w = (mode >= 4) ? 1 : 0; w < 8; w++) begin
      mask[w] = !fits(difference[w], bits);
    end
    push_value({24'd0, mask}, 2);
    if (mode >= 4) begin
      push_value(words[0], 8);
    end
    for (int w = (mode >= 4) ? 1 : 0; w < 8; w++) begin
      push_value(mask[w] ? words[w] : difference[w], mask[w] ? 8 : bits / 4);
    end
  endtask

  // ==========================================================================
  // Stream content
  // ==========================================================================

  logic [GROUP_BITS-1:0] groups  [$];
  logic [63:0]           records [$];
  logic [GROUP_BITS-1:0] rows    [$];
  int                    mode_seen [8];

  function automatic logic [31:0] small_value(input int bits);
    int span;
    span = 1 << (bits - 1);
    return 32'($urandom_range(0, 2*span - 1) - span);
  endfunction

  function automatic logic [SECTOR_BITS-1:0] make_sector(input int kind,
                                                         input logic [SECTOR_BITS-1:0] reference);
    /* verilator no_inline_task */
    logic [SECTOR_BITS-1:0] sector;
    int                     bits;
    bits = 4 << $urandom_range(0, 2);
    for (int w = 0; w < 8; w++) begin
      case (kind)
        0:       sector[32*w +: 32] = 32'd0;
        1:       sector[32*w +: 32] = word_of(reference, w);
        2:       sector[32*w +: 32] = word_of(reference, w) + small_value(bits);
        3:       sector[32*w +: 32] = (w == 0) ? $urandom() : sector[31:0] + small_value(bits);
        4:       sector[32*w +: 32] = $urandom();
        default: sector[32*w +: 32] = ($urandom_range(0, 1) == 0) ? word_of(reference, w) : $urandom();
      endcase
      // Some words escape in the coded kinds
      if ((kind == 2 || kind == 3) && $urandom_range(0, 5) == 0) begin
        sector[32*w +: 32] = $urandom();
      end
    end
    return sector;
  endfunction

  // Style 0 mixes every kind, style 1 repeats five raw groups and eight zero
  // groups (about 2:1), style 2 is all zero and style 3 all raw.
  task automatic build_stream(input int count, input int style);
    logic [SECTOR_BITS-1:0] reference [4];
    logic [GROUP_BITS-1:0]  group;
    logic [63:0]            record;
    int                     mode;
    int                     size;
    int                     kind;
    int                     row_count;

    groups.delete();
    records.delete();
    rows.delete();
    stream_units.delete();
    for (int k = 0; k < 4; k++) begin
      reference[k] = '0;
    end

    for (int g = 0; g < count; g++) begin
      record = 64'(stream_units.size());
      for (int k = 0; k < 4; k++) begin
        case (style)
          1:       kind = ((g % 13) < 5) ? 4 : 0;
          2:       kind = 0;
          3:       kind = 4;
          default: kind = $urandom_range(0, 5);
        endcase
        group[SECTOR_BITS*k +: SECTOR_BITS] = make_sector(kind, reference[k]);
        encode_sector(group[SECTOR_BITS*k +: SECTOR_BITS], reference[k], mode, size);
        reference[k] = group[SECTOR_BITS*k +: SECTOR_BITS];
        record[17 + 10*k +: 3] = 3'(mode);
        record[20 + 10*k +: 7] = 7'(size);
        mode_seen[mode]++;
      end
      groups.push_back(group);
      records.push_back(record);
    end

    row_count = (stream_units.size() + ROW_UNITS - 1) / ROW_UNITS;
    for (int r = 0; r < row_count; r++) begin
      logic [GROUP_BITS-1:0] row;
      row = '0;
      for (int u = 0; u < ROW_UNITS; u++) begin
        if (ROW_UNITS*r + u < stream_units.size()) begin
          row[4*u +: 4] = stream_units[ROW_UNITS*r + u];
        end
      end
      rows.push_back(row);
    end
  endtask

  // ==========================================================================
  // Index port model
  // ==========================================================================

  // Requests come back as records four cycles later, like the pin registers
  // and the index read of the partition.
  logic                        request_pipe_valid [3];
  logic [GROUP_INDEX_BITS-1:0] request_pipe_group [3];

  bit streaming      = 1'b0;
  int next_request   = 0;
  int rows_taken     = 0;
  int prefetch_cycle = -1;

  function automatic int prefetch_rows();
    return (rows.size() < 3) ? rows.size() : 3;
  endfunction

  always @(posedge clk) begin
    if (!rst_n_tree) begin
      for (int stage = 0; stage < 3; stage++) begin
        request_pipe_valid[stage] <= 1'b0;
      end
      restore_rec_valid <= 1'b0;
    end else begin
      request_pipe_valid[0] <= restore_rec_req_valid;
      request_pipe_group[0] <= restore_rec_req_group;
      for (int stage = 1; stage < 3; stage++) begin
        request_pipe_valid[stage] <= request_pipe_valid[stage-1];
        request_pipe_group[stage] <= request_pipe_group[stage-1];
      end
      restore_rec_valid <= request_pipe_valid[2];
      if (request_pipe_valid[2]) begin
        restore_rec_record <= records[request_pipe_group[2]];
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n_tree && restore_rec_req_valid) begin
      if (!streaming) begin
        fail("record request outside a restore");
      end else if (int'(restore_rec_req_group) != next_request || next_request >= groups.size()) begin
        fail($sformatf("record request for group %0d, expected %0d of %0d",
                       restore_rec_req_group, next_request, groups.size()));
      end else if (next_request == 0
                   && rows_taken + int'(fill_row_valid && fill_row_ready) < prefetch_rows()) begin
        fail($sformatf("group 0 requested with %0d of %0d prefetch rows", rows_taken, prefetch_rows()));
      end
      next_request <= next_request + 1;
    end else if (restore_start) begin
      next_request <= 0;
    end
  end

  // ==========================================================================
  // Row source
  // ==========================================================================

  // A row is offered for one cycle at a time and may be withdrawn, as the
  // ring does when it replays a refused read. Paced rows arrive one every
  // two cycles, the fabric's rate of one line a cycle, and wait in a backlog.
  bit     paced        = 1'b0;
  longint start_cycle  = 0;
  int     pace_lead    = 12;

  function automatic int rows_arrived(input longint now);
    longint elapsed;
    elapsed = now - start_cycle - longint'(pace_lead);
    return (elapsed < 0) ? 0 : int'(elapsed / 2) + 1;
  endfunction

  always @(posedge clk) begin
    int upcoming;
    bit offer;
    upcoming = restore_start ? 0 : rows_taken;
    if (fill_row_valid && fill_row_ready && rst_n_tree) begin
      upcoming++;
      if (upcoming == prefetch_rows()) begin
        prefetch_cycle <= int'(cycle);
      end
    end
    rows_taken <= upcoming;

    offer = streaming && rst_n_tree && (upcoming < rows.size());
    if (paced) begin
      offer = offer && (upcoming < rows_arrived(cycle + 1));
    end else begin
      offer = offer && ($urandom_range(0, 99) < fill_percent);
    end
    fill_row_valid <= offer;
    fill_row_data  <= offer ? rows[upcoming] : {32{$urandom()}};
  end

  // ==========================================================================
  // Restore sink
  // ==========================================================================

  bit                    always_ready = 1'b0;
  int                    beats        = 0;
  int                    first_valid  = -1;
  int                    first_beat   = -1;
  int                    last_beat    = -1;
  bit                    held         = 1'b0;
  logic [GROUP_BITS-1:0] held_data;
  logic                  held_last;
  bit                    stream_done  = 1'b0;

  always @(posedge clk) begin
    if (rst_n_tree) begin
      if (held && !(net_restore_valid === 1'b1 && net_restore_data === held_data && net_restore_last === held_last)) begin
        fail("restore beat changed while stalled");
      end

      if (net_restore_valid && !streaming) begin
        fail("restore beat outside a restore");
      end

      if (net_restore_valid && first_valid < 0) begin
        first_valid = int'(cycle);
      end

      if (restore_end !== (net_restore_valid && net_restore_ready && net_restore_last)) begin
        fail("restore_end is not the acceptance of the last beat");
      end

      if (net_restore_valid && net_restore_ready && streaming) begin
        if (beats >= groups.size()) begin
          fail("beat after the last group");
        end else begin
          if (net_restore_data !== groups[beats]) begin
            fail($sformatf("group %0d of %0d restored wrongly", beats, groups.size()));
          end
          if (net_restore_last !== (beats == groups.size() - 1)) begin
            fail($sformatf("last flag %0d on group %0d of %0d", net_restore_last, beats, groups.size()));
          end
        end
        if (first_beat < 0) begin
          first_beat = int'(cycle);
        end
        last_beat = int'(cycle);
        beats++;
        if (net_restore_last) begin
          stream_done = 1'b1;
        end
      end

      held      = net_restore_valid && !net_restore_ready;
      held_data = net_restore_data;
      held_last = net_restore_last;
    end else begin
      held = 1'b0;
    end

    net_restore_ready <= always_ready || ($urandom_range(0, 99) < ready_percent);
  end

  // restore_active from the cycle after restore_start to the last acceptance
  bit active_expected = 1'b0;

  always @(posedge clk) begin
    if (rst_n_tree) begin
      if (restore_active !== active_expected) begin
        fail($sformatf("restore_active is %0d", restore_active));
      end
      if (restore_start) begin
        active_expected = 1'b1;
      end else if (restore_end) begin
        active_expected = 1'b0;
      end
    end else begin
      active_expected = 1'b0;
    end
  end

  // ==========================================================================
  // Streams
  // ==========================================================================

  int latency_worst = 0;
  int latency_best  = 1000;
  int group_total   = 0;
  int stream_total  = 0;

  // Control outputs are known after reset, in a four-state simulator too
  always @(posedge clk) begin
    if (rst_n_tree && $isunknown({net_restore_valid, net_restore_last, fill_row_ready, restore_active,
                                  restore_end, restore_rec_req_valid})) begin
      fail("control output unknown");
    end
  end

  task automatic idle_checks();
    if (fill_row_ready) begin
      fail("fill_row_ready high while idle");
    end
    if (restore_rec_req_valid) begin
      fail("record request while idle");
    end
  endtask

  // Runs one restore. A reset_after of N > 0 asserts the reset N cycles
  // into the stream and abandons it.
  task automatic run_stream(input int count, input int style, input int reset_after);
    int latency;
    int waited;

    build_stream(count, style);
    beats        = 0;
    first_valid  = -1;
    first_beat   = -1;
    last_beat    = -1;
    stream_done  = 1'b0;

    // Inputs change on the falling edge, away from the sampling edge
    @(negedge clk);
    restore_groups  = 10'(count);
    fill_rows_total = 10'(rows.size());
    restore_start   = 1'b1;
    start_cycle     = cycle;
    @(negedge clk);
    restore_start   = 1'b0;
    streaming       = 1'b1;

    waited = 0;
    while (!stream_done && waited < 4000 + 8*count) begin
      @(posedge clk);
      waited++;
      if (reset_after > 0 && waited == reset_after) begin
        break;
      end
    end

    if (reset_after > 0) begin
      @(negedge clk);
      rst_n_tree = 1'b0;
      @(negedge clk);
      streaming = 1'b0;
      for (int wait_cycle = 0; wait_cycle < 15; wait_cycle++) begin
        @(negedge clk);
        if (net_restore_valid || fill_row_ready || restore_rec_req_valid || restore_active) begin
          fail("restore output active during reset");
        end
      end
      rst_n_tree = 1'b1;
      $display("stream %0d: reset after %0d cycles, %0d of %0d beats", stream_total, reset_after, beats, count);
      stream_total++;
      return;
    end

    if (!stream_done) begin
      fail($sformatf("stream of %0d groups stalled after %0d beats", count, beats));
      $display("BENCH FAIL");
      $finish;
    end
    if (beats != count) begin
      fail($sformatf("%0d beats for %0d groups", beats, count));
    end

    latency = first_valid - prefetch_cycle - 1;
    if (latency > latency_worst) begin
      latency_worst = latency;
    end
    if (latency < latency_best) begin
      latency_best = latency;
    end
    if (latency > 11) begin
      fail($sformatf("first beat %0d cycles after the prefetch row", latency + 1));
    end

    @(negedge clk);
    streaming = 1'b0;
    @(negedge clk);
    idle_checks();

    group_total += count;
    stream_total++;
  endtask

  // Full rate needs no gap in the rows at 1:1, or one line a cycle at 2:1
  task automatic rate_stream(input int count, input int style, input bit pace);
    int span;
    int fill_setting;
    fill_setting = fill_percent;
    fill_percent = 100;
    paced        = pace;
    always_ready = 1'b1;
    run_stream(count, style, 0);
    span = last_beat - first_beat;
    $display("rate stream: %0d groups, %0d rows, beats over %0d cycles, %0.2f sectors per cycle",
             count, rows.size(), span, 4.0 * real'(count - 1) / real'(span));
    if (span != PHASES * (count - 1)) begin
      fail($sformatf("beats over %0d cycles, full rate is %0d", span, PHASES * (count - 1)));
    end
    paced        = 1'b0;
    always_ready = 1'b0;
    fill_percent = fill_setting;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("fill=%d", fill_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("groups=%d", group_target));
    void'($urandom(seed));
    $display("restore path bench: LANES %0d, test %s, seed %0d", LANES, test, seed);

    repeat (16) @(negedge clk);
    rst_n_tree = 1'b1;
    repeat (4) @(negedge clk);
    idle_checks();

    if (test == "rate") begin
      rate_stream(260, 1, 1'b1);
      rate_stream(64, 3, 1'b0);
      rate_stream(200, 0, 1'b0);
    end else begin
      // Short streams of one to three rows
      run_stream(1, 2, 0);
      run_stream(1, 3, 0);
      run_stream(2, 3, 0);
      run_stream(3, 3, 0);
      run_stream(5, 0, 0);

      // A reset in mid-stream, and a start in the first cycle after it
      run_stream(40, 0, 30);
      run_stream(6, 0, 0);

      // Each stream draws its own row gaps and sink stalls, long stalls included
      while (group_total < group_target) begin
        fill_percent  = fill_choices[$urandom_range(0, 3)];
        ready_percent = ready_choices[$urandom_range(0, 3)];
        run_stream($urandom_range(1, 60), ($urandom_range(0, 3) == 0) ? 1 : 0, 0);
      end

      for (int mode = 0; mode < 7; mode++) begin
        if (mode_seen[mode] == 0) begin
          fail($sformatf("mode %0d never coded", mode));
        end
      end
    end

    $display("streams %0d, groups %0d, first beat %0d to %0d cycles after the prefetch row, less one",
             stream_total, group_total, latency_best, latency_worst);
    $display("sectors by mode: RAW %0d, DELTA4 %0d, DELTA8 %0d, DELTA16 %0d, BASE4 %0d, BASE8 %0d, BASE16 %0d",
             mode_seen[0], mode_seen[1], mode_seen[2], mode_seen[3], mode_seen[4], mode_seen[5], mode_seen[6]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $display("ERROR: watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
