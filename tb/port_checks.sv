// AXI4-Stream and reset rules at the ports of arundo
module port_checks #(
    parameter int SWEEP_CYCLES = 512,
    parameter int READY_RISE_CYCLES = 560,
    parameter int CORE_RESET_SEEN_EDGES = 4,
    parameter int CORE_RELEASE_SEEN_EDGES = 3
) (
    input logic        clk_core,
    input logic        rst_core_n,
    input logic        clk_link,
    input logic        rst_link_n,

    input logic        s_pix_tready,

    input logic [31:0] s_cfg_tdata,
    input logic        s_cfg_tvalid,
    input logic        s_cfg_tready,
    input logic        s_cfg_tlast,

    input logic [31:0] m_res_tdata,
    input logic        m_res_tvalid,
    input logic        m_res_tready,
    input logic        m_res_tlast
);

  localparam logic [31:0] ABORT_WORD = 32'hAB00_0000;

  // Pixel ready after a core reset
  int cycles_since_core_reset = 0;
  bit core_reset_done = 1'b0;
  bit pix_ready_risen = 1'b0;
  bit pix_ready_risen_once = 1'b0;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_reset_done <= 1'b1;
      cycles_since_core_reset <= 0;
      pix_ready_risen <= 1'b0;
    end else if (core_reset_done) begin
      cycles_since_core_reset <= cycles_since_core_reset + 1;
      if (s_pix_tready) begin
        pix_ready_risen <= 1'b1;
        pix_ready_risen_once <= 1'b1;
      end
    end
  end

  // Outputs are judged during a reset only once the first reset has acted, because a register that starts
  // in its reset state sees no reset edge in simulation until its first clock edge
  always @(posedge clk_core) begin
    if (!rst_core_n && core_reset_done && pix_ready_risen_once)
      assert (!s_pix_tready)
      else $error("s_pix_tready high while rst_core_n is asserted");

    if (rst_core_n && core_reset_done) begin
      assert (!$isunknown(s_pix_tready))
      else $error("s_pix_tready unknown after reset");

      if (cycles_since_core_reset < SWEEP_CYCLES)
        assert (!s_pix_tready)
        else $error("s_pix_tready rose %0d cycles after a core reset, before the edge-list sweep could end",
                    cycles_since_core_reset);

      if (cycles_since_core_reset >= READY_RISE_CYCLES)
        assert (s_pix_tready)
        else $error("s_pix_tready still low %0d cycles after a core reset", cycles_since_core_reset);

      if (pix_ready_risen)
        assert (s_pix_tready)
        else $error("s_pix_tready fell outside a core reset");
    end
  end

  // The core reset as the link ports must show it. The link side sees the reset within four link edges of
  // its start and keeps the ports closed until three link edges after its end.
  bit in_core_reset = 1'b0;
  bit core_reset_long = 1'b0;
  int edges_since_fall = 0;
  int edges_since_release = 0;
  bit core_closed_at_link = 1'b0;
  bit core_closed_before = 1'b0;

  // Link ports
  bit          link_reset_done = 1'b0;
  bit          link_released_once = 1'b0;
  logic        cfg_pending = 1'b0;
  logic [32:0] cfg_offered = '0;
  logic        res_pending = 1'b0;
  logic [32:0] res_offered = '0;
  logic        res_valid_before = 1'b0;

  always @(posedge clk_link) begin

    // Core reset edges
    if (!rst_core_n && !in_core_reset) begin
      in_core_reset = 1'b1;
      edges_since_fall = 0;
    end
    if (rst_core_n && in_core_reset) begin
      in_core_reset = 1'b0;
      core_reset_long = edges_since_fall >= CORE_RESET_SEEN_EDGES;
      edges_since_release = 0;
    end
    if (in_core_reset)
      edges_since_fall++;
    else if (edges_since_release <= CORE_RELEASE_SEEN_EDGES)
      edges_since_release++;

    core_closed_at_link = (in_core_reset && edges_since_fall > CORE_RESET_SEEN_EDGES)
                          || (!in_core_reset && core_reset_long && edges_since_release <= CORE_RELEASE_SEEN_EDGES);

    // Ports in reset
    if (!rst_link_n && link_released_once) begin
      assert (!s_cfg_tready)
      else $error("s_cfg_tready high while rst_link_n is asserted");

      assert (!m_res_tvalid)
      else $error("m_res_tvalid high while rst_link_n is asserted");
    end

    if (rst_link_n && link_reset_done) begin
      assert (!$isunknown({m_res_tvalid, s_cfg_tready}))
      else $error("link-side handshake output unknown after reset");

      if (m_res_tvalid)
        assert (!$isunknown({m_res_tlast, m_res_tdata}))
        else $error("m_res word offered with unknown bits");
    end

    if (core_closed_at_link) begin
      assert (!s_cfg_tready)
      else $error("s_cfg_tready high while the core side is in reset");

      if (m_res_tvalid && !res_valid_before && rst_link_n)
        assert (m_res_tdata == ABORT_WORD && m_res_tlast)
        else $error("m_res word 0x%08h newly offered while the core side is in reset", m_res_tdata);
    end

    // A link reset ends both streams, so nothing offered before it has to stay
    if (cfg_pending && rst_link_n)
      assert (s_cfg_tvalid && {s_cfg_tlast, s_cfg_tdata} == cfg_offered)
      else $error("s_cfg word withdrawn or changed before it was accepted");

    if (res_pending && rst_link_n)
      assert (m_res_tvalid && {m_res_tlast, m_res_tdata} == res_offered)
      else $error("m_res word 0x%08h withdrawn or changed before it was accepted", res_offered[31:0]);

    cfg_pending <= s_cfg_tvalid && !s_cfg_tready && rst_link_n;
    cfg_offered <= {s_cfg_tlast, s_cfg_tdata};
    res_pending <= m_res_tvalid && !m_res_tready && rst_link_n;
    res_offered <= {m_res_tlast, m_res_tdata};
    res_valid_before <= m_res_tvalid && !(m_res_tready && m_res_tlast);
    core_closed_before <= core_closed_at_link;
    if (!rst_link_n)
      link_reset_done <= 1'b1;
    if (rst_link_n && link_reset_done)
      link_released_once <= 1'b1;
  end

endmodule
