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

  localparam logic [17:0] MARKER_SPACING = 18'd163840;
  localparam logic [263:0] MARKER_GROUP = {4{66'd1}};

  // group queue

  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] occupancy;
  logic [1:0] written;

  assign written = 2'(in_valid[0]) + 2'(in_valid[1]);

  logic [263:0] queue [8];

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic         first_write;
    logic         second_write;
    logic         entry_clk;
    logic [263:0] group;

    assign first_write = (|in_valid) && (write_pointer == 3'(entry));
    assign second_write = (&in_valid) && (write_pointer + 3'd1 == 3'(entry));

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
  logic        marker_second;
  logic [1:0]  lane_group;
  logic        marker_due;
  logic        marker_first;
  logic        send_marker;
  logic [1:0]  sent;

  assign marker_due = (groups_left == 18'd0);
  assign marker_first = !in_flush && marker_due && !marker_second && (occupancy != 4'd0);
  assign send_marker = marker_first || (marker_second && !in_flush);

  always_comb begin
    if (in_flush || send_marker || marker_due || occupancy == 4'd0) begin
      sent = 2'd0;
    end else if (occupancy == 4'd1 || groups_left == 18'd1) begin
      sent = 2'd1;
    end else begin
      sent = 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || in_flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      groups_left <= '0;
      marker_second <= 1'b0;
      lane_group <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(written);
      read_pointer <= read_pointer + 3'(sent);
      occupancy <= occupancy + 4'(written) - 4'(sent);
      marker_second <= marker_first;
      if (marker_second) begin
        groups_left <= MARKER_SPACING;
        lane_group <= '0;
      end else begin
        groups_left <= groups_left - 18'(sent);
        lane_group <= lane_group + sent;
      end
    end
  end

  // output register

  logic [1:0]   valid_next;
  logic [1:0]   group_next;
  logic [263:0] first_block;
  logic [263:0] second_block;
  logic [15:0]  first_lane;
  logic [15:0]  second_lane;

  assign valid_next = send_marker ? 2'b11 : {sent == 2'd2, sent != 2'd0};
  assign group_next = send_marker ? {marker_second, 1'b0} : lane_group;
  assign first_block = send_marker ? MARKER_GROUP : queue[read_pointer];
  assign second_block = send_marker ? MARKER_GROUP : queue[read_pointer + 3'd1];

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
