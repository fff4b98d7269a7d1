// Three-row window over a beat stream, keeping the two older rows in two single-port macros.
// Row r goes into macro r%2 over row r-2 and word k holds beats 2k and 2k+1, so an even beat reads word k of both
// macros and the odd beat after it writes word k, one access a beat whatever the gaps.
// The read word is captured straight from the macro pins and held for the odd beat, and the output counts its
// position because the beats of a frame arrive in raster order.
module row_window #(
    parameter int BEAT_BITS = 24
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   in_valid,
    input  logic [BEAT_BITS-1:0]   in_data,
    input  logic [8:0]             in_col,
    // Only the row parity is used, because the output counts the position.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [9:0]             in_row,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic                   in_sof,
    input  logic                   in_buf,
    input  logic                   in_end,
    input  logic                   in_end_error,
    output logic                   out_valid,
    output logic [BEAT_BITS-1:0]   out_top,
    output logic [BEAT_BITS-1:0]   out_mid,
    output logic [BEAT_BITS-1:0]   out_bot,
    output logic [8:0]             out_col,
    output logic [9:0]             out_row,
    output logic                   out_sof,
    output logic                   out_buf,
    output logic                   out_end,
    output logic                   out_end_error,
    output logic                   mem0_enable,
    output logic                   mem0_write,
    output logic [7:0]             mem0_address,
    output logic [2*BEAT_BITS-1:0] mem0_write_data,
    input  logic [2*BEAT_BITS-1:0] mem0_read_data,
    output logic                   mem1_enable,
    output logic                   mem1_write,
    output logic [7:0]             mem1_address,
    output logic [2*BEAT_BITS-1:0] mem1_write_data,
    input  logic [2*BEAT_BITS-1:0] mem1_read_data
);

  localparam int WORD_BITS = 2 * BEAT_BITS;

  // Beat markers
  typedef struct packed {
    logic valid;
    logic sof;
    logic frame_end;
    logic end_error;
    logic store;
    logic odd_beat;
    logic odd_row;
  } mark_t;

  mark_t in_mark;
  mark_t access_mark_q;
  mark_t read_mark_q;
  mark_t select_mark_q;

  assign in_mark = '{valid: in_valid, sof: in_sof, frame_end: in_end, end_error: in_end_error, store: in_buf,
                     odd_beat: in_col[0], odd_row: in_row[0]};

  // Macro requests
  logic                 odd_beat;
  logic                 enable0_q;
  logic                 enable1_q;
  logic                 write_q;
  logic [7:0]           address_q;
  logic [BEAT_BITS-1:0] even_data_q;
  logic [BEAT_BITS-1:0] access_data_q;

  assign odd_beat = in_col[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable0_q <= 1'b0;
      enable1_q <= 1'b0;
    end else begin
      enable0_q <= in_valid & (~odd_beat | ~in_row[0]);
      enable1_q <= in_valid & (~odd_beat | in_row[0]);
    end
  end

  always_ff @(posedge clk) begin
    write_q <= odd_beat;
    address_q <= in_col[8:1];
    access_data_q <= in_data;
    if (in_valid && !odd_beat) begin
      even_data_q <= in_data;
    end
  end

  assign mem0_enable = enable0_q;
  assign mem0_write = write_q;
  assign mem0_address = address_q;
  assign mem0_write_data = {access_data_q, even_data_q};
  assign mem1_enable = enable1_q;
  assign mem1_write = write_q;
  assign mem1_address = address_q;
  assign mem1_write_data = {access_data_q, even_data_q};

  // Macro access and read capture
  logic [BEAT_BITS-1:0] read_data_q;
  logic [BEAT_BITS-1:0] select_data_q;
  logic [WORD_BITS-1:0] word0_q;
  logic [WORD_BITS-1:0] word1_q;

  // The capture registers load every cycle, with no enable mux on the macro outputs. The macros hold
  // their outputs across writes and idle cycles, so the word of an even beat is still there for its odd beat.
  always_ff @(posedge clk) begin
    word0_q <= mem0_read_data;
    word1_q <= mem1_read_data;
    read_data_q <= access_data_q;
    select_data_q <= read_data_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_mark_q <= '0;
      read_mark_q <= '0;
      select_mark_q <= '0;
    end else begin
      access_mark_q <= in_mark;
      read_mark_q <= access_mark_q;
      select_mark_q <= read_mark_q;
    end
  end

  // Row selection
  logic                 select_odd_row;
  logic                 select_odd_beat;
  logic [WORD_BITS-1:0] top_word;
  logic [WORD_BITS-1:0] mid_word;
  logic [BEAT_BITS-1:0] top_beat;
  logic [BEAT_BITS-1:0] mid_beat;

  assign select_odd_row = select_mark_q.odd_row;
  assign select_odd_beat = select_mark_q.odd_beat;
  assign top_word = select_odd_row ? word1_q : word0_q;
  assign mid_word = select_odd_row ? word0_q : word1_q;
  assign top_beat = select_odd_beat ? top_word[WORD_BITS-1:BEAT_BITS] : top_word[BEAT_BITS-1:0];
  assign mid_beat = select_odd_beat ? mid_word[WORD_BITS-1:BEAT_BITS] : mid_word[BEAT_BITS-1:0];

  // Output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sof <= 1'b0;
      out_end <= 1'b0;
      out_end_error <= 1'b0;
    end else begin
      out_valid <= select_mark_q.valid;
      out_sof <= select_mark_q.sof;
      out_end <= select_mark_q.frame_end;
      out_end_error <= select_mark_q.end_error;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_col <= '0;
      out_row <= '0;
    end else if (select_mark_q.valid) begin
      if (select_mark_q.sof) begin
        out_col <= '0;
        out_row <= '0;
      end else begin
        out_col <= out_col + 9'd1;
        out_row <= out_row + {9'd0, &out_col};
      end
    end
  end

  always_ff @(posedge clk) begin
    out_buf <= select_mark_q.store;
    out_top <= top_beat;
    out_mid <= mid_beat;
    out_bot <= select_data_q;
  end

endmodule
