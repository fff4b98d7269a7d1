`timescale 1ns/1ps

module arundo_tb;

  import arundo_scene::*;

  localparam real LINK_PERIOD_NS = 16.0;
  localparam int LINES = 1024;
  localparam int BEATS = 512;
  localparam int FRAME_CYCLES = LINES * BEATS;
  localparam int STAGING_CYCLES = 64;
  localparam int FIT_LIMIT_CYCLES = 45000;
  localparam int CUT_BEATS = 10240;
  localparam longint STAR_TOLERANCE = 40;
  localparam logic [31:0] ABORT_WORD = 32'hAB00_0000;
  localparam int MAX_ERRORS = 20;
  localparam string DIRECTED_CASE = "horizon";
  localparam string BACKPRESSURE_CASE = "stars_lit";
  localparam int RESULT_FIFO_WORDS = 16;
  localparam int SLOW_DRAIN_EDGES = 16;
  localparam int SLOW_DRAIN_WORDS = 8;

  // Run arguments
  string test_name = "workload";
  int    seed = 1;
  real   core_period_ns = 8.333;

  // Ports
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        clk_link = 1'b0;
  logic        rst_link_n = 1'b1;

  logic [23:0] s_pix_tdata = '0;
  logic        s_pix_tvalid = 1'b0;
  logic        s_pix_tready;
  logic        s_pix_tuser = 1'b0;
  logic        s_pix_tlast = 1'b0;

  logic [31:0] s_cfg_tdata = '0;
  logic        s_cfg_tvalid = 1'b0;
  logic        s_cfg_tready;
  logic        s_cfg_tlast = 1'b0;

  logic [31:0] m_res_tdata;
  logic        m_res_tvalid;
  logic        m_res_tready = 1'b0;
  logic        m_res_tlast;

  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  arundo dut (.*);

  port_checks checks (
      .clk_core(clk_core),
      .rst_core_n(rst_core_n),
      .clk_link(clk_link),
      .rst_link_n(rst_link_n),
      .s_pix_tready(s_pix_tready),
      .s_cfg_tdata(s_cfg_tdata),
      .s_cfg_tvalid(s_cfg_tvalid),
      .s_cfg_tready(s_cfg_tready),
      .s_cfg_tlast(s_cfg_tlast),
      .m_res_tdata(m_res_tdata),
      .m_res_tvalid(m_res_tvalid),
      .m_res_tready(m_res_tready),
      .m_res_tlast(m_res_tlast)
  );

  // Clocks
  task automatic run_core_clock();
    real high_ns;

    high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(high_ns) clk_core = 1'b0;
      #(core_period_ns - high_ns) clk_core = 1'b1;
    end
  endtask

  // The link clock starts at a phase drawn from the seed, so each seed meets the crossings differently
  task automatic run_link_clock();
    #($urandom_range(15999) / 1000.0);
    forever begin
      #(LINK_PERIOD_NS / 2.0) clk_link = 1'b1;
      #(LINK_PERIOD_NS / 2.0) clk_link = 1'b0;
    end
  endtask

  function automatic longint core_cycle();
    return longint'($realtime / core_period_ns);
  endfunction

  // Lands on a rising edge of clk_core after the given number of cycles
  task automatic wait_core(longint cycles);
    if (cycles > 1)
      #((cycles - 1) * core_period_ns);
    @(posedge clk_core);
  endtask

  // Messages
  int error_count = 0;

  function automatic void finish_run();
    $display("FIGURE cycles %0d", core_cycle());
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL: %0d errors in run %s", error_count, test_name);
    end
  endfunction

  function automatic void fail(string text);
    error_count++;
    $display("ERROR at %.1f ns, core cycle %0d: %s", $realtime, core_cycle(), text);
    if (error_count >= MAX_ERRORS)
      finish_run();
  endfunction

  function automatic void note(string text);
    $display("[%.1f ns] %s", $realtime, text);
  endfunction

  // Each run arms the watchdog with its own budget of core cycles
  task automatic arm_watchdog(longint cycles);
    fork
      begin
        #(cycles * core_period_ns);
        fail($sformatf("watchdog: run %s still busy after %0d core cycles", test_name, cycles));
        finish_run();
      end
    join_none
  endtask

  // Case files
  scene        case_scene;
  logic [32:0] case_config[$];
  logic [32:0] case_expect[$];
  longint      true_star_x[$];
  longint      true_star_y[$];

  function automatic bit read_entries(string path, output logic [32:0] entries[$]);
    logic [63:0] lines[$];
    int count;

    entries.delete();
    count = read_hex(path, lines);
    if (count < 1) begin
      fail($sformatf("case file %s missing or empty", path));
      return 0;
    end
    if (lines[0] + 1 > count) begin
      fail($sformatf("case file %s holds %0d of its %0d entries", path, count - 1, lines[0]));
      return 0;
    end
    for (int i = 1; i <= int'(lines[0]); i++)
      entries.push_back(lines[i][32:0]);
    return 1;
  endfunction

  function automatic bit load_case(string name);
    logic [63:0] lines[$];
    string path;
    int count;

    path = {"tests/cases/", name, "_scene.hex"};
    case_scene = new();
    if (!case_scene.load(path)) begin
      fail($sformatf("case file %s missing or malformed", path));
      return 0;
    end
    if (!read_entries({"tests/cases/", name, "_config.hex"}, case_config))
      return 0;
    if (!read_entries({"tests/cases/", name, "_expect.hex"}, case_expect))
      return 0;

    path = {"tests/cases/", name, "_stars.hex"};
    count = read_hex(path, lines);
    if (count < 1 || count < 1 + 2 * int'(lines[0])) begin
      fail($sformatf("case file %s missing or short", path));
      return 0;
    end
    true_star_x.delete();
    true_star_y.delete();
    for (int q = 0; q < int'(lines[0]); q++) begin
      true_star_x.push_back(longint'(lines[1 + 2 * q]));
      true_star_y.push_back(longint'(lines[2 + 2 * q]));
    end
    note($sformatf("case %s: %0d frames, %0d configuration entries, %0d expected words, %0d stars",
                   name, case_scene.frame_count, case_config.size(), case_expect.size(), true_star_x.size()));
    return 1;
  endfunction

  // Configuration as the design must hold it, followed as far as the star thresholds need
  logic [31:0] model_payload [12];
  logic [31:0] model_thresholds [4];
  bit          model_in_packet = 1'b0;
  bit          model_good = 1'b0;
  logic [7:0]  model_kind = '0;
  int          model_length = 0;
  int          model_count = 0;
  logic [31:0] model_staged_word1 = '0;
  bit          model_pending = 1'b0;
  logic [31:0] model_active_word1 = '0;

  function automatic int packet_length(logic [7:0] kind);
    case (kind)
      8'h01: return 4;
      8'h02: return 12;
      8'h03: return 3;
      8'h04: return 2;
      8'h05: return 4;
      8'h06: return 2;
      default: return -1;
    endcase
  endfunction

  function automatic void model_take(logic [32:0] entry);
    if (!model_in_packet) begin
      model_kind = entry[31:24];
      model_length = int'(entry[15:0]);
      model_good = packet_length(model_kind) == model_length;
      model_count = 0;
      model_in_packet = !entry[32];
      return;
    end

    if (model_count < 12)
      model_payload[model_count] = entry[31:0];
    model_count++;
    if (entry[32]) begin
      model_in_packet = 1'b0;
      if (model_good && model_count == model_length && model_kind == 8'h05) begin
        for (int i = 0; i < 4; i++)
          model_thresholds[i] = model_payload[i];
        model_staged_word1 = model_payload[1];
        model_pending = 1'b1;
      end
    end
  endfunction

  function automatic void model_frame_start();
    if (model_pending)
      model_active_word1 = model_staged_word1;
    model_pending = 1'b0;
  endfunction

  function automatic void model_core_reset();
    model_staged_word1 = '0;
    model_active_word1 = '0;
    model_pending = 1'b0;
    model_in_packet = 1'b0;
  endfunction

  // Pixel source
  int      pixel_gap_percent = 0;
  realtime beat_time = 0;
  realtime frame_first_beat[$];
  realtime frame_last_beat[$];

  // Entered while clk_core is low; returns just after the falling edge that follows the transfer
  task automatic pixel_beat(input logic [23:0] data, input logic user, input logic last);
    while (pixel_gap_percent > 0 && $urandom_range(99) < pixel_gap_percent) begin
      s_pix_tvalid = 1'b0;
      @(negedge clk_core);
    end

    s_pix_tdata = data;
    s_pix_tuser = user;
    s_pix_tlast = last;
    s_pix_tvalid = 1'b1;
    @(posedge clk_core);
    while (!s_pix_tready)
      @(posedge clk_core);
    beat_time = $realtime;

    @(negedge clk_core);
    s_pix_tvalid = 1'b0;
  endtask

  task automatic pixel_idle(longint cycles);
    s_pix_tvalid = 1'b0;
    repeat (cycles) @(negedge clk_core);
  endtask

  // Lines of a frame, from line first up to line last; line 0 carries the start of frame. A framing fault
  // inverts s_pix_tlast on one beat.
  int fault_line = -1;
  int fault_beat = -1;

  star_finder frame_stars[$];
  star_finder current_stars;

  task automatic send_lines(scene source, int first, int last);
    logic end_of_line;
    int last_x;

    // Inputs change only while clk_core is low, so no flop can see them change at its own edge
    if (clk_core)
      @(negedge clk_core);

    for (int y = first; y <= last; y++) begin
      if (y == 0) begin
        model_frame_start();
        current_stars = new(model_active_word1);
        frame_stars.push_back(current_stars);
      end
      source.draw_line(y);
      last_x = y == fault_line && fault_beat < BEATS - 1 ? 2 * fault_beat : LINES - 2;
      current_stars.take_line(y, source.pixels, last_x);

      for (int column = 0; column < BEATS; column++) begin
        end_of_line = column == BEATS - 1;
        if (y == fault_line && column == fault_beat)
          end_of_line = !end_of_line;
        pixel_beat({source.pixels[2 * column + 1], source.pixels[2 * column]}, y == 0 && column == 0, end_of_line);
        if (y == 0 && column == 0)
          frame_first_beat.push_back(beat_time);
      end
    end
    if (last == LINES - 1)
      frame_last_beat.push_back(beat_time);
  endtask

  task automatic send_frame(scene source, int frame);
    source.start_frame(frame);
    send_lines(source, 0, LINES - 1);
  endtask

  // Streams the lines of a frame that the design drops, until done is set or the frame is complete
  task automatic send_lines_until(scene source, int first, ref bit done);
    for (int y = first; y < LINES && !done; y++)
      send_lines(source, y, y);
  endtask

  // Configuration source
  logic [32:0] cfg_queue[$];
  int          cfg_gap_percent = 0;
  longint      cfg_pushed = 0;
  longint      cfg_popped = 0;
  longint      cfg_offered_index = -1;
  bit          cfg_inside_packet = 1'b0;
  realtime     cfg_moved_at [longint];
  event        cfg_queued;

  function automatic longint queue_config(logic [32:0] entry);
    cfg_queue.push_back(entry);
    -> cfg_queued;
    cfg_pushed++;
    return cfg_pushed - 1;
  endfunction

  function automatic void offer_next_config();
    logic [32:0] entry;

    if (cfg_queue.size() > 0 && !(cfg_gap_percent > 0 && $urandom_range(99) < cfg_gap_percent)) begin
      entry = cfg_queue.pop_front();
      cfg_offered_index = cfg_popped;
      cfg_popped++;
      {s_cfg_tlast, s_cfg_tdata} = entry;
      s_cfg_tvalid = 1'b1;
      cfg_inside_packet = !entry[32];
    end else begin
      s_cfg_tvalid = 1'b0;
    end
  endfunction

  // A link reset also resets the host, which abandons the packet it was sending
  function automatic void abandon_config_packet();
    logic [32:0] entry;

    if (s_cfg_tvalid)
      cfg_inside_packet = !s_cfg_tlast;
    while (cfg_inside_packet && cfg_queue.size() > 0) begin
      entry = cfg_queue.pop_front();
      cfg_popped++;
      cfg_inside_packet = !entry[32];
    end
    cfg_inside_packet = 1'b0;
    s_cfg_tvalid = 1'b0;
  endfunction

  task automatic run_config_source();
    bit moved;

    forever begin
      if (cfg_queue.size() == 0 && !s_cfg_tvalid)
        @(cfg_queued);

      @(posedge clk_link);
      moved = s_cfg_tvalid && s_cfg_tready;
      if (moved)
        cfg_moved_at[cfg_offered_index] = $realtime;

      @(negedge clk_link);
      if (!rst_link_n) begin
        abandon_config_packet();
        wait (rst_link_n);
        if (clk_link)
          @(negedge clk_link);
        offer_next_config();
      end else if (moved || !s_cfg_tvalid) begin
        offer_next_config();
      end
    end
  endtask

  function automatic longint queue_packet(logic [7:0] kind, logic [31:0] payload[$]);
    longint header;

    header = queue_config({1'b0, kind, 8'h00, 16'(payload.size())});
    foreach (payload[i])
      void'(queue_config({i == payload.size() - 1, payload[i]}));
    return header;
  endfunction

  // A packet counts as received when every word moved and the first one after the given time
  function automatic bit packet_received(longint header, int words, realtime after);
    for (longint i = header; i < header + words; i++)
      if (!cfg_moved_at.exists(i))
        return 0;
    return cfg_moved_at[header] > after;
  endfunction

  task automatic wait_config_sent();
    while (cfg_queue.size() > 0 || s_cfg_tvalid)
      @(posedge clk_core);
  endtask

  function automatic void send_config(logic [32:0] entry);
    void'(queue_config(entry));
    model_take(entry);
  endfunction

  // Result sink
  class result_packet;
    logic [31:0] words[$];
    bit          aborted;
    realtime     offered_at;
    longint      core_resets_at_start;
    int          words_while_closed;
  endclass

  result_packet packets[$];
  result_packet open_packet;
  bit           packet_open = 1'b0;
  int           res_ready_percent = 100;
  bit           res_hold = 1'b0;
  longint       core_resets = 0;
  longint       packets_cut_by_link_reset = 0;

  function automatic string field_name(int index);
    if (index == 0)
      return "header";
    if (index == 1)
      return "frame number and frames dropped";
    if (index == 2)
      return "status";
    if (index == 3)
      return "candidates and stars dropped";
    if (index <= 6)
      return $sformatf("position %0d", index - 4);
    if (index <= 12)
      return $sformatf("normal matrix entry %0d", index - 7);
    if (index == 13)
      return "star count and packets dropped";
    return $sformatf("star %0d word %s", (index - 14) / 2, index % 2 == 0 ? "A" : "B");
  endfunction

  function automatic void take_result_word(logic [31:0] word, logic last);
    int length;

    if (!packet_open) begin
      packet_open = 1'b1;
      open_packet = new();
      open_packet.offered_at = $realtime;
      open_packet.core_resets_at_start = core_resets;
      open_packet.aborted = 1'b0;
      open_packet.words_while_closed = 0;
    end
    open_packet.words.push_back(word);

    // While the core side is in reset only the word on offer may move, and then the abort word
    if (checks.core_closed_before) begin
      open_packet.words_while_closed++;
      if (open_packet.words_while_closed > 1 && !(word == ABORT_WORD && last))
        fail($sformatf("result word 0x%08h taken while the core side is in reset", word));
    end

    if (open_packet.words.size() == 1) begin
      if (word[31:24] != 8'h52 || word[23:16] != 8'h00)
        fail($sformatf("result header 0x%08h is not a result packet header", word));
    end

    length = int'(open_packet.words[0][15:0]);
    if (last) begin
      if (word == ABORT_WORD && open_packet.words.size() <= length + 1
          && core_resets > open_packet.core_resets_at_start) begin
        open_packet.aborted = 1'b1;
      end else if (open_packet.words.size() != length + 1) begin
        fail($sformatf("result packet ends with word %0d (0x%08h), header gives %0d payload words",
                       open_packet.words.size() - 1, word, length));
      end
      packets.push_back(open_packet);
      if (open_packet.aborted)
        note($sformatf("result packet %0d: %0d words, closed by the abort word", packets.size() - 1,
                       open_packet.words.size()));
      else
        note($sformatf("result packet %0d: %0d words", packets.size() - 1, open_packet.words.size()));
      packet_open = 1'b0;
    end else if (open_packet.words.size() == length + 1) begin
      fail($sformatf("result packet runs past its %0d payload words without m_res_tlast", length));
    end
  endfunction

  // The header's first offer is timed for the fit time, before it is accepted
  realtime header_offered_at = 0;
  bit      header_offer_noted = 1'b0;

  // The sink sleeps while nothing is offered, which saves simulation time between packets
  task automatic run_result_sink();
    forever begin
      if (rst_link_n && !m_res_tvalid && !packet_open)
        wait (m_res_tvalid || !rst_link_n || res_hold == m_res_tready);

      @(posedge clk_link);
      if (!rst_link_n) begin
        if (packet_open)
          packets_cut_by_link_reset++;
        packet_open = 1'b0;
        header_offer_noted = 1'b0;
      end else begin
        if (m_res_tvalid && !packet_open && !header_offer_noted) begin
          header_offered_at = $realtime;
          header_offer_noted = 1'b1;
        end
        if (m_res_tvalid && m_res_tready) begin
          take_result_word(m_res_tdata, m_res_tlast);
          if (packet_open && open_packet.words.size() == 1) begin
            open_packet.offered_at = header_offered_at;
            header_offer_noted = 1'b0;
          end
        end
      end

      @(negedge clk_link);
      m_res_tready = !res_hold && (res_ready_percent >= 100 || $urandom_range(99) < res_ready_percent);
    end
  endtask

  // Comparison with the expected words
  function automatic void expected_starts(logic [32:0] expect_words[$], output int starts[$]);
    starts.delete();
    starts.push_back(0);
    foreach (expect_words[i])
      if (expect_words[i][32])
        starts.push_back(i + 1);
  endfunction

  function automatic int expected_packet_count(logic [32:0] expect_words[$]);
    int starts[$];

    expected_starts(expect_words, starts);
    return starts.size() - 1;
  endfunction

  function automatic void expected_packet(logic [32:0] expect_words[$], int index, output logic [31:0] words[$]);
    int starts[$];

    expected_starts(expect_words, starts);
    words.delete();
    if (index + 1 < starts.size())
      for (int i = starts[index]; i < starts[index + 1]; i++)
        words.push_back(expect_words[i][31:0]);
  endfunction

  // Returns the number of differing words, and reports the first few
  function automatic int compare_packet(int index, logic [31:0] expected[$], string label = "");
    result_packet packet;
    int mismatches;

    if (index < 0 || index >= packets.size()) begin
      fail($sformatf("%sresult packet never arrived", label));
      return 1;
    end
    if (expected.size() == 0) begin
      fail($sformatf("%sresult packet %0d has no expected counterpart", label, index));
      return 1;
    end
    packet = packets[index];
    mismatches = 0;
    if (packet.words.size() != expected.size()) begin
      mismatches++;
      fail($sformatf("%sresult packet %0d has %0d words, expected %0d", label, index, packet.words.size(),
                     expected.size()));
    end
    for (int i = 0; i < expected.size() && i < packet.words.size(); i++) begin
      if (packet.words[i] != expected[i]) begin
        mismatches++;
        if (mismatches <= 6)
          fail($sformatf("%spacket %0d word %0d (%s): got 0x%08h, expected 0x%08h", label, index, i,
                         field_name(i), packet.words[i], expected[i]));
      end
    end
    if (mismatches > 6)
      fail($sformatf("%spacket %0d: %0d more words differ", label, index, mismatches - 6));
    return mismatches;
  endfunction

  function automatic void compare_packets(int first_packet, int count, logic [32:0] expect_words[$],
                                          int first_expected = 0, string label = "");
    logic [31:0] expected[$];
    int mismatches;

    mismatches = 0;
    for (int k = 0; k < count; k++) begin
      expected_packet(expect_words, first_expected + k, expected);
      mismatches += compare_packet(first_packet + k, expected, label);
    end
    note($sformatf("%scompared %0d result packets with the model, %0d differences", label, count, mismatches));
  endfunction

  // Reported stars against the scene's true stars. The 3 x 3 first moment keeps the background, which pulls the
  // centroid towards the peak pixel's centre, at most half a pixel from the true one, and noise adds a little.
  function automatic void check_stars(int packet_index);
    result_packet packet;
    int count;
    longint x;
    longint y;
    longint best;
    longint distance;
    longint dx;
    longint dy;

    packet = packets[packet_index];
    if (packet.words.size() < 14)
      return;
    count = int'(packet.words[13][7:0]);
    for (int k = 0; k < count && 15 + 2 * k < packet.words.size(); k++) begin
      x = longint'(packet.words[14 + 2 * k][31:16]);
      y = longint'(packet.words[14 + 2 * k][15:0]);
      best = -1;
      foreach (true_star_x[q]) begin
        dx = x > true_star_x[q] ? x - true_star_x[q] : true_star_x[q] - x;
        dy = y > true_star_y[q] ? y - true_star_y[q] : true_star_y[q] - y;
        distance = dx > dy ? dx : dy;
        if (best < 0 || distance < best)
          best = distance;
      end
      if (best < 0 || best > STAR_TOLERANCE)
        fail($sformatf("packet %0d star %0d at (%0d, %0d)/64 is %0d/64 px from the nearest true star",
                       packet_index, k, x, y, best));
    end
  endfunction

  // Result packets by content
  function automatic void check_packet_form(int index);
    result_packet packet;
    int stars;

    packet = packets[index];
    if (packet.aborted || packet.words.size() < 14)
      return;
    stars = int'(packet.words[13][7:0]);
    if (stars > 128)
      fail($sformatf("packet %0d reports %0d stars, at most 128 fit", index, stars));
    if (packet.words[0][15:0] != 16'(13 + 2 * stars))
      fail($sformatf("packet %0d: header length %0d does not match %0d stars", index, packet.words[0][15:0], stars));
    if (packet.words[2][31:17] != 0 || packet.words[13][31:16] != 0)
      fail($sformatf("packet %0d: unused status or count bits set", index));
    for (int k = 0; k < stars && 15 + 2 * k < packet.words.size(); k++)
      if (packet.words[15 + 2 * k][3:0] != 0)
        fail($sformatf("packet %0d star %0d: unused bits 3:0 set", index, k));
  endfunction

  // The star fields of a packet against the stars found on the lines that were sent
  function automatic void check_star_fields(int index, int frame_sent, string label = "");
    result_packet packet;
    star_finder stars;
    int count;
    int dropped;

    packet = packets[index];
    stars = frame_stars[frame_sent];
    count = stars.entries.size();
    dropped = stars.found > 128 ? stars.found - 128 : 0;
    if (dropped > 65535)
      dropped = 65535;
    if (packet.words.size() < 14)
      return;
    if (packet.words[13][7:0] != 8'(count) || packet.words[3][31:16] != 16'(dropped)) begin
      fail($sformatf("%spacket %0d reports %0d stars and %0d dropped, the frame shows %0d and %0d", label, index,
                     packet.words[13][7:0], packet.words[3][31:16], count, dropped));
      return;
    end
    for (int k = 0; k < count && 15 + 2 * k < packet.words.size(); k++)
      if ({packet.words[14 + 2 * k], packet.words[15 + 2 * k]} != stars.entries[k]) begin
        fail($sformatf("%spacket %0d star %0d: got 0x%08h_%08h, the frame shows 0x%016h", label, index, k,
                       packet.words[14 + 2 * k], packet.words[15 + 2 * k], stars.entries[k]));
        return;
      end
  endfunction

  function automatic int find_packet(int frame_number, int from = 0);
    for (int p = from; p < packets.size(); p++)
      if (!packets[p].aborted && packets[p].words.size() > 1 && packets[p].words[1][15:0] == 16'(frame_number))
        return p;
    return -1;
  endfunction

  // A cut frame reports the framing error, no fit, and the stars found in the lines it had
  function automatic void check_cut_packet(int index, int frame_sent, int frame_number, int frames_dropped,
                                           int packets_dropped, string label);
    result_packet packet;

    if (index < 0 || index >= packets.size()) begin
      fail($sformatf("%s: no result packet", label));
      return;
    end
    packet = packets[index];
    if (packet.aborted || packet.words.size() < 14) begin
      fail($sformatf("%s: result packet %0d is %0d words long", label, index, packet.words.size()));
      return;
    end
    check_packet_form(index);
    if (packet.words[1] != {16'(frames_dropped), 16'(frame_number)})
      fail($sformatf("%s: frame number %0d and frames dropped %0d, expected %0d and %0d", label,
                     packet.words[1][15:0], packet.words[1][31:16], frame_number, frames_dropped));
    if (packet.words[2] != 32'h1)
      fail($sformatf("%s: status 0x%08h, expected the framing error alone", label, packet.words[2]));
    for (int i = 4; i <= 12; i++)
      if (packet.words[i] != 0)
        fail($sformatf("%s: %s is 0x%08h, expected zero", label, field_name(i), packet.words[i]));
    if (packet.words[13][15:8] != 8'(packets_dropped))
      fail($sformatf("%s: packets dropped %0d, expected %0d", label, packet.words[13][15:8], packets_dropped));
    check_star_fields(index, frame_sent, {label, ": "});
    check_stars(index);
    note($sformatf("%s: packet %0d, %0d stars", label, index, packet.words[13][7:0]));
  endfunction

  // The model's packet for a frame of a case, with the counts that the run's history gives
  function automatic void expect_with_counts(int case_packet, int frame_number, int frames_dropped,
                                             int packets_dropped, output logic [31:0] expected[$]);
    expected_packet(case_expect, case_packet, expected);
    if (expected.size() < 14)
      return;
    expected[1] = {16'(frames_dropped), 16'(frame_number)};
    expected[13][15:8] = 8'(packets_dropped);
  endfunction

  // Resets, at the minimum lengths of the specification
  localparam realtime CORE_RESET_NS = 64.0;
  localparam int LINK_RESET_CORE_CYCLES = 4;

  realtime core_released_at = 0;
  realtime link_released_at = 0;

  function automatic realtime link_reset_ns();
    return LINK_RESET_CORE_CYCLES * core_period_ns + 0.001;
  endfunction

  task automatic core_reset();
    rst_core_n = 1'b0;
    core_resets++;
    model_core_reset();
    #(CORE_RESET_NS);
    rst_core_n = 1'b1;
    core_released_at = $realtime;
  endtask

  task automatic link_reset();
    rst_link_n = 1'b0;
    #(link_reset_ns());
    rst_link_n = 1'b1;
    link_released_at = $realtime;
  endtask

  // The resets fall just after time zero, so that their asynchronous edges act on whatever state the
  // design starts in
  // Written without fork, because a fork inlined into the long initial block breaks one simulator's split
  // of that block into functions
  task automatic power_on_reset();
    realtime link_ns;
    #1;
    link_ns = link_reset_ns();
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    core_resets++;
    model_core_reset();
    if (link_ns < CORE_RESET_NS) begin
      #(link_ns);
      rst_link_n = 1'b1;
      link_released_at = $realtime;
      #(CORE_RESET_NS - link_ns);
      rst_core_n = 1'b1;
      core_released_at = $realtime;
    end else begin
      #(CORE_RESET_NS);
      rst_core_n = 1'b1;
      core_released_at = $realtime;
      #(link_ns - CORE_RESET_NS);
      rst_link_n = 1'b1;
      link_released_at = $realtime;
    end
    @(negedge clk_core);
  endtask

  // Starts a reset task at a random point inside the link cycle that follows the current edge
  task automatic within_link_cycle();
    #(1.0 + $urandom_range(13000) / 1000.0);
  endtask

  // Frames of a case. The first frame's entries go out before it, the entries of each later frame while the
  // frame before streams, so that frames stay back to back and staging during a frame is exercised.
  task automatic send_case_frames(scene source, logic [32:0] entries[$]);
    int sent;
    int frames_before;

    sent = 0;
    frames_before = frame_first_beat.size();
    for (int frame = 0; frame < source.frame_count; frame++) begin
      if (frame == 0) begin
        for (int i = 0; i < source.config_entries(0); i++)
          send_config(entries[i]);
        sent = source.config_entries(0);
        wait_config_sent();
        wait_core(STAGING_CYCLES);
        @(negedge clk_core);
      end

      fork
        send_frame(source, frame);
        if (frame + 1 < source.frame_count && source.config_entries(frame + 1) != sent) begin
          wait (frame_first_beat.size() > frames_before + frame);
          for (int i = sent; i < source.config_entries(frame + 1); i++)
            send_config(entries[i]);
          sent = source.config_entries(frame + 1);
          wait_config_sent();
          wait_core(STAGING_CYCLES);
        end
      join
    end
  endtask

  // Waits for packets up to a total count, allowing a fit and a readout after the last frame
  task automatic wait_packets(int total, longint cycles);
    longint limit;

    limit = core_cycle() + cycles;
    while (packets.size() < total && core_cycle() < limit)
      wait_core(64);
    if (packets.size() < total)
      fail($sformatf("%0d of %0d result packets arrived within %0d cycles of the last frame", packets.size(),
                     total, cycles));
  endtask

  task automatic run_case(string name);
    int expected_packets;

    if (!load_case(name))
      finish_run();
    expected_packets = expected_packet_count(case_expect);
    send_case_frames(case_scene, case_config);
    wait_packets(expected_packets, 4 * FIT_LIMIT_CYCLES);
    wait_core(2000);
    if (packets.size() != expected_packets)
      fail($sformatf("%0d result packets arrived, %0d expected", packets.size(), expected_packets));
    compare_packets(0, expected_packets, case_expect);
    foreach (packets[p]) begin
      check_packet_form(p);
      check_stars(p);
      if (p < frame_stars.size())
        check_star_fields(p, p, $sformatf("frame %0d: ", p));
    end
  endtask

  // Takes the rest of an open packet one word at a time, and gives the packer time to fill the FIFO after each
  task automatic drain_slowly(int gap_edges);
    while (packet_open) begin
      repeat (gap_edges)
        @(posedge clk_link);
      res_hold = 1'b0;
      @(posedge clk_link);
      res_hold = 1'b1;
    end
    res_hold = 1'b0;
  endtask

  // The first packet is held just after its header until the result FIFO is full, and the rest is then taken
  // slowly, so that the FIFO is full again at each read pointer value in turn. A wrong full flag would overrun it.
  int first_packet_slow_words = 0;

  task automatic drain_first_packet();
    int taken;

    while (!packet_open || packets.size() > 0)
      @(posedge clk_link);
    res_hold = 1'b1;
    repeat (4 * RESULT_FIFO_WORDS)
      @(posedge clk_link);
    taken = open_packet.words.size();
    first_packet_slow_words = int'(open_packet.words[0][15:0]) + 1 - taken;
    note($sformatf("m_res_tready held low after word %0d, the other %0d words taken one every %0d link cycles",
                   taken, first_packet_slow_words, SLOW_DRAIN_EDGES + 1));
    drain_slowly(SLOW_DRAIN_EDGES);
  endtask

  // Runs
  task automatic run_workload();
    longint cycles;
    longint fit_cycles;
    longint worst_fit;
    real rate;

    arm_watchdog(3 * FRAME_CYCLES);
    fork
      drain_first_packet();
    join_none
    run_case("workload");
    if (first_packet_slow_words <= RESULT_FIFO_WORDS + 1 + SLOW_DRAIN_WORDS)
      fail($sformatf("only %0d words of the first packet were taken slowly, too few to keep the result FIFO full",
                     first_packet_slow_words));

    cycles = longint'((frame_last_beat[$] - frame_first_beat[0]) / core_period_ns + 0.5) + 1;
    rate = 2.0 * case_scene.frame_count * FRAME_CYCLES / real'(cycles);
    $display("FIGURE pixel_rate %.3f", rate);

    worst_fit = 0;
    foreach (frame_last_beat[f]) begin
      if (f >= packets.size())
        continue;
      fit_cycles = longint'((packets[f].offered_at - frame_last_beat[f]) / core_period_ns);
      note($sformatf("frame %0d: last beat to result header %0d core cycles", f, fit_cycles));
      if (fit_cycles > worst_fit)
        worst_fit = fit_cycles;
    end
    $display("FIGURE fit_cycles %0d", worst_fit);
    if (worst_fit > FIT_LIMIT_CYCLES)
      fail($sformatf("fit took %0d cycles from the last beat, limit %0d", worst_fit, FIT_LIMIT_CYCLES));
  endtask

  task automatic run_named_case(string name, int frames);
    arm_watchdog((frames + 1) * FRAME_CYCLES);
    run_case(name);
  endtask

  task automatic send_first_configuration(scene source);
    for (int i = 0; i < source.config_entries(0); i++)
      send_config(case_config[i]);
    wait_config_sent();
    wait_core(STAGING_CYCLES);
    @(negedge clk_core);
  endtask

  // Lines that a short frame sends, enough to reach the horizon and the first stars of the directed case
  localparam int SHORT_LINES = 70;

  task automatic send_short_frame(int lines, int bad_line, int bad_beat);
    fault_line = bad_line;
    fault_beat = bad_beat;
    case_scene.start_frame(0);
    send_lines(case_scene, 0, lines - 1);
    fault_line = -1;
  endtask

  task automatic run_framing();
    logic [31:0] expected[$];
    bit released;

    arm_watchdog(2 * FRAME_CYCLES);
    if (!load_case(DIRECTED_CASE))
      finish_run();
    send_first_configuration(case_scene);

    note("frame 0 cut by s_pix_tlast on beat 100 of its last line");
    send_short_frame(SHORT_LINES + 1, SHORT_LINES, 100);

    note("frame 1 cut by a missing s_pix_tlast on its last line");
    send_short_frame(SHORT_LINES, SHORT_LINES - 1, BEATS - 1);

    note("frame 2 complete, in the buffer that frame 0 left swept");
    send_frame(case_scene, 0);

    note("frame 3 cut by a start of frame 10,240 beats after the complete frame");
    case_scene.start_frame(0);
    send_lines(case_scene, 0, CUT_BEATS / BEATS - 1);

    note("next frame dropped while frame 2 holds its stores");
    released = 1'b0;
    case_scene.start_frame(0);
    fork
      send_lines_until(case_scene, 0, released);
      begin
        while (find_packet(2) < 0)
          wait_core(64);
        wait_core(200);
        released = 1'b1;
      end
    join

    note("frame 4 cut by s_pix_tlast on beat 100 of line 2, in the stores the dropped frame wanted");
    send_short_frame(3, 2, 100);
    pixel_idle(1);

    wait_packets(5, 4 * FIT_LIMIT_CYCLES);
    wait_core(2000);
    if (packets.size() != 5)
      fail($sformatf("%0d result packets for five processed frames", packets.size()));
    foreach (packets[p])
      check_packet_form(p);

    // A packet carries the frames-dropped count of the moment its fit or sweep ended, which for frame 2
    // already includes the frame dropped during its fit
    check_cut_packet(find_packet(0), 0, 0, 0, 0, "frame 0 cut by an early s_pix_tlast");
    check_cut_packet(find_packet(1), 1, 1, 0, 0, "frame 1 cut by a missing s_pix_tlast");
    expect_with_counts(0, 2, 1, 0, expected);
    void'(compare_packet(find_packet(2), expected, "frame 2: "));
    check_star_fields(find_packet(2), 2, "frame 2: ");
    check_cut_packet(find_packet(3), 3, 3, 1, 0, "frame 3 cut by an early start of frame");
    check_cut_packet(find_packet(4), 5, 4, 1, 0, "frame 4 after the dropped frame");
  endtask

  // The link holds a star list long enough that the result FIFO fills and the packer still has words to read
  task automatic run_backpressure();
    logic [31:0] expected[$];
    bit released;
    int stars;
    realtime hold_ns;

    arm_watchdog(3 * FRAME_CYCLES);
    if (!load_case(BACKPRESSURE_CASE))
      finish_run();
    send_first_configuration(case_scene);
    hold_ns = 1.1 * FRAME_CYCLES * core_period_ns;
    released = 1'b0;
    stars = 0;

    fork
      begin
        note("frame 0 complete, then frame 1 while the link holds the star list of frame 0");
        send_frame(case_scene, 0);
        send_frame(case_scene, 0);

        note("next frame dropped while the star list of frame 0 is held");
        case_scene.start_frame(0);
        send_lines_until(case_scene, 0, released);

        note("frame 2 cut by s_pix_tlast on beat 100 of line 1");
        send_short_frame(2, 1, 100);
        pixel_idle(1);
      end

      begin
        while (!packet_open || open_packet.words.size() < 14)
          @(posedge clk_link);
        stars = int'(open_packet.words[13][7:0]);
        while (packet_open && open_packet.words.size() < 14 + 2 * (stars / 2))
          @(posedge clk_link);
        res_hold = 1'b1;
        note($sformatf("m_res_tready held low after star %0d of %0d for %.0f ns", stars / 2, stars, hold_ns));
        #(hold_ns);

        // The FIFO is then full at each read pointer value in turn, which a wrong full flag would overrun
        note($sformatf("rest of the packet taken one word every %0d link cycles", SLOW_DRAIN_EDGES + 1));
        drain_slowly(SLOW_DRAIN_EDGES);
        while (packets.size() < 1)
          wait_core(64);
        wait_core(200);
        released = 1'b1;
      end
    join

    wait_packets(2, 4 * FIT_LIMIT_CYCLES);
    wait_core(2000);
    if (packets.size() != 2)
      fail($sformatf("%0d result packets, expected those of frames 0 and 2", packets.size()));
    foreach (packets[p])
      check_packet_form(p);
    if (2 * stars - 2 * (stars / 2) <= RESULT_FIFO_WORDS + 1 + SLOW_DRAIN_WORDS)
      fail($sformatf("frame 0 found %0d stars, too few to keep the result FIFO full for %0d words of the slow drain",
                     stars, SLOW_DRAIN_WORDS));

    expect_with_counts(0, 0, 0, 0, expected);
    void'(compare_packet(find_packet(0), expected, "frame 0 after the hold: "));
    check_star_fields(find_packet(0), 0, "frame 0 after the hold: ");
    check_cut_packet(find_packet(2), 3, 2, 1, 1, "frame 2 after the hold");
  endtask

  // Probes are short frames cut by s_pix_tlast on the first beat of their last line. Their star lists show
  // which star thresholds are active, which makes configuration visible without a fit.
  int          probe_lines = 0;
  logic [31:0] thresholds_on [4];
  logic [31:0] word1_on = '0;
  logic [31:0] word1_alternate = '0;
  logic [31:0] word1_off = '0;
  int          frames_since_core_reset = 0;

  task automatic prepare_probes();
    star_finder trial;
    int lowest_peak;

    if (!load_case(DIRECTED_CASE))
      finish_run();
    send_first_configuration(case_scene);
    if (!model_pending) begin
      fail($sformatf("case %s stages no THRESHOLDS packet before its first frame", DIRECTED_CASE));
      finish_run();
    end
    thresholds_on = model_thresholds;
    word1_on = model_staged_word1;

    trial = new(word1_on);
    case_scene.start_frame(0);
    for (int y = 0; y < LINES && trial.found < 1; y++) begin
      case_scene.draw_line(y);
      trial.take_line(y, case_scene.pixels);
      probe_lines = y + 1;
    end
    if (trial.found < 1) begin
      fail($sformatf("case %s shows no star, so probes cannot tell thresholds apart", DIRECTED_CASE));
      finish_run();
    end

    lowest_peak = 4095;
    foreach (trial.entries[k])
      if (int'(trial.entries[k][15:4]) < lowest_peak)
        lowest_peak = int'(trial.entries[k][15:4]);
    word1_alternate = {word1_on[31:12], 12'(lowest_peak)};
    word1_off = {word1_on[31:12], 12'hFFF};
    note($sformatf("probe frames of %0d lines; star words 0x%08h, 0x%08h and 0x%08h", probe_lines + 1, word1_on,
                   word1_alternate, word1_off));
  endtask

  function automatic longint queue_thresholds(logic [31:0] word1);
    logic [31:0] payload[$];

    payload = '{thresholds_on[0], word1, thresholds_on[2], thresholds_on[3]};
    return queue_packet(8'h05, payload);
  endfunction

  // Its first beat is on offer at once, so a probe started as a reset ends makes the first access
  task automatic send_probe();
    fault_line = probe_lines;
    fault_beat = 0;
    case_scene.start_frame(0);
    send_lines(case_scene, 0, probe_lines);
    fault_line = -1;
    s_pix_tvalid = 1'b0;
    frames_since_core_reset++;
  endtask

  // The stars the probe must report with the given thresholds, drawn again
  function automatic int probe_stars(logic [31:0] word1);
    star_finder stars;

    stars = new(word1);
    case_scene.start_frame(0);
    for (int y = 0; y <= probe_lines; y++) begin
      case_scene.draw_line(y);
      stars.take_line(y, case_scene.pixels, y == probe_lines ? 0 : LINES - 2);
    end
    frame_stars.push_back(stars);
    return frame_stars.size() - 1;
  endfunction

  // Finds the probe's packet among those from index from on; any other packet there is one too many
  int probe_packets_seen = 0;

  task automatic check_probe(int from, logic [31:0] word1, int frames_dropped, int packets_dropped, string label);
    int frame_number;
    int index;
    longint limit;

    frame_number = frames_since_core_reset - 1;
    limit = core_cycle() + probe_lines * BEATS + 4 * BEATS + 2000;
    while (find_packet(frame_number, from) < 0 && core_cycle() < limit)
      wait_core(64);
    index = find_packet(frame_number, from);
    for (int p = from; p < packets.size(); p++)
      if (p != index && !packets[p].aborted)
        fail($sformatf("%s: unexpected result packet %0d for frame number %0d", label, p, packets[p].words[1][15:0]));
    probe_packets_seen = packets.size();
    check_cut_packet(index, probe_stars(word1), frame_number, frames_dropped, packets_dropped,
                     $sformatf("%s (star word 0x%08h)", label, word1));
  endtask

  task automatic check_no_more_packets();
    wait_core(4 * BEATS);
    for (int p = probe_packets_seen; p < packets.size(); p++)
      fail($sformatf("unexpected result packet %0d for frame number %0d", p, packets[p].words[1][15:0]));
  endtask

  task automatic probe(logic [31:0] word1, string label);
    int index;

    index = packets.size();
    send_probe();
    check_probe(index, word1, 0, 0, label);
  endtask

  // Sends a probe whose packet the link holds after a few words, and returns when it is held
  task automatic send_held_probe(int words);
    fork
      send_probe();
      begin
        while (!packet_open || open_packet.words.size() < words)
          @(posedge clk_link);
        res_hold = 1'b1;
      end
    join
    repeat (4)
      @(posedge clk_link);
    if (!m_res_tvalid)
      fail("no result word on offer while the link holds a packet");
  endtask

  // Waits for the edge at which a queued header is first offered, then for more link edges
  task automatic wait_offer_edge(longint header, int edges);
    @(posedge clk_link);
    while (!(s_cfg_tvalid && cfg_offered_index == header))
      @(posedge clk_link);
    repeat (edges)
      @(posedge clk_link);
  endtask

  // The star word that the last packet received in full after a reset leaves active
  function automatic logic [31:0] word1_after(longint headers[$], logic [31:0] words[$], realtime after,
                                              logic [31:0] otherwise);
    logic [31:0] result;

    result = otherwise;
    foreach (headers[i])
      if (packet_received(headers[i], 5, after))
        result = words[i];
    return result;
  endfunction

  function automatic string behind_text(int variant);
    if (variant == 0)
      return "";
    return ", next packet behind it";
  endfunction

  task automatic run_reset_core();
    int held;
    longint headers[$];
    logic [31:0] words[$];

    arm_watchdog(FRAME_CYCLES / 2);
    prepare_probes();
    frames_since_core_reset = 0;
    probe(word1_on, "probe after the power-on reset");

    note("core reset with a result packet held inside its words and a configuration packet arriving");
    held = packets.size();
    send_held_probe(3);
    cfg_gap_percent = 50;
    headers = '{queue_thresholds(word1_off)};
    wait_offer_edge(headers[0], 1);
    within_link_cycle();
    core_reset();
    frames_since_core_reset = 0;
    res_hold = 1'b0;
    cfg_gap_percent = 0;
    headers = '{queue_thresholds(word1_alternate)};
    words = '{word1_alternate};
    send_probe();
    wait_config_sent();
    if (!packet_received(headers[0], 5, core_released_at))
      fail("the first packet after the core reset was not taken in full");
    check_probe(held + 1, word1_after(headers, words, core_released_at, '0), 0, 0,
                "first probe after a core reset in mid-traffic");
    if (packets.size() <= held || !packets[held].aborted)
      fail("the result packet held across the core reset was not closed by the abort word");
    else
      note($sformatf("held packet closed by the abort word after %0d words", packets[held].words.size() - 1));

    for (int k = 0; k < 5; k++) begin
      for (int variant = 0; variant < 2; variant++) begin
        held = packets.size();
        if (variant == 0) begin
          headers = '{queue_thresholds(word1_on)};
          words = '{word1_on};
        end else begin
          headers = '{queue_thresholds(word1_off), queue_thresholds(k % 2 == 0 ? word1_on : word1_alternate)};
          words = '{word1_off, k % 2 == 0 ? word1_on : word1_alternate};
        end
        wait_offer_edge(headers[0], k);
        within_link_cycle();
        core_reset();
        frames_since_core_reset = 0;
        send_probe();
        wait_config_sent();
        check_probe(held, word1_after(headers, words, core_released_at, '0), 0, 0,
                    $sformatf("core reset in link cycle %0d of a packet%s", k, behind_text(variant)));
      end
    end

    check_no_more_packets();
  endtask

  task automatic run_reset_link();
    int held;
    longint headers[$];
    logic [31:0] words[$];
    logic [31:0] active;

    arm_watchdog(FRAME_CYCLES / 2);
    prepare_probes();
    frames_since_core_reset = 0;
    probe(word1_on, "probe after the power-on reset");

    note("link reset with a result packet held inside its words and a configuration packet arriving");
    held = packets.size();
    send_held_probe(3);
    cfg_gap_percent = 50;
    headers = '{queue_thresholds(word1_off)};
    wait_offer_edge(headers[0], 1);
    within_link_cycle();
    fork
      link_reset();
      begin
        #1;
        res_hold = 1'b0;
        cfg_gap_percent = 0;
        headers = '{queue_thresholds(word1_alternate)};
        words = '{word1_alternate};
      end
    join

    // A link reset leaves the pixel port open, so the probe waits until the new packet is staged
    wait_config_sent();
    wait_core(STAGING_CYCLES);
    send_probe();
    if (!packet_received(headers[0], 5, link_released_at))
      fail("the first packet after the link reset was not taken in full");
    active = word1_after(headers, words, link_released_at, word1_on);
    check_probe(held, active, 0, 0, "first probe after a link reset in mid-traffic");
    if (packets_cut_by_link_reset != 1)
      fail($sformatf("%0d result packets cut by the link reset, expected the one held", packets_cut_by_link_reset));
    foreach (packets[p])
      if (packets[p].aborted)
        fail($sformatf("result packet %0d closed by an abort word after a link reset", p));

    for (int k = 0; k < 5; k++) begin
      for (int variant = 0; variant < 2; variant++) begin
        if (variant == 0 && k == 4)
          continue;
        held = packets.size();
        if (variant == 0) begin
          headers = '{queue_thresholds(word1_off)};
          words = '{word1_off};
        end else begin
          headers = '{queue_thresholds(word1_off), queue_thresholds(active == word1_on ? word1_alternate : word1_on)};
          words = '{word1_off, active == word1_on ? word1_alternate : word1_on};
        end
        wait_offer_edge(headers[0], k);
        within_link_cycle();
        link_reset();
        wait_config_sent();
        wait_core(STAGING_CYCLES);
        send_probe();
        if (k < 4 && packet_received(headers[0], 5, 0))
          fail($sformatf("link reset in link cycle %0d: the host's packet was taken in full", k));
        active = word1_after(headers, words, link_released_at, active);
        check_probe(held, active, 0, 0, $sformatf("link reset in link cycle %0d of a packet%s", k,
                                                 behind_text(variant)));
      end
    end

    check_no_more_packets();
  endtask

  task automatic run_reset_both();
    int held;
    longint headers[$];
    logic [31:0] words[$];
    realtime offset;
    int offsets_ns[7] = '{-40, -24, -8, 0, 8, 24, 40};

    arm_watchdog(FRAME_CYCLES / 2);
    prepare_probes();
    frames_since_core_reset = 0;
    probe(word1_on, "probe after the power-on reset");

    note("both resets with a result packet held, a configuration packet arriving and a frame streaming");
    held = packets.size();
    send_held_probe(3);
    cfg_gap_percent = 50;
    headers = '{queue_thresholds(word1_off)};
    fork
      send_probe();
      begin
        wait_offer_edge(headers[0], 1);
        within_link_cycle();
        fork
          core_reset();
          link_reset();
          begin
            #1;
            res_hold = 1'b0;
            cfg_gap_percent = 0;
            headers = '{queue_thresholds(word1_alternate)};
            words = '{word1_alternate};
          end
        join
      end
    join
    frames_since_core_reset = 0;
    send_probe();
    wait_config_sent();
    check_probe(held, word1_after(headers, words, core_released_at, '0), 0, 0,
                "first probe after both resets in mid-traffic");

    foreach (offsets_ns[i]) begin
      held = packets.size();
      headers = '{queue_thresholds(word1_off), queue_thresholds(i % 2 == 0 ? word1_on : word1_alternate)};
      words = '{word1_off, i % 2 == 0 ? word1_on : word1_alternate};
      wait_offer_edge(headers[0], 2);
      within_link_cycle();
      offset = offsets_ns[i];
      fork
        begin
          if (offset > 0)
            #(offset);
          core_reset();
        end
        begin
          if (offset < 0)
            #(-offset);
          link_reset();
        end
      join
      frames_since_core_reset = 0;
      send_probe();
      wait_config_sent();
      check_probe(held, word1_after(headers, words, core_released_at > link_released_at ? core_released_at
                                    : link_released_at, '0), 0, 0,
                  $sformatf("link reset %0d ns after the core reset", offsets_ns[i]));
    end

    foreach (packets[p])
      if (packets[p].aborted)
        fail($sformatf("result packet %0d closed by an abort word although the link reset came too", p));

    check_no_more_packets();
  endtask

  // Main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($urandom(seed));
    note($sformatf("run %s, seed %0d, clk_core %.3f ns, clk_link %.1f ns", test_name, seed, core_period_ns,
                   LINK_PERIOD_NS));

    fork
      run_core_clock();
      run_link_clock();
      run_config_source();
      run_result_sink();
    join_none

    power_on_reset();

    case (test_name)
      "workload": run_workload();
      "sectors": begin
        res_ready_percent = 60;
        run_named_case("sectors", 8);
      end
      "limb2048": run_named_case("limb2048", 1);
      "horizon": run_named_case("horizon", 1);
      "stars_lit": run_named_case("stars_lit", 1);
      "texture": run_named_case("texture", 1);
      "config": begin
        res_ready_percent = 60;
        cfg_gap_percent = 30;
        run_named_case("config", 2);
      end
      "framing": run_framing();
      "backpressure": run_backpressure();
      "reset_core": begin
        pixel_gap_percent = 10;
        run_reset_core();
      end
      "reset_link": begin
        pixel_gap_percent = 10;
        run_reset_link();
      end
      "reset_both": begin
        pixel_gap_percent = 10;
        run_reset_both();
      end
      default: fail($sformatf("no run named %s", test_name));
    endcase

    finish_run();
  end

endmodule
