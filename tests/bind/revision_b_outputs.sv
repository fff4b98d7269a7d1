// Outputs of arundo against revision B's released RTL, run beside it on the same inputs
module revision_b_outputs (
    input logic        clk_core,
    input logic        rst_core_n,
    input logic        clk_link,
    input logic        rst_link_n,
    input logic [23:0] s_pix_tdata,
    input logic        s_pix_tvalid,
    input logic        s_pix_tready,
    input logic        s_pix_tuser,
    input logic        s_pix_tlast,
    input logic [31:0] s_cfg_tdata,
    input logic        s_cfg_tvalid,
    input logic        s_cfg_tready,
    input logic        s_cfg_tlast,
    input logic [31:0] m_res_tdata,
    input logic        m_res_tvalid,
    input logic        m_res_tready,
    input logic        m_res_tlast,
    input logic        scan_en,
    input logic        scan_mode,
    input logic [7:0]  scan_in
);

  localparam int MAX_REPORTS = 20;

  logic        reference_pix_tready;
  logic        reference_cfg_tready;
  logic [31:0] reference_res_tdata;
  logic        reference_res_tvalid;
  logic        reference_res_tlast;

  reference_arundo reference (
      .clk_core(clk_core),
      .rst_core_n(rst_core_n),
      .clk_link(clk_link),
      .rst_link_n(rst_link_n),
      .s_pix_tdata(s_pix_tdata),
      .s_pix_tvalid(s_pix_tvalid),
      .s_pix_tready(reference_pix_tready),
      .s_pix_tuser(s_pix_tuser),
      .s_pix_tlast(s_pix_tlast),
      .s_cfg_tdata(s_cfg_tdata),
      .s_cfg_tvalid(s_cfg_tvalid),
      .s_cfg_tready(reference_cfg_tready),
      .s_cfg_tlast(s_cfg_tlast),
      .m_res_tdata(reference_res_tdata),
      .m_res_tvalid(reference_res_tvalid),
      .m_res_tready(m_res_tready),
      .m_res_tlast(reference_res_tlast),
      .scan_en(scan_en),
      .scan_mode(scan_mode),
      .scan_in(scan_in),
      .scan_out()
  );

  // Both designs start from their own state, which only a reset makes equal, so we compare from the first
  // assertion of each reset on, whenever neither is asserted.
  bit core_reset_seen;
  bit link_reset_seen;

  always @(negedge rst_core_n) core_reset_seen = 1'b1;
  always @(negedge rst_link_n) link_reset_seen = 1'b1;

  function automatic bit comparing();
    return core_reset_seen && link_reset_seen && rst_core_n === 1'b1 && rst_link_n === 1'b1;
  endfunction

  // Counts
  longint core_cycles;
  longint link_cycles;
  longint pix_tready_compared;
  longint cfg_tready_compared;
  longint res_tvalid_compared;
  longint res_tdata_compared;
  longint res_tlast_compared;
  int     differences;

  function automatic void report(string port, logic [31:0] design_value, logic [31:0] reference_value);
    differences++;
    if (differences <= MAX_REPORTS)
      $error("OUTPUT DIFFERS at %.3f ns: %s is %0h, revision B gives %0h", $realtime, port, design_value,
             reference_value);
  endfunction

  // Ports of clk_core, settled at its falling edge
  always @(negedge clk_core) begin
    if (comparing()) begin
      core_cycles++;
      pix_tready_compared++;
      if (s_pix_tready !== reference_pix_tready)
        report("s_pix_tready", 32'(s_pix_tready), 32'(reference_pix_tready));
    end
  end

  // Ports of clk_link
  always @(negedge clk_link) begin
    if (comparing()) begin
      link_cycles++;
      cfg_tready_compared++;
      res_tvalid_compared++;
      if (s_cfg_tready !== reference_cfg_tready)
        report("s_cfg_tready", 32'(s_cfg_tready), 32'(reference_cfg_tready));
      if (m_res_tvalid !== reference_res_tvalid)
        report("m_res_tvalid", 32'(m_res_tvalid), 32'(reference_res_tvalid));

      // Data and last count only while a word is offered
      if (m_res_tvalid === 1'b1) begin
        res_tdata_compared++;
        res_tlast_compared++;
        if (m_res_tdata !== reference_res_tdata)
          report("m_res_tdata", m_res_tdata, reference_res_tdata);
        if (m_res_tlast !== reference_res_tlast)
          report("m_res_tlast", 32'(m_res_tlast), 32'(reference_res_tlast));
      end
    end
  end

  // Summary
  final begin
    if (differences == 0 && core_cycles > 0 && link_cycles > 0 && res_tdata_compared > 0)
      $display("OUTPUTS PASS: clk_core %0d cycles (s_pix_tready %0d), clk_link %0d cycles (s_cfg_tready %0d, m_res_tvalid %0d, m_res_tdata %0d, m_res_tlast %0d)",
               core_cycles, pix_tready_compared, link_cycles, cfg_tready_compared, res_tvalid_compared,
               res_tdata_compared, res_tlast_compared);
    else
      $display("OUTPUTS FAIL: %0d differences, clk_core %0d cycles (s_pix_tready %0d), clk_link %0d cycles (s_cfg_tready %0d, m_res_tvalid %0d, m_res_tdata %0d, m_res_tlast %0d)",
               differences, core_cycles, pix_tready_compared, link_cycles, cfg_tready_compared,
               res_tvalid_compared, res_tdata_compared, res_tlast_compared);
  end

endmodule

bind arundo revision_b_outputs revision_b_outputs (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .s_pix_tdata(s_pix_tdata),
    .s_pix_tvalid(s_pix_tvalid),
    .s_pix_tready(s_pix_tready),
    .s_pix_tuser(s_pix_tuser),
    .s_pix_tlast(s_pix_tlast),
    .s_cfg_tdata(s_cfg_tdata),
    .s_cfg_tvalid(s_cfg_tvalid),
    .s_cfg_tready(s_cfg_tready),
    .s_cfg_tlast(s_cfg_tlast),
    .m_res_tdata(m_res_tdata),
    .m_res_tvalid(m_res_tvalid),
    .m_res_tready(m_res_tready),
    .m_res_tlast(m_res_tlast),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in)
);
