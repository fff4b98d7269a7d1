module edge_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        cand_valid,
    output logic        cand_ready,
    input  logic [8:0]  cand_address,
    input  logic [63:0] cand_word,
    output logic        busy,
    input  logic        fit_request,
    input  logic        fit_write,
    input  logic [8:0]  fit_address,
    input  logic [63:0] fit_write_data,
    output logic [63:0] fit_read_data,
    output logic        fit_read_valid,
    input  logic        sweep_start,
    output logic        sweep_busy,
    output logic        mem_clk,
    output logic        mem_enable,
    output logic        mem_write,
    output logic [8:0]  mem_address,
    output logic [63:0] mem_write_data,
    input  logic [63:0] mem_read_data
);

  assign cand_ready = '0;
  assign busy = '0;
  assign fit_read_data = '0;
  assign fit_read_valid = '0;
  assign sweep_busy = '0;
  assign mem_clk = '0;
  assign mem_enable = '0;
  assign mem_write = '0;
  assign mem_address = '0;
  assign mem_write_data = '0;

endmodule
