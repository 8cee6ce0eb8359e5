module compactor (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_flush,
  input  logic         in_valid,
  input  logic [511:0] in_word,
  input  logic [3:0]   in_data,
  input  logic         in_sof,
  input  logic [8:0]   in_phase,
  input  logic         in_phase_ok,
  output logic         out_flush,
  output logic         out_valid,
  output logic [511:0] out_chunk,
  output logic [2:0]   out_count,
  output logic         out_sof,
  output logic [8:0]   out_phase,
  output logic         out_phase_ok
);

  // slot s of the chunk takes the word w that is the (s+1)-th data word
  logic [3:0][3:0] select;
  logic [2:0]      data_count;

  always_comb begin
    logic [2:0] filled;
    filled = '0;
    select = '0;
    for (int w = 0; w < 4; w++) begin
      if (in_data[3-w]) begin
        select[filled[1:0]][w] = 1'b1;
        filled = filled + 3'd1;
      end
    end
    data_count = filled;
  end

  // stage 1: word and slot selects
  logic            s1_clk;
  logic [511:0]    s1_word;
  logic            s1_valid;
  logic            s1_flush;
  logic [3:0][3:0] s1_select;
  logic [2:0]      s1_count;
  logic            s1_sof;
  logic [8:0]      s1_phase;
  logic            s1_phase_ok;

  clock_gate u_s1_gate (
    .clk        (clk),
    .enable     (in_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_word <= in_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_flush <= 1'b1;
      s1_select <= '0;
      s1_count <= '0;
      s1_sof <= 1'b0;
      s1_phase <= '0;
      s1_phase_ok <= 1'b0;
    end else begin
      s1_valid <= in_valid && !in_flush;
      s1_flush <= in_flush;
      s1_select <= in_valid ? select : '0;
      s1_count <= in_valid ? data_count : 3'd0;
      s1_sof <= in_valid && in_sof;
      s1_phase <= in_phase;
      s1_phase_ok <= in_phase_ok;
    end
  end

  // stage 2: packing
  logic              s2_clk;
  logic [3:0][127:0] packed_words;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      packed_words[s] = '0;
      for (int w = 0; w < 4; w++) begin
        packed_words[s] = packed_words[s] | ({128{s1_select[s][w]}} & s1_word[511-128*w-:128]);
      end
    end
  end

  clock_gate u_s2_gate (
    .clk        (clk),
    .enable     (s1_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (s2_clk)
  );

  // s1_select is zero in reset, so the chunk clears too
  always_ff @(posedge s2_clk) begin
    for (int s = 0; s < 4; s++) begin
      out_chunk[511-128*s-:128] <= packed_words[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_flush <= 1'b1;
      out_count <= '0;
      out_sof <= 1'b0;
      out_phase <= '0;
      out_phase_ok <= 1'b0;
    end else begin
      out_valid <= s1_valid;
      out_flush <= s1_flush;
      out_count <= s1_count;
      out_sof <= s1_sof;
      out_phase <= s1_phase;
      out_phase_ok <= s1_phase_ok;
    end
  end

endmodule
