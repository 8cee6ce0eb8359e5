module x_handshake (
  input logic ring_clk,
  input logic line_rst,
  input logic ring_rst,
  input logic request,
  input logic request_line,
  input logic acknowledge,
  input logic acknowledge_ring,
  input logic line_reset_caught,
  input logic line_in_reset
);

  // The handshake registers that no reset clears must be known within a few
  // ring cycles of the later reset release, and stay known.
  localparam int SETTLE_CYCLES = 20;

  bit line_released;
  bit ring_released;
  int unsigned since_release;
  int unsigned checked;
  int unsigned failures;

  always @(posedge ring_clk) begin
    if (line_rst === 1'b1) begin
      line_released = 1'b0;
    end else if (line_rst === 1'b0) begin
      line_released = 1'b1;
    end
    if (ring_rst === 1'b1) begin
      ring_released = 1'b0;
      since_release = 0;
    end else if (ring_rst === 1'b0) begin
      ring_released = 1'b1;
    end
    if (line_released && ring_released) begin
      since_release++;
    end else begin
      since_release = 0;
    end
    if (since_release > SETTLE_CYCLES) begin
      checked++;
      if ($isunknown({request, request_line, acknowledge, acknowledge_ring, line_reset_caught, line_in_reset})) begin
        failures++;
        if (failures <= 5) begin
          $error("x_handshake: request %b request_line %b acknowledge %b acknowledge_ring %b caught %b line_in_reset %b at %0t",
                 request, request_line, acknowledge, acknowledge_ring, line_reset_caught, line_in_reset, $time);
        end
      end
    end
  end

  final begin
    if (checked == 0) begin
      $error("x_handshake: no check ran");
    end else if (failures == 0) begin
      $display("x_handshake: pass, %0d ring edges checked", checked);
    end else begin
      $error("x_handshake: %0d of %0d ring edges with an unknown handshake register", failures, checked);
    end
  end

endmodule

bind ring_node x_handshake u_x_handshake (.*);
