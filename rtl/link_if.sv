module link_if (
    input  logic        clk_core,
    input  logic        core_rst_n,
    input  logic        link_held_core,
    input  logic        clk_link,
    input  logic        link_rst_n,
    input  logic        core_held_link,
    input  logic [31:0] s_cfg_tdata,
    input  logic        s_cfg_tvalid,
    output logic        s_cfg_tready,
    input  logic        s_cfg_tlast,
    output logic [31:0] m_res_tdata,
    output logic        m_res_tvalid,
    input  logic        m_res_tready,
    output logic        m_res_tlast,
    output logic        cfg_word_valid,
    input  logic        cfg_word_ready,
    output logic [31:0] cfg_word_data,
    output logic        cfg_word_last,
    input  logic        res_word_valid,
    output logic        res_word_ready,
    input  logic [31:0] res_word_data,
    input  logic        res_word_last
);

  assign s_cfg_tready = '0;
  assign m_res_tdata = '0;
  assign m_res_tvalid = '0;
  assign m_res_tlast = '0;
  assign cfg_word_valid = '0;
  assign cfg_word_data = '0;
  assign cfg_word_last = '0;
  assign res_word_ready = '0;

endmodule
