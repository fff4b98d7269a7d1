module line_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [23:0] in_data,
    input  logic [8:0]  in_col,
    input  logic [9:0]  in_row,
    input  logic        in_sof,
    input  logic        in_buf,
    input  logic        in_end,
    input  logic        in_end_error,
    output logic        out_valid,
    output logic [23:0] out_top,
    output logic [23:0] out_mid,
    output logic [23:0] out_bot,
    output logic [8:0]  out_col,
    output logic [9:0]  out_row,
    output logic        out_sof,
    output logic        out_buf,
    output logic        out_end,
    output logic        out_end_error,
    output logic        lb0_enable,
    output logic        lb0_write,
    output logic [7:0]  lb0_address,
    output logic [47:0] lb0_write_data,
    input  logic [47:0] lb0_read_data,
    output logic        lb1_enable,
    output logic        lb1_write,
    output logic [7:0]  lb1_address,
    output logic [47:0] lb1_write_data,
    input  logic [47:0] lb1_read_data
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
  assign lb0_enable = '0;
  assign lb0_write = '0;
  assign lb0_address = '0;
  assign lb0_write_data = '0;
  assign lb1_enable = '0;
  assign lb1_write = '0;
  assign lb1_address = '0;
  assign lb1_write_data = '0;

endmodule
