module cdc_fifo #(
    parameter int BITS = 33,
    parameter int DEPTH = 16
) (
    input  logic            write_clk,
    input  logic            write_rst_n,
    input  logic            write_clear,
    input  logic            write_valid,
    output logic            write_ready,
    input  logic [BITS-1:0] write_data,
    input  logic            read_clk,
    input  logic            read_rst_n,
    input  logic            read_clear,
    output logic            read_valid,
    input  logic            read_ready,
    output logic [BITS-1:0] read_data
);

  assign write_ready = '0;
  assign read_valid = '0;
  assign read_data = '0;

endmodule
