module ring_node (
  input  logic        line_clk,
  input  logic        line_rst,
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        scan_en,
  input  logic [3:0]  frame_locked,
  input  logic [3:0]  mf_locked,
  input  logic [27:0] offset,
  input  logic [35:0] skew,
  input  logic        deskew_run,
  input  logic        gearbox_running,
  input  logic [14:0] count,
  input  logic        count_held,
  input  logic [8:0]  phase_field,
  input  logic [3:0]  loss_pulse,
  input  logic        overflow_pulse,
  input  logic        jc_error_pulse,
  input  logic        phase_error_pulse,
  input  logic [1:0]  bad_blocks,
  input  logic        ring_in_valid,
  input  logic        ring_in_header,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_header,
  output logic [15:0] ring_out_data
);

  localparam int SNAPSHOT_BITS = 275;
  localparam logic [15:0] ID_VALUE = 16'hD400;

  // a line capture lies up to 3 ring cycles before its copy, so the shadow
  // is stale 13 cycles after the copy, when the capture may be 16 cycles old
  localparam logic [3:0] AGE_LIMIT = 4'd13;

  function automatic logic [15:0] saturating_increment(input logic [15:0] value, input logic step);
    if (step && value != 16'hFFFF) begin
      return value + 16'd1;
    end
    return value;
  endfunction

  // line events

  logic [3:0] loss_event;
  logic       overflow_event;
  logic       jc_error_event;
  logic       phase_error_event;
  logic [1:0] bad_event;

  always_ff @(posedge line_clk) begin
    if (line_rst) begin
      loss_event <= '0;
      overflow_event <= 1'b0;
      jc_error_event <= 1'b0;
      phase_error_event <= 1'b0;
      bad_event <= '0;
    end else begin
      loss_event <= loss_pulse;
      overflow_event <= overflow_pulse;
      jc_error_event <= jc_error_pulse;
      phase_error_event <= phase_error_pulse;
      bad_event <= bad_blocks;
    end
  end

  // line counters

  logic [3:0][15:0] loss_count;
  logic [15:0]      overflow_count;
  logic [15:0]      jc_error_count;
  logic [15:0]      phase_error_count;
  logic [31:0]      badhdr_count;
  logic [31:0]      errblk_count;
  logic [1:0]       bad_total;
  logic [32:0]      badhdr_sum;
  logic [32:0]      errblk_sum;

  assign bad_total = {1'b0, bad_event[0]} + {1'b0, bad_event[1]};
  assign badhdr_sum = {1'b0, badhdr_count} + {31'd0, bad_total};
  assign errblk_sum = {1'b0, errblk_count} + {29'd0, bad_total, 2'b00};

  always_ff @(posedge line_clk) begin
    if (line_rst) begin
      loss_count <= '0;
      overflow_count <= '0;
      jc_error_count <= '0;
      phase_error_count <= '0;
      badhdr_count <= '0;
      errblk_count <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        loss_count[i] <= saturating_increment(loss_count[i], loss_event[i]);
      end
      overflow_count <= saturating_increment(overflow_count, overflow_event);
      jc_error_count <= saturating_increment(jc_error_count, jc_error_event);
      phase_error_count <= saturating_increment(phase_error_count, phase_error_event);
      badhdr_count <= badhdr_sum[32] ? 32'hFFFF_FFFF : badhdr_sum[31:0];
      errblk_count <= errblk_sum[32] ? 32'hFFFF_FFFF : errblk_sum[31:0];
    end
  end

  // snapshot capture

  logic                     request;
  logic                     request_line;
  logic                     acknowledge;
  logic                     capture;
  logic                     snapshot_clk;
  logic [SNAPSHOT_BITS-1:0] snapshot;

  // The handshake keeps its state through a line reset, so that the snapshot
  // is loaded again only for a request that the reset did not answer. A
  // cleared acknowledge would reload it while a copy of the old value runs.
  bit_sync u_request_sync (
    .clk (line_clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_line)
  );

  assign capture = !line_rst && request_line != acknowledge;

  always_ff @(posedge line_clk) begin
    if (!line_rst) begin
      acknowledge <= request_line;
    end
  end

  // the snapshot is not loaded in reset, because a copy can start while
  // the line reset asserts and must still see a stable value
  clock_gate u_snapshot_gate (
    .clk         (line_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= {frame_locked, mf_locked, offset, skew, deskew_run, gearbox_running,
                 count_held, count, phase_field, loss_count, overflow_count,
                 jc_error_count, phase_error_count, badhdr_count, errblk_count};
  end

  // ring handshake

  logic       acknowledge_ring;
  logic       acknowledge_seen;
  logic       line_in_reset;
  logic [2:0] settle;
  logic       settled;
  logic       caught_up;
  logic       copy;
  logic [3:0] snapshot_age;
  logic       stale;

  bit_sync u_acknowledge_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  // A line reset of any length sets the catch at once, and the catch holds
  // until the synchronizer has taken it, so no reset falls between samples.
  logic line_reset_caught;

  always_ff @(posedge ring_clk or posedge line_rst) begin
    if (line_rst) begin
      line_reset_caught <= 1'b1;
    end else if (ring_rst || line_in_reset) begin
      line_reset_caught <= 1'b0;
    end
  end

  bit_sync u_line_reset_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (line_reset_caught),
    .q   (line_in_reset)
  );

  // acknowledge edges count only once the synchronizer holds real values,
  // because a level left from before the ring reset is no new snapshot
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      settle <= '0;
      acknowledge_seen <= 1'b0;
    end else begin
      settle <= {settle[1:0], 1'b1};
      acknowledge_seen <= acknowledge_ring;
    end
  end

  assign settled = settle[2];
  // No request is raised while the line domain is in reset, so that an
  // acknowledge that was never cleared is known again before the next one.
  assign caught_up = settled && acknowledge_ring == request && !line_in_reset;
  assign copy = caught_up && acknowledge_ring != acknowledge_seen && !line_in_reset;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
    end else if (caught_up) begin
      request <= !request;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst || line_in_reset) begin
      snapshot_age <= 4'hF;
    end else if (copy) begin
      snapshot_age <= '0;
    end else if (snapshot_age != 4'hF) begin
      snapshot_age <= snapshot_age + 4'd1;
    end
  end

  assign stale = line_in_reset || snapshot_age >= AGE_LIMIT;

  // shadow

  logic                     shadow_clk;
  logic [SNAPSHOT_BITS-1:0] shadow;
  logic [3:0]               shadow_frame_locked;
  logic [3:0]               shadow_mf_locked;
  logic [27:0]              shadow_offset;
  logic [35:0]              shadow_skew;
  logic                     shadow_run;
  logic                     shadow_running;
  logic                     shadow_count_held;
  logic [14:0]              shadow_count;
  logic [8:0]               shadow_phase;
  logic [3:0][15:0]         shadow_loss;
  logic [15:0]              shadow_overflow;
  logic [15:0]              shadow_jc_error;
  logic [15:0]              shadow_phase_error;
  logic [31:0]              shadow_badhdr;
  logic [31:0]              shadow_errblk;

  clock_gate u_shadow_gate (
    .clk         (ring_clk),
    .enable      (copy || ring_rst),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  // snapshot is held still on the line side while copy is high
  always_ff @(posedge shadow_clk) begin
    if (ring_rst) begin
      shadow <= '0;
    end else begin
      shadow <= snapshot;
    end
  end

  assign {shadow_frame_locked, shadow_mf_locked, shadow_offset, shadow_skew, shadow_run,
          shadow_running, shadow_count_held, shadow_count, shadow_phase, shadow_loss,
          shadow_overflow, shadow_jc_error, shadow_phase_error, shadow_badhdr,
          shadow_errblk} = shadow;

  // ring input capture

  logic        in_valid_raw;
  logic        input_live;
  logic        in_valid;
  logic        in_header;
  logic [15:0] in_data;

  // ring_in_valid enters a flop with no logic in front, so the word taken
  // in the last reset cycle is masked by input_live instead
  always_ff @(posedge ring_clk) begin
    in_valid_raw <= ring_in_valid;
    in_header <= ring_in_header;
    in_data <= ring_in_data;
    input_live <= !ring_rst;
  end

  assign in_valid = in_valid_raw && input_live;

  // header decode

  logic       header_word;
  logic       data_word;
  logic       done;
  logic [3:0] hop_count;
  logic       write;
  logic [7:0] address;
  logic       execute;
  logic       execute_read;
  logic       data_pending;
  logic       replace_data;
  logic       write_scratch;

  assign header_word = in_valid && in_header;
  assign data_word = in_valid && !in_header && data_pending;
  assign done = in_data[15];
  assign hop_count = in_data[14:11];
  assign write = in_data[10];
  assign address = in_data[7:0];
  assign execute = header_word && !done && hop_count == 4'd0;
  assign execute_read = execute && !write;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      data_pending <= 1'b0;
      replace_data <= 1'b0;
      write_scratch <= 1'b0;
    end else if (in_valid) begin
      data_pending <= in_header;
      replace_data <= execute_read;
      write_scratch <= execute && write && address == 8'h01;
    end
  end

  // registers

  logic [15:0]      scratch;
  logic [15:0]      badhdr_high;
  logic [15:0]      errblk_high;
  logic [15:0]      read_value;
  logic [15:0]      register_value;
  logic [15:0]      status_value;
  logic [3:0][15:0] lock_value;
  logic [3:0][15:0] skew_value;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      scratch <= '0;
    end else if (data_word && write_scratch) begin
      scratch <= in_data;
    end
  end

  assign status_value = {12'd0, shadow_running, shadow_run, stale, line_in_reset};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lock_value[i] = {shadow_frame_locked[i], shadow_mf_locked[i], 7'd0, shadow_offset[7*i +: 7]};
      skew_value[i] = {7'd0, shadow_skew[9*i +: 9]};
    end
  end

  always_comb begin
    case (address)
      8'h00: register_value = ID_VALUE;
      8'h01: register_value = scratch;
      8'h02: register_value = status_value;
      8'h10, 8'h11, 8'h12, 8'h13: register_value = lock_value[address[1:0]];
      8'h14, 8'h15, 8'h16, 8'h17: register_value = skew_value[address[1:0]];
      8'h18: register_value = {shadow_count_held, shadow_count};
      8'h19: register_value = {7'd0, shadow_phase};
      8'h20, 8'h21, 8'h22, 8'h23: register_value = shadow_loss[address[1:0]];
      8'h24: register_value = shadow_overflow;
      8'h25: register_value = shadow_jc_error;
      8'h26: register_value = shadow_phase_error;
      8'h28: register_value = shadow_badhdr[15:0];
      8'h29: register_value = badhdr_high;
      8'h2A: register_value = shadow_errblk[15:0];
      8'h2B: register_value = errblk_high;
      default: register_value = '0;
    endcase
  end

  // reads are taken when the header is executed and the high half of the
  // same shadow is held for the later _HI read
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      read_value <= '0;
      badhdr_high <= '0;
      errblk_high <= '0;
    end else if (execute_read) begin
      read_value <= register_value;
      if (address == 8'h28) begin
        badhdr_high <= shadow_badhdr[31:16];
      end
      if (address == 8'h2A) begin
        errblk_high <= shadow_errblk[31:16];
      end
    end
  end

  // ring output register

  logic [15:0] out_word;

  always_comb begin
    out_word = '0;
    if (header_word) begin
      if (done) begin
        out_word = in_data;
      end else if (hop_count != 4'd0) begin
        out_word = {done, hop_count - 4'd1, in_data[10:0]};
      end else begin
        out_word = {1'b1, in_data[14:0]};
      end
    end else if (data_word) begin
      out_word = replace_data ? read_value : in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_header <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= header_word || data_word;
      ring_out_header <= header_word;
      ring_out_data <= out_word;
    end
  end

endmodule
