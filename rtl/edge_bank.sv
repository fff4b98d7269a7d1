module edge_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        cand_valid,
    output logic        cand_ready,
    input  logic [8:0]  cand_address,
    input  logic [63:0] cand_word,
    output logic        busy,
    input  logic        fit_request,
    input  logic        fit_write,
    input  logic [8:0]  fit_address,
    input  logic [63:0] fit_write_data,
    output logic [63:0] fit_read_data,
    output logic        fit_read_valid,
    input  logic        sweep_start,
    output logic        sweep_busy,
    output logic        mem_clk,
    output logic        mem_enable,
    output logic        mem_write,
    output logic [8:0]  mem_address,
    output logic [63:0] mem_write_data,
    input  logic [63:0] mem_read_data
);

  // We keep, for each scan of this bank, the candidate with the smallest along-scan key. A candidate taken in
  // cycle h is read from the macro in h+1, the word read is captured at the pins at the end of h+2, compared in
  // h+3 and written back in h+4 only when the candidate wins. A candidate taken two cycles after another one at the
  // same address compares against that one's write, because its own read came before it. The fit port and the
  // sweep share the macro's port registers with the candidates.

  logic take;
  logic [4:1] taken;
  logic       compare_win;
  logic       sweep_active;
  logic       sweep_tail;
  logic [8:0] sweep_address;
  logic       fit_access;
  logic [2:0] fit_reading;

  assign take = cand_valid & cand_ready;
  assign cand_ready = ~taken[1] & ~taken[3] & ~sweep_busy;
  assign busy = |taken;
  assign sweep_busy = sweep_active | sweep_tail;
  assign fit_read_valid = fit_reading[2];

  // Clock gates
  logic port_enable;
  logic write_data_enable;
  logic port_clk;
  logic write_data_clk;
  logic take_clk;
  logic compare_clk;

  assign port_enable = take | busy | fit_request | fit_access | fit_reading[1] | sweep_busy;
  assign write_data_enable = (fit_request & fit_write) | sweep_active | taken[2];

  // The macro has a gate of its own, with the port registers' enable, so the layout can feed it from the early tap.
  clock_gate u_mem_gate (
      .clk(clk),
      .enable(port_enable),
      .test_enable(scan_en),
      .gated_clk(mem_clk)
  );

  clock_gate u_port_gate (
      .clk(clk),
      .enable(port_enable),
      .test_enable(scan_en),
      .gated_clk(port_clk)
  );

  clock_gate u_write_data_gate (
      .clk(clk),
      .enable(write_data_enable),
      .test_enable(scan_en),
      .gated_clk(write_data_clk)
  );

  clock_gate u_take_gate (
      .clk(clk),
      .enable(take),
      .test_enable(scan_en),
      .gated_clk(take_clk)
  );

  clock_gate u_compare_gate (
      .clk(clk),
      .enable(taken[2]),
      .test_enable(scan_en),
      .gated_clk(compare_clk)
  );

  // Candidate pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= '0;
    end else begin
      taken <= {taken[3:1], take};
    end
  end

  logic [8:0]  take_address;
  logic [36:0] take_word;

  always_ff @(posedge take_clk) begin
    take_address <= cand_address;
    take_word <= cand_word[63:27];
  end

  // Compare and forward
  logic [8:0] compare_address;
  logic       forward;
  logic       forward_win;

  always_ff @(posedge compare_clk) begin
    compare_address <= take_address;
    forward <= taken[4] & mem_enable & mem_write & (take_address == mem_address);
    forward_win <= $signed(take_word[35:18]) < $signed(mem_write_data[62:45]);
  end

  logic [63:0] read_word;

  assign compare_win = forward ? forward_win
                               : (~read_word[63] | ($signed(mem_write_data[62:45]) < $signed(read_word[62:45])));

  // Sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
      sweep_tail <= 1'b0;
    end else begin
      sweep_tail <= sweep_active & (sweep_address == 9'd511) & ~sweep_start;
      if (sweep_start) begin
        sweep_active <= 1'b1;
        sweep_address <= '0;
      end else if (sweep_active) begin
        sweep_active <= (sweep_address != 9'd511);
        sweep_address <= sweep_address + 9'd1;
      end
    end
  end

  // Fit port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_access <= 1'b0;
      fit_reading <= '0;
    end else begin
      fit_access <= fit_request;
      fit_reading <= {fit_reading[1:0], fit_request & ~fit_write};
    end
  end

  // Port registers
  logic       port_load;
  logic       port_write;
  logic [8:0] port_address;

  always_comb begin
    port_load = 1'b1;
    port_write = 1'b0;
    port_address = cand_address;
    if (fit_request) begin
      port_write = fit_write;
      port_address = fit_address;
    end else if (sweep_active) begin
      port_write = 1'b1;
      port_address = sweep_address;
    end else if (taken[3] & compare_win) begin
      port_write = 1'b1;
      port_address = compare_address;
    end else if (!take) begin
      port_load = 1'b0;
    end
  end

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
    end else begin
      mem_enable <= port_load;
      mem_write <= port_write;
    end
  end

  always_ff @(posedge port_clk) begin
    mem_address <= port_address;
    read_word <= mem_read_data;
  end

  always_ff @(posedge write_data_clk) begin
    if (fit_request) begin
      mem_write_data <= fit_write_data;
    end else if (taken[2]) begin
      mem_write_data <= {take_word, 27'd0};
    end else begin
      mem_write_data <= '0;
    end
  end

  // Read data is zero outside a fit read, so the top can merge the two buffers with an OR instead of a
  // select that would have to reach both edges of the die.
  assign fit_read_data = read_word & {64{fit_read_valid}};

  // Gating and port sharing checks
  access_gate_open: assert property (@(posedge clk) disable iff (!rst_n) mem_enable |-> port_enable);

  capture_gate_open: assert property (@(posedge clk) disable iff (!rst_n) mem_enable && !mem_write |=> port_enable);

  fit_apart_from_candidates: assert property (@(posedge clk) disable iff (!rst_n) fit_request |-> !(take || busy));

endmodule
