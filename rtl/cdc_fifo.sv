// Dual-clock FIFO for the link crossings.
// Words are held in flops written on the write clock, one clock gate per entry, and read through a mux on the
// read clock. The two sides exchange Gray-coded pointers through sync_2ff, and each side keeps its ready or
// valid flag in a register. A clear from the other domain's reset empties one side while its own reset is high.
module cdc_fifo #(
    parameter int BITS = 33,
    parameter int DEPTH = 16
) (
    input  logic            write_clk,
    input  logic            write_rst_n,
    input  logic            write_clear,
    input  logic            write_valid,
    output logic            write_ready,
    input  logic [BITS-1:0] write_data,
    input  logic            read_clk,
    input  logic            read_rst_n,
    input  logic            read_clear,
    output logic            read_valid,
    input  logic            read_ready,
    output logic [BITS-1:0] read_data,
    input  logic            scan_en
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  logic [POINTER_BITS-1:0] write_count;
  logic [POINTER_BITS-1:0] write_count_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_next;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] write_gray_seen;
  logic                    write_ready_q;
  logic                    write_enable;
  logic                    write_full_next;

  logic [POINTER_BITS-1:0] read_count;
  logic [POINTER_BITS-1:0] read_count_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_next;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] read_gray_seen;
  logic                    read_valid_q;
  logic                    read_enable;
  logic                    read_empty_next;

  logic [DEPTH-1:0][BITS-1:0] entries;

  // Write side
  assign write_ready = write_ready_q;
  assign write_enable = write_valid & write_ready_q;
  assign write_count_next = write_count + POINTER_BITS'(write_enable);
  assign write_gray_next = write_count_next ^ (write_count_next >> 1);
  assign write_full_next = write_gray_next == {~read_gray_seen[POINTER_BITS-1:POINTER_BITS-2], read_gray_seen[POINTER_BITS-3:0]};

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_count <= '0;
      write_gray <= '0;
      write_ready_q <= 1'b0;
    end else if (write_clear) begin
      write_count <= '0;
      write_gray <= '0;
      write_ready_q <= 1'b0;
    end else begin
      write_count <= write_count_next;
      write_gray <= write_gray_next;
      write_ready_q <= ~write_full_next;
    end
  end

  // Storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic            entry_clk;
    logic [BITS-1:0] entry_q;

    clock_gate u_entry_gate (
        .clk(write_clk),
        .enable(write_enable & (write_count[ADDRESS_BITS-1:0] == ADDRESS_BITS'(i))),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_data;
    end

    assign entries[i] = entry_q;
  end

  // Read side
  assign read_valid = read_valid_q & ~read_clear;
  assign read_data = entries[read_count[ADDRESS_BITS-1:0]];
  assign read_enable = read_valid & read_ready;
  assign read_count_next = read_count + POINTER_BITS'(read_enable);
  assign read_gray_next = read_count_next ^ (read_count_next >> 1);
  assign read_empty_next = read_gray_next == write_gray_seen;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_count <= '0;
      read_gray <= '0;
      read_valid_q <= 1'b0;
    end else if (read_clear) begin
      read_count <= '0;
      read_gray <= '0;
      read_valid_q <= 1'b0;
    end else begin
      read_count <= read_count_next;
      read_gray <= read_gray_next;
      read_valid_q <= ~read_empty_next;
    end
  end

  // Pointer crossings
  sync_2ff #(.BITS(POINTER_BITS)) u_write_to_read (
      .clk(read_clk),
      .rst_n(read_rst_n),
      .d(write_gray),
      .q(write_gray_synced)
  );

  sync_2ff #(.BITS(POINTER_BITS)) u_read_to_write (
      .clk(write_clk),
      .rst_n(write_rst_n),
      .d(read_gray),
      .q(read_gray_synced)
  );

  // A reset of one side moves its pointer to zero in several bits at once. The clear that it raises on the other
  // side comes through a synchronizer of the same depth, and either one may resolve a cycle late, so the pointers
  // take one more register here. The clear is then seen no later than the moved pointer, and every flag computed
  // from that pointer is gated by the clear.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      read_gray_seen <= '0;
    end else begin
      read_gray_seen <= read_gray_synced;
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_gray_seen <= '0;
    end else begin
      write_gray_seen <= write_gray_synced;
    end
  end

endmodule
