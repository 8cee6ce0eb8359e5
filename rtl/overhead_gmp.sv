module overhead_gmp (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_flush,
  input  logic         in_valid,
  input  logic [511:0] in_word,
  input  logic [12:0]  in_index,
  input  logic [7:0]   in_mfas,
  output logic         out_flush,
  output logic         out_valid,
  output logic [511:0] out_word,
  output logic [3:0]   out_data,
  output logic         out_sof,
  output logic [8:0]   out_phase,
  output logic         out_phase_ok,
  output logic [14:0]  count,
  output logic         count_held,
  output logic [8:0]   phase_field,
  output logic         jc_error_pulse
);

  localparam logic [14:0] PAYLOAD_WORDS = 15'd20480;
  localparam logic [15:0] WRAP = 16'd20480;
  localparam logic [12:0] FIRST_PAYLOAD = 13'd20;
  localparam logic [12:0] JC_WORD = 13'd11;
  localparam logic [8:0] PHASE_LIMIT = 9'd256;

  function automatic logic [14:0] wrap_sum(input logic [15:0] sum);
    if (sum >= WRAP) begin
      return 15'(sum - WRAP);
    end
    return sum[14:0];
  endfunction

  // x^8 + x^3 + x^2 + 1 over C, II and DI, register cleared first
  function automatic logic [7:0] jc_crc(input logic [16:0] bits);
    logic [7:0] crc;
    crc = '0;
    for (int n = 16; n >= 0; n--) begin
      if (crc[7] ^ bits[n]) begin
        crc = {crc[6:0], 1'b0} ^ 8'h0d;
      end else begin
        crc = {crc[6:0], 1'b0};
      end
    end
    return crc;
  endfunction

  logic flushing;
  logic s1_flush;

  assign flushing = in_flush | s1_flush;

  // per-frame steps k x C mod 20480, settled long before word 20
  logic [3:0][14:0] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
    end else begin
      step[0] <= (count == PAYLOAD_WORDS) ? 15'd0 : count;
      step[1] <= wrap_sum({step[0], 1'b0});
      step[2] <= wrap_sum({1'b0, step[1]} + {1'b0, step[0]});
      step[3] <= wrap_sum({step[1], 1'b0});
    end
  end

  // residues of the four words, running accumulator
  logic [14:0]      accumulator;
  logic [3:0][14:0] residue;
  logic             payload;

  assign payload = in_valid && in_index >= FIRST_PAYLOAD;

  for (genvar k = 0; k < 4; k++) begin : g_residue
    assign residue[k] = wrap_sum({1'b0, accumulator} + {1'b0, step[k]});
  end

  always_ff @(posedge clk) begin
    if (rst || in_flush) begin
      accumulator <= '0;
    end else if (in_valid) begin
      accumulator <= payload ? residue[3] : 15'd0;
    end
  end

  // stage 1: overhead removal
  logic             s1_clk;
  logic [511:0]     s1_word;
  logic             s1_valid;
  logic             s1_jc;
  logic             s1_phase;
  logic             s1_sof;
  logic [3:0][14:0] s1_residue;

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
      s1_jc <= 1'b0;
      s1_phase <= 1'b0;
      s1_sof <= 1'b0;
      s1_flush <= 1'b1;
      s1_residue <= '0;
    end else begin
      s1_valid <= payload;
      s1_jc <= in_valid && in_index == JC_WORD;
      s1_phase <= in_valid && in_index == JC_WORD && in_mfas[2:0] == 3'd0;
      s1_sof <= in_valid && in_index == FIRST_PAYLOAD && in_mfas[2:0] == 3'd1;
      s1_flush <= in_flush;
      s1_residue <= residue;
    end
  end

  // justification control
  logic [14:0] jc_count;
  logic        jc_increment;
  logic        jc_decrement;
  logic [7:0]  jc_check;
  logic        crc_ok;
  logic [14:0] next_count;
  logic        next_held;
  logic [14:0] decided_count;
  logic        decided_held;
  logic        decided_error;

  assign jc_count = s1_word[511:497];
  assign jc_increment = s1_word[496];
  assign jc_decrement = s1_word[495];
  assign jc_check = s1_word[494:487];
  assign crc_ok = jc_crc({jc_count, jc_increment, jc_decrement}) == jc_check;

  always_comb begin
    decided_count = count;
    decided_held = count_held;
    decided_error = 1'b0;
    if (!crc_ok || (jc_increment && jc_decrement)) begin
      decided_error = 1'b1;
    end else if (jc_increment) begin
      if (count_held && count < PAYLOAD_WORDS) begin
        decided_count = count + 15'd1;
      end else begin
        decided_error = 1'b1;
      end
    end else if (jc_decrement) begin
      if (count_held && count != '0) begin
        decided_count = count - 15'd1;
      end else begin
        decided_error = 1'b1;
      end
    end else if (jc_count <= PAYLOAD_WORDS) begin
      decided_count = jc_count;
      decided_held = 1'b1;
    end else begin
      decided_error = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_count <= '0;
      next_held <= 1'b0;
      count <= '0;
      count_held <= 1'b0;
      jc_error_pulse <= 1'b0;
    end else if (flushing) begin
      next_held <= 1'b0;
      count_held <= 1'b0;
      jc_error_pulse <= 1'b0;
    end else begin
      jc_error_pulse <= s1_jc && decided_error;
      if (s1_jc) begin
        next_count <= decided_count;
        next_held <= decided_held;
      end
      if (in_valid && in_index == '0) begin
        count <= next_count;
        count_held <= next_held;
      end
    end
  end

  // phase field of frame 0
  logic [8:0] phase_value;
  logic [8:0] phase_inverse;
  logic       phase_ok;
  logic [8:0] frame_phase;
  logic       frame_phase_ok;

  assign phase_value = s1_word[479:471];
  assign phase_inverse = s1_word[470:462];
  assign phase_ok = phase_value == ~phase_inverse && phase_value <= PHASE_LIMIT;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_field <= '0;
      frame_phase <= '0;
      frame_phase_ok <= 1'b0;
    end else if (flushing) begin
      frame_phase_ok <= 1'b0;
    end else if (s1_phase) begin
      frame_phase <= phase_value;
      frame_phase_ok <= phase_ok;
      if (phase_ok) begin
        phase_field <= phase_value;
      end
    end
  end

  // stage 2: data or stuff mark
  logic s2_clk;

  clock_gate u_s2_gate (
    .clk        (clk),
    .enable     (s1_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    out_word <= s1_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_flush <= 1'b1;
      out_data <= '0;
      out_sof <= 1'b0;
      out_phase <= '0;
      out_phase_ok <= 1'b0;
    end else begin
      out_valid <= s1_valid;
      out_flush <= s1_flush;
      for (int k = 0; k < 4; k++) begin
        out_data[3-k] <= s1_valid && count_held && s1_residue[k] < count;
      end
      out_sof <= s1_sof;
      out_phase <= frame_phase;
      out_phase_ok <= frame_phase_ok && count_held;
    end
  end

endmodule
