// Scalar unit of the fit engine.
// It runs short programs in floating point (20-bit mantissa, 10-bit exponent) that compose the
// matrix, prepare each pass, solve the 3x3 system and form the results. One instruction issues a
// cycle and writes its result four cycles later, with multiplies on shared multiplier 0, so an
// instruction waits while a register it reads is still on its way. Stores go to the fixed registers
// that the sweep and the passes read (matrix, offsets, tangent axes, radius and scale).
module fit_scalar (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             start,
    input  logic [2:0]       program_select,
    output logic             done,
    input  logic [3:0][31:0] camera,
    input  logic [2:0][31:0] inverse_axes,
    input  logic [8:0][19:0] attitude,
    input  logic [2:0][31:0] position,
    input  logic [31:0]      convergence,
    input  logic [15:0]      sun_x,
    input  logic [15:0]      sun_y,
    input  logic [8:0][39:0] sums,
    output logic [19:0]      multiplier_a,
    output logic [19:0]      multiplier_b,
    input  logic [39:0]      product,
    output logic [5:0][31:0] fixed,
    output logic [2:0][43:0] wide,
    output logic [3:0]       scale,
    output logic             singular,
    output logic             converged
);

  localparam logic [4:0] OP_END = 5'd0;
  localparam logic [4:0] OP_MUL = 5'd1;
  localparam logic [4:0] OP_ADD = 5'd2;
  localparam logic [4:0] OP_SUB = 5'd3;
  localparam logic [4:0] OP_LOAD = 5'd4;
  localparam logic [4:0] OP_SEED_RECIPROCAL = 5'd5;
  localparam logic [4:0] OP_SEED_RSQRT = 5'd6;
  localparam logic [4:0] OP_EXPONENT_CLEAR = 5'd7;
  localparam logic [4:0] OP_EXPONENT_MAX = 5'd8;
  localparam logic [4:0] OP_STORE_BLOCK = 5'd9;
  localparam logic [4:0] OP_STORE_UNIT = 5'd10;
  localparam logic [4:0] OP_STORE_NORMAL = 5'd11;
  localparam logic [4:0] OP_STORE_OFFSET = 5'd12;
  localparam logic [4:0] OP_STORE_RADIUS = 5'd13;
  localparam logic [4:0] OP_STORE_POSITION = 5'd14;
  localparam logic [4:0] OP_SCALE = 5'd15;
  localparam logic [4:0] OP_TEST_POSITIVE = 5'd16;
  localparam logic [4:0] OP_TEST_NEGATIVE = 5'd17;
  localparam logic [4:0] OP_SKIP = 5'd18;
  localparam logic [4:0] OP_CALL_RECIPROCAL = 5'd19;
  localparam logic [4:0] OP_CALL_RSQRT = 5'd20;
  localparam logic [4:0] OP_RETURN = 5'd21;

  localparam logic [9:0] ZERO_EXPONENT = 10'h200;

  // Fetch

  logic        running_q;
  logic        ending_q;
  logic [8:0]  pc_q;
  logic [8:0]  return_q;
  logic [20:0] instruction_q;
  logic        instruction_valid_q;
  logic [8:0]  program_address;
  logic [8:0]  reciprocal_address;
  logic [8:0]  rsqrt_address;
  logic [20:0] fetched;

  fit_program u_program (
      .program_select(program_select),
      .program_address(program_address),
      .reciprocal_address(reciprocal_address),
      .rsqrt_address(rsqrt_address),
      .address(pc_q),
      .instruction(fetched)
  );

  logic [4:0] op;
  logic [3:0] target;
  logic [5:0] source_a;
  logic [5:0] source_b;

  assign op = instruction_q[20:16];
  assign target = instruction_q[15:12];
  assign source_a = instruction_q[11:6];
  assign source_b = instruction_q[5:0];

  // Registers and operands

  logic [15:0][29:0] registers;
  logic [19:0]       mantissa_a;
  logic [9:0]        exponent_a;
  logic [19:0]       mantissa_b;
  logic [9:0]        exponent_b;

  always_comb begin
    if (source_a < 6'd16) begin
      {mantissa_a, exponent_a} = registers[source_a[3:0]];
    end else if (source_a < 6'd25) begin
      mantissa_a = attitude[source_a-6'd16];
      exponent_a = -10'sd18;
    end else begin
      case (source_a)
        6'd25: {mantissa_a, exponent_a} = {20'(signed'(sun_x)), -10'sd14};
        6'd26: {mantissa_a, exponent_a} = {20'(signed'(sun_y)), -10'sd14};
        6'd27: {mantissa_a, exponent_a} = {20'd0, ZERO_EXPONENT};
        6'd28: {mantissa_a, exponent_a} = {20'h40000, -10'sd20};
        6'd29: {mantissa_a, exponent_a} = {20'h40000, -10'sd19};
        6'd30: {mantissa_a, exponent_a} = {20'h40000, -10'sd18};
        6'd31: {mantissa_a, exponent_a} = {20'h40000, -10'sd17};
        default: {mantissa_a, exponent_a} = {20'h60000, -10'sd17};
      endcase
    end
  end

  // The second operand is a register or the constant one. The programs keep other constants first.
  always_comb begin
    if (source_b < 6'd16) begin
      {mantissa_b, exponent_b} = registers[source_b[3:0]];
    end else begin
      {mantissa_b, exponent_b} = {20'h40000, -10'sd18};
    end
  end

  // Hazards on registers still being written

  logic        write_1_q;
  logic [3:0]  target_1_q;
  logic        write_2_q;
  logic [3:0]  target_2_q;
  logic        write_3_q;
  logic [3:0]  target_3_q;
  logic        reads_a;
  logic        reads_b;
  logic        wait_a;
  logic        wait_b;
  logic        stall;
  logic        issue;

  assign reads_a = source_a < 6'd16 && op != OP_END && op != OP_LOAD && op != OP_EXPONENT_CLEAR &&
                   op != OP_SKIP && op != OP_CALL_RECIPROCAL && op != OP_CALL_RSQRT && op != OP_RETURN;
  assign reads_b = source_b < 6'd16 && (op == OP_MUL || op == OP_ADD || op == OP_SUB);
  assign wait_a = (write_1_q && target_1_q == source_a[3:0]) || (write_2_q && target_2_q == source_a[3:0]) ||
                  (write_3_q && target_3_q == source_a[3:0]);
  assign wait_b = (write_1_q && target_1_q == source_b[3:0]) || (write_2_q && target_2_q == source_b[3:0]) ||
                  (write_3_q && target_3_q == source_b[3:0]);
  assign stall = (reads_a && wait_a) || (reads_b && wait_b);
  assign issue = running_q && !ending_q && instruction_valid_q && !stall;

  // Program flow

  logic jump;
  logic finish;
  logic [8:0] jump_address;

  always_comb begin
    jump = 1'b0;
    finish = 1'b0;
    jump_address = pc_q;
    if (issue) begin
      case (op)
        OP_END: finish = 1'b1;
        OP_SKIP: finish = singular;
        OP_CALL_RECIPROCAL: begin
          jump = 1'b1;
          jump_address = reciprocal_address;
        end
        OP_CALL_RSQRT: begin
          jump = 1'b1;
          jump_address = rsqrt_address;
        end
        OP_RETURN: begin
          jump = 1'b1;
          jump_address = return_q;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      ending_q <= 1'b0;
      pc_q <= '0;
      return_q <= '0;
      instruction_q <= '0;
      instruction_valid_q <= 1'b0;
    end else if (start) begin
      running_q <= 1'b1;
      ending_q <= 1'b0;
      pc_q <= program_address;
      instruction_valid_q <= 1'b0;
    end else if (running_q) begin
      if (ending_q) begin
        if (done) begin
          running_q <= 1'b0;
        end
      end else if (finish) begin
        ending_q <= 1'b1;
        instruction_valid_q <= 1'b0;
      end else if (jump) begin
        if (op != OP_RETURN) begin
          return_q <= pc_q;
        end
        pc_q <= jump_address;
        instruction_valid_q <= 1'b0;
      end else if (!stall || !instruction_valid_q) begin
        instruction_q <= fetched;
        instruction_valid_q <= 1'b1;
        pc_q <= pc_q + 9'd1;
      end
    end
  end

  // Load sources and their exponents

  logic [44:0] load_value;
  logic [11:0] load_exponent;
  logic [11:0] scale_once;
  logic [11:0] scale_twice;
  logic [11:0] scale_thrice;

  assign scale_once = 12'(scale);
  assign scale_twice = 12'(scale) << 1;
  assign scale_thrice = scale_twice + scale_once;

  always_comb begin
    load_value = '0;
    load_exponent = '0;
    case (source_a)
      6'd0, 6'd1: begin
        load_value = 45'(camera[source_a[1:0]]);
        load_exponent = -12'sd46;
      end
      6'd2, 6'd3: begin
        load_value = 45'(signed'(camera[source_a[1:0]]));
        load_exponent = -12'sd28;
      end
      6'd4, 6'd5, 6'd6: begin
        load_value = 45'(inverse_axes[source_a-6'd4]);
        load_exponent = -12'sd24;
      end
      6'd7, 6'd8, 6'd9: begin
        load_value = 45'(signed'(position[source_a-6'd7]));
        load_exponent = -12'sd16;
      end
      6'd10: begin
        load_value = 45'(convergence);
        load_exponent = -12'sd32;
      end
      6'd11, 6'd12, 6'd14: begin
        load_value = 45'(signed'(sums[source_a-6'd11]));
        load_exponent = -12'sd25 - scale_twice;
      end
      6'd13, 6'd15: begin
        load_value = 45'(signed'(sums[source_a-6'd11]));
        load_exponent = -12'sd17 - scale_once;
      end
      6'd16: begin
        load_value = 45'(signed'(sums[5]));
        load_exponent = '0;
      end
      6'd17, 6'd18: begin
        load_value = 45'(signed'(sums[source_a-6'd11]));
        load_exponent = -12'sd26 - scale_thrice;
      end
      6'd19: begin
        load_value = 45'(signed'(sums[8]));
        load_exponent = -12'sd18 - scale_twice;
      end
      6'd20, 6'd21, 6'd22, 6'd23, 6'd24, 6'd25: begin
        load_value = 45'(signed'(fixed[source_a-6'd20]));
        load_exponent = -12'sd18;
      end
      default: begin
        load_value = 45'(signed'(wide[0]));
        load_exponent = -12'sd34 - scale_twice;
      end
    endcase
  end

  // Seeds

  logic [9:0]  reciprocal_seed;
  logic [8:0]  rsqrt_seed;
  logic [5:0]  rsqrt_index;
  logic [9:0]  half_exponent;

  fit_reciprocal_seed u_reciprocal_seed (
      .index(mantissa_a[17:13]),
      .s(reciprocal_seed)
  );

  assign rsqrt_index = {exponent_a[0], mantissa_a[17:13]};
  assign half_exponent = exponent_a[0] ? 10'((11'(signed'(exponent_a)) + 11'sd19) >>> 1) :
                                         10'((11'(signed'(exponent_a)) + 11'sd20) >>> 1);

  fit_rsqrt_seed u_rsqrt_seed (
      .index(rsqrt_index),
      .k0(rsqrt_seed)
  );

  // Order of the operands by exponent

  logic [44:0] larger;
  logic [20:0] smaller;
  logic [11:0] sum_exponent;
  logic signed [10:0] exponent_difference;
  logic [5:0]  align_shift;

  always_comb begin
    logic signed [20:0] narrow_a;
    logic signed [20:0] narrow_b;
    narrow_a = 21'(signed'(mantissa_a));
    narrow_b = 21'(signed'(mantissa_b));
    if (op == OP_SUB) begin
      narrow_b = -narrow_b;
    end
    exponent_difference = 11'(signed'(exponent_a)) - 11'(signed'(exponent_b));
    if (!exponent_difference[10]) begin
      align_shift = (exponent_difference > 11'sd44) ? 6'd44 : exponent_difference[5:0];
      larger = 45'(narrow_a) <<< 23;
      smaller = narrow_b;
      sum_exponent = 12'(signed'(exponent_a)) - 12'sd23;
    end else begin
      align_shift = (exponent_difference < -11'sd44) ? 6'd44 : 6'(-exponent_difference);
      larger = 45'(narrow_b) <<< 23;
      smaller = narrow_a;
      sum_exponent = 12'(signed'(exponent_b)) - 12'sd23;
    end
  end

  // Execute: first stage

  logic        multiply_1_q;
  logic [44:0] addend_a_q;
  logic [20:0] smaller_q;
  logic [5:0]  align_shift_q;
  logic [11:0] exponent_1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_1_q <= 1'b0;
      target_1_q <= '0;
      multiply_1_q <= 1'b0;
      addend_a_q <= '0;
      smaller_q <= '0;
      align_shift_q <= '0;
      exponent_1_q <= '0;
    end else begin
      write_1_q <= issue && (op == OP_MUL || op == OP_ADD || op == OP_SUB || op == OP_LOAD ||
                             op == OP_SEED_RECIPROCAL || op == OP_SEED_RSQRT);
      target_1_q <= target;
      multiply_1_q <= op == OP_MUL;
      smaller_q <= '0;
      align_shift_q <= align_shift;
      case (op)
        OP_MUL: begin
          addend_a_q <= larger;
          exponent_1_q <= 12'(signed'(exponent_a)) + 12'(signed'(exponent_b));
        end
        OP_ADD, OP_SUB: begin
          addend_a_q <= larger;
          smaller_q <= smaller;
          exponent_1_q <= sum_exponent;
        end
        OP_LOAD: begin
          addend_a_q <= load_value;
          exponent_1_q <= load_exponent;
        end
        OP_SEED_RECIPROCAL: begin
          addend_a_q <= 45'({reciprocal_seed, 9'd0});
          exponent_1_q <= -12'(signed'(exponent_a)) - 12'sd37;
        end
        default: begin
          addend_a_q <= 45'({rsqrt_seed, 10'd0});
          exponent_1_q <= -12'sd18 - 12'(signed'(half_exponent));
        end
      endcase
    end
  end

  assign multiplier_a = (issue && op == OP_MUL) ? mantissa_a : '0;
  assign multiplier_b = (issue && op == OP_MUL) ? mantissa_b : '0;

  // Execute: second stage, alignment

  logic        multiply_2_q;
  logic [44:0] addend_2_q;
  logic [44:0] aligned_q;
  logic [11:0] exponent_2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_2_q <= 1'b0;
      target_2_q <= '0;
      multiply_2_q <= 1'b0;
      addend_2_q <= '0;
      aligned_q <= '0;
      exponent_2_q <= '0;
    end else begin
      write_2_q <= write_1_q;
      target_2_q <= target_1_q;
      multiply_2_q <= multiply_1_q;
      addend_2_q <= addend_a_q;
      aligned_q <= (45'(signed'(smaller_q)) <<< 23) >>> align_shift_q;
      exponent_2_q <= exponent_1_q;
    end
  end

  // Execute: third stage, sum

  logic        multiply_3_q;
  logic [44:0] sum_q;
  logic [11:0] exponent_3_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_3_q <= 1'b0;
      target_3_q <= '0;
      multiply_3_q <= 1'b0;
      sum_q <= '0;
      exponent_3_q <= '0;
    end else begin
      write_3_q <= write_2_q;
      target_3_q <= target_2_q;
      multiply_3_q <= multiply_2_q;
      sum_q <= addend_2_q + aligned_q;
      exponent_3_q <= exponent_2_q;
    end
  end

  // Execute: fourth stage, rounding and write-back

  logic [19:0] result_mantissa;
  logic [9:0]  result_exponent;

  fit_normalizer u_normalizer (
      .value(multiply_3_q ? 45'(signed'(product)) : sum_q),
      .exponent(exponent_3_q),
      .mantissa(result_mantissa),
      .result_exponent(result_exponent)
  );

  for (genvar k = 0; k < 16; k++) begin : g_register
    logic        register_clk;
    logic [29:0] register_q;

    clock_gate u_gate (
        .clk(clk),
        .enable(write_3_q && target_3_q == 4'(k)),
        .test_enable(scan_en),
        .gated_clk(register_clk)
    );

    always_ff @(posedge register_clk or negedge rst_n) begin
      if (!rst_n) begin
        register_q <= '0;
      end else begin
        register_q <= {result_mantissa, result_exponent};
      end
    end

    assign registers[k] = register_q;
  end

  // Block exponent, scale and flags

  logic [9:0] block_exponent_q;
  logic [3:0] scale_q;
  logic       singular_q;
  logic       converged_q;
  logic [10:0] scale_wanted;

  assign scale_wanted = -11'(signed'(exponent_a)) - 11'sd19;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_exponent_q <= ZERO_EXPONENT;
      scale_q <= '0;
      singular_q <= 1'b0;
      converged_q <= 1'b0;
    end else if (start && program_select == 3'd0) begin
      singular_q <= 1'b0;
      converged_q <= 1'b0;
    end else if (issue) begin
      case (op)
        OP_EXPONENT_CLEAR: block_exponent_q <= ZERO_EXPONENT;
        OP_EXPONENT_MAX: begin
          if (signed'(exponent_a) > signed'(block_exponent_q)) begin
            block_exponent_q <= exponent_a;
          end
        end
        OP_SCALE: begin
          if (scale_wanted[10]) begin
            scale_q <= '0;
          end else if (scale_wanted > 11'd11) begin
            scale_q <= 4'd11;
          end else begin
            scale_q <= scale_wanted[3:0];
          end
        end
        OP_TEST_POSITIVE: singular_q <= singular_q | mantissa_a[19] | (mantissa_a == '0);
        OP_TEST_NEGATIVE: converged_q <= mantissa_a[19];
        default: ;
      endcase
    end
  end

  assign scale = scale_q;
  assign singular = singular_q;
  assign converged = converged_q;

  // Stores into the fixed registers

  logic        store_q;
  logic        store_wide_q;
  logic [2:0]  store_index_q;
  logic [1:0]  store_width_q;
  logic [19:0] store_mantissa_q;
  logic [11:0] store_shift_q;
  logic [11:0] store_lsb;

  always_comb begin
    case (op)
      OP_STORE_BLOCK, OP_STORE_OFFSET: store_lsb = 12'(signed'(block_exponent_q));
      OP_STORE_UNIT: store_lsb = -12'sd18;
      OP_STORE_NORMAL: store_lsb = -12'sd20;
      OP_STORE_RADIUS: store_lsb = -12'sd34 - scale_twice;
      default: store_lsb = -12'sd16;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_q <= 1'b0;
      store_wide_q <= 1'b0;
      store_index_q <= '0;
      store_width_q <= '0;
      store_mantissa_q <= '0;
      store_shift_q <= '0;
    end else begin
      store_q <= issue && op >= OP_STORE_BLOCK && op <= OP_STORE_POSITION;
      store_wide_q <= op >= OP_STORE_OFFSET;
      store_index_q <= target[2:0];
      case (op)
        OP_STORE_BLOCK, OP_STORE_UNIT: store_width_q <= 2'd0;
        OP_STORE_NORMAL, OP_STORE_POSITION: store_width_q <= 2'd1;
        default: store_width_q <= 2'd2;
      endcase
      store_mantissa_q <= mantissa_a;
      store_shift_q <= 12'(signed'(exponent_a)) - store_lsb;
    end
  end

  // The program has ended once the last write has left the pipeline.
  assign done = running_q && ending_q && !write_1_q && !write_2_q && !write_3_q && !store_q;

  logic signed [43:0] stored;

  always_comb begin
    logic signed [43:0] placed;
    logic signed [43:0] high;
    logic signed [43:0] low;
    logic [11:0]        right_shift;
    placed = 44'(signed'(store_mantissa_q)) <<< 24;
    right_shift = 12'sd24 - store_shift_q;
    case (store_width_q)
      2'd0: high = 44'sd524287;
      2'd1: high = 44'sd2147483647;
      default: high = 44'sd8796093022207;
    endcase
    low = -high - 44'sd1;
    if (store_mantissa_q == '0) begin
      stored = '0;
    end else if (signed'(store_shift_q) > 12'sd24) begin
      stored = store_mantissa_q[19] ? low : high;
    end else begin
      stored = placed >>> ((right_shift > 12'd44) ? 6'd44 : right_shift[5:0]);
      if (stored > high) begin
        stored = high;
      end else if (stored < low) begin
        stored = low;
      end
    end
  end

  for (genvar k = 0; k < 6; k++) begin : g_fixed
    logic        fixed_clk;
    logic [31:0] fixed_q;

    clock_gate u_gate (
        .clk(clk),
        .enable(store_q && !store_wide_q && store_index_q == 3'(k)),
        .test_enable(scan_en),
        .gated_clk(fixed_clk)
    );

    always_ff @(posedge fixed_clk or negedge rst_n) begin
      if (!rst_n) begin
        fixed_q <= '0;
      end else begin
        fixed_q <= stored[31:0];
      end
    end

    assign fixed[k] = fixed_q;
  end

  for (genvar k = 0; k < 3; k++) begin : g_wide
    logic        wide_clk;
    logic [43:0] wide_q;

    clock_gate u_gate (
        .clk(clk),
        .enable(store_q && store_wide_q && store_index_q == 3'(k)),
        .test_enable(scan_en),
        .gated_clk(wide_clk)
    );

    always_ff @(posedge wide_clk or negedge rst_n) begin
      if (!rst_n) begin
        wide_q <= '0;
      end else begin
        wide_q <= stored;
      end
    end

    assign wide[k] = wide_q;
  end

endmodule
