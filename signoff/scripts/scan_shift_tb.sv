`timescale 1ns/1ps

// Scan shift through every chain of a stitched arundo netlist
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int LINK_CHAIN = 7;
  localparam real TEST_PERIOD_NS = 40.0;
  localparam int PATTERN_BITS = 64;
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

  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  arundo dut (.*);

  // Chain lengths from the stitching list
  int chain_length[CHAINS];
  int error_count = 0;

  function automatic void fail(string text);
    error_count++;
    $display("ERROR at %.1f ns: %s", $realtime, text);
  endfunction

  function automatic void read_chains(string path);
    int file;
    int chain = -1;
    int index;
    string line;

    foreach (chain_length[c])
      chain_length[c] = -1;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL: cannot open %s", path);
    end
    while ($fgets(line, file)) begin
      if (line.len() > 0 && line[line.len() - 1] == "\n")
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0)
        continue;
      if ($sscanf(line, "scan_in[%d]", index) == 1 && line.substr(0, 7) == "scan_in[") begin
        if (index != chain + 1 || index >= CHAINS)
          $fatal(1, "SCAN FAIL: %s follows chain %0d", line, chain);
        chain = index;
        chain_length[chain] = 0;
      end else if ($sscanf(line, "scan_out[%d]", index) == 1 && line.substr(0, 8) == "scan_out[") begin
        if (index != chain)
          $fatal(1, "SCAN FAIL: %s closes chain %0d", line, chain);
      end else if (chain >= 0) begin
        chain_length[chain]++;
      end else begin
        $fatal(1, "SCAN FAIL: %s before the first chain", line);
      end
    end
    $fclose(file);
    foreach (chain_length[c])
      if (chain_length[c] < 1)
        $fatal(1, "SCAN FAIL: chain %0d is missing from %s", c, path);
  endfunction

  // Pattern of each chain
  // A marker of three ones and the chain's number leads the 0011 run, so that a chain shifted by any
  // count, or joined to another chain's ports, shows a different stream.
  function automatic logic pattern_bit(int chain, int position);
    logic [6:0] marker;

    marker = {3'b111, chain[2:0], 1'b0};
    if (position < 7)
      return marker[6 - position];
    return ((position - 7) % 4) >= 2;
  endfunction

  // One edge of a test clock, with the other clock held low
  task automatic tick(bit link);
    #(TEST_PERIOD_NS / 2.0);
    if (link)
      clk_link = 1'b1;
    else
      clk_core = 1'b1;
    #(TEST_PERIOD_NS / 2.0);
    clk_core = 1'b0;
    clk_link = 1'b0;
  endtask

  // Shift of one clock's chains
  // The other clock stands still meanwhile, so a flop on the wrong clock stops its chain, and the
  // chains of the stopped clock must not move.
  task automatic shift_domain(bit link);
    int last_edge;
    logic [7:0] resting;

    last_edge = 0;
    for (int c = 0; c < CHAINS; c++)
      if ((c == LINK_CHAIN) == link && chain_length[c] > last_edge)
        last_edge = chain_length[c];
    last_edge += PATTERN_BITS;
    resting = scan_out;

    for (int edge_count = 1; edge_count <= last_edge; edge_count++) begin
      for (int c = 0; c < CHAINS; c++)
        if ((c == LINK_CHAIN) == link)
          scan_in[c] = edge_count <= PATTERN_BITS ? pattern_bit(c, edge_count - 1) : 1'b0;
      tick(link);
      for (int c = 0; c < CHAINS; c++) begin
        int position;

        position = edge_count - chain_length[c];
        if ((c == LINK_CHAIN) != link) begin
          if (scan_out[c] !== resting[c])
            fail($sformatf("scan_out[%0d] moved to %b while its clock stood still", c, scan_out[c]));
        end else if (position >= 0 && position < PATTERN_BITS && scan_out[c] !== pattern_bit(c, position)) begin
          fail($sformatf("scan_out[%0d] is %b after %0d edges, expected bit %0d of the pattern, %b",
                         c, scan_out[c], edge_count, position, pattern_bit(c, position)));
        end
      end
      if (error_count >= MAX_ERRORS)
        return;
    end
  endtask

  string chains_path;

  initial begin
    if (!$value$plusargs("chains=%s", chains_path))
      $fatal(1, "SCAN FAIL: no +chains=FILE");
    read_chains(chains_path);
    foreach (chain_length[c])
      $display("chain %0d: %0d flops on %s", c, chain_length[c], c == LINK_CHAIN ? "clk_link" : "clk_core");

    // Both resets come from the ports in scan mode.
    #(TEST_PERIOD_NS);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;

    shift_domain(1'b0);
    shift_domain(1'b1);

    if (error_count == 0) begin
      $display("SCAN PASS: %0d chains, %0d pattern bits each after its length", CHAINS, PATTERN_BITS);
      $finish;
    end
    $fatal(1, "SCAN FAIL: %0d mismatches", error_count);
  end

endmodule
