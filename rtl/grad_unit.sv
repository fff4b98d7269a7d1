module grad_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] sun,
    input  logic        in_valid,
    input  logic [23:0] in_top,
    input  logic [23:0] in_mid,
    input  logic [23:0] in_bot,
    input  logic [8:0]  in_col,
    input  logic [9:0]  in_row,
    input  logic        in_sof,
    input  logic        in_buf,
    input  logic        in_end,
    input  logic        in_end_error,
    output logic        out_valid,
    output logic [31:0] out_data,
    output logic [8:0]  out_col,
    output logic [9:0]  out_row,
    output logic        out_sof,
    output logic        out_buf,
    output logic        out_end,
    output logic        out_end_error
);

  assign out_valid = '0;
  assign out_data = '0;
  assign out_col = '0;
  assign out_row = '0;
  assign out_sof = '0;
  assign out_buf = '0;
  assign out_end = '0;
  assign out_end_error = '0;

endmodule
