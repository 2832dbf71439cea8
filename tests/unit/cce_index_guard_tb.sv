// ============================================================================
// cce_index_guard_tb.sv
// Reset guard of the index bank access check
// ============================================================================

`timescale 1ns / 1ps

module cce_index_guard_tb;

  import cce_pkg::*;

  // ==========================================================================
  // Clock and ports
  // ==========================================================================

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic [PARTITIONS-1:0]                  wr_valid = '0;
  logic [PARTITIONS*GROUP_INDEX_BITS-1:0] wr_group = '0;
  logic [PARTITIONS*64-1:0]               wr_record = '0;
  logic [PARTITIONS-1:0]                  rd_valid = '0;
  logic [PARTITIONS*GROUP_INDEX_BITS-1:0] rd_group = '0;
  logic [PARTITIONS-1:0]                  rd_resp_valid;
  logic [PARTITIONS*64-1:0]               rd_resp_record;
  logic                                   axi_ack;
  logic [31:0]                            axi_rdata;

  cce_index dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .idx_wr_valid       (wr_valid),
    .idx_wr_group       (wr_group),
    .idx_wr_record      (wr_record),
    .idx_rd_req_valid   (rd_valid),
    .idx_rd_req_group   (rd_group),
    .idx_rd_resp_valid  (rd_resp_valid),
    .idx_rd_resp_record (rd_resp_record),
    .axi_valid          (1'b0),
    .axi_write          (1'b0),
    .axi_addr           ('0),
    .axi_wdata          ('0),
    .axi_ack            (axi_ack),
    .axi_rdata          (axi_rdata)
  );

  // ==========================================================================
  // Partition 0 requests
  // ==========================================================================

  task automatic request(input bit write, input logic [8:0] write_group,
                         input bit read, input logic [8:0] read_group);
    wr_valid[0]                    = write;
    wr_group[GROUP_INDEX_BITS-1:0] = write_group;
    rd_valid[0]                    = read;
    rd_group[GROUP_INDEX_BITS-1:0] = read_group;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    // Start state of the gate-level run at seed 3: the synchronized reset is
    // low on the first edge and high on the next two, before the held reset
    // reaches it, while partition 0 still drives a write and a read of bank 1
    // from its own start state. No reset has acted on the partition yet, so
    // the check must stay disarmed.
    request(1'b1, 9'd7, 1'b1, 9'd3);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    request(1'b0, 9'd0, 1'b0, 9'd0);

    // Shortest reset of the specification
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // A write of bank 1 beside a read of bank 0 is allowed
    request(1'b1, 9'd7, 1'b1, 9'd4);
    @(negedge clk);
    request(1'b0, 9'd0, 1'b0, 9'd0);
    repeat (4) @(negedge clk);

    // With +collide the check must stop the run once it is armed
    if ($test$plusargs("collide")) begin
      request(1'b1, 9'd7, 1'b1, 9'd3);
      @(negedge clk);
      request(1'b0, 9'd0, 1'b0, 9'd0);
      repeat (4) @(negedge clk);
    end

    $display("GUARD PASS");
    $finish;
  end

endmodule
