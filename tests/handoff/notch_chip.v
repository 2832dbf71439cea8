// ============================================================================
// notch_chip.v
// Chip nets from ports beyond the notch to notch pins
// ============================================================================

module notch_chip (
  input  wire clk,
  output wire partition0_write_data,
  output wire partition2_write_valid,
  input  wire partition2_write_credit,
  input  wire partition2_read_data,
  output wire partition3_write_data
);

  wire [2:0]    write_valid_rest;
  wire [2:0]    write_credit_rest;
  wire [2046:0] read_data_rest;
  wire [1534:0] write_data_high;
  wire [510:0]  write_data_low;

  cce_top u_top (
    .clk             (clk),
    .mf_wr_valid     ({write_valid_rest[2], partition2_write_valid, write_valid_rest[1:0]}),
    .mf_wr_credit    ({write_credit_rest[2], partition2_write_credit, write_credit_rest[1:0]}),
    .mf_rd_resp_data ({read_data_rest[2046:1535], partition2_read_data, read_data_rest[1534:0]}),
    .mf_wr_data      ({partition3_write_data, write_data_high, partition0_write_data, write_data_low})
  );

endmodule
