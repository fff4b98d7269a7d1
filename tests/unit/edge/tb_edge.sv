// Unit bench: edge_unit and four edge_bank instances on the kit's SRAM models, against the model's edge lists
`timescale 1ns / 1ps

module tb_edge;

  localparam int PIXELS = 1024 * 1024;
  localparam int FRAMES_MAX = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.1665 clk = ~clk;

  // Stream into the edge unit
  logic         in_valid = 1'b0;
  logic [31:0]  in_top = '0;
  logic [31:0]  in_mid = '0;
  logic [31:0]  in_bot = '0;
  logic [8:0]   in_col = '0;
  logic [9:0]   in_row = '0;
  logic         in_sof = 1'b0;
  logic         in_buf = 1'b0;
  logic         in_end = 1'b0;
  logic         in_end_error = 1'b0;
  logic [63:0]  sun = '0;
  logic [15:0]  threshold = '0;

  logic         cand_buf;
  logic [1:0]   cand_valid;
  logic [1:0]   cand_ready;
  logic [17:0]  cand_address;
  logic [127:0] cand_word;
  logic [3:0]   bank_busy;
  logic         done;
  logic         done_buf;
  logic         done_error;
  logic [15:0]  done_dropped;

  edge_unit u_edge_unit (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .sun(sun),
      .threshold(threshold),
      .in_valid(in_valid),
      .in_top(in_top),
      .in_mid(in_mid),
      .in_bot(in_bot),
      .in_col(in_col),
      .in_row(in_row),
      .in_sof(in_sof),
      .in_buf(in_buf),
      .in_end(in_end),
      .in_end_error(in_end_error),
      .cand_buf(cand_buf),
      .cand_valid(cand_valid),
      .cand_ready(cand_ready),
      .cand_address(cand_address),
      .cand_word(cand_word),
      .bank_busy(bank_busy),
      .done(done),
      .done_buf(done_buf),
      .done_error(done_error),
      .done_dropped(done_dropped)
  );

  // Banks and macros, wired as at the top level
  logic [3:0]   bank_ready;
  logic [3:0]   fit_request = '0;
  logic         fit_write = 1'b0;
  logic [8:0]   fit_address = '0;
  logic [63:0]  fit_write_data = '0;
  logic [255:0] fit_read_data;
  logic [3:0]   fit_read_valid;
  logic [3:0]   sweep_start = '0;
  logic [3:0]   sweep_busy;
  logic [3:0]   bank_write_seen;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam int PARITY = bank % 2;
    localparam logic BUFFER = 1'(bank / 2);

    logic        mem_clk;
    logic        mem_enable;
    logic        mem_write;
    logic [8:0]  mem_address;
    logic [63:0] mem_write_data;
    logic [63:0] mem_read_data;

    edge_bank u_edge_bank (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .cand_valid(cand_valid[PARITY] & (cand_buf == BUFFER)),
        .cand_ready(bank_ready[bank]),
        .cand_address(cand_address[PARITY*9+:9]),
        .cand_word(cand_word[PARITY*64+:64]),
        .busy(bank_busy[bank]),
        .fit_request(fit_request[bank]),
        .fit_write(fit_write),
        .fit_address(fit_address),
        .fit_write_data(fit_write_data),
        .fit_read_data(fit_read_data[bank*64+:64]),
        .fit_read_valid(fit_read_valid[bank]),
        .sweep_start(sweep_start[bank]),
        .sweep_busy(sweep_busy[bank]),
        .mem_clk(mem_clk),
        .mem_enable(mem_enable),
        .mem_write(mem_write),
        .mem_address(mem_address),
        .mem_write_data(mem_write_data),
        .mem_read_data(mem_read_data)
    );

    sram_sp #(.WORDS(512), .BITS(64)) u_el (
        .clk(mem_clk),
        .test_mode(1'b0),
        .enable(mem_enable),
        .write(mem_write),
        .address(mem_address),
        .write_data(mem_write_data),
        .read_data(mem_read_data)
    );

    assign bank_write_seen[bank] = mem_enable & mem_write;
  end

  assign cand_ready[0] = cand_buf ? bank_ready[2] : bank_ready[0];
  assign cand_ready[1] = cand_buf ? bank_ready[3] : bank_ready[1];

  // Case data
  logic [15:0] proj [PIXELS];
  logic [31:0] parameters [1 + 4 * FRAMES_MAX];
  logic [63:0] expected [1025 * FRAMES_MAX];
  string       case_dir;
  int          frames;
  int          gaps;
  int          passed = 0;
  int          failed = 0;
  longint      cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input string what, input bit ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("tb_edge: FAIL %s", what);
    end
  endtask

  // Row 0 is never written upstream, so it is driven with noise that the unit must ignore.
  function automatic logic [31:0] sample_pair(input int row, input int column);
    if (row <= 0) begin
      return $urandom;
    end
    return {proj[row * 1024 + 2 * column + 1], proj[row * 1024 + 2 * column]};
  endfunction

  // Done pulses and the last bank write before each
  int     done_count = 0;
  logic   done_bufs [FRAMES_MAX];
  logic   done_errors [FRAMES_MAX];
  int     done_drops [FRAMES_MAX];
  longint done_cycles [FRAMES_MAX];
  longint last_write_cycles [FRAMES_MAX];
  longint last_beat_cycles [FRAMES_MAX];
  longint last_write = 0;

  always @(posedge clk) begin
    if (|bank_write_seen) begin
      last_write <= cycle;
    end
    if (done) begin
      if (done_count < FRAMES_MAX) begin
        done_bufs[done_count] = done_buf;
        done_errors[done_count] = done_error;
        done_drops[done_count] = int'(done_dropped);
        done_cycles[done_count] = cycle;
        last_write_cycles[done_count] = last_write;
      end
      done_count++;
    end
  end

  // Stream one frame, beats back to back unless gaps are asked for
  task automatic stream_frame(input int frame);
    sun = {16'd0, parameters[2 + 4 * frame][15:0], parameters[1 + 4 * frame]};
    threshold = parameters[3 + 4 * frame][15:0];
    for (int row = 0; row < 1022; row++) begin
      for (int column = 0; column < 512; column++) begin
        while (gaps > 0 && $urandom_range(99) < gaps) begin
          in_valid = 1'b0;
          in_sof = 1'b0;
          in_end = 1'b0;
          @(negedge clk);
        end
        in_valid = 1'b1;
        in_top = sample_pair(row - 1, column);
        in_mid = sample_pair(row, column);
        in_bot = sample_pair(row + 1, column);
        in_col = 9'(column);
        in_row = 10'(row);
        in_sof = (row == 0) && (column == 0);
        in_buf = parameters[4 + 4 * frame][0];
        in_end = (row == 1021) && (column == 511);
        in_end_error = 1'b0;
        if (in_end) begin
          last_beat_cycles[frame] = cycle;
        end
        @(negedge clk);
      end
    end
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_end = 1'b0;
  endtask

  // Core reset in the low phase of the clock
  // Each try streams 12 rows of noise around 200 at threshold 0, so that about a third of the beats bring a
  // candidate, and cuts the frame on the first beat of row 12. The reset is asserted 1 ns after a falling edge,
  // from 12 cycles before the cut beat is taken to 3 cycles after it, as a reset 0 to 15 cycles after a cut at
  // the pixel port lands here behind the gradient path. It is released at a falling edge after 64 ns, and the
  // sweep after it must end before the next try.
  int reset_tries;
  int tries_in_divider = 0;

  function automatic logic [31:0] noise_pair();
    return {16'(200 + $urandom_range(39)), 16'(200 + $urandom_range(39))};
  endfunction

  function automatic int dividers_busy();
    int stages;
    stages = 0;
    for (int step = 0; step < 5; step++) begin
      stages += int'(u_edge_unit.u_even_offset.stage_candidate[step]);
      stages += int'(u_edge_unit.u_odd_offset.stage_candidate[step]);
    end
    return stages;
  endfunction

  task automatic reset_while_low(input int offset);
    int beats;
    int stages;
    beats = 12 * 512 + 1;
    sun = {16'd0, parameters[2][15:0], parameters[1]};
    threshold = '0;
    for (int beat = 0; beat < beats + offset; beat++) begin
      if (beat < beats) begin
        in_valid = 1'b1;
        in_top = noise_pair();
        in_mid = noise_pair();
        in_bot = noise_pair();
        in_col = 9'(beat % 512);
        in_row = 10'(beat / 512);
        in_sof = (beat == 0);
        in_buf = parameters[4][0];
        in_end = (beat == beats - 1);
        in_end_error = (beat == beats - 1);
      end else begin
        in_valid = 1'b0;
        in_sof = 1'b0;
        in_end = 1'b0;
        in_end_error = 1'b0;
      end
      @(negedge clk);
    end

    #1;
    stages = dividers_busy();
    if (stages > 0 && u_edge_unit.pipe_enable) begin
      tries_in_divider++;
    end
    $display("tb_edge: reset %0d cycles from the cut beat, %0d divider stages loaded, pipeline %s", offset, stages,
             u_edge_unit.pipe_enable ? "advancing" : "still");
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_end = 1'b0;
    in_end_error = 1'b0;
    #64;
    @(negedge clk);
    rst_n = 1'b1;
    wait (sweep_busy == '0);
    @(negedge clk);
  endtask

  // Read one buffer through the fit port, both parities, and compare with the model
  task automatic check_buffer(input int frame);
    logic        buffer;
    int          mismatches;
    logic [63:0] word;
    int          scan;
    buffer = parameters[4 + 4 * frame][0];
    mismatches = 0;
    for (int parity = 0; parity < 2; parity++) begin
      int bank;
      int received;
      bank = 2 * int'(buffer) + parity;
      received = 0;
      fit_write = 1'b0;
      for (int address = 0; address < 512 + 3; address++) begin
        fit_request[bank] = (address < 512);
        fit_address = 9'(address);
        @(posedge clk);
        #1;
        if (fit_read_valid[bank]) begin
          word = fit_read_data[bank*64+:64];
          scan = 2 * received + parity;
          if (word !== expected[1025 * frame + scan]) begin
            if (mismatches < 8) begin
              $display("tb_edge: frame %0d scan %0d got %016h expected %016h", frame, scan, word,
                       expected[1025 * frame + scan]);
            end
            mismatches++;
          end
          received++;
        end
        @(negedge clk);
      end
      fit_request = '0;
      check($sformatf("frame %0d parity %0d read count %0d", frame, parity, received), received == 512);
    end
    check($sformatf("frame %0d edge list (%0d mismatches)", frame, mismatches), mismatches == 0);
  endtask

  // Sweep of buffer 0 and one fit write read straight back
  task automatic check_fit_port();
    int nonzero;
    nonzero = 0;
    sweep_start[1:0] = 2'b11;
    @(negedge clk);
    sweep_start = '0;
    check("sweep busy", &sweep_busy[1:0]);
    wait (sweep_busy[1:0] == 2'b00);
    @(negedge clk);
    for (int address = 0; address < 512 + 3; address++) begin
      fit_request[0] = (address < 512);
      fit_write = 1'b0;
      fit_address = 9'(address);
      @(posedge clk);
      #1;
      if (fit_read_valid[0] && fit_read_data[63:0] != '0) begin
        nonzero++;
      end
      @(negedge clk);
    end
    check($sformatf("swept buffer reads zero (%0d nonzero)", nonzero), nonzero == 0);

    fit_request[0] = 1'b1;
    fit_write = 1'b1;
    fit_address = 9'd77;
    fit_write_data = 64'h8123_4567_89ab_cdef;
    @(negedge clk);
    fit_write = 1'b0;
    @(posedge clk);
    #1;
    fit_request[0] = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    check("fit read latency 3 after a write", fit_read_valid[0] && fit_read_data[63:0] == 64'h8123_4567_89ab_cdef);
    @(negedge clk);
  endtask

  initial begin
    int drain;
    int sweep_cycles;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "tb_edge: no +case=DIR");
    end
    if (!$value$plusargs("gaps=%d", gaps)) begin
      gaps = 0;
    end
    $readmemh({case_dir, "/parameters.hex"}, parameters);
    $readmemh({case_dir, "/expect.hex"}, expected);
    frames = int'(parameters[0]);

    // Reset and the sweep after it
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    check("sweep after reset", &sweep_busy);
    check("no candidate taken during the sweep", bank_ready == '0);
    sweep_cycles = 0;
    while (sweep_busy != '0) begin
      @(negedge clk);
      sweep_cycles++;
    end
    check($sformatf("sweep busy for %0d cycles after reset", sweep_cycles), sweep_cycles == 513);

    if (!$value$plusargs("reset_tries=%d", reset_tries)) begin
      reset_tries = 0;
    end
    if (reset_tries > 0) begin
      for (int try_index = 0; try_index < reset_tries; try_index++) begin
        reset_while_low(try_index % 16 - 12);
      end
      check($sformatf("reset with candidates in the dividers in %0d of %0d tries", tries_in_divider, reset_tries),
            tries_in_divider * 2 >= reset_tries);
      done_count = 0;
    end

    for (int frame = 0; frame < frames; frame++) begin
      $readmemh($sformatf("%s/frame%0d.hex", case_dir, frame), proj);
      stream_frame(frame);
    end
    wait (done_count == frames);
    repeat (4) @(negedge clk);

    for (int frame = 0; frame < frames; frame++) begin
      drain = int'(last_write_cycles[frame] - last_beat_cycles[frame]);
      $display("tb_edge: frame %0d last write %0d cycles after the last beat, done after %0d", frame, drain,
               done_cycles[frame] - last_beat_cycles[frame]);
      check($sformatf("frame %0d last write within 80 cycles", frame), drain <= 80);
      check($sformatf("frame %0d done buffer", frame), done_bufs[frame] == parameters[4 + 4 * frame][0]);
      check($sformatf("frame %0d done error", frame), done_errors[frame] == 1'b0);
      check($sformatf("frame %0d dropped %0d expected %0d", frame, done_drops[frame], expected[1025 * frame + 1024]),
            64'(done_drops[frame]) == expected[1025 * frame + 1024]);
      check_buffer(frame);
    end
    check("one done per frame", done_count == frames);
    check_fit_port();

    $display("tb_edge: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
