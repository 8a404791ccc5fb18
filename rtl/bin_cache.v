// Bin cache of a slice: 256 chunk rows in four single-port banks, entry k of
// a chunk in bank k. A completed chunk normally bypasses bank 3: banks 0 to 2
// are read in that cycle, the chunk goes to the spill buffer with its last
// entry from the pipeline, and the row is free at once. With the spill buffer
// full the last entry is written and the row waits; a reader takes waiting
// rows one at a time and reads each bank in a cycle in which the append
// leaves that bank alone.
module bin_cache (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         command_valid,
  input  wire [1:0]   command_kind,
  input  wire [7:0]   command_row,
  input  wire [1:0]   command_bank,
  input  wire [63:0]  command_entry,
  input  wire [7:0]   command_tile,
  input  wire [6:0]   command_chunk,
  input  wire [3:0]   command_keep,
  input  wire         row_take,
  output wire         spare_valid,
  output wire [7:0]   spare_row,
  output wire         flush_room,
  input  wire         spill_credit,
  output wire         spill_valid,
  output wire [127:0] spill_data,
  output wire [7:0]   spill_tile,
  output wire [6:0]   spill_chunk,
  output wire [3:0]   spill_keep,
  output wire         spill_last,
  output wire         idle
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

  localparam KIND_WRITE    = 2'd0;
  localparam KIND_COMPLETE = 2'd1;
  localparam KIND_FLUSH    = 2'd2;

  genvar i;

  // Stage A3: bank commands

  reg         a3_valid;
  reg  [1:0]  a3_kind;
  reg  [7:0]  a3_row;
  reg  [1:0]  a3_bank;
  reg  [63:0] a3_entry;
  reg  [7:0]  a3_tile;
  reg  [6:0]  a3_chunk;
  reg  [3:0]  a3_keep;
  wire        a3_clock;

  always @(posedge clk) begin
    if (rst)
      a3_valid <= 1'b0;
    else
      a3_valid <= command_valid;
  end

  clock_gate u_a3_gate (
    .clk         (clk),
    .enable      (command_valid),
    .test_enable (scan_en),
    .gated_clk   (a3_clock)
  );

  always @(posedge a3_clock) begin
    a3_kind <= command_kind;
    a3_row <= command_row;
    a3_bank <= command_bank;
    a3_entry <= command_entry;
    a3_tile <= command_tile;
    a3_chunk <= command_chunk;
    a3_keep <= command_keep;
  end

  wire       a3_write;
  wire       a3_complete;
  wire       a3_flush;
  wire       append_granted;
  wire       append_slot;
  wire       bypass;
  wire       park;
  wire [1:0] slot_free;

  assign a3_write = a3_valid & (a3_kind == KIND_WRITE);
  assign a3_complete = a3_valid & (a3_kind == KIND_COMPLETE);
  assign a3_flush = a3_valid & (a3_kind == KIND_FLUSH);
  assign bypass = a3_complete & append_granted;
  assign park = a3_complete & ~append_granted;

  // A flush in A3 takes a slot this cycle, so the next one needs the other.
  assign flush_room = a3_flush ? (slot_free == 2'b11) : (|slot_free);

  // Waiting rows

  wire [14:0] row_meta_word [0:255];
  wire        waiting_valid;
  wire [7:0]  waiting_row;
  wire        waiting_empty;

  reg         reader_active;
  reg  [7:0]  reader_row;
  reg  [7:0]  reader_tile;
  reg  [6:0]  reader_chunk;
  reg         reader_slot;
  reg  [3:0]  reader_pending;
  wire        reader_granted;
  wire        reader_grant_slot;
  wire        pick;
  wire [3:0]  reader_read;
  wire        reader_finish;
  wire        reader_clock;
  wire [3:0]  bank_busy;
  wire [3:0]  bank_write;

  generate
    for (i = 0; i < 256; i = i + 1) begin : row
      reg  [14:0] meta;
      wire        meta_clock;

      clock_gate u_meta_gate (
        .clk         (clk),
        .enable      (park & (a3_row == i)),
        .test_enable (scan_en),
        .gated_clk   (meta_clock)
      );

      always @(posedge meta_clock)
        meta <= {a3_chunk, a3_tile};

      assign row_meta_word[i] = meta;
    end
  endgenerate

  index_pool #(
    .RESET_FULL (0)
  ) u_waiting_pool (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .add0_valid   (park),
    .add0_index   (a3_row),
    .add1_valid   (1'b0),
    .add1_index   (8'd0),
    .take         (pick),
    .staged_valid (waiting_valid),
    .staged_index (waiting_row),
    .empty        (waiting_empty)
  );

  // The tile and chunk of the staged waiting row are read over two cycles:
  // a 64:1 choice in each quarter of the rows, registered, then 4:1 at the
  // pick. A pick waits until the quarters belong to the staged row.
  reg  [14:0] quarter_meta [0:3];
  reg         quarter_fresh;
  wire        quarter_clock;

  clock_gate u_quarter_gate (
    .clk         (clk),
    .enable      (waiting_valid),
    .test_enable (scan_en),
    .gated_clk   (quarter_clock)
  );

  always @(posedge quarter_clock) begin
    quarter_meta[0] <= row_meta_word[{2'd0, waiting_row[5:0]}];
    quarter_meta[1] <= row_meta_word[{2'd1, waiting_row[5:0]}];
    quarter_meta[2] <= row_meta_word[{2'd2, waiting_row[5:0]}];
    quarter_meta[3] <= row_meta_word[{2'd3, waiting_row[5:0]}];
  end

  always @(posedge clk) begin
    if (rst)
      quarter_fresh <= 1'b0;
    else
      quarter_fresh <= waiting_valid & ~pick;
  end

  assign pick = ~reader_active & waiting_valid & quarter_fresh & reader_granted;

  // Bank use by the append path, and reads of the waiting row around it.
  // Entry 3 never comes as a plain write: it completes a chunk.
  assign bank_busy[0] = (a3_write & (a3_bank == 2'd0)) | bypass | a3_flush;
  assign bank_busy[1] = (a3_write & (a3_bank == 2'd1)) | bypass | a3_flush;
  assign bank_busy[2] = (a3_write & (a3_bank == 2'd2)) | bypass | a3_flush;
  assign bank_busy[3] = park | a3_flush;
  assign bank_write[0] = a3_write & (a3_bank == 2'd0);
  assign bank_write[1] = a3_write & (a3_bank == 2'd1);
  assign bank_write[2] = a3_write & (a3_bank == 2'd2);
  assign bank_write[3] = park;

  assign reader_read = {4{reader_active}} & reader_pending & ~bank_busy;
  assign reader_finish = reader_active & ((reader_pending & ~reader_read) == 4'b0000);

  always @(posedge clk) begin
    if (rst)
      reader_active <= 1'b0;
    else
      reader_active <= pick | (reader_active & ~reader_finish);
  end

  always @(posedge clk) begin
    if (pick)
      reader_pending <= 4'b1111;
    else
      reader_pending <= reader_pending & ~reader_read;
  end

  clock_gate u_reader_gate (
    .clk         (clk),
    .enable      (pick),
    .test_enable (scan_en),
    .gated_clk   (reader_clock)
  );

  always @(posedge reader_clock) begin
    reader_row <= waiting_row;
    reader_tile <= quarter_meta[waiting_row[7:6]][7:0];
    reader_chunk <= quarter_meta[waiting_row[7:6]][14:8];
    reader_slot <= reader_grant_slot;
  end

  // Free rows

  /* verilator lint_off PINCONNECTEMPTY */
  index_pool #(
    .RESET_FULL (1)
  ) u_row_pool (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .add0_valid   (bypass | a3_flush),
    .add0_index   (a3_row),
    .add1_valid   (reader_finish),
    .add1_index   (reader_row),
    .take         (row_take),
    .staged_valid (spare_valid),
    .staged_index (spare_row),
    .empty        ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Banks

  wire [255:0] bank_data;
  wire         spill_empty;

  generate
    for (i = 0; i < 4; i = i + 1) begin : bank
      sram_1rw_256x64 u_bank (
        .clk          (clk),
        .enable       (bank_busy[i] | reader_read[i]),
        .write_enable (bank_write[i]),
        .addr         (bank_busy[i] ? a3_row : reader_row),
        .write_data   (a3_entry),
        .read_data    (bank_data[64*i +: 64])
      );
    end
  endgenerate

  // Stage A4: bank data into the spill buffer

  reg  [3:0] a4_capture;
  reg  [3:0] a4_capture_slot;
  reg  [1:0] a4_complete;
  wire [3:0] capture_now;
  wire [1:0] complete_now;

  assign capture_now = ({4{a3_flush}} | {1'b0, {3{bypass}}} | reader_read);
  assign complete_now = ({append_slot, ~append_slot} & {2{bypass | a3_flush}}) |
                        ({reader_slot, ~reader_slot} & {2{reader_finish}});

  always @(posedge clk) begin
    if (rst) begin
      a4_capture <= 4'b0000;
      a4_complete <= 2'b00;
    end else begin
      a4_capture <= capture_now;
      a4_complete <= complete_now;
    end
  end

  always @(posedge clk) begin
    a4_capture_slot[0] <= bank_busy[0] ? append_slot : reader_slot;
    a4_capture_slot[1] <= bank_busy[1] ? append_slot : reader_slot;
    a4_capture_slot[2] <= bank_busy[2] ? append_slot : reader_slot;
    a4_capture_slot[3] <= bank_busy[3] ? append_slot : reader_slot;
  end

  spill_buffer u_spill_buffer (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .append_claim      (a3_complete | a3_flush),
    .append_granted    (append_granted),
    .append_slot       (append_slot),
    .reader_claim      (~reader_active & waiting_valid & quarter_fresh),
    .reader_granted    (reader_granted),
    .reader_slot       (reader_grant_slot),
    .entry_write       (bypass),
    .entry_slot        (append_slot),
    .entry_data        (a3_entry),
    .capture           (a4_capture),
    .capture_slot      (a4_capture_slot),
    .capture_data      (bank_data),
    .append_meta_write (bypass | a3_flush),
    .append_tile       (a3_tile),
    .append_chunk      (a3_chunk),
    .append_keep       (bypass ? 4'b1111 : a3_keep),
    .reader_meta_write (reader_finish),
    .reader_meta_slot  (reader_slot),
    .reader_tile       (reader_tile),
    .reader_chunk      (reader_chunk),
    .complete          (a4_complete),
    .slot_free         (slot_free),
    .spill_credit      (spill_credit),
    .spill_valid       (spill_valid),
    .spill_data        (spill_data),
    .spill_tile        (spill_tile),
    .spill_chunk       (spill_chunk),
    .spill_keep        (spill_keep),
    .spill_last        (spill_last),
    .empty             (spill_empty)
  );

  assign idle = ~a3_valid & (a4_capture == 4'b0000) & (a4_complete == 2'b00) &
                ~reader_active & waiting_empty & spill_empty;

  // a flush command always finds a slot, because A2 waited for flush_room
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    a3_flush |-> append_granted);

endmodule
