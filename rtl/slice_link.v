// Spine registers beside one slice: the second stage of every link into the
// slice and the first two stages of its small return links. The spill link's
// second stage is the AXI master's chunk buffer, so only one stage is here.
module slice_link (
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
  input  wire         spill_credit_in,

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
  output reg          spill_valid_out,
  output reg  [127:0] spill_data_out,
  output reg  [7:0]   spill_tile_out,
  output reg  [6:0]   spill_chunk_out,
  output reg  [3:0]   spill_keep_out,
  output reg          spill_last_out,
  output reg          rec_rsp_valid_out,
  output reg  [9:0]   rec_rsp_count_out,
  output reg          append_pulse_out,
  output reg          drop_pulse_out,
  output reg          flush_done_out,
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
      spill_credit <= spill_credit_in;
    end
  end

  // Spill return stage
  wire spill_clock;

  clock_gate u_spill_gate (
    .clk         (clk),
    .enable      (spill_valid),
    .test_enable (scan_en),
    .gated_clk   (spill_clock)
  );

  always @(posedge spill_clock) begin
    spill_data_out <= spill_data;
    spill_tile_out <= spill_tile;
    spill_chunk_out <= spill_chunk;
    spill_keep_out <= spill_keep;
    spill_last_out <= spill_last;
  end

  always @(posedge clk) begin
    if (rst)
      spill_valid_out <= 1'b0;
    else
      spill_valid_out <= spill_valid;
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
      flush_done_out <= 1'b0;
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
      flush_done_out <= flush_done_stage;
      slice_ready_out <= slice_ready_stage;
    end
  end

endmodule
