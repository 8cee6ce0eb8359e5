module demapper #(
  parameter int CANDIDATES = 32
) (
  input  logic         line_clk,
  input  logic         line_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [3:0]   rx_valid,
  input  logic [127:0] rx_data0,
  input  logic [127:0] rx_data1,
  input  logic [127:0] rx_data2,
  input  logic [127:0] rx_data3,
  output logic [1:0]   pcs_valid,
  output logic [527:0] pcs_block,
  output logic [31:0]  pcs_lane,
  output logic [7:0]   pcs_marker,
  input  logic         ring_in_valid,
  input  logic         ring_in_header,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_header,
  output logic [15:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets

  // line_rst is also the asynchronous set of the ring node's line reset catch
  /* verilator lint_off SYNCASYNCNET */
  logic line_rst;
  /* verilator lint_on SYNCASYNCNET */
  logic ring_rst;

  reset_sync u_line_reset (
    .clk       (line_clk),
    .rst_n     (line_rst_n),
    .test_mode (test_mode),
    .rst       (line_rst)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  // frame and multiframe lock

  logic [511:0] rx_word;
  logic [3:0]   aligned_valid;
  logic [511:0] aligned_word;
  logic [51:0]  aligned_index;
  logic [31:0]  aligned_mfas;
  logic [3:0]   frame_locked;
  logic [3:0]   mf_locked;
  logic [27:0]  offset;
  logic [3:0]   loss_pulse;

  assign rx_word = {rx_data0, rx_data1, rx_data2, rx_data3};

  for (genvar i = 0; i < 4; i++) begin : g_instance
    frame_lock #(
      .CANDIDATES (CANDIDATES)
    ) u_frame_lock (
      .clk          (line_clk),
      .rst          (line_rst),
      .scan_en      (scan_en),
      .rx_valid     (rx_valid[i]),
      .rx_data      (rx_word[511-128*i -: 128]),
      .out_valid    (aligned_valid[i]),
      .out_word     (aligned_word[511-128*i -: 128]),
      .out_index    (aligned_index[13*i +: 13]),
      .out_mfas     (aligned_mfas[8*i +: 8]),
      .frame_locked (frame_locked[i]),
      .mf_locked    (mf_locked[i]),
      .offset       (offset[7*i +: 7]),
      .loss_pulse   (loss_pulse[i])
    );
  end

  // deskew

  logic         deskew_flush;
  logic         deskew_valid;
  logic [511:0] deskew_word;
  logic [12:0]  deskew_index;
  logic [7:0]   deskew_mfas;
  logic         deskew_run;
  logic [35:0]  skew;
  logic         overflow_pulse;

  deskew u_deskew (
    .clk            (line_clk),
    .rst            (line_rst),
    .scan_en        (scan_en),
    .in_valid       (aligned_valid),
    .in_word        (aligned_word),
    .in_index       (aligned_index),
    .in_mfas        (aligned_mfas),
    .in_mf_locked   (mf_locked),
    .out_flush      (deskew_flush),
    .out_valid      (deskew_valid),
    .out_word       (deskew_word),
    .out_index      (deskew_index),
    .out_mfas       (deskew_mfas),
    .run            (deskew_run),
    .skew           (skew),
    .overflow_pulse (overflow_pulse)
  );

  // overhead removal and gmp

  logic         payload_flush;
  logic         payload_valid;
  logic [511:0] payload_word;
  logic [3:0]   payload_data;
  logic         payload_sof;
  logic [8:0]   payload_phase;
  logic         payload_phase_ok;
  logic [14:0]  count;
  logic         count_held;
  logic [8:0]   phase_field;
  logic         jc_error_pulse;

  overhead_gmp u_overhead_gmp (
    .clk            (line_clk),
    .rst            (line_rst),
    .scan_en        (scan_en),
    .in_flush       (deskew_flush),
    .in_valid       (deskew_valid),
    .in_word        (deskew_word),
    .in_index       (deskew_index),
    .in_mfas        (deskew_mfas),
    .out_flush      (payload_flush),
    .out_valid      (payload_valid),
    .out_word       (payload_word),
    .out_data       (payload_data),
    .out_sof        (payload_sof),
    .out_phase      (payload_phase),
    .out_phase_ok   (payload_phase_ok),
    .count          (count),
    .count_held     (count_held),
    .phase_field    (phase_field),
    .jc_error_pulse (jc_error_pulse)
  );

  // compaction

  logic         chunk_flush;
  logic         chunk_valid;
  logic [511:0] chunk;
  logic [2:0]   chunk_count;
  logic         chunk_sof;
  logic [8:0]   chunk_phase;
  logic         chunk_phase_ok;

  compactor u_compactor (
    .clk          (line_clk),
    .rst          (line_rst),
    .scan_en      (scan_en),
    .in_flush     (payload_flush),
    .in_valid     (payload_valid),
    .in_word      (payload_word),
    .in_data      (payload_data),
    .in_sof       (payload_sof),
    .in_phase     (payload_phase),
    .in_phase_ok  (payload_phase_ok),
    .out_flush    (chunk_flush),
    .out_valid    (chunk_valid),
    .out_chunk    (chunk),
    .out_count    (chunk_count),
    .out_sof      (chunk_sof),
    .out_phase    (chunk_phase),
    .out_phase_ok (chunk_phase_ok)
  );

  // 257b gearbox

  logic         block_flush;
  logic [1:0]   block_valid;
  logic [256:0] block0;
  logic [256:0] block1;
  // bad blocks are counted from the transcoders, which make the error blocks
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]   block_bad;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         gearbox_running;
  logic         phase_error_pulse;

  gearbox u_gearbox (
    .clk               (line_clk),
    .rst               (line_rst),
    .scan_en           (scan_en),
    .in_flush          (chunk_flush),
    .in_valid          (chunk_valid),
    .in_chunk          (chunk),
    .in_count          (chunk_count),
    .in_sof            (chunk_sof),
    .in_phase          (chunk_phase),
    .in_phase_ok       (chunk_phase_ok),
    .out_flush         (block_flush),
    .out_valid         (block_valid),
    .out_block0        (block0),
    .out_block1        (block1),
    .out_bad           (block_bad),
    .running           (gearbox_running),
    .phase_error_pulse (phase_error_pulse)
  );

  // transcode reversal

  logic [1:0]   transcoded_valid;
  logic [263:0] transcoded0;
  logic [263:0] transcoded1;
  logic [1:0]   transcoded_bad;
  logic         transcoded_flush;

  transcoder u_transcoder0 (
    .clk        (line_clk),
    .rst        (line_rst),
    .scan_en    (scan_en),
    .in_valid   (block_valid[0]),
    .in_block   (block0),
    .out_valid  (transcoded_valid[0]),
    .out_blocks (transcoded0),
    .out_bad    (transcoded_bad[0])
  );

  transcoder u_transcoder1 (
    .clk        (line_clk),
    .rst        (line_rst),
    .scan_en    (scan_en),
    .in_valid   (block_valid[1]),
    .in_block   (block1),
    .out_valid  (transcoded_valid[1]),
    .out_blocks (transcoded1),
    .out_bad    (transcoded_bad[1])
  );

  // flush follows the transcoders' one-cycle delay
  always_ff @(posedge line_clk) begin
    if (line_rst) begin
      transcoded_flush <= 1'b1;
    end else begin
      transcoded_flush <= block_flush;
    end
  end

  // lane distribution

  lane_distributor u_lane_distributor (
    .clk        (line_clk),
    .rst        (line_rst),
    .scan_en    (scan_en),
    .in_flush   (transcoded_flush),
    .in_valid   (transcoded_valid),
    .in_blocks0 (transcoded0),
    .in_blocks1 (transcoded1),
    .pcs_valid  (pcs_valid),
    .pcs_block  (pcs_block),
    .pcs_lane   (pcs_lane),
    .pcs_marker (pcs_marker)
  );

  // register ring

  ring_node u_ring_node (
    .line_clk          (line_clk),
    .line_rst          (line_rst),
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .scan_en           (scan_en),
    .frame_locked      (frame_locked),
    .mf_locked         (mf_locked),
    .offset            (offset),
    .skew              (skew),
    .deskew_run        (deskew_run),
    .gearbox_running   (gearbox_running),
    .count             (count),
    .count_held        (count_held),
    .phase_field       (phase_field),
    .loss_pulse        (loss_pulse),
    .overflow_pulse    (overflow_pulse),
    .jc_error_pulse    (jc_error_pulse),
    .phase_error_pulse (phase_error_pulse),
    .bad_blocks        (transcoded_bad),
    .ring_in_valid     (ring_in_valid),
    .ring_in_header    (ring_in_header),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_header   (ring_out_header),
    .ring_out_data     (ring_out_data)
  );

endmodule
