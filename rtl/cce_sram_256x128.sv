// ============================================================================
// cce_sram_256x128.sv
// Ring bank wrapper with registered read data
// ============================================================================

module cce_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] macro_rdata;

  fakeram_256x128 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  // Read data register next to the macro
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
