// Result packet builder.
// We take every fit result at once. When no packet is being sent we capture its fields, send the fourteen
// header words and then read the frame's star-list half one entry at a time, two words an entry, releasing the
// half when the last word has entered the crossing FIFO. A result that comes while a packet is under way, or
// while the link side is in reset, is dropped, counted and its half released at once.
module res_packer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         link_reset,
    input  logic         scan_en,
    input  logic         result_valid,
    output logic         result_ready,
    input  logic [15:0]  result_frame,
    input  logic         result_buf,
    input  logic [31:0]  result_status,
    input  logic [15:0]  result_dropped,
    input  logic [95:0]  result_position,
    input  logic [191:0] result_normal,
    input  logic         star_done,
    input  logic         star_done_half,
    input  logic [7:0]   star_done_count,
    input  logic [15:0]  star_done_dropped,
    output logic         star_read_request,
    output logic [7:0]   star_read_address,
    input  logic [63:0]  star_read_data,
    input  logic         star_read_valid,
    input  logic [15:0]  frames_dropped,
    output logic         word_valid,
    input  logic         word_ready,
    output logic [31:0]  word_data,
    output logic         word_last,
    output logic [1:0]   star_release
);

  localparam logic [7:0] RESULT_TYPE = 8'h52;
  localparam int HEADER_WORDS = 14;

  assign result_ready = 1'b1;

  // Star-list summary of each half
  logic [1:0][7:0]  half_count_q;
  logic [1:0][15:0] half_dropped_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_count_q <= '0;
      half_dropped_q <= '0;
    end else if (star_done) begin
      half_count_q[star_done_half] <= star_done_count;
      half_dropped_q[star_done_half] <= star_done_dropped;
    end
  end

  // Take or drop
  logic       busy_q;
  logic       finish;
  logic       start;
  logic       drop;
  logic       abandon;
  logic [7:0] packets_dropped_q;

  assign start = result_valid & ~link_reset & (~busy_q | finish);
  assign drop = result_valid & ~start;
  assign abandon = link_reset & busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packets_dropped_q <= '0;
    end else if (drop & (packets_dropped_q != 8'hFF)) begin
      packets_dropped_q <= packets_dropped_q + 8'd1;
    end
  end

  // Captured fields
  logic         capture_clk;
  logic         packet_half_q;
  logic [15:0]  frame_q;
  logic [15:0]  frames_dropped_q;
  logic [16:0]  status_q;
  logic [15:0]  candidates_dropped_q;
  logic [15:0]  stars_dropped_q;
  logic [95:0]  position_q;
  logic [191:0] normal_q;
  logic [7:0]   star_count_q;
  logic [7:0]   packets_dropped_seen_q;

  clock_gate u_capture_gate (
      .clk(clk),
      .enable(start),
      .test_enable(scan_en),
      .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_half_q <= 1'b0;
      frame_q <= '0;
      frames_dropped_q <= '0;
      status_q <= '0;
      candidates_dropped_q <= '0;
      stars_dropped_q <= '0;
      position_q <= '0;
      normal_q <= '0;
      star_count_q <= '0;
      packets_dropped_seen_q <= '0;
    end else begin
      packet_half_q <= result_buf;
      frame_q <= result_frame;
      frames_dropped_q <= frames_dropped;
      status_q <= result_status[16:0];
      candidates_dropped_q <= result_dropped;
      stars_dropped_q <= half_dropped_q[result_buf];
      position_q <= result_position;
      normal_q <= result_normal;
      star_count_q <= half_count_q[result_buf];
      packets_dropped_seen_q <= packets_dropped_q;
    end
  end

  // Header words
  logic [3:0]  header_index_q;
  logic [31:0] header_word;
  logic [15:0] payload_length;

  assign payload_length = 16'd13 + {7'd0, star_count_q, 1'b0};

  always_comb begin
    case (header_index_q)
      4'd0: header_word = {RESULT_TYPE, 8'h00, payload_length};
      4'd1: header_word = {frames_dropped_q, frame_q};
      4'd2: header_word = {15'd0, status_q};
      4'd3: header_word = {stars_dropped_q, candidates_dropped_q};
      4'd4: header_word = position_q[31:0];
      4'd5: header_word = position_q[63:32];
      4'd6: header_word = position_q[95:64];
      4'd7: header_word = normal_q[31:0];
      4'd8: header_word = normal_q[63:32];
      4'd9: header_word = normal_q[95:64];
      4'd10: header_word = normal_q[127:96];
      4'd11: header_word = normal_q[159:128];
      4'd12: header_word = normal_q[191:160];
      default: header_word = {16'd0, packets_dropped_seen_q, star_count_q};
    endcase
  end

  // Star-list readout
  logic        header_q;
  logic        stars_q;
  logic [7:0]  request_index_q;
  logic [2:0]  read_wait_q;
  logic        read_due;
  logic        entry_valid_q;
  logic        entry_second_q;
  logic        entry_clk;
  logic [63:0] entry_q;
  logic        entry_capture;

  // A request is answered exactly three cycles later, or refused without an answer when a star write takes the
  // port. A missing answer therefore repeats the request for the same entry.
  assign read_due = read_wait_q[2];
  assign entry_capture = read_due & star_read_valid & stars_q;
  assign star_read_request = stars_q & ~link_reset & ~entry_valid_q & (request_index_q != star_count_q)
      & ~(|read_wait_q[1:0]) & ~(read_due & star_read_valid);
  assign star_read_address = {packet_half_q, request_index_q[6:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait_q <= '0;
    end else begin
      read_wait_q <= {read_wait_q[1:0], star_read_request};
    end
  end

  clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_capture),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_q <= star_read_data;
  end

  // Output word
  logic        word_valid_q;
  logic        word_last_q;
  logic [31:0] word_data_q;
  logic        word_free;
  logic        header_load;
  logic        header_end;
  logic        entry_load;
  logic        entry_last;

  assign word_free = ~word_valid_q | word_ready;
  assign header_load = header_q & word_free;
  assign header_end = header_index_q == 4'(HEADER_WORDS - 1);
  assign entry_load = entry_valid_q & word_free;
  assign entry_last = entry_second_q & (request_index_q == star_count_q);
  assign finish = word_valid_q & word_ready & word_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      header_q <= 1'b0;
      stars_q <= 1'b0;
      header_index_q <= '0;
      request_index_q <= '0;
      entry_valid_q <= 1'b0;
      entry_second_q <= 1'b0;
      word_valid_q <= 1'b0;
      word_last_q <= 1'b0;
      word_data_q <= '0;
    end else if (link_reset) begin
      busy_q <= 1'b0;
      header_q <= 1'b0;
      stars_q <= 1'b0;
      entry_valid_q <= 1'b0;
      word_valid_q <= 1'b0;
    end else if (start) begin
      busy_q <= 1'b1;
      header_q <= 1'b1;
      stars_q <= 1'b0;
      header_index_q <= '0;
      request_index_q <= '0;
      entry_valid_q <= 1'b0;
      entry_second_q <= 1'b0;
      word_valid_q <= 1'b0;
    end else begin
      if (finish) begin
        busy_q <= 1'b0;
        stars_q <= 1'b0;
      end

      if (entry_capture) begin
        request_index_q <= request_index_q + 8'd1;
        entry_valid_q <= 1'b1;
        entry_second_q <= 1'b0;
      end

      // Fourteen header words, then two words an entry
      if (header_load) begin
        word_valid_q <= 1'b1;
        word_data_q <= header_word;
        word_last_q <= header_end & (star_count_q == 8'd0);
        header_index_q <= header_index_q + 4'd1;
        if (header_end) begin
          header_q <= 1'b0;
          stars_q <= star_count_q != 8'd0;
        end
      end else if (entry_load) begin
        word_valid_q <= 1'b1;
        word_data_q <= entry_second_q ? entry_q[31:0] : entry_q[63:32];
        word_last_q <= entry_last;
        entry_second_q <= ~entry_second_q;
        if (entry_second_q) begin
          entry_valid_q <= 1'b0;
        end
      end else if (word_ready) begin
        word_valid_q <= 1'b0;
      end
    end
  end

  assign word_valid = word_valid_q;
  assign word_data = word_data_q;
  assign word_last = word_last_q;

  // Release of the star-list halves
  logic [1:0] release_q;
  logic [1:0] release_next;

  always_comb begin
    release_next = '0;
    if (finish | abandon) begin
      release_next[packet_half_q] = 1'b1;
    end
    if (drop) begin
      release_next[result_buf] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_q <= '0;
    end else begin
      release_q <= release_next;
    end
  end

  assign star_release = release_q;

endmodule
