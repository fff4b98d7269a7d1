module res_packer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         link_reset,
    input  logic         scan_en,
    input  logic         result_valid,
    output logic         result_ready,
    input  logic [15:0]  result_frame,
    input  logic         result_buf,
    input  logic [31:0]  result_status,
    input  logic [15:0]  result_dropped,
    input  logic [95:0]  result_position,
    input  logic [191:0] result_normal,
    input  logic         star_done,
    input  logic         star_done_half,
    input  logic [7:0]   star_done_count,
    input  logic [15:0]  star_done_dropped,
    output logic         star_read_request,
    output logic [7:0]   star_read_address,
    input  logic [63:0]  star_read_data,
    input  logic         star_read_valid,
    input  logic [15:0]  frames_dropped,
    output logic         word_valid,
    input  logic         word_ready,
    output logic [31:0]  word_data,
    output logic         word_last,
    output logic [1:0]   star_release
);

  assign result_ready = '0;
  assign star_read_request = '0;
  assign star_read_address = '0;
  assign word_valid = '0;
  assign word_data = '0;
  assign word_last = '0;
  assign star_release = '0;

endmodule
