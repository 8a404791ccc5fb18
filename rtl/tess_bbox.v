// Lane intake: beat register, tile box, two-wide walk and patch-end marks
//
// A beat waits in a two-deep lane register, whose second entry lets
// tess_ready be a flop while a beat is still taken every cycle. The head beat
// enters the walk once its patch passes the intake rule and the walk is
// finishing its last pair, so a one-tile beat costs one cycle. The walk steps
// over column pairs row by row, the even tile on the even source and the odd
// one on the odd source, and gives the patch-end mark with the last pair of
// an eop beat, or alone for an eop beat with no tile.
`include "sorter_config.vh"

module tess_bbox #(
  parameter REORDER_WINDOW = `SORTER_REORDER_WINDOW
) (
  input  wire         clk,
  input  wire         rst,            // synchronous, high active
  input  wire         scan_en,        // clock-gate test enable

  // tessellator lane
  input  wire         tess_valid,
  output wire         tess_ready,     // flop output
  // The vertices' fraction and pixel bits below the tile are not read.
  // verilator lint_off UNUSEDSIGNAL
  input  wire [171:0] tess_data,
  // verilator lint_on UNUSEDSIGNAL

  // intake rule
  input  wire [15:0]  retire_ptr,     // sequencer register
  input  wire [15:0]  flush_patch,    // FLUSH_PATCH
  input  wire         lanes_open,     // state is OPEN or FLUSHING
  output wire         beat_taken,     // pulse, a cycle after a beat passed the intake rule

  // source 0, even tx
  output wire         even_valid,
  output wire         even_room,      // its crossbar queue has room (checks only)
  output wire [63:0]  even_entry,     // bin entry
  output wire [2:0]   even_slice,     // destination slice, bit 0 always 0
  output wire [7:0]   even_tile,      // local tile in that slice

  // source 1, odd tx
  output wire         odd_valid,
  output wire         odd_room,
  output wire [63:0]  odd_entry,
  output wire [2:0]   odd_slice,      // bit 0 always 1
  output wire [7:0]   odd_tile,

  // pops of this lane's crossbar queues, index parity * 4 + slice[2:1]
  input  wire [7:0]   queue_pop,

  // patch-end mark, given in the cycle the patch's last entries enter the queues
  output wire         mark_valid,
  input  wire         mark_ready,
  output wire [15:0]  mark_patch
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

  localparam [6:0] LAST_DISTANCE = REORDER_WINDOW - 1;

  // Beats are kept compact: the tile coordinate of each vertex (the top nine
  // bits of the 14.4 value), then patch, prim, offset, eop and empty.
  localparam BEAT_BITS = 118;

  // Intake limit
  // A beat may enter while its distance from the pointer is at most
  // min(window - 1, FLUSH_PATCH - pointer). The pointer is registered at the
  // lane, because the sequencer stands up to 300 um away, and the limit is
  // registered again behind it. The rule therefore uses the pointer of two
  // cycles ago and a registered copy of FLUSH_PATCH. Between STARTs that can
  // only hold a beat back a few cycles longer, because the pointer only moves
  // forward and software only raises FLUSH_PATCH. A START loads the pointer,
  // with any value, one cycle after the lanes open, so the open state takes
  // three stages here and the rule opens only once its base and limit hold
  // the loaded pointer.
  wire [15:0] flush_span;
  wire        flush_behind;
  wire        flush_far;
  reg  [15:0] pointer_seen;
  reg         open_seen;
  reg         open_late;
  reg  [15:0] flush_last;
  reg  [15:0] intake_base;
  reg  [6:0]  intake_limit;
  reg         intake_closed;

  assign flush_span = flush_last - pointer_seen;
  assign flush_behind = flush_span[15] || flush_span[14:0] == 15'h7fff;
  assign flush_far = flush_span[14:7] != 8'd0 || flush_span[6:0] >= LAST_DISTANCE;

  always @(posedge clk) begin
    pointer_seen <= retire_ptr;
    open_seen <= lanes_open;
    open_late <= open_seen;
    flush_last <= flush_patch;
    intake_base <= pointer_seen;
    intake_limit <= flush_far ? LAST_DISTANCE : flush_span[6:0];
  end

  always @(posedge clk) begin
    if (rst)
      intake_closed <= 1'b1;
    else
      intake_closed <= !open_late || flush_behind;
  end

  // Lane register
  wire [BEAT_BITS-1:0] tess_beat;
  reg  [BEAT_BITS-1:0] head_beat;
  reg  [BEAT_BITS-1:0] skid_beat;
  reg                  head_valid;
  reg                  skid_valid;
  reg                  ready_q;
  wire                 take;
  wire                 head_go;
  wire                 head_load;
  wire                 skid_load;
  wire                 head_valid_next;
  wire                 skid_valid_next;
  wire                 head_clk;
  wire                 skid_clk;

  assign tess_beat = {tess_data[171:108],
                      tess_data[107:99], tess_data[89:81],
                      tess_data[71:63],  tess_data[53:45],
                      tess_data[35:27],  tess_data[17:9]};

  assign tess_ready = ready_q;
  assign take = tess_valid && ready_q;

  // The skid entry only fills while the head waits, so ready can be
  // registered as "the skid entry will be free".
  assign head_load = (head_go && (skid_valid || take)) || (!head_valid && take);
  assign skid_load = take && head_valid && !head_go;
  assign head_valid_next = head_valid ? (!head_go || skid_valid || take) : take;
  assign skid_valid_next = skid_valid ? !head_go : skid_load;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    head_beat <= skid_valid ? skid_beat : tess_beat;
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge skid_clk) begin
    skid_beat <= tess_beat;
  end

  always @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      ready_q <= lanes_open && !skid_valid_next;
    end
  end

  // Head beat fields
  wire signed [8:0] x0;
  wire signed [8:0] y0;
  wire signed [8:0] x1;
  wire signed [8:0] y1;
  wire signed [8:0] x2;
  wire signed [8:0] y2;
  wire [15:0]       head_patch;
  wire [61:0]       head_entry;
  wire              head_eop;
  wire              head_empty;

  assign x0 = head_beat[8:0];
  assign y0 = head_beat[17:9];
  assign x1 = head_beat[26:18];
  assign y1 = head_beat[35:27];
  assign x2 = head_beat[44:36];
  assign y2 = head_beat[53:45];
  assign head_patch = head_beat[69:54];
  assign head_entry = {head_beat[69:54], head_beat[83:70], head_beat[115:84]};
  assign head_eop = head_beat[116];
  assign head_empty = head_beat[117];

  // Intake rule on the head beat
  wire [15:0] head_distance;
  wire        head_fits;

  assign head_distance = head_patch - intake_base;
  assign head_fits = !intake_closed && head_distance[15:7] == 9'd0 && head_distance[6:0] <= intake_limit;

  // Tile box
  wire              x01;
  wire              x02;
  wire              x12;
  wire              y01;
  wire              y02;
  wire              y12;
  wire signed [8:0] x_min;
  wire signed [8:0] x_max;
  wire signed [8:0] y_min;
  wire signed [8:0] y_max;
  wire              off_screen;
  wire [5:0]        tx_low;
  wire [5:0]        tx_high;
  wire [4:0]        ty_low;
  wire [4:0]        ty_high;
  wire              has_tile;

  assign x01 = x0 < x1;
  assign x02 = x0 < x2;
  assign x12 = x1 < x2;
  assign y01 = y0 < y1;
  assign y02 = y0 < y2;
  assign y12 = y1 < y2;
  assign x_min = x01 ? (x02 ? x0 : x2) : (x12 ? x1 : x2);
  assign x_max = x01 ? (x12 ? x2 : x1) : (x02 ? x2 : x0);
  assign y_min = y01 ? (y02 ? y0 : y2) : (y12 ? y1 : y2);
  assign y_max = y01 ? (y12 ? y2 : y1) : (y02 ? y2 : y0);

  // Off-screen test before clamping
  assign off_screen = x_max[8] || (!x_min[8] && x_min[7:6] != 2'd0)
                   || y_max[8] || (!y_min[8] && y_min[7:5] != 3'd0);
  assign has_tile = !head_empty && !off_screen;

  assign tx_low = x_min[8] ? 6'd0 : x_min[5:0];
  assign tx_high = x_max[7:6] != 2'd0 ? 6'd63 : x_max[5:0];
  assign ty_low = y_min[8] ? 5'd0 : y_min[4:0];
  assign ty_high = y_max[7:5] != 3'd0 ? 5'd31 : y_max[4:0];

  // Walk registers
  reg         walk_valid;
  reg  [61:0] walk_entry;
  reg         walk_eop;
  reg         walk_has_tile;
  reg  [4:0]  first_pair;
  reg         skip_first_even;
  reg  [4:0]  last_pair;
  reg         skip_last_odd;
  reg  [4:0]  last_row;
  reg         single_pair;
  reg  [4:0]  pair;
  reg  [4:0]  row;
  reg         even_on;
  reg         odd_on;
  reg         row_end;
  reg         in_last_row;
  reg         even_sent;
  reg         odd_sent;
  wire        beat_end;
  wire        needs_mark;
  wire        even_done;
  wire        odd_done;
  wire        pair_done;
  wire        walk_finish;
  wire        walk_step;
  wire        walk_move;
  wire        beat_clk;
  wire        walk_clk;

  assign beat_end = row_end && in_last_row;
  assign needs_mark = walk_eop && (beat_end || !walk_has_tile);

  assign even_valid = walk_valid && walk_has_tile && even_on && !even_sent;
  assign odd_valid = walk_valid && walk_has_tile && odd_on && !odd_sent;

  // Queue room
  // The lane keeps the fill of its eight crossbar queues itself, so that the
  // walk's ready comes from registers here and not from a round trip to the
  // crossbar, which stands up to 250 um away. It counts its own pushes at
  // once and the crossbar's pops a cycle late, through pop_seen:
  // fill_seen = fill + (pop of the cycle before), which is at most 2 because
  // a queue that pops had room for at most one push before it. The queue is
  // full (the crossbar's valid1) exactly when fill_seen == 2 && !pop_seen, so
  // room is the crossbar's own ready, cycle for cycle, and the lane never
  // offers a push that the crossbar refuses or pushes into a full queue.
  wire [2:0]  even_queue;
  wire [2:0]  odd_queue;
  wire [7:0]  queue_room;
  reg  [7:0]  pop_seen;
  wire        even_ready;
  wire        odd_ready;

  assign even_queue = {1'b0, row[0], pair[0]};
  assign odd_queue = {1'b1, row[0], pair[0]};

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_fill
      reg  [1:0] fill_seen;       // 0 to 2
      wire       push;

      assign queue_room[g] = !(fill_seen[1] && !pop_seen[g]);
      assign push = (even_valid && even_ready && even_queue == g)
                 || (odd_valid && odd_ready && odd_queue == g);

      always @(posedge clk) begin
        if (rst)
          fill_seen <= 2'd0;
        else
          fill_seen <= fill_seen - {1'b0, pop_seen[g]} + {1'b0, push};
      end

      fill_in_range: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
        fill_seen != 2'd3)
        else $error("the lane's count of queue %0d is out of range", g);
    end
  endgenerate

  always @(posedge clk) begin
    if (rst)
      pop_seen <= 8'd0;
    else
      pop_seen <= queue_pop;
  end

  assign even_ready = queue_room[even_queue];
  assign odd_ready = queue_room[odd_queue];
  assign even_room = even_ready;
  assign odd_room = odd_ready;

  assign even_done = !even_valid || even_ready;
  assign odd_done = !odd_valid || odd_ready;

  // The mark waits with the last pair, so it reaches the sequencer's queue on
  // the same edge as the patch's last entries reach the crossbar queues.
  assign mark_valid = walk_valid && needs_mark && even_done && odd_done;
  assign pair_done = walk_valid && even_done && odd_done && (!needs_mark || mark_ready);
  assign walk_finish = pair_done && (beat_end || !walk_has_tile);
  assign walk_step = pair_done && !walk_finish;

  assign head_go = head_valid && head_fits && (!walk_valid || walk_finish);
  assign walk_move = head_go || walk_step;

  // Beat fields of the walk
  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (head_go),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always @(posedge beat_clk) begin
    walk_entry <= head_entry;
    walk_eop <= head_eop;
    walk_has_tile <= has_tile;
    first_pair <= tx_low[5:1];
    skip_first_even <= tx_low[0];
    last_pair <= tx_high[5:1];
    skip_last_odd <= !tx_high[0];
    last_row <= ty_high;
    single_pair <= tx_low[5:1] == tx_high[5:1];
  end

  // Walk position
  wire [4:0] pair_next;
  wire [4:0] row_next;
  wire       even_on_next;
  wire       odd_on_next;
  wire       row_end_next;
  wire       in_last_row_next;
  wire [4:0] pair_up;
  wire [4:0] row_up;
  wire       pair_up_ends_row;

  assign pair_up = pair + 5'd1;
  assign row_up = row + 5'd1;
  assign pair_up_ends_row = pair_up == last_pair;

  assign pair_next = head_go ? tx_low[5:1]
                   : row_end ? first_pair
                   : pair_up;
  assign row_next = head_go ? ty_low
                  : row_end ? row_up
                  : row;
  assign even_on_next = head_go ? !tx_low[0]
                      : row_end ? !skip_first_even
                      : 1'b1;
  assign row_end_next = head_go ? tx_low[5:1] == tx_high[5:1]
                      : row_end ? single_pair
                      : pair_up_ends_row;
  assign odd_on_next = head_go ? !(tx_low[5:1] == tx_high[5:1] && !tx_high[0])
                     : row_end ? !(single_pair && skip_last_odd)
                     : !(pair_up_ends_row && skip_last_odd);
  assign in_last_row_next = head_go ? ty_low == ty_high
                          : row_end ? row_up == last_row
                          : in_last_row;

  clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_move),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always @(posedge walk_clk) begin
    pair <= pair_next;
    row <= row_next;
    even_on <= even_on_next;
    odd_on <= odd_on_next;
    row_end <= row_end_next;
    in_last_row <= in_last_row_next;
  end

  // Walk state
  reg taken_q;

  always @(posedge clk) begin
    if (rst) begin
      walk_valid <= 1'b0;
      even_sent <= 1'b0;
      odd_sent <= 1'b0;
      taken_q <= 1'b0;
    end else begin
      taken_q <= head_go;
      walk_valid <= head_go || (walk_valid && !walk_finish);
      even_sent <= !pair_done && (even_sent || (even_valid && even_ready));
      odd_sent <= !pair_done && (odd_sent || (odd_valid && odd_ready));
    end
  end

  assign beat_taken = taken_q;

  // Source outputs
  // Tile tx = {pair, parity} and ty = row, so slice {ty[0], tx[1:0]} and
  // local tile {ty[4:1], tx[5:2]}.
  assign even_entry = {2'b00, walk_entry};
  assign odd_entry = {2'b00, walk_entry};
  assign even_slice = {row[0], pair[0], 1'b0};
  assign odd_slice = {row[0], pair[0], 1'b1};
  assign even_tile = {row[4:1], pair[4:1]};
  assign odd_tile = {row[4:1], pair[4:1]};
  assign mark_patch = walk_entry[61:46];

  // Checks
  wire [15:0] walk_distance;

  assign walk_distance = walk_entry[61:46] - retire_ptr;

  walk_inside_window: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    walk_valid |-> walk_distance < REORDER_WINDOW)
    else $error("walk holds patch %0d outside the window at pointer %0d", walk_entry[61:46], retire_ptr);

  taken_inside_rule: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    head_go |-> $past(lanes_open, 3))
    else $error("beat taken while the lanes are closed");

endmodule
