module clock_gate #(
  parameter bit STRONG = 1'b0
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // a macro clock pin is 25 fF, which the small gate drives at about 300 ps of slew
  if (STRONG) begin : g_strong
    ICGx5p33DC_ASAP7_75t_L u_cell (
      .ENA  (enable),
      .SE   (test_enable),
      .CLK  (clk),
      .GCLK (gated_clk)
    );
  end else begin : g_small
    ICGx1_ASAP7_75t_L u_cell (
      .ENA  (enable),
      .SE   (test_enable),
      .CLK  (clk),
      .GCLK (gated_clk)
    );
  end

endmodule
