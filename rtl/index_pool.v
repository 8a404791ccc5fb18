// Pool of 8-bit indices kept as a bitmap, with its lowest member staged in a
// register so that a take needs no search in the taking cycle. Members are
// added on two ports; the staged index is refilled in the cycle it is taken.
module index_pool #(
  parameter RESET_FULL = 1
) (
  input  wire       clk,
  input  wire       rst,
  input  wire       scan_en,
  input  wire       add0_valid,
  input  wire [7:0] add0_index,
  input  wire       add1_valid,
  input  wire [7:0] add1_index,
  input  wire       take,
  output reg        staged_valid,
  output reg  [7:0] staged_index,
  output wire       empty
);

  // Checks wait until the reset has been high for four cycles, because
  // gate-level runs start from random states and the synchronised reset
  // takes a few cycles to arrive.
  reg [3:0] reset_history = 4'b0000;
  reg       checks_armed = 1'b0;

  always @(posedge clk) begin
    reset_history <= {reset_history[2:0], rst};
    if (&reset_history)
      checks_armed <= 1'b1;
  end

  reg  [255:0] members;
  wire [255:0] added;
  wire [255:0] removed;
  wire [255:0] lowest;
  wire [15:0]  group_any;
  wire [15:0]  group_lowest;
  wire [7:0]   first_index;
  wire         load;
  wire         refill;
  wire         index_clock;

  // lowest member, searched by groups of 16
  genvar g;
  genvar b;
  generate
    for (g = 0; g < 16; g = g + 1) begin : group
      assign group_any[g] = |members[16*g +: 16];
      if (g == 0) begin : first
        assign group_lowest[g] = group_any[g];
      end else begin : later
        assign group_lowest[g] = group_any[g] & ~(|group_any[g-1:0]);
      end
    end
  endgenerate

  // one-hot lowest member
  generate
    for (g = 0; g < 16; g = g + 1) begin : group_bit
      for (b = 0; b < 16; b = b + 1) begin : member_bit
        if (b == 0) begin : first
          assign lowest[16*g + b] = group_lowest[g] & members[16*g + b];
        end else begin : later
          assign lowest[16*g + b] = group_lowest[g] & members[16*g + b] & ~(|members[16*g +: b]);
        end
      end
    end
  endgenerate

  // its index, each bit an OR over the members that have that bit set
  assign first_index[0] = |(lowest & {128{2'b10}});
  assign first_index[1] = |(lowest & {64{4'b1100}});
  assign first_index[2] = |(lowest & {32{8'hf0}});
  assign first_index[3] = |(lowest & {16{16'hff00}});
  assign first_index[4] = |(lowest & {8{32'hffff0000}});
  assign first_index[5] = |(lowest & {4{{32{1'b1}}, {32{1'b0}}}});
  assign first_index[6] = |(lowest & {2{{64{1'b1}}, {64{1'b0}}}});
  assign first_index[7] = |(lowest & {{128{1'b1}}, {128{1'b0}}});

  // staged index
  assign load = ~staged_valid | take;
  assign refill = load & (|group_any);

  always @(posedge clk) begin
    if (rst)
      staged_valid <= 1'b0;
    else if (load)
      staged_valid <= |group_any;
  end

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (refill),
    .test_enable (scan_en),
    .gated_clk   (index_clock)
  );

  always @(posedge index_clock)
    staged_index <= first_index;

  // bitmap
  genvar m;
  generate
    for (m = 0; m < 256; m = m + 1) begin : member
      assign added[m] = (add0_valid & (add0_index == m)) | (add1_valid & (add1_index == m));
      assign removed[m] = load & lowest[m];
    end
  endgenerate

  always @(posedge clk) begin
    if (rst)
      members <= {256{RESET_FULL[0]}};
    else
      members <= (members & ~removed) | added;
  end

  assign empty = ~staged_valid & ~(|group_any);

  // An index is never added while it is in the pool, so no slot or row is
  // freed twice.
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    add0_valid |-> !members[add0_index] && !(staged_valid && staged_index == add0_index));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    add1_valid |-> !members[add1_index] && !(staged_valid && staged_index == add1_index));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    add0_valid && add1_valid |-> add0_index != add1_index);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    take |-> staged_valid);

endmodule
