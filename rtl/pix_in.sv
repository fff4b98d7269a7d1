module pix_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [23:0] s_pix_tdata,
    input  logic        s_pix_tvalid,
    output logic        s_pix_tready,
    input  logic        s_pix_tuser,
    input  logic        s_pix_tlast,
    input  logic        sweep_busy,
    input  logic [1:0]  edge_release,
    input  logic [1:0]  star_release,
    output logic        beat_valid,
    output logic [23:0] beat_data,
    output logic [8:0]  beat_col,
    output logic [9:0]  beat_row,
    output logic        beat_sof,
    output logic        beat_buf,
    output logic        beat_end,
    output logic        beat_end_error,
    output logic        end_buf,
    output logic [15:0] end_number,
    output logic [15:0] frames_dropped
);

  assign s_pix_tready = '0;
  assign beat_valid = '0;
  assign beat_data = '0;
  assign beat_col = '0;
  assign beat_row = '0;
  assign beat_sof = '0;
  assign beat_buf = '0;
  assign beat_end = '0;
  assign beat_end_error = '0;
  assign end_buf = '0;
  assign end_number = '0;
  assign frames_dropped = '0;

endmodule
