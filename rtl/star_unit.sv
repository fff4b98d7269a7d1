module star_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [31:0] thresholds,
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
    output logic        sl_enable,
    output logic        sl_write,
    output logic [7:0]  sl_address,
    output logic [63:0] sl_write_data,
    input  logic [63:0] sl_read_data,
    input  logic        read_request,
    input  logic [7:0]  read_address,
    output logic [63:0] read_data,
    output logic        read_valid,
    output logic        done,
    output logic        done_half,
    output logic [7:0]  done_count,
    output logic [15:0] done_dropped
);

  assign sl_enable = '0;
  assign sl_write = '0;
  assign sl_address = '0;
  assign sl_write_data = '0;
  assign read_data = '0;
  assign read_valid = '0;
  assign done = '0;
  assign done_half = '0;
  assign done_count = '0;
  assign done_dropped = '0;

endmodule
