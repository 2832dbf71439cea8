--- a/tb/cce_ref_pkg.sv
+++ b/tb/cce_ref_pkg.sv
@@ -24,6 +24,9 @@
   localparam int LINE_UNITS   = 128;
   localparam int MAX_GROUPS   = 512;
 
+  // Raw-fallback field N after rst_n
+  localparam int FALLBACK_RESET = 2;
+
   localparam bit [2:0] RAW     = 3'd0;
   localparam bit [2:0] DELTA4  = 3'd1;
   localparam bit [2:0] DELTA8  = 3'd2;
@@ -114,8 +117,10 @@
     return size;
   endfunction
 
+  // A best size of 65 - N or more is stored RAW
   function automatic void choose_mode(sector_t sector, sector_t reference,
-                                      output bit [2:0] mode, output int size);
+                                      output bit [2:0] mode, output int size,
+                                      input int fallback = FALLBACK_RESET);
     int best_size;
     bit [2:0] best_mode;
     int candidate;
@@ -128,7 +133,7 @@
         best_mode = 3'(code);
       end
     end
-    if (best_size < RAW_SIZE) begin
+    if (best_size < RAW_SIZE && best_size < RAW_SIZE + 1 - fallback) begin
       mode = best_mode;
       size = best_size;
     end else begin
@@ -189,8 +194,10 @@
     int      offered;
     bit      overflow;
     int      mode_count[7];
+    int      fallback;
 
-    function new();
+    function new(int fallback_field = FALLBACK_RESET);
+      fallback = fallback_field;
       clear();
     endfunction
 
@@ -210,6 +217,16 @@
 
     // Beats past the 512th group are offered but stored nowhere
     function void add(group_t group);
+      int fallbacks[SECTORS];
+      for (int position = 0; position < SECTORS; position++) begin
+        fallbacks[position] = fallback;
+      end
+      add_coded(group, fallbacks);
+    endfunction
+
+    // A group whose sectors are coded under N of their own, as after a write
+    // of FALLBACK during the save
+    function void add_coded(group_t group, int fallbacks[SECTORS]);
       record_t record;
       bit [2:0] mode;
       int size;
@@ -223,7 +240,7 @@
       record[16:0] = 17'(units.size());
       for (int position = 0; position < SECTORS; position++) begin
         sector = sector_of(group, position);
-        choose_mode(sector, reference[position], mode, size);
+        choose_mode(sector, reference[position], mode, size, fallbacks[position]);
         encode_sector(sector, reference[position], mode, units);
         record[17 + 10*position +: 3] = mode;
         record[20 + 10*position +: 7] = 7'(size);
--- a/tb/cce_tb_pkg.sv
+++ b/tb/cce_tb_pkg.sv
@@ -248,6 +248,209 @@
   endfunction
 
   // ==========================================================================
+  // Sectors near the raw-fallback threshold
+  // ==========================================================================
+
+  // A difference whose smallest field is the given width, 0 for an escape
+  function automatic word_t difference_of_width(int bits);
+    word_t value;
+    case (bits)
+      4:  return word_t'(random.range(-8, 7));
+      8:  value = word_t'(random.range(8, 127));
+      16: value = word_t'(random.range(128, 32767));
+      default: begin
+        do begin
+          value = random.next();
+        end while (fits(value, 16));
+        return value;
+      end
+    endcase
+    return random.percent(50) ? value : -value - 1;
+  endfunction
+
+  function automatic int planned_size(bit [2:0] mode, int fitting);
+    int fields;
+    fields = is_base(mode) ? WORDS - 1 : WORDS;
+    return (is_base(mode) ? 10 : 2) + fitting * field_bits(mode) / 4 + (fields - fitting) * 8;
+  endfunction
+
+  // A sector whose best mode is the given one, with that many fitting
+  // fields and every other word escaped. It is drawn again until the
+  // reference encoder agrees, since words of a structured reference can
+  // fit another mode as well.
+  function automatic sector_t planned_sector(bit [2:0] mode, int fitting, sector_t reference);
+    sector_t  sector;
+    bit [2:0] chosen;
+    int       size;
+    int       first;
+    int       picked;
+    int       index;
+    bit       fit[WORDS];
+    word_t    base;
+    word_t    anchor;
+    first = is_base(mode) ? 1 : 0;
+    for (int attempt = 0; attempt < 64; attempt++) begin
+      for (int word = 0; word < WORDS; word++) begin
+        fit[word] = 0;
+      end
+      picked = 0;
+      while (picked < fitting) begin
+        index = random.range(first, WORDS - 1);
+        if (!fit[index]) begin
+          fit[index] = 1;
+          picked++;
+        end
+      end
+      base = random.next();
+      sector[31:0] = base;
+      for (int word = first; word < WORDS; word++) begin
+        anchor = is_base(mode) ? base : word_of(reference, word);
+        sector[32*word +: 32] = anchor + difference_of_width(fit[word] ? field_bits(mode) : 0);
+      end
+      choose_mode(sector, reference, chosen, size, 0);
+      if (chosen == mode && size == planned_size(mode, fitting)) begin
+        return sector;
+      end
+    end
+    fail($sformatf("no %s sector of %0d units found", mode_name(mode), planned_size(mode, fitting)));
+    return sector;
+  endfunction
+
+  // A sector that is RAW against its reference
+  function automatic sector_t raw_sector_after(sector_t reference);
+    sector_t  sector;
+    bit [2:0] mode;
+    int       size;
+    do begin
+      for (int word = 0; word < WORDS; word++) begin
+        sector[32*word +: 32] = random.next();
+      end
+      choose_mode(sector, reference, mode, size, 0);
+    end while (mode != RAW);
+    return sector;
+  endfunction
+
+  // Groups with the mode and size that each sector takes with N = 0
+  class fallback_plan;
+
+    group_t   groups[$];
+    bit [2:0] modes[$];
+    int       sizes[$];
+
+    function void add(group_t group, bit [2:0] group_modes[SECTORS], int group_sizes[SECTORS]);
+      groups.push_back(group);
+      for (int position = 0; position < SECTORS; position++) begin
+        modes.push_back(group_modes[position]);
+        sizes.push_back(group_sizes[position]);
+      end
+    endfunction
+
+    function sector_t last_sector(int position);
+      return (groups.size() > 0) ? sector_of(groups[groups.size() - 1], position) : '0;
+    endfunction
+
+    // Mode and size with N = fallback, by the rule and not by the encoder
+    function void expected(int group, int position, int fallback, output bit [2:0] mode, output int size);
+      mode = modes[SECTORS*group + position];
+      size = sizes[SECTORS*group + position];
+      if (size >= RAW_SIZE + 1 - fallback) begin
+        mode = RAW;
+        size = RAW_SIZE;
+      end
+    endfunction
+
+  endclass
+
+  // Mode and fitting fields of the sizes next to the thresholds: one field
+  // gives 59, 60 and 62 units, two give 52, 54 and 58
+  localparam int EDGE_KINDS = 12;
+
+  function automatic bit [2:0] edge_mode(int kind);
+    return 3'(kind % 6 + 1);
+  endfunction
+
+  function automatic int edge_fitting(int kind);
+    return kind / 6 + 1;
+  endfunction
+
+  // Every kind once in each position, each after a RAW sector
+  function automatic fallback_plan edge_plan();
+    fallback_plan plan;
+    group_t       group;
+    bit [2:0]     modes[SECTORS];
+    int           sizes[SECTORS];
+    int           kind;
+    plan = new();
+    for (int step = 0; step < EDGE_KINDS; step++) begin
+      for (int position = 0; position < SECTORS; position++) begin
+        group[256*position +: 256] = raw_sector_after(plan.last_sector(position));
+        modes[position] = RAW;
+        sizes[position] = RAW_SIZE;
+      end
+      plan.add(group, modes, sizes);
+      for (int position = 0; position < SECTORS; position++) begin
+        kind = (step + 3 * position) % EDGE_KINDS;
+        modes[position] = edge_mode(kind);
+        sizes[position] = planned_size(modes[position], edge_fitting(kind));
+        group[256*position +: 256] = planned_sector(modes[position], edge_fitting(kind), plan.last_sector(position));
+      end
+      plan.add(group, modes, sizes);
+    end
+    return plan;
+  endfunction
+
+  // Runs of five groups of 58 to 62 units among zero groups, which is the
+  // r1 pattern once N = 7 stores them RAW
+  function automatic fallback_plan near_fallback_plan(int periods);
+    fallback_plan plan;
+    group_t       group;
+    bit [2:0]     modes[SECTORS];
+    int           sizes[SECTORS];
+    int           kind;
+    plan = new();
+    for (int period = 0; period < periods; period++) begin
+      for (int index = 0; index < 5; index++) begin
+        for (int position = 0; position < SECTORS; position++) begin
+          kind = random.range(0, 7);
+          modes[position] = (kind < 6) ? edge_mode(kind) : ((kind == 6) ? DELTA16 : BASE16);
+          sizes[position] = planned_size(modes[position], (kind < 6) ? 1 : 2);
+          group[256*position +: 256] = planned_sector(modes[position], (kind < 6) ? 1 : 2, plan.last_sector(position));
+        end
+        plan.add(group, modes, sizes);
+      end
+      for (int index = 0; index < 8; index++) begin
+        for (int position = 0; position < SECTORS; position++) begin
+          modes[position] = (index == 0) ? BASE4 : DELTA4;
+          sizes[position] = (index == 0) ? 17 : 10;
+        end
+        plan.add('0, modes, sizes);
+      end
+    end
+    return plan;
+  endfunction
+
+  // Groups whose every sector has 58 to 62 units, so that each sector is
+  // coded under N of 0 to 2 and stored RAW under N = 7
+  function automatic fallback_plan threshold_plan(int count);
+    fallback_plan plan;
+    group_t       group;
+    bit [2:0]     modes[SECTORS];
+    int           sizes[SECTORS];
+    int           kind;
+    plan = new();
+    for (int index = 0; index < count; index++) begin
+      for (int position = 0; position < SECTORS; position++) begin
+        kind = random.range(0, 7);
+        modes[position] = (kind < 6) ? edge_mode(kind) : ((kind == 6) ? DELTA16 : BASE16);
+        sizes[position] = planned_size(modes[position], (kind < 6) ? 1 : 2);
+        group[256*position +: 256] = planned_sector(modes[position], (kind < 6) ? 1 : 2, plan.last_sector(position));
+      end
+      plan.add(group, modes, sizes);
+    end
+    return plan;
+  endfunction
+
+  // ==========================================================================
   // Memory-fabric hub
   // ==========================================================================
 
--- a/tb/cce_tb.sv
+++ b/tb/cce_tb.sv
@@ -170,6 +170,9 @@
   bit           save_armed   [PARTS];
   bit           save_active  [PARTS];
   bit           restore_active [PARTS];
+  int           fallback_n     [PARTS];
+  longint       address_taken_cycle;
+  longint       data_taken_cycle;
 
   string        test_name;
   int           trace_part;
@@ -183,6 +186,7 @@
   bit           axi_reset_active;
   bit           axi_busy;
   int           core_reset_count;
+  string        case_folder;
 
   // ==========================================================================
   // Clocks
@@ -281,6 +285,18 @@
     bit     last_moved;
 
     cycle++;
+
+    // Cycles in which the slave takes a write's address and data, which time
+    // a write of FALLBACK against the save pipeline
+    if (axi_clk) begin
+      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
+        address_taken_cycle = cycle - 1;
+      end
+      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
+        data_taken_cycle = cycle - 1;
+      end
+    end
+
     if (cycle == watchdog_cycles) begin
       fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
       end_run();
@@ -787,8 +803,12 @@
     end
   endtask
 
+  // The bench keeps each partition's N, which its reference encoder uses
   task automatic reg_write(int k, int offset, logic [31:0] value);
     top_write(partition_address(k, offset), value);
+    if (offset == FALLBACK) begin
+      fallback_n[k] = int'(value[2:0]);
+    end
   endtask
 
   task automatic reg_read(int k, int offset, output logic [31:0] value);
@@ -835,7 +855,7 @@
 
   task automatic start_save(int k, bit [33:0] base, group_t groups[$], bit load = 1);
     ref_stream stream;
-    stream = new();
+    stream = new(fallback_n[k]);
     foreach (groups[index]) begin
       stream.add(groups[index]);
     end
@@ -1072,6 +1092,9 @@
     rst_n = 1'b0;
     core_reset_count++;
     abort_traffic();
+    for (int k = 0; k < PARTS; k++) begin
+      fallback_n[k] = FALLBACK_RESET;
+    end
     repeat (cycles) @(negedge clk);
     rst_n = 1'b1;
   endtask
@@ -1370,7 +1393,7 @@
     end
     for (int offset = SAVE_BASE_LO; offset <= FALLBACK; offset += 4) begin
       reg_read(k, offset, value);
-      if (value !== 32'd0) begin
+      if (value !== ((offset == FALLBACK) ? 32'(FALLBACK_RESET) : 32'd0)) begin
         fail($sformatf("partition %0d: word 0x%02h reads 0x%08h after reset", k, offset, value));
       end
     end
@@ -2333,6 +2356,8 @@
           reset_value = LINK_UP;
         end else if (offset == CREDITS) begin
           reset_value = FULL_CREDITS;
+        end else if (offset == FALLBACK) begin
+          reset_value = 32'(FALLBACK_RESET);
         end else begin
           reset_value = 32'd0;
         end
@@ -2351,6 +2376,7 @@
       reg_write(k, RESTORE_BASE_HI, pattern);
       reg_write(k, RESTORE_UNITS, pattern);
       reg_write(k, RESTORE_GROUPS, pattern);
+      reg_write(k, FALLBACK, pattern);
     end
     for (int k = 0; k < PARTS; k++) begin
       pattern = 32'hFFFF_FFFF - 32'(k);
@@ -2360,6 +2386,7 @@
       expect_read(partition_address(k, RESTORE_BASE_HI), pattern & 32'h3, "RESTORE_BASE_HI");
       expect_read(partition_address(k, RESTORE_UNITS), pattern & 32'h3_FFFF, "RESTORE_UNITS");
       expect_read(partition_address(k, RESTORE_GROUPS), pattern & 32'h3FF, "RESTORE_GROUPS");
+      expect_read(partition_address(k, FALLBACK), pattern & 32'h7, "FALLBACK");
       reg_write(k, SAVE_BASE_HI, 32'h0);
       expect_read(partition_address(k, SAVE_BASE_HI), 32'h0, "SAVE_BASE_HI");
     end
@@ -2413,7 +2440,7 @@
       expect_status(k, LINK_UP, "after a write to STATUS");
       expect_read(partition_address(k, SAVE_UNITS), 32'd0, "SAVE_UNITS after a write");
       expect_read(partition_address(k, SAVE_GROUPS), 32'd0, "SAVE_GROUPS after a write");
-      expect_read(partition_address(k, FALLBACK), 32'd0, "FALLBACK after a write");
+      expect_read(partition_address(k, FALLBACK), 32'h7, "FALLBACK after a write of all ones");
       expect_read(partition_address(k, CREDITS), FULL_CREDITS, "CREDITS after a write");
       expect_read(partition_address(k, 'h30), 32'd0, "unused word after a write");
       expect_read(partition_address(k, 'hFC), 32'd0, "unused word after a write");
@@ -2559,17 +2586,20 @@
     return 1;
   endfunction
 
-  task automatic load_case(string name, output ref_stream model, output int lines);
+  // The input groups of a case, and the stream that the model saved from them
+  task automatic load_case_files(string input_name, string saved_name, output ref_stream model, output int lines);
+    string input_prefix;
     string prefix;
-    prefix = {"tests/cases/", name};
+    input_prefix = {case_folder, "/", input_name};
+    prefix = {case_folder, "/", saved_name};
     model = new();
     lines = 0;
-    if (!file_exists({prefix, "_in.hex"}) || !file_exists({prefix, "_packed.hex"}) ||
+    if (!file_exists({input_prefix, "_in.hex"}) || !file_exists({prefix, "_packed.hex"}) ||
         !file_exists({prefix, "_index.hex"}) || !file_exists({prefix, "_meta.hex"})) begin
-      fail($sformatf("case %s: files of the reference model missing", name));
+      fail($sformatf("case %s: files of the reference model missing", saved_name));
       return;
     end
-    $readmemh({prefix, "_in.hex"}, vector_in);
+    $readmemh({input_prefix, "_in.hex"}, vector_in);
     $readmemh({prefix, "_packed.hex"}, vector_packed);
     $readmemh({prefix, "_index.hex"}, vector_index);
     $readmemh({prefix, "_meta.hex"}, vector_meta);
@@ -2580,6 +2610,10 @@
     lines = int'(vector_meta[2]);
   endtask
 
+  task automatic load_case(string name, output ref_stream model, output int lines);
+    load_case_files(name, name, model, lines);
+  endtask
+
   line_t case_lines [PARTS][$];
   int    vector_meta_units [PARTS];
 
@@ -2693,6 +2727,9 @@
                         random.range(0, 2), random.range(2, 20));
       source[k].valid_percent = random.range(20, 100);
       sink[k].ready_percent = random.range(20, 100);
+      if (random.percent(40)) begin
+        reg_write(k, FALLBACK, 32'(random.range(0, 7)));
+      end
       if (last_stream == null || random.percent(50)) begin
         generator = new();
         for (int kind = 0; kind < KIND_COUNT; kind++) begin
@@ -2944,6 +2981,670 @@
   endtask
 
   // ==========================================================================
+  // Run: fallback
+  // ==========================================================================
+
+  task automatic expect_fallback(int k, string what);
+    expect_read(partition_address(k, FALLBACK), 32'(fallback_n[k]), $sformatf("FALLBACK %s", what));
+  endtask
+
+  // Every index record of the last save against the rule, for every sector
+  // of the plan: RAW with size 64 from a best size of 65 - N, else as planned
+  task automatic check_plan(int k, fallback_plan plan, string what);
+    ref_stream stream;
+    record_t   record;
+    bit [2:0]  mode;
+    int        size;
+    int        turned;
+    stream = save_stream[k];
+    turned = 0;
+    for (int group = 0; group < plan.groups.size(); group++) begin
+      index_read(k, group, record);
+      for (int position = 0; position < SECTORS; position++) begin
+        plan.expected(group, position, stream.fallback, mode, size);
+        if (mode == RAW && plan.modes[SECTORS*group + position] != RAW) begin
+          turned++;
+        end
+        if (record_mode(record, position) !== mode || record_size(record, position) != size ||
+            record_mode(stream.records[group], position) != mode) begin
+          fail($sformatf("partition %0d, %s with N = %0d: group %0d sector %0d planned %s %0d is %s %0d, expected %s %0d",
+                         k, what, stream.fallback, group, position,
+                         mode_name(plan.modes[SECTORS*group + position]), plan.sizes[SECTORS*group + position],
+                         mode_name(record_mode(record, position)), record_size(record, position), mode_name(mode), size));
+        end
+      end
+    end
+    $display("NOTE partition %0d: %s with N = %0d, %0d coded sectors stored RAW, %0d units",
+             k, what, stream.fallback, turned, stream.unit_count());
+  endtask
+
+  task automatic set_fallback(int k, int value);
+    reg_write(k, FALLBACK, 32'(value));
+    expect_fallback(k, "after a write");
+  endtask
+
+  // The sectors next to every threshold on the four partitions at once, each
+  // with its own N. The next N is written before the restores of the last
+  // streams, which do not depend on it.
+  task automatic fallback_thresholds();
+    fallback_plan plan;
+    ref_stream    stream [PARTS];
+    bit [33:0]    base [PARTS];
+    int           rounds [2][PARTS];
+
+    rounds = '{'{0, 3, 5, 7}, '{6, 2, 4, 1}};
+    plan = edge_plan();
+    for (int k = 0; k < PARTS; k++) begin
+      set_fast(k);
+      hub[k].set_timing(0, 4, 1, 3, 0, 2);
+    end
+    for (int round = 0; round < 2; round++) begin
+      for (int k = 0; k < PARTS; k++) begin
+        set_fallback(k, rounds[round][k]);
+      end
+      if (round > 0) begin
+        fork
+          restore_stream_on(0, base[0], stream[0]);
+          restore_stream_on(1, base[1], stream[1]);
+          restore_stream_on(2, base[2], stream[2]);
+          restore_stream_on(3, base[3], stream[3]);
+        join
+      end
+      for (int k = 0; k < PARTS; k++) begin
+        base[k] = random_base();
+      end
+      fork
+        save_stream_on(0, base[0], plan.groups, 1);
+        save_stream_on(1, base[1], plan.groups, 1);
+        save_stream_on(2, base[2], plan.groups, 1);
+        save_stream_on(3, base[3], plan.groups, 1);
+      join
+      for (int k = 0; k < PARTS; k++) begin
+        stream[k] = save_stream[k];
+        check_plan(k, plan, "threshold sectors");
+        expect_fallback(k, "after a save");
+      end
+    end
+
+    // N is kept through a save and a restore: the same stream again
+    fork
+      restore_stream_on(0, base[0], stream[0]);
+      restore_stream_on(1, base[1], stream[1]);
+      restore_stream_on(2, base[2], stream[2]);
+      restore_stream_on(3, base[3], stream[3]);
+    join
+    for (int k = 0; k < PARTS; k++) begin
+      expect_fallback(k, "after a restore");
+    end
+    fork
+      save_stream_on(0, base[0], plan.groups, 1);
+      save_stream_on(1, base[1], plan.groups, 1);
+      save_stream_on(2, base[2], plan.groups, 1);
+      save_stream_on(3, base[3], plan.groups, 1);
+    join
+    for (int k = 0; k < PARTS; k++) begin
+      check_plan(k, plan, "second save");
+    end
+  endtask
+
+  // The model's edges case under each N that it was saved with
+  task automatic fallback_vectors();
+    int        fallbacks [8];
+    ref_stream model [PARTS];
+    int        lines [PARTS];
+    bit [33:0] base [PARTS];
+    int        used;
+    int        k;
+
+    fallbacks = '{7, 3, 5, 6, 0, 2, 4, 7};
+    for (int round = 0; round < 2; round++) begin
+      for (k = 0; k < PARTS; k++) begin
+        used = fallbacks[PARTS*round + k];
+        set_fast(k);
+        hub[k].set_timing(0, 4, 1, 3, 0, 2);
+        set_fallback(k, used);
+        load_case_files("edges", $sformatf("edges_n%0d", used), model[k], lines[k]);
+        vector_meta_units[k] = int'(vector_meta[1]);
+        case_lines[k].delete();
+        for (int line_index = 0; line_index < lines[k]; line_index++) begin
+          case_lines[k].push_back(vector_packed[line_index]);
+        end
+        base[k] = random_base();
+      end
+      if (error_count > 0) begin
+        return;
+      end
+      fork
+        begin
+          start_save(0, base[0], model[0].groups);
+          check_case_save(0, $sformatf("edges_n%0d", fallbacks[PARTS*round]), base[0], model[0], lines[0], 1);
+        end
+        begin
+          start_save(1, base[1], model[1].groups);
+          check_case_save(1, $sformatf("edges_n%0d", fallbacks[PARTS*round + 1]), base[1], model[1], lines[1], 1);
+        end
+        begin
+          start_save(2, base[2], model[2].groups);
+          check_case_save(2, $sformatf("edges_n%0d", fallbacks[PARTS*round + 2]), base[2], model[2], lines[2], 1);
+        end
+        begin
+          start_save(3, base[3], model[3].groups);
+          check_case_save(3, $sformatf("edges_n%0d", fallbacks[PARTS*round + 3]), base[3], model[3], lines[3], 1);
+        end
+      join
+    end
+  endtask
+
+  // Throughput and restore latency with the same N on every partition. The
+  // save and restore rates are counted over the first four periods of the
+  // near-threshold pattern, as the workload counts them over the r1 pattern.
+  task automatic fallback_rates(int value, output real lowest_save, output real lowest_restore,
+                                output int largest_latency);
+    fallback_plan plan [PARTS];
+    group_t       groups [PARTS][$];
+    bit [33:0]    base [PARTS];
+    ref_stream    stream [PARTS];
+    real          rate;
+    int           latency;
+    int           window;
+
+    window = 13 * WORKLOAD_R1_PERIODS;
+    lowest_save = 100.0;
+    lowest_restore = 100.0;
+    largest_latency = 0;
+    for (int k = 0; k < PARTS; k++) begin
+      set_fast(k);
+      hub[k].set_timing(0, 0, 2, 2, 0, 0);
+      set_fallback(k, value);
+      plan[k] = near_fallback_plan(WORKLOAD_R1_PERIODS);
+      groups[k].delete();
+      groups[k] = {plan[k].groups, mixed_groups(WORKLOAD_MIXED)};
+      base[k] = random_base();
+    end
+    fork
+      save_stream_on(0, base[0], groups[0], 4);
+      save_stream_on(1, base[1], groups[1], 4);
+      save_stream_on(2, base[2], groups[2], 4);
+      save_stream_on(3, base[3], groups[3], 4);
+    join
+    for (int k = 0; k < PARTS; k++) begin
+      stream[k] = save_stream[k];
+      check_plan(k, plan[k], "near-threshold pattern");
+      rate = sector_rate(source[k].accept_cycle, window);
+      $display("NOTE partition %0d: save %.2f sectors per cycle with N = %0d", k, rate, value);
+      if (rate < lowest_save) begin
+        lowest_save = rate;
+      end
+    end
+    fork
+      restore_stream_on(0, base[0], stream[0]);
+      restore_stream_on(1, base[1], stream[1]);
+      restore_stream_on(2, base[2], stream[2]);
+      restore_stream_on(3, base[3], stream[3]);
+    join
+    for (int k = 0; k < PARTS; k++) begin
+      rate = sector_rate(sink[k].beat_cycle, window);
+      $display("NOTE partition %0d: restore %.2f sectors per cycle with N = %0d", k, rate, value);
+      if (rate < lowest_restore) begin
+        lowest_restore = rate;
+      end
+    end
+
+    // Latency over a stream of several rows and a stream of one group
+    for (int length = 0; length < 2; length++) begin
+      for (int k = 0; k < PARTS; k++) begin
+        hub[k].set_timing(0, 0, 0, 0, 0, 0);
+        groups[k].delete();
+        if (length == 0) begin
+          groups[k] = {plan[k].groups[0:23]};
+        end else begin
+          groups[k].push_back(plan[k].groups[0]);
+        end
+        base[k] = random_base();
+      end
+      fork
+        save_stream_on(0, base[0], groups[0], 0);
+        save_stream_on(1, base[1], groups[1], 0);
+        save_stream_on(2, base[2], groups[2], 0);
+        save_stream_on(3, base[3], groups[3], 0);
+      join
+      for (int k = 0; k < PARTS; k++) begin
+        stream[k] = save_stream[k];
+      end
+      fork
+        restore_stream_on(0, base[0], stream[0]);
+        restore_stream_on(1, base[1], stream[1]);
+        restore_stream_on(2, base[2], stream[2]);
+        restore_stream_on(3, base[3], stream[3]);
+      join
+      for (int k = 0; k < PARTS; k++) begin
+        latency = restore_latency(k, base[k], stream[k].line_count());
+        $display("NOTE partition %0d: restore latency %0d cycles over %0d lines with N = %0d",
+                 k, latency, stream[k].line_count(), value);
+        if (latency > largest_latency) begin
+          largest_latency = latency;
+        end
+      end
+    end
+    for (int k = 0; k < PARTS; k++) begin
+      expect_fallback(k, "after the rate streams");
+    end
+  endtask
+
+  // A write of FALLBACK taken by the slave at the end of cycle w moves the
+  // lanes to the new N for every pass from C3 to C4 at the end of cycle
+  // w + 9 or later. Without a hold, a pass enters C1 at the end of the cycle
+  // after its beat is accepted or after the pass before it, whichever is
+  // later, and reaches C4 three cycles on.
+  localparam int FALLBACK_SWITCH_CYCLES = 9;
+  localparam int C1_TO_C4_CYCLES        = 3;
+
+  function automatic void c4_cycles(longint accepted[$], int passes_per_group, output longint cycles[$]);
+    longint entry;
+    cycles.delete();
+    entry = -1;
+    foreach (accepted[beat]) begin
+      for (int pass = 0; pass < passes_per_group; pass++) begin
+        entry = (pass == 0 && accepted[beat] + 1 > entry + 1) ? accepted[beat] + 1 : entry + 1;
+        cycles.push_back(entry + C1_TO_C4_CYCLES);
+      end
+    end
+  endfunction
+
+  // FALLBACK written from old_value to new_value in mid-save. The first beats
+  // are offered delay cycles after the start, and the write is issued once
+  // trigger beats are in. Every sector is checked against the encoder with
+  // the N of its pass, and the passes on both sides of the switch must be
+  // ones that the two values code differently.
+  task automatic fallback_write_in_save(int k, int old_value, int new_value, int delay, int trigger,
+                                        output bit group_split);
+    fallback_plan plan;
+    ref_stream    expected;
+    longint       pass_cycle[$];
+    longint       switch_cycle;
+    int           fallbacks[SECTORS];
+    int           passes_per_group;
+    int           first_new;
+    int           changed;
+    bit [2:0]     mode_old;
+    bit [2:0]     mode_new;
+    int           size;
+    bit [33:0]    base;
+
+    plan = threshold_plan(24);
+    passes_per_group = SECTORS / lanes;
+    set_fast(k);
+    set_fallback(k, old_value);
+    base = random_base();
+    start_save(k, base, plan.groups, 0);
+    wait_clk(delay);
+    source[k].load(plan.groups);
+    while (source[k].accepted < trigger) begin
+      @(posedge clk);
+    end
+    reg_write(k, FALLBACK, 32'(new_value));
+    switch_cycle = ((address_taken_cycle > data_taken_cycle) ? address_taken_cycle : data_taken_cycle) +
+                   FALLBACK_SWITCH_CYCLES;
+    while (source[k].pending() > 0) begin
+      @(posedge clk);
+    end
+
+    // The N of each pass, and the passes on both sides of the switch
+    c4_cycles(source[k].accept_cycle, passes_per_group, pass_cycle);
+    first_new = pass_cycle.size();
+    for (int pass = pass_cycle.size() - 1; pass >= 0; pass--) begin
+      if (pass_cycle[pass] >= switch_cycle) begin
+        first_new = pass;
+      end
+    end
+    if (first_new == 0 || first_new >= pass_cycle.size() ||
+        pass_cycle[first_new] != pass_cycle[first_new - 1] + 1) begin
+      fail($sformatf("partition %0d: FALLBACK write at cycle %0d fell outside the stream's continuous passes",
+                     k, switch_cycle));
+      return;
+    end
+    for (int pass = first_new - 1; pass <= first_new; pass++) begin
+      changed = 0;
+      for (int sector = lanes * pass; sector < lanes * (pass + 1); sector++) begin
+        plan.expected(sector / SECTORS, sector % SECTORS, old_value, mode_old, size);
+        plan.expected(sector / SECTORS, sector % SECTORS, new_value, mode_new, size);
+        changed += int'(mode_old != mode_new);
+      end
+      if (changed == 0) begin
+        fail($sformatf("partition %0d: pass %0d next to the FALLBACK switch is coded alike under N = %0d and %0d",
+                       k, pass, old_value, new_value));
+      end
+    end
+    group_split = (first_new % passes_per_group) != 0;
+
+    // The stream as the encoder codes it with the N of each pass
+    expected = new(old_value);
+    for (int group = 0; group < plan.groups.size(); group++) begin
+      for (int position = 0; position < SECTORS; position++) begin
+        fallbacks[position] = (passes_per_group * group + position / lanes >= first_new) ? new_value : old_value;
+      end
+      expected.add_coded(plan.groups[group], fallbacks);
+    end
+    save_stream[k] = expected;
+    $display("NOTE partition %0d: FALLBACK %0d to %0d taken in cycle %0d, sector %0d of %0d first under the new N",
+             k, old_value, new_value, switch_cycle - FALLBACK_SWITCH_CYCLES, lanes * first_new,
+             SECTORS * plan.groups.size());
+    finish_save(k, 40000, 1);
+    expect_fallback(k, "after a write during a save");
+  endtask
+
+  // Writes in both directions, at both phases of a two-lane group against
+  // the pass in which N changes
+  task automatic fallback_writes_in_save();
+    int old_values [PARTS];
+    int new_values [PARTS];
+    int delays     [PARTS];
+    bit split;
+    int splits;
+
+    old_values = '{0, 7, 2, 7};
+    new_values = '{7, 1, 7, 0};
+    delays     = '{0, 1, 2, 3};
+    splits = 0;
+    for (int k = 0; k < PARTS; k++) begin
+      fallback_write_in_save(k, old_values[k], new_values[k], delays[k], 6, split);
+      splits += int'(split);
+    end
+    if (lanes > 1 && (splits == 0 || splits == PARTS)) begin
+      fail($sformatf("FALLBACK writes during saves split %0d of %0d groups, so one phase went untested",
+                     splits, PARTS));
+    end
+  endtask
+
+  task automatic run_fallback();
+    int  values [3];
+    real save_rate;
+    real restore_rate;
+    int  latency;
+    real lowest_save;
+    real lowest_restore;
+    int  largest;
+
+    fallback_thresholds();
+    fallback_vectors();
+    fallback_writes_in_save();
+
+    values = '{0, 2, 7};
+    lowest_save = 100.0;
+    lowest_restore = 100.0;
+    largest = 0;
+    foreach (values[index]) begin
+      fallback_rates(values[index], save_rate, restore_rate, latency);
+      $display("NOTE N = %0d: save %.2f, restore %.2f sectors per cycle, restore latency %0d cycles",
+               values[index], save_rate, restore_rate, latency);
+      if (save_rate < lowest_save) begin
+        lowest_save = save_rate;
+      end
+      if (restore_rate < lowest_restore) begin
+        lowest_restore = restore_rate;
+      end
+      if (latency > largest) begin
+        largest = latency;
+      end
+    end
+    $display("FIGURE save_sectors_per_cycle %.2f", lowest_save);
+    $display("FIGURE restore_sectors_per_cycle %.2f", lowest_restore);
+    $display("FIGURE restore_latency_cycles %0d", largest);
+    if (lowest_save < real'(lanes) - 0.005) begin
+      fail($sformatf("save rate %.2f sectors per cycle under the raw fallback, below the %0d of the lanes",
+                     lowest_save, lanes));
+    end
+    if (lowest_restore < real'(lanes) - 0.005) begin
+      fail($sformatf("restore rate %.2f sectors per cycle under the raw fallback, below the %0d of the lanes",
+                     lowest_restore, lanes));
+    end
+    if (largest > 11) begin
+      fail($sformatf("restore latency %0d cycles under the raw fallback, above 11", largest));
+    end
+  endtask
+
+  // ==========================================================================
+  // Run: fallback_resets
+  // ==========================================================================
+
+  // Accesses from the first cycle after a reset, each SLVERR answer repeated
+  // at once, until one is served
+  task automatic first_served_read(int k, output logic [31:0] value, output int refused);
+    logic [1:0] response;
+    bit         aborted;
+    refused = 0;
+    forever begin
+      axi_read_access(partition_address(k, FALLBACK), 1, value, response, aborted);
+      if (aborted || (response !== OKAY && response !== SLVERR)) begin
+        fail($sformatf("partition %0d: read of FALLBACK after a reset answered %0d", k, response));
+        break;
+      end
+      if (response === OKAY) begin
+        break;
+      end
+      refused++;
+      if (refused > 8) begin
+        fail($sformatf("partition %0d: FALLBACK refused %0d times after a reset", k, refused));
+        break;
+      end
+    end
+  endtask
+
+  task automatic first_served_write(int k, logic [31:0] value, output int refused);
+    logic [1:0] response;
+    bit         aborted;
+    refused = 0;
+    forever begin
+      axi_write_access(partition_address(k, FALLBACK), value, 4'hF, 0, 1, response, aborted);
+      if (aborted || (response !== OKAY && response !== SLVERR)) begin
+        fail($sformatf("partition %0d: write of FALLBACK after a reset answered %0d", k, response));
+        break;
+      end
+      if (response === OKAY) begin
+        fallback_n[k] = int'(value[2:0]);
+        break;
+      end
+      refused++;
+      if (refused > 8) begin
+        fail($sformatf("partition %0d: FALLBACK refused %0d times after a reset", k, refused));
+        break;
+      end
+    end
+  endtask
+
+  task automatic expect_first_read(int k, logic [31:0] expected, string what);
+    logic [31:0] value;
+    int          refused;
+    first_served_read(k, value, refused);
+    $display("NOTE partition %0d: first FALLBACK read after %s served after %0d refusals, 0x%08h",
+             k, what, refused, value);
+    if (value !== expected) begin
+      fail($sformatf("partition %0d: first FALLBACK read after %s is 0x%08h, expected 0x%08h",
+                     k, what, value, expected));
+    end
+  endtask
+
+  task automatic write_read_first(int k, logic [31:0] value, string what);
+    logic [31:0] read_value;
+    int          refused;
+    first_served_write(k, value, refused);
+    first_served_read(k, read_value, refused);
+    $display("NOTE partition %0d: first FALLBACK write after %s reads back 0x%08h", k, what, read_value);
+    if (read_value !== 32'(value[2:0])) begin
+      fail($sformatf("partition %0d: FALLBACK written with 0x%08h in the first cycle after %s reads 0x%08h",
+                     k, value, what, read_value));
+    end
+  endtask
+
+  task automatic set_fallbacks(int first, int second, int third, int fourth);
+    set_fallback(0, first);
+    set_fallback(1, second);
+    set_fallback(2, third);
+    set_fallback(3, fourth);
+  endtask
+
+  // The threshold sectors on every partition with its N at that time
+  task automatic fallback_saves(fallback_plan plan, string what);
+    bit [33:0] base [PARTS];
+    for (int k = 0; k < PARTS; k++) begin
+      set_fast(k);
+      hub[k].set_timing(0, 4, 1, 3, 0, 2);
+      base[k] = random_base();
+    end
+    fork
+      save_stream_on(0, base[0], plan.groups, 0);
+      save_stream_on(1, base[1], plan.groups, 0);
+      save_stream_on(2, base[2], plan.groups, 0);
+      save_stream_on(3, base[3], plan.groups, 0);
+    join
+    for (int k = 0; k < PARTS; k++) begin
+      check_plan(k, plan, what);
+    end
+  endtask
+
+  task automatic run_fallback_resets();
+    fallback_plan plan;
+    logic [1:0]   response;
+    bit           aborted;
+    bit [33:0]    base [PARTS];
+
+    plan = edge_plan();
+
+    // rst_n alone: the first access served reads the reset value
+    set_fallbacks(5, 6, 7, 0);
+    axi_cycle_edge();
+    core_reset(16);
+    expect_first_read(0, 32'(FALLBACK_RESET), "rst_n");
+    for (int k = 1; k < PARTS; k++) begin
+      expect_fallback(k, "after rst_n");
+    end
+    wait_link(200);
+
+    // rst_n right after a write of FALLBACK. The bank's access fields keep
+    // the write through the reset, so only the decode's access bit stops it
+    // from being taken again once the reset ends.
+    reg_write(3, FALLBACK, 32'h6);
+    axi_cycle_edge();
+    core_reset(16);
+    expect_first_read(3, 32'(FALLBACK_RESET), "rst_n right after a write");
+    wait_link(200);
+
+    // rst_n alone: the first access served writes N, read back at once
+    set_fallbacks(7, 0, 3, 6);
+    axi_cycle_edge();
+    core_reset(16);
+    write_read_first(1, 32'hFFFF_FFF5, "rst_n");
+    for (int k = 0; k < PARTS; k++) begin
+      expect_fallback(k, "after rst_n and a write");
+    end
+    wait_link(200);
+
+    // A write while rst_n is low is refused and changes nothing
+    set_fallbacks(4, 4, 4, 4);
+    axi_cycle_edge();
+    fork
+      core_reset(60);
+      begin
+        wait_clk(12);
+        axi_write(partition_address(2, FALLBACK), 32'h7, response);
+        if (response !== SLVERR) begin
+          fail($sformatf("write of FALLBACK during rst_n answered %0d", response));
+        end
+      end
+    join
+    expect_first_read(2, 32'(FALLBACK_RESET), "a write refused in rst_n");
+    wait_link(200);
+    for (int k = 0; k < PARTS; k++) begin
+      wait_credits(k, FULL_CREDITS, 200);
+    end
+
+    // N acts from the first save after the reset
+    set_fallback(2, 7);
+    set_fallback(3, 3);
+    fallback_saves(plan, "first save after rst_n");
+
+    // axi_rst_n alone in mid-save: N is in the core domain and stays, and the
+    // saves go on with it
+    set_fallbacks(6, 5, FALLBACK_RESET, 3);
+    for (int k = 0; k < PARTS; k++) begin
+      hub[k].set_timing(0, 6, 1, 4, 0, 3);
+      source[k].valid_percent = 70;
+      base[k] = random_base();
+    end
+    fork
+      start_save(0, base[0], plan.groups);
+      start_save(1, base[1], plan.groups);
+      start_save(2, base[2], plan.groups);
+      start_save(3, base[3], plan.groups);
+    join
+    wait_clk(20);
+    axi_cycle_edge();
+    axi_reset(8);
+    expect_first_read(2, 32'(FALLBACK_RESET), "axi_rst_n");
+    for (int k = 0; k < PARTS; k++) begin
+      expect_fallback(k, "after axi_rst_n");
+    end
+    fork
+      finish_save(0, 20000, 0);
+      finish_save(1, 20000, 0);
+      finish_save(2, 20000, 0);
+      finish_save(3, 20000, 0);
+    join
+    for (int k = 0; k < PARTS; k++) begin
+      check_plan(k, plan, "save through axi_rst_n");
+    end
+
+    // axi_rst_n alone: the first access after it writes N, read back at once
+    axi_cycle_edge();
+    axi_reset(8);
+    axi_write_access(partition_address(3, FALLBACK), 32'h4, 4'hF, 0, 1, response, aborted);
+    if (aborted || response !== OKAY) begin
+      fail($sformatf("write of FALLBACK in the first cycle after axi_rst_n answered %0d", response));
+    end else begin
+      fallback_n[3] = 4;
+    end
+    write_read_first(0, 32'h1, "axi_rst_n and a write");
+    for (int k = 0; k < PARTS; k++) begin
+      expect_fallback(k, "after axi_rst_n and a write");
+    end
+
+    // Both resets together at their minimum lengths
+    axi_cycle_edge();
+    fork
+      core_reset(16);
+      axi_reset(8);
+    join
+    expect_first_read(3, 32'(FALLBACK_RESET), "both resets");
+    for (int k = 0; k < PARTS; k++) begin
+      expect_fallback(k, "after both resets");
+    end
+    wait_link(200);
+
+    // rst_n in mid-save under N = 7, then saves under the reset value
+    set_fallbacks(7, 7, 7, 7);
+    for (int k = 0; k < PARTS; k++) begin
+      hub[k].set_timing(0, 6, 1, 4, 0, 3);
+      source[k].valid_percent = 80;
+    end
+    fork
+      start_save(0, random_base(), plan.groups);
+      start_save(1, random_base(), plan.groups);
+      start_save(2, random_base(), plan.groups);
+      start_save(3, random_base(), plan.groups);
+    join
+    wait_clk(30);
+    axi_cycle_edge();
+    core_reset(16);
+    expect_first_read(1, 32'(FALLBACK_RESET), "rst_n in mid-save");
+    wait_link(200);
+    for (int k = 0; k < PARTS; k++) begin
+      wait_credits(k, FULL_CREDITS, 200);
+      expect_fallback(k, "after rst_n in mid-save");
+    end
+    fallback_saves(plan, "save after rst_n in mid-save");
+  endtask
+
+  // ==========================================================================
   // Run control
   // ==========================================================================
 
@@ -2984,6 +3685,10 @@
       save_armed[k] = 0;
       save_active[k] = 0;
       restore_active[k] = 0;
+      fallback_n[k] = FALLBACK_RESET;
+    end
+    if (!$value$plusargs("cases=%s", case_folder)) begin
+      case_folder = "tests/cases";
     end
     watchdog_cycles = 200000;
     checks_armed = 0;
@@ -2996,7 +3701,7 @@
 
     bring_up();
     case (test_name)
-      "workload", "latency", "resets", "credits", "roundtrip", "lengths", "registers", "vectors", "random", "restore_tail", "early_credits":
+      "workload", "latency", "resets", "credits", "roundtrip", "lengths", "registers", "vectors", "random", "restore_tail", "early_credits", "fallback", "fallback_resets":
         bench_ready = 1;
       default: begin
         fail($sformatf("no run named %s", test_name));
@@ -3105,6 +3810,24 @@
       wait_clk(20);
       end_run();
     end
+  end
+
+  initial begin
+    wait (bench_ready);
+    if (test_name == "fallback") begin
+      run_fallback();
+      wait_clk(20);
+      end_run();
+    end
+  end
+
+  initial begin
+    wait (bench_ready);
+    if (test_name == "fallback_resets") begin
+      run_fallback_resets();
+      wait_clk(20);
+      end_run();
+    end
   end
 
 endmodule
