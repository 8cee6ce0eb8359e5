module gearbox (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_flush,
  input  logic         in_valid,
  input  logic [511:0] in_chunk,
  input  logic [2:0]   in_count,
  input  logic         in_sof,
  input  logic [8:0]   in_phase,
  input  logic         in_phase_ok,
  output logic         out_flush,
  output logic [1:0]   out_valid,
  output logic [256:0] out_block0,
  output logic [256:0] out_block1,
  output logic [1:0]   out_bad,
  output logic         running,
  output logic         phase_error_pulse
);

  // bad block check
  function automatic logic block_bad(input logic [256:248] top, input logic [187:184] second, input logic [123:120] third, input logic [59:56] fourth);
    logic [3:0] kinds;
    logic [3:0] nibble;
    logic       known;
    kinds = top[255:252];
    if (!kinds[3]) begin
      nibble = {top[248], top[249], top[250], top[251]};
    end else if (!kinds[2]) begin
      nibble = {second[184], second[185], second[186], second[187]};
    end else if (!kinds[1]) begin
      nibble = {third[120], third[121], third[122], third[123]};
    end else begin
      nibble = {fourth[56], fourth[57], fourth[58], fourth[59]};
    end
    case (nibble)
      4'h0, 4'h3, 4'h5, 4'h6, 4'hd: known = 1'b0;
      default: known = 1'b1;
    endcase
    block_bad = !top[256] && (&kinds || !known);
  endfunction

  function automatic logic [8:0] modulo_sum(input logic [8:0] first, input logic [8:0] second);
    logic [9:0] sum;
    sum = {1'b0, first} + {1'b0, second};
    return (sum >= 10'd257) ? 9'(sum - 10'd257) : sum[8:0];
  endfunction

  // phase check

  // A valid PHASE is checked only while stage 2 runs, and otherwise restarts
  // the gearbox, after a flush as after a loss. That restart also clears the
  // difference a loss leaves behind. A kept difference of zero means none is
  // kept, because a mismatch never differs by zero.
  logic       fill_running;
  logic [8:0] fill;
  logic       stage2_running;
  logic       phase_start;
  logic [8:0] phase_fill;
  logic       checking;
  logic       phase_mismatch;
  logic [8:0] phase_difference;
  logic [8:0] kept_difference;
  logic       same_difference;
  logic       restart;

  assign phase_start = in_valid && in_sof && in_phase_ok && (in_phase <= 9'd256);
  assign phase_fill = (in_phase == 9'd0) ? 9'd0 : 9'(10'd257 - {1'b0, in_phase});
  assign checking = fill_running && stage2_running;
  assign phase_mismatch = phase_start && checking && (fill != phase_fill);
  assign phase_difference = modulo_sum(in_phase, fill);
  assign restart = phase_start && (!checking || same_difference);

  // The fill holds still through the overhead words ahead of frame 1 data,
  // so the comparison with the kept difference is taken a cycle early to keep
  // it off the fill loop.
  always_ff @(posedge clk) begin
    same_difference <= (kept_difference != 9'd0) && (phase_difference == kept_difference);
  end

  always_ff @(posedge clk) begin
    if (rst || in_flush) begin
      kept_difference <= '0;
    end else if (phase_start) begin
      kept_difference <= restart ? 9'd0 : phase_difference;
    end
  end

  // fill loop, one stage ahead of the data

  logic [8:0] start_fill;
  logic [2:0] words;
  logic [9:0] total;
  logic [1:0] cuts;
  logic [8:0] fill_next;

  assign start_fill = restart ? phase_fill : fill;
  assign words = in_count[2] ? 3'd4 : in_count;
  assign total = {1'b0, start_fill} + {words, 7'd0};

  always_comb begin
    if (total >= 10'd514) begin
      cuts = 2'd2;
      fill_next = 9'(total - 10'd514);
    end else if (total >= 10'd257) begin
      cuts = 2'd1;
      fill_next = 9'(total - 10'd257);
    end else begin
      cuts = 2'd0;
      fill_next = total[8:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || in_flush) begin
      fill_running <= 1'b0;
      fill <= '0;
    end else if (in_valid && (fill_running || phase_start)) begin
      fill_running <= 1'b1;
      fill <= fill_next;
    end
  end

  // stage 1: fine shift by the low four bits of the fill

  // The fine select is built apart from the fill sum to keep its wide fanout
  // off the fill loop. It needs only the low bits of 257 - PHASE.
  logic [3:0]   fine_step;
  logic [16:0]  coarse_step;
  logic [511:0] chunk;
  logic [526:0] fine;

  always_comb begin
    if (!restart) begin
      fine_step = fill[3:0];
    end else if (in_phase == 9'd0) begin
      fine_step = 4'd0;
    end else begin
      fine_step = 4'(5'd17 - {1'b0, in_phase[3:0]});
    end
  end

  always_comb begin
    for (int step = 0; step < 17; step++) begin
      coarse_step[step] = (start_fill[8:4] == 5'(step));
    end
  end

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      chunk[511 - 128 * word -: 128] = (words > 3'(word)) ? in_chunk[511 - 128 * word -: 128] : 128'd0;
    end
  end

  assign fine = {chunk, 15'd0} >> fine_step;

  logic         stage1_valid;
  logic         stage1_flush;
  logic         stage1_restart;
  logic         stage1_mismatch;
  logic         stage1_preload;
  logic [1:0]   stage1_cuts;
  logic [16:0]  stage1_step;
  logic [526:0] stage1_fine;
  logic         stage1_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage1_flush <= 1'b1;
      stage1_restart <= 1'b0;
      stage1_mismatch <= 1'b0;
      stage1_preload <= 1'b0;
      stage1_cuts <= '0;
      stage1_step <= '0;
    end else begin
      stage1_valid <= in_valid && !in_flush && (fill_running || phase_start);
      stage1_flush <= in_flush;
      stage1_restart <= restart;
      stage1_mismatch <= phase_mismatch;
      stage1_preload <= phase_start && (phase_fill != 9'd0);
      stage1_cuts <= cuts;
      stage1_step <= coarse_step;
    end
  end

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_fine <= fine;
  end

  // stage 2: coarse shift in steps of 16 bits, merge with residue, cut

  logic         loss;
  logic         drop_pending;
  logic         start;
  logic         accept;
  logic         drop_first;
  logic [1:0]   accepted_cuts;
  logic         clear;
  logic [767:0] coarse;
  logic [255:0] residue;
  logic [767:0] merged;
  logic [255:0] residue_next;
  logic [1:0]   cut_valid;

  assign start = stage1_valid && stage1_restart;
  assign accept = stage1_valid && (start || (stage2_running && !loss));
  assign drop_first = start ? stage1_preload : drop_pending;
  assign accepted_cuts = accept ? stage1_cuts : 2'd0;
  assign clear = stage1_restart || rst;
  always_comb begin
    coarse = '0;
    for (int step = 0; step < 17; step++) begin
      coarse = coarse | (({stage1_fine, 241'd0} >> (16 * step)) & {768{stage1_step[step]}});
    end
  end

  assign merged = {residue & {256{!clear}}, 512'd0} | coarse;

  always_comb begin
    case (stage1_cuts)
      2'd0: residue_next = merged[767:512];
      2'd1: residue_next = merged[510:255];
      default: residue_next = {merged[253:0], 2'b00};
    endcase
  end

  always_comb begin
    case (accepted_cuts)
      2'd0: cut_valid = 2'b00;
      2'd1: cut_valid = drop_first ? 2'b00 : 2'b01;
      default: cut_valid = drop_first ? 2'b01 : 2'b11;
    endcase
  end

  logic         stage2_flush;
  logic         stage2_restart;
  logic         stage2_drop;
  logic [1:0]   stage2_valid;
  logic [256:0] stage2_cut0;
  logic [256:0] stage2_cut1;
  logic         stage2_clk;

  always_ff @(posedge clk) begin
    if (rst || stage1_flush) begin
      stage2_running <= 1'b0;
      drop_pending <= 1'b0;
    end else begin
      if (start) begin
        stage2_running <= 1'b1;
      end else if (loss) begin
        stage2_running <= 1'b0;
      end
      if (accept) begin
        drop_pending <= drop_first && (stage1_cuts == 2'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_flush <= 1'b1;
      stage2_restart <= 1'b0;
      stage2_drop <= 1'b0;
      stage2_valid <= '0;
    end else begin
      stage2_flush <= stage1_flush;
      stage2_restart <= start;
      stage2_drop <= drop_first;
      stage2_valid <= cut_valid;
    end
  end

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  // residue is cleared in reset because later chunks are merged into it by OR
  always_ff @(posedge stage2_clk) begin
    residue <= rst ? 256'd0 : residue_next;
    stage2_cut0 <= merged[767:511];
    stage2_cut1 <= merged[510:254];
  end

  // stage 3: bad blocks and the loss window

  logic       bad0;
  logic       bad1;
  logic [4:0] window_count;
  logic [3:0] window_bad;
  logic [4:0] first_count;
  logic [3:0] first_bad;
  logic       first_end;
  logic       first_loss;
  logic [4:0] second_count;
  logic [3:0] second_bad;
  logic       second_end;
  logic       second_loss;
  logic [4:0] last_count;
  logic [3:0] last_bad;

  // the first cut is dropped here rather than in stage 2 to keep the loss
  // decision off the wide block multiplexer
  logic [256:0] block0;
  logic         cut0_bad;
  logic         cut1_bad;

  assign block0 = stage2_drop ? stage2_cut1 : stage2_cut0;
  assign cut0_bad = block_bad(stage2_cut0[256:248], stage2_cut0[187:184], stage2_cut0[123:120], stage2_cut0[59:56]);
  assign cut1_bad = block_bad(stage2_cut1[256:248], stage2_cut1[187:184], stage2_cut1[123:120], stage2_cut1[59:56]);
  assign bad0 = stage2_drop ? cut1_bad : cut0_bad;
  assign bad1 = cut1_bad;

  // bad counts saturate at 8
  assign first_count = stage2_restart ? 5'd0 : window_count;
  assign first_bad = stage2_restart ? 4'd0 : window_bad;
  assign first_end = stage2_valid[0] && (first_count == 5'd31);
  assign first_loss = first_end && (first_bad[3] || (first_bad == 4'd7 && bad0));
  assign second_count = first_end ? 5'd0 : first_count + 5'(stage2_valid[0]);
  assign second_bad = first_end ? 4'd0 : (first_bad[3] ? 4'd8 : first_bad + 4'(stage2_valid[0] && bad0));
  assign second_end = stage2_valid[1] && (second_count == 5'd31);
  assign second_loss = second_end && (second_bad[3] || (second_bad == 4'd7 && bad1));
  assign last_count = second_end ? 5'd0 : second_count + 5'(stage2_valid[1]);
  assign last_bad = second_end ? 4'd0 : (second_bad[3] ? 4'd8 : second_bad + 4'(stage2_valid[1] && bad1));
  assign loss = first_loss || second_loss;

  always_ff @(posedge clk) begin
    if (rst || stage2_flush || loss) begin
      window_count <= '0;
      window_bad <= '0;
    end else begin
      window_count <= last_count;
      window_bad <= last_bad;
    end
  end

  logic stage3_clk;

  // A mismatch is counted from stage 1, a cycle ahead of the loss decision on
  // its own chunk's blocks. A loss in the cycle of the count would need a chunk
  // just ahead of the PHASE chunk, where the overhead words leave the input
  // idle, so the two never merge into one pulse.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_flush <= 1'b1;
      out_valid <= '0;
      out_bad <= '0;
      phase_error_pulse <= 1'b0;
    end else begin
      out_flush <= stage2_flush;
      out_valid <= {stage2_valid[1] && !first_loss, stage2_valid[0]};
      out_bad <= {stage2_valid[1] && !first_loss && bad1, stage2_valid[0] && bad0};
      phase_error_pulse <= loss || stage1_mismatch;
    end
  end

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid[0] || rst),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    out_block0 <= block0;
    out_block1 <= stage2_cut1;
  end

  assign running = stage2_running;

endmodule
