// Stitched netlist with a broken chain: the second flop of chain 4 takes scan_in[4] and skips the first
module arundo (
    input         clk_core,
    input         rst_core_n,
    input         clk_link,
    input         rst_link_n,
    input  [23:0] s_pix_tdata,
    input         s_pix_tvalid,
    output        s_pix_tready,
    input         s_pix_tuser,
    input         s_pix_tlast,
    input  [31:0] s_cfg_tdata,
    input         s_cfg_tvalid,
    output        s_cfg_tready,
    input         s_cfg_tlast,
    output [31:0] m_res_tdata,
    output        m_res_tvalid,
    input         m_res_tready,
    output        m_res_tlast,
    input         scan_en,
    input         scan_mode,
    input  [7:0]  scan_in,
    output [7:0]  scan_out
);

  wire [7:0] first_q;

  sg13g2_sdfrbpq_1 chain0_first (.CLK(clk_core), .RESET_B(rst_core_n), .D(1'b0), .SCD(scan_in[0]), .SCE(scan_en), .Q(first_q[0]));
  sg13g2_sdfrbpq_1 chain0_second (.CLK(clk_core), .RESET_B(rst_core_n), .D(1'b0), .SCD(first_q[0]), .SCE(scan_en), .Q(scan_out[0]));
  sg13g2_sdfrbpq_1 chain1_first (.CLK(clk_core), .RESET_B(rst_core_n), .D(1'b0), .SCD(scan_in[1]), .SCE(scan_en), .Q(first_q[1]));
  sg13g2_sdfrbpq_1 chain1_second (.CLK(clk_core), .RESET_B(rst_core_n), .D(1'b0), .SCD(first_q[1]), .SCE(scan_en), .Q(scan_out[1]));
  sg13g2_sdfrbpq_1 chain2_first (.CLK(clk_core), .RESET_B(rst_core_n), .D(1'b0), .SCD(scan_in[2]), .SCE(scan_en), .Q(first_q[2]));
  sg13g2_sdfrbpq_1 chain2_second (.CLK(clk_core), .RESET_B(rst_core_n), .D(1'b0), .SCD(first_q[2]), .SCE(scan_en), .Q(scan_out[2]));
  sg13g2_sdfrbpq_1 chain3_first (.CLK(clk_core), .RESET_B(rst_core_n), .D(1'b0), .SCD(scan_in[3]), .SCE(scan_en), .Q(first_q[3]));
  sg13g2_sdfrbpq_1 chain3_second (.CLK(clk_core), .RESET_B(rst_core_n), .D(1'b0), .SCD(first_q[3]), .SCE(scan_en), .Q(scan_out[3]));
  sg13g2_sdfrbpq_1 chain4_first (.CLK(clk_core), .RESET_B(rst_core_n), .D(1'b0), .SCD(scan_in[4]), .SCE(scan_en), .Q(first_q[4]));
  sg13g2_sdfrbpq_1 chain4_second (.CLK(clk_core), .RESET_B(rst_core_n), .D(1'b0), .SCD(scan_in[4]), .SCE(scan_en), .Q(scan_out[4]));
  sg13g2_sdfrbpq_1 chain5_first (.CLK(clk_core), .RESET_B(rst_core_n), .D(1'b0), .SCD(scan_in[5]), .SCE(scan_en), .Q(first_q[5]));
  sg13g2_sdfrbpq_1 chain5_second (.CLK(clk_core), .RESET_B(rst_core_n), .D(1'b0), .SCD(first_q[5]), .SCE(scan_en), .Q(scan_out[5]));
  sg13g2_sdfrbpq_1 chain6_first (.CLK(clk_core), .RESET_B(rst_core_n), .D(1'b0), .SCD(scan_in[6]), .SCE(scan_en), .Q(first_q[6]));
  sg13g2_sdfrbpq_1 chain6_second (.CLK(clk_core), .RESET_B(rst_core_n), .D(1'b0), .SCD(first_q[6]), .SCE(scan_en), .Q(scan_out[6]));
  sg13g2_sdfrbpq_1 chain7_first (.CLK(clk_link), .RESET_B(rst_link_n), .D(1'b0), .SCD(scan_in[7]), .SCE(scan_en), .Q(first_q[7]));
  sg13g2_sdfrbpq_1 chain7_second (.CLK(clk_link), .RESET_B(rst_link_n), .D(1'b0), .SCD(first_q[7]), .SCE(scan_en), .Q(scan_out[7]));

endmodule
