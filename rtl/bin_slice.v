// Bin slice partition: 256 tiles' bins with their reorder stage, tile records
// and chunk cache. Every port is registered here, on the slice's own side of
// the top's link registers.
`include "sorter_config.vh"

module bin_slice #(
  parameter REORDER_WINDOW = `SORTER_REORDER_WINDOW
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [15:0]  scan_out,
  input  wire [2:0]   tile_chunks_log2,
  input  wire         entry_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [63:0]  entry_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [7:0]   entry_tile,
  input  wire         entry_class,
  input  wire [15:0]  retire_ptr,
  input  wire         flush_req,
  input  wire         rec_req_valid,
  input  wire [7:0]   rec_req_tile,
  output reg          credit_valid,
  output reg          credit_class,
  output reg          spill_valid,
  output reg  [127:0] spill_data,
  output reg  [7:0]   spill_tile,
  output reg  [6:0]   spill_chunk,
  output reg  [3:0]   spill_keep,
  output reg          spill_last,
  input  wire         spill_credit,
  output reg          rec_rsp_valid,
  output reg  [9:0]   rec_rsp_count,
  output reg          append_pulse,
  output reg          drop_pulse,
  output reg          flush_done,
  output reg          slice_ready
);

  // Scan chains are stitched after synthesis.
  assign scan_out = 16'd0;

  // Input registers

  reg         reset;
  reg  [2:0]  chunks_log2_in;
  reg         entry_valid_in;
  reg  [61:0] entry_data_in;
  reg  [7:0]  entry_tile_in;
  reg         entry_class_in;
  reg  [15:0] retire_ptr_in;
  reg         flush_req_in;
  reg         rec_req_valid_in;
  reg  [7:0]  rec_req_tile_in;
  reg         spill_credit_in;

  always @(posedge clk)
    reset <= rst;

  always @(posedge clk) begin
    if (reset) begin
      entry_valid_in <= 1'b0;
      retire_ptr_in <= 16'd0;
      flush_req_in <= 1'b0;
      rec_req_valid_in <= 1'b0;
      spill_credit_in <= 1'b0;
    end else begin
      entry_valid_in <= entry_valid;
      retire_ptr_in <= retire_ptr;
      flush_req_in <= flush_req;
      rec_req_valid_in <= rec_req_valid;
      spill_credit_in <= spill_credit;
    end
  end

  always @(posedge clk) begin
    chunks_log2_in <= tile_chunks_log2;
    entry_data_in <= entry_data[61:0];
    entry_tile_in <= entry_tile;
    entry_class_in <= entry_class;
    rec_req_tile_in <= rec_req_tile;
  end

  // Reorder stage

  wire        queue_valid;
  wire [63:0] queue_data;
  wire [7:0]  queue_tile;
  wire        queue_take;
  wire        leaving_valid;
  wire        leaving_class;
  wire        reorder_idle;

  reorder_stage #(
    .REORDER_WINDOW (REORDER_WINDOW)
  ) u_reorder_stage (
    .clk          (clk),
    .rst          (reset),
    .scan_en      (scan_en),
    .entry_valid  (entry_valid_in),
    .entry_data   (entry_data_in),
    .entry_tile   (entry_tile_in),
    .entry_class  (entry_class_in),
    .retire_ptr   (retire_ptr_in),
    .out_valid    (queue_valid),
    .out_data     (queue_data),
    .out_tile     (queue_tile),
    .out_take     (queue_take),
    .credit_valid (leaving_valid),
    .credit_class (leaving_class),
    .idle         (reorder_idle)
  );

  // Tile records and the append pipeline

  wire        response_valid;
  wire [9:0]  response_count;
  wire        walk_done;
  wire        spare_valid;
  wire [7:0]  spare_row;
  wire        row_take;
  wire        flush_room;
  wire        command_valid;
  wire [1:0]  command_kind;
  wire [7:0]  command_row;
  wire [1:0]  command_bank;
  wire [63:0] command_entry;
  wire [7:0]  command_tile;
  wire [6:0]  command_chunk;
  wire [3:0]  command_keep;
  wire        appended;
  wire        dropped;
  wire        table_ready;
  wire        cache_idle;

  tile_table u_tile_table (
    .clk              (clk),
    .rst              (reset),
    .scan_en          (scan_en),
    .tile_chunks_log2 (chunks_log2_in),
    .append_valid     (queue_valid),
    .append_entry     (queue_data),
    .append_tile      (queue_tile),
    .append_take      (queue_take),
    .record_valid     (rec_req_valid_in),
    .record_tile      (rec_req_tile_in),
    .response_valid   (response_valid),
    .response_count   (response_count),
    .flush_req        (flush_req_in),
    .upstream_idle    (reorder_idle),
    .cache_idle       (cache_idle),
    .flush_done       (walk_done),
    .spare_valid      (spare_valid),
    .spare_row        (spare_row),
    .row_take         (row_take),
    .flush_room       (flush_room),
    .command_valid    (command_valid),
    .command_kind     (command_kind),
    .command_row      (command_row),
    .command_bank     (command_bank),
    .command_entry    (command_entry),
    .command_tile     (command_tile),
    .command_chunk    (command_chunk),
    .command_keep     (command_keep),
    .append_pulse     (appended),
    .drop_pulse       (dropped),
    .ready            (table_ready)
  );

  // Bin cache and spill link

  wire         chunk_valid;
  wire [127:0] chunk_data;
  wire [7:0]   chunk_tile;
  wire [6:0]   chunk_index;
  wire [3:0]   chunk_keep;
  wire         chunk_last;

  bin_cache u_bin_cache (
    .clk           (clk),
    .rst           (reset),
    .scan_en       (scan_en),
    .command_valid (command_valid),
    .command_kind  (command_kind),
    .command_row   (command_row),
    .command_bank  (command_bank),
    .command_entry (command_entry),
    .command_tile  (command_tile),
    .command_chunk (command_chunk),
    .command_keep  (command_keep),
    .row_take      (row_take),
    .spare_valid   (spare_valid),
    .spare_row     (spare_row),
    .flush_room    (flush_room),
    .spill_credit  (spill_credit_in),
    .spill_valid   (chunk_valid),
    .spill_data    (chunk_data),
    .spill_tile    (chunk_tile),
    .spill_chunk   (chunk_index),
    .spill_keep    (chunk_keep),
    .spill_last    (chunk_last),
    .idle          (cache_idle)
  );

  // Output registers

  always @(posedge clk) begin
    if (reset) begin
      credit_valid <= 1'b0;
      spill_valid <= 1'b0;
      spill_keep <= 4'b0000;
      spill_last <= 1'b0;
      rec_rsp_valid <= 1'b0;
      append_pulse <= 1'b0;
      drop_pulse <= 1'b0;
      flush_done <= 1'b0;
      slice_ready <= 1'b0;
    end else begin
      credit_valid <= leaving_valid;
      spill_valid <= chunk_valid;
      spill_keep <= chunk_keep;
      spill_last <= chunk_last;
      rec_rsp_valid <= response_valid;
      append_pulse <= appended;
      drop_pulse <= dropped;
      flush_done <= walk_done;
      slice_ready <= table_ready;
    end
  end

  always @(posedge clk) begin
    credit_class <= leaving_class;
    spill_data <= chunk_data;
    spill_tile <= chunk_tile;
    spill_chunk <= chunk_index;
    rec_rsp_count <= response_count;
  end

  // Checks wait until the reset has been high for four cycles, because
  // gate-level runs start from random states and the synchronised reset
  // takes a few cycles to arrive.
  reg [3:0] reset_history = 4'b0000;
  reg       checks_armed = 1'b0;

  always @(posedge clk) begin
    reset_history <= {reset_history[2:0], reset};
    if (&reset_history)
      checks_armed <= 1'b1;
  end

  // No entry or record request arrives before the tables are clear.
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
    entry_valid_in || rec_req_valid_in |-> table_ready);

endmodule
