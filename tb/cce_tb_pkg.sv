// ============================================================================
// cce_tb_pkg.sv
// Bench models of the network and memory-fabric sides
// ============================================================================

package cce_tb_pkg;

  import cce_ref_pkg::*;

  // ==========================================================================
  // Error log
  // ==========================================================================

  int     error_count;
  longint first_error_cycle = -1;
  longint cycle;

  function automatic void fail(string message);
    if (error_count < 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (first_error_cycle < 0) begin
      first_error_cycle = cycle;
    end
    error_count++;
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // xorshift64, so that a seed gives the same run in every simulator
  class random_source;

    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'd1;
      end
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit percent(int chance);
      return range(0, 99) < chance;
    endfunction

  endclass

  random_source random = new(64'd1);

  // ==========================================================================
  // Stream data
  // ==========================================================================

  typedef enum int {
    KIND_RANDOM,
    KIND_ZERO,
    KIND_REPEAT,
    KIND_DELTA4,
    KIND_DELTA8,
    KIND_DELTA16,
    KIND_BASE4,
    KIND_BASE8,
    KIND_BASE16,
    KIND_COUNT
  } sector_kind_t;

  function automatic word_t small_value(int bits);
    word_t value;
    value = random.next();
    return sign_extend(value, bits);
  endfunction

  // Sectors are drawn by the mode they aim at, and a few words are spoiled
  // so that escapes and the neighbouring sizes occur as well
  class data_generator;

    sector_t previous[SECTORS];
    int      weight[KIND_COUNT];
    int      escape_percent;

    function new();
      restart();
      for (int kind = 0; kind < KIND_COUNT; kind++) begin
        weight[kind] = 1;
      end
      escape_percent = 10;
    endfunction

    function void restart();
      for (int position = 0; position < SECTORS; position++) begin
        previous[position] = '0;
      end
    endfunction

    function sector_kind_t draw_kind();
      int total;
      int pick;
      total = 0;
      for (int kind = 0; kind < KIND_COUNT; kind++) begin
        total += weight[kind];
      end
      pick = random.range(0, total - 1);
      for (int kind = 0; kind < KIND_COUNT; kind++) begin
        if (pick < weight[kind]) begin
          return sector_kind_t'(kind);
        end
        pick -= weight[kind];
      end
      return KIND_RANDOM;
    endfunction

    function sector_t make_sector(sector_kind_t kind, sector_t previous_sector);
      sector_t sector;
      word_t base;
      base = random.next();
      for (int index = 0; index < WORDS; index++) begin
        case (kind)
          KIND_ZERO:    sector[32*index +: 32] = '0;
          KIND_REPEAT:  sector[32*index +: 32] = word_of(previous_sector, index);
          KIND_DELTA4:  sector[32*index +: 32] = word_of(previous_sector, index) + small_value(4);
          KIND_DELTA8:  sector[32*index +: 32] = word_of(previous_sector, index) + small_value(8);
          KIND_DELTA16: sector[32*index +: 32] = word_of(previous_sector, index) + small_value(16);
          KIND_BASE4:   sector[32*index +: 32] = (index == 0) ? base : base + small_value(4);
          KIND_BASE8:   sector[32*index +: 32] = (index == 0) ? base : base + small_value(8);
          KIND_BASE16:  sector[32*index +: 32] = (index == 0) ? base : base + small_value(16);
          default:      sector[32*index +: 32] = random.next();
        endcase
      end
      if (kind != KIND_RANDOM && random.percent(escape_percent)) begin
        sector[32*random.range(0, WORDS - 1) +: 32] = random.next();
      end
      return sector;
    endfunction

    function group_t next_group();
      group_t group;
      for (int position = 0; position < SECTORS; position++) begin
        group[256*position +: 256] = make_sector(draw_kind(), previous[position]);
        previous[position] = group[256*position +: 256];
      end
      return group;
    endfunction

  endclass

  // Random words give RAW in every sector except with a chance near 2^-12
  function automatic group_t random_group();
    group_t group;
    for (int index = 0; index < 32; index++) begin
      group[32*index +: 32] = random.next();
    end
    return group;
  endfunction

  // A group whose four sectors are RAW against the group before it
  function automatic group_t raw_group_after(group_t previous);
    group_t group;
    bit [2:0] mode;
    int size;
    bit all_raw;
    do begin
      group = random_group();
      all_raw = 1;
      for (int position = 0; position < SECTORS; position++) begin
        choose_mode(sector_of(group, position), sector_of(previous, position), mode, size);
        if (mode != RAW) begin
          all_raw = 0;
        end
      end
    end while (!all_raw);
    return group;
  endfunction

  // Runs of five RAW groups among zero groups, about 2:1 overall
  function automatic group_list_t r1_pattern(int periods);
    group_t groups[$];
    for (int period = 0; period < periods; period++) begin
      for (int index = 0; index < 5; index++) begin
        groups.push_back(raw_group_after((groups.size() > 0) ? groups[groups.size() - 1] : '0));
      end
      for (int index = 0; index < 8; index++) begin
        groups.push_back('0);
      end
    end
    return groups;
  endfunction

  function automatic group_list_t raw_groups(int count);
    group_t groups[$];
    for (int index = 0; index < count; index++) begin
      groups.push_back(raw_group_after((groups.size() > 0) ? groups[groups.size() - 1] : '0));
    end
    return groups;
  endfunction

  // Sectors a little below RAW size, DELTA16 against the sector before with
  // five to seven escapes, among random ones
  function automatic group_list_t near_raw_groups(int count);
    group_t  groups[$];
    group_t  group;
    group_t  previous;
    sector_t sector;
    previous = '0;
    for (int index = 0; index < count; index++) begin
      for (int position = 0; position < SECTORS; position++) begin
        for (int word = 0; word < WORDS; word++) begin
          sector[32*word +: 32] = random.next();
        end
        if (random.percent(60)) begin
          for (int word = 0; word < WORDS; word++) begin
            sector[32*word +: 32] = word_of(sector_of(previous, position), word) + small_value(16);
          end
          for (int escape = random.range(5, 7); escape > 0; escape--) begin
            sector[32*random.range(0, WORDS - 1) +: 32] = random.next();
          end
        end
        group[256*position +: 256] = sector;
      end
      groups.push_back(group);
      previous = group;
    end
    return groups;
  endfunction

  function automatic group_list_t mixed_groups(int count);
    group_t groups[$];
    data_generator generator;
    generator = new();
    for (int index = 0; index < count; index++) begin
      groups.push_back(generator.next_group());
    end
    return groups;
  endfunction

  // ==========================================================================
  // Memory-fabric hub
  // ==========================================================================

  localparam int HUB_CREDITS = 16;

  class fabric_hub;

    int        id;
    line_t     memory[bit [33:0]];

    // Settings
    int        write_credit_delay_min;
    int        write_credit_delay_max;
    int        read_latency_min;
    int        read_latency_max;
    int        read_credit_delay_min;
    int        read_credit_delay_max;
    bit        read_credit_at_request;
    int        initial_delay;

    // Credits as the hub sees them
    bit        link_seen;
    int        write_held;
    int        read_held;
    bit        write_credit_last;
    bit        read_credit_last;
    int        write_pool;
    int        read_pool;
    longint    write_due[$];
    longint    read_due[$];

    // Lines written but not yet visible to reads
    bit [33:0] unseen_address[$];
    line_t     unseen_data[$];
    longint    unseen_due[$];

    // Responses in request order, and whether each request's credit has
    // already gone back
    bit [33:0] pending_address[$];
    longint    pending_due[$];
    bit        pending_credited[$];
    longint    last_due;

    // Logs
    bit [33:0] write_log[$];
    bit [33:0] request_log[$];
    bit [33:0] response_log[$];
    longint    response_cycle[$];
    longint    first_credit_cycle;

    function new(int index);
      id = index;
      write_credit_delay_min = 0;
      write_credit_delay_max = 0;
      read_latency_min = 1;
      read_latency_max = 1;
      read_credit_delay_min = 0;
      read_credit_delay_max = 0;
      read_credit_at_request = 0;
      initial_delay = 0;
      link_seen = 0;
      write_held = 0;
      read_held = 0;
      write_credit_last = 0;
      read_credit_last = 0;
      drop();
      clear_logs();
    endfunction

    function void drop();
      write_pool = 0;
      read_pool = 0;
      write_due.delete();
      read_due.delete();
      unseen_address.delete();
      unseen_data.delete();
      unseen_due.delete();
      pending_address.delete();
      pending_due.delete();
      pending_credited.delete();
      last_due = 0;
    endfunction

    function void clear_logs();
      write_log.delete();
      request_log.delete();
      response_log.delete();
      response_cycle.delete();
      first_credit_cycle = -1;
    endfunction

    // The read-request credit goes back a delay after the response, or after
    // the request itself with at_request set, as from a hub whose request
    // queue frees its slot once it passes the request on
    function void set_timing(int write_min, int write_max, int latency_min, int latency_max,
                             int read_min, int read_max, bit at_request = 0);
      write_credit_delay_min = write_min;
      write_credit_delay_max = write_max;
      read_latency_min = latency_min;
      read_latency_max = latency_max;
      read_credit_delay_min = read_min;
      read_credit_delay_max = read_max;
      read_credit_at_request = at_request;
    endfunction

    // Requested lines whose response has not been sent
    function int lines_due();
      return pending_address.size();
    endfunction

    function int take_due(ref longint due[$], input longint now);
      int count;
      count = 0;
      for (int index = due.size() - 1; index >= 0; index--) begin
        if (due[index] <= now) begin
          due.delete(index);
          count++;
        end
      end
      return count;
    endfunction

    // Called at every clk edge with the port values of the cycle that ends
    // there; the outputs are driven in the cycle that starts there
    function void step(longint now, bit reset, logic link_up,
                       logic wr_valid, logic [33:0] wr_addr, logic [511:0] wr_data,
                       logic req_valid, logic [33:0] req_addr,
                       output bit wr_credit, output bit rd_credit,
                       output bit resp_valid, output line_t resp_data);
      longint due;
      int visible;
      wr_credit = 0;
      rd_credit = 0;
      resp_valid = 0;
      resp_data = '0;

      // A credit of the cycle that ends now can only be used from the next one.
      // The hub is in the core reset domain and ignores the ports in a reset.
      if (wr_valid === 1'b1) begin
        if (write_held == 0 && !reset) begin
          fail($sformatf("partition %0d: mf_wr_valid without a write credit (line 0x%09h)", id, wr_addr));
        end else if (write_held > 0) begin
          write_held--;
        end
        if (!reset) begin
          write_log.push_back(wr_addr);
          unseen_address.push_back(wr_addr);
          unseen_data.push_back(wr_data);
          unseen_due.push_back(now + longint'(random.range(write_credit_delay_min, write_credit_delay_max)));
        end
      end
      if (req_valid === 1'b1) begin
        if (read_held == 0 && !reset) begin
          fail($sformatf("partition %0d: mf_rd_req_valid without a request credit (line 0x%09h)", id, req_addr));
        end else if (read_held > 0) begin
          read_held--;
        end
        if (!reset) begin
          request_log.push_back(req_addr);
          due = now + longint'(random.range(read_latency_min, read_latency_max));
          last_due = (due > last_due) ? due : last_due + 1;
          pending_address.push_back(req_addr);
          pending_due.push_back(last_due);
          pending_credited.push_back(read_credit_at_request);
          if (read_credit_at_request) begin
            read_due.push_back(now + longint'(random.range(read_credit_delay_min, read_credit_delay_max)));
          end
        end
      end
      if (write_credit_last) begin
        write_held++;
      end
      if (read_credit_last) begin
        read_held++;
      end
      if (write_held > HUB_CREDITS || read_held > HUB_CREDITS) begin
        fail($sformatf("partition %0d: hub gave more than %0d credits", id, HUB_CREDITS));
      end

      // Link
      if (link_up !== 1'b1) begin
        if (link_seen && !reset) begin
          fail($sformatf("partition %0d: mf_link_up fell outside a reset", id));
        end
        link_seen = 0;
        write_held = 0;
        read_held = 0;
      end
      if (reset) begin
        drop();
      end else if (link_up === 1'b1 && !link_seen) begin
        link_seen = 1;
        for (int index = 0; index < HUB_CREDITS; index++) begin
          write_due.push_back(now + longint'(initial_delay));
          read_due.push_back(now + longint'(initial_delay));
        end
      end

      // A line becomes visible after its delay, and its credit goes back then
      visible = 0;
      while (visible < unseen_due.size()) begin
        if (unseen_due[visible] <= now) begin
          memory[unseen_address[visible]] = unseen_data[visible];
          write_due.push_back(now);
          unseen_address.delete(visible);
          unseen_data.delete(visible);
          unseen_due.delete(visible);
        end else begin
          visible++;
        end
      end

      // Credits, one pulse per credit
      if (!reset && link_seen) begin
        write_pool += take_due(write_due, now);
        read_pool += take_due(read_due, now);
        if (write_pool > 0) begin
          wr_credit = 1;
          write_pool--;
          if (first_credit_cycle < 0) begin
            first_credit_cycle = now;
          end
        end
        if (read_pool > 0) begin
          rd_credit = 1;
          read_pool--;
        end
      end

      // Responses
      if (!reset && pending_due.size() > 0 && pending_due[0] <= now) begin
        resp_valid = 1;
        if (memory.exists(pending_address[0])) begin
          resp_data = memory[pending_address[0]];
        end else begin
          fail($sformatf("partition %0d: read of line 0x%09h, which was never written", id, pending_address[0]));
        end
        response_log.push_back(pending_address[0]);
        response_cycle.push_back(now);
        if (!pending_credited[0]) begin
          read_due.push_back(now + longint'(random.range(read_credit_delay_min, read_credit_delay_max)));
        end
        pending_address.pop_front();
        pending_due.pop_front();
        pending_credited.pop_front();
      end

      write_credit_last = wr_credit;
      read_credit_last = rd_credit;
    endfunction

  endclass

  // ==========================================================================
  // Save source
  // ==========================================================================

  class save_source;

    int     id;
    group_t data_queue[$];
    bit     last_queue[$];
    int     valid_percent;
    bit     valid;
    group_t data;
    bit     last;
    longint accept_cycle[$];
    int     accepted;

    function new(int index);
      id = index;
      valid_percent = 100;
      valid = 0;
      data = '0;
      last = 0;
      accepted = 0;
    endfunction

    // A stream may be loaded in parts, the last part with ends set
    function void load(group_t groups[$], bit ends = 1);
      foreach (groups[index]) begin
        data_queue.push_back(groups[index]);
        last_queue.push_back(ends && index == groups.size() - 1);
      end
    endfunction

    function void clear();
      data_queue.delete();
      last_queue.delete();
      valid = 0;
    endfunction

    function void clear_log();
      accept_cycle.delete();
      accepted = 0;
    endfunction

    function int pending();
      return data_queue.size();
    endfunction

    function void step(longint now, logic ready, output bit valid_out, output group_t data_out,
                       output bit last_out);
      if (valid) begin
        if (ready === 1'b1) begin
          accept_cycle.push_back(now - 1);
          accepted++;
          data_queue.pop_front();
          last_queue.pop_front();
          valid = 0;
        end else if (ready !== 1'b0) begin
          fail($sformatf("partition %0d: net_save_ready unknown while a beat is offered", id));
        end
      end
      if (!valid && data_queue.size() > 0 && random.percent(valid_percent)) begin
        valid = 1;
        data = data_queue[0];
        last = last_queue[0];
      end
      valid_out = valid;
      data_out = data;
      last_out = valid && last;
    endfunction

  endclass

  // ==========================================================================
  // Restore sink
  // ==========================================================================

  class restore_sink;

    int     id;
    group_t expected[$];
    bit     expected_last[$];
    int     ready_percent;
    bit     ready;
    bit     previous_valid;
    bit     previous_ready;
    bit     previous_last;
    group_t previous_data;
    longint beat_cycle[$];
    longint first_valid_cycle;
    int     received;
    int     mismatches;

    function new(int index);
      id = index;
      ready_percent = 100;
      ready = 0;
      previous_valid = 0;
      previous_ready = 0;
      previous_last = 0;
      previous_data = '0;
      clear_log();
    endfunction

    function void expect_groups(group_t groups[$]);
      foreach (groups[index]) begin
        expected.push_back(groups[index]);
        expected_last.push_back(index == groups.size() - 1);
      end
    endfunction

    function void clear();
      expected.delete();
      expected_last.delete();
      previous_valid = 0;
    endfunction

    function void clear_log();
      beat_cycle.delete();
      first_valid_cycle = -1;
      received = 0;
      mismatches = 0;
    endfunction

    function int pending();
      return expected.size();
    endfunction

    function void step(longint now, bit reset, logic valid, logic last, logic [1023:0] data,
                       output bit ready_out);
      if (!reset && valid !== 1'b0 && valid !== 1'b1) begin
        fail($sformatf("partition %0d: net_restore_valid unknown", id));
      end
      if (!reset && previous_valid && !previous_ready) begin
        if (valid !== 1'b1) begin
          fail($sformatf("partition %0d: net_restore_valid fell before the beat moved", id));
        end else if (data !== previous_data || last !== previous_last) begin
          fail($sformatf("partition %0d: net_restore_data or last changed while valid waited", id));
        end
      end
      if (valid === 1'b1 && first_valid_cycle < 0) begin
        first_valid_cycle = now - 1;
      end
      // Beats that move while the reset travels to the partition are dropped
      if (valid === 1'b1 && ready && !reset) begin
        beat_cycle.push_back(now - 1);
        if (expected.size() == 0) begin
          fail($sformatf("partition %0d: restore beat with none expected", id));
        end else begin
          if (data !== expected[0] || last !== expected_last[0]) begin
            mismatches++;
            if (mismatches <= 4) begin
              fail($sformatf("partition %0d: restore beat %0d differs (last %b, expected %b)\n  got      %h\n  expected %h",
                             id, received, last, expected_last[0], data, expected[0]));
            end else begin
              fail($sformatf("partition %0d: restore beat %0d differs", id, received));
            end
          end
          expected.pop_front();
          expected_last.pop_front();
        end
        received++;
      end
      previous_valid = (valid === 1'b1);
      previous_ready = ready;
      previous_last = last;
      previous_data = data;
      ready = random.percent(ready_percent);
      ready_out = ready;
    endfunction

  endclass

endpackage
