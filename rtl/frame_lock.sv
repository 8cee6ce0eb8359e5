module frame_lock #(
  parameter int CANDIDATES = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         rx_valid,
  input  logic [127:0] rx_data,
  output logic         out_valid,
  output logic [127:0] out_word,
  output logic [12:0]  out_index,
  output logic [7:0]   out_mfas,
  output logic         frame_locked,
  output logic         mf_locked,
  output logic [6:0]   offset,
  output logic         loss_pulse
);

  localparam logic [127:0] MARKER = 128'h23943575177bd4b0beb93c7aba81a7d2;
  localparam int GROUPS = 128 / CANDIDATES;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int SLOT_BITS = $clog2(CANDIDATES);
  localparam int SPAN = 127 + CANDIDATES;
  localparam logic [12:0] LAST_WORD = 13'd5139;
  localparam logic [12:0] MFAS_WORD = 13'd10;

  typedef enum logic [1:0] {
    SEARCH,
    CONFIRM,
    LOCKED
  } lock_state_t;

  // input capture
  logic         capture_clk;
  logic [127:0] capture_word;
  logic [127:0] previous_word;
  logic         capture_valid_raw;
  logic         capture_live;
  logic         capture_valid;
  logic         window_full;

  clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (rx_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_word <= rx_data;
    previous_word <= capture_word;
  end

  // rx_valid enters a flop with no logic in front, so the word taken in the
  // last reset cycle is masked by capture_live instead
  always_ff @(posedge clk) begin
    capture_valid_raw <= rx_valid;
    capture_live <= !rst;
  end

  assign capture_valid = capture_valid_raw & capture_live;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_full <= 1'b0;
    end else if (capture_valid) begin
      window_full <= 1'b1;
    end
  end

  // candidate compare
  logic [255:0]            window;
  logic [GROUP_BITS-1:0]   group;
  logic [SPAN-1:0]         group_window;
  logic [CANDIDATES-1:0]   match_now;

  assign window = {previous_word, capture_word};

  always_comb begin
    group_window = window[255-:SPAN];
    for (int g = 1; g < GROUPS; g++) begin
      if (group == GROUP_BITS'(g)) begin
        group_window = window[255-g*CANDIDATES-:SPAN];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < CANDIDATES; j++) begin
      match_now[j] = group_window[SPAN-1-j-:128] == MARKER;
    end
  end

  logic                  event_valid;
  logic                  test_valid;
  logic [CANDIDATES-1:0] match;
  logic [GROUP_BITS-1:0] match_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
      test_valid <= 1'b0;
      match <= '0;
      match_group <= '0;
    end else begin
      event_valid <= capture_valid;
      test_valid <= capture_valid & window_full;
      match <= match_now;
      match_group <= group;
    end
  end

  // alignment shift
  // offset 0 is cut from the newest word, one word earlier than the window
  // holds it at bit 255, so every offset leaves two stages after its last bit
  logic         align_clk;
  logic [6:0]   shift;

  clock_gate u_align_gate (
    .clk        (clk),
    .enable     (capture_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (align_clk)
  );

  always_ff @(posedge align_clk) begin
    out_word <= window[8'd254-{1'b0, shift}-:128];
  end

  // search, confirm and lock
  lock_state_t           state;
  lock_state_t           state_next;
  logic [GROUP_BITS-1:0] group_next;
  logic [12:0]           search_count;
  logic [12:0]           search_count_next;
  logic [6:0]            offset_next;
  logic                  zero_offset;
  logic                  zero_offset_next;
  logic                  confirmed;
  logic                  confirmed_next;
  logic [1:0]            misses;
  logic [1:0]            misses_next;
  logic                  loss_next;
  logic                  rebase;
  logic [12:0]           index;
  logic [12:0]           index_next;
  logic [12:0]           index_step;
  logic [12:0]           index_advance;
  logic                  hit;
  logic                  at_marker;
  logic                  marker_ahead;
  logic [GROUP_BITS-1:0] offset_group;
  logic [12:0]           restart_count;
  logic [SLOT_BITS-1:0]  lowest;

  assign hit = match[offset[SLOT_BITS-1:0]];
  assign at_marker = index == {12'd0, zero_offset};
  assign index_step = (index == LAST_WORD) ? 13'd0 : index + 13'd1;
  assign index_advance = capture_valid ? index_step : index;
  assign offset_group = offset[6-:GROUP_BITS];
  assign restart_count = {12'd0, capture_valid};

  // The compare runs a cycle ahead of the test, so group follows compared
  // words: a search window ends when its last word is compared. Locked, only
  // the marker word is compared with the locked group, so that the word
  // after a loss is compared with group 0.
  assign marker_ahead = index_advance == (zero_offset ? 13'd0 : LAST_WORD);

  always_comb begin
    lowest = '0;
    for (int j = CANDIDATES - 1; j >= 0; j--) begin
      if (match[j]) begin
        lowest = SLOT_BITS'(j);
      end
    end
  end

  always_comb begin
    state_next = state;
    group_next = group;
    search_count_next = search_count;
    offset_next = offset;
    zero_offset_next = zero_offset;
    confirmed_next = confirmed;
    misses_next = misses;
    loss_next = 1'b0;
    rebase = 1'b0;

    case (state)
      SEARCH: begin
        // the first word after a reset is counted, though not tested
        if (capture_valid) begin
          if (search_count == LAST_WORD) begin
            group_next = group + 1'b1;
            search_count_next = '0;
          end else begin
            search_count_next = search_count + 13'd1;
          end
        end

        // a match takes back a group advance made for the next word
        if (test_valid && |match) begin
          state_next = CONFIRM;
          group_next = match_group;
          offset_next = {match_group, lowest};
          zero_offset_next = (match_group == '0) && match[0];
          confirmed_next = 1'b0;
          rebase = 1'b1;
        end
      end

      CONFIRM: begin
        if (event_valid && at_marker) begin
          if (!hit) begin
            state_next = SEARCH;
            search_count_next = restart_count;
          end else if (confirmed) begin
            state_next = LOCKED;
            group_next = '0;
            misses_next = '0;
          end else begin
            confirmed_next = 1'b1;
          end
        end
      end

      // locked
      default: begin
        group_next = marker_ahead ? offset_group : '0;
        if (event_valid && at_marker) begin
          if (hit) begin
            misses_next = '0;
          end else if (misses == 2'd2) begin
            state_next = SEARCH;
            group_next = '0;
            search_count_next = restart_count;
            misses_next = '0;
            loss_next = 1'b1;
          end else begin
            misses_next = misses + 2'd1;
          end
        end
      end
    endcase
  end

  // frame word number of the aligned word
  // a new match names the word now leaving word 0, or word 1 at offset 0
  always_comb begin
    if (rebase) begin
      if (capture_valid) begin
        index_next = {11'd0, zero_offset_next, !zero_offset_next};
      end else begin
        index_next = {12'd0, zero_offset_next};
      end
    end else begin
      index_next = index_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SEARCH;
      group <= '0;
      search_count <= '0;
      offset <= '0;
      shift <= 7'd127;
      zero_offset <= 1'b1;
      confirmed <= 1'b0;
      misses <= '0;
      index <= '0;
      frame_locked <= 1'b0;
      loss_pulse <= 1'b0;
    end else begin
      state <= state_next;
      group <= group_next;
      search_count <= search_count_next;
      offset <= offset_next;
      shift <= offset_next - 7'd1;
      zero_offset <= zero_offset_next;
      confirmed <= confirmed_next;
      misses <= misses_next;
      index <= index_next;
      frame_locked <= state_next == LOCKED;
      loss_pulse <= loss_next;
    end
  end

  assign out_valid = event_valid & frame_locked;
  assign out_index = index;

  // multiframe lock
  logic       mfas_word;
  logic [7:0] received_mfas;
  logic [7:0] previous_mfas;
  logic       have_previous;
  logic       mf_miss;

  assign mfas_word = event_valid && frame_locked && index == MFAS_WORD;
  assign received_mfas = out_word[127:120];

  always_ff @(posedge clk) begin
    if (rst || !frame_locked || loss_next) begin
      mf_locked <= 1'b0;
      mf_miss <= 1'b0;
      have_previous <= 1'b0;
      previous_mfas <= '0;
      if (rst) begin
        out_mfas <= '0;
      end
    end else begin
      if (mfas_word) begin
        previous_mfas <= received_mfas;
        have_previous <= 1'b1;
        if (!mf_locked) begin
          if (have_previous && received_mfas == previous_mfas + 8'd1) begin
            mf_locked <= 1'b1;
            mf_miss <= 1'b0;
            out_mfas <= received_mfas;
          end
        end else if (received_mfas == out_mfas) begin
          mf_miss <= 1'b0;
        end else if (mf_miss) begin
          mf_locked <= 1'b0;
          mf_miss <= 1'b0;
        end else begin
          mf_miss <= 1'b1;
        end
      end

      // prediction steps as word 0 enters the output register
      if (mf_locked && capture_valid && index == LAST_WORD) begin
        out_mfas <= out_mfas + 8'd1;
      end
    end
  end

endmodule
