// Reorder stage of a bin slice. An entry of the oldest open patch passes
// straight on while the release list is empty; any other entry waits in one
// of 256 slots, linked onto its patch's list or onto the release list. When
// the retire pointer reaches a patch, its list is spliced onto the release
// list, which feeds the append path ahead of new arrivals, and each entry
// returns its credit as it leaves.
`include "sorter_config.vh"

module reorder_stage #(
  parameter REORDER_WINDOW = `SORTER_REORDER_WINDOW
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        entry_valid,
  input  wire [61:0] entry_data,
  input  wire [7:0]  entry_tile,
  input  wire        entry_class,
  input  wire [15:0] retire_ptr,
  output wire        out_valid,
  output wire [63:0] out_data,
  output wire [7:0]  out_tile,
  input  wire        out_take,
  output wire        credit_valid,
  output wire        credit_class,
  output wire        idle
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

  localparam LIST_BITS = $clog2(REORDER_WINDOW);
  localparam integer LAST_LIST = REORDER_WINDOW - 1;
  localparam integer WINDOW_VALUE = REORDER_WINDOW;
  localparam [7:0] WINDOW = WINDOW_VALUE[7:0];
  localparam QUEUE_DEPTH = 4;

  genvar i;

  // Stage 1: distance to the pointer, pointer steps

  wire [15:0] entry_patch;
  wire [15:0] distance;
  wire [15:0] pointer_plus_one;
  wire        s1_clock;

  reg         s1_valid;
  reg  [61:0] s1_data;
  reg  [7:0]  s1_tile;
  reg         s1_class;
  reg  [6:0]  s1_distance;
  reg         s1_oldest;
  reg  [15:0] s1_pointer;
  reg         s1_step;
  reg         s1_jump;

  assign entry_patch = entry_data[61:46];
  assign distance = entry_patch - retire_ptr;
  assign pointer_plus_one = s1_pointer + 16'd1;

  always @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_pointer <= 16'd0;
      s1_step <= 1'b0;
      s1_jump <= 1'b0;
    end else begin
      s1_valid <= entry_valid;
      s1_pointer <= retire_ptr;
      s1_step <= retire_ptr == pointer_plus_one;
      s1_jump <= (retire_ptr != s1_pointer) & (retire_ptr != pointer_plus_one);
    end
  end

  clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (entry_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clock)
  );

  always @(posedge s1_clock) begin
    s1_data <= entry_data;
    s1_tile <= entry_tile;
    s1_class <= entry_class;
    s1_distance <= distance[6:0];
    s1_oldest <= distance == 16'd0;
  end

  // Stage 2: list index from the patch counter

  reg  [LIST_BITS-1:0] base;
  wire [LIST_BITS-1:0] base_plus_one;
  wire [LIST_BITS-1:0] base_next;
  wire [7:0]           list_sum;
  wire [LIST_BITS-1:0] list_wrapped;
  wire [LIST_BITS-1:0] entry_list;
  wire                 s2_clock;

  reg                  s2_valid;
  reg  [61:0]          s2_data;
  reg  [7:0]           s2_tile;
  reg                  s2_class;
  reg                  s2_oldest;
  reg  [LIST_BITS-1:0] s2_list;
  reg                  s2_step;
  reg  [LIST_BITS-1:0] s2_splice_list;

  assign base_plus_one = (base == LAST_LIST[LIST_BITS-1:0]) ? {LIST_BITS{1'b0}} : base + 1'b1;
  assign base_next = s1_step ? base_plus_one : base;
  assign list_sum = {{(8-LIST_BITS){1'b0}}, base_next} + {1'b0, s1_distance};
  assign list_wrapped = list_sum[LIST_BITS-1:0] - WINDOW[LIST_BITS-1:0];
  assign entry_list = (list_sum >= WINDOW) ? list_wrapped : list_sum[LIST_BITS-1:0];

  // On a jump of the pointer (START after reset) every list is empty, so
  // the counter simply stays where it is.
  always @(posedge clk) begin
    if (rst) begin
      base <= {LIST_BITS{1'b0}};
      s2_valid <= 1'b0;
      s2_step <= 1'b0;
      s2_splice_list <= {LIST_BITS{1'b0}};
    end else begin
      base <= base_next;
      s2_valid <= s1_valid;
      s2_step <= s1_step;
      s2_splice_list <= base_plus_one;
    end
  end

  clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clock)
  );

  always @(posedge s2_clock) begin
    s2_data <= s1_data;
    s2_tile <= s1_tile;
    s2_class <= s1_class;
    s2_oldest <= s1_oldest;
    s2_list <= entry_list;
  end

  // Stage 3: list reads. Both lists that stage 4 will use are read here,
  // with stage 4's update of this cycle forwarded, so that no list read sits
  // in front of the link clock gates. A young entry at distance
  // REORDER_WINDOW - 1 can map to the slot that stage 4 splices and frees in
  // this cycle, so that clear is forwarded too.

  reg  [REORDER_WINDOW-1:0] list_nonempty;
  wire [REORDER_WINDOW-1:0] list_set;
  wire [REORDER_WINDOW-1:0] list_clear;
  wire [7:0]                list_head [0:REORDER_WINDOW-1];
  wire [7:0]                list_tail [0:REORDER_WINDOW-1];
  wire                      slot_available;
  wire [7:0]                new_slot;

  wire                      young_appended;
  wire                      young_cleared;
  wire                      splice_appended;
  wire                      s3_clock;

  reg                       s3_valid;
  reg  [61:0]               s3_data;
  reg  [7:0]                s3_tile;
  reg                       s3_class;
  reg                       s3_oldest;
  reg  [LIST_BITS-1:0]      s3_list;
  reg                       s3_young_nonempty;
  reg  [7:0]                s3_young_tail;
  reg                       s3_step;
  reg  [LIST_BITS-1:0]      s3_splice_list;
  reg                       s3_splice_nonempty;
  reg  [7:0]                s3_splice_head;
  reg  [7:0]                s3_splice_tail;

  assign young_appended = s3_valid & ~s3_oldest & (s3_list == s2_list);
  assign young_cleared = s3_step & (s3_splice_list == s2_list);
  assign splice_appended = s3_valid & ~s3_oldest & (s3_list == s2_splice_list);

  always @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s3_step <= 1'b0;
      s3_splice_list <= {LIST_BITS{1'b0}};
      s3_splice_nonempty <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_step <= s2_step;
      s3_splice_list <= s2_splice_list;
      s3_splice_nonempty <= s2_step & (list_nonempty[s2_splice_list] | splice_appended);
    end
  end

  always @(posedge clk) begin
    s3_splice_head <= list_nonempty[s2_splice_list] ? list_head[s2_splice_list] : new_slot;
    s3_splice_tail <= splice_appended ? new_slot : list_tail[s2_splice_list];
  end

  clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clock)
  );

  always @(posedge s3_clock) begin
    s3_data <= s2_data;
    s3_tile <= s2_tile;
    s3_class <= s2_class;
    s3_oldest <= s2_oldest;
    s3_list <= s2_list;
    s3_young_nonempty <= (list_nonempty[s2_list] & ~young_cleared) | young_appended;
    s3_young_tail <= young_appended ? new_slot : list_tail[s2_list];
  end

  // Stage 4: list update

  reg                       release_valid;
  reg  [7:0]                release_head;
  reg  [7:0]                release_tail;

  wire [7:0]                slot_link [0:255];
  wire [7:0]                slot_tile [0:255];
  reg  [8:0]                held_count;

  wire                      out_ready;

  wire                      pop;
  wire                      straight;
  wire                      store;
  wire                      store_release;
  wire                      store_young;
  wire                      rest_valid;
  wire [7:0]                rest_head;
  wire                      spliced_valid;
  wire [7:0]                spliced_head;
  wire [7:0]                spliced_tail;
  wire                      splice_link_write;
  wire                      entry_link_write;
  wire [7:0]                entry_link_slot;

  // pop the release list, then splice, then take the arriving entry
  assign pop = release_valid & out_ready;
  assign straight = s3_valid & s3_oldest & ~release_valid & ~s3_splice_nonempty & out_ready;
  assign store = s3_valid & ~straight;
  assign store_release = store & s3_oldest;
  assign store_young = store & ~s3_oldest;

  assign rest_valid = release_valid & ~(pop & (release_head == release_tail));
  assign rest_head = pop ? slot_link[release_head] : release_head;

  assign spliced_valid = rest_valid | s3_splice_nonempty;
  assign spliced_head = rest_valid ? rest_head : s3_splice_head;
  assign spliced_tail = s3_splice_nonempty ? s3_splice_tail : release_tail;

  assign splice_link_write = s3_splice_nonempty & rest_valid;
  assign entry_link_write = (store_release & spliced_valid) | (store_young & s3_young_nonempty);
  assign entry_link_slot = s3_oldest ? spliced_tail : s3_young_tail;

  always @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
      held_count <= 9'd0;
    end else begin
      release_valid <= spliced_valid | store_release;
      held_count <= held_count + {8'd0, store} - {8'd0, pop};
    end
  end

  always @(posedge clk) begin
    release_head <= spliced_valid ? spliced_head : new_slot;
    release_tail <= store_release ? new_slot : spliced_tail;
  end

  // per-patch lists
  generate
    for (i = 0; i < REORDER_WINDOW; i = i + 1) begin : patch_list
      reg  [7:0] head;
      reg  [7:0] tail;
      wire       head_clock;
      wire       tail_clock;

      assign list_set[i] = store_young & (s3_list == i);
      assign list_clear[i] = s3_step & (s3_splice_list == i);

      clock_gate u_head_gate (
        .clk         (clk),
        .enable      (list_set[i] & ~list_nonempty[i]),
        .test_enable (scan_en),
        .gated_clk   (head_clock)
      );

      clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (list_set[i]),
        .test_enable (scan_en),
        .gated_clk   (tail_clock)
      );

      always @(posedge head_clock)
        head <= new_slot;

      always @(posedge tail_clock)
        tail <= new_slot;

      assign list_head[i] = head;
      assign list_tail[i] = tail;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst)
      list_nonempty <= {REORDER_WINDOW{1'b0}};
    else
      list_nonempty <= (list_nonempty & ~list_clear) | list_set;
  end

  // slot links and tiles
  generate
    for (i = 0; i < 256; i = i + 1) begin : slot
      reg  [7:0] link;
      reg  [7:0] tile;
      wire       splice_here;
      wire       entry_here;
      wire       link_clock;
      wire       tile_clock;

      assign splice_here = splice_link_write & (release_tail == i);
      assign entry_here = entry_link_write & (entry_link_slot == i);

      clock_gate u_link_gate (
        .clk         (clk),
        .enable      (splice_here | entry_here),
        .test_enable (scan_en),
        .gated_clk   (link_clock)
      );

      clock_gate u_tile_gate (
        .clk         (clk),
        .enable      (store & (new_slot == i)),
        .test_enable (scan_en),
        .gated_clk   (tile_clock)
      );

      always @(posedge link_clock)
        link <= splice_here ? s3_splice_head : new_slot;

      always @(posedge tile_clock)
        tile <= s3_tile;

      assign slot_link[i] = link;
      assign slot_tile[i] = tile;
    end
  endgenerate

  // free slots
  /* verilator lint_off PINCONNECTEMPTY */
  index_pool #(
    .RESET_FULL (1)
  ) u_slot_pool (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .add0_valid   (pop),
    .add0_index   (release_head),
    .add1_valid   (1'b0),
    .add1_index   (8'd0),
    .take         (store),
    .staged_valid (slot_available),
    .staged_index (new_slot),
    .empty        ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Held entries keep their credit class in reserved bit 62, which leaves
  // the stage as zero.
  wire [63:0] store_word;
  wire [63:0] store_data0;
  wire [63:0] store_data1;

  assign store_word = {1'b0, s3_class, s3_data};

  sram_1r1w_128x64 u_store0 (
    .clk          (clk),
    .read_enable  (pop & ~release_head[0]),
    .read_addr    (release_head[7:1]),
    .read_data    (store_data0),
    .write_enable (store & ~new_slot[0]),
    .write_addr   (new_slot[7:1]),
    .write_data   (store_word)
  );

  sram_1r1w_128x64 u_store1 (
    .clk          (clk),
    .read_enable  (pop & release_head[0]),
    .read_addr    (release_head[7:1]),
    .read_data    (store_data1),
    .write_enable (store & new_slot[0]),
    .write_addr   (new_slot[7:1]),
    .write_data   (store_word)
  );

  // Stage 5: leaving entries and their credits

  reg         s5_valid;
  reg         s5_stored;
  reg         s5_file;
  reg  [61:0] s5_data;
  reg  [7:0]  s5_tile;
  reg         s5_class;
  wire        s5_clock;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] s5_word;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [63:0] leaving_data;

  always @(posedge clk) begin
    if (rst)
      s5_valid <= 1'b0;
    else
      s5_valid <= pop | straight;
  end

  clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (pop | straight),
    .test_enable (scan_en),
    .gated_clk   (s5_clock)
  );

  always @(posedge s5_clock) begin
    s5_stored <= pop;
    s5_file <= release_head[0];
    s5_data <= s3_data;
    s5_tile <= pop ? slot_tile[release_head] : s3_tile;
    s5_class <= s3_class;
  end

  assign s5_word = s5_file ? store_data1 : store_data0;
  assign leaving_data = {2'b00, s5_stored ? s5_word[61:0] : s5_data};
  assign credit_valid = s5_valid;
  assign credit_class = s5_stored ? s5_word[62] : s5_class;

  // Output queue. The stage sends only while the queue and stage 5 together
  // hold fewer than QUEUE_DEPTH entries, so no ready crosses stage 5.
  reg  [2:0]  queue_used;
  reg  [2:0]  queue_write;
  reg  [2:0]  queue_read;
  wire [63:0] queue_data [0:QUEUE_DEPTH-1];
  wire [7:0]  queue_tile [0:QUEUE_DEPTH-1];

  assign out_ready = queue_used != QUEUE_DEPTH;

  always @(posedge clk) begin
    if (rst) begin
      queue_used <= 3'd0;
      queue_write <= 3'd0;
      queue_read <= 3'd0;
    end else begin
      queue_used <= queue_used + {2'd0, pop | straight} - {2'd0, out_take};
      queue_write <= queue_write + {2'd0, s5_valid};
      queue_read <= queue_read + {2'd0, out_take};
    end
  end

  generate
    for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin : queue
      reg  [63:0] data;
      reg  [7:0]  tile;
      wire        queue_clock;

      clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (s5_valid & (queue_write[1:0] == i)),
        .test_enable (scan_en),
        .gated_clk   (queue_clock)
      );

      always @(posedge queue_clock) begin
        data <= leaving_data;
        tile <= s5_tile;
      end

      assign queue_data[i] = data;
      assign queue_tile[i] = tile;
    end
  endgenerate

  assign out_valid = queue_write != queue_read;
  assign out_data = queue_data[queue_read[1:0]];
  assign out_tile = queue_tile[queue_read[1:0]];

  assign idle = ~entry_valid & ~s1_valid & ~s2_valid & ~s3_valid & ~s5_valid & ~out_valid & (held_count == 9'd0);

  // The store never overflows: the credits cover every slot.
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    store |-> slot_available);
  // A credit goes back once per entry, so a slot leaves only while held.
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    pop |-> held_count != 9'd0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    held_count <= 9'd256);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    entry_valid |-> distance < {8'd0, WINDOW});
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    s1_jump |-> list_nonempty == {REORDER_WINDOW{1'b0}});
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    splice_link_write && entry_link_write |-> release_tail != entry_link_slot);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    out_take |-> out_valid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    young_cleared && s2_valid && !s2_oldest |-> !young_appended);

endmodule
