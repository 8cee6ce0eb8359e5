module demapper (line_clk, rx_data0, pcs_valid);
  input line_clk;
  input [1:0] rx_data0;
  output [1:0] pcs_valid;
endmodule
