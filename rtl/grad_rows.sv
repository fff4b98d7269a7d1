module grad_rows (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [31:0] in_data,
    input  logic [8:0]  in_col,
    input  logic [9:0]  in_row,
    input  logic        in_sof,
    input  logic        in_buf,
    input  logic        in_end,
    input  logic        in_end_error,
    output logic        out_valid,
    output logic [31:0] out_top,
    output logic [31:0] out_mid,
    output logic [31:0] out_bot,
    output logic [8:0]  out_col,
    output logic [9:0]  out_row,
    output logic        out_sof,
    output logic        out_buf,
    output logic        out_end,
    output logic        out_end_error,
    output logic        grb0_enable,
    output logic        grb0_write,
    output logic [7:0]  grb0_address,
    output logic [63:0] grb0_write_data,
    input  logic [63:0] grb0_read_data,
    output logic        grb1_enable,
    output logic        grb1_write,
    output logic [7:0]  grb1_address,
    output logic [63:0] grb1_write_data,
    input  logic [63:0] grb1_read_data
);

  assign out_valid = '0;
  assign out_top = '0;
  assign out_mid = '0;
  assign out_bot = '0;
  assign out_col = '0;
  assign out_row = '0;
  assign out_sof = '0;
  assign out_buf = '0;
  assign out_end = '0;
  assign out_end_error = '0;
  assign grb0_enable = '0;
  assign grb0_write = '0;
  assign grb0_address = '0;
  assign grb0_write_data = '0;
  assign grb1_enable = '0;
  assign grb1_write = '0;
  assign grb1_address = '0;
  assign grb1_write_data = '0;

endmodule
