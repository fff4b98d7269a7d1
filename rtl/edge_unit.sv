module edge_unit (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [63:0]  sun,
    input  logic [15:0]  threshold,
    input  logic         in_valid,
    input  logic [31:0]  in_top,
    input  logic [31:0]  in_mid,
    input  logic [31:0]  in_bot,
    input  logic [8:0]   in_col,
    input  logic [9:0]   in_row,
    input  logic         in_sof,
    input  logic         in_buf,
    input  logic         in_end,
    input  logic         in_end_error,
    output logic         cand_buf,
    output logic [1:0]   cand_valid,
    input  logic [1:0]   cand_ready,
    output logic [17:0]  cand_address,
    output logic [127:0] cand_word,
    input  logic [3:0]   bank_busy,
    output logic         done,
    output logic         done_buf,
    output logic         done_error,
    output logic [15:0]  done_dropped
);

  assign cand_buf = '0;
  assign cand_valid = '0;
  assign cand_address = '0;
  assign cand_word = '0;
  assign done = '0;
  assign done_buf = '0;
  assign done_error = '0;
  assign done_dropped = '0;

endmodule
