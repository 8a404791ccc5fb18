// Control and status registers and the pass state machine, in the clk domain.
// APB accesses arrive over a request and acknowledge handshake from the pclk
// side: a rising request performs one access in one cycle, and the
// acknowledge follows the request level. Every setting exists only here.
`include "sorter_config.vh"

module sorter_regs #(
  parameter REORDER_WINDOW = `SORTER_REORDER_WINDOW
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  // Handshake with the pclk side
  input  wire        request,
  input  wire        request_write,
  input  wire [9:0]  request_addr,
  input  wire [31:0] request_wdata,
  output reg         acknowledge,
  output reg  [31:0] response_rdata,
  output reg         response_error,
  output reg         clearing,

  // Pass control
  output reg  [2:0]  state,
  output reg         lanes_open,
  output reg  [15:0] flush_patch,
  output reg         pointer_load,
  output reg  [15:0] pointer_load_value,
  input  wire [15:0] retire_ptr,
  input  wire        beat_taken,
  output reg         flush_req,
  output reg  [2:0]  tile_chunks_log2,
  output wire [39:12] bin_base,
  output reg         drain_start,
  input  wire        drain_done,

  // Slice status after the return link stages
  input  wire [7:0]  slice_ready,
  input  wire [7:0]  slice_flush_done,
  input  wire [7:0]  append_pulse,
  input  wire [7:0]  drop_pulse,

  // AXI master
  input  wire        axi_idle,
  input  wire        axi_write_error,
  input  wire        axi_read_error,
  output reg         axi_enable,

  output reg         irq
);

  localparam STATE_IDLE     = 3'd0;
  localparam STATE_OPEN     = 3'd1;
  localparam STATE_FLUSHING = 3'd2;
  localparam STATE_FLUSHED  = 3'd3;
  localparam STATE_DRAINING = 3'd4;

  localparam WORD_ID           = 4'd0;
  localparam WORD_STATUS       = 4'd2;
  localparam WORD_EVENTS       = 4'd3;
  localparam WORD_START        = 4'd4;
  localparam WORD_FLUSH_PATCH  = 4'd5;
  localparam WORD_COMMAND      = 4'd6;
  localparam WORD_RETIRE_PTR   = 4'd7;
  localparam WORD_IRQ_ENABLE   = 4'd8;
  localparam WORD_BIN_BASE_LO  = 4'd9;
  localparam WORD_BIN_BASE_HI  = 4'd10;
  localparam WORD_TILE_CHUNKS  = 4'd11;
  localparam WORD_DROP_COUNT   = 4'd12;
  localparam WORD_PERF_CYCLES  = 4'd13;
  localparam WORD_PERF_APPENDS = 4'd14;

  localparam [7:0] WINDOW = REORDER_WINDOW;

  reg [5:0]  events;
  reg [5:0]  irq_enable;
  reg [31:12] bin_base_low;
  reg [39:32] bin_base_high;
  reg        pass_has_data;
  reg [31:0] drop_count;
  reg [31:0] cycle_count;
  reg [31:0] append_count;
  reg [31:0] perf_cycles;
  reg [31:0] perf_appends;
  reg [3:0]  append_sum;
  reg [3:0]  drop_sum;

  // Request synchroniser and acknowledge
  wire request_sync;

  sync_cell u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  wire perform = request_sync & ~acknowledge;

  always @(posedge clk) begin
    if (rst)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_sync;
  end

  // Address decode
  wire       mapped_high = request_addr[9:4] == 6'd0;
  wire [3:0] word = request_addr[3:0];

  wire hit_id           = mapped_high & (word == WORD_ID);
  wire hit_status       = mapped_high & (word == WORD_STATUS);
  wire hit_events       = mapped_high & (word == WORD_EVENTS);
  wire hit_start        = mapped_high & (word == WORD_START);
  wire hit_flush_patch  = mapped_high & (word == WORD_FLUSH_PATCH);
  wire hit_command      = mapped_high & (word == WORD_COMMAND);
  wire hit_retire_ptr   = mapped_high & (word == WORD_RETIRE_PTR);
  wire hit_irq_enable   = mapped_high & (word == WORD_IRQ_ENABLE);
  wire hit_bin_base_lo  = mapped_high & (word == WORD_BIN_BASE_LO);
  wire hit_bin_base_hi  = mapped_high & (word == WORD_BIN_BASE_HI);
  wire hit_tile_chunks  = mapped_high & (word == WORD_TILE_CHUNKS);
  wire hit_drop_count   = mapped_high & (word == WORD_DROP_COUNT);
  wire hit_perf_cycles  = mapped_high & (word == WORD_PERF_CYCLES);
  wire hit_perf_appends = mapped_high & (word == WORD_PERF_APPENDS);

  wire hit_read_only = hit_id | hit_status | hit_retire_ptr | hit_drop_count | hit_perf_cycles | hit_perf_appends;
  wire hit_write_only = hit_start | hit_command;
  wire hit_read_write = hit_events | hit_flush_patch | hit_irq_enable | hit_bin_base_lo | hit_bin_base_hi | hit_tile_chunks;
  wire hit_setting = hit_bin_base_lo | hit_bin_base_hi | hit_tile_chunks;

  // Access rules
  wire state_idle     = state == STATE_IDLE;
  wire state_open     = state == STATE_OPEN;
  wire state_flushing = state == STATE_FLUSHING;
  wire state_flushed  = state == STATE_FLUSHED;
  wire state_draining = state == STATE_DRAINING;

  wire command_flush    = request_wdata[0];
  wire command_drain    = request_wdata[1];
  wire command_snapshot = request_wdata[2];

  wire refuse_read = hit_write_only | ~(hit_read_only | hit_read_write);
  wire refuse_write = hit_read_only
                    | ~(hit_write_only | hit_read_write)
                    | (hit_start & ~state_idle)
                    | (hit_flush_patch & (state_flushing | state_flushed | state_draining))
                    | (hit_command & command_flush & ~state_open)
                    | (hit_setting & pass_has_data);
  wire refuse = clearing | (request_write ? refuse_write : refuse_read);

  wire write_ok = perform & request_write & ~refuse;

  wire write_start       = write_ok & hit_start;
  wire write_flush_patch = write_ok & hit_flush_patch;
  wire write_events      = write_ok & hit_events;
  wire write_irq_enable  = write_ok & hit_irq_enable;
  wire write_bin_base_lo = write_ok & hit_bin_base_lo;
  wire write_bin_base_hi = write_ok & hit_bin_base_hi;
  wire write_tile_chunks = write_ok & hit_tile_chunks;
  wire write_command     = write_ok & hit_command;

  // Commands, taken as FLUSH, then DRAIN, then PERF_SNAPSHOT
  wire do_flush = write_command & command_flush;
  wire drain_sees_flushed = state_flushed & ~command_flush;
  wire do_drain = write_command & command_drain & drain_sees_flushed;
  wire drain_refused = write_command & command_drain & ~drain_sees_flushed;
  wire do_snapshot = write_command & command_snapshot;

  // Pointer past FLUSH_PATCH, with the lanes' distance rule. The test is
  // registered, so flush_req follows the pointer one cycle later, which is
  // safe because the slices only need it no earlier than the pointer.
  wire [15:0] flush_distance = flush_patch + 16'd1 - retire_ptr;
  reg         passed;

  always @(posedge clk) begin
    if (rst)
      passed <= 1'b0;
    else
      passed <= (flush_distance == 16'd0) | flush_distance[15];
  end

  wire flush_complete = state_flushing & passed & (&slice_flush_done) & axi_idle;

  // Pass states
  reg [2:0] state_next;

  always @(*) begin
    state_next = state;
    case (state)
      STATE_IDLE:
        if (write_start)
          state_next = STATE_OPEN;
      STATE_OPEN:
        if (do_flush)
          state_next = STATE_FLUSHING;
      STATE_FLUSHING:
        if (flush_complete)
          state_next = STATE_FLUSHED;
      STATE_FLUSHED:
        if (do_drain)
          state_next = STATE_DRAINING;
      STATE_DRAINING:
        if (drain_done)
          state_next = STATE_OPEN;
      default:
        state_next = STATE_IDLE;
    endcase
  end

  always @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      lanes_open <= 1'b0;
      flush_req <= 1'b0;
      drain_start <= 1'b0;
      pointer_load <= 1'b0;
      clearing <= 1'b1;
      axi_enable <= 1'b0;
      pass_has_data <= 1'b0;
    end else begin
      state <= state_next;
      lanes_open <= (state_next == STATE_OPEN) | (state_next == STATE_FLUSHING);
      flush_req <= state_flushing & passed & ~flush_complete;
      drain_start <= do_drain;
      pointer_load <= write_start | (state_draining & drain_done);
      clearing <= clearing & ~(&slice_ready);
      axi_enable <= ~clearing;
      if (state_draining & drain_done)
        pass_has_data <= 1'b0;
      else if (beat_taken)
        pass_has_data <= 1'b1;
    end
  end

  // Pointer value for START and for the end of a drain
  wire load_next = write_start | (state_draining & drain_done);
  wire load_clock;

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_next | rst),
    .test_enable (scan_en),
    .gated_clk   (load_clock)
  );

  always @(posedge load_clock) begin
    if (rst)
      pointer_load_value <= 16'd0;
    else if (write_start)
      pointer_load_value <= request_wdata[15:0];
    else
      pointer_load_value <= flush_patch + 16'd1;
  end

  // Settings
  wire flush_patch_clock;
  wire irq_enable_clock;
  wire bin_base_lo_clock;
  wire bin_base_hi_clock;
  wire tile_chunks_clock;

  clock_gate u_flush_patch_gate (
    .clk         (clk),
    .enable      (write_flush_patch | rst),
    .test_enable (scan_en),
    .gated_clk   (flush_patch_clock)
  );

  clock_gate u_irq_enable_gate (
    .clk         (clk),
    .enable      (write_irq_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (irq_enable_clock)
  );

  clock_gate u_bin_base_lo_gate (
    .clk         (clk),
    .enable      (write_bin_base_lo | rst),
    .test_enable (scan_en),
    .gated_clk   (bin_base_lo_clock)
  );

  clock_gate u_bin_base_hi_gate (
    .clk         (clk),
    .enable      (write_bin_base_hi | rst),
    .test_enable (scan_en),
    .gated_clk   (bin_base_hi_clock)
  );

  clock_gate u_tile_chunks_gate (
    .clk         (clk),
    .enable      (write_tile_chunks | rst),
    .test_enable (scan_en),
    .gated_clk   (tile_chunks_clock)
  );

  always @(posedge flush_patch_clock) begin
    if (rst)
      flush_patch <= 16'd0;
    else
      flush_patch <= request_wdata[15:0];
  end

  always @(posedge irq_enable_clock) begin
    if (rst)
      irq_enable <= 6'd0;
    else
      irq_enable <= request_wdata[5:0];
  end

  always @(posedge bin_base_lo_clock) begin
    if (rst)
      bin_base_low <= 20'd0;
    else
      bin_base_low <= request_wdata[31:12];
  end

  always @(posedge bin_base_hi_clock) begin
    if (rst)
      bin_base_high <= 8'd0;
    else
      bin_base_high <= request_wdata[7:0];
  end

  always @(posedge tile_chunks_clock) begin
    if (rst)
      tile_chunks_log2 <= 3'd3;
    else
      tile_chunks_log2 <= request_wdata[2:0];
  end

  assign bin_base = {bin_base_high, bin_base_low};

  // Slice pulse counts, one cycle late
  wire [3:0] append_count_now = {3'd0, append_pulse[0]} + {3'd0, append_pulse[1]}
                              + {3'd0, append_pulse[2]} + {3'd0, append_pulse[3]}
                              + {3'd0, append_pulse[4]} + {3'd0, append_pulse[5]}
                              + {3'd0, append_pulse[6]} + {3'd0, append_pulse[7]};
  wire [3:0] drop_count_now = {3'd0, drop_pulse[0]} + {3'd0, drop_pulse[1]}
                            + {3'd0, drop_pulse[2]} + {3'd0, drop_pulse[3]}
                            + {3'd0, drop_pulse[4]} + {3'd0, drop_pulse[5]}
                            + {3'd0, drop_pulse[6]} + {3'd0, drop_pulse[7]};

  always @(posedge clk) begin
    if (rst) begin
      append_sum <= 4'd0;
      drop_sum <= 4'd0;
    end else begin
      append_sum <= append_count_now;
      drop_sum <= drop_count_now;
    end
  end

  // Counters
  // Each 32-bit count is kept as two halves, and the upper half chooses
  // between itself and its increment by the carry out of the lower half,
  // which keeps the long carry off the critical path.
  wire [16:0] cycle_low_next = {1'b0, cycle_count[15:0]} + 17'd1;
  wire [15:0] cycle_high_next = cycle_count[31:16] + 16'd1;
  wire [16:0] append_low_next = {1'b0, append_count[15:0]} + {13'd0, append_sum};
  wire [15:0] append_high_next = append_count[31:16] + 16'd1;
  wire [16:0] drop_low_next = {1'b0, drop_count[15:0]} + {13'd0, drop_sum};
  wire [15:0] drop_high_next = drop_count[31:16] + 16'd1;
  wire        drop_saturate = (drop_count[31:16] == 16'hffff) & drop_low_next[16];

  always @(posedge clk) begin
    if (rst) begin
      cycle_count <= 32'd0;
      append_count <= 32'd0;
      drop_count <= 32'd0;
    end else begin
      cycle_count[15:0] <= cycle_low_next[15:0];
      if (cycle_low_next[16])
        cycle_count[31:16] <= cycle_high_next;
      append_count[15:0] <= append_low_next[15:0];
      if (append_low_next[16])
        append_count[31:16] <= append_high_next;
      if (state_draining & drain_done) begin
        drop_count <= 32'd0;
      end else if (drop_saturate) begin
        drop_count <= 32'hffff_ffff;
      end else begin
        drop_count[15:0] <= drop_low_next[15:0];
        if (drop_low_next[16])
          drop_count[31:16] <= drop_high_next;
      end
    end
  end

  // Snapshot
  wire perf_clock;

  clock_gate u_perf_gate (
    .clk         (clk),
    .enable      (do_snapshot | rst),
    .test_enable (scan_en),
    .gated_clk   (perf_clock)
  );

  always @(posedge perf_clock) begin
    if (rst) begin
      perf_cycles <= 32'd0;
      perf_appends <= 32'd0;
    end else begin
      perf_cycles <= cycle_count;
      perf_appends <= append_count;
    end
  end

  // Events
  wire [5:0] event_set = {drop_sum != 4'd0,
                          axi_read_error,
                          axi_write_error,
                          drain_refused,
                          state_draining & drain_done,
                          flush_complete};
  wire [5:0] event_clear = write_events ? request_wdata[5:0] : 6'd0;

  always @(posedge clk) begin
    if (rst) begin
      events <= 6'd0;
      irq <= 1'b0;
    end else begin
      events <= (events & ~event_clear) | event_set;
      irq <= |(events & irq_enable);
    end
  end

  // Read data
  reg [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    case (word)
      WORD_ID:           read_value = {16'h5442, 8'd1, WINDOW};
      WORD_STATUS:       read_value = {29'd0, state};
      WORD_EVENTS:       read_value = {26'd0, events};
      WORD_FLUSH_PATCH:  read_value = {16'd0, flush_patch};
      WORD_RETIRE_PTR:   read_value = {16'd0, retire_ptr};
      WORD_IRQ_ENABLE:   read_value = {26'd0, irq_enable};
      WORD_BIN_BASE_LO:  read_value = {bin_base_low, 12'd0};
      WORD_BIN_BASE_HI:  read_value = {24'd0, bin_base_high};
      WORD_TILE_CHUNKS:  read_value = {29'd0, tile_chunks_log2};
      WORD_DROP_COUNT:   read_value = drop_count;
      WORD_PERF_CYCLES:  read_value = perf_cycles;
      WORD_PERF_APPENDS: read_value = perf_appends;
      default:           read_value = 32'd0;
    endcase
  end

  wire response_clock;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (perform),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  // The response has no reset. A core reset that lands after an access was
  // performed must not clear its answer while the acknowledge is still on its
  // way to the APB side, or the read would end without PSLVERR and with 0.
  always @(posedge response_clock) begin
    response_rdata <= (request_write | refuse) ? 32'd0 : read_value;
    response_error <= refuse;
  end

endmodule
