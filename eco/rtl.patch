--- a/rtl/cce_compress_lane.sv
+++ b/rtl/cce_compress_lane.sv
@@ -15,6 +15,13 @@
   input  logic                          save_hold,
   input  logic                          choice_hold,
 
+  // Raw fallback: thermometer of N, written from the register bank on the
+  // free clock, since the lane's own clock stops while no save runs
+  input  logic                          free_clk,
+  input  logic                          rst_n,
+  input  logic                          fallback_write,
+  input  logic [6:0]                    fallback_steps,
+
   // Sector from the ingress
   input  logic                          group_valid,
   input  logic                          group_stored,
@@ -263,15 +270,41 @@
     end
   end
 
-  assign best_size = best_size_q;
-  assign best_mode = best_mode_q;
+  // ==========================================================================
+  // Raw fallback, between the C3 minimum and the C4 registers
+  // ==========================================================================
+
+  // A sector whose best size saves fewer than N units over RAW is stored RAW,
+  // that is when best_size_q + N >= 65. From 64 up that holds for any set bit
+  // of best_size_q[5:0] or a nonzero N. Below 64 it holds only from 58 up,
+  // where the lane's thermometer of N gives the answer for each size.
+  logic [6:0] fallback_steps_q;
+  logic [7:0] fallback_step;
+  logic       fallback_high;
+  logic       fallback_low;
+  logic       fallback;
+
+  // Reset to the thermometer of N = 2
+  always_ff @(posedge free_clk) begin
+    if (!rst_n) begin
+      fallback_steps_q <= 7'b110_0000;
+    end else if (fallback_write) begin
+      fallback_steps_q <= fallback_steps;
+    end
+  end
+
+  assign fallback_step = {fallback_steps_q[5:0], 2'b00};
+  assign fallback_high = (best_size_q[5:0] != 6'd0) || fallback_steps_q[6];
+  assign fallback_low  = (best_size_q[5:3] == 3'b111) && fallback_step[best_size_q[2:0]];
+  assign fallback      = best_size_q[6] ? fallback_high : fallback_low;
+  assign best_size = fallback ? SIZE_BITS'(RAW_UNITS) : best_size_q;
+  assign best_mode = fallback ? MODE_RAW : best_mode_q;
 
   // ==========================================================================
   // C4: mode register
   // ==========================================================================
 
-  // best_mode_q to mode_q stays a plain register path. The raw-fallback
-  // change inserts its compare and select here, and the formatting below
+  // mode_q takes the mode after the raw fallback, and the formatting below
   // reads only mode_q, so a sector turned RAW is also formatted RAW.
   logic [MODE_BITS-1:0]   mode_q;
   logic [WORDS-1:0][31:0] c4_word;
@@ -280,7 +313,7 @@
 
   always_ff @(posedge clk) begin
     if (!choice_hold) begin
-      mode_q <= best_mode_q;
+      mode_q <= best_mode;
     end
   end
 
--- a/rtl/cce_packer.sv
+++ b/rtl/cce_packer.sv
@@ -119,9 +119,8 @@
   // C4: centre copies of the lane choices
   // ==========================================================================
 
-  // lane_best_* come straight from the lanes' C3 registers. This plain
-  // register path is where the raw-fallback change inserts its compare and
-  // select, so nothing else is placed on it.
+  // lane_best_* come from the lanes' raw-fallback select after their C3
+  // registers.
   logic [LANES*SIZE_BITS-1:0] size_copy_q;
   logic [LANES*MODE_BITS-1:0] mode_copy_q;
 
--- a/rtl/cce_partition.sv
+++ b/rtl/cce_partition.sv
@@ -186,6 +186,8 @@
   logic                               group_half;
   logic [LANES*SECTOR_BITS/32-1:0]    group_half_words;
   logic [LANES*SECTOR_BITS-1:0]       group_data;
+  logic                               fallback_write;
+  logic [6:0]                         fallback_write_steps;
   logic [LANES*SIZE_BITS-1:0]         lane_best_size;
   logic [LANES*MODE_BITS-1:0]         lane_best_mode;
   logic [LANES*3-1:0]                 lane_shift;
@@ -220,6 +222,10 @@
       .save_start       (save_start),
       .save_hold        (save_hold),
       .choice_hold      (choice_hold[lane]),
+      .free_clk         (clk),
+      .rst_n            (rst_n_tree),
+      .fallback_write   (fallback_write),
+      .fallback_steps   (fallback_write_steps),
       .group_valid      (group_valid),
       .group_stored     (group_stored),
       .group_half       (group_half),
@@ -458,6 +464,8 @@
     .restore_base        (restore_base),
     .restore_units       (restore_units),
     .restore_groups      (restore_groups),
+    .fallback_write      (fallback_write),
+    .fallback_write_steps (fallback_write_steps),
     .save_overflow_pulse (save_overflow_pulse),
     .save_units          (save_units),
     .save_groups         (save_groups),
--- a/rtl/cce_partition_regs.sv
+++ b/rtl/cce_partition_regs.sv
@@ -24,6 +24,8 @@
   output logic [ADDR_BITS-1:0]   restore_base,
   output logic [OFFSET_BITS-1:0] restore_units,
   output logic [9:0]             restore_groups,
+  output logic                   fallback_write,
+  output logic [6:0]             fallback_write_steps,
 
   // Engine status
   input  logic                   save_overflow_pulse,
@@ -51,6 +53,7 @@
   localparam logic [5:0] ADDR_SAVE_GROUPS     = 6'h07;
   localparam logic [5:0] ADDR_RESTORE_UNITS   = 6'h08;
   localparam logic [5:0] ADDR_RESTORE_GROUPS  = 6'h09;
+  localparam logic [5:0] ADDR_FALLBACK        = 6'h0A;
   localparam logic [5:0] ADDR_CREDITS         = 6'h0B;
 
   // ==========================================================================
@@ -112,6 +115,32 @@
     end
   end
 
+  // Raw-fallback field N, reset 2. It acts from the cycle after its write,
+  // and firmware writes it while the partition is idle. The lanes keep N as
+  // a thermometer in registers of their own, written with it, so that their
+  // select after the C3 minimum starts from registers: step k is set when a
+  // best size of 58 + k (bits 5:3 all set, bits 2:0 equal to k + 2) takes
+  // the fallback, and the last bit is set when N is nonzero.
+  logic [2:0] fallback_q;
+
+  function automatic logic [6:0] thermometer(input logic [2:0] n);
+    for (int k = 0; k < 6; k++) begin
+      thermometer[k] = (4'(k) + 4'd2 + 4'(n)) >= 4'd9;
+    end
+    thermometer[6] = (n != 3'd0);
+  endfunction
+
+  assign fallback_write       = access && access_write && (access_addr == ADDR_FALLBACK);
+  assign fallback_write_steps = thermometer(access_wdata[2:0]);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      fallback_q <= 3'd2;
+    end else if (fallback_write) begin
+      fallback_q <= access_wdata[2:0];
+    end
+  end
+
   // ==========================================================================
   // Start checks
   // ==========================================================================
@@ -283,6 +312,7 @@
       ADDR_SAVE_GROUPS:     read_value[9:0] = save_groups_q;
       ADDR_RESTORE_UNITS:   read_value[OFFSET_BITS-1:0] = restore_units_q;
       ADDR_RESTORE_GROUPS:  read_value[9:0] = restore_groups_q;
+      ADDR_FALLBACK:        read_value[2:0] = fallback_q;
       ADDR_CREDITS:         read_value[12:0] = {read_credits, 3'd0, write_credits};
       default: ;
     endcase
