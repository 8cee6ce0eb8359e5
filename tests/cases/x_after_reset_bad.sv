`timescale 1ns/1ps
// bad input for the x_after_reset checker: pcs_valid comes from a register
// that the reset never reaches, so it stays unknown after release
module demapper (
  input  logic       line_clk,
  input  logic       line_rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [1:0] pcs_valid,
  output logic       ring_out_valid,
  output logic       ring_out_header
);

  logic [1:0] held;

  always_ff @(posedge line_clk) begin
    held <= held;
  end

  assign pcs_valid = held;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_header <= 1'b0;
    end
  end

endmodule

module x_after_reset_bad_tb;

  logic line_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic line_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [1:0] pcs_valid;
  logic ring_out_valid;
  logic ring_out_header;

  always #0.4655 line_clk = !line_clk;
  always #2.5 ring_clk = !ring_clk;

  demapper dut (.*);

  initial begin
    #20 line_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #100 $finish;
  end

endmodule
