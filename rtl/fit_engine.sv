// Fit engine: finds the body's position from the lit limb in one edge buffer after each frame.
// We capture the frame's configuration at its end, compose the point-to-line-of-sight matrix while the
// edge pipeline drains, then sweep the buffer once to turn every point into a unit line of sight, and make
// up to eight Gauss-Newton passes, each followed by a 3x3 solve in the scalar unit. The buffer is left
// empty by the last pass or by a bank sweep, and released once the results have been handed over.
module fit_engine #(
    parameter int MULTIPLIERS = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         frame_end,
    input  logic         frame_end_error,
    input  logic         frame_end_buf,
    input  logic [15:0]  frame_end_number,
    input  logic [127:0] cfg_camera,
    input  logic [383:0] cfg_body,
    input  logic [95:0]  cfg_position,
    // The fit reads SUN word 0 and THRESHOLDS words 2 (pass limit) and 3 only.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]  cfg_sun,
    input  logic [63:0]  cfg_fit,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         edge_done,
    input  logic         edge_done_buf,
    input  logic         edge_done_error,
    input  logic [15:0]  edge_dropped,
    output logic         mem_buf,
    output logic [1:0]   mem_request,
    output logic [1:0]   mem_write,
    output logic [17:0]  mem_address,
    output logic [127:0] mem_write_data,
    input  logic [127:0] mem_read_data,
    input  logic [1:0]   mem_read_valid,
    output logic         sweep_start,
    input  logic         sweep_busy,
    output logic         result_valid,
    input  logic         result_ready,
    output logic [15:0]  result_frame,
    output logic         result_buf,
    output logic [31:0]  result_status,
    output logic [15:0]  result_dropped,
    output logic [95:0]  result_position,
    output logic [191:0] result_normal,
    output logic [1:0]   edge_release
);

  localparam int N = MULTIPLIERS;

  typedef enum logic [3:0] {
    IDLE,
    COMPOSE,
    WAIT_EDGE,
    SWEEP,
    PREPARE,
    PASS,
    SOLVE,
    FINAL,
    CLEAR,
    BANK_SWEEP,
    RESULT,
    RELEASE
  } state_t;

  localparam logic [2:0] PROGRAM_COMPOSE = 3'd0;
  localparam logic [2:0] PROGRAM_PREPARE = 3'd1;
  localparam logic [2:0] PROGRAM_SOLVE = 3'd2;
  localparam logic [2:0] PROGRAM_FINAL = 3'd3;
  localparam logic [2:0] PROGRAM_CLEAR = 3'd4;

  state_t     state_q;
  logic [1:0] release_q;
  logic       engine_clk;
  logic       capture_clk;
  logic       capture;
  logic       engine_enable;
  logic       pending;

  // Clock gates

  // The capture registers take the active configuration in the frame_end cycle itself, because the
  // next frame's first beat can switch the active registers one cycle later.
  assign capture = frame_end && !frame_end_error && state_q == IDLE;
  // The gate stays open for the cycle after a release, so that the release pulse ends.
  assign engine_enable = state_q != IDLE || frame_end || edge_done || pending || release_q != '0;

  clock_gate u_engine_gate (
      .clk(clk),
      .enable(engine_enable),
      .test_enable(scan_en),
      .gated_clk(engine_clk)
  );

  clock_gate u_capture_gate (
      .clk(clk),
      .enable(capture),
      .test_enable(scan_en),
      .gated_clk(capture_clk)
  );

  // Captured configuration

  logic [3:0][31:0] camera_q;
  logic [2:0][31:0] inverse_axes_q;
  logic [8:0][19:0] attitude_q;
  logic [2:0][31:0] position_q;
  logic [31:0]      convergence_q;
  logic [31:0]      sun_q;
  logic [3:0]       limit_q;

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      camera_q <= '0;
      inverse_axes_q <= '0;
      attitude_q <= '0;
      position_q <= '0;
      convergence_q <= '0;
      sun_q <= '0;
      limit_q <= '0;
    end else begin
      camera_q <= cfg_camera;
      inverse_axes_q <= cfg_body[95:0];
      for (int i = 0; i < 9; i++) begin
        attitude_q[i] <= cfg_body[96+32*i+12+:20];
      end
      position_q <= cfg_position;
      convergence_q <= cfg_fit[63:32];
      sun_q <= cfg_sun[31:0];
      limit_q <= (cfg_fit[3:0] == 4'd0 || cfg_fit[3:0] > 4'd8) ? 4'd8 : cfg_fit[3:0];
    end
  end

  // Frame ends and edge-list completions, one record for each buffer

  logic [1:0]       end_seen_q;
  logic [1:0]       end_error;
  logic [1:0][15:0] number;
  logic [1:0]       done_seen_q;
  logic [1:0]       done_error;
  logic [1:0][15:0] dropped;
  logic             buffer_q;
  logic             next_buffer_q;
  logic             finished;

  assign pending = |end_seen_q;
  assign finished = state_q == RELEASE;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      end_seen_q <= '0;
      done_seen_q <= '0;
    end else begin
      if (finished) begin
        end_seen_q[buffer_q] <= 1'b0;
        done_seen_q[buffer_q] <= 1'b0;
      end
      if (frame_end) begin
        end_seen_q[frame_end_buf] <= 1'b1;
      end
      if (edge_done) begin
        done_seen_q[edge_done_buf] <= 1'b1;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_record
    logic        end_clk;
    logic        done_clk;
    logic        end_error_q;
    logic [15:0] number_q;
    logic        done_error_q;
    logic [15:0] dropped_q;

    clock_gate u_end_gate (
        .clk(engine_clk),
        .enable(frame_end && frame_end_buf == 1'(b)),
        .test_enable(scan_en),
        .gated_clk(end_clk)
    );

    clock_gate u_done_gate (
        .clk(engine_clk),
        .enable(edge_done && edge_done_buf == 1'(b)),
        .test_enable(scan_en),
        .gated_clk(done_clk)
    );

    always_ff @(posedge end_clk or negedge rst_n) begin
      if (!rst_n) begin
        end_error_q <= 1'b0;
        number_q <= '0;
      end else begin
        end_error_q <= frame_end_error;
        number_q <= frame_end_number;
      end
    end

    always_ff @(posedge done_clk or negedge rst_n) begin
      if (!rst_n) begin
        done_error_q <= 1'b0;
        dropped_q <= '0;
      end else begin
        done_error_q <= edge_done_error;
        dropped_q <= edge_dropped;
      end
    end

    assign end_error[b] = end_error_q;
    assign number[b] = number_q;
    assign done_error[b] = done_error_q;
    assign dropped[b] = dropped_q;
  end

  // Shared multipliers

  logic [N-1:0][19:0] operand_a;
  logic [N-1:0][19:0] operand_b;
  logic [N-1:0][39:0] product;
  logic [N-1:0][19:0] sweep_a;
  logic [N-1:0][19:0] sweep_b;
  logic [N-1:0][19:0] pass_a;
  logic [N-1:0][19:0] pass_b;
  logic [19:0]        scalar_a;
  logic [19:0]        scalar_b;

  always_comb begin
    for (int m = 0; m < N; m++) begin
      if (state_q == SWEEP) begin
        operand_a[m] = sweep_a[m];
        operand_b[m] = sweep_b[m];
      end else if (state_q == PASS) begin
        operand_a[m] = pass_a[m];
        operand_b[m] = pass_b[m];
      end else if (m == 0) begin
        operand_a[m] = scalar_a;
        operand_b[m] = scalar_b;
      end else begin
        operand_a[m] = '0;
        operand_b[m] = '0;
      end
    end
  end

  for (genvar m = 0; m < N; m++) begin : g_multiplier
    fit_multiplier u_multiplier (
        .clk(engine_clk),
        .rst_n(rst_n),
        .a(operand_a[m]),
        .b(operand_b[m]),
        .product(product[m])
    );
  end

  // Scalar unit

  logic             scalar_start_q;
  logic [2:0]       program_q;
  logic             scalar_done;
  logic [5:0][31:0] fixed;
  logic [2:0][43:0] wide;
  logic [3:0]       scale;
  logic             singular;
  logic             converged;
  logic [8:0][39:0] sums;
  logic [8:0][19:0] attitude;

  assign attitude = attitude_q;

  fit_scalar u_scalar (
      .clk(engine_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .start(scalar_start_q),
      .program_select(program_q),
      .done(scalar_done),
      .camera(camera_q),
      .inverse_axes(inverse_axes_q),
      .attitude(attitude),
      .position(position_q),
      .convergence(convergence_q),
      .sun_x(sun_q[31:16]),
      .sun_y(sun_q[15:0]),
      .sums(sums),
      .multiplier_a(scalar_a),
      .multiplier_b(scalar_b),
      .product(product[0]),
      .fixed(fixed),
      .wide(wide),
      .scale(scale),
      .singular(singular),
      .converged(converged)
  );

  // Preparation sweep and passes

  logic             sweep_run_q;
  logic             sweep_done;
  logic [1:0]       sweep_request;
  logic [1:0]       sweep_write;
  logic [17:0]      sweep_address;
  logic [63:0]      sweep_data;
  logic [10:0]      points;
  logic [5:0][19:0] matrix;
  logic [5:0][19:0] axes;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      matrix[i] = fixed[i][19:0];
      axes[i] = fixed[i][19:0];
    end
  end

  fit_sweep #(
      .MULTIPLIERS(N)
  ) u_sweep (
      .clk(engine_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .start(sweep_run_q),
      .done(sweep_done),
      .matrix(matrix),
      .offset(wide),
      .mem_request(sweep_request),
      .mem_write(sweep_write),
      .mem_address(sweep_address),
      .mem_write_data(sweep_data),
      .mem_read_data(mem_read_data),
      .mem_read_valid(mem_read_valid),
      .operand_a(sweep_a),
      .operand_b(sweep_b),
      .product(product),
      .points(points)
  );

  logic        pass_run_q;
  logic        clear_words_q;
  logic        pass_done;
  logic [1:0]  pass_request;
  logic [1:0]  pass_write;
  logic [17:0] pass_address;

  fit_pass #(
      .MULTIPLIERS(N)
  ) u_pass (
      .clk(engine_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .start(pass_run_q),
      .clear_sums(sweep_run_q),
      .clear_words(clear_words_q),
      .done(pass_done),
      .axes(axes),
      .radius_squared(wide[0][41:0]),
      .scale(scale),
      .mem_request(pass_request),
      .mem_write(pass_write),
      .mem_address(pass_address),
      .mem_read_data(mem_read_data),
      .mem_read_valid(mem_read_valid),
      .operand_a(pass_a),
      .operand_b(pass_b),
      .product(product),
      .sums(sums)
  );

  // Bank port

  always_comb begin
    mem_request = '0;
    mem_write = '0;
    mem_address = '0;
    mem_write_data = '0;
    if (state_q == SWEEP) begin
      mem_request = sweep_request;
      mem_write = sweep_write;
      mem_address = sweep_address;
      mem_write_data = {sweep_data, sweep_data};
    end else if (state_q == PASS) begin
      mem_request = pass_request;
      mem_write = pass_write;
      mem_address = pass_address;
    end
  end

  assign mem_buf = buffer_q;

  // Sequence

  logic [3:0] passes_q;
  logic       framing_error_q;
  logic       sweep_start_q;
  logic       sweep_seen_q;
  logic       result_valid_q;
  logic       chosen;
  logic       chosen_buffer;

  assign chosen = end_seen_q[next_buffer_q] || end_seen_q[!next_buffer_q];
  assign chosen_buffer = end_seen_q[next_buffer_q] ? next_buffer_q : !next_buffer_q;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      buffer_q <= 1'b0;
      next_buffer_q <= 1'b0;
      passes_q <= '0;
      framing_error_q <= 1'b0;
      scalar_start_q <= 1'b0;
      program_q <= PROGRAM_COMPOSE;
      sweep_run_q <= 1'b0;
      pass_run_q <= 1'b0;
      clear_words_q <= 1'b0;
      sweep_start_q <= 1'b0;
      sweep_seen_q <= 1'b0;
      result_valid_q <= 1'b0;
      release_q <= '0;
    end else begin
      scalar_start_q <= 1'b0;
      sweep_run_q <= 1'b0;
      pass_run_q <= 1'b0;
      sweep_start_q <= 1'b0;
      release_q <= '0;
      case (state_q)
        IDLE: begin
          if (chosen) begin
            buffer_q <= chosen_buffer;
            passes_q <= '0;
            framing_error_q <= end_error[chosen_buffer];
            if (end_error[chosen_buffer]) begin
              state_q <= WAIT_EDGE;
            end else begin
              state_q <= COMPOSE;
              scalar_start_q <= 1'b1;
              program_q <= PROGRAM_COMPOSE;
            end
          end
        end
        COMPOSE: begin
          if (scalar_done) begin
            state_q <= WAIT_EDGE;
          end
        end
        WAIT_EDGE: begin
          if (done_seen_q[buffer_q]) begin
            if (framing_error_q || done_error[buffer_q]) begin
              framing_error_q <= 1'b1;
              state_q <= CLEAR;
              scalar_start_q <= 1'b1;
              program_q <= PROGRAM_CLEAR;
            end else begin
              state_q <= SWEEP;
              sweep_run_q <= 1'b1;
            end
          end
        end
        SWEEP: begin
          if (sweep_done) begin
            state_q <= PREPARE;
            scalar_start_q <= 1'b1;
            program_q <= PROGRAM_PREPARE;
          end
        end
        PREPARE: begin
          if (scalar_done && singular) begin
            state_q <= FINAL;
            scalar_start_q <= 1'b1;
            program_q <= PROGRAM_FINAL;
          end else if (scalar_done) begin
            state_q <= PASS;
            pass_run_q <= 1'b1;
            clear_words_q <= (passes_q + 4'd1) == limit_q;
          end
        end
        PASS: begin
          if (pass_done) begin
            passes_q <= passes_q + 4'd1;
            state_q <= SOLVE;
            scalar_start_q <= 1'b1;
            program_q <= PROGRAM_SOLVE;
          end
        end
        SOLVE: begin
          if (scalar_done) begin
            scalar_start_q <= 1'b1;
            if (singular || converged || passes_q == limit_q) begin
              state_q <= FINAL;
              program_q <= PROGRAM_FINAL;
            end else begin
              state_q <= PREPARE;
              program_q <= PROGRAM_PREPARE;
            end
          end
        end
        FINAL: begin
          if (scalar_done) begin
            if (passes_q == limit_q) begin
              state_q <= RESULT;
              result_valid_q <= 1'b1;
            end else begin
              state_q <= BANK_SWEEP;
              sweep_start_q <= 1'b1;
              sweep_seen_q <= 1'b0;
            end
          end
        end
        CLEAR: begin
          if (scalar_done) begin
            state_q <= BANK_SWEEP;
            sweep_start_q <= 1'b1;
            sweep_seen_q <= 1'b0;
          end
        end
        BANK_SWEEP: begin
          if (sweep_busy) begin
            sweep_seen_q <= 1'b1;
          end
          if (sweep_seen_q && !sweep_busy) begin
            state_q <= RESULT;
            result_valid_q <= 1'b1;
          end
        end
        RESULT: begin
          if (result_ready) begin
            result_valid_q <= 1'b0;
            state_q <= RELEASE;
          end
        end
        RELEASE: begin
          release_q[buffer_q] <= 1'b1;
          next_buffer_q <= !buffer_q;
          state_q <= IDLE;
        end
        default: state_q <= IDLE;
      endcase
    end
  end

  assign sweep_start = sweep_start_q;
  assign edge_release = release_q;

  // Results

  assign result_valid = result_valid_q;
  assign result_frame = number[buffer_q];
  assign result_buf = buffer_q;
  assign result_dropped = dropped[buffer_q];
  assign result_status = {15'd0, framing_error_q ? 11'd0 : points, passes_q,
                          converged && !framing_error_q, framing_error_q};
  assign result_position = {wide[2][31:0], wide[1][31:0], wide[0][31:0]};
  assign result_normal = {fixed[5], fixed[4], fixed[3], fixed[2], fixed[1], fixed[0]};

endmodule
