module x_after_reset (
  input logic       line_clk,
  input logic       line_rst_n,
  input logic       ring_clk,
  input logic       ring_rst_n,
  input logic [1:0] pcs_valid,
  input logic       ring_out_valid,
  input logic       ring_out_header
);

  bit line_reset_seen;
  bit ring_reset_seen;
  bit line_armed;
  bit ring_armed;
  int unsigned line_checked;
  int unsigned ring_checked;
  int unsigned failures;

  // known from the first release of the domain's reset on
  always @(posedge line_clk) begin
    if (line_armed) begin
      line_checked++;
      if ($isunknown(pcs_valid)) begin
        failures++;
        $error("x_after_reset: pcs_valid is %b at %0t", pcs_valid, $time);
      end
    end
    if (line_rst_n === 1'b0) begin
      line_reset_seen = 1'b1;
    end else if (line_rst_n === 1'b1 && line_reset_seen) begin
      line_armed = 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_armed) begin
      ring_checked++;
      if ($isunknown({ring_out_valid, ring_out_header})) begin
        failures++;
        $error("x_after_reset: ring_out_valid %b, ring_out_header %b at %0t", ring_out_valid, ring_out_header, $time);
      end
    end
    if (ring_rst_n === 1'b0) begin
      ring_reset_seen = 1'b1;
    end else if (ring_rst_n === 1'b1 && ring_reset_seen) begin
      ring_armed = 1'b1;
    end
  end

  final begin
    if (line_checked == 0 || ring_checked == 0) begin
      $error("x_after_reset: no check ran (%0d line and %0d ring edges after a reset release)", line_checked, ring_checked);
    end else if (failures == 0) begin
      $display("x_after_reset: pass, %0d line and %0d ring edges checked", line_checked, ring_checked);
    end
  end

endmodule

bind demapper x_after_reset u_x_after_reset (.*);
