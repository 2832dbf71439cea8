// ============================================================================
// INVx1_ASAP7_75t_R.sv
// Simulation model of the kit's inverter cell
// ============================================================================

module INVx1_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule
