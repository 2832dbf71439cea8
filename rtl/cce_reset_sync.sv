// ============================================================================
// cce_reset_sync.sv
// Reset synchronizer with synchronized assertion
// ============================================================================

module cce_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] release_stage;
  logic [1:0] assert_stage;

  // Asynchronous clear, synchronous release
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // Two plain stages so that assertion also reaches the logic on a clock edge
  always_ff @(posedge clk) begin
    assert_stage <= {assert_stage[0], release_stage[1]};
  end

  // Scan shift bypasses the synchronizer
  assign rst_n_out = test_mode ? rst_n_in : assert_stage[1];

endmodule
