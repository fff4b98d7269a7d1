// Arundo-RNP star-and-limb relative navigation processor
module arundo #(
    parameter int FIT_MULTIPLIERS = 3
) (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        clk_link,
    input  logic        rst_link_n,

    input  logic [23:0] s_pix_tdata,
    input  logic        s_pix_tvalid,
    output logic        s_pix_tready,
    input  logic        s_pix_tuser,
    input  logic        s_pix_tlast,

    input  logic [31:0] s_cfg_tdata,
    input  logic        s_cfg_tvalid,
    output logic        s_cfg_tready,
    input  logic        s_cfg_tlast,

    output logic [31:0] m_res_tdata,
    output logic        m_res_tvalid,
    input  logic        m_res_tready,
    output logic        m_res_tlast,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Resets
  logic core_rst_n;
  logic link_rst_n;
  logic core_reset_seen_link_n;
  logic link_reset_seen_core_n;
  logic core_held_link;
  logic link_held_core;

  reset_sync u_core_reset (
      .clk(clk_core),
      .rst_n(rst_core_n),
      .test_mode(scan_mode),
      .rst_sync_n(core_rst_n)
  );

  reset_sync u_link_reset (
      .clk(clk_link),
      .rst_n(rst_link_n),
      .test_mode(scan_mode),
      .rst_sync_n(link_rst_n)
  );

  // Each reset reaches the other domain as a synchronous clear, asserted and released through two stages
  sync_2ff u_core_reset_to_link (
      .clk(clk_link),
      .rst_n(link_rst_n),
      .d(rst_core_n),
      .q(core_reset_seen_link_n)
  );

  sync_2ff u_link_reset_to_core (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .d(rst_link_n),
      .q(link_reset_seen_core_n)
  );

  assign core_held_link = ~core_reset_seen_link_n;
  assign link_held_core = ~link_reset_seen_core_n;

  // Pixel input
  logic        beat_valid;
  logic [23:0] beat_data;
  logic [8:0]  beat_col;
  logic [9:0]  beat_row;
  logic        beat_sof;
  logic        beat_buf;
  logic        beat_end;
  logic        beat_end_error;
  logic        end_buf;
  logic [15:0] end_number;
  logic [15:0] frames_dropped;
  logic [1:0]  edge_release;
  logic [1:0]  star_release;
  logic [3:0]  bank_sweep_busy;

  pix_in u_pix_in (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .s_pix_tdata(s_pix_tdata),
      .s_pix_tvalid(s_pix_tvalid),
      .s_pix_tready(s_pix_tready),
      .s_pix_tuser(s_pix_tuser),
      .s_pix_tlast(s_pix_tlast),
      .sweep_busy(|bank_sweep_busy),
      .edge_release(edge_release),
      .star_release(star_release),
      .beat_valid(beat_valid),
      .beat_data(beat_data),
      .beat_col(beat_col),
      .beat_row(beat_row),
      .beat_sof(beat_sof),
      .beat_buf(beat_buf),
      .beat_end(beat_end),
      .beat_end_error(beat_end_error),
      .end_buf(end_buf),
      .end_number(end_number),
      .frames_dropped(frames_dropped)
  );

  // Configuration
  logic        cfg_word_valid;
  logic        cfg_word_ready;
  logic [31:0] cfg_word_data;
  logic        cfg_word_last;
  logic [127:0] active_camera;
  logic [383:0] active_body;
  logic [95:0]  active_position;
  logic [63:0]  active_sun;
  logic [127:0] active_thresholds;

  cfg_regs u_cfg_regs (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .link_reset(link_held_core),
      .scan_en(scan_en),
      .word_valid(cfg_word_valid),
      .word_ready(cfg_word_ready),
      .word_data(cfg_word_data),
      .word_last(cfg_word_last),
      .frame_start(beat_sof),
      .active_camera(active_camera),
      .active_body(active_body),
      .active_position(active_position),
      .active_sun(active_sun),
      .active_thresholds(active_thresholds)
  );

  // Line buffers
  logic        win_valid;
  logic [23:0] win_top;
  logic [23:0] win_mid;
  logic [23:0] win_bot;
  logic [8:0]  win_col;
  logic [9:0]  win_row;
  logic        win_sof;
  logic        win_buf;
  logic        win_end;
  logic        win_end_error;
  logic        lb0_enable;
  logic        lb0_write;
  logic [7:0]  lb0_address;
  logic [47:0] lb0_write_data;
  logic [47:0] lb0_read_data;
  logic        lb1_enable;
  logic        lb1_write;
  logic [7:0]  lb1_address;
  logic [47:0] lb1_write_data;
  logic [47:0] lb1_read_data;

  line_buffer u_line_buffer (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .in_valid(beat_valid),
      .in_data(beat_data),
      .in_col(beat_col),
      .in_row(beat_row),
      .in_sof(beat_sof),
      .in_buf(beat_buf),
      .in_end(beat_end),
      .in_end_error(beat_end_error),
      .out_valid(win_valid),
      .out_top(win_top),
      .out_mid(win_mid),
      .out_bot(win_bot),
      .out_col(win_col),
      .out_row(win_row),
      .out_sof(win_sof),
      .out_buf(win_buf),
      .out_end(win_end),
      .out_end_error(win_end_error),
      .lb0_enable(lb0_enable),
      .lb0_write(lb0_write),
      .lb0_address(lb0_address),
      .lb0_write_data(lb0_write_data),
      .lb0_read_data(lb0_read_data),
      .lb1_enable(lb1_enable),
      .lb1_write(lb1_write),
      .lb1_address(lb1_address),
      .lb1_write_data(lb1_write_data),
      .lb1_read_data(lb1_read_data)
  );

  sram_sp #(.WORDS(256), .BITS(48)) u_lb0 (
      .clk(clk_core),
      .test_mode(scan_mode),
      .enable(lb0_enable),
      .write(lb0_write),
      .address(lb0_address),
      .write_data(lb0_write_data),
      .read_data(lb0_read_data)
  );

  sram_sp #(.WORDS(256), .BITS(48)) u_lb1 (
      .clk(clk_core),
      .test_mode(scan_mode),
      .enable(lb1_enable),
      .write(lb1_write),
      .address(lb1_address),
      .write_data(lb1_write_data),
      .read_data(lb1_read_data)
  );

  // Gradient projection
  logic        proj_valid;
  logic [31:0] proj_data;
  logic [8:0]  proj_col;
  logic [9:0]  proj_row;
  logic        proj_sof;
  logic        proj_buf;
  logic        proj_end;
  logic        proj_end_error;

  grad_unit u_grad_unit (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .sun(active_sun[31:0]),
      .in_valid(win_valid),
      .in_top(win_top),
      .in_mid(win_mid),
      .in_bot(win_bot),
      .in_col(win_col),
      .in_row(win_row),
      .in_sof(win_sof),
      .in_buf(win_buf),
      .in_end(win_end),
      .in_end_error(win_end_error),
      .out_valid(proj_valid),
      .out_data(proj_data),
      .out_col(proj_col),
      .out_row(proj_row),
      .out_sof(proj_sof),
      .out_buf(proj_buf),
      .out_end(proj_end),
      .out_end_error(proj_end_error)
  );

  // Gradient rows
  logic        nms_valid;
  logic [31:0] nms_top;
  logic [31:0] nms_mid;
  logic [31:0] nms_bot;
  logic [8:0]  nms_col;
  logic [9:0]  nms_row;
  logic        nms_sof;
  logic        nms_buf;
  logic        nms_end;
  logic        nms_end_error;
  logic        grb0_enable;
  logic        grb0_write;
  logic [7:0]  grb0_address;
  logic [63:0] grb0_write_data;
  logic [63:0] grb0_read_data;
  logic        grb1_enable;
  logic        grb1_write;
  logic [7:0]  grb1_address;
  logic [63:0] grb1_write_data;
  logic [63:0] grb1_read_data;

  grad_rows u_grad_rows (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .in_valid(proj_valid),
      .in_data(proj_data),
      .in_col(proj_col),
      .in_row(proj_row),
      .in_sof(proj_sof),
      .in_buf(proj_buf),
      .in_end(proj_end),
      .in_end_error(proj_end_error),
      .out_valid(nms_valid),
      .out_top(nms_top),
      .out_mid(nms_mid),
      .out_bot(nms_bot),
      .out_col(nms_col),
      .out_row(nms_row),
      .out_sof(nms_sof),
      .out_buf(nms_buf),
      .out_end(nms_end),
      .out_end_error(nms_end_error),
      .grb0_enable(grb0_enable),
      .grb0_write(grb0_write),
      .grb0_address(grb0_address),
      .grb0_write_data(grb0_write_data),
      .grb0_read_data(grb0_read_data),
      .grb1_enable(grb1_enable),
      .grb1_write(grb1_write),
      .grb1_address(grb1_address),
      .grb1_write_data(grb1_write_data),
      .grb1_read_data(grb1_read_data)
  );

  sram_sp #(.WORDS(256), .BITS(64)) u_grb0 (
      .clk(clk_core),
      .test_mode(scan_mode),
      .enable(grb0_enable),
      .write(grb0_write),
      .address(grb0_address),
      .write_data(grb0_write_data),
      .read_data(grb0_read_data)
  );

  sram_sp #(.WORDS(256), .BITS(64)) u_grb1 (
      .clk(clk_core),
      .test_mode(scan_mode),
      .enable(grb1_enable),
      .write(grb1_write),
      .address(grb1_address),
      .write_data(grb1_write_data),
      .read_data(grb1_read_data)
  );

  // Edge unit
  logic        cand_buf;
  logic [1:0]  cand_valid;
  logic [1:0]  cand_ready;
  logic [17:0] cand_address;
  logic [127:0] cand_word;
  logic [3:0]  bank_busy;
  logic        edge_done;
  logic        edge_done_buf;
  logic        edge_done_error;
  logic [15:0] edge_dropped;

  edge_unit u_edge_unit (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .sun(active_sun),
      .threshold(active_thresholds[15:0]),
      .in_valid(nms_valid),
      .in_top(nms_top),
      .in_mid(nms_mid),
      .in_bot(nms_bot),
      .in_col(nms_col),
      .in_row(nms_row),
      .in_sof(nms_sof),
      .in_buf(nms_buf),
      .in_end(nms_end),
      .in_end_error(nms_end_error),
      .cand_buf(cand_buf),
      .cand_valid(cand_valid),
      .cand_ready(cand_ready),
      .cand_address(cand_address),
      .cand_word(cand_word),
      .bank_busy(bank_busy),
      .done(edge_done),
      .done_buf(edge_done_buf),
      .done_error(edge_done_error),
      .done_dropped(edge_dropped)
  );

  // Edge-list banks: bank 2*b+p holds parity p of buffer b
  logic        fit_buf;
  logic [1:0]  fit_request;
  logic [1:0]  fit_write;
  logic [17:0] fit_address;
  logic [127:0] fit_write_data;
  logic [127:0] fit_read_data;
  logic [1:0]  fit_read_valid;
  logic        fit_sweep_start;
  logic        fit_sweep_busy;
  logic [3:0]  bank_cand_ready;
  logic [255:0] bank_read_data;
  logic [3:0]  bank_read_valid;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam int PARITY = bank % 2;
    localparam logic BUFFER = 1'(bank / 2);

    logic        mem_clk;
    logic        mem_enable;
    logic        mem_write;
    logic [8:0]  mem_address;
    logic [63:0] mem_write_data;
    logic [63:0] mem_read_data;

    edge_bank u_edge_bank (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .cand_valid(cand_valid[PARITY] & (cand_buf == BUFFER)),
        .cand_ready(bank_cand_ready[bank]),
        .cand_address(cand_address[PARITY*9+:9]),
        .cand_word(cand_word[PARITY*64+:64]),
        .busy(bank_busy[bank]),
        .fit_request(fit_request[PARITY] & (fit_buf == BUFFER)),
        .fit_write(fit_write[PARITY]),
        .fit_address(fit_address[PARITY*9+:9]),
        .fit_write_data(fit_write_data[PARITY*64+:64]),
        .fit_read_data(bank_read_data[bank*64+:64]),
        .fit_read_valid(bank_read_valid[bank]),
        .sweep_start(fit_sweep_start & (fit_buf == BUFFER)),
        .sweep_busy(bank_sweep_busy[bank]),
        .mem_clk(mem_clk),
        .mem_enable(mem_enable),
        .mem_write(mem_write),
        .mem_address(mem_address),
        .mem_write_data(mem_write_data),
        .mem_read_data(mem_read_data)
    );
  end

  sram_sp #(.WORDS(512), .BITS(64)) u_el0 (
      .clk(g_bank[0].mem_clk),
      .test_mode(scan_mode),
      .enable(g_bank[0].mem_enable),
      .write(g_bank[0].mem_write),
      .address(g_bank[0].mem_address),
      .write_data(g_bank[0].mem_write_data),
      .read_data(g_bank[0].mem_read_data)
  );

  sram_sp #(.WORDS(512), .BITS(64)) u_el1 (
      .clk(g_bank[1].mem_clk),
      .test_mode(scan_mode),
      .enable(g_bank[1].mem_enable),
      .write(g_bank[1].mem_write),
      .address(g_bank[1].mem_address),
      .write_data(g_bank[1].mem_write_data),
      .read_data(g_bank[1].mem_read_data)
  );

  sram_sp #(.WORDS(512), .BITS(64)) u_el2 (
      .clk(g_bank[2].mem_clk),
      .test_mode(scan_mode),
      .enable(g_bank[2].mem_enable),
      .write(g_bank[2].mem_write),
      .address(g_bank[2].mem_address),
      .write_data(g_bank[2].mem_write_data),
      .read_data(g_bank[2].mem_read_data)
  );

  sram_sp #(.WORDS(512), .BITS(64)) u_el3 (
      .clk(g_bank[3].mem_clk),
      .test_mode(scan_mode),
      .enable(g_bank[3].mem_enable),
      .write(g_bank[3].mem_write),
      .address(g_bank[3].mem_address),
      .write_data(g_bank[3].mem_write_data),
      .read_data(g_bank[3].mem_read_data)
  );

  assign cand_ready[0] = cand_buf ? bank_cand_ready[2] : bank_cand_ready[0];
  assign cand_ready[1] = cand_buf ? bank_cand_ready[3] : bank_cand_ready[1];
  // Only the buffer that the fit engine addresses returns data, so the two merge by OR
  assign fit_read_data[63:0] = bank_read_data[63:0] | bank_read_data[191:128];
  assign fit_read_data[127:64] = bank_read_data[127:64] | bank_read_data[255:192];
  assign fit_read_valid[0] = bank_read_valid[0] | bank_read_valid[2];
  assign fit_read_valid[1] = bank_read_valid[1] | bank_read_valid[3];
  assign fit_sweep_busy = fit_buf ? |bank_sweep_busy[3:2] : |bank_sweep_busy[1:0];

  // Star unit and star list
  logic        sl_enable;
  logic        sl_write;
  logic [7:0]  sl_address;
  logic [63:0] sl_write_data;
  logic [63:0] sl_read_data;
  logic        star_read_request;
  logic [7:0]  star_read_address;
  logic [63:0] star_read_data;
  logic        star_read_valid;
  logic        star_done;
  logic        star_done_half;
  logic [7:0]  star_done_count;
  logic [15:0] star_done_dropped;

  star_unit u_star_unit (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .thresholds(active_thresholds[63:32]),
      .in_valid(win_valid),
      .in_top(win_top),
      .in_mid(win_mid),
      .in_bot(win_bot),
      .in_col(win_col),
      .in_row(win_row),
      .in_sof(win_sof),
      .in_buf(win_buf),
      .in_end(win_end),
      .in_end_error(win_end_error),
      .sl_enable(sl_enable),
      .sl_write(sl_write),
      .sl_address(sl_address),
      .sl_write_data(sl_write_data),
      .sl_read_data(sl_read_data),
      .read_request(star_read_request),
      .read_address(star_read_address),
      .read_data(star_read_data),
      .read_valid(star_read_valid),
      .done(star_done),
      .done_half(star_done_half),
      .done_count(star_done_count),
      .done_dropped(star_done_dropped)
  );

  sram_sp #(.WORDS(256), .BITS(64)) u_sl (
      .clk(clk_core),
      .test_mode(scan_mode),
      .enable(sl_enable),
      .write(sl_write),
      .address(sl_address),
      .write_data(sl_write_data),
      .read_data(sl_read_data)
  );

  // Fit engine
  logic        result_valid;
  logic        result_ready;
  logic [15:0] result_frame;
  logic        result_buf;
  logic [31:0] result_status;
  logic [15:0] result_dropped;
  logic [95:0] result_position;
  logic [191:0] result_normal;

  fit_engine #(.MULTIPLIERS(FIT_MULTIPLIERS)) u_fit_engine (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .frame_end(beat_end),
      .frame_end_error(beat_end_error),
      .frame_end_buf(end_buf),
      .frame_end_number(end_number),
      .cfg_camera(active_camera),
      .cfg_body(active_body),
      .cfg_position(active_position),
      .cfg_sun(active_sun),
      .cfg_fit(active_thresholds[127:64]),
      .edge_done(edge_done),
      .edge_done_buf(edge_done_buf),
      .edge_done_error(edge_done_error),
      .edge_dropped(edge_dropped),
      .mem_buf(fit_buf),
      .mem_request(fit_request),
      .mem_write(fit_write),
      .mem_address(fit_address),
      .mem_write_data(fit_write_data),
      .mem_read_data(fit_read_data),
      .mem_read_valid(fit_read_valid),
      .sweep_start(fit_sweep_start),
      .sweep_busy(fit_sweep_busy),
      .result_valid(result_valid),
      .result_ready(result_ready),
      .result_frame(result_frame),
      .result_buf(result_buf),
      .result_status(result_status),
      .result_dropped(result_dropped),
      .result_position(result_position),
      .result_normal(result_normal),
      .edge_release(edge_release)
  );

  // Result packets
  logic        res_word_valid;
  logic        res_word_ready;
  logic [31:0] res_word_data;
  logic        res_word_last;

  res_packer u_res_packer (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .link_reset(link_held_core),
      .scan_en(scan_en),
      .result_valid(result_valid),
      .result_ready(result_ready),
      .result_frame(result_frame),
      .result_buf(result_buf),
      .result_status(result_status),
      .result_dropped(result_dropped),
      .result_position(result_position),
      .result_normal(result_normal),
      .star_done(star_done),
      .star_done_half(star_done_half),
      .star_done_count(star_done_count),
      .star_done_dropped(star_done_dropped),
      .star_read_request(star_read_request),
      .star_read_address(star_read_address),
      .star_read_data(star_read_data),
      .star_read_valid(star_read_valid),
      .frames_dropped(frames_dropped),
      .word_valid(res_word_valid),
      .word_ready(res_word_ready),
      .word_data(res_word_data),
      .word_last(res_word_last),
      .star_release(star_release)
  );

  // Link side
  link_if u_link_if (
      .clk_core(clk_core),
      .core_rst_n(core_rst_n),
      .link_held_core(link_held_core),
      .clk_link(clk_link),
      .link_rst_n(link_rst_n),
      .core_held_link(core_held_link),
      .scan_en(scan_en),
      .s_cfg_tdata(s_cfg_tdata),
      .s_cfg_tvalid(s_cfg_tvalid),
      .s_cfg_tready(s_cfg_tready),
      .s_cfg_tlast(s_cfg_tlast),
      .m_res_tdata(m_res_tdata),
      .m_res_tvalid(m_res_tvalid),
      .m_res_tready(m_res_tready),
      .m_res_tlast(m_res_tlast),
      .cfg_word_valid(cfg_word_valid),
      .cfg_word_ready(cfg_word_ready),
      .cfg_word_data(cfg_word_data),
      .cfg_word_last(cfg_word_last),
      .res_word_valid(res_word_valid),
      .res_word_ready(res_word_ready),
      .res_word_data(res_word_data),
      .res_word_last(res_word_last)
  );

endmodule
