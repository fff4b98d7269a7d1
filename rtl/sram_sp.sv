// Single-port SRAM wrapper around the kit macros
module sram_sp #(
    parameter int WORDS = 256,
    parameter int BITS = 64
) (
    input  logic                     clk,
    input  logic                     test_mode,
    input  logic                     enable,
    input  logic                     write,
    input  logic [$clog2(WORDS)-1:0] address,
    input  logic [BITS-1:0]          write_data,
    output logic [BITS-1:0]          read_data
);

  // The macros stay disabled in the test modes, so scan capture never writes them.
  logic memory_enable;
  assign memory_enable = enable & ~test_mode;

  logic read;
  assign read = ~write;

  generate
    if (WORDS == 512 && BITS == 64) begin : g_512x64
      RM_IHPSG13_1P_512x64_c2_bm_bist u_mem (
          .A_CLK(clk),
          .A_MEN(memory_enable),
          .A_WEN(write),
          .A_REN(read),
          .A_ADDR(address),
          .A_DIN(write_data),
          .A_DLY(1'b1),
          .A_DOUT(read_data),
          .A_BM({BITS{1'b1}}),
          .A_BIST_CLK(1'b0),
          .A_BIST_EN(1'b0),
          .A_BIST_MEN(1'b0),
          .A_BIST_WEN(1'b0),
          .A_BIST_REN(1'b0),
          .A_BIST_ADDR('0),
          .A_BIST_DIN('0),
          .A_BIST_BM('0)
      );
    end else if (WORDS == 256 && BITS == 64) begin : g_256x64
      RM_IHPSG13_1P_256x64_c2_bm_bist u_mem (
          .A_CLK(clk),
          .A_MEN(memory_enable),
          .A_WEN(write),
          .A_REN(read),
          .A_ADDR(address),
          .A_DIN(write_data),
          .A_DLY(1'b1),
          .A_DOUT(read_data),
          .A_BM({BITS{1'b1}}),
          .A_BIST_CLK(1'b0),
          .A_BIST_EN(1'b0),
          .A_BIST_MEN(1'b0),
          .A_BIST_WEN(1'b0),
          .A_BIST_REN(1'b0),
          .A_BIST_ADDR('0),
          .A_BIST_DIN('0),
          .A_BIST_BM('0)
      );
    end else if (WORDS == 256 && BITS == 48) begin : g_256x48
      RM_IHPSG13_1P_256x48_c2_bm_bist u_mem (
          .A_CLK(clk),
          .A_MEN(memory_enable),
          .A_WEN(write),
          .A_REN(read),
          .A_ADDR(address),
          .A_DIN(write_data),
          .A_DLY(1'b1),
          .A_DOUT(read_data),
          .A_BM({BITS{1'b1}}),
          .A_BIST_CLK(1'b0),
          .A_BIST_EN(1'b0),
          .A_BIST_MEN(1'b0),
          .A_BIST_WEN(1'b0),
          .A_BIST_REN(1'b0),
          .A_BIST_ADDR('0),
          .A_BIST_DIN('0),
          .A_BIST_BM('0)
      );
    end else begin : g_unsupported
      initial $fatal(1, "sram_sp: no macro of %0d x %0d", WORDS, BITS);
    end
  endgenerate

endmodule
