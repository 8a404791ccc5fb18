// Drain of every bin in tile order at the end of a pass. Records are
// requested up to eight tiles ahead of the tile being sent, and their counts
// wait in eight slots indexed by the tile's low bits. A second pointer issues
// one refill read for each non-empty tile, and the send pointer splits each
// read beat into two drain beats. An empty tile sends one beat with keep 0.
module bin_drain (
  input  wire          clk,
  input  wire          rst,
  input  wire          scan_en,

  input  wire [2:0]    tile_chunks_log2,
  input  wire          drain_start,
  output reg           drain_done,

  // Record requests and responses, after the link stages
  output reg  [7:0]    rec_req_valid,
  output reg  [7:0]    rec_req_tile,
  input  wire [7:0]    rec_rsp_valid,
  input  wire [79:0]   rec_rsp_count,

  // Refill through the AXI master
  output reg           refill_req_valid,
  input  wire          refill_req_ready,
  output reg  [17:0]   refill_req_offset,
  output reg  [6:0]    refill_req_length,
  input  wire          refill_valid,
  input  wire [255:0]  refill_data,
  output wire          refill_take,

  // Drain port
  output reg           drain_valid,
  input  wire          drain_ready,
  output reg  [127:0]  drain_data,
  output reg  [1:0]    drain_keep,
  output reg  [10:0]   drain_tile,
  output reg           drain_last
);

  localparam [11:0] TILE_END = 12'd2048;

  reg        active;
  reg [11:0] request_tile;
  reg [11:0] issue_tile;
  reg [11:0] send_tile;
  reg [3:0]  window_count;
  reg        fresh;
  reg        half;
  reg [9:0]  remaining;
  reg [7:0]  response_toggle;
  reg [7:0]  slot_valid;

  wire [9:0] slot_count [0:7];
  wire       tile_done;

  // Record requests
  wire request_go = active & (request_tile != TILE_END) & (window_count != 4'd8);
  wire [2:0] request_slice = {request_tile[6], request_tile[1:0]};

  always @(posedge clk) begin
    if (rst) begin
      rec_req_valid <= 8'd0;
    end else begin
      rec_req_valid <= request_go ? (8'd1 << request_slice) : 8'd0;
    end
  end

  always @(posedge clk)
    rec_req_tile <= {request_tile[10:7], request_tile[5:2]};

  // Slot flags
  reg [7:0] slot_fill;
  reg [7:0] slot_clear;
  integer j;

  always @(*) begin
    for (j = 0; j < 8; j = j + 1) begin
      slot_fill[j] = (rec_rsp_valid[j % 4] & (response_toggle[j % 4] == j[2]))
                   | (rec_rsp_valid[j % 4 + 4] & (response_toggle[j % 4 + 4] == j[2]));
      slot_clear[j] = tile_done & (send_tile[2:0] == j[2:0]);
    end
  end

  // Count slots, one for each tile in the window
  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_slot
      localparam [2:0] LOW = i % 4;
      localparam [2:0] HIGH = LOW + 3'd4;
      localparam [0:0] TOGGLE = (i >= 4) ? 1'b1 : 1'b0;

      wire from_low = rec_rsp_valid[LOW] & (response_toggle[LOW] == TOGGLE);
      wire slot_clock;
      reg  [9:0] count;

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_fill[i]),
        .test_enable (scan_en),
        .gated_clk   (slot_clock)
      );

      always @(posedge slot_clock)
        count <= from_low ? rec_rsp_count[LOW*10 +: 10] : rec_rsp_count[HIGH*10 +: 10];

      assign slot_count[i] = count;
    end
  endgenerate

  // Refill reads, one burst for each non-empty tile
  wire [2:0] issue_slot = issue_tile[2:0];
  wire [9:0] issue_count = slot_count[issue_slot];
  wire       issue_ready = active & (issue_tile != request_tile) & slot_valid[issue_slot];
  wire       issue_empty = issue_count == 10'd0;
  wire       refill_free = ~refill_req_valid | refill_req_ready;
  wire       issue_load = issue_ready & ~issue_empty & refill_free;
  wire       issue_go = issue_ready & (issue_empty | refill_free);
  /* verilator lint_off UNUSEDSIGNAL */
  wire [9:0] issue_last_entry = issue_count - 10'd1;
  /* verilator lint_on UNUSEDSIGNAL */
  wire       refill_req_clock;

  clock_gate u_refill_req_gate (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gated_clk   (refill_req_clock)
  );

  always @(posedge refill_req_clock) begin
    refill_req_offset <= {7'd0, issue_tile[10:0]} << tile_chunks_log2;
    refill_req_length <= issue_last_entry[8:2];
  end

  always @(posedge clk) begin
    if (rst)
      refill_req_valid <= 1'b0;
    else
      refill_req_valid <= issue_load | (refill_req_valid & ~refill_req_ready);
  end

  // Drain beats
  // A tile's count comes from its slot on its first beat and from the
  // remaining count after that, which keeps the slot mux off the compare.
  wire [2:0]   send_slot = send_tile[2:0];
  wire [9:0]   send_count = slot_count[send_slot];
  wire         send_ready = active & (send_tile != issue_tile);
  wire         send_empty = fresh & (send_count == 10'd0);
  wire [9:0]   current = fresh ? send_count : remaining;
  wire         final_beat = fresh ? (send_count <= 10'd2) : (remaining <= 10'd2);
  wire         pair = fresh ? (send_count >= 10'd2) : (remaining >= 10'd2);
  wire         out_free = ~drain_valid | drain_ready;
  wire         send_go = send_ready & (send_empty | refill_valid) & out_free;
  wire [127:0] half_data = half ? refill_data[255:128] : refill_data[127:0];

  assign tile_done = send_go & final_beat;

  assign refill_take = send_go & ~send_empty & (half | final_beat);

  wire out_data_clock;
  wire out_side_clock;

  clock_gate u_out_data_gate (
    .clk         (clk),
    .enable      (send_go),
    .test_enable (scan_en),
    .gated_clk   (out_data_clock)
  );

  clock_gate u_out_side_gate (
    .clk         (clk),
    .enable      (send_go | rst),
    .test_enable (scan_en),
    .gated_clk   (out_side_clock)
  );

  // Lanes of entries that the beat does not carry are sent as zero
  always @(posedge out_data_clock) begin
    drain_data[63:0] <= send_empty ? 64'd0 : half_data[63:0];
    drain_data[127:64] <= pair ? half_data[127:64] : 64'd0;
  end

  always @(posedge out_side_clock) begin
    if (rst) begin
      drain_keep <= 2'b00;
      drain_tile <= 11'd0;
      drain_last <= 1'b0;
    end else begin
      drain_keep <= {pair, ~send_empty};
      drain_tile <= send_tile[10:0];
      drain_last <= final_beat;
    end
  end

  // Pointers
  wire finished = active & (send_tile == TILE_END) & drain_valid & drain_ready;

  always @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      drain_valid <= 1'b0;
      drain_done <= 1'b0;
      request_tile <= 12'd0;
      issue_tile <= 12'd0;
      send_tile <= 12'd0;
      window_count <= 4'd0;
      fresh <= 1'b1;
      half <= 1'b0;
      remaining <= 10'd0;
      response_toggle <= 8'd0;
      slot_valid <= 8'd0;
    end else begin
      drain_valid <= send_go | (drain_valid & ~drain_ready);
      drain_done <= finished;
      if (drain_start) begin
        active <= 1'b1;
        request_tile <= 12'd0;
        issue_tile <= 12'd0;
        send_tile <= 12'd0;
        window_count <= 4'd0;
        fresh <= 1'b1;
        half <= 1'b0;
        response_toggle <= 8'd0;
        slot_valid <= 8'd0;
      end else begin
        if (finished)
          active <= 1'b0;
        if (request_go)
          request_tile <= request_tile + 12'd1;
        if (issue_go)
          issue_tile <= issue_tile + 12'd1;
        if (tile_done)
          send_tile <= send_tile + 12'd1;
        window_count <= window_count + {3'd0, request_go} - {3'd0, tile_done};
        if (send_go) begin
          fresh <= final_beat;
          half <= ~final_beat & ~half;
          remaining <= current - 10'd2;
        end
        response_toggle <= response_toggle ^ rec_rsp_valid;
        slot_valid <= (slot_valid | slot_fill) & ~slot_clear;
      end
    end
  end

endmodule
