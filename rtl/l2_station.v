// One pipeline stage of the L2 return bus, without reset
module l2_station (
  input  wire         clk,
  input  wire [287:0] l2_in,
  output reg  [287:0] l2_out
);

  always @(posedge clk)
    l2_out <= l2_in;

endmodule
