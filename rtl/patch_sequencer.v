// Patch completion table and the retire pointer
//
// Each lane's patch-end marks wait in a small queue. The oldest mark of a
// lane is complete once no head of that lane's eight crossbar queues holds
// its patch, because a lane's entries leave every queue in patch order. A
// complete mark sets its patch's bit in a table indexed by the patch's low
// seven bits, and the pointer steps over a set bit each cycle and clears it.
//
// The heads are registered here on their way from the crossbar, which
// stands up to 250 um away, so the test reads the heads of the cycle before.
// A mark reaches its queue on the edge on which its patch's last entries
// reach the crossbar's queues, so the heads registered on that same edge do
// not show those entries yet: a mark is not tested in the cycle after it
// was written. From the next cycle on, the registered heads were taken with
// every entry of its patch in the queues, and a head that has moved on from
// the patch stays past it, so the test can only be a cycle late, never early.
`include "sorter_config.vh"

module patch_sequencer #(
  parameter REORDER_WINDOW = `SORTER_REORDER_WINDOW
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  // patch-end marks, index lane
  input  wire [3:0]   mark_valid,
  output wire [3:0]   mark_ready,
  input  wire [63:0]  mark_patch,     // 16 bits each

  // crossbar queue heads, index lane * 8 + parity * 4 + slice[2:1]
  input  wire [31:0]  head_valid,
  input  wire [223:0] head_patch,     // 7 bits each

  // START
  input  wire         start_valid,    // pulse: load the pointer
  input  wire [15:0]  start_patch,

  output wire [15:0]  retire_ptr      // register, oldest patch not yet retired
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

  genvar l;
  genvar e;

  reg  [31:0]  heads_valid;
  reg  [223:0] heads_patch;
  reg  [15:0]  pointer;
  reg  [127:0] done;
  wire [127:0] lane_set [0:3];
  wire [127:0] set;
  wire [127:0] clear;
  wire         advance;
  wire         pointer_load;
  wire         pointer_clk;

  // Heads a cycle late, registered beside the mark queues
  always @(posedge clk) begin
    heads_valid <= head_valid;
    heads_patch <= head_patch;
  end

  // Mark queues
  generate
    for (l = 0; l < 4; l = l + 1) begin : g_lane
      wire [27:0] slots;
      reg  [1:0] write_index;
      reg  [1:0] read_index;
      reg  [2:0] count;
      wire       push;
      wire       pop;
      wire [6:0] oldest;
      wire [7:0] match;
      wire       complete;
      reg        done_valid;
      reg  [6:0] done_slot;

      assign mark_ready[l] = !count[2];
      assign push = mark_valid[l] && !count[2];

      for (e = 0; e < 4; e = e + 1) begin : g_slot
        reg  [6:0] slot;
        wire       slot_clk;

        clock_gate u_slot_gate (
          .clk         (clk),
          .enable      (push && write_index == e),
          .test_enable (scan_en),
          .gated_clk   (slot_clk)
        );

        always @(posedge slot_clk) begin
          slot <= mark_patch[16 * l +: 7];
        end

        assign slots[7 * e +: 7] = slot;
      end

      assign oldest = slots[7 * read_index +: 7];

      // Completion
      for (e = 0; e < 8; e = e + 1) begin : g_head
        assign match[e] = heads_valid[8 * l + e] && heads_patch[7 * (8 * l + e) +: 7] == oldest;
      end

      // The mark written on the last edge is not tested yet (see above).
      reg       fresh;
      reg [1:0] fresh_slot;

      always @(posedge clk) begin
        fresh_slot <= write_index;
        if (rst)
          fresh <= 1'b0;
        else
          fresh <= push;
      end

      assign complete = count != 3'd0 && match == 8'd0 && !(fresh && read_index == fresh_slot);
      assign pop = complete;

      // The table bit is set a cycle after the mark leaves its queue, which
      // keeps the 128-way decode off the completion test.
      always @(posedge clk) begin
        done_slot <= oldest;
      end

      always @(posedge clk) begin
        if (rst)
          done_valid <= 1'b0;
        else
          done_valid <= complete;
      end

      assign lane_set[l] = done_valid ? 128'd1 << done_slot : 128'd0;

      always @(posedge clk) begin
        if (rst) begin
          write_index <= 2'd0;
          read_index <= 2'd0;
          count <= 3'd0;
        end else begin
          write_index <= write_index + {1'b0, push};
          read_index <= read_index + {1'b0, pop};
          count <= count + {2'd0, push} - {2'd0, pop};
        end
      end

      wire [15:0] mark_distance;

      assign mark_distance = mark_patch[16 * l +: 16] - pointer;

      mark_inside_window: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
        push |-> mark_distance < REORDER_WINDOW)
        else $error("lane %0d marks patch %0d outside the window at pointer %0d", l, mark_patch[16 * l +: 16], pointer);
    end
  endgenerate

  // Completion table
  assign set = lane_set[0] | lane_set[1] | lane_set[2] | lane_set[3];
  assign advance = done[pointer[6:0]];
  assign clear = {127'd0, advance} << pointer[6:0];

  always @(posedge clk) begin
    if (rst)
      done <= 128'd0;
    else
      done <= (done & ~clear) | set;
  end

  // Retire pointer
  assign pointer_load = rst || start_valid || advance;

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pointer_load),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always @(posedge pointer_clk) begin
    if (rst)
      pointer <= 16'd0;
    else if (start_valid)
      pointer <= start_patch;
    else
      pointer <= pointer + 16'd1;
  end

  assign retire_ptr = pointer;

  // Checks
  wire [127:0] set_twice;

  assign set_twice = (lane_set[0] & (lane_set[1] | lane_set[2] | lane_set[3]))
                   | (lane_set[1] & (lane_set[2] | lane_set[3]))
                   | (lane_set[2] & lane_set[3]);

  set_once: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    (set & done) == 128'd0 && set_twice == 128'd0)
    else $error("a patch completed twice");

  start_when_empty: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    start_valid |-> done == 128'd0 && set == 128'd0)
    else $error("START with patches still completing");

endmodule
