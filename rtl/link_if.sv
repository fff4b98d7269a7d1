// Link ports and the two crossings between clk_link and clk_core.
// Configuration words go from s_cfg into a FIFO towards the parser, and result words come from the packer through
// a second FIFO into the m_res output register. Only the link reset clears the port registers, so a core reset
// leaves an offered result word in place and closes its packet with the abort word, and the rest of a
// configuration packet that it cut is dropped at the port.
module link_if (
    input  logic        clk_core,
    input  logic        core_rst_n,
    input  logic        link_held_core,
    input  logic        clk_link,
    input  logic        link_rst_n,
    input  logic        core_held_link,
    input  logic        scan_en,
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

  localparam logic [31:0] ABORT_WORD = 32'hAB00_0000;

  // Configuration port
  logic cfg_take;
  logic cfg_open_q;
  logic cfg_open_next;
  logic cfg_drop_q;

  assign cfg_take = s_cfg_tvalid & s_cfg_tready;
  assign cfg_open_next = cfg_take ? ~s_cfg_tlast : cfg_open_q;

  always_ff @(posedge clk_link or negedge link_rst_n) begin
    if (!link_rst_n) begin
      cfg_open_q <= 1'b0;
      cfg_drop_q <= 1'b0;
    end else begin
      cfg_open_q <= cfg_open_next;
      if (cfg_take & s_cfg_tlast) begin
        cfg_drop_q <= 1'b0;
      end else if (core_held_link & cfg_open_next) begin
        cfg_drop_q <= 1'b1;
      end
    end
  end

  cdc_fifo #(.BITS(33), .DEPTH(16)) u_config_fifo (
      .write_clk(clk_link),
      .write_rst_n(link_rst_n),
      .write_clear(core_held_link),
      .write_valid(cfg_take & ~cfg_drop_q),
      .write_ready(s_cfg_tready),
      .write_data({s_cfg_tlast, s_cfg_tdata}),
      .read_clk(clk_core),
      .read_rst_n(core_rst_n),
      .read_clear(link_held_core),
      .read_valid(cfg_word_valid),
      .read_ready(cfg_word_ready),
      .read_data({cfg_word_last, cfg_word_data}),
      .scan_en(scan_en)
  );

  // Result crossing
  logic        fifo_valid;
  logic        fifo_ready;
  logic [31:0] fifo_data;
  logic        fifo_last;

  cdc_fifo #(.BITS(33), .DEPTH(16)) u_result_fifo (
      .write_clk(clk_core),
      .write_rst_n(core_rst_n),
      .write_clear(link_held_core),
      .write_valid(res_word_valid),
      .write_ready(res_word_ready),
      .write_data({res_word_last, res_word_data}),
      .read_clk(clk_link),
      .read_rst_n(link_rst_n),
      .read_clear(core_held_link),
      .read_valid(fifo_valid),
      .read_ready(fifo_ready),
      .read_data({fifo_last, fifo_data}),
      .scan_en(scan_en)
  );

  // Result port
  logic        res_valid_q;
  logic        res_last_q;
  logic [31:0] res_data_q;
  logic        res_take;
  logic        res_free;
  logic        res_open_q;
  logic        res_open_next;
  logic        abort_pending_q;
  logic        abort_load;

  assign res_take = res_valid_q & m_res_tready;
  assign res_free = ~res_valid_q | m_res_tready;
  assign res_open_next = res_take ? ~res_last_q : res_open_q;
  assign abort_load = res_free & abort_pending_q & res_open_next;
  assign fifo_ready = res_free & ~abort_load;

  always_ff @(posedge clk_link or negedge link_rst_n) begin
    if (!link_rst_n) begin
      res_valid_q <= 1'b0;
      res_last_q <= 1'b0;
      res_data_q <= '0;
      res_open_q <= 1'b0;
      abort_pending_q <= 1'b0;
    end else begin
      res_open_q <= res_open_next;

      if (abort_load) begin
        res_valid_q <= 1'b1;
        res_last_q <= 1'b1;
        res_data_q <= ABORT_WORD;
      end else if (fifo_ready & fifo_valid) begin
        res_valid_q <= 1'b1;
        res_last_q <= fifo_last;
        res_data_q <= fifo_data;
      end else if (res_take) begin
        res_valid_q <= 1'b0;
      end

      // A core reset is settled at the first free slot, where the abort goes out if a packet is still open
      if (core_held_link) begin
        abort_pending_q <= 1'b1;
      end else if (res_free) begin
        abort_pending_q <= 1'b0;
      end
    end
  end

  assign m_res_tvalid = res_valid_q;
  assign m_res_tlast = res_last_q;
  assign m_res_tdata = res_data_q;

endmodule
