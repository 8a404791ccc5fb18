// Tile records of a bin slice and the append pipeline in front of the bin
// cache. An operation reads its tile's record, and one cycle later updates it,
// writes it back and sends a command to the bin cache. A record that has not
// yet reached the register file is forwarded, so back-to-back appends to one
// tile see each other's count and row. The same pipeline serves record
// requests and the flush walk, and both register files are cleared after
// reset.
module tile_table (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire [2:0]  tile_chunks_log2,
  input  wire        append_valid,
  input  wire [63:0] append_entry,
  input  wire [7:0]  append_tile,
  output wire        append_take,
  input  wire        record_valid,
  input  wire [7:0]  record_tile,
  output wire        response_valid,
  output wire [9:0]  response_count,
  input  wire        flush_req,
  input  wire        upstream_idle,
  input  wire        cache_idle,
  output wire        flush_done,
  input  wire        spare_valid,
  input  wire [7:0]  spare_row,
  output wire        row_take,
  input  wire        flush_room,
  output wire        command_valid,
  output wire [1:0]  command_kind,
  output wire [7:0]  command_row,
  output wire [1:0]  command_bank,
  output wire [63:0] command_entry,
  output wire [7:0]  command_tile,
  output wire [6:0]  command_chunk,
  output wire [3:0]  command_keep,
  output wire        append_pulse,
  output wire        drop_pulse,
  output reg         ready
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

  localparam OP_APPEND = 2'd0;
  localparam OP_RECORD = 2'd1;
  localparam OP_FLUSH  = 2'd2;

  localparam KIND_WRITE    = 2'd0;
  localparam KIND_COMPLETE = 2'd1;
  localparam KIND_FLUSH    = 2'd2;

  localparam FLUSH_IDLE = 2'd0;
  localparam FLUSH_WALK = 2'd1;
  localparam FLUSH_WAIT = 2'd2;
  localparam FLUSH_DONE = 2'd3;

  // Clearing after reset

  reg [6:0] clear_index;

  always @(posedge clk) begin
    if (rst) begin
      clear_index <= 7'd0;
      ready <= 1'b0;
    end else if (~ready) begin
      clear_index <= clear_index + 7'd1;
      ready <= clear_index == 7'd127;
    end
  end

  // Ring size as a mask of the count bits that mark a full bin
  reg [9:0] full_mask;

  always @(posedge clk)
    full_mask <= ~((10'd4 << tile_chunks_log2) - 10'd1);

  // Issue

  reg  [1:0]  flush_state;
  reg  [7:0]  walk_tile;
  wire        walking;
  wire        stall;
  wire        advance;
  wire        issue_record;
  wire        issue_walk;
  wire        issue_append;
  wire        issue;
  wire [7:0]  issue_tile;
  wire [1:0]  issue_op;

  assign walking = flush_state == FLUSH_WALK;
  assign advance = ~stall;
  assign issue_record = ready & record_valid;
  assign issue_walk = ready & walking & ~record_valid;
  assign issue_append = ready & ~walking & ~record_valid & append_valid;
  assign issue = advance & (issue_record | issue_walk | issue_append);
  assign append_take = advance & issue_append;
  assign issue_tile = record_valid ? record_tile : (walking ? walk_tile : append_tile);
  assign issue_op = record_valid ? OP_RECORD : (walking ? OP_FLUSH : OP_APPEND);

  // Stage A1: record read

  reg         a1_valid;
  reg  [1:0]  a1_op;
  reg  [7:0]  a1_tile;
  reg  [63:0] a1_entry;
  wire        a1_clock;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] record_data0;
  wire [63:0] record_data1;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk) begin
    if (rst)
      a1_valid <= 1'b0;
    else if (advance)
      a1_valid <= issue;
  end

  clock_gate u_a1_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (a1_clock)
  );

  always @(posedge a1_clock) begin
    a1_op <= issue_op;
    a1_tile <= issue_tile;
    a1_entry <= append_entry;
  end

  // Stage A2: update and write back

  reg         a2_valid;
  reg  [1:0]  a2_op;
  reg  [7:0]  a2_tile;
  reg  [63:0] a2_entry;
  reg  [18:0] a2_record;
  wire        a2_clock;
  wire [18:0] new_record;
  wire [18:0] stored_record;
  wire [18:0] a1_record;
  wire        write_back;

  reg         last_valid;
  reg  [7:0]  last_tile;
  reg  [18:0] last_record;
  wire        last_clock;

  // Forwarding: the record being written this cycle, else the one written
  // in the cycle of this operation's read, which the read did not see yet.
  assign stored_record = a1_tile[0] ? record_data1[18:0] : record_data0[18:0];
  assign a1_record = (a2_valid & (a2_tile == a1_tile)) ? new_record :
                     ((last_valid & (last_tile == a1_tile)) ? last_record : stored_record);

  always @(posedge clk) begin
    if (rst)
      a2_valid <= 1'b0;
    else if (advance)
      a2_valid <= a1_valid;
  end

  clock_gate u_a2_gate (
    .clk         (clk),
    .enable      (advance & a1_valid),
    .test_enable (scan_en),
    .gated_clk   (a2_clock)
  );

  always @(posedge a2_clock) begin
    a2_op <= a1_op;
    a2_tile <= a1_tile;
    a2_entry <= a1_entry;
    a2_record <= a1_record;
  end

  wire [9:0] count;
  wire [7:0] row;
  wire       open;
  wire       full;
  wire       append_op;
  wire       append_ok;
  wire       chunk_complete;
  wire       flush_op;
  wire       flush_spill;
  wire       record_op;
  wire [7:0] append_row;
  wire [9:0] count_plus_one;

  assign count = a2_record[9:0];
  assign row = a2_record[17:10];
  assign open = a2_record[18];
  assign full = |(count & full_mask);
  assign append_op = a2_valid & (a2_op == OP_APPEND);
  assign append_ok = append_op & ~full;
  assign chunk_complete = count[1:0] == 2'd3;
  assign flush_op = a2_valid & (a2_op == OP_FLUSH);
  assign flush_spill = flush_op & open;
  assign record_op = a2_valid & (a2_op == OP_RECORD);
  assign append_row = open ? row : spare_row;
  assign count_plus_one = count + 10'd1;

  // An append stalls only when its tile needs a row and none is free; a
  // flush stalls for room in the spill buffer.
  assign stall = (append_ok & ~open & ~spare_valid) | (flush_spill & ~flush_room);

  assign new_record = append_ok ? {~chunk_complete, append_row, count_plus_one} :
                      (record_op ? 19'd0 :
                      (flush_op ? {1'b0, row, count} : a2_record));

  assign write_back = a2_valid & advance;
  assign row_take = append_ok & ~open & spare_valid;

  always @(posedge clk) begin
    if (rst)
      last_valid <= 1'b0;
    else if (write_back)
      last_valid <= 1'b1;
  end

  clock_gate u_last_gate (
    .clk         (clk),
    .enable      (write_back),
    .test_enable (scan_en),
    .gated_clk   (last_clock)
  );

  always @(posedge last_clock) begin
    last_tile <= a2_tile;
    last_record <= new_record;
  end

  // Record files: tile t in file t[0] at word t[7:1]

  wire [63:0] write_word;
  wire [6:0]  write_addr;

  assign write_word = ready ? {45'd0, new_record} : 64'd0;
  assign write_addr = ready ? a2_tile[7:1] : clear_index;

  sram_1r1w_128x64 u_record0 (
    .clk          (clk),
    .read_enable  (issue & ~issue_tile[0]),
    .read_addr    (issue_tile[7:1]),
    .read_data    (record_data0),
    .write_enable (~ready | (write_back & ~a2_tile[0])),
    .write_addr   (write_addr),
    .write_data   (write_word)
  );

  sram_1r1w_128x64 u_record1 (
    .clk          (clk),
    .read_enable  (issue & issue_tile[0]),
    .read_addr    (issue_tile[7:1]),
    .read_data    (record_data1),
    .write_enable (~ready | (write_back & a2_tile[0])),
    .write_addr   (write_addr),
    .write_data   (write_word)
  );

  // Bin cache command

  assign command_valid = write_back & (append_ok | flush_spill);
  assign command_kind = flush_op ? KIND_FLUSH : (chunk_complete ? KIND_COMPLETE : KIND_WRITE);
  assign command_row = append_row;
  assign command_bank = count[1:0];
  assign command_entry = a2_entry;
  assign command_tile = a2_tile;
  assign command_chunk = count[8:2];
  assign command_keep = {1'b0, count[1:0] == 2'd3, count[1], |count[1:0]};

  assign append_pulse = write_back & append_ok;
  assign drop_pulse = write_back & append_op & full;
  assign response_valid = write_back & record_op;
  assign response_count = count;

  // Flush walk

  wire pipeline_idle;

  assign pipeline_idle = ~a1_valid & ~a2_valid;

  always @(posedge clk) begin
    if (rst) begin
      flush_state <= FLUSH_IDLE;
      walk_tile <= 8'd0;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          walk_tile <= 8'd0;
          if (flush_req & ready & upstream_idle & cache_idle & pipeline_idle)
            flush_state <= FLUSH_WALK;
        end
        FLUSH_WALK: begin
          if (issue_walk & advance) begin
            walk_tile <= walk_tile + 8'd1;
            if (walk_tile == 8'd255)
              flush_state <= FLUSH_WAIT;
          end
        end
        FLUSH_WAIT: begin
          if (pipeline_idle & cache_idle)
            flush_state <= FLUSH_DONE;
        end
        default: begin
          if (~flush_req)
            flush_state <= FLUSH_IDLE;
        end
      endcase
    end
  end

  assign flush_done = (flush_state == FLUSH_DONE) & flush_req;

  // Back-to-back appends to one tile: the second one sees the count and row
  // that the first one wrote in the cycle before.
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    write_back && a1_valid && (a1_tile == a2_tile) |=> a2_record == $past(new_record));
  // Record requests arrive only while the pipeline can take them.
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    record_valid |-> ready && advance);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    append_ok && !open |-> count[1:0] == 2'd0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    record_op |-> !open);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    append_valid |-> ready);

endmodule
