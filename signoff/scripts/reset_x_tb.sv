`timescale 1ns/1ps

// Control outputs of arundo from an unknown start, through both resets and the sweep after them
module reset_x_tb;

  localparam real CORE_PERIOD_NS = 8.333;
  localparam real LINK_PERIOD_NS = 16.0;
  localparam real LINK_PHASE_NS = 5.1;
  localparam real MINIMUM_RESET_NS = 64.0;
  localparam real RESET_LENGTH_NS = 96.0;
  localparam int CYCLES_AFTER_RESET = 2000;
  localparam int MAX_ERRORS = 20;

  // Ports
  logic        clk_core = 1'b0;
  logic        clk_link = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_link_n = 1'b0;

  logic [23:0] s_pix_tdata = '0;
  logic        s_pix_tvalid = 1'b0;
  logic        s_pix_tready;
  logic        s_pix_tuser = 1'b0;
  logic        s_pix_tlast = 1'b0;

  logic [31:0] s_cfg_tdata = '0;
  logic        s_cfg_tvalid = 1'b0;
  logic        s_cfg_tready;
  logic        s_cfg_tlast = 1'b0;

  logic [31:0] m_res_tdata;
  logic        m_res_tvalid;
  logic        m_res_tready = 1'b1;
  logic        m_res_tlast;

  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  arundo dut (.*);

  // Clocks
  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #(LINK_PHASE_NS);
    forever #(LINK_PERIOD_NS / 2.0) clk_link = ~clk_link;
  end

  // Checks
  logic [11:0] control;
  bit          checking = 1'b0;
  int          error_count = 0;
  int          samples = 0;

  assign control = {s_pix_tready, s_cfg_tready, m_res_tvalid, m_res_tlast, scan_out};

  always @(posedge clk_core or negedge clk_core or posedge clk_link or negedge clk_link or control) begin
    if (checking) begin
      samples++;
      if ($isunknown(control)) begin
        error_count++;
        if (error_count <= MAX_ERRORS)
          $display("ERROR at %.3f ns: s_pix_tready %b, s_cfg_tready %b, m_res_tvalid %b, m_res_tlast %b, scan_out %b",
                   $realtime, s_pix_tready, s_cfg_tready, m_res_tvalid, m_res_tlast, scan_out);
      end
    end
  end

  // Resets
  // Both resets are held past the longer minimum length, that of rst_core_n, and the outputs are
  // judged from the end of that length on, while the resets are still asserted.
  initial begin
    #(MINIMUM_RESET_NS);
    checking = 1'b1;
    #(RESET_LENGTH_NS - MINIMUM_RESET_NS);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    repeat (CYCLES_AFTER_RESET) @(posedge clk_core);
    #(CORE_PERIOD_NS / 2.0);

    $display("outputs after release: s_pix_tready %b, s_cfg_tready %b, m_res_tvalid %b, m_res_tlast %b, scan_out %b",
             s_pix_tready, s_cfg_tready, m_res_tvalid, m_res_tlast, scan_out);
    if (samples == 0)
      $fatal(1, "RESET X FAIL: no output was sampled");
    if (error_count == 0) begin
      $display("RESET X PASS: %0d samples with no unknown control output", samples);
      $finish;
    end
    $fatal(1, "RESET X FAIL: unknown control outputs in %0d samples", error_count);
  end

endmodule
