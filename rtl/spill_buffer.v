// Two-deep chunk buffer of a bin slice in front of its spill link. A slot is
// claimed when a chunk starts to arrive, filled lane by lane from the banks,
// and sent as two beats once the slice holds a spill credit.
module spill_buffer (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         append_claim,
  output wire         append_granted,
  output wire         append_slot,
  input  wire         reader_claim,
  output wire         reader_granted,
  output wire         reader_slot,
  input  wire         entry_write,
  input  wire         entry_slot,
  input  wire [63:0]  entry_data,
  input  wire [3:0]   capture,
  input  wire [3:0]   capture_slot,
  input  wire [255:0] capture_data,
  input  wire         append_meta_write,
  input  wire [7:0]   append_tile,
  input  wire [6:0]   append_chunk,
  input  wire [3:0]   append_keep,
  input  wire         reader_meta_write,
  input  wire         reader_meta_slot,
  input  wire [7:0]   reader_tile,
  input  wire [6:0]   reader_chunk,
  input  wire [1:0]   complete,
  output wire [1:0]   slot_free,
  input  wire         spill_credit,
  output wire         spill_valid,
  output wire [127:0] spill_data,
  output wire [7:0]   spill_tile,
  output wire [6:0]   spill_chunk,
  output wire [3:0]   spill_keep,
  output wire         spill_last,
  output wire         empty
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

  genvar s;
  genvar k;

  reg  [1:0] claimed;
  reg  [1:0] filled;
  reg  [1:0] credits;
  reg        sending;
  reg        send_second;
  reg        send_slot;
  wire [1:0] left_free;
  wire [1:0] claim_set;
  wire [1:0] sent;
  wire       start;
  wire       start_slot;

  wire [255:0] slot_lanes [0:1];
  wire [18:0]  slot_meta [0:1];

  // Claims: the append path first, the waiting-row reader with what is left
  assign slot_free = ~claimed;
  assign append_granted = append_claim & (|slot_free);
  assign append_slot = ~slot_free[0];
  assign left_free = slot_free & ~({append_slot, ~append_slot} & {2{append_granted}});
  assign reader_granted = reader_claim & (|left_free);
  assign reader_slot = ~left_free[0];
  assign claim_set = ({append_slot, ~append_slot} & {2{append_granted}}) |
                     ({reader_slot, ~reader_slot} & {2{reader_granted}});

  // Sending, two beats a chunk
  assign start = (~sending | send_second) & (credits != 2'd0) & (|(filled & ~sent));
  assign start_slot = ~(filled[0] & ~sent[0]);
  assign sent = {2{sending & send_second}} & {send_slot, ~send_slot};

  always @(posedge clk) begin
    if (rst) begin
      claimed <= 2'b00;
      filled <= 2'b00;
      credits <= 2'd2;
      sending <= 1'b0;
      send_second <= 1'b0;
      send_slot <= 1'b0;
    end else begin
      claimed <= (claimed | claim_set) & ~sent;
      filled <= (filled | complete) & ~sent;
      credits <= credits + {1'b0, spill_credit} - {1'b0, start};
      sending <= start | (sending & ~send_second);
      send_second <= sending & ~send_second;
      if (start)
        send_slot <= start_slot;
    end
  end

  // slot storage
  generate
    for (s = 0; s < 2; s = s + 1) begin : slot
      reg  [18:0] meta;
      wire        meta_clock;
      wire        append_here;
      wire        reader_here;

      assign append_here = append_meta_write & (append_slot == s);
      assign reader_here = reader_meta_write & (reader_meta_slot == s);

      clock_gate u_meta_gate (
        .clk         (clk),
        .enable      (append_here | reader_here),
        .test_enable (scan_en),
        .gated_clk   (meta_clock)
      );

      always @(posedge meta_clock)
        meta <= append_here ? {append_keep, append_chunk, append_tile} : {4'b1111, reader_chunk, reader_tile};

      assign slot_meta[s] = meta;

      for (k = 0; k < 4; k = k + 1) begin : lane
        reg  [63:0] data;
        wire        lane_clock;
        wire        capture_here;
        wire        entry_here;

        assign capture_here = capture[k] & (capture_slot[k] == s);
        if (k == 3) begin : bypass
          assign entry_here = entry_write & (entry_slot == s);
        end else begin : banked
          assign entry_here = 1'b0;
        end

        clock_gate u_lane_gate (
          .clk         (clk),
          .enable      (capture_here | entry_here),
          .test_enable (scan_en),
          .gated_clk   (lane_clock)
        );

        always @(posedge lane_clock)
          data <= entry_here ? entry_data : capture_data[64*k +: 64];

        assign slot_lanes[s][64*k +: 64] = data;
      end
    end
  endgenerate

  // link outputs, registered at the slice boundary
  wire [255:0] send_lanes;
  wire [18:0]  send_meta;

  assign send_lanes = slot_lanes[send_slot];
  assign send_meta = slot_meta[send_slot];
  assign spill_valid = sending;
  assign spill_last = sending & send_second;
  assign spill_data = send_second ? send_lanes[255:128] : send_lanes[127:0];
  assign spill_tile = send_meta[7:0];
  assign spill_chunk = send_meta[14:8];
  assign spill_keep = sending ? send_meta[18:15] : 4'b0000;

  assign empty = (claimed == 2'b00) & ~sending;

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    credits <= 2'd2);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    (complete & ~claimed) == 2'b00);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    reader_meta_write |-> claimed[reader_meta_slot]);

endmodule
