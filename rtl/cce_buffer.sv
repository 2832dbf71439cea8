// ============================================================================
// cce_buffer.sv
// Row ring with save and restore bypasses
// ============================================================================

module cce_buffer
  import cce_pkg::*;
#(
  parameter int LANES = cce_pkg::LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  save_start,
  input  logic                  restore_start,
  input  logic [OFFSET_BITS-1:0] restore_units,
  output logic [9:0]            fill_rows_total,

  // Save rows from the packer
  input  logic                  save_row_valid,
  input  logic [GROUP_BITS-1:0] save_row_data,
  input  logic                  save_row_last,
  input  logic                  save_row_urgent,
  output logic                  save_row_take,

  // Drain
  output logic                  drain_commit,
  input  logic                  drain_credit_ok,
  output logic                  drain_valid,
  output logic                  drain_from_ring,
  output logic [GROUP_BITS-1:0] ring_data,
  output logic                  drain_last,

  // Fill
  input  logic                  fill_valid,
  input  logic [GROUP_BITS-1:0] fill_data,
  output logic                  fill_taken,

  // Restore rows to the unpacker
  output logic                  fill_row_valid,
  output logic [GROUP_BITS-1:0] fill_row_data,
  input  logic                  fill_row_ready,
  input  logic                  rows_wanted
);

  localparam int BANKS     = GROUP_BITS / 128;
  localparam int PTR_BITS  = $clog2(RING_ROWS) + 1;

  // ==========================================================================
  // Direction
  // ==========================================================================

  logic save_mode;
  logic restore_mode;
  logic last_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      save_mode    <= 1'b0;
      restore_mode <= 1'b0;
    end else if (save_start) begin
      save_mode    <= 1'b1;
      restore_mode <= 1'b0;
    end else if (restore_start) begin
      save_mode    <= 1'b0;
      restore_mode <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_taken <= 1'b0;
    end else if (save_start) begin
      last_taken <= 1'b0;
    end else if (save_row_take && save_row_last) begin
      last_taken <= 1'b1;
    end
  end

  assign fill_rows_total = restore_units[OFFSET_BITS-1:8] + {9'd0, |restore_units[7:0]};

  // ==========================================================================
  // Ring state
  // ==========================================================================

  // The head is the oldest row in the ring that has not moved on. In a save
  // it follows the read pointer. In a restore the read pointer runs ahead of
  // it and falls back to it when a row read finds no place.
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS-1:0] head_ptr;
  logic [PTR_BITS-1:0] ring_rows;
  logic                ring_empty;
  logic                ring_full;
  logic                unread;

  assign ring_rows  = write_ptr - head_ptr;
  assign ring_empty = (ring_rows == '0);
  assign ring_full  = ring_rows[PTR_BITS-1];
  assign unread     = (read_ptr != write_ptr);

  logic read_d1;
  logic read_d2;
  logic read_last_d1;
  logic read_last_d2;
  logic drain_d1;

  // ==========================================================================
  // Save schedule
  // ==========================================================================

  logic save_row_here;
  logic drain_slot;
  logic bypass_take;
  logic urgent_write;
  logic save_read;
  logic follow_write;
  logic save_write;

  assign save_row_here = save_mode && !last_taken && save_row_valid;

  // A row reaches the drain at most every second cycle, because the drain
  // sends its high half in the cycle after it arrives.
  assign drain_slot   = !drain_d1 && !read_d1 && !read_d2;
  assign bypass_take  = save_row_here && ring_empty && drain_slot && drain_credit_ok;
  assign urgent_write = save_row_here && !bypass_take && save_row_urgent && !ring_full;
  assign save_read    = save_mode && !ring_empty && drain_credit_ok && !read_d1 && !urgent_write;

  // Once rows wait in the ring, younger rows follow them in free port cycles
  assign follow_write = save_row_here && !ring_empty && !ring_full && !save_read && !urgent_write;
  assign save_write   = urgent_write || follow_write;

  assign save_row_take = bypass_take || save_write;
  assign drain_commit  = bypass_take || save_read;
  assign drain_valid   = bypass_take || (save_mode && read_d2);
  assign drain_from_ring = read_d2;
  assign drain_last      = read_d2 ? read_last_d2 : save_row_last;

  // ==========================================================================
  // Restore schedule
  // ==========================================================================

  // Rows reach the unpacker in stream order from the queue, then the ring,
  // then the fill. A row read from the ring goes straight on when the queue
  // is empty and the unpacker has room, else into the queue. Reads run up to
  // two rows past the free queue entries, and a row that finds no place is
  // read again. With four lanes a run of RAW groups takes a row every cycle,
  // which the prefetch window alone cannot cover while the ring port is
  // shared with the fill, so the queue holds three rows. Two lanes need none.
  localparam int QUEUE_ROWS = (LANES == 4) ? 3 : 0;

  logic                  row_sink;
  logic                  fill_here;
  logic                  ring_arrival;
  logic                  queue_empty;
  logic                  queue_room;
  logic [2:0]            queue_left;
  logic [GROUP_BITS-1:0] queue_row;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                  queue_pop;
  logic                  queue_push;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  arrival_pass;
  logic                  reject;
  logic                  fill_bypass;
  logic                  fill_queue;
  logic                  fill_write;
  logic                  restore_read;

  // RESTORE_UNITS may reach past the last restored group. Once the unpacker
  // has issued that group, every later row is taken here and dropped, so the
  // ring empties and the held lines are freed.
  assign row_sink     = fill_row_ready || !rows_wanted;
  assign fill_here    = restore_mode && fill_valid;
  assign ring_arrival = restore_mode && read_d2;

  assign fill_row_valid = !queue_empty || ring_arrival || (fill_here && ring_empty);
  assign fill_row_data  = !queue_empty ? queue_row : (read_d2 ? ring_data : fill_data);
  assign fill_taken     = fill_row_valid && row_sink;
  assign queue_pop      = fill_taken && !queue_empty;

  assign arrival_pass = ring_arrival && queue_empty && row_sink;
  assign reject     = ring_arrival && !arrival_pass && !queue_room;

  // A complete row must go somewhere in its cycle, so the fill write has the
  // port before any read.
  assign fill_bypass  = fill_here && ring_empty && queue_empty && row_sink;
  assign fill_queue   = fill_here && ring_empty && !fill_bypass && queue_room;
  assign fill_write   = fill_here && !fill_bypass && !fill_queue;
  assign restore_read = restore_mode && (unread || reject) && !fill_write
                     && (queue_left + 3'(read_d1) + 3'(read_d2) < 3'(QUEUE_ROWS + 2));
  assign queue_push   = (ring_arrival && !arrival_pass && queue_room) || fill_queue;

  if (QUEUE_ROWS > 0) begin : g_queue
    logic [GROUP_BITS-1:0] entry_row [QUEUE_ROWS];
    logic [1:0]            head;
    logic [1:0]            tail;
    logic [2:0]            count;

    assign queue_empty = (count == 3'd0);
    assign queue_left  = count - 3'(queue_pop);
    assign queue_room  = (queue_left != 3'(QUEUE_ROWS));
    assign queue_row   = entry_row[head];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
        head  <= '0;
        tail  <= '0;
      end else if (save_start || restore_start) begin
        count <= '0;
        head  <= '0;
        tail  <= '0;
      end else begin
        count <= queue_left + 3'(queue_push);
        if (queue_pop) begin
          head <= (head == 2'(QUEUE_ROWS - 1)) ? 2'd0 : head + 2'd1;
        end
        if (queue_push) begin
          tail <= (tail == 2'(QUEUE_ROWS - 1)) ? 2'd0 : tail + 2'd1;
        end
      end
    end

    for (genvar entry = 0; entry < QUEUE_ROWS; entry++) begin : g_entry
      always_ff @(posedge clk) begin
        if (queue_push && (tail == 2'(entry))) begin
          entry_row[entry] <= read_d2 ? ring_data : fill_data;
        end
      end
    end
  end else begin : g_no_queue
    assign queue_empty = 1'b1;
    assign queue_left  = 3'd0;
    assign queue_room  = 1'b0;
    assign queue_row   = '0;
  end

  // ==========================================================================
  // Pointers and read pipeline
  // ==========================================================================

  logic ring_write;
  logic ring_read;
  logic head_step;

  assign ring_write = save_write || fill_write;
  assign ring_read  = save_read || restore_read;
  assign head_step  = save_read || (ring_arrival && !reject);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      head_ptr  <= '0;
    end else if (save_start || restore_start) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      head_ptr  <= '0;
    end else begin
      if (ring_write) begin
        write_ptr <= write_ptr + PTR_BITS'(1);
      end
      if (reject) begin
        read_ptr <= head_ptr + PTR_BITS'(ring_read);
      end else if (ring_read) begin
        read_ptr <= read_ptr + PTR_BITS'(1);
      end
      if (head_step) begin
        head_ptr <= head_ptr + PTR_BITS'(1);
      end
    end
  end

  // A read in flight at a start belongs to the stream before it
  always_ff @(posedge clk) begin
    if (!rst_n || save_start || restore_start) begin
      read_d1  <= 1'b0;
      read_d2  <= 1'b0;
      drain_d1 <= 1'b0;
    end else begin
      read_d1  <= ring_read;
      read_d2  <= read_d1 && !reject;
      drain_d1 <= drain_valid;
    end
  end

  // No row is written after the last one, so a read that leaves no unread
  // row behind takes the last.
  always_ff @(posedge clk) begin
    if (!rst_n || save_start || restore_start) begin
      read_last_d1 <= 1'b0;
      read_last_d2 <= 1'b0;
    end else begin
      read_last_d1 <= save_read && last_taken && (ring_rows == PTR_BITS'(1));
      read_last_d2 <= read_last_d1;
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic                  ram_ce;
  logic [7:0]            ram_addr;
  logic [GROUP_BITS-1:0] ram_wdata;

  assign ram_ce    = ring_write || ring_read;
  assign ram_addr  = ring_write ? write_ptr[7:0] : (reject ? head_ptr[7:0] : read_ptr[7:0]);
  assign ram_wdata = restore_mode ? fill_data : save_row_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    cce_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (ram_ce),
      .we    (ring_write),
      .addr  (ram_addr),
      .wdata (ram_wdata[128*bank +: 128]),
      .rdata (ring_data[128*bank +: 128])
    );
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
    if (reset_seen && rst_n) begin
      assert (!(ring_write && ring_read));
      assert (!(fill_write && ring_full));
    end
  end
`endif

endmodule
