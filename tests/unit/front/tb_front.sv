// Front-end unit bench: pix_in, line_buffer, grad_unit and grad_rows against the model's vectors
`timescale 1ns / 1ps

module tb_front;

  localparam int PIXELS = 1024 * 1024;
  localparam int EVENTS_MAX = 140000;
  localparam int PROJECTION_BEATS = 1022 * 512;

  // Clock, reset and bank sweep
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   sweep_count;
  logic sweep_busy;

  always #4 clk = ~clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count <= 512;
    end else if (sweep_count != 0) begin
      sweep_count <= sweep_count - 1;
    end
  end

  assign sweep_busy = sweep_count != 0;

  // Port and release drive
  logic [23:0] s_pix_tdata = '0;
  logic        s_pix_tvalid = 1'b0;
  logic        s_pix_tready;
  logic        s_pix_tuser = 1'b0;
  logic        s_pix_tlast = 1'b0;
  logic [1:0]  edge_release = '0;
  logic [1:0]  star_release = '0;
  logic [31:0] sun = '0;

  // Pixel input
  logic        beat_valid;
  logic [23:0] beat_data;
  logic [8:0]  beat_col;
  logic [9:0]  beat_row;
  logic        beat_sof;
  logic        beat_buf;
  logic        beat_end;
  logic        beat_end_error;
  logic        end_buf;
  logic [15:0] end_number;
  logic [15:0] frames_dropped;

  pix_in u_pix_in (
      .clk(clk),
      .rst_n(rst_n),
      .s_pix_tdata(s_pix_tdata),
      .s_pix_tvalid(s_pix_tvalid),
      .s_pix_tready(s_pix_tready),
      .s_pix_tuser(s_pix_tuser),
      .s_pix_tlast(s_pix_tlast),
      .sweep_busy(sweep_busy),
      .edge_release(edge_release),
      .star_release(star_release),
      .beat_valid(beat_valid),
      .beat_data(beat_data),
      .beat_col(beat_col),
      .beat_row(beat_row),
      .beat_sof(beat_sof),
      .beat_buf(beat_buf),
      .beat_end(beat_end),
      .beat_end_error(beat_end_error),
      .end_buf(end_buf),
      .end_number(end_number),
      .frames_dropped(frames_dropped)
  );

  // Line buffer
  logic        win_valid;
  logic [23:0] win_top;
  logic [23:0] win_mid;
  logic [23:0] win_bot;
  logic [8:0]  win_col;
  logic [9:0]  win_row;
  logic        win_sof;
  logic        win_buf;
  logic        win_end;
  logic        win_end_error;
  logic        lb0_enable;
  logic        lb0_write;
  logic [7:0]  lb0_address;
  logic [47:0] lb0_write_data;
  logic [47:0] lb0_read_data;
  logic        lb1_enable;
  logic        lb1_write;
  logic [7:0]  lb1_address;
  logic [47:0] lb1_write_data;
  logic [47:0] lb1_read_data;

  line_buffer u_line_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(beat_valid),
      .in_data(beat_data),
      .in_col(beat_col),
      .in_row(beat_row),
      .in_sof(beat_sof),
      .in_buf(beat_buf),
      .in_end(beat_end),
      .in_end_error(beat_end_error),
      .out_valid(win_valid),
      .out_top(win_top),
      .out_mid(win_mid),
      .out_bot(win_bot),
      .out_col(win_col),
      .out_row(win_row),
      .out_sof(win_sof),
      .out_buf(win_buf),
      .out_end(win_end),
      .out_end_error(win_end_error),
      .lb0_enable(lb0_enable),
      .lb0_write(lb0_write),
      .lb0_address(lb0_address),
      .lb0_write_data(lb0_write_data),
      .lb0_read_data(lb0_read_data),
      .lb1_enable(lb1_enable),
      .lb1_write(lb1_write),
      .lb1_address(lb1_address),
      .lb1_write_data(lb1_write_data),
      .lb1_read_data(lb1_read_data)
  );

  sram_sp #(.WORDS(256), .BITS(48)) u_lb0 (
      .clk(clk),
      .test_mode(1'b0),
      .enable(lb0_enable),
      .write(lb0_write),
      .address(lb0_address),
      .write_data(lb0_write_data),
      .read_data(lb0_read_data)
  );

  sram_sp #(.WORDS(256), .BITS(48)) u_lb1 (
      .clk(clk),
      .test_mode(1'b0),
      .enable(lb1_enable),
      .write(lb1_write),
      .address(lb1_address),
      .write_data(lb1_write_data),
      .read_data(lb1_read_data)
  );

  // Gradient projection
  logic        proj_valid;
  logic [31:0] proj_data;
  logic [8:0]  proj_col;
  logic [9:0]  proj_row;
  logic        proj_sof;
  logic        proj_buf;
  logic        proj_end;
  logic        proj_end_error;

  grad_unit u_grad_unit (
      .clk(clk),
      .rst_n(rst_n),
      .sun(sun),
      .in_valid(win_valid),
      .in_top(win_top),
      .in_mid(win_mid),
      .in_bot(win_bot),
      .in_col(win_col),
      .in_row(win_row),
      .in_sof(win_sof),
      .in_buf(win_buf),
      .in_end(win_end),
      .in_end_error(win_end_error),
      .out_valid(proj_valid),
      .out_data(proj_data),
      .out_col(proj_col),
      .out_row(proj_row),
      .out_sof(proj_sof),
      .out_buf(proj_buf),
      .out_end(proj_end),
      .out_end_error(proj_end_error)
  );

  // Gradient rows
  logic        nms_valid;
  logic [31:0] nms_top;
  logic [31:0] nms_mid;
  logic [31:0] nms_bot;
  logic [8:0]  nms_col;
  logic [9:0]  nms_row;
  logic        nms_sof;
  logic        nms_buf;
  logic        nms_end;
  logic        nms_end_error;
  logic        grb0_enable;
  logic        grb0_write;
  logic [7:0]  grb0_address;
  logic [63:0] grb0_write_data;
  logic [63:0] grb0_read_data;
  logic        grb1_enable;
  logic        grb1_write;
  logic [7:0]  grb1_address;
  logic [63:0] grb1_write_data;
  logic [63:0] grb1_read_data;

  grad_rows u_grad_rows (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(proj_valid),
      .in_data(proj_data),
      .in_col(proj_col),
      .in_row(proj_row),
      .in_sof(proj_sof),
      .in_buf(proj_buf),
      .in_end(proj_end),
      .in_end_error(proj_end_error),
      .out_valid(nms_valid),
      .out_top(nms_top),
      .out_mid(nms_mid),
      .out_bot(nms_bot),
      .out_col(nms_col),
      .out_row(nms_row),
      .out_sof(nms_sof),
      .out_buf(nms_buf),
      .out_end(nms_end),
      .out_end_error(nms_end_error),
      .grb0_enable(grb0_enable),
      .grb0_write(grb0_write),
      .grb0_address(grb0_address),
      .grb0_write_data(grb0_write_data),
      .grb0_read_data(grb0_read_data),
      .grb1_enable(grb1_enable),
      .grb1_write(grb1_write),
      .grb1_address(grb1_address),
      .grb1_write_data(grb1_write_data),
      .grb1_read_data(grb1_read_data)
  );

  sram_sp #(.WORDS(256), .BITS(64)) u_grb0 (
      .clk(clk),
      .test_mode(1'b0),
      .enable(grb0_enable),
      .write(grb0_write),
      .address(grb0_address),
      .write_data(grb0_write_data),
      .read_data(grb0_read_data)
  );

  sram_sp #(.WORDS(256), .BITS(64)) u_grb1 (
      .clk(clk),
      .test_mode(1'b0),
      .enable(grb1_enable),
      .write(grb1_write),
      .address(grb1_address),
      .write_data(grb1_write_data),
      .read_data(grb1_read_data)
  );

  // Frame markers at every stage
  int              starts[4];
  int              ends[4];
  int              marker_faults[4];
  longint unsigned signatures[4];

  stream_monitor #(.NAME("pixel")) u_pixel_monitor (
      .clk(clk),
      .rst_n(rst_n),
      .valid(beat_valid),
      .sof(beat_sof),
      .frame_end(beat_end),
      .end_error(beat_end_error),
      .store(beat_buf),
      .starts(starts[0]),
      .ends(ends[0]),
      .faults(marker_faults[0]),
      .signature(signatures[0])
  );

  stream_monitor #(.NAME("window")) u_window_monitor (
      .clk(clk),
      .rst_n(rst_n),
      .valid(win_valid),
      .sof(win_sof),
      .frame_end(win_end),
      .end_error(win_end_error),
      .store(win_buf),
      .starts(starts[1]),
      .ends(ends[1]),
      .faults(marker_faults[1]),
      .signature(signatures[1])
  );

  stream_monitor #(.NAME("projection")) u_projection_monitor (
      .clk(clk),
      .rst_n(rst_n),
      .valid(proj_valid),
      .sof(proj_sof),
      .frame_end(proj_end),
      .end_error(proj_end_error),
      .store(proj_buf),
      .starts(starts[2]),
      .ends(ends[2]),
      .faults(marker_faults[2]),
      .signature(signatures[2])
  );

  stream_monitor #(.NAME("rows")) u_rows_monitor (
      .clk(clk),
      .rst_n(rst_n),
      .valid(nms_valid),
      .sof(nms_sof),
      .frame_end(nms_end),
      .end_error(nms_end_error),
      .store(nms_buf),
      .starts(starts[3]),
      .ends(ends[3]),
      .faults(marker_faults[3]),
      .signature(signatures[3])
  );

  // Vectors
  logic [11:0] image[PIXELS];
  logic [15:0] projection_a[PIXELS];
  logic [15:0] projection_b[PIXELS];
  logic [31:0] suns[3];
  logic [63:0] script[64];
  logic [63:0] events[EVENTS_MAX + 1];
  string       data_dir;

  initial begin
    if (!$value$plusargs("data=%s", data_dir)) begin
      $fatal(1, "tb_front: no +data= folder");
    end
    $readmemh({data_dir, "/image.hex"}, image);
    $readmemh({data_dir, "/projection_a.hex"}, projection_a);
    $readmemh({data_dir, "/projection_b.hex"}, projection_b);
    $readmemh({data_dir, "/suns.hex"}, suns);
    $readmemh({data_dir, "/script.hex"}, script);
    $readmemh({data_dir, "/events.hex"}, events);
  end

  function automatic logic [23:0] pattern(int row, int col);
    logic [11:0] low;
    logic [11:0] high;
    low = 12'((row * 7 + col * 13) % 4096);
    high = 12'((row * 11 + col * 5 + 1234) % 4096);
    return {high, low};
  endfunction

  function automatic logic [23:0] pixel_pair(int kind, int row, int col);
    if (kind == 0) begin
      return pattern(row, col);
    end
    return {image[row * 1024 + 2 * col + 1], image[row * 1024 + 2 * col]};
  endfunction

  function automatic logic [31:0] projection_pair(int kind, int row, int col);
    if (kind == 1) begin
      return {projection_a[row * 1024 + 2 * col + 1], projection_a[row * 1024 + 2 * col]};
    end
    return {projection_b[row * 1024 + 2 * col + 1], projection_b[row * 1024 + 2 * col]};
  endfunction

  // Port driver
  logic [31:0] gap_state = 32'h1234_5678;
  int          port_col;
  int          port_row;
  int          beats_offered;
  int          handshakes;

  function automatic int next_gap();
    gap_state = {gap_state[30:0], gap_state[31] ^ gap_state[21] ^ gap_state[1] ^ gap_state[0]};
    return gap_state[1:0] == 2'b00 ? int'(gap_state[3:2]) + 1 : 0;
  endfunction

  // The bench drives on the falling edge. s_pix_tready is a register, so its value there is the one that the
  // next rising edge sees.
  task automatic offer_beat(input logic [23:0] data, input logic user, input logic last);
    logic taken;
    s_pix_tdata = data;
    s_pix_tuser = user;
    s_pix_tlast = last;
    s_pix_tvalid = 1'b1;
    do begin
      taken = s_pix_tready;
      @(negedge clk);
    end while (!taken);
    beats_offered++;
    s_pix_tvalid = 1'b0;
    s_pix_tdata = gap_state[23:0];
    s_pix_tuser = gap_state[24];
    s_pix_tlast = gap_state[25];
  endtask

  task automatic pulse_release(input logic [3:0] mask, input int delay);
    repeat (delay - 1) @(negedge clk);
    edge_release = mask[3:2];
    star_release = mask[1:0];
    @(negedge clk);
    edge_release = '0;
    star_release = '0;
  endtask

  task automatic run_burst(input logic [63:0] command);
    int          beats;
    logic        user;
    logic        flip_valid;
    int          kind;
    logic        gaps;
    logic        every;
    logic        release_every;
    logic [3:0]  mask;
    int          delay;
    int          flip;
    logic [23:0] data;
    logic        last;

    beats = int'(command[59:40]);
    user = command[39];
    flip_valid = command[38];
    kind = int'(command[37:34]);
    gaps = command[33];
    mask = command[32:29];
    delay = int'(command[28:26]);
    every = command[25];
    release_every = command[24];
    flip = int'(command[19:0]);

    for (int i = 0; i < beats; i++) begin
      if (gaps && i > 0) begin
        repeat (next_gap()) begin
          s_pix_tdata = gap_state[31:8];
          s_pix_tuser = gap_state[5];
          s_pix_tlast = gap_state[6];
          @(negedge clk);
        end
      end
      if ((i == 0 && user) || every) begin
        port_col = 0;
        port_row = 0;
      end
      data = pixel_pair(kind, port_row, port_col);
      last = (port_col == 511) ^ (flip_valid && i == flip);
      if ((i == 0 && delay == 0) || release_every) begin
        edge_release = release_every ? 2'b11 : mask[3:2];
        star_release = release_every ? 2'b11 : mask[1:0];
      end
      offer_beat(data, (user && i == 0) || every, last);
      if ((i == 0 && delay == 0) || release_every) begin
        edge_release = '0;
        star_release = '0;
      end
      if (i == 0 && delay > 0 && mask != 0) begin
        fork
          pulse_release(mask, delay);
        join_none
      end
      port_col = (port_col + 1) % 512;
      if (port_col == 0) begin
        port_row = (port_row + 1) % 1024;
      end
    end
  endtask

  // Faults outside the stream monitors
  int faults = 0;

  task automatic fault(input string message);
    $display("fault at %0t: %s", $time, message);
    faults++;
  endtask

  // Latency: handshake cycle of every beat of the first two frames, by position
  longint cycle = 0;
  int     port_frames = 0;
  longint port_cycles[2][PIXELS / 2];
  longint latency_min[4];
  longint latency_max[4];

  initial begin
    for (int s = 0; s < 4; s++) begin
      latency_min[s] = 1 << 30;
      latency_max[s] = 0;
    end
  end

  function automatic void measure(int stage, int frame, int row, int col);
    longint delay;
    if (frame < 2) begin
      delay = cycle - port_cycles[frame][row * 512 + col];
      latency_min[stage] = delay < latency_min[stage] ? delay : latency_min[stage];
      latency_max[stage] = delay > latency_max[stage] ? delay : latency_max[stage];
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (s_pix_tvalid && s_pix_tready) begin
      if (s_pix_tuser) begin
        port_frames++;
      end
      if (port_frames >= 1 && port_frames <= 2) begin
        port_cycles[port_frames - 1][port_row * 512 + port_col] = cycle;
      end
      handshakes++;
    end
    if (s_pix_tready && (!rst_n || sweep_busy)) begin
      fault("s_pix_tready high in reset or during the sweep");
    end
  end

  // Pixel input events against the acceptance model
  int event_index = 0;
  int frame_kinds[$];
  int pixel_expected_col;
  int pixel_expected_row;

  always @(posedge clk) begin
    if (rst_n) begin
      if (beat_end) begin
        logic [63:0] expected;
        logic [63:0] seen;
        int          beats;
        beats = pixel_expected_row * 512 + pixel_expected_col + (beat_valid && !beat_sof ? 1 : 0);
        expected = events[1 + event_index];
        seen = {4'd2, 7'd0, beat_end_error, 3'd0, end_buf, 12'd0, 20'(beats), end_number};
        if (event_index >= int'(events[0])) begin
          fault($sformatf("unexpected end %h", seen));
        end else if (seen != expected) begin
          fault($sformatf("end %h, expected %h", seen, expected));
        end
        event_index++;
      end
      if (beat_valid && beat_sof) begin
        logic [63:0] expected;
        expected = events[1 + event_index];
        if (event_index >= int'(events[0]) || expected[63:60] != 4'd1 || expected[48] != beat_buf) begin
          fault($sformatf("start with store %0d, expected event %h", beat_buf, expected));
        end
        frame_kinds.push_back(int'(expected[59:56]));
        sun <= suns[expected[57:56]];
        event_index++;
        pixel_expected_col = 0;
        pixel_expected_row = 0;
      end
      if (beat_valid) begin
        measure(0, frame_kinds.size() - 1, int'(beat_row), int'(beat_col));
        if (int'(beat_col) != pixel_expected_col || int'(beat_row) != pixel_expected_row) begin
          fault($sformatf("pixel beat at %0d,%0d, expected %0d,%0d", beat_row, beat_col,
                          pixel_expected_row, pixel_expected_col));
        end
        pixel_expected_col = (pixel_expected_col + 1) % 512;
        if (pixel_expected_col == 0) begin
          pixel_expected_row++;
        end
      end
    end
  end

  // Windows
  int window_frames = 0;
  int window_kind;
  int window_checks = 0;

  always @(posedge clk) begin
    if (rst_n && win_valid) begin
      if (win_sof) begin
        window_kind = frame_kinds[window_frames];
        window_frames++;
      end
      if (win_bot != pixel_pair(window_kind, int'(win_row), int'(win_col))) begin
        fault($sformatf("window bottom at %0d,%0d", win_row, win_col));
      end
      if (win_row >= 1 && win_mid != pixel_pair(window_kind, int'(win_row) - 1, int'(win_col))) begin
        fault($sformatf("window middle at %0d,%0d", win_row, win_col));
      end
      if (win_row >= 2 && win_top != pixel_pair(window_kind, int'(win_row) - 2, int'(win_col))) begin
        fault($sformatf("window top at %0d,%0d", win_row, win_col));
      end
      measure(1, window_frames - 1, int'(win_row), int'(win_col));
      window_checks++;
    end
  end

  // Projections against the model, in raster order
  int projection_frames = 0;
  int projection_kind;
  int projection_next;
  int projection_checks = 0;
  int projection_beats_last = 0;

  always @(posedge clk) begin
    if (rst_n && proj_valid) begin
      if (proj_sof) begin
        projection_kind = frame_kinds[projection_frames];
        projection_frames++;
        projection_next = 1024 / 2;
        projection_beats_last = 0;
      end
      if (int'(proj_row) * 512 + int'(proj_col) != projection_next) begin
        fault($sformatf("projection beat at %0d,%0d out of order", proj_row, proj_col));
      end
      projection_next++;
      projection_beats_last++;
      measure(2, projection_frames - 1, int'(proj_row) + 1, proj_col == 9'd511 ? 511 : int'(proj_col) + 1);
      if (projection_kind != 0) begin
        logic [31:0] expected;
        expected = projection_pair(projection_kind, int'(proj_row), int'(proj_col));
        if (proj_data != expected) begin
          fault($sformatf("projection at %0d,%0d: %h, expected %h", proj_row, proj_col, proj_data, expected));
        end
        projection_checks++;
      end
    end
  end

  // Gradient rows against the model
  int rows_frames = 0;
  int rows_kind;
  int rows_next;
  int rows_checks = 0;

  always @(posedge clk) begin
    if (rst_n && nms_valid) begin
      if (nms_sof) begin
        rows_kind = frame_kinds[rows_frames];
        rows_frames++;
        rows_next = 0;
      end
      if (int'(nms_row) * 512 + int'(nms_col) != rows_next) begin
        fault($sformatf("row beat at %0d,%0d out of order", nms_row, nms_col));
      end
      rows_next++;
      measure(3, rows_frames - 1, int'(nms_row) + 2, nms_col == 9'd511 ? 511 : int'(nms_col) + 1);
      if (rows_kind != 0) begin
        if (nms_bot != projection_pair(rows_kind, int'(nms_row) + 1, int'(nms_col))) begin
          fault($sformatf("rows bottom at %0d,%0d", nms_row, nms_col));
        end
        if (nms_row >= 1 && nms_mid != projection_pair(rows_kind, int'(nms_row), int'(nms_col))) begin
          fault($sformatf("rows middle at %0d,%0d", nms_row, nms_col));
        end
        if (nms_row >= 2 && nms_top != projection_pair(rows_kind, int'(nms_row) - 1, int'(nms_col))) begin
          fault($sformatf("rows top at %0d,%0d", nms_row, nms_col));
        end
        rows_checks++;
      end
    end
  end

  // Script
  initial begin
    int   pc;
    logic done;

    pc = 0;
    done = 1'b0;
    beats_offered = 0;
    handshakes = 0;
    port_col = 0;
    port_row = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    while (!done) begin
      logic [63:0] command;
      command = script[pc];
      pc++;
      case (command[63:60])
        4'd1: run_burst(command);
        4'd2: repeat (int'(command[31:0])) @(negedge clk);
        4'd3: begin
          rst_n = 1'b0;
          repeat (int'(command[31:0])) @(negedge clk);
          rst_n = 1'b1;
        end
        4'd4: begin
          while (!s_pix_tready) begin
            @(negedge clk);
          end
        end
        4'd5: begin
          if (frames_dropped != command[15:0]) begin
            fault($sformatf("frames dropped %0d, expected %0d", frames_dropped, command[15:0]));
          end
        end
        default: done = 1'b1;
      endcase
    end

    // Results
    if (event_index != int'(events[0])) begin
      fault($sformatf("%0d of %0d events seen", event_index, events[0]));
    end
    if (handshakes != beats_offered) begin
      fault($sformatf("%0d handshakes for %0d beats", handshakes, beats_offered));
    end
    for (int s = 1; s < 4; s++) begin
      if (starts[s] != starts[0] || ends[s] != ends[0] || signatures[s] != signatures[0]) begin
        fault($sformatf("stage %0d markers: %0d starts, %0d ends; pixel input %0d, %0d", s, starts[s], ends[s],
                        starts[0], ends[0]));
      end
      faults += marker_faults[s];
    end
    faults += marker_faults[0];
    if (projection_checks != 3 * PROJECTION_BEATS || rows_checks != 3 * PROJECTION_BEATS) begin
      fault($sformatf("%0d projection and %0d row beats checked, expected %0d each", projection_checks,
                      rows_checks, 3 * PROJECTION_BEATS));
    end
    $display("front bench: latency in cycles from the port handshake of a beat (for projections, of the beat that completes it)");
    $display("  pixel beat %0d to %0d, window %0d to %0d, projection %0d to %0d, gradient rows %0d to %0d",
             latency_min[0], latency_max[0], latency_min[1], latency_max[1], latency_min[2], latency_max[2],
             latency_min[3], latency_max[3]);
    $display("front bench: %0d beats, %0d frames started, %0d ended, %0d window, %0d projection and %0d row beats checked",
             beats_offered, starts[0], ends[0], window_checks, projection_checks, rows_checks);
    if (faults != 0) begin
      $fatal(1, "front bench: FAIL, %0d faults", faults);
    end
    $display("front bench: PASS");
    $finish;
  end

endmodule
