// One station of the spill chain, in the spine between a column's two link
// bands. Each cycle it takes the chunk of the station to its west, or the
// chunk of the band that the AXI master granted for this slot, and passes it
// one column east. The flush tokens of the bands to the west travel with it,
// and this column's two bands put theirs in here.
module spill_station #(
  parameter COLUMN = 0
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  // From the station to the west
  input  wire         west_valid,
  input  wire [255:0] west_data,
  input  wire [17:0]  west_offset,
  input  wire [3:0]   west_keep,
  input  wire [7:0]   west_tokens,

  // From the north band
  input  wire         north_grant,
  input  wire [255:0] north_data,
  input  wire [17:0]  north_offset,
  input  wire [3:0]   north_keep,
  input  wire         north_token,

  // From the south band
  input  wire         south_grant,
  input  wire [255:0] south_data,
  input  wire [17:0]  south_offset,
  input  wire [3:0]   south_keep,
  input  wire         south_token,

  // To the station to the east
  output reg          valid,
  output reg  [255:0] data,
  output reg  [17:0]  offset,
  output reg  [3:0]   keep,
  output reg  [7:0]   tokens
);

  // Chunk
  wire chunk_clock;

  clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      (west_valid | north_grant | south_grant),
    .test_enable (scan_en),
    .gated_clk   (chunk_clock)
  );

  always @(posedge chunk_clock) begin
    if (north_grant) begin
      data <= north_data;
      offset <= north_offset;
      keep <= north_keep;
    end else if (south_grant) begin
      data <= south_data;
      offset <= south_offset;
      keep <= south_keep;
    end else begin
      data <= west_data;
      offset <= west_offset;
      keep <= west_keep;
    end
  end

  // Slot and tokens
  integer band;

  always @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
      tokens <= 8'd0;
    end else begin
      valid <= west_valid | north_grant | south_grant;
      for (band = 0; band < 8; band = band + 1) begin
        if (band == COLUMN)
          tokens[band] <= north_token;
        else if (band == COLUMN + 4)
          tokens[band] <= south_token;
        else if (band % 4 < COLUMN)
          tokens[band] <= west_tokens[band];
        else
          tokens[band] <= 1'b0;
      end
    end
  end

endmodule
