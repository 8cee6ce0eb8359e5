module lane_distributor (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_flush,
  input  logic [1:0]   in_valid,
  input  logic [263:0] in_blocks0,
  input  logic [263:0] in_blocks1,
  output logic [1:0]   pcs_valid,
  output logic [527:0] pcs_block,
  output logic [31:0]  pcs_lane,
  output logic [7:0]   pcs_marker
);

  localparam logic [17:0] MARKER_SPACING = 18'd163832;
  localparam logic [263:0] MARKER_GROUP = {4{66'd1}};
  localparam int QUEUE_DEPTH = 12;

  function automatic logic [3:0] advance(input logic [3:0] pointer, input logic [1:0] step);
    logic [4:0] sum;
    sum = {1'b0, pointer} + {3'd0, step};
    return (sum >= 5'(QUEUE_DEPTH)) ? 4'(sum - 5'(QUEUE_DEPTH)) : sum[3:0];
  endfunction

  // group queue

  logic [3:0] write_pointer;
  logic [3:0] second_write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] second_read_pointer;
  logic [3:0] occupancy;
  logic [3:0] occupancy_next;
  logic [1:0] written;

  assign written = 2'(in_valid[0]) + 2'(in_valid[1]);
  assign second_write_pointer = advance(write_pointer, 2'd1);
  assign second_read_pointer = advance(read_pointer, 2'd1);

  logic [263:0] queue [QUEUE_DEPTH];

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic         first_write;
    logic         second_write;
    logic         entry_clk;
    logic [263:0] group;

    assign first_write = (|in_valid) && (write_pointer == 4'(entry));
    assign second_write = (&in_valid) && (second_write_pointer == 4'(entry));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (first_write || second_write || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      group <= (first_write && in_valid[0]) ? in_blocks0 : in_blocks1;
    end

    assign queue[entry] = group;
  end

  // marker group and data scheduling

  // A zero count of groups left marks a marker group as due, which is also
  // the state after reset and flush.
  logic [17:0] groups_left;
  logic [1:0]  marker_cycle;
  logic [1:0]  lane_group;
  logic        marker_due;
  logic        marker_first;
  logic        marker_last;
  logic        send_marker;
  logic [1:0]  sent;

  assign marker_due = (groups_left == 18'd0);
  assign marker_first = !in_flush && marker_due && (marker_cycle == 2'd0) && (occupancy != 4'd0);
  assign marker_last = (marker_cycle == 2'd3);
  assign send_marker = marker_first || ((marker_cycle != 2'd0) && !in_flush);

  always_comb begin
    if (in_flush || send_marker || marker_due || occupancy == 4'd0) begin
      sent = 2'd0;
    end else if (occupancy == 4'd1 || groups_left == 18'd1) begin
      sent = 2'd1;
    end else begin
      sent = 2'd2;
    end
  end

  assign occupancy_next = occupancy + 4'(written) - 4'(sent);

  always_ff @(posedge clk) begin
    if (rst || in_flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      groups_left <= '0;
      marker_cycle <= '0;
      lane_group <= '0;
    end else begin
      write_pointer <= advance(write_pointer, written);
      read_pointer <= advance(read_pointer, sent);
      occupancy <= occupancy_next;
      if (send_marker) begin
        marker_cycle <= marker_cycle + 2'd1;
      end
      if (marker_last) begin
        groups_left <= MARKER_SPACING;
        lane_group <= '0;
      end else begin
        groups_left <= groups_left - 18'(sent);
        lane_group <= lane_group + sent;
      end
    end
  end

  // queue sizing
  always @(posedge clk) begin
    if (!rst && !in_flush) begin
      assert (occupancy_next <= 4'(QUEUE_DEPTH)) else $error("lane_distributor: group queue overflows, %0d groups", occupancy_next);
    end
  end

  // output register

  logic [1:0]   valid_next;
  logic [1:0]   group_next;
  logic [263:0] first_group;
  logic [263:0] second_group;
  logic [263:0] first_block;
  logic [263:0] second_block;
  logic [15:0]  first_lane;
  logic [15:0]  second_lane;

  // read as an AND-OR over the entries, so that pointer values past the last
  // entry select nothing rather than an undefined one
  always_comb begin
    first_group = '0;
    second_group = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      first_group = first_group | (queue[entry] & {264{read_pointer == 4'(entry)}});
      second_group = second_group | (queue[entry] & {264{second_read_pointer == 4'(entry)}});
    end
  end

  assign valid_next = send_marker ? 2'b11 : {sent == 2'd2, sent != 2'd0};
  assign group_next = send_marker ? {marker_cycle[0], 1'b0} : lane_group;
  assign first_block = send_marker ? MARKER_GROUP : first_group;
  assign second_block = send_marker ? MARKER_GROUP : second_group;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      first_lane[4 * slot +: 4] = {group_next, 2'(slot)};
      second_lane[4 * slot +: 4] = {group_next + 2'd1, 2'(slot)};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pcs_valid <= '0;
    end else begin
      pcs_valid <= valid_next;
    end
  end

  logic first_clk;
  logic second_clk;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (valid_next[0] || rst),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (valid_next[1] || rst),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  logic [263:0] first_held_block;
  logic [15:0]  first_held_lane;
  logic [3:0]   first_held_marker;
  logic [263:0] second_held_block;
  logic [15:0]  second_held_lane;
  logic [3:0]   second_held_marker;

  always_ff @(posedge first_clk) begin
    if (rst) begin
      first_held_block <= '0;
      first_held_lane <= '0;
      first_held_marker <= '0;
    end else begin
      first_held_block <= first_block;
      first_held_lane <= first_lane;
      first_held_marker <= {4{send_marker}};
    end
  end

  always_ff @(posedge second_clk) begin
    if (rst) begin
      second_held_block <= '0;
      second_held_lane <= '0;
      second_held_marker <= '0;
    end else begin
      second_held_block <= second_block;
      second_held_lane <= second_lane;
      second_held_marker <= {4{send_marker}};
    end
  end

  assign pcs_block = {second_held_block, first_held_block};
  assign pcs_lane = {second_held_lane, first_held_lane};
  assign pcs_marker = {second_held_marker, first_held_marker};

endmodule
