// ============================================================================
// scan_shift_tb.sv
// Shift bench for the scan chains of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // Sizes and the chain lengths of the level
  `include "scan_shift_sizes.svh"

  logic               clock;
  logic [PORTS-1:0]   scan_in;
  wire  [PORTS-1:0]   scan_out;
  logic [PORTS-1:0]   stream [CYCLES];

  int out_checked  [PORTS];
  int out_wrong    [PORTS];
  int out_unknown  [PORTS];
  int read_checked [PORTS];
  int read_wrong   [PORTS];
  int read_unknown [PORTS];
  int misses_shown [PORTS];

  // The netlist, its mode pins and the reads of its flip-flops
  `include "scan_shift_level.svh"

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The bit shifted in at cycle t leaves a chain of n inverting stages at
  // cycle t + n, inverted when n is odd.
  function automatic void check_output(int port, int cycle);
    logic expected;
    if (cycle < CHAIN_LENGTH[port]) begin
      return;
    end
    expected = stream[cycle - CHAIN_LENGTH[port]][port] ^ CHAIN_LENGTH[port][0];
    out_checked[port]++;
    if ($isunknown(scan_out[port])) begin
      out_unknown[port]++;
      show_miss(port, $sformatf("scan_out[%0d] is %b before edge %0d", port, scan_out[port], cycle));
    end else if (scan_out[port] !== expected) begin
      out_wrong[port]++;
      show_miss(port, $sformatf("scan_out[%0d] is %b before edge %0d, expected %b", port,
                                scan_out[port], cycle, expected));
    end
  endfunction

  // After edge t the flip-flop at position p holds the bit of cycle t - p,
  // inverted p + 1 times.
  function automatic void read_flop(int port, int position, int cycle, logic value);
    logic expected;
    expected = stream[cycle - position][port] ^ ~position[0];
    read_checked[port]++;
    if ($isunknown(value)) begin
      read_unknown[port]++;
      show_miss(port, $sformatf("position %0d reads %b after edge %0d", position, value, cycle));
    end else if (value !== expected) begin
      read_wrong[port]++;
      show_miss(port, $sformatf("position %0d reads %b after edge %0d, expected %b", position,
                                value, cycle, expected));
    end
  endfunction

  function automatic void show_miss(int port, string text);
    if (misses_shown[port] < MISSES_SHOWN) begin
      $display("SCAN_MISS %0d %s", port, text);
    end
    misses_shown[port]++;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Inputs change at the falling edge and outputs are sampled just before the
  // rising edge. The reads follow the rising edges of the last READS cycles.
  initial begin
    $readmemb(STREAM_FILE, stream);
    clock   = 1'b0;
    scan_in = '0;
    #(PERIOD / 4);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stream[cycle];
      #(PERIOD / 4);
      for (int port = 0; port < PORTS; port++) begin
        check_output(port, cycle);
      end
      #(PERIOD / 4);
      clock = 1'b1;
      #(PERIOD / 4);
      if (cycle >= CYCLES - READS) begin
        read_flops(cycle);
      end
      #(PERIOD / 4);
      clock = 1'b0;
    end

    for (int port = 0; port < PORTS; port++) begin
      $display("SCAN_RESULT %0d %0d %0d %0d %0d %0d %0d %0d", port, CHAIN_LENGTH[port],
               out_checked[port], out_wrong[port], out_unknown[port],
               read_checked[port], read_wrong[port], read_unknown[port]);
    end
    $display("SCAN_DONE");
    $finish;
  end

endmodule
