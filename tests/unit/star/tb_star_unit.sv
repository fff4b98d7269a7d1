// Star-unit testbench: window beats of model frames, star list and readout against the model
`timescale 1ns / 1ps

module tb_star_unit;

  localparam int MAX_FRAMES = 8;
  localparam int HEADER_WORDS = 8;
  localparam int FRAME_WORDS = HEADER_WORDS + 128;
  localparam int READ_LATENCY = 3;
  localparam int DONE_LATENCY = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // Unit and star list
  logic [31:0] thresholds;
  logic        in_valid;
  logic [23:0] in_top;
  logic [23:0] in_mid;
  logic [23:0] in_bot;
  logic [8:0]  in_col;
  logic [9:0]  in_row;
  logic        in_sof;
  logic        in_buf;
  logic        in_end;
  logic        in_end_error;
  logic        sl_enable;
  logic        sl_write;
  logic [7:0]  sl_address;
  logic [63:0] sl_write_data;
  logic [63:0] sl_read_data;
  logic        read_request;
  logic [7:0]  read_address;
  logic [63:0] read_data;
  logic        read_valid;
  logic        done;
  logic        done_half;
  logic [7:0]  done_count;
  logic [15:0] done_dropped;

  star_unit dut (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .thresholds(thresholds),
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
      .sl_enable(sl_enable),
      .sl_write(sl_write),
      .sl_address(sl_address),
      .sl_write_data(sl_write_data),
      .sl_read_data(sl_read_data),
      .read_request(read_request),
      .read_address(read_address),
      .read_data(read_data),
      .read_valid(read_valid),
      .done(done),
      .done_half(done_half),
      .done_count(done_count),
      .done_dropped(done_dropped)
  );

  sram_sp #(
      .WORDS(256),
      .BITS(64)
  ) u_sl (
      .clk(clk),
      .test_mode(1'b0),
      .enable(sl_enable),
      .write(sl_write),
      .address(sl_address),
      .write_data(sl_write_data),
      .read_data(sl_read_data)
  );

  // Vectors
  string       folder;
  logic [63:0] plan [1 + MAX_FRAMES * FRAME_WORDS];
  logic [11:0] image [1024 * 1024];
  int          frames;

  function automatic logic [63:0] header(int frame, int word);
    return plan[1 + frame * FRAME_WORDS + word];
  endfunction

  function automatic logic [63:0] expected_entry(int frame, int index);
    return plan[1 + frame * FRAME_WORDS + HEADER_WORDS + index];
  endfunction

  // Rows before the frame read as zero in even frames and as noise in odd ones
  function automatic logic [23:0] pair(int frame, int row, int col);
    if (row < 0) begin
      return frame % 2 == 0 ? 24'd0 : 24'($urandom);
    end
    return {image[row * 1024 + 2 * col + 1], image[row * 1024 + 2 * col]};
  endfunction

  // Bookkeeping
  int cycle = 0;
  int read_errors = 0;
  int writes_checked = 0;
  int reads_checked = 0;
  int reads_refused = 0;
  int frames_passed = 0;
  int frames_failed = 0;
  int write_frame = 0;
  int write_index = 0;
  int frame_errors = 0;
  int end_cycles [$];
  bit streaming_done = 0;
  bit reading_done = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Beats change on the falling edge, away from the unit's sampling edge
  task automatic idle_cycle();
    @(negedge clk);
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_end = 1'b0;
    in_top = 24'($urandom);
    in_mid = 24'($urandom);
    in_bot = 24'($urandom);
    thresholds = $urandom;
  endtask

  task automatic send_beat(int frame, int row, int col, bit end_mark);
    @(negedge clk);
    in_valid = 1'b1;
    in_top = pair(frame, row - 2, col);
    in_mid = pair(frame, row - 1, col);
    in_bot = pair(frame, row, col);
    in_col = 9'(col);
    in_row = 10'(row);
    in_sof = (row == 0 && col == 0);
    in_buf = header(frame, 1) != 0;
    in_end = end_mark;
    in_end_error = end_mark && row == 0;
    thresholds = (row == 0 && col == 0) ? header(frame, 0)[31:0] : $urandom;
    if (end_mark) begin
      end_cycles.push_back(cycle);
    end
  endtask

  task automatic stream_frame(int frame, ref bit end_pending);
    int last_row;
    int style;
    int gap;
    last_row = int'(header(frame, 2));
    style = int'(header(frame, 3));
    gap = int'(header(frame, 4));
    for (int row = 0; row <= last_row; row++) begin
      for (int col = 0; col < 512; col++) begin
        while ($urandom_range(99) < gap) begin
          idle_cycle();
        end
        send_beat(frame, row, col, (row == 0 && col == 0 && end_pending) || (style == 0 && row == 1023 && col == 511));
      end
    end
    end_pending = style == 1;
    if (style == 2) begin
      repeat (4) idle_cycle();
      in_end = 1'b1;
      in_end_error = 1'b1;
      end_cycles.push_back(cycle);
    end
  endtask

  initial begin
    bit end_pending;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER");
    end
    $readmemh({folder, "/plan.hex"}, plan);
    frames = int'(plan[0]);
    end_pending = 0;
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_buf = 1'b0;
    in_end = 1'b0;
    in_end_error = 1'b0;
    in_col = '0;
    in_row = '0;
    thresholds = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    for (int frame = 0; frame < frames; frame++) begin
      $readmemh($sformatf("%s/image_%0d.hex", folder, frame), image);
      stream_frame(frame, end_pending);
    end
    repeat (20) idle_cycle();
    streaming_done = 1;
  end

  // Star writes in order, then the frame's done
  always @(posedge clk) begin
    if (rst_n && sl_enable && sl_write) begin
      writes_checked++;
      if (write_frame >= frames || write_index >= int'(header(write_frame, 5))) begin
        $error("frame %0d: unexpected write %0d at address %0d", write_frame, write_index, sl_address);
        frame_errors++;
      end else if (sl_address != {header(write_frame, 1)[0], 7'(write_index)}
                   || sl_write_data != expected_entry(write_frame, write_index)) begin
        $error("frame %0d entry %0d: wrote %h at %0d, expected %h at %0d", write_frame, write_index,
               sl_write_data, sl_address, expected_entry(write_frame, write_index),
               {header(write_frame, 1)[0], 7'(write_index)});
        frame_errors++;
      end
      write_index++;
    end
    if (rst_n && done) begin
      if (end_cycles.size() == 0 || cycle != end_cycles[0] + DONE_LATENCY) begin
        $error("frame %0d: done in cycle %0d, end presented in cycle %0d", write_frame, cycle,
               end_cycles.size() != 0 ? end_cycles[0] : -1);
        frame_errors++;
      end
      if (end_cycles.size() != 0) begin
        void'(end_cycles.pop_front());
      end
      if (done_half != header(write_frame, 1)[0] || done_count != 8'(header(write_frame, 5))
          || done_dropped != 16'(header(write_frame, 6)) || write_index != int'(header(write_frame, 5))) begin
        $error("frame %0d: done half %0d count %0d dropped %0d after %0d writes, expected %0d %0d %0d",
               write_frame, done_half, done_count, done_dropped, write_index, header(write_frame, 1),
               header(write_frame, 5), header(write_frame, 6));
        frame_errors++;
      end
      if (frame_errors == 0) begin
        frames_passed++;
      end else begin
        frames_failed++;
      end
      $display("frame %0d: %0d stars written, %0d dropped, %0d errors", write_frame, done_count, done_dropped,
               frame_errors);
      frame_errors = 0;
      write_frame++;
      write_index = 0;
    end
  end

  // Readout of each finished half while the next frame fills the other
  int request_cycle [$];
  int request_frame [$];
  int request_index [$];
  int retry_index [$];
  int refused_cycles [$];

  always @(posedge clk) begin
    if (rst_n && sl_enable && sl_write) begin
      refused_cycles.push_back(cycle - 1);
    end
  end

  initial begin
    read_request = 1'b0;
    read_address = '0;
    wait (rst_n);
    for (int frame = 0; frame < frames; frame++) begin
      int count;
      int next;
      wait (write_frame > frame);
      // Odd frames are read once the next frame writes, so that requests meet star writes
      if (frame % 2 == 1) begin
        wait (write_frame > frame + 1 || (write_frame == frame + 1 && write_index > 8) || streaming_done);
      end
      count = int'(header(frame, 5));
      next = 0;
      retry_index.delete();
      while (next < count || retry_index.size() != 0 || request_cycle.size() != 0) begin
        @(negedge clk);
        if ((next < count || retry_index.size() != 0) && $urandom_range(99) < 60) begin
          int index;
          if (retry_index.size() != 0) begin
            index = retry_index.pop_front();
          end else begin
            index = next;
            next++;
          end
          read_request = 1'b1;
          read_address = {header(frame, 1)[0], 7'(index)};
          request_cycle.push_back(cycle);
          request_frame.push_back(frame);
          request_index.push_back(index);
        end else begin
          read_request = 1'b0;
          read_address = 8'($urandom);
        end
      end
      @(negedge clk);
      read_request = 1'b0;
    end
    reading_done = 1;
  end

  always @(posedge clk) begin
    if (rst_n && request_cycle.size() != 0 && cycle == request_cycle[0] + READ_LATENCY) begin
      int frame;
      int index;
      bit refused;
      frame = request_frame.pop_front();
      index = request_index.pop_front();
      refused = 0;
      while (refused_cycles.size() != 0 && refused_cycles[0] <= request_cycle[0]) begin
        refused = refused_cycles[0] == request_cycle[0];
        void'(refused_cycles.pop_front());
      end
      void'(request_cycle.pop_front());
      if (refused) begin
        reads_refused++;
        retry_index.push_back(index);
        if (read_valid) begin
          $error("read of entry %0d of frame %0d: read_valid after a refused request", index, frame);
          read_errors++;
        end
      end else if (!read_valid || read_data != expected_entry(frame, index)) begin
        $error("read of entry %0d of frame %0d: valid %0d data %h, expected %h", index, frame, read_valid,
               read_data, expected_entry(frame, index));
        read_errors++;
      end else begin
        reads_checked++;
      end
    end else if (rst_n && read_valid) begin
      $error("read_valid in cycle %0d without a request", cycle);
      read_errors++;
    end
  end

  // End of run
  initial begin
    wait (streaming_done && reading_done && write_frame == frames);
    repeat (10) @(posedge clk);
    $display("star bench: %0d writes, %0d reads checked, %0d reads refused and repeated", writes_checked,
             reads_checked, reads_refused);
    $display("%0d passed, %0d failed", frames_passed + int'(read_errors == 0),
             frames_failed + int'(read_errors != 0));
    if (frames_failed != 0 || read_errors != 0) begin
      $fatal(1, "%0d frames failed, %0d read errors", frames_failed, read_errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "time-out in cycle %0d after %0d frames", cycle, write_frame);
  end

endmodule
