module deskew (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [3:0]   in_valid,
  input  logic [511:0] in_word,
  input  logic [51:0]  in_index,
  input  logic [31:0]  in_mfas,
  input  logic [3:0]   in_mf_locked,
  output logic         out_flush,
  output logic         out_valid,
  output logic [511:0] out_word,
  output logic [12:0]  out_index,
  output logic [7:0]   out_mfas,
  output logic         run,
  output logic [35:0]  skew,
  output logic         overflow_pulse
);

  localparam logic [12:0] LAST_WORD = 13'd5139;
  localparam logic [8:0] FULL = 9'd256;

  typedef enum logic [1:0] {
    IDLE,
    ALIGN,
    RUN
  } control_t;

  // instance views
  logic [3:0][127:0] word_in;
  logic [3:0][12:0]  index_in;
  logic [3:0][7:0]   mfas_in;

  for (genvar i = 0; i < 4; i++) begin : g_view
    assign word_in[i] = in_word[511-128*i-:128];
    assign index_in[i] = in_index[13*i+:13];
    assign mfas_in[i] = in_mfas[8*i+:8];
  end

  // control
  control_t         state;
  control_t         state_next;
  logic [3:0]       started;
  logic [3:0][8:0]  count;
  logic [3:0][8:0]  count_next;
  logic [3:0]       has_word;
  logic [3:0][7:0]  write_pointer;
  logic [3:0][7:0]  start_mfas;
  logic [7:0]       read_pointer;
  logic [12:0]      read_index;
  logic [7:0]       read_mfas;

  logic             all_locked;
  logic [3:0]       starting;
  logic [3:0]       accept;
  logic [3:0]       full_write;
  logic [3:0][7:0]  first_mfas;
  logic             last_start;
  logic             same_mfas;
  logic             read_now;
  logic             clear;
  logic             enter_run;
  logic             stay_run;
  logic             overflow_next;

  assign all_locked = &in_mf_locked;

  for (genvar i = 0; i < 4; i++) begin : g_start
    assign starting[i] = state == ALIGN && !started[i] && in_valid[i] && index_in[i] == '0 && mfas_in[i][2:0] == 3'd0;
    assign accept[i] = in_valid[i] && (state == RUN || started[i] || starting[i]);
    assign full_write[i] = accept[i] && count[i] == FULL;
    assign first_mfas[i] = started[i] ? start_mfas[i] : mfas_in[i];
  end

  assign last_start = &(started | starting) && |starting;
  assign same_mfas = first_mfas[0] == first_mfas[1] && first_mfas[0] == first_mfas[2] && first_mfas[0] == first_mfas[3];
  assign read_now = state == RUN && &has_word;

  always_comb begin
    state_next = state;
    clear = 1'b0;
    enter_run = 1'b0;
    overflow_next = 1'b0;

    if (!all_locked) begin
      state_next = IDLE;
      clear = 1'b1;
    end else begin
      case (state)
        IDLE: begin
          state_next = ALIGN;
          clear = 1'b1;
        end

        // a buffer filling up in align drops the attempt like an MFAS mismatch
        ALIGN: begin
          if (|full_write || (last_start && !same_mfas)) begin
            clear = 1'b1;
          end else if (last_start) begin
            state_next = RUN;
            enter_run = 1'b1;
          end
        end

        // run
        default: begin
          if (|full_write) begin
            state_next = ALIGN;
            clear = 1'b1;
            overflow_next = 1'b1;
          end
        end
      endcase
    end
  end

  assign stay_run = state == RUN && state_next == RUN;

  for (genvar i = 0; i < 4; i++) begin : g_count
    assign count_next[i] = count[i] + {8'd0, accept[i]} - {8'd0, read_now};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      started <= '0;
      count <= '0;
      has_word <= '0;
      write_pointer <= '0;
      start_mfas <= '0;
      skew <= '0;
      run <= 1'b0;
      overflow_pulse <= 1'b0;
    end else begin
      state <= state_next;
      run <= state_next == RUN;
      overflow_pulse <= overflow_next;
      for (int i = 0; i < 4; i++) begin
        if (clear) begin
          started[i] <= 1'b0;
          count[i] <= '0;
          has_word[i] <= 1'b0;
          write_pointer[i] <= '0;
        end else begin
          count[i] <= count_next[i];
          has_word[i] <= count_next[i] != '0;
          if (starting[i]) begin
            started[i] <= 1'b1;
            start_mfas[i] <= mfas_in[i];
          end
          if (accept[i]) begin
            write_pointer[i] <= write_pointer[i] + 8'd1;
          end
        end
        if (enter_run) begin
          skew[9*i+:9] <= count[i];
        end
      end
    end
  end

  // read pointer and frame position of the merged word
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      read_index <= '0;
      read_mfas <= '0;
    end else if (enter_run) begin
      read_pointer <= '0;
      read_index <= '0;
      read_mfas <= first_mfas[0];
    end else if (read_now) begin
      read_pointer <= read_pointer + 8'd1;
      if (read_index == LAST_WORD) begin
        read_index <= '0;
        read_mfas <= read_mfas + 8'd1;
      end else begin
        read_index <= read_index + 13'd1;
      end
    end
  end

  // read request, one copy for each instance's four macros
  logic [3:0][1:0] read_enable;
  logic [3:0][6:0] read_address;
  logic            request_valid;
  logic            request_bank;
  logic            request_flush;
  logic [12:0]     request_index;
  logic [7:0]      request_mfas;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= '0;
      read_address <= '0;
      request_valid <= 1'b0;
      request_bank <= 1'b0;
      request_flush <= 1'b1;
      request_index <= '0;
      request_mfas <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        read_enable[i][0] <= read_now && stay_run && !read_pointer[7];
        read_enable[i][1] <= read_now && stay_run && read_pointer[7];
        read_address[i] <= read_pointer[6:0];
      end
      request_valid <= read_now && stay_run;
      request_bank <= read_pointer[7];
      request_flush <= !stay_run;
      request_index <= read_index;
      request_mfas <= read_mfas;
    end
  end

  // deskew write register and buffers
  logic [3:0][1:0][127:0] read_data;

  for (genvar i = 0; i < 4; i++) begin : g_instance
    logic         write_clk;
    logic [127:0] write_word;
    logic [1:0]   write_enable;
    logic [6:0]   write_address;

    clock_gate u_write_gate (
      .clk        (clk),
      .enable     (in_valid[i] | rst),
      .test_enable(scan_en),
      .gated_clk  (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_word <= word_in[i];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_enable <= '0;
        write_address <= '0;
      end else begin
        write_enable[0] <= accept[i] && !clear && !write_pointer[i][7];
        write_enable[1] <= accept[i] && !clear && write_pointer[i][7];
        write_address <= write_pointer[i][6:0];
      end
    end

    // Each macro clock pin is clocked only on the cycle that its registered
    // enable asks for, because the macro draws its clock pin energy on every
    // edge whatever the enables.
    for (genvar b = 0; b < 2; b++) begin : g_bank
      for (genvar h = 0; h < 2; h++) begin : g_half
        logic macro_write_clk;
        logic macro_read_clk;

        clock_gate #(
          .STRONG(1'b1)
        ) u_write_clock_gate (
          .clk        (clk),
          .enable     (write_enable[b]),
          .test_enable(scan_en),
          .gated_clk  (macro_write_clk)
        );

        clock_gate #(
          .STRONG(1'b1)
        ) u_read_clock_gate (
          .clk        (clk),
          .enable     (read_enable[i][b]),
          .test_enable(scan_en),
          .gated_clk  (macro_read_clk)
        );

        sram_1r1w_128x64 u_sram (
          .write_clk    (macro_write_clk),
          .write_enable (write_enable[b]),
          .write_address(write_address),
          .write_data   (write_word[64*h+:64]),
          .read_clk     (macro_read_clk),
          .read_enable  (read_enable[i][b]),
          .read_address (read_address[i]),
          .read_data    (read_data[i][b][64*h+:64])
        );
      end
    end
  end

  // macro read stage
  logic        fetch_valid;
  logic        fetch_bank;
  logic        fetch_flush;
  logic [12:0] fetch_index;
  logic [7:0]  fetch_mfas;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      fetch_bank <= 1'b0;
      fetch_flush <= 1'b1;
      fetch_index <= '0;
      fetch_mfas <= '0;
    end else begin
      fetch_valid <= request_valid && stay_run;
      fetch_bank <= request_bank;
      fetch_flush <= request_flush || !stay_run;
      fetch_index <= request_index;
      fetch_mfas <= request_mfas;
    end
  end

  // read register
  logic read_clk;

  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (fetch_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (rst) begin
        out_word[511-128*i-:128] <= '0;
      end else begin
        out_word[511-128*i-:128] <= read_data[i][fetch_bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_flush <= 1'b1;
      out_index <= '0;
      out_mfas <= '0;
    end else begin
      out_valid <= fetch_valid && stay_run;
      out_flush <= fetch_flush || !stay_run;
      out_index <= fetch_index;
      out_mfas <= fetch_mfas;
    end
  end

endmodule
