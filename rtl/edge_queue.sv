// Candidate queue of one scan parity
module edge_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        arrive_valid,
    input  logic [8:0]  arrive_address,
    input  logic [17:0] arrive_a,
    input  logic [17:0] arrive_b,
    output logic        arrive_dropped,
    output logic        head_valid,
    input  logic        head_ready,
    output logic [8:0]  head_address,
    output logic [17:0] head_a,
    output logic [17:0] head_b
);

  localparam int ENTRIES = 32;

  logic [4:0]  read_pointer;
  logic [4:0]  write_pointer;
  logic [5:0]  count;
  logic [5:0]  remaining;
  logic [8:0]  newest_address;
  logic [17:0] newest_a;
  logic        pop;
  logic        merge;
  logic        replace;
  logic        push;
  logic        write;
  logic [4:0]  write_index;

  // Arrival after the pop
  assign head_valid = (count != 6'd0);
  assign pop = head_valid & head_ready;
  assign remaining = count - 6'(pop);
  assign merge = arrive_valid & (remaining != 6'd0) & (arrive_address == newest_address);
  assign replace = merge & ($signed(arrive_a) < $signed(newest_a));
  assign push = arrive_valid & ~merge & (remaining != 6'(ENTRIES));
  assign arrive_dropped = arrive_valid & ~merge & (remaining == 6'(ENTRIES));
  assign write = push | replace;
  assign write_index = replace ? write_pointer - 5'd1 : write_pointer;

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      read_pointer <= read_pointer + 5'(pop);
      write_pointer <= write_pointer + 5'(push);
      count <= remaining + 6'(push);
    end
  end

  // Newest entry for merges
  logic newest_clk;

  clock_gate u_newest_gate (
      .clk(clk),
      .enable(write),
      .test_enable(scan_en),
      .gated_clk(newest_clk)
  );

  always_ff @(posedge newest_clk) begin
    newest_address <= arrive_address;
    newest_a <= arrive_a;
  end

  // Entries with their own gates
  logic [44:0] entry [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic [44:0] value;

    clock_gate u_entry_gate (
        .clk(clk),
        .enable(write && (write_index == 5'(i))),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {arrive_address, arrive_a, arrive_b};
    end

    assign entry[i] = value;
  end

  // Head
  assign {head_address, head_a, head_b} = entry[read_pointer];

endmodule
