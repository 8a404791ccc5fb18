// 256x64 single-port SRAM
module sram_1rw_256x64 (
  input  wire        clk,
  input  wire        enable,
  input  wire        write_enable,
  input  wire [7:0]  addr,
  input  wire [63:0] write_data,
  output wire [63:0] read_data
);

  fakeram_256x64 u_macro (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write_enable),
    .addr_in(addr),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
