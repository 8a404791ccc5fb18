// Crossbar: per-(source, slice) queues, allocator, reorder credits, first link register
//
// Each source has a two-entry queue for each of the four slices it reaches,
// so one blocked slice does not stall a lane. Every cycle each slice grants
// one of its four queue heads (one per lane) that holds a credit: a head of
// the patch at the retire pointer wins, and round robin decides among the
// rest. The granted entry charges a reserve credit when it is of that patch
// and one is left, and an ordinary credit otherwise, and carries the class to
// the slice, which returns it by class.
`include "sorter_config.vh"

module entry_xbar #(
  parameter REORDER_WINDOW = `SORTER_REORDER_WINDOW
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  // sources, index lane * 2 + parity (even tx 0, odd tx 1)
  input  wire [7:0]   source_valid,
  output wire [7:0]   source_ready,   // the addressed queue has room (checks only)
  output wire [31:0]  queue_pop,      // the allocator's grants, index as the queues
  input  wire [511:0] source_entry,   // 64 bits each
  input  wire [23:0]  source_slice,   // 3 bits each
  input  wire [63:0]  source_tile,    // 8 bits each

  // retire pointer in, and its first link stage out
  input  wire [15:0]  retire_ptr,     // sequencer register
  output wire [15:0]  link_retire_ptr,// stage 1, aligned with entry_* below

  // first link register stage, index slice
  output wire [7:0]   entry_valid,
  output wire [511:0] entry_data,     // 64 bits each
  output wire [63:0]  entry_tile,     // 8 bits each
  output wire [7:0]   entry_class,    // 1 reserve, 0 ordinary

  // returned credits, index slice, after the return link stages
  input  wire [7:0]   credit_valid,
  input  wire [7:0]   credit_class,

  // queue heads for the sequencer, index lane * 8 + parity * 4 + slice[2:1]
  output wire [31:0]  head_valid,
  output wire [223:0] head_patch,     // low 7 bits of the head entry's patch, 7 each

  // assertions only: high while no entry or credit is between the crossbar and the slices
  input  wire         quiescent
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

  localparam [4:0] RESERVE_CREDITS = 5'd16;
  localparam [7:0] ORDINARY_CREDITS = 8'd240;

  // A queued word is the entry without its reserved bits, and the local tile.
  localparam WORD_BITS = 70;

  genvar s;
  genvar q;
  genvar k;

  // Queues
  // Queue q = lane * 8 + parity * 4 + slice[2:1] belongs to source q / 4 and
  // goes to slice {q[1:0], q[2]}. Entry 0 is the head. Patches of queued
  // entries are within the window of the pointer, so the low seven bits tell
  // them apart.
  wire [31:0]            push;
  wire [31:0]            pop;
  reg  [31:0]            valid0;
  reg  [31:0]            valid1;
  wire [WORD_BITS-1:0]   word0 [0:31];
  wire [31:0]            head_oldest;

  // Each lane keeps the fill of its own eight queues from its pushes and
  // these pops, so that its ready is a lane register and not a round trip
  // over the spine (tess_bbox). source_ready stays for the checks that the
  // two agree.
  assign queue_pop = pop;

  generate
    for (s = 0; s < 8; s = s + 1) begin : g_source
      wire [1:0] pair;

      assign pair = source_slice[3 * s + 2 -: 2];
      assign source_ready[s] = !valid1[4 * s + pair];
    end

    for (q = 0; q < 32; q = q + 1) begin : g_queue
      localparam [31:0] PAIR = q % 4;

      wire [WORD_BITS-1:0] word_in;
      reg  [WORD_BITS-1:0] entry0;
      reg  [WORD_BITS-1:0] entry1;
      wire                 load0;
      wire                 load1;
      wire                 clk0;
      wire                 clk1;

      assign word_in = {source_tile[8 * (q / 4) +: 8], source_entry[64 * (q / 4) +: 62]};
      assign push[q] = source_valid[q / 4] && source_slice[3 * (q / 4) + 2 -: 2] == PAIR[1:0] && !valid1[q];

      // A full queue takes no push even while it pops, which keeps ready
      // off the allocator path.
      assign load0 = (pop[q] && (valid1[q] || push[q])) || (push[q] && !valid0[q]);
      assign load1 = push[q] && valid0[q] && !pop[q];

      clock_gate u_gate0 (
        .clk         (clk),
        .enable      (load0),
        .test_enable (scan_en),
        .gated_clk   (clk0)
      );

      always @(posedge clk0) begin
        entry0 <= valid1[q] ? entry1 : word_in;
      end

      clock_gate u_gate1 (
        .clk         (clk),
        .enable      (load1),
        .test_enable (scan_en),
        .gated_clk   (clk1)
      );

      always @(posedge clk1) begin
        entry1 <= word_in;
      end

      always @(posedge clk) begin
        if (rst) begin
          valid0[q] <= 1'b0;
          valid1[q] <= 1'b0;
        end else begin
          valid0[q] <= valid0[q] ? (!pop[q] || valid1[q] || push[q]) : push[q];
          valid1[q] <= valid1[q] ? !pop[q] : load1;
        end
      end

      // Oldest head
      // The flag compares the head with last cycle's pointer. A head that
      // matches it still matches now, because a patch with an entry in a
      // queue cannot have retired, so the flag is only late, by a cycle,
      // for a patch that the pointer has just reached.
      wire oldest_kept;
      wire oldest_second;
      wire oldest_new;
      reg  oldest0;

      assign oldest_kept = entry0[52:46] == retire_ptr[6:0];
      assign oldest_second = entry1[52:46] == retire_ptr[6:0];
      assign oldest_new = word_in[52:46] == retire_ptr[6:0];

      always @(posedge clk) begin
        oldest0 <= !load0 ? oldest_kept
                 : valid1[q] ? oldest_second
                 : oldest_new;
      end

      assign word0[q] = entry0;
      assign head_oldest[q] = oldest0;
      assign head_valid[q] = valid0[q];
      assign head_patch[7 * q +: 7] = entry0[52:46];

      wire [15:0] distance0;
      wire [15:0] distance1;

      assign distance0 = entry0[61:46] - retire_ptr;
      assign distance1 = entry1[61:46] - retire_ptr;

      head_inside_window: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
        valid0[q] |-> distance0 < REORDER_WINDOW)
        else $error("queue %0d head holds a patch the pointer %0d has passed", q, retire_ptr);

      second_inside_window: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
        valid1[q] |-> distance1 < REORDER_WINDOW)
        else $error("queue %0d holds a patch the pointer %0d has passed", q, retire_ptr);
    end

    // Allocator, credits and first link stage
    for (k = 0; k < 8; k = k + 1) begin : g_slice
      localparam BASE = 4 * (k % 2) + k / 2;

      wire [3:0]           request;
      wire [3:0]           oldest;
      reg  [3:0]           turn;
      wire [3:0]           grant;
      wire                 granted;
      wire                 reserve_charge;
      wire                 any_oldest;
      wire [WORD_BITS-1:0] chosen;
      wire [1:0]           granted_lane;
      wire                 count_load;
      wire                 count_clk;
      wire                 link_clk;
      wire [4:0]           reserve_down;
      wire [4:0]           reserve_up;
      wire [4:0]           reserve_next;
      wire [7:0]           ordinary_down;
      wire [7:0]           ordinary_up;
      wire [7:0]           ordinary_next;
      wire                 reserve_return;
      wire                 ordinary_return;
      wire                 ordinary_charge;
      reg  [4:0]           reserve_count;
      reg  [7:0]           ordinary_count;
      reg                  reserve_left;
      reg                  ordinary_left;
      wire                 reserve_left_next;
      wire                 ordinary_left_next;
      reg  [1:0]           last_lane;
      reg                  link_valid;
      reg  [WORD_BITS-1:0] link_word;
      reg                  link_class;
      reg  [3:0]           rotated;
      reg  [3:0]           rotated_grant;


      // Lane L reaches slice k through queue L * 8 + k[0] * 4 + k[2:1].
      assign request[0] = valid0[0 + BASE] && (ordinary_left || (reserve_left && head_oldest[0 + BASE]));
      assign request[1] = valid0[8 + BASE] && (ordinary_left || (reserve_left && head_oldest[8 + BASE]));
      assign request[2] = valid0[16 + BASE] && (ordinary_left || (reserve_left && head_oldest[16 + BASE]));
      assign request[3] = valid0[24 + BASE] && (ordinary_left || (reserve_left && head_oldest[24 + BASE]));
      assign oldest[0] = request[0] && head_oldest[0 + BASE];
      assign oldest[1] = request[1] && head_oldest[8 + BASE];
      assign oldest[2] = request[2] && head_oldest[16 + BASE];
      assign oldest[3] = request[3] && head_oldest[24 + BASE];
      assign any_oldest = oldest != 4'd0;

      // Round robin from the lane after the last one granted
      always @* begin
        case (last_lane)
          2'd0: rotated = {request[0], request[3:1]};
          2'd1: rotated = {request[1:0], request[3:2]};
          2'd2: rotated = {request[2:0], request[3]};
          default: rotated = request;
        endcase
        rotated_grant = rotated & (~rotated + 4'd1);
        case (last_lane)
          2'd0: turn = {rotated_grant[2:0], rotated_grant[3]};
          2'd1: turn = {rotated_grant[1:0], rotated_grant[3:2]};
          2'd2: turn = {rotated_grant[0], rotated_grant[3:1]};
          default: turn = rotated_grant;
        endcase
      end

      // Only one lane carries the pointer's patch, so at most one head is oldest.
      assign grant = any_oldest ? oldest : turn;
      assign granted = request != 4'd0;
      assign reserve_charge = any_oldest && reserve_left;
      assign granted_lane = {grant[3] || grant[2], grant[3] || grant[1]};

      assign pop[0 + BASE] = grant[0];
      assign pop[8 + BASE] = grant[1];
      assign pop[16 + BASE] = grant[2];
      assign pop[24 + BASE] = grant[3];

      assign chosen = ({WORD_BITS{grant[0]}} & word0[0 + BASE])
                    | ({WORD_BITS{grant[1]}} & word0[8 + BASE])
                    | ({WORD_BITS{grant[2]}} & word0[16 + BASE])
                    | ({WORD_BITS{grant[3]}} & word0[24 + BASE]);

      // Credit counts
      // Both steps are formed ahead, so the late charge only selects.
      assign reserve_down = reserve_count - 5'd1;
      assign reserve_up = reserve_count + 5'd1;
      assign ordinary_down = ordinary_count - 8'd1;
      assign ordinary_up = ordinary_count + 8'd1;
      assign reserve_return = credit_valid[k] && credit_class[k];
      assign ordinary_return = credit_valid[k] && !credit_class[k];
      assign ordinary_charge = granted && !reserve_charge;
      assign reserve_next = reserve_charge == reserve_return ? reserve_count
                          : reserve_charge ? reserve_down
                          : reserve_up;
      assign ordinary_next = ordinary_charge == ordinary_return ? ordinary_count
                           : ordinary_charge ? ordinary_down
                           : ordinary_up;
      // The non-zero flags are kept beside the counts to keep a zero test off
      // the request path.
      assign reserve_left_next = reserve_charge == reserve_return ? reserve_left
                               : reserve_charge ? reserve_count != 5'd1
                               : 1'b1;
      assign ordinary_left_next = ordinary_charge == ordinary_return ? ordinary_left
                                : ordinary_charge ? ordinary_count != 8'd1
                                : 1'b1;
      assign count_load = rst || granted || credit_valid[k];

      clock_gate u_count_gate (
        .clk         (clk),
        .enable      (count_load),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
      );

      always @(posedge count_clk) begin
        if (rst) begin
          reserve_count <= RESERVE_CREDITS;
          ordinary_count <= ORDINARY_CREDITS;
          reserve_left <= 1'b1;
          ordinary_left <= 1'b1;
          last_lane <= 2'd3;
        end else begin
          reserve_count <= reserve_next;
          ordinary_count <= ordinary_next;
          reserve_left <= reserve_left_next;
          ordinary_left <= ordinary_left_next;
          if (granted)
            last_lane <= granted_lane;
        end
      end

      // First link register
      clock_gate u_link_gate (
        .clk         (clk),
        .enable      (granted),
        .test_enable (scan_en),
        .gated_clk   (link_clk)
      );

      always @(posedge link_clk) begin
        link_word <= chosen;
        link_class <= reserve_charge;
      end

      always @(posedge clk) begin
        if (rst)
          link_valid <= 1'b0;
        else
          link_valid <= granted;
      end

      assign entry_valid[k] = link_valid;
      assign entry_data[64 * k +: 64] = {2'b00, link_word[61:0]};
      assign entry_tile[8 * k +: 8] = link_word[69:62];
      assign entry_class[k] = link_class;

      credits_in_range: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
        reserve_count <= RESERVE_CREDITS && ordinary_count <= ORDINARY_CREDITS)
        else $error("slice %0d credits out of range: reserve %0d ordinary %0d", k, reserve_count, ordinary_count);

      left_flags: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
        reserve_left == (reserve_count != 5'd0) && ordinary_left == (ordinary_count != 8'd0))
        else $error("slice %0d credit flags disagree with the counts", k);

      charge_has_credit: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
        granted |-> (reserve_charge ? reserve_left : ordinary_left))
        else $error("slice %0d charged a class with no credit left", k);

      credits_home: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
        quiescent |-> reserve_count == RESERVE_CREDITS && ordinary_count == ORDINARY_CREDITS)
        else $error("slice %0d idle with credits away: reserve %0d ordinary %0d", k, reserve_count, ordinary_count);

      one_oldest: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
        (oldest & (oldest - 4'd1)) == 4'd0)
        else $error("slice %0d has heads of the oldest patch from two lanes", k);
    end
  endgenerate

  // Pointer beside the first link stage
  // The pointer is registered on the same edge as the stage-1 entries, so
  // each value travels with the entries granted in the cycle it was current
  // and reaches the slice after every entry granted before it. The slice
  // therefore sees an entry charged to the reserve together with a pointer
  // equal to its patch.
  reg [15:0] link_pointer;

  always @(posedge clk) begin
    link_pointer <= retire_ptr;
  end

  assign link_retire_ptr = link_pointer;

  generate
    for (s = 0; s < 8; s = s + 1) begin : g_source_check
      localparam [31:0] PARITY = s % 2;

      source_parity: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
        source_valid[s] |-> source_slice[3 * s] == PARITY[0] && source_entry[64 * s + 63 -: 2] == 2'b00)
        else $error("source %0d offers a word for the wrong half", s);
    end
  endgenerate

endmodule
