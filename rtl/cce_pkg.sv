// ============================================================================
// cce_pkg.sv
// Shared constants of the compression engine
// ============================================================================

`ifndef CCE_LANES
`define CCE_LANES 2
`endif

package cce_pkg;

  // Sizing
  localparam int LANES          = `CCE_LANES;
  localparam int PARTITIONS     = 4;

  // Data format
  localparam int SECTOR_BITS    = 256;
  localparam int GROUP_BITS     = 1024;
  localparam int ROW_UNITS      = 256;
  localparam int LINE_BITS      = 512;
  localparam int RAW_UNITS      = 64;
  localparam int MAX_GROUPS     = 512;
  localparam int OFFSET_BITS    = 18;
  localparam int START_BITS     = 17;
  localparam int SIZE_BITS      = 7;
  localparam int MODE_BITS      = 3;

  // Mode codes
  localparam logic [2:0] MODE_RAW     = 3'd0;
  localparam logic [2:0] MODE_DELTA4  = 3'd1;
  localparam logic [2:0] MODE_DELTA8  = 3'd2;
  localparam logic [2:0] MODE_DELTA16 = 3'd3;
  localparam logic [2:0] MODE_BASE4   = 3'd4;
  localparam logic [2:0] MODE_BASE8   = 3'd5;
  localparam logic [2:0] MODE_BASE16  = 3'd6;

  // Memory fabric
  localparam int ADDR_BITS      = 34;
  localparam int WRITE_CREDITS  = 16;
  localparam int READ_CREDITS   = 16;

  // Ring and index
  localparam int RING_ROWS      = 256;
  localparam int GROUP_INDEX_BITS = 9;

  // Test
  localparam int PARTITION_CHAINS = 8;
  localparam int TOP_CHAINS       = 4;
  localparam int SCAN_CHAINS      = PARTITION_CHAINS * PARTITIONS + TOP_CHAINS;

endpackage
