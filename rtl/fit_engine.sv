module fit_engine #(
    parameter int MULTIPLIERS = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         frame_end,
    input  logic         frame_end_error,
    input  logic         frame_end_buf,
    input  logic [15:0]  frame_end_number,
    input  logic [127:0] cfg_camera,
    input  logic [383:0] cfg_body,
    input  logic [95:0]  cfg_position,
    input  logic [63:0]  cfg_sun,
    input  logic [63:0]  cfg_fit,
    input  logic         edge_done,
    input  logic         edge_done_buf,
    input  logic         edge_done_error,
    input  logic [15:0]  edge_dropped,
    output logic         mem_buf,
    output logic [1:0]   mem_request,
    output logic [1:0]   mem_write,
    output logic [17:0]  mem_address,
    output logic [127:0] mem_write_data,
    input  logic [127:0] mem_read_data,
    input  logic [1:0]   mem_read_valid,
    output logic         sweep_start,
    input  logic         sweep_busy,
    output logic         result_valid,
    input  logic         result_ready,
    output logic [15:0]  result_frame,
    output logic         result_buf,
    output logic [31:0]  result_status,
    output logic [15:0]  result_dropped,
    output logic [95:0]  result_position,
    output logic [191:0] result_normal,
    output logic [1:0]   edge_release
);

  assign mem_buf = '0;
  assign mem_request = '0;
  assign mem_write = '0;
  assign mem_address = '0;
  assign mem_write_data = '0;
  assign sweep_start = '0;
  assign result_valid = '0;
  assign result_frame = '0;
  assign result_buf = '0;
  assign result_status = '0;
  assign result_dropped = '0;
  assign result_position = '0;
  assign result_normal = '0;
  assign edge_release = '0;

endmodule
