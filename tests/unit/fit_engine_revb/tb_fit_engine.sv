// Unit bench of revision B's fit_engine against model-generated cases
`timescale 1ns / 1ps

module tb_fit_engine;

  parameter int MULTIPLIERS = 4;

  localparam int CONFIG_WORDS = 27;
  localparam int CASE_WORDS = 1 + CONFIG_WORDS + 1024 + 10;
  localparam int DRAIN = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.1665 clk = !clk;

  // Device under test

  logic         frame_end;
  logic         frame_end_error;
  logic         frame_end_buf;
  logic [15:0]  frame_end_number;
  logic [127:0] cfg_camera;
  logic [383:0] cfg_body;
  logic [95:0]  cfg_position;
  logic [63:0]  cfg_sun;
  logic [63:0]  cfg_fit;
  logic [35:0]  cfg_bounds;
  logic         edge_done;
  logic         edge_done_buf;
  logic         edge_done_error;
  logic [15:0]  edge_dropped;
  logic         mem_buf;
  logic [1:0]   mem_request;
  logic [1:0]   mem_write;
  logic [17:0]  mem_address;
  logic [127:0] mem_write_data;
  logic [127:0] mem_read_data;
  logic [1:0]   mem_read_valid;
  logic         sweep_start;
  logic         sweep_busy;
  logic         result_valid;
  logic         result_ready;
  logic [15:0]  result_frame;
  logic         result_buf;
  logic [31:0]  result_status;
  logic [15:0]  result_dropped;
  logic [95:0]  result_position;
  logic [191:0] result_normal;
  logic [1:0]   edge_release;

  fit_engine #(
      .MULTIPLIERS(MULTIPLIERS)
  ) dut (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .frame_end(frame_end),
      .frame_end_error(frame_end_error),
      .frame_end_buf(frame_end_buf),
      .frame_end_number(frame_end_number),
      .cfg_camera(cfg_camera),
      .cfg_body(cfg_body),
      .cfg_position(cfg_position),
      .cfg_sun(cfg_sun),
      .cfg_fit(cfg_fit),
      .cfg_bounds(cfg_bounds),
      .edge_done(edge_done),
      .edge_done_buf(edge_done_buf),
      .edge_done_error(edge_done_error),
      .edge_dropped(edge_dropped),
      .mem_buf(mem_buf),
      .mem_request(mem_request),
      .mem_write(mem_write),
      .mem_address(mem_address),
      .mem_write_data(mem_write_data),
      .mem_read_data(mem_read_data),
      .mem_read_valid(mem_read_valid),
      .sweep_start(sweep_start),
      .sweep_busy(sweep_busy),
      .result_valid(result_valid),
      .result_ready(result_ready),
      .result_frame(result_frame),
      .result_buf(result_buf),
      .result_status(result_status),
      .result_dropped(result_dropped),
      .result_position(result_position),
      .result_normal(result_normal),
      .edge_release(edge_release)
  );

  // Banks: 2*buffer + parity, with the port latency of the edge-list banks

  logic [63:0] bank [4][512];
  logic [1:0]  stage1_request;
  logic [1:0]  stage1_write;
  logic [17:0] stage1_address;
  logic [127:0] stage1_data;
  logic        stage1_buf;
  logic [1:0]  stage2_valid;
  logic [127:0] stage2_data;
  logic [1:0]  stage3_valid;
  logic [127:0] stage3_data;
  logic [1:0]  sweep_active;
  int          sweep_count [2];
  int          access_conflicts;

  always_ff @(posedge clk) begin
    stage1_request <= mem_request;
    stage1_write <= mem_write;
    stage1_address <= mem_address;
    stage1_data <= mem_write_data;
    stage1_buf <= mem_buf;
    for (int p = 0; p < 2; p++) begin
      stage2_valid[p] <= stage1_request[p] && !stage1_write[p];
      if (stage1_request[p]) begin
        if (sweep_active[stage1_buf]) begin
          access_conflicts <= access_conflicts + 1;
        end
        if (stage1_write[p]) begin
          bank[2*stage1_buf+p][stage1_address[9*p+:9]] <= stage1_data[64*p+:64];
        end else begin
          stage2_data[64*p+:64] <= bank[2*stage1_buf+p][stage1_address[9*p+:9]];
        end
      end
    end
    stage3_valid <= stage2_valid;
    stage3_data <= stage2_data;
  end

  assign mem_read_valid = stage3_valid;
  assign mem_read_data = stage3_data;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (sweep_start && mem_buf == b[0]) begin
        sweep_active[b] <= 1'b1;
        sweep_count[b] <= 0;
      end else if (sweep_active[b]) begin
        bank[2*b][sweep_count[b]] <= '0;
        bank[2*b+1][sweep_count[b]] <= '0;
        sweep_count[b] <= sweep_count[b] + 1;
        if (sweep_count[b] == 511) begin
          sweep_active[b] <= 1'b0;
        end
      end
    end
  end

  assign sweep_busy = sweep_active[mem_buf];

  // Cycle count and release pulses

  int         cycle = 0;
  logic [1:0] released = '0;
  logic [1:0] release_last = '0;
  int         long_releases = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    release_last <= edge_release;
    for (int b = 0; b < 2; b++) begin
      if (edge_release[b]) begin
        released[b] <= 1'b1;
      end
      if (edge_release[b] && release_last[b]) begin
        long_releases <= long_releases + 1;
      end
    end
  end

  // Cases

  logic [63:0] case_words [CASE_WORDS];
  int          failures = 0;

  task automatic check(input string name, input string field, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      $display("MISMATCH %s %s: got %h, model %h", name, field, got, want);
      failures++;
    end
  endtask

  task automatic run_case(input string folder, input string name);
    int          error_kind;
    logic        buffer;
    logic [15:0] number;
    logic [31:0] config_word [CONFIG_WORDS];
    int          start_cycle;
    int          cycles;
    int          case_failures;
    int          nonzero;

    case_failures = failures;
    $readmemh({folder, "/", name, ".hex"}, case_words);
    error_kind = int'(case_words[0][23:20]);
    buffer = case_words[0][16];
    number = case_words[0][15:0];
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      config_word[i] = case_words[1+i][31:0];
    end
    for (int s = 0; s < 1024; s++) begin
      bank[2*buffer+(s%2)][s/2] = case_words[1+CONFIG_WORDS+s];
    end
    if (error_kind == 3) begin
      for (int s = 0; s < 1024; s++) begin
        bank[2*(!buffer)+(s%2)][s/2] = case_words[1+CONFIG_WORDS+s];
      end
    end

    // Frame end with the frame's configuration active
    @(negedge clk);
    cfg_camera = {config_word[3], config_word[2], config_word[1], config_word[0]};
    for (int i = 0; i < 12; i++) begin
      cfg_body[32*i+:32] = config_word[4+i];
    end
    cfg_position = {config_word[18], config_word[17], config_word[16]};
    cfg_sun = {config_word[20], config_word[19]};
    cfg_fit = {config_word[24], config_word[23]};
    cfg_bounds = {config_word[25][19:16], config_word[26][15:0], config_word[25][15:0]};
    frame_end = 1'b1;
    frame_end_error = error_kind == 1;
    frame_end_buf = buffer;
    frame_end_number = number;
    start_cycle = cycle;
    @(negedge clk);
    frame_end = 1'b0;

    // The next frame's configuration becomes active one cycle later
    cfg_camera = ~cfg_camera;
    cfg_body = ~cfg_body;
    cfg_position = ~cfg_position;
    cfg_sun = ~cfg_sun;
    cfg_fit = ~cfg_fit;
    cfg_bounds = ~cfg_bounds;

    repeat (DRAIN - 2) @(negedge clk);
    edge_done = 1'b1;
    edge_done_buf = buffer;
    edge_done_error = error_kind == 2;
    edge_dropped = 16'(number * 3);
    @(negedge clk);
    edge_done = 1'b0;

    // A frame in the other buffer is cut short while the fit runs.
    if (error_kind == 3) begin
      repeat (1000) @(negedge clk);
      frame_end = 1'b1;
      frame_end_error = 1'b1;
      frame_end_buf = !buffer;
      frame_end_number = number + 16'd1;
      @(negedge clk);
      frame_end = 1'b0;
      repeat (300) @(negedge clk);
      edge_done = 1'b1;
      edge_done_buf = !buffer;
      edge_done_error = 1'b1;
      edge_dropped = 16'd7;
      @(negedge clk);
      edge_done = 1'b0;
    end

    while (!result_valid) @(negedge clk);
    cycles = cycle - start_cycle;
    repeat (5) @(negedge clk);
    check(name, "frame", 64'(result_frame), 64'(number));
    check(name, "buffer", 64'(result_buf), 64'(buffer));
    check(name, "dropped", 64'(result_dropped), 64'(16'(number * 3)));
    check(name, "status", 64'(result_status), case_words[1+CONFIG_WORDS+1024][31:0]);
    for (int i = 0; i < 3; i++) begin
      check(name, $sformatf("position %0d", i), 64'(result_position[32*i+:32]),
            case_words[1+CONFIG_WORDS+1024+1+i][31:0]);
    end
    for (int i = 0; i < 6; i++) begin
      check(name, $sformatf("normal %0d", i), 64'(result_normal[32*i+:32]),
            case_words[1+CONFIG_WORDS+1024+4+i][31:0]);
    end
    check(name, "release before handshake", 64'(released[buffer]), 64'd0);
    result_ready = 1'b1;
    @(negedge clk);
    result_ready = 1'b0;
    check(name, "valid after handshake", 64'(result_valid), 64'd0);
    repeat (3) @(negedge clk);

    nonzero = 0;
    for (int s = 0; s < 1024; s++) begin
      if (bank[2*buffer+(s%2)][s/2] != '0) begin
        nonzero++;
      end
    end
    check(name, "words left in the buffer", 64'(nonzero), 64'd0);
    check(name, "release", 64'(released[buffer]), 64'd1);
    released = '0;

    // The cut frame follows with a framing-error result and an emptied buffer.
    if (error_kind == 3) begin
      while (!result_valid) @(negedge clk);
      check(name, "cut frame number", 64'(result_frame), 64'(number + 16'd1));
      check(name, "cut frame buffer", 64'(result_buf), 64'(!buffer));
      check(name, "cut frame status", 64'(result_status), 64'd1);
      check(name, "cut frame dropped", 64'(result_dropped), 64'd7);
      check(name, "cut frame position", 64'(|result_position), 64'd0);
      check(name, "cut frame normal", 64'(|result_normal), 64'd0);
      result_ready = 1'b1;
      @(negedge clk);
      result_ready = 1'b0;
      repeat (3) @(negedge clk);
      nonzero = 0;
      for (int s = 0; s < 1024; s++) begin
        if (bank[2*(!buffer)+(s%2)][s/2] != '0) begin
          nonzero++;
        end
      end
      check(name, "words left in the cut frame's buffer", 64'(nonzero), 64'd0);
      check(name, "cut frame release", 64'(released[!buffer]), 64'd1);
      released = '0;
    end

    $display("CASE %s: %s, fit cycles %0d (frame end to result), status %h",
             name, (failures == case_failures) ? "pass" : "FAIL", cycles, result_status);
  endtask

  // Sequence

  initial begin
    string folder;
    string name;
    int    list;

    frame_end = 1'b0;
    frame_end_error = 1'b0;
    frame_end_buf = 1'b0;
    frame_end_number = '0;
    edge_done = 1'b0;
    edge_done_buf = 1'b0;
    edge_done_error = 1'b0;
    edge_dropped = '0;
    result_ready = 1'b0;
    cfg_camera = '0;
    cfg_body = '0;
    cfg_position = '0;
    cfg_sun = '0;
    cfg_fit = '0;
    cfg_bounds = '0;
    sweep_active = '0;
    access_conflicts = 0;
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = ".";
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    list = $fopen({folder, "/cases.txt"}, "r");
    if (list == 0) begin
      $display("FAIL: no case list in %s", folder);
      $finish;
    end
    while ($fscanf(list, "%s", name) == 1) begin
      run_case(folder, name);
    end
    $fclose(list);

    if (long_releases != 0) begin
      $display("MISMATCH: %0d release pulses longer than a cycle", long_releases);
      failures++;
    end
    if (access_conflicts != 0) begin
      $display("MISMATCH: %0d fit accesses during a bank sweep", access_conflicts);
      failures++;
    end
    $display("MULTIPLIERS %0d: %s", MULTIPLIERS, (failures == 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
