module cfg_regs (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         link_reset,
    input  logic         scan_en,
    input  logic         word_valid,
    output logic         word_ready,
    input  logic [31:0]  word_data,
    input  logic         word_last,
    input  logic         frame_start,
    output logic [127:0] active_camera,
    output logic [383:0] active_body,
    output logic [95:0]  active_position,
    output logic [63:0]  active_sun,
    output logic [127:0] active_thresholds
);

  assign word_ready = '0;
  assign active_camera = '0;
  assign active_body = '0;
  assign active_position = '0;
  assign active_sun = '0;
  assign active_thresholds = '0;

endmodule
