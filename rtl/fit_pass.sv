// One Gauss-Newton pass of the fit engine over the prepared edge list.
// We project each unit line of sight onto the two axes of the current tangent plane, compare its
// squared distance from the axis with the squared angular radius of the limb, and accumulate the
// normal matrix and the right-hand side of the circle fit in that plane. A point takes 11 products,
// issued in a fixed order on the shared multipliers, one point a period.
module fit_pass #(
    parameter int MULTIPLIERS = 4
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         scan_en,
    input  logic                         start,
    input  logic                         clear_sums,
    input  logic                         clear_words,
    output logic                         done,
    input  logic [5:0][19:0]             axes,
    input  logic [41:0]                  radius_squared,
    input  logic [3:0]                   scale,
    output logic [1:0]                   mem_request,
    output logic [1:0]                   mem_write,
    output logic [17:0]                  mem_address,
    // Bits 62:60 of a prepared word are zero.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [127:0]                 mem_read_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [1:0]                   mem_read_valid,
    output logic [MULTIPLIERS-1:0][19:0] operand_a,
    output logic [MULTIPLIERS-1:0][19:0] operand_b,
    input  logic [MULTIPLIERS-1:0][39:0] product,
    output logic [8:0][39:0]             sums
);

  localparam int N = MULTIPLIERS;
  localparam int PRODUCTS = 11;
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

  function automatic int group_start(input int loaded, input int first, input int last);
    int period_start;
    period_start = PERIOD * floor_div(loaded + PERIOD - first, PERIOD);
    return (period_start + last <= loaded + PERIOD) ? period_start : NONE;
  endfunction

  function automatic int chain_stage(input int loaded, input int low, input int high);
    int stage;
    stage = floor_div(low - loaded - 1, PERIOD);
    return (stage >= 0 && high <= loaded + (stage + 1) * PERIOD) ? stage : NONE;
  endfunction

  function automatic int schedule(input int which);
    int plane_time;
    int square_start;
    int residual_time;
    int gradient_start;
    int plane_stage;
    for (plane_time = slot_of(5) + LATENCY + 1; plane_time <= PERIOD + LATENCY; plane_time++) begin
      square_start = group_start(plane_time, slot_of(6), slot_of(8));
      if (square_start != NONE) begin
        for (residual_time = square_start + slot_of(8) + LATENCY + 1;
             residual_time <= square_start + PERIOD + slot_of(6) + LATENCY; residual_time++) begin
          gradient_start = group_start(residual_time, slot_of(9), slot_of(10));
          if (gradient_start != NONE) begin
            plane_stage = chain_stage(plane_time, gradient_start + slot_of(9), gradient_start + slot_of(10));
            if (plane_stage != NONE) begin
              case (which)
                0: return plane_time;
                1: return residual_time;
                2: return gradient_start + slot_of(10) + LATENCY;
                3: return plane_stage;
                4: return chain_stage(-1, plane_time, plane_time);
                5: return chain_stage(-1, residual_time, residual_time);
                default: return NONE;
              endcase
            end
          end
        end
      end
    end
    return NONE;
  endfunction

  localparam int PLANE_TIME = schedule(0);
  localparam int RESIDUAL_TIME = schedule(1);
  localparam int END_TIME = schedule(2);
  localparam int PLANE_STAGE = schedule(3);
  localparam int VALID_PLANE_STAGE = schedule(4);
  localparam int VALID_RESIDUAL_STAGE = schedule(5);
  localparam int LEAD = (4 + PERIOD - 1) / PERIOD;
  localparam int LAST_PERIOD = 1023 + LEAD + floor_div(END_TIME, PERIOD);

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

  // Reads, and on the last pass a zero written right behind each read

  logic       read_now;
  logic [9:0] read_scan;
  logic [9:0] clear_scan_q;
  logic       clear_now_q;
  logic [2:0] read_issued_q;
  logic [2:0] read_parity_q;

  assign read_now = slot_hot[time_slot(-4)] && period_q < 11'd1024;
  assign read_scan = period_q[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued_q <= '0;
      read_parity_q <= '0;
      clear_now_q <= 1'b0;
      clear_scan_q <= '0;
    end else begin
      read_issued_q <= {read_issued_q[1:0], read_now};
      read_parity_q <= {read_parity_q[1:0], read_scan[0]};
      clear_now_q <= read_now & clear_words;
      clear_scan_q <= read_scan;
    end
  end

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
      if (clear_now_q && clear_scan_q[0] == parity[0]) begin
        mem_request[parity] = 1'b1;
        mem_write[parity] = 1'b1;
        mem_address[9*parity+:9] = clear_scan_q[9:1];
      end
    end
  end

  // Unit vectors

  logic [59:0]                    word;
  logic                           word_valid;
  logic [2:0][19:0]               unit_q;
  logic [VALID_RESIDUAL_STAGE:0]  valid_flag;
  logic                           point_clk;

  assign word = read_parity_q[2] ? mem_read_data[123:64] : mem_read_data[59:0];
  assign word_valid = read_issued_q[2] & mem_read_valid[read_parity_q[2]] &
                      (read_parity_q[2] ? mem_read_data[127] : mem_read_data[63]);

  clock_gate u_point_gate (
      .clk(clk),
      .enable(slot_hot[time_slot(-1)]),
      .test_enable(scan_en),
      .gated_clk(point_clk)
  );

  always_ff @(posedge point_clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_q <= '0;
    end else begin
      unit_q <= word;
    end
  end

  fit_chain #(
      .WIDTH(1),
      .DEPTH(VALID_RESIDUAL_STAGE + 1)
  ) u_valid_chain (
      .clk(point_clk),
      .rst_n(rst_n),
      .d(word_valid),
      .q(valid_flag)
  );

  // Products in their fixed order

  logic [PRODUCTS-1:0][19:0] request_a;
  logic [PRODUCTS-1:0][19:0] request_b;
  logic [PRODUCTS-1:0][39:0] result;
  logic [PLANE_STAGE:0][39:0] plane;
  logic [19:0]               residual_q;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      request_a[i] = unit_q[2-i];
      request_b[i] = axes[i];
      request_a[3+i] = unit_q[2-i];
      request_b[3+i] = axes[3+i];
    end
    request_a[6] = plane[0][39:20];
    request_b[6] = plane[0][39:20];
    request_a[7] = plane[0][39:20];
    request_b[7] = plane[0][19:0];
    request_a[8] = plane[0][19:0];
    request_b[8] = plane[0][19:0];
    request_a[9] = plane[PLANE_STAGE][39:20];
    request_b[9] = residual_q;
    request_a[10] = plane[PLANE_STAGE][19:0];
    request_b[10] = residual_q;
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

  // Projections onto the tangent plane

  logic [1:0][41:0] projection;

  for (genvar axis = 0; axis < 2; axis++) begin : g_projection
    logic        projection_clk;
    logic [41:0] projection_q;
    logic [41:0] first_sum;
    logic [41:0] second_sum;

    always_comb begin
      first_sum = 42'(signed'(result[3*axis]));
      second_sum = projection_q;
      for (int p = 3 * axis + 1; p < 3 * axis + 3; p++) begin
        if (slot_of(p) == slot_of(3 * axis)) begin
          first_sum = first_sum + 42'(signed'(result[p]));
        end else begin
          second_sum = second_sum + 42'(signed'(result[p]));
        end
      end
    end

    clock_gate u_gate (
        .clk(clk),
        .enable(slot_hot[emerging_slot(3*axis)] || slot_hot[emerging_slot(3*axis+2)]),
        .test_enable(scan_en),
        .gated_clk(projection_clk)
    );

    always_ff @(posedge projection_clk or negedge rst_n) begin
      if (!rst_n) begin
        projection_q <= '0;
      end else if (slot_hot[emerging_slot(3*axis)]) begin
        projection_q <= first_sum;
      end else begin
        projection_q <= second_sum;
      end
    end

    assign projection[axis] = projection_q;
  end

  // Scale to the limb's angular radius and round to 20 bits

  logic [1:0][19:0] scaled;

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      logic [53:0]        widened;
      logic signed [34:0] high;
      logic               half;
      widened = 54'(signed'(projection[axis])) << scale;
      high = signed'(35'(widened >> 19));
      half = widened[18];
      if (!valid_flag[VALID_PLANE_STAGE]) begin
        scaled[axis] = '0;
      end else if (high >= 35'sd524287) begin
        scaled[axis] = 20'h7FFFF;
      end else if (high <= -35'sd524289) begin
        scaled[axis] = 20'h80000;
      end else begin
        scaled[axis] = high[19:0] + 20'(half);
      end
    end
  end

  logic plane_clk;

  clock_gate u_plane_gate (
      .clk(clk),
      .enable(slot_hot[time_slot(PLANE_TIME)]),
      .test_enable(scan_en),
      .gated_clk(plane_clk)
  );

  fit_chain #(
      .WIDTH(40),
      .DEPTH(PLANE_STAGE + 1)
  ) u_plane_chain (
      .clk(plane_clk),
      .rst_n(rst_n),
      .d({scaled[0], scaled[1]}),
      .q(plane)
  );

  // Residual of the squared distance

  logic signed [41:0] distance_q;
  logic signed [41:0] residual_wide;
  logic [19:0]        residual_next;
  logic               residual_valid;
  logic               distance_clk;
  logic               residual_clk;

  clock_gate u_distance_gate (
      .clk(clk),
      .enable(slot_hot[emerging_slot(6)] || slot_hot[emerging_slot(8)]),
      .test_enable(scan_en),
      .gated_clk(distance_clk)
  );

  always_ff @(posedge distance_clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_q <= '0;
    end else if (slot_hot[emerging_slot(6)]) begin
      if (slot_of(8) == slot_of(6)) begin
        distance_q <= 42'(signed'(result[6])) - 42'(signed'(radius_squared)) + 42'(signed'(result[8]));
      end else begin
        distance_q <= 42'(signed'(result[6])) - 42'(signed'(radius_squared));
      end
    end else begin
      distance_q <= distance_q + 42'(signed'(result[8]));
    end
  end

  assign residual_wide = (distance_q + 42'sd32768) >>> 16;
  assign residual_valid = valid_flag[VALID_RESIDUAL_STAGE];

  always_comb begin
    if (residual_wide > 42'sd524287) begin
      residual_next = 20'h7FFFF;
    end else if (residual_wide < -42'sd524288) begin
      residual_next = 20'h80000;
    end else begin
      residual_next = residual_wide[19:0];
    end
  end

  clock_gate u_residual_gate (
      .clk(clk),
      .enable(slot_hot[time_slot(RESIDUAL_TIME)]),
      .test_enable(scan_en),
      .gated_clk(residual_clk)
  );

  always_ff @(posedge residual_clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_q <= '0;
    end else begin
      residual_q <= residual_next;
    end
  end

  // Accumulators in result order

  // A product enters as bits 39:9 with bit 8 as the carry, which rounds it to the nearest.
  logic [8:0]       add_now;
  logic [8:0][39:0] addend;
  logic [8:0]       carry;

  always_comb begin
    add_now = '0;
    addend = '0;
    carry = '0;
    add_now[0] = slot_hot[emerging_slot(6)];
    addend[0] = 40'(signed'(result[6][39:9]));
    carry[0] = result[6][8];
    add_now[1] = slot_hot[emerging_slot(7)];
    addend[1] = 40'(signed'(result[7][39:9]));
    carry[1] = result[7][8];
    add_now[3] = slot_hot[emerging_slot(8)];
    addend[3] = 40'(signed'(result[8][39:9]));
    carry[3] = result[8][8];
    add_now[2] = slot_hot[time_slot(PLANE_TIME + 1)];
    addend[2] = 40'(signed'(plane[0][39:20]));
    add_now[4] = slot_hot[time_slot(PLANE_TIME + 1)];
    addend[4] = 40'(signed'(plane[0][19:0]));
    add_now[5] = slot_hot[time_slot(RESIDUAL_TIME)] && residual_valid;
    add_now[6] = slot_hot[emerging_slot(9)];
    addend[6] = 40'(signed'(result[9][39:9]));
    carry[6] = result[9][8];
    add_now[7] = slot_hot[emerging_slot(10)];
    addend[7] = 40'(signed'(result[10][39:9]));
    carry[7] = result[10][8];
    add_now[8] = slot_hot[time_slot(RESIDUAL_TIME)] && residual_valid;
    addend[8] = 40'(signed'(residual_next));
  end

  // Accumulators that add in the same cycle share a clock gate.
  function automatic int add_key(input int n);
    case (n)
      0: return modulo(slot_of(6) + LATENCY, PERIOD);
      1: return modulo(slot_of(7) + LATENCY, PERIOD);
      2, 4: return modulo(PLANE_TIME + 1, PERIOD);
      3: return modulo(slot_of(8) + LATENCY, PERIOD);
      5, 8: return PERIOD + modulo(RESIDUAL_TIME, PERIOD);
      6: return modulo(slot_of(9) + LATENCY, PERIOD);
      default: return modulo(slot_of(10) + LATENCY, PERIOD);
    endcase
  endfunction

  function automatic int group_of(input int n);
    int group;
    group = 0;
    for (int k = 0; k < n; k++) begin
      int first;
      first = 1;
      for (int j = 0; j < k; j++) begin
        if (add_key(j) == add_key(k)) begin
          first = 0;
        end
      end
      if (first == 1 && add_key(k) == add_key(n)) begin
        return group;
      end
      group = group + first;
    end
    return group;
  endfunction

  function automatic int first_of(input int group);
    for (int n = 0; n < 9; n++) begin
      if (group_of(n) == group) begin
        return n;
      end
    end
    return 0;
  endfunction

  function automatic int group_count();
    int count;
    count = 0;
    for (int n = 0; n < 9; n++) begin
      if (group_of(n) + 1 > count) begin
        count = group_of(n) + 1;
      end
    end
    return count;
  endfunction

  localparam int GROUPS = group_count();

  logic [GROUPS-1:0] sum_clk;

  for (genvar g = 0; g < GROUPS; g++) begin : g_sum_gate
    localparam int FIRST = first_of(g);

    clock_gate u_gate (
        .clk(clk),
        .enable(add_now[FIRST] || start || clear_sums),
        .test_enable(scan_en),
        .gated_clk(sum_clk[g])
    );
  end

  for (genvar n = 0; n < 9; n++) begin : g_sum
    localparam int GROUP = group_of(n);

    logic [39:0] sum_q;

    always_ff @(posedge sum_clk[GROUP] or negedge rst_n) begin
      if (!rst_n) begin
        sum_q <= '0;
      end else if (start || clear_sums) begin
        sum_q <= '0;
      end else if (n == 5) begin
        sum_q <= sum_q + 40'd1;
      end else begin
        sum_q <= sum_q + addend[n] + 40'(carry[n]);
      end
    end

    assign sums[n] = sum_q;
  end

endmodule
