// Unit testbench of the configuration, result and link path
`timescale 1ps / 1ps

module tb_control;

  localparam int CORE_HIGH = 4167;
  localparam int CORE_LOW = 4166;
  localparam int LINK_PERIOD = 16000;
  localparam int CORE_RESET_LENGTH = 64000;
  localparam int LINK_RESET_LENGTH = 33334;
  localparam logic [31:0] ABORT_WORD = 32'hAB00_0000;
  localparam int RECORD_LINES = 272;

  localparam int SEND = 0;
  localparam int CHECK = 1;
  localparam int CHECK_AT_LAST = 2;
  localparam int RESET = 3;
  localparam int WAIT_RESET_END = 4;
  localparam int RESULTS = 5;
  localparam int END = 7;

  // Vectors
  logic [35:0] cfg_ops [4096];
  logic [31:0] cfg_expect [16384];
  logic [31:0] res_records [65536];
  logic [32:0] res_expect [16384];
  logic [31:0] res_index [1024];
  logic [31:0] counts [3];

  int errors = 0;
  bit started = 1'b0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
  endtask

  // Clocks, each started at a random phase
  logic clk_core = 1'b0;
  logic clk_link = 1'b0;

  initial begin
    #($urandom_range(0, CORE_HIGH + CORE_LOW - 1));
    forever begin
      clk_core = 1'b1;
      #CORE_HIGH;
      clk_core = 1'b0;
      #CORE_LOW;
    end
  end

  initial begin
    #($urandom_range(0, LINK_PERIOD - 1));
    forever begin
      clk_link = 1'b1;
      #(LINK_PERIOD / 2);
      clk_link = 1'b0;
      #(LINK_PERIOD / 2);
    end
  end

  // Resets, synchronized as at the top level
  logic rst_core_n = 1'b1;
  logic rst_link_n = 1'b1;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic core_rst_n;
  logic link_rst_n;
  logic core_reset_seen_link_n;
  logic link_reset_seen_core_n;
  logic core_held_link;
  logic link_held_core;

  reset_sync u_core_reset (
      .clk(clk_core),
      .rst_n(rst_core_n),
      .test_mode(scan_mode),
      .rst_sync_n(core_rst_n)
  );

  reset_sync u_link_reset (
      .clk(clk_link),
      .rst_n(rst_link_n),
      .test_mode(scan_mode),
      .rst_sync_n(link_rst_n)
  );

  sync_2ff u_core_reset_to_link (
      .clk(clk_link),
      .rst_n(link_rst_n),
      .d(rst_core_n),
      .q(core_reset_seen_link_n)
  );

  sync_2ff u_link_reset_to_core (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .d(rst_link_n),
      .q(link_reset_seen_core_n)
  );

  assign core_held_link = ~core_reset_seen_link_n;
  assign link_held_core = ~link_reset_seen_core_n;

  // Units under test
  logic [31:0]  s_cfg_tdata = '0;
  logic         s_cfg_tvalid = 1'b0;
  logic         s_cfg_tready;
  logic         s_cfg_tlast = 1'b0;
  logic [31:0]  m_res_tdata;
  logic         m_res_tvalid;
  logic         m_res_tready = 1'b0;
  logic         m_res_tlast;
  logic         cfg_word_valid;
  logic         cfg_word_ready;
  logic [31:0]  cfg_word_data;
  logic         cfg_word_last;
  logic         res_word_valid;
  logic         res_word_ready;
  logic [31:0]  res_word_data;
  logic         res_word_last;
  logic         frame_start = 1'b0;
  logic [127:0] active_camera;
  logic [383:0] active_body;
  logic [95:0]  active_position;
  logic [63:0]  active_sun;
  logic [127:0] active_thresholds;

  logic         result_valid = 1'b0;
  logic         result_ready;
  logic [15:0]  result_frame = '0;
  logic         result_buf = 1'b0;
  logic [31:0]  result_status = '0;
  logic [15:0]  result_dropped = '0;
  logic [95:0]  result_position = '0;
  logic [191:0] result_normal = '0;
  logic         star_done = 1'b0;
  logic         star_done_half = 1'b0;
  logic [7:0]   star_done_count = '0;
  logic [15:0]  star_done_dropped = '0;
  logic         star_read_request;
  logic [7:0]   star_read_address;
  logic [63:0]  star_read_data = '0;
  logic         star_read_valid = 1'b0;
  logic [15:0]  frames_dropped = '0;
  logic [1:0]   star_release;

  link_if u_link_if (
      .clk_core(clk_core),
      .core_rst_n(core_rst_n),
      .link_held_core(link_held_core),
      .clk_link(clk_link),
      .link_rst_n(link_rst_n),
      .core_held_link(core_held_link),
      .scan_en(scan_en),
      .s_cfg_tdata(s_cfg_tdata),
      .s_cfg_tvalid(s_cfg_tvalid),
      .s_cfg_tready(s_cfg_tready),
      .s_cfg_tlast(s_cfg_tlast),
      .m_res_tdata(m_res_tdata),
      .m_res_tvalid(m_res_tvalid),
      .m_res_tready(m_res_tready),
      .m_res_tlast(m_res_tlast),
      .cfg_word_valid(cfg_word_valid),
      .cfg_word_ready(cfg_word_ready),
      .cfg_word_data(cfg_word_data),
      .cfg_word_last(cfg_word_last),
      .res_word_valid(res_word_valid),
      .res_word_ready(res_word_ready),
      .res_word_data(res_word_data),
      .res_word_last(res_word_last)
  );

  cfg_regs u_cfg_regs (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .link_reset(link_held_core),
      .scan_en(scan_en),
      .word_valid(cfg_word_valid),
      .word_ready(cfg_word_ready),
      .word_data(cfg_word_data),
      .word_last(cfg_word_last),
      .frame_start(frame_start),
      .active_camera(active_camera),
      .active_body(active_body),
      .active_position(active_position),
      .active_sun(active_sun),
      .active_thresholds(active_thresholds)
  );

  res_packer u_res_packer (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .link_reset(link_held_core),
      .scan_en(scan_en),
      .result_valid(result_valid),
      .result_ready(result_ready),
      .result_frame(result_frame),
      .result_buf(result_buf),
      .result_status(result_status),
      .result_dropped(result_dropped),
      .result_position(result_position),
      .result_normal(result_normal),
      .star_done(star_done),
      .star_done_half(star_done_half),
      .star_done_count(star_done_count),
      .star_done_dropped(star_done_dropped),
      .star_read_request(star_read_request),
      .star_read_address(star_read_address),
      .star_read_data(star_read_data),
      .star_read_valid(star_read_valid),
      .frames_dropped(frames_dropped),
      .word_valid(res_word_valid),
      .word_ready(res_word_ready),
      .word_data(res_word_data),
      .word_last(res_word_last),
      .star_release(star_release)
  );

  // Star list answering an accepted request three cycles later, refusing one in five as if a star
  // write had taken the port
  logic [63:0] star_memory [256];
  logic [2:0]  read_accepted = '0;
  logic [7:0]  read_address [3];
  int          read_refusals = 0;

  always @(posedge clk_core or negedge core_rst_n) begin
    bit accept;
    if (!core_rst_n) begin
      read_accepted <= '0;
      star_read_valid <= 1'b0;
    end else begin
      accept = $urandom_range(0, 4) != 0;
      if (star_read_request && !accept) begin
        read_refusals++;
      end
      read_accepted <= {read_accepted[1:0], star_read_request && accept};
      if (star_read_request && read_accepted[0]) begin
        fail("star read requested in the cycle after an accepted one");
      end
      read_address[0] <= star_read_address;
      read_address[1] <= read_address[0];
      star_read_valid <= read_accepted[1];
      if (read_accepted[1]) begin
        star_read_data <= star_memory[read_address[1]];
      end
    end
  end

  // Ownership of the star-list halves
  logic [1:0] half_owned = '0;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      half_owned <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (started && star_release[h]) begin
          if (!half_owned[h]) begin
            fail($sformatf("star_release[%0d] for a half that is not owned", h));
          end
          half_owned[h] <= 1'b0;
        end
      end
    end
  end

  // Result port checks
  int  expect_queue[$];
  bit  record_cut[1024];
  int  record_position = 0;
  int  packets_received = 0;
  int  packets_aborted = 0;
  int  packets_lost = 0;
  bit  link_reset_since_edge = 1'b0;
  bit  previous_valid = 1'b0;
  bit  previous_taken = 1'b0;
  logic [32:0] previous_word = '0;

  function automatic logic [32:0] expected_word(input int record, input int position);
    return res_expect[res_index[record][31:16] + 32'(position)];
  endfunction

  function automatic int record_length(input int record);
    return int'(res_index[record][15:0]);
  endfunction

  task automatic take_result_word(input logic [31:0] data, input logic last);
    int record;
    if (expect_queue.size() == 0) begin
      fail($sformatf("result word %08x with no packet expected", data));
      return;
    end
    record = expect_queue[0];
    if (record_cut[record] && record_position == 0 && expected_word(record, 0) != {last, data}
        && expect_queue.size() > 1) begin
      void'(expect_queue.pop_front());
      packets_lost++;
      record = expect_queue[0];
    end
    if (record_cut[record] && data == ABORT_WORD && last) begin
      if (record_position == 0) begin
        fail("abort word for a packet that had not started at the port");
      end
      void'(expect_queue.pop_front());
      record_position = 0;
      packets_aborted++;
      return;
    end
    checks++;
    if (expected_word(record, record_position) != {last, data}) begin
      fail($sformatf("record %0d word %0d: got %09x, expected %09x", record, record_position, {last, data},
                     expected_word(record, record_position)));
    end
    record_position++;
    if (last) begin
      if (record_position != record_length(record)) begin
        fail($sformatf("record %0d ended after %0d words", record, record_position));
      end
      void'(expect_queue.pop_front());
      record_position = 0;
      packets_received++;
    end
  endtask

  always @(negedge rst_link_n) begin
    link_reset_since_edge = 1'b1;
    if (expect_queue.size() != 0) begin
      void'(expect_queue.pop_front());
      packets_lost++;
    end
    record_position = 0;
  end

  always @(negedge rst_core_n) begin
    if (expect_queue.size() != 0) begin
      record_cut[expect_queue[0]] = 1'b1;
    end
  end

  always @(posedge clk_link) begin
    // An offered word stays until it is taken, except through a link reset
    if (started && previous_valid && !previous_taken && !link_reset_since_edge && rst_link_n) begin
      if (!m_res_tvalid || {m_res_tlast, m_res_tdata} != previous_word) begin
        fail("m_res word withdrawn or changed before its handshake");
      end
    end
    link_reset_since_edge = 1'b0;
    previous_valid = m_res_tvalid;
    previous_taken = m_res_tvalid & m_res_tready;
    previous_word = {m_res_tlast, m_res_tdata};
    if (started && m_res_tvalid && m_res_tready) begin
      take_result_word(m_res_tdata, m_res_tlast);
    end
  end

  // Configuration port checks
  bit held_at_previous_edge = 1'b1;
  int first_cycle_handshakes = 0;

  always @(posedge clk_link) begin
    if (started && s_cfg_tvalid && s_cfg_tready) begin
      if (held_at_previous_edge || !link_rst_n) begin
        fail("s_cfg handshake while the core side is held in reset");
      end else if (core_held_link) begin
        first_cycle_handshakes++;
      end
    end
    held_at_previous_edge = core_held_link;
  end

  // Back-pressure on m_res, open in the first cycles after a reset ends
  int ready_forced = 0;
  int stall = 0;

  always @(posedge clk_link) begin
    if (ready_forced > 0) begin
      ready_forced--;
      m_res_tready <= 1'b1;
    end else if (stall > 0) begin
      stall--;
      m_res_tready <= 1'b0;
    end else begin
      if ($urandom_range(0, 99) == 0) begin
        stall = $urandom_range(20, 80);
      end
      m_res_tready <= $urandom_range(0, 3) != 0;
    end
  end

  // Active registers
  function automatic logic [799:0] active_state();
    return {active_thresholds, active_sun, active_position, active_body, active_camera};
  endfunction

  function automatic logic [799:0] expected_state(input int index);
    logic [799:0] state;
    for (int i = 0; i < 25; i++) begin
      state[32*i+:32] = cfg_expect[25*index+i];
    end
    return state;
  endfunction

  task automatic compare_state(input int index, input string when);
    checks++;
    if (active_state() !== expected_state(index)) begin
      fail($sformatf("%s: active registers differ from state %0d", when, index));
      for (int i = 0; i < 25; i++) begin
        if (active_state()[32*i+:32] !== expected_state(index)[32*i+:32]) begin
          $display("  word %0d: got %08x, expected %08x", i, active_state()[32*i+:32], expected_state(index)[32*i+:32]);
        end
      end
    end
  endtask

  // Frame start in the cycle in which the parser takes a last word
  bit arm_at_last = 1'b0;
  int armed_state = 0;
  int previous_state = 0;

  always @(negedge clk_core) begin
    if (arm_at_last && cfg_word_valid && cfg_word_ready && cfg_word_last && !link_held_core) begin
      arm_at_last = 1'b0;
      frame_start = 1'b1;
      @(negedge clk_core);
      frame_start = 1'b0;
      repeat (3) @(posedge clk_core);
      compare_state(armed_state, "frame start with a last word");
      previous_state = armed_state;
    end
  end

  always @(negedge rst_core_n) begin
    previous_state = 0;
  end

  // Configuration sender
  int  link_resets = 0;
  int  packet_link_resets = 0;
  bit  sender_open = 1'b0;
  bit  gaps = 1'b1;
  event header_taken;

  always @(negedge rst_link_n) begin
    link_resets++;
  end

  task automatic send_word(input logic [31:0] data, input logic last, output bit abandoned);
    abandoned = 1'b0;
    if (!sender_open) begin
      packet_link_resets = link_resets;
    end else if (link_resets != packet_link_resets) begin
      abandoned = 1'b1;
      sender_open = 1'b0;
      return;
    end
    s_cfg_tdata = data;
    s_cfg_tlast = last;
    s_cfg_tvalid = 1'b1;
    forever begin
      @(posedge clk_link);
      if (link_resets != packet_link_resets) begin
        #1;
        s_cfg_tvalid = 1'b0;
        abandoned = 1'b1;
        sender_open = 1'b0;
        return;
      end
      if (s_cfg_tready) begin
        break;
      end
    end
    if (!sender_open) begin
      ->header_taken;
    end
    sender_open = !last;
    #1;
    s_cfg_tvalid = 1'b0;
    if (gaps && $urandom_range(0, 3) == 0) begin
      repeat ($urandom_range(1, 3)) @(posedge clk_link);
      #1;
    end
  endtask

  task automatic drain();
    repeat (40) @(posedge clk_link);
    @(posedge clk_core);
  endtask

  task automatic frame_check(input int index);
    drain();
    compare_state(previous_state, "before frame start");
    #1;
    frame_start = 1'b1;
    @(posedge clk_core);
    #1;
    frame_start = 1'b0;
    repeat (3) @(posedge clk_core);
    compare_state(index, "after frame start");
    previous_state = index;
  endtask

  // Result source
  task automatic issue_record(input int record, input bit after_busy, input bit wait_idle);
    int base;
    int half;
    int stars;
    bit drop;
    base = record * RECORD_LINES;
    drop = res_records[base][31];
    half = int'(res_records[base][16]);
    stars = int'(res_records[base][15:0]);
    if (!drop) begin
      while ((wait_idle && expect_queue.size() != 0) || half_owned[half] || !core_rst_n || link_held_core) begin
        @(posedge clk_core);
      end
    end
    for (int k = 0; k < stars; k++) begin
      star_memory[half*128+k] = {res_records[base+16+2*k], res_records[base+17+2*k]};
    end
    @(posedge clk_core);
    #1;
    star_done = 1'b1;
    star_done_half = half[0];
    star_done_count = 8'(stars);
    star_done_dropped = res_records[base+5][15:0];
    @(posedge clk_core);
    #1;
    star_done = 1'b0;
    @(posedge clk_core);
    #1;
    if (drop && !after_busy) begin
      fail("a dropped record must follow a busy one");
    end
    result_valid = 1'b1;
    result_buf = half[0];
    result_frame = res_records[base+1][15:0];
    frames_dropped = res_records[base+2][15:0];
    result_status = res_records[base+3];
    result_dropped = res_records[base+4][15:0];
    for (int i = 0; i < 3; i++) begin
      result_position[32*i+:32] = res_records[base+6+i];
    end
    for (int i = 0; i < 6; i++) begin
      result_normal[32*i+:32] = res_records[base+9+i];
    end
    half_owned[half] = 1'b1;
    if (!drop) begin
      expect_queue.push_back(record);
    end
    @(posedge clk_core);
    if (!result_ready) begin
      fail("result_ready low");
    end
    #1;
    result_valid = 1'b0;
    if (drop) begin
      repeat (3) @(posedge clk_core);
      checks++;
      if (half_owned[half]) begin
        fail($sformatf("dropped record %0d did not release its half", record));
      end
    end
  endtask

  int next_record = 0;

  task automatic run_results(input int last_record);
    bit drop;
    while (next_record < last_record) begin
      drop = res_records[next_record*RECORD_LINES][31];
      if (drop) begin
        repeat (2) @(posedge clk_core);
      end
      issue_record(next_record, 1'b1, 1'b1);
      next_record++;
    end
    while (expect_queue.size() != 0 || half_owned != 0) begin
      @(posedge clk_link);
    end
  endtask

  // Resets
  bit reset_running = 1'b0;

  task automatic pulse_resets(input int kind, input int offset);
    @(header_taken);
    repeat (offset) @(posedge clk_link);
    #($urandom_range(0, LINK_PERIOD - 1));
    if (kind == 3) begin
      rst_core_n = 1'b0;
      rst_link_n = 1'b0;
      fork
        #LINK_RESET_LENGTH rst_link_n = 1'b1;
        #CORE_RESET_LENGTH rst_core_n = 1'b1;
      join
    end else if (kind == 1) begin
      rst_core_n = 1'b0;
      #CORE_RESET_LENGTH rst_core_n = 1'b1;
    end else begin
      rst_link_n = 1'b0;
      #LINK_RESET_LENGTH rst_link_n = 1'b1;
    end
    reset_running = 1'b0;
  endtask

  // Watchdog
  initial begin
    #50ms;
    fail("time-out");
    $fatal(1, "FAIL: %0d errors", errors);
  end

  // Sequence
  initial begin
    string folder;
    int op_count;
    int code;
    bit skipping;
    bit abandoned;
    int case_count;
    int next_state;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/cfg_ops.hex"}, cfg_ops);
    $readmemh({folder, "/cfg_expect.hex"}, cfg_expect);
    $readmemh({folder, "/res_records.hex"}, res_records);
    $readmemh({folder, "/res_expect.hex"}, res_expect);
    $readmemh({folder, "/res_index.hex"}, res_index);
    op_count = int'(counts[0]);

    // Run a while from the random start state, so that the first reset has an edge to act on
    #100ns;
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    started = 1'b1;
    #200ns;
    rst_link_n = 1'b1;
    #($urandom_range(0, 20000));
    rst_core_n = 1'b1;
    wait (core_rst_n && link_rst_n && !core_held_link && !link_held_core);
    @(posedge clk_core);
    compare_state(0, "after reset");

    skipping = 1'b0;
    case_count = 0;
    next_state = 1;
    for (int i = 0; i < op_count; i++) begin
      code = int'(cfg_ops[i][35:33]);
      case (code)
        SEND: begin
          if (skipping) begin
            skipping = !cfg_ops[i][32];
          end else begin
            send_word(cfg_ops[i][31:0], cfg_ops[i][32], abandoned);
            if (abandoned) begin
              skipping = !cfg_ops[i][32];
            end
          end
        end
        CHECK: begin
          frame_check(next_state);
          next_state++;
        end
        CHECK_AT_LAST: begin
          drain();
          armed_state = next_state;
          next_state++;
          arm_at_last = 1'b1;
        end
        RESET: begin
          gaps = 1'b0;
          reset_running = 1'b1;
          fork
            pulse_resets(int'(cfg_ops[i][1:0]), int'(cfg_ops[i][15:8]));
          join_none
          issue_record(next_record, 1'b0, 1'b1);
          next_record++;
        end
        WAIT_RESET_END: begin
          wait (!reset_running);
          ready_forced = 3;
          case_count++;
          fork
            automatic int record = next_record;
            issue_record(record, 1'b0, 1'b0);
          join_none
          next_record++;
        end
        RESULTS: begin
          run_results(int'(cfg_ops[i][31:0]));
        end
        default: begin
          i = op_count;
        end
      endcase
    end

    while (expect_queue.size() != 0 || half_owned != 0) begin
      @(posedge clk_link);
    end
    repeat (20) @(posedge clk_link);

    $display("reset cases %0d, packets received %0d, aborted %0d, lost %0d, star reads refused %0d",
             case_count, packets_received, packets_aborted, packets_lost, read_refusals);
    $display("s_cfg words taken in the first link cycle of core_held_link %0d", first_cycle_handshakes);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors in %0d checks", errors, checks);
    end
    $display("PASS: %0d checks", checks);
    $finish;
  end

endmodule
