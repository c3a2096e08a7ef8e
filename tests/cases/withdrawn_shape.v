// Bad input for the withdrawn-shape check: one memory of the withdrawn 64x64 shape

module withdrawn_shape (clk, q);
  input clk;
  output q;
  wire [63:0] read_data;

  fakeregfile_32x46 u_store_data_lo (.rclk(clk), .wclk(clk));
  fakeregfile_64x64 u_store_data_hi (.rclk(clk), .wclk(clk), .rdata_out(read_data));
  BUFx2_ASAP7_75t_L u_out (.A(read_data[0]), .Y(q));
endmodule
