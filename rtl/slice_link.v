// Spine registers beside one slice: the second stage of every link into the
// slice, the first two stages of its small return links, and the slice's two
// chunk buffers. A chunk arrives in two beats, and the buffer tells the AXI
// master with one pulse. A grant returns the slice its credit at once and
// loads the older chunk into the column's spill chain station one cycle
// later for each column east of the west end, when the grant's slot passes.
// The slice's flush_done goes on as a token only once both buffers are empty,
// so that it follows the slice's last chunk down the chain.
module slice_link #(
  parameter SLICE = 0
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         core_reset,
  output wire         slice_rst,

  // From the first stage
  input  wire         entry_valid_in,
  input  wire [63:0]  entry_data_in,
  input  wire [7:0]   entry_tile_in,
  input  wire         entry_class_in,
  input  wire [15:0]  retire_ptr_in,
  input  wire         flush_req_in,
  input  wire         rec_req_valid_in,
  input  wire [7:0]   rec_req_tile_in,
  input  wire [2:0]   tile_chunks_log2_in,
  input  wire         spill_grant,

  // To the slice
  output reg          entry_valid,
  output reg  [63:0]  entry_data,
  output reg  [7:0]   entry_tile,
  output reg          entry_class,
  output reg  [15:0]  retire_ptr,
  output reg          flush_req,
  output reg          rec_req_valid,
  output reg  [7:0]   rec_req_tile,
  output reg  [2:0]   tile_chunks_log2,
  output reg          spill_credit,

  // From the slice
  input  wire         credit_valid,
  input  wire         credit_class,
  input  wire         spill_valid,
  input  wire [127:0] spill_data,
  input  wire [7:0]   spill_tile,
  input  wire [6:0]   spill_chunk,
  input  wire [3:0]   spill_keep,
  input  wire         spill_last,
  input  wire         rec_rsp_valid,
  input  wire [9:0]   rec_rsp_count,
  input  wire         append_pulse,
  input  wire         drop_pulse,
  input  wire         flush_done,
  input  wire         slice_ready,

  // To the consumers
  output reg          credit_valid_out,
  output reg          credit_class_out,
  output reg          spill_ready,
  output wire         chunk_load,
  output wire [255:0] chunk_data,
  output wire [17:0]  chunk_offset,
  output wire [3:0]   chunk_keep,
  output wire         flush_token,
  output reg          rec_rsp_valid_out,
  output reg  [9:0]   rec_rsp_count_out,
  output reg          append_pulse_out,
  output reg          drop_pulse_out,
  output reg          slice_ready_out
);

  // Slice reset stage
  reset_sync #(
    .SYNCHRONISE (0),
    .STAGES      (1)
  ) u_reset (
    .clk       (clk),
    .reset_in  (core_reset),
    .reset_out (slice_rst)
  );

  // Forward stage
  wire entry_clock;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_valid_in),
    .test_enable (scan_en),
    .gated_clk   (entry_clock)
  );

  always @(posedge entry_clock) begin
    entry_data <= entry_data_in;
    entry_tile <= entry_tile_in;
    entry_class <= entry_class_in;
  end

  always @(posedge clk) begin
    retire_ptr <= retire_ptr_in;
    rec_req_tile <= rec_req_tile_in;
    tile_chunks_log2 <= tile_chunks_log2_in;
  end

  always @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
      flush_req <= 1'b0;
      rec_req_valid <= 1'b0;
      spill_credit <= 1'b0;
    end else begin
      entry_valid <= entry_valid_in;
      flush_req <= flush_req_in;
      rec_req_valid <= rec_req_valid_in;
      spill_credit <= spill_grant;
    end
  end

  // Spill return stage
  reg         spill_valid_stage;
  reg [127:0] spill_data_stage;
  reg [7:0]   spill_tile_stage;
  reg [6:0]   spill_chunk_stage;
  reg [3:0]   spill_keep_stage;
  reg         spill_last_stage;
  wire        spill_clock;

  clock_gate u_spill_gate (
    .clk         (clk),
    .enable      (spill_valid),
    .test_enable (scan_en),
    .gated_clk   (spill_clock)
  );

  always @(posedge spill_clock) begin
    spill_data_stage <= spill_data;
    spill_tile_stage <= spill_tile;
    spill_chunk_stage <= spill_chunk;
    spill_keep_stage <= spill_keep;
    spill_last_stage <= spill_last;
  end

  always @(posedge clk) begin
    if (rst)
      spill_valid_stage <= 1'b0;
    else
      spill_valid_stage <= spill_valid;
  end

  // Chunk buffers, one for each of the slice's two spill credits. A buffer
  // keeps the chunk's place in memory as a chunk offset from BIN_BASE, shifted
  // as it arrives to keep the shift off the address path.
  localparam [2:0] SLICE_INDEX = SLICE;

  reg  [1:0]  buffer_full;
  reg         fill_pointer;
  reg         fill_open;
  reg         send_pointer;
  wire [10:0] global_tile = {spill_tile_stage[7:4], SLICE_INDEX[2], spill_tile_stage[3:0], SLICE_INDEX[1:0]};
  wire [17:0] fill_offset = ({7'd0, global_tile} << tile_chunks_log2_in) | {11'd0, spill_chunk_stage};
  wire [255:0] buffer_data [0:1];
  wire [17:0]  buffer_offset [0:1];
  wire [3:0]   buffer_keep [0:1];

  genvar b;
  generate
    for (b = 0; b < 2; b = b + 1) begin : g_buffer
      reg [127:0] low;
      reg [127:0] high;
      reg [17:0]  offset;
      reg [3:0]   keep;
      wire        low_clock;
      wire        high_clock;
      wire        target = spill_valid_stage & (fill_pointer == b);

      clock_gate u_low_gate (
        .clk         (clk),
        .enable      (target & ~spill_last_stage),
        .test_enable (scan_en),
        .gated_clk   (low_clock)
      );

      clock_gate u_high_gate (
        .clk         (clk),
        .enable      (target & spill_last_stage),
        .test_enable (scan_en),
        .gated_clk   (high_clock)
      );

      always @(posedge low_clock) begin
        low <= spill_data_stage;
        offset <= fill_offset;
        keep <= spill_keep_stage;
      end

      always @(posedge high_clock)
        high <= spill_data_stage;

      assign buffer_data[b] = {high, low};
      assign buffer_offset[b] = offset;
      assign buffer_keep[b] = keep;
    end
  endgenerate

  // Load delay to the grant's slot. The credit goes back with the grant,
  // ahead of the load, because the slice's next chunk takes at least five
  // cycles from the credit to reach a buffer and the load waits three at most.
  localparam COLUMN = SLICE % 4;

  generate
    if (COLUMN == 0) begin : g_load_now
      assign chunk_load = spill_grant;
    end else begin : g_load_later
      reg  [COLUMN-1:0] load_delay;
      wire [COLUMN-1:0] load_next = (load_delay << 1) | {{(COLUMN-1){1'b0}}, spill_grant};

      always @(posedge clk) begin
        if (rst)
          load_delay <= {COLUMN{1'b0}};
        else
          load_delay <= load_next;
      end

      assign chunk_load = load_delay[COLUMN-1];
    end
  endgenerate

  assign chunk_data = buffer_data[send_pointer];
  assign chunk_offset = buffer_offset[send_pointer];
  assign chunk_keep = buffer_keep[send_pointer];

  always @(posedge clk) begin
    if (rst) begin
      buffer_full <= 2'b00;
      fill_pointer <= 1'b0;
      fill_open <= 1'b0;
      send_pointer <= 1'b0;
      spill_ready <= 1'b0;
    end else begin
      spill_ready <= spill_valid_stage & spill_last_stage;
      if (spill_valid_stage)
        fill_open <= ~spill_last_stage;
      if (spill_valid_stage & spill_last_stage) begin
        buffer_full[fill_pointer] <= 1'b1;
        fill_pointer <= ~fill_pointer;
      end
      if (chunk_load) begin
        buffer_full[send_pointer] <= 1'b0;
        send_pointer <= ~send_pointer;
      end
    end
  end

  // Small return links, two stages
  reg       credit_valid_stage;
  reg       credit_class_stage;
  reg       rec_rsp_valid_stage;
  reg [9:0] rec_rsp_count_stage;
  reg       append_pulse_stage;
  reg       drop_pulse_stage;
  reg       flush_done_stage;
  reg       slice_ready_stage;
  reg       flush_done_delayed;

  always @(posedge clk) begin
    credit_class_stage <= credit_class;
    credit_class_out <= credit_class_stage;
    rec_rsp_count_stage <= rec_rsp_count;
    rec_rsp_count_out <= rec_rsp_count_stage;
  end

  always @(posedge clk) begin
    if (rst) begin
      credit_valid_stage <= 1'b0;
      rec_rsp_valid_stage <= 1'b0;
      append_pulse_stage <= 1'b0;
      drop_pulse_stage <= 1'b0;
      flush_done_stage <= 1'b0;
      slice_ready_stage <= 1'b0;
      credit_valid_out <= 1'b0;
      rec_rsp_valid_out <= 1'b0;
      append_pulse_out <= 1'b0;
      drop_pulse_out <= 1'b0;
      flush_done_delayed <= 1'b0;
      slice_ready_out <= 1'b0;
    end else begin
      credit_valid_stage <= credit_valid;
      rec_rsp_valid_stage <= rec_rsp_valid;
      append_pulse_stage <= append_pulse;
      drop_pulse_stage <= drop_pulse;
      flush_done_stage <= flush_done;
      slice_ready_stage <= slice_ready;
      credit_valid_out <= credit_valid_stage;
      rec_rsp_valid_out <= rec_rsp_valid_stage;
      append_pulse_out <= append_pulse_stage;
      drop_pulse_out <= drop_pulse_stage;
      flush_done_delayed <= flush_done_stage;
      slice_ready_out <= slice_ready_stage;
    end
  end

  // Checks wait until the reset has been high for four cycles
  reg [3:0] reset_history = 4'b0000;
  reg       checks_armed = 1'b0;

  always @(posedge clk) begin
    reset_history <= {reset_history[2:0], rst};
    if (&reset_history)
      checks_armed <= 1'b1;
  end

  // The master grants a band only for a chunk that it announced, and the
  // early credit never lets a chunk into a buffer before it has been loaded.
  grant_finds_chunk: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    chunk_load |-> buffer_full[send_pointer]);

  fill_finds_buffer_empty: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    (spill_valid_stage & ~fill_open) |-> !buffer_full[fill_pointer]);

  // Flush token behind the last chunk
  assign flush_token = flush_done_delayed & (buffer_full == 2'b00) & ~fill_open & ~spill_valid_stage;

endmodule
