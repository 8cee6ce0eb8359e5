module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // retiming stages
  // The cleared stages change off the clock edge when the pin falls, so only
  // retime2 may reach a synchronous reset or a clock gate enable.

  logic held_reset;
  logic retime1;
  logic retime2;

  assign held_reset = !stage2;

  always_ff @(posedge clk) begin
    retime1 <= held_reset;
    retime2 <= retime1;
  end

  // test bypass
  // The bypass is one kit AND-OR cell, so that test_mode held low blocks the
  // pin's path under case analysis. A synthesized mux came out with a
  // consensus term that kept the raw pin connected to every reset in function.

  logic pin_reset;
  logic function_mode;

  assign pin_reset = !rst_n;
  assign function_mode = !test_mode;

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (pin_reset),
    .B1 (function_mode),
    .B2 (retime2),
    .Y  (rst)
  );

endmodule
