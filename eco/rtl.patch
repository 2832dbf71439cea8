--- a/rtl/cce_compress_lane.sv
+++ b/rtl/cce_compress_lane.sv
@@ -15,6 +15,9 @@
   input  logic                          save_hold,
   input  logic                          choice_hold,
 
+  // Raw fallback: a best size of at least 65 - N is stored RAW
+  input  logic [2:0]                    fallback_n,
+
   // Sector from the ingress
   input  logic                          group_valid,
   input  logic                          group_stored,
@@ -263,15 +266,23 @@
     end
   end
 
-  assign best_size = best_size_q;
-  assign best_mode = best_mode_q;
+  // ==========================================================================
+  // Raw fallback, between the C3 minimum and the C4 registers
+  // ==========================================================================
+
+  // A sector whose best size saves fewer than N units over RAW is stored RAW.
+  // The compare is best_size_q + N >= 65 in eight bits, so that no sum wraps.
+  logic fallback;
+
+  assign fallback  = ({1'b0, best_size_q} + {5'd0, fallback_n}) >= 8'(RAW_UNITS + 1);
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
@@ -280,7 +291,7 @@
 
   always_ff @(posedge clk) begin
     if (!choice_hold) begin
-      mode_q <= best_mode_q;
+      mode_q <= best_mode;
     end
   end
 
--- a/rtl/cce_partition.sv
+++ b/rtl/cce_partition.sv
@@ -186,6 +186,7 @@
   logic                               group_half;
   logic [LANES*SECTOR_BITS/32-1:0]    group_half_words;
   logic [LANES*SECTOR_BITS-1:0]       group_data;
+  logic [2:0]                         fallback_n;
   logic [LANES*SIZE_BITS-1:0]         lane_best_size;
   logic [LANES*MODE_BITS-1:0]         lane_best_mode;
   logic [LANES*3-1:0]                 lane_shift;
@@ -220,6 +221,7 @@
       .save_start       (save_start),
       .save_hold        (save_hold),
       .choice_hold      (choice_hold[lane]),
+      .fallback_n       (fallback_n),
       .group_valid      (group_valid),
       .group_stored     (group_stored),
       .group_half       (group_half),
@@ -458,6 +460,7 @@
     .restore_base        (restore_base),
     .restore_units       (restore_units),
     .restore_groups      (restore_groups),
+    .fallback_n          (fallback_n),
     .save_overflow_pulse (save_overflow_pulse),
     .save_units          (save_units),
     .save_groups         (save_groups),
--- a/rtl/cce_partition_regs.sv
+++ b/rtl/cce_partition_regs.sv
@@ -24,6 +24,7 @@
   output logic [ADDR_BITS-1:0]   restore_base,
   output logic [OFFSET_BITS-1:0] restore_units,
   output logic [9:0]             restore_groups,
+  output logic [2:0]             fallback_n,
 
   // Engine status
   input  logic                   save_overflow_pulse,
@@ -51,6 +52,7 @@
   localparam logic [5:0] ADDR_SAVE_GROUPS     = 6'h07;
   localparam logic [5:0] ADDR_RESTORE_UNITS   = 6'h08;
   localparam logic [5:0] ADDR_RESTORE_GROUPS  = 6'h09;
+  localparam logic [5:0] ADDR_FALLBACK        = 6'h0A;
   localparam logic [5:0] ADDR_CREDITS         = 6'h0B;
 
   // ==========================================================================
@@ -112,6 +114,20 @@
     end
   end
 
+  // Raw-fallback field N, reset 2. It acts from the cycle after its write,
+  // and firmware writes it while the partition is idle.
+  logic [2:0] fallback_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      fallback_q <= 3'd2;
+    end else if (access && access_write && (access_addr == ADDR_FALLBACK)) begin
+      fallback_q <= access_wdata[2:0];
+    end
+  end
+
+  assign fallback_n = fallback_q;
+
   // ==========================================================================
   // Start checks
   // ==========================================================================
@@ -283,6 +299,7 @@
       ADDR_SAVE_GROUPS:     read_value[9:0] = save_groups_q;
       ADDR_RESTORE_UNITS:   read_value[OFFSET_BITS-1:0] = restore_units_q;
       ADDR_RESTORE_GROUPS:  read_value[9:0] = restore_groups_q;
+      ADDR_FALLBACK:        read_value[2:0] = fallback_q;
       ADDR_CREDITS:         read_value[12:0] = {read_credits, 3'd0, write_credits};
       default: ;
     endcase
