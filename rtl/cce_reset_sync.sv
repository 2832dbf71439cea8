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
  // The bypass is built from kit cells because synthesis otherwise adds a
  // consensus term to the mux, and case analysis on test_mode then no longer
  // cuts the raw reset from the logic behind it.
  logic functional_mode;

  INVx1_ASAP7_75t_R u_mode_invert (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (functional_mode),
    .B2 (assert_stage[1]),
    .Y  (rst_n_out)
  );

endmodule
