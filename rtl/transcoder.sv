module transcoder (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [256:0] in_block,
  output logic         out_valid,
  output logic [263:0] out_blocks,
  output logic         out_bad
);

  localparam logic [65:0] ERROR_BLOCK = {64'h3c78f1e3c78f1e1e, 2'b01};

  // block kinds, 1 for data
  logic       header;
  logic [3:0] kind;
  logic [3:0] first_control;
  logic [3:0] before_control;

  assign header = in_block[256];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      kind[j] = in_block[255 - j];
    end
  end

  assign first_control[0] = !kind[0];
  assign first_control[1] = kind[0] && !kind[1];
  assign first_control[2] = &kind[1:0] && !kind[2];
  assign first_control[3] = &kind[2:0] && !kind[3];
  assign before_control[0] = kind[0];
  assign before_control[1] = &kind[1:0];
  assign before_control[2] = &kind[2:0];
  assign before_control[3] = 1'b0;

  // type of the first control block from its low nibble
  logic [3:0] type_low;
  logic [3:0] type_high;
  logic       type_known;

  always_comb begin
    type_low = 4'h0;
    for (int j = 0; j < 4; j++) begin
      if (first_control[j]) begin
        type_low = {in_block[248 - 64 * j], in_block[249 - 64 * j], in_block[250 - 64 * j], in_block[251 - 64 * j]};
      end
    end
  end

  always_comb begin
    type_known = 1'b1;
    case (type_low)
      4'he: type_high = 4'h1;
      4'h8: type_high = 4'h7;
      4'hb: type_high = 4'h4;
      4'h7: type_high = 4'h8;
      4'h9: type_high = 4'h9;
      4'ha: type_high = 4'ha;
      4'h4: type_high = 4'hb;
      4'hc: type_high = 4'hc;
      4'h2: type_high = 4'hd;
      4'h1: type_high = 4'he;
      4'hf: type_high = 4'hf;
      default: begin
        type_high = 4'h0;
        type_known = 1'b0;
      end
    endcase
  end

  logic bad;

  assign bad = !header && (&kind || !type_known);

  // Data blocks ahead of the first control block sit four bits later in the
  // 257b block than the rest, because that block drops its upper type nibble.
  logic [263:0] expanded;

  for (genvar j = 0; j < 4; j++) begin : g_block
    logic [63:0] payload;

    for (genvar k = 0; k < 64; k++) begin : g_bit
      if (k < 4) begin : g_low
        assign payload[k] = (!header && (before_control[j] || first_control[j])) ? in_block[251 - 64 * j - k] : in_block[255 - 64 * j - k];
      end else if (k < 8) begin : g_type
        assign payload[k] = (!header && first_control[j]) ? type_high[k - 4] : ((!header && before_control[j]) ? in_block[251 - 64 * j - k] : in_block[255 - 64 * j - k]);
      end else if (j < 3) begin : g_shifted
        assign payload[k] = (!header && before_control[j]) ? in_block[251 - 64 * j - k] : in_block[255 - 64 * j - k];
      end else begin : g_plain
        assign payload[k] = in_block[255 - 64 * j - k];
      end
    end

    assign expanded[66 * j +: 66] = bad ? ERROR_BLOCK : {payload, (header || kind[j]) ? 2'b10 : 2'b01};
  end

  logic gated_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_bad <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_bad <= in_valid && bad;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    out_blocks <= expanded;
  end

endmodule
