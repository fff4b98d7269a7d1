// Preparation sweep of the fit engine.
// We read every edge-list word once, map its point (a, b) through the composed matrix to a line of
// sight r, normalize r by a shift, and scale it to unit length with a seed table and one Newton step
// that carries its cubic term. A point's 15 products go through the shared multipliers in a fixed
// order, one point a period, and each stage register loads once a period at the slot where its
// point's value is complete. The unit vector is written back into the word.
module fit_sweep #(
    parameter int MULTIPLIERS = 4
) (
    input  logic                               clk,
    input  logic                               rst_n,
    input  logic                               scan_en,
    input  logic                               start,
    output logic                               done,
    input  logic [5:0][19:0]                   matrix,
    input  logic [2:0][43:0]                   offset,
    output logic [1:0]                         mem_request,
    output logic [1:0]                         mem_write,
    output logic [17:0]                        mem_address,
    output logic [63:0]                        mem_write_data,
    // Bits 26:0 of an edge-list word are zero.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [127:0]                       mem_read_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [1:0]                         mem_read_valid,
    output logic [MULTIPLIERS-1:0][19:0]       operand_a,
    output logic [MULTIPLIERS-1:0][19:0]       operand_b,
    input  logic [MULTIPLIERS-1:0][39:0]       product,
    output logic [10:0]                        points
);

  localparam int N = MULTIPLIERS;
  localparam int PRODUCTS = 15;
  localparam int PERIOD = (PRODUCTS + N - 1) / N;
  localparam int NONE = -1000;
  localparam int LATENCY = 3;

  // Schedule

  function automatic int slot_of(input int p);
    return p / N;
  endfunction

  function automatic int floor_div(input int value, input int divisor);
    return (value >= 0) ? value / divisor : -((divisor - 1 - value) / divisor);
  endfunction

  function automatic int modulo(input int value, input int divisor);
    return value - divisor * floor_div(value, divisor);
  endfunction

  // Slot of a point's time, and the slot in which product p leaves its multiplier. Both take constants
  // only, so that the simulator folds them instead of dividing at every step.
  function automatic int time_slot(input int time_of_point);
    return modulo(time_of_point, PERIOD);
  endfunction

  function automatic int emerging_slot(input int p);
    return modulo(slot_of(p) + LATENCY, PERIOD);
  endfunction

  // Start of the period whose slots first..last lie in [loaded + 1, loaded + PERIOD]
  function automatic int group_start(input int loaded, input int first, input int last);
    int period_start;
    period_start = PERIOD * floor_div(loaded + PERIOD - first, PERIOD);
    return (period_start + last <= loaded + PERIOD) ? period_start : NONE;
  endfunction

  // Chain stage that holds a value loaded at 'loaded' over [low, high]
  function automatic int chain_stage(input int loaded, input int low, input int high);
    int stage;
    stage = floor_div(low - loaded - 1, PERIOD);
    return (stage >= 0 && high <= loaded + (stage + 1) * PERIOD) ? stage : NONE;
  endfunction

  // Times are cycles from the start of the period that issues a point's first products. A product is
  // ready LATENCY cycles after it issues, and the line of sight is normalized over the two cycles after
  // its last product is ready.
  function automatic int schedule(input int which);
    int normalize_time;
    int seed_time;
    int square_start;
    int scale_start;
    int correct_start;
    int newton_start;
    int vector_start;
    int d_time;
    int p_time;
    int y_time;
    int h_first;
    int h_last;
    int write_time;
    int r_stage;
    int short_stage;
    for (normalize_time = slot_of(5) + LATENCY + 2; normalize_time <= PERIOD + LATENCY; normalize_time++) begin
      square_start = group_start(normalize_time, slot_of(6), slot_of(8));
      if (square_start != NONE) begin
        for (seed_time = square_start + slot_of(8) + LATENCY + 1;
             seed_time <= square_start + PERIOD + slot_of(6) + LATENCY; seed_time++) begin
          scale_start = group_start(seed_time, slot_of(9), slot_of(9));
          d_time = scale_start + slot_of(9) + LATENCY;
          correct_start = group_start(d_time, slot_of(10), slot_of(10));
          p_time = correct_start + slot_of(10) + LATENCY;
          newton_start = group_start(p_time, slot_of(11), slot_of(11));
          y_time = newton_start + slot_of(11) + LATENCY;
          vector_start = group_start(y_time, slot_of(12), slot_of(14));
          h_first = vector_start + slot_of(12) + LATENCY;
          h_last = vector_start + slot_of(14) + LATENCY;
          r_stage = chain_stage(normalize_time, vector_start + slot_of(12), vector_start + slot_of(14));
          short_stage = chain_stage(seed_time, h_first, h_last);
          write_time = NONE;
          for (int t = PERIOD + h_first; t > h_last; t--) begin
            if (modulo(t + 4, 2 * PERIOD) != 0) begin
              write_time = t;
            end
          end
          if (vector_start != NONE && r_stage != NONE && short_stage != NONE && write_time != NONE) begin
            case (which)
              0: return normalize_time;
              1: return square_start;
              2: return seed_time;
              3: return scale_start;
              4: return d_time;
              5: return correct_start;
              6: return p_time;
              7: return newton_start;
              8: return y_time;
              9: return vector_start;
              10: return write_time;
              11: return r_stage;
              12: return short_stage;
              13: return chain_stage(seed_time, newton_start + slot_of(11), newton_start + slot_of(11));
              14: return chain_stage(seed_time, y_time, y_time);
              15: return chain_stage(seed_time, d_time, d_time);
              16: return chain_stage(d_time, p_time, p_time);
              17: return chain_stage(-1, write_time, write_time);
              default: return NONE;
            endcase
          end
        end
      end
    end
    return NONE;
  endfunction

  localparam int NORMALIZE_TIME = schedule(0);
  localparam int SEED_TIME = schedule(2);
  localparam int D_TIME = schedule(4);
  localparam int P_TIME = schedule(6);
  localparam int Y_TIME = schedule(8);
  localparam int WRITE_TIME = schedule(10);
  localparam int R_STAGE = schedule(11);
  localparam int SHORT_STAGE = schedule(12);
  localparam int K0_NEWTON_STAGE = schedule(13);
  localparam int K0_Y_STAGE = schedule(14);
  localparam int UPPER_STAGE = schedule(15);
  localparam int D_STAGE = schedule(16);
  localparam int VALID_STAGE = schedule(17);
  localparam int K0_DEPTH = (K0_NEWTON_STAGE > K0_Y_STAGE ? K0_NEWTON_STAGE : K0_Y_STAGE) + 1;

  // A point's read goes out four cycles before its first products and its write-back WRITE_TIME
  // cycles after them. LEAD periods pass before the first point's products.
  localparam int LEAD = (4 + PERIOD - 1) / PERIOD;
  localparam int WRITE_LAG = LEAD + floor_div(WRITE_TIME, PERIOD);
  localparam int LAST_PERIOD = 1023 + WRITE_LAG;

  // Period counter and one-hot slot

  logic                running_q;
  logic [10:0]         period_q;
  logic [PERIOD-1:0]   slot_hot;
  logic                last_slot;

  assign last_slot = slot_hot[PERIOD-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      period_q <= '0;
      slot_hot <= '0;
    end else if (start) begin
      running_q <= 1'b1;
      period_q <= '0;
      slot_hot <= PERIOD'(1);
    end else if (running_q) begin
      if (last_slot && 32'(period_q) == LAST_PERIOD) begin
        running_q <= 1'b0;
        slot_hot <= '0;
      end else if (last_slot) begin
        slot_hot <= PERIOD'(1);
        period_q <= period_q + 11'd1;
      end else begin
        slot_hot <= slot_hot << 1;
      end
    end
  end

  assign done = last_slot && 32'(period_q) == LAST_PERIOD;

  // Reads

  logic       read_now;
  logic [9:0] read_scan;
  logic [2:0] read_issued_q;
  logic [2:0] read_parity_q;

  assign read_now = slot_hot[time_slot(-4)] && period_q < 11'd1024;
  assign read_scan = period_q[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued_q <= '0;
      read_parity_q <= '0;
    end else begin
      read_issued_q <= {read_issued_q[1:0], read_now};
      read_parity_q <= {read_parity_q[1:0], read_scan[0]};
    end
  end

  // Point words

  logic [63:27]       word;
  logic               word_valid;
  logic signed [17:0] a_q;
  logic signed [17:0] b_q;
  logic               point_clk;

  assign word = read_parity_q[2] ? mem_read_data[127:91] : mem_read_data[63:27];
  assign word_valid = read_issued_q[2] & mem_read_valid[read_parity_q[2]] & word[63];

  clock_gate u_point_gate (
      .clk(clk),
      .enable(slot_hot[time_slot(-1)]),
      .test_enable(scan_en),
      .gated_clk(point_clk)
  );

  always_ff @(posedge point_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_q <= '0;
      b_q <= '0;
    end else begin
      a_q <= word[62:45];
      b_q <= word[44:27];
    end
  end

  // Products in their fixed order

  logic [PRODUCTS-1:0][19:0] request_a;
  logic [PRODUCTS-1:0][19:0] request_b;
  logic [PRODUCTS-1:0][39:0] result;

  logic [R_STAGE:0][59:0]           line_of_sight;
  logic signed [19:0]               scaled_square_q;
  logic signed [19:0]               seed_square_q;
  logic [K0_DEPTH-1:0][8:0]         k0;
  logic [D_STAGE:0][19:0]           correction;
  logic signed [19:0]               polynomial_q;
  logic signed [19:0]               scale_q;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      request_a[i] = 20'(a_q);
      request_b[i] = matrix[2*i];
      request_a[3+i] = 20'(b_q);
      request_b[3+i] = matrix[2*i+1];
      request_a[6+i] = line_of_sight[0][20*(2-i)+:20];
      request_b[6+i] = line_of_sight[0][20*(2-i)+:20];
      request_a[12+i] = line_of_sight[R_STAGE][20*(2-i)+:20];
      request_b[12+i] = scale_q;
    end
    request_a[9] = scaled_square_q;
    request_b[9] = seed_square_q;
    request_a[10] = correction[0];
    request_b[10] = correction[0];
    request_a[11] = {11'd0, k0[K0_NEWTON_STAGE]};
    request_b[11] = polynomial_q;
  end

  always_comb begin
    for (int m = 0; m < N; m++) begin
      operand_a[m] = '0;
      operand_b[m] = '0;
      for (int p = 0; p < PRODUCTS; p++) begin
        if (p % N == m && slot_hot[slot_of(p)]) begin
          operand_a[m] = request_a[p];
          operand_b[m] = request_b[p];
        end
      end
    end
    for (int p = 0; p < PRODUCTS; p++) begin
      result[p] = product[p%N];
    end
  end

  // Line of sight before normalization

  logic signed [2:0][44:0] sight;

  for (genvar i = 0; i < 3; i++) begin : g_sight
    logic               sight_clk;
    logic signed [44:0] sight_q;

    clock_gate u_gate (
        .clk(clk),
        .enable(slot_hot[emerging_slot(i)] || slot_hot[emerging_slot(3+i)]),
        .test_enable(scan_en),
        .gated_clk(sight_clk)
    );

    always_ff @(posedge sight_clk or negedge rst_n) begin
      if (!rst_n) begin
        sight_q <= '0;
      end else if (slot_hot[emerging_slot(i)]) begin
        if (slot_of(3 + i) == slot_of(i)) begin
          sight_q <= 45'(signed'(offset[i])) + 45'(signed'(result[i])) + 45'(signed'(result[3+i]));
        end else begin
          sight_q <= 45'(signed'(offset[i])) + 45'(signed'(result[i]));
        end
      end else begin
        sight_q <= sight_q + 45'(signed'(result[3+i]));
      end
    end

    assign sight[i] = sight_q;
  end

  // Normalize by the common count of leading sign bits, counted one cycle and applied the next

  logic [43:0]       sign_change;
  logic [5:0]        shift;
  logic [5:0]        shift_q;
  logic [2:0][19:0]  shifted;

  always_comb begin
    sign_change = '0;
    for (int i = 0; i < 3; i++) begin
      sign_change = sign_change | (sight[i][44:1] ^ sight[i][43:0]);
    end
    shift = 6'd44;
    for (int j = 0; j < 44; j++) begin
      if (sign_change[j]) begin
        shift = 6'(43 - j);
      end
    end
  end

  // Count every cycle, because the sums stay steady from the cycle before the normalization on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_q <= '0;
    end else begin
      shift_q <= shift;
    end
  end

  // Rounding is skipped at the largest positive value, which would otherwise overflow.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [20:0] top;
      top = 21'((sight[i] << shift_q) >> 24);
      if (top[20:1] == 20'h7FFFF) begin
        shifted[i] = 20'h7FFFF;
      end else begin
        shifted[i] = top[20:1] + 20'(top[0]);
      end
    end
  end

  logic normalize_clk;

  clock_gate u_normalize_gate (
      .clk(clk),
      .enable(slot_hot[time_slot(NORMALIZE_TIME)]),
      .test_enable(scan_en),
      .gated_clk(normalize_clk)
  );

  fit_chain #(
      .WIDTH(60),
      .DEPTH(R_STAGE + 1)
  ) u_sight_chain (
      .clk(normalize_clk),
      .rst_n(rst_n),
      .d({shifted[0], shifted[1], shifted[2]}),
      .q(line_of_sight)
  );

  // Squared length

  logic [40:0] square_sum_q;
  logic        square_clk;

  clock_gate u_square_gate (
      .clk(clk),
      .enable(slot_hot[emerging_slot(6)] || slot_hot[emerging_slot(8)]),
      .test_enable(scan_en),
      .gated_clk(square_clk)
  );

  logic [40:0] square_first;
  logic [40:0] square_next;

  always_comb begin
    square_first = 41'(result[6]);
    if (slot_of(7) == slot_of(6)) begin
      square_first = square_first + 41'(result[7]);
    end
    if (slot_of(8) == slot_of(6)) begin
      square_first = square_first + 41'(result[8]);
    end
    square_next = square_sum_q + 41'(result[8]);
    if (slot_of(7) != slot_of(6)) begin
      square_next = square_next + 41'(result[7]);
    end
  end

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_sum_q <= '0;
    end else if (slot_hot[emerging_slot(6)]) begin
      square_sum_q <= square_first;
    end else begin
      square_sum_q <= square_next;
    end
  end

  // Seed from the table

  logic        short_vector;
  logic [39:0] square_scaled;
  logic        upper;
  logic [5:0]  seed_index;
  logic [20:0] scaled_rounded;
  logic [19:0] scaled_square;
  logic [8:0]  seed;
  logic [17:0] seed_square;
  logic [SHORT_STAGE:0]  short_flag;
  logic [UPPER_STAGE:0]  upper_flag;

  assign short_vector = square_sum_q < 41'h40_0000_0000;
  assign square_scaled = short_vector ? {square_sum_q[37:0], 2'b00} : square_sum_q[39:0];
  assign upper = square_scaled[39];
  assign seed_index = upper ? {1'b1, square_scaled[38:34]} : {1'b0, square_scaled[37:33]};
  assign scaled_rounded = upper ? 21'((41'(square_scaled) + 41'd1048576) >> 21) : 21'((41'(square_scaled) + 41'd524288) >> 20);
  assign scaled_square = (scaled_rounded > 21'h7FFFF) ? 20'h7FFFF : scaled_rounded[19:0];
  fit_rsqrt_seed u_seed (
      .index(seed_index),
      .k0(seed)
  );

  fit_rsqrt_square u_seed_square (
      .index(seed_index),
      .k0_square(seed_square)
  );

  logic seed_clk;

  clock_gate u_seed_gate (
      .clk(clk),
      .enable(slot_hot[time_slot(SEED_TIME)]),
      .test_enable(scan_en),
      .gated_clk(seed_clk)
  );

  always_ff @(posedge seed_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_square_q <= '0;
      seed_square_q <= '0;
    end else begin
      scaled_square_q <= scaled_square;
      seed_square_q <= {2'b00, seed_square};
    end
  end

  fit_chain #(
      .WIDTH(9),
      .DEPTH(K0_DEPTH)
  ) u_seed_chain (
      .clk(seed_clk),
      .rst_n(rst_n),
      .d(seed),
      .q(k0)
  );

  fit_chain #(
      .WIDTH(1),
      .DEPTH(SHORT_STAGE + 1)
  ) u_short_chain (
      .clk(seed_clk),
      .rst_n(rst_n),
      .d(short_vector),
      .q(short_flag)
  );

  fit_chain #(
      .WIDTH(1),
      .DEPTH(UPPER_STAGE + 1)
  ) u_upper_chain (
      .clk(seed_clk),
      .rst_n(rst_n),
      .d(upper),
      .q(upper_flag)
  );

  // Newton step with its cubic term

  logic signed [40:0] residual;
  logic [19:0]        correction_next;

  // In the upper half the product counts twice, which doubles its weight against the same constant.
  assign residual = (41'sd68719478784 - (upper_flag[UPPER_STAGE] ? 41'(signed'(result[9])) <<< 1 : 41'(signed'(result[9])))) >>> 12;
  assign correction_next = (residual > 41'sd524287) ? 20'h7FFFF :
                           (residual < -41'sd524288) ? 20'h80000 : residual[19:0];

  logic correction_clk;

  clock_gate u_correction_gate (
      .clk(clk),
      .enable(slot_hot[time_slot(D_TIME)]),
      .test_enable(scan_en),
      .gated_clk(correction_clk)
  );

  fit_chain #(
      .WIDTH(20),
      .DEPTH(D_STAGE + 1)
  ) u_correction_chain (
      .clk(correction_clk),
      .rst_n(rst_n),
      .d(correction_next),
      .q(correction)
  );

  logic signed [19:0] cubic;
  logic signed [19:0] scale_next;
  logic signed [20:0] scale_sum;

  assign cubic = 20'((43'(signed'(result[10])) + (43'(signed'(result[10])) <<< 1) + 43'sd33554432) >>> 26);
  assign scale_sum = 21'({k0[K0_Y_STAGE], 10'd0}) + 21'((41'(signed'(result[11])) + 41'sd16384) >>> 15);
  assign scale_next = (scale_sum > 21'sd524287) ? 20'sd524287 : scale_sum[19:0];

  logic polynomial_clk;
  logic scale_clk;

  clock_gate u_polynomial_gate (
      .clk(clk),
      .enable(slot_hot[time_slot(P_TIME)]),
      .test_enable(scan_en),
      .gated_clk(polynomial_clk)
  );

  clock_gate u_scale_gate (
      .clk(clk),
      .enable(slot_hot[time_slot(Y_TIME)]),
      .test_enable(scan_en),
      .gated_clk(scale_clk)
  );

  always_ff @(posedge polynomial_clk or negedge rst_n) begin
    if (!rst_n) begin
      polynomial_q <= '0;
    end else begin
      polynomial_q <= signed'(correction[D_STAGE]) + cubic;
    end
  end

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_q <= '0;
    end else begin
      scale_q <= scale_next;
    end
  end

  // Unit vector

  logic [2:0][19:0] unit;

  for (genvar i = 0; i < 3; i++) begin : g_unit
    logic        unit_clk;
    logic [19:0] unit_q;
    logic [40:0] rounded;
    logic [20:0] window;

    assign rounded = 41'(signed'(result[12+i])) + (short_flag[SHORT_STAGE] ? 41'd262144 : 41'd524288);
    assign window = short_flag[SHORT_STAGE] ? 21'(rounded >> 19) : 21'(rounded >> 20);

    clock_gate u_gate (
        .clk(clk),
        .enable(slot_hot[emerging_slot(12+i)]),
        .test_enable(scan_en),
        .gated_clk(unit_clk)
    );

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        unit_q <= '0;
      end else if (window[20] != window[19]) begin
        unit_q <= window[20] ? 20'h80000 : 20'h7FFFF;
      end else begin
        unit_q <= window[19:0];
      end
    end

    assign unit[i] = unit_q;
  end

  // Write-back and point count

  logic [VALID_STAGE:0] valid_flag;
  logic                 write_now;
  logic [9:0]           write_scan;

  fit_chain #(
      .WIDTH(1),
      .DEPTH(VALID_STAGE + 1)
  ) u_valid_chain (
      .clk(point_clk),
      .rst_n(rst_n),
      .d(word_valid),
      .q(valid_flag)
  );

  assign write_scan = 10'(period_q - 11'(WRITE_LAG));
  assign write_now = slot_hot[time_slot(WRITE_TIME)] && valid_flag[VALID_STAGE];

  // One branch for each parity, so that no part-select is indexed by a signal
  always_comb begin
    mem_request = '0;
    mem_write = '0;
    mem_address = '0;
    for (int parity = 0; parity < 2; parity++) begin
      if (read_now && read_scan[0] == parity[0]) begin
        mem_request[parity] = 1'b1;
        mem_address[9*parity+:9] = read_scan[9:1];
      end
      if (write_now && write_scan[0] == parity[0]) begin
        mem_request[parity] = 1'b1;
        mem_write[parity] = 1'b1;
        mem_address[9*parity+:9] = write_scan[9:1];
      end
    end
  end

  assign mem_write_data = {1'b1, 3'b000, unit[0], unit[1], unit[2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      points <= '0;
    end else if (start) begin
      points <= '0;
    end else if (write_now) begin
      points <= points + 11'd1;
    end
  end

endmodule
