// ============================================================================
// cce_buffer_tb.sv
// Unit testbench of the ring and the fabric units
// ============================================================================

`timescale 1ns / 1ps

module cce_buffer_tb;

  import cce_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  int seed          = 1;
  int groups        = 512;
  int pattern       = 0;
  int credit_delay  = 40;
  int read_latency  = 30;
  int take_percent  = 60;
  int ready_percent = 85;

  logic [ADDR_BITS-1:0] save_base    = 34'h2_1234_5670;
  logic [ADDR_BITS-1:0] restore_base = 34'h2_1234_5670;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Units under test
  // ==========================================================================

  logic                  save_start;
  logic                  restore_start;
  logic [OFFSET_BITS-1:0] restore_units;
  logic [9:0]            fill_rows_total;

  logic                  save_row_valid;
  logic [GROUP_BITS-1:0] save_row_data;
  logic                  save_row_last;
  logic                  save_row_urgent;
  logic                  save_row_take;

  logic                  drain_commit;
  logic                  drain_credit_ok;
  logic                  drain_valid;
  logic                  drain_from_ring;
  logic [GROUP_BITS-1:0] ring_data;
  logic                  drain_last;

  logic                  fill_valid;
  logic [GROUP_BITS-1:0] fill_data;
  logic                  fill_taken;

  logic                  fill_row_valid;
  logic [GROUP_BITS-1:0] fill_row_data;
  logic                  fill_row_ready;

  logic                  mf_wr_valid;
  logic [ADDR_BITS-1:0]  mf_wr_addr;
  logic [LINE_BITS-1:0]  mf_wr_data;
  logic                  mf_wr_credit;
  logic                  mf_rd_req_valid;
  logic [ADDR_BITS-1:0]  mf_rd_req_addr;
  logic                  mf_rd_req_credit;
  logic                  mf_rd_resp_valid;
  logic [LINE_BITS-1:0]  mf_rd_resp_data;

  logic [4:0]            write_credits;
  logic [4:0]            read_credits;
  logic                  save_drained;
  logic                  restore_filled;

  cce_buffer u_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .save_start      (save_start),
    .restore_start   (restore_start),
    .restore_units   (restore_units),
    .fill_rows_total (fill_rows_total),
    .save_row_valid  (save_row_valid),
    .save_row_data   (save_row_data),
    .save_row_last   (save_row_last),
    .save_row_urgent (save_row_urgent),
    .save_row_take   (save_row_take),
    .drain_commit    (drain_commit),
    .drain_credit_ok (drain_credit_ok),
    .drain_valid     (drain_valid),
    .drain_from_ring (drain_from_ring),
    .ring_data       (ring_data),
    .drain_last      (drain_last),
    .fill_valid      (fill_valid),
    .fill_data       (fill_data),
    .fill_taken      (fill_taken),
    .fill_row_valid  (fill_row_valid),
    .fill_row_data   (fill_row_data),
    .fill_row_ready  (fill_row_ready),
    .rows_wanted     (1'b1)
  );

  cce_fabric_write u_fabric_write (
    .clk             (clk),
    .rst_n           (rst_n),
    .save_start      (save_start),
    .save_base       (save_base),
    .drain_commit    (drain_commit),
    .drain_credit_ok (drain_credit_ok),
    .drain_valid     (drain_valid),
    .drain_from_ring (drain_from_ring),
    .window_data     (save_row_data),
    .ring_data       (ring_data),
    .drain_last      (drain_last),
    .mf_wr_valid     (mf_wr_valid),
    .mf_wr_addr      (mf_wr_addr),
    .mf_wr_data      (mf_wr_data),
    .mf_wr_credit    (mf_wr_credit),
    .write_credits   (write_credits),
    .save_drained    (save_drained)
  );

  cce_fabric_read u_fabric_read (
    .clk              (clk),
    .rst_n            (rst_n),
    .restore_start    (restore_start),
    .restore_base     (restore_base),
    .restore_rows     (fill_rows_total),
    .mf_rd_req_valid  (mf_rd_req_valid),
    .mf_rd_req_addr   (mf_rd_req_addr),
    .mf_rd_req_credit (mf_rd_req_credit),
    .mf_rd_resp_valid (mf_rd_resp_valid),
    .mf_rd_resp_data  (mf_rd_resp_data),
    .fill_valid       (fill_valid),
    .fill_data        (fill_data),
    .fill_taken       (fill_taken),
    .read_credits     (read_credits),
    .restore_filled   (restore_filled)
  );

  // ==========================================================================
  // Checking
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at cycle %0d: %s", cycle, text);
    end
  endtask

  function automatic logic [GROUP_BITS-1:0] random_row();
    logic [GROUP_BITS-1:0] row;
    for (int word = 0; word < GROUP_BITS / 32; word++) begin
      row[32*word +: 32] = $urandom();
    end
    return row;
  endfunction

  // ==========================================================================
  // Packer model
  // ==========================================================================

  // Four-row window, urgent once it could not take a raw group
  logic [GROUP_BITS-1:0] stream_rows [$];
  logic [GROUP_BITS-1:0] window [4];
  logic                  window_last [4];
  int                    window_count = 0;
  int                    groups_done = 0;
  int                    unit_level = 0;
  int                    stall_cycles = 0;
  int                    zero_run = 0;
  bit                    saving = 1'b0;
  bit                    stream_done = 1'b0;

  assign save_row_valid  = window_count > 0;
  assign save_row_data   = window[0];
  assign save_row_last   = window_last[0];
  assign save_row_urgent = window_count >= 3;

  function automatic int group_units(input int number);
    int phase;
    if (pattern == 1) begin
      phase = number % 13;
      if (phase < 5) return 256;
      if (phase == 5) return 68;
      return 40;
    end
    return ($urandom_range(0, 3) == 0) ? 256 : $urandom_range(40, 200);
  endfunction

  int next_units = 0;

  always @(posedge clk) begin
    logic [GROUP_BITS-1:0] rows [4];
    logic                  lasts [4];
    int count;
    int units;
    int needed;
    rows  = window;
    lasts = window_last;
    count = window_count;
    if (save_row_take) begin
      if (count == 0) fail("take with no row");
      for (int slot = 0; slot < 3; slot++) begin
        rows[slot]  = rows[slot + 1];
        lasts[slot] = lasts[slot + 1];
      end
      count--;
    end
    if (saving && !stream_done) begin
      units = next_units;
      needed = (unit_level + units) / 256;
      if (groups_done == groups - 1 && (unit_level + units) % 256 != 0) begin
        needed++;
      end
      if (count + needed > 4) begin
        stall_cycles++;
      end else begin
        unit_level += units;
        groups_done++;
        if (unit_level >= 256) begin
          rows[count]  = random_row();
          lasts[count] = (groups_done == groups) && (unit_level == 256);
          stream_rows.push_back(rows[count]);
          count++;
          unit_level -= 256;
        end
        if (groups_done == groups && unit_level > 0) begin
          rows[count]  = random_row();
          lasts[count] = 1'b1;
          stream_rows.push_back(rows[count]);
          count++;
          unit_level = 0;
        end
        if (groups_done == groups) begin
          stream_done <= 1'b1;
        end
        next_units = group_units(groups_done);
      end
    end
    window       <= rows;
    window_last  <= lasts;
    window_count <= count;
  end

  // ==========================================================================
  // Fabric hub model
  // ==========================================================================

  // Credits leave one a cycle from a queue of due cycles
  longint write_credit_due [$];
  longint read_credit_due [$];
  int     lines_written = 0;
  logic [LINE_BITS-1:0] memory_lines [longint];

  function automatic void insert_due(ref longint due [$], input longint when);
    int place;
    place = due.size();
    for (int item = 0; item < due.size(); item++) begin
      if (due[item] > when) begin
        place = item;
        break;
      end
    end
    due.insert(place, when);
  endfunction

  always @(posedge clk) begin
    mf_wr_credit     <= 1'b0;
    mf_rd_req_credit <= 1'b0;
    if (rst_n) begin
      if (write_credit_due.size() > 0 && write_credit_due[0] <= cycle) begin
        void'(write_credit_due.pop_front());
        mf_wr_credit <= 1'b1;
      end
      if (read_credit_due.size() > 0 && read_credit_due[0] <= cycle) begin
        void'(read_credit_due.pop_front());
        mf_rd_req_credit <= 1'b1;
      end
    end
  end

  // Written lines
  always @(posedge clk) begin
    if (rst_n && mf_wr_valid) begin
      logic [GROUP_BITS-1:0] row;
      if (lines_written / 2 >= stream_rows.size()) begin
        fail("line past the stream");
      end else begin
        row = stream_rows[lines_written / 2];
        if (mf_wr_addr != save_base + ADDR_BITS'(lines_written)) begin
          fail($sformatf("write address %h, expected %h", mf_wr_addr,
                         save_base + ADDR_BITS'(lines_written)));
        end
        if (mf_wr_data != row[LINE_BITS * (lines_written % 2) +: LINE_BITS]) begin
          fail($sformatf("write data of line %0d", lines_written));
        end
      end
      memory_lines[mf_wr_addr] = mf_wr_data;
      lines_written++;
      insert_due(write_credit_due, cycle + longint'($urandom_range(1, credit_delay)));
    end
  end

  // Read requests, answered in order
  longint               response_due [$];
  logic [LINE_BITS-1:0] response_line [$];
  int                   lines_requested = 0;
  longint               last_due = 0;

  always @(posedge clk) begin
    mf_rd_resp_valid <= 1'b0;
    if (rst_n && mf_rd_req_valid) begin
      longint due;
      if (mf_rd_req_addr != restore_base + ADDR_BITS'(lines_requested)) begin
        fail($sformatf("read address %h", mf_rd_req_addr));
      end
      due = cycle + longint'($urandom_range(2, read_latency));
      if (due <= last_due) due = last_due + 1;
      last_due = due;
      response_due.push_back(due);
      response_line.push_back(memory_lines.exists(mf_rd_req_addr) ? memory_lines[mf_rd_req_addr] : 'x);
      lines_requested++;
    end
    if (rst_n && response_due.size() > 0 && response_due[0] <= cycle) begin
      void'(response_due.pop_front());
      mf_rd_resp_valid <= 1'b1;
      mf_rd_resp_data  <= response_line.pop_front();
      insert_due(read_credit_due, cycle + longint'($urandom_range(1, credit_delay)));
    end
  end

  // ==========================================================================
  // Unpacker model
  // ==========================================================================

  int  held_rows = 0;
  int  rows_restored = 0;
  logic ready_enable = 1'b0;

  assign fill_row_ready = ready_enable && (held_rows < 3);

  always @(posedge clk) begin
    int held;
    held = held_rows;
    if (fill_row_valid && fill_row_ready) begin
      if (rows_restored >= stream_rows.size()) begin
        fail("row past the stream");
      end else if (fill_row_data !== stream_rows[rows_restored]) begin
        fail($sformatf("restored row %0d differs", rows_restored));
      end
      rows_restored++;
      held++;
    end
    if (held > 0 && $urandom_range(0, 99) < take_percent) begin
      held--;
    end
    held_rows    <= held;
    ready_enable <= $urandom_range(0, 99) < ready_percent;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    longint start_cycle;
    longint save_cycles;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("groups=%d", groups));
    void'($value$plusargs("pattern=%d", pattern));
    void'($value$plusargs("credit_delay=%d", credit_delay));
    void'($value$plusargs("read_latency=%d", read_latency));
    void'($value$plusargs("take_percent=%d", take_percent));
    void'($value$plusargs("ready_percent=%d", ready_percent));
    void'($urandom(seed));

    save_start    = 1'b0;
    restore_start = 1'b0;
    restore_units = '0;
    next_units    = group_units(0);
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // Initial credits from the hub
    for (int credit = 0; credit < WRITE_CREDITS; credit++) begin
      write_credit_due.push_back(cycle + 2 + longint'(credit));
      read_credit_due.push_back(cycle + 2 + longint'(credit));
    end
    repeat (2) @(posedge clk);

    // Save
    save_start <= 1'b1;
    @(posedge clk);
    save_start <= 1'b0;
    saving     <= 1'b1;
    start_cycle = cycle;
    wait (stream_done);
    save_cycles = cycle - start_cycle;
    while (!save_drained) @(posedge clk);
    saving <= 1'b0;
    if (lines_written != 2 * stream_rows.size()) fail($sformatf("line count of the save: %0d lines, %0d rows", lines_written, stream_rows.size()));
    if (write_credits != 5'(WRITE_CREDITS)) fail("write credits after the save");
    $display("save: %0d groups, %0d rows, %0d cycles to take the stream, %0d stall cycles",
             groups, stream_rows.size(), save_cycles, stall_cycles);

    // Restore of the same stream
    @(posedge clk);
    restore_units <= OFFSET_BITS'(256 * stream_rows.size() - 100);
    @(posedge clk);
    restore_start <= 1'b1;
    @(posedge clk);
    restore_start <= 1'b0;
    start_cycle = cycle;
    while (!(rows_restored == stream_rows.size() && restore_filled)) @(posedge clk);
    if (fill_rows_total != 10'(stream_rows.size())) fail("fill_rows_total");
    if (lines_requested != 2 * stream_rows.size()) fail("line count of the restore");
    repeat (credit_delay + 10) @(posedge clk);
    if (read_credits != 5'(READ_CREDITS)) fail("read credits after the restore");
    $display("restore: %0d rows in %0d cycles", rows_restored, cycle - start_cycle);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end


  // Watchdog
  initial begin
    #200000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
