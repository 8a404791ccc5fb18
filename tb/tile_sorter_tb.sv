// Self-checking testbench of tile_sorter, one run per +test=NAME
`timescale 1ns/1ps

module tile_sorter_tb;

  localparam int LANES = 4;
  localparam int TILES = 2048;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_ENTRIES = 32768;
  localparam int MAX_PASSES = 4;
  localparam int PASS_SETTINGS = 32;
  localparam int PASS_STRIDE = 16;
  localparam int RESET_GRACE = 8;
  localparam int CLEARING_CYCLES = 300;
  localparam longint RUN_CYCLES = 60000;
  localparam int ORDINARY_CREDITS = 240;

  // register map
  localparam logic [11:0] ID           = 12'h000;
  localparam logic [11:0] STATUS       = 12'h008;
  localparam logic [11:0] EVENTS       = 12'h00C;
  localparam logic [11:0] START        = 12'h010;
  localparam logic [11:0] FLUSH_PATCH  = 12'h014;
  localparam logic [11:0] COMMAND      = 12'h018;
  localparam logic [11:0] RETIRE_PTR   = 12'h01C;
  localparam logic [11:0] IRQ_ENABLE   = 12'h020;
  localparam logic [11:0] BIN_BASE_LO  = 12'h024;
  localparam logic [11:0] BIN_BASE_HI  = 12'h028;
  localparam logic [11:0] TILE_CHUNKS  = 12'h02C;
  localparam logic [11:0] DROP_COUNT   = 12'h030;
  localparam logic [11:0] PERF_CYCLES  = 12'h034;
  localparam logic [11:0] PERF_APPENDS = 12'h038;

  localparam logic [31:0] FLUSH = 1;
  localparam logic [31:0] DRAIN = 2;
  localparam logic [31:0] PERF_SNAPSHOT = 4;

  localparam logic [31:0] FLUSH_DONE = 1;
  localparam logic [31:0] DRAIN_DONE = 2;
  localparam logic [31:0] DRAIN_REFUSED = 4;
  localparam logic [31:0] AXI_WRITE_ERROR = 8;
  localparam logic [31:0] AXI_READ_ERROR = 16;
  localparam logic [31:0] RING_OVERFLOW = 32;

  localparam logic [31:0] IDLE = 0;
  localparam logic [31:0] OPEN = 1;
  localparam logic [31:0] FLUSHING = 2;
  localparam logic [31:0] FLUSHED = 3;
  localparam logic [31:0] DRAINING = 4;

  // Clocks and resets

  real period_ns;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // APB clock starts off the core clock's grid
  initial begin
    #1.37;
    forever begin
      #2.5;
      pclk = ~pclk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Design

  logic [LANES-1:0] lane_valid = '0;
  logic [171:0]     lane_data [LANES] = '{default: '0};
  logic [LANES-1:0] lane_ready;
  logic [287:0]     l2_in = '0;
  logic [287:0]     l2_out;
  logic             drain_valid;
  logic             drain_ready = 0;
  logic [127:0]     drain_data;
  logic [1:0]       drain_keep;
  logic [10:0]      drain_tile;
  logic             drain_last;
  logic             apb_psel = 0;
  logic             apb_penable = 0;
  logic             apb_pwrite = 0;
  logic [11:0]      apb_paddr = '0;
  logic [31:0]      apb_pwdata = '0;
  logic [31:0]      apb_prdata;
  logic             apb_pready;
  logic             apb_pslverr;
  logic             irq;
  logic [16:0]      scan_out;

  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awlock;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic [3:0]   axi_awqos;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arlock;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic [3:0]   axi_arqos;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;

  tile_sorter dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .scan_en      (1'b0),
    .scan_in      (17'b0),
    .scan_out     (scan_out),
    .irq          (irq),
    .tess0_valid  (lane_valid[0]),
    .tess0_ready  (lane_ready[0]),
    .tess0_data   (lane_data[0]),
    .tess1_valid  (lane_valid[1]),
    .tess1_ready  (lane_ready[1]),
    .tess1_data   (lane_data[1]),
    .tess2_valid  (lane_valid[2]),
    .tess2_ready  (lane_ready[2]),
    .tess2_data   (lane_data[2]),
    .tess3_valid  (lane_valid[3]),
    .tess3_ready  (lane_ready[3]),
    .tess3_data   (lane_data[3]),
    .l2_in        (l2_in),
    .l2_out       (l2_out),
    .drain_valid  (drain_valid),
    .drain_ready  (drain_ready),
    .drain_data   (drain_data),
    .drain_keep   (drain_keep),
    .drain_tile   (drain_tile),
    .drain_last   (drain_last),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_awlock   (axi_awlock),
    .axi_awcache  (axi_awcache),
    .axi_awprot   (axi_awprot),
    .axi_awqos    (axi_awqos),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_arlock   (axi_arlock),
    .axi_arcache  (axi_arcache),
    .axi_arprot   (axi_arprot),
    .axi_arqos    (axi_arqos),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

  // Memory

  logic            aw_stall = 0;
  logic            ar_stall = 0;
  logic [6:0]      ready_low_percent = 0;
  logic [6:0]      response_gap_percent = 0;
  logic [5:0]      write_latency_max = 4;
  logic [2:0]      write_error_count = 0;
  logic [3:0][39:0] write_error_address = '0;
  logic [2:0]      read_error_count = 0;
  logic [3:0][39:0] read_error_address = '0;
  logic            write_seen;
  logic [39:0]     write_address;
  logic [255:0]    write_data;
  logic [31:0]     write_strobe;
  logic            read_seen;
  logic [39:0]     read_address;
  logic [7:0]      read_length;
  int              aw_count;
  int              b_count;
  int              write_errors_sent;
  int              read_errors_sent;
  int              memory_errors;

  axi_memory bin_memory (
    .clk                  (clk),
    .rst_n                (rst_n),
    .awid                 (axi_awid),
    .awaddr               (axi_awaddr),
    .awlen                (axi_awlen),
    .awsize               (axi_awsize),
    .awburst              (axi_awburst),
    .awlock               (axi_awlock),
    .awcache              (axi_awcache),
    .awprot               (axi_awprot),
    .awqos                (axi_awqos),
    .awvalid              (axi_awvalid),
    .awready              (axi_awready),
    .wdata                (axi_wdata),
    .wstrb                (axi_wstrb),
    .wlast                (axi_wlast),
    .wvalid               (axi_wvalid),
    .wready               (axi_wready),
    .bid                  (axi_bid),
    .bresp                (axi_bresp),
    .bvalid               (axi_bvalid),
    .bready               (axi_bready),
    .arid                 (axi_arid),
    .araddr               (axi_araddr),
    .arlen                (axi_arlen),
    .arsize               (axi_arsize),
    .arburst              (axi_arburst),
    .arlock               (axi_arlock),
    .arcache              (axi_arcache),
    .arprot               (axi_arprot),
    .arqos                (axi_arqos),
    .arvalid              (axi_arvalid),
    .arready              (axi_arready),
    .rid                  (axi_rid),
    .rdata                (axi_rdata),
    .rresp                (axi_rresp),
    .rlast                (axi_rlast),
    .rvalid               (axi_rvalid),
    .rready               (axi_rready),
    .aw_stall             (aw_stall),
    .ar_stall             (ar_stall),
    .ready_low_percent    (ready_low_percent),
    .response_gap_percent (response_gap_percent),
    .write_latency_max    (write_latency_max),
    .write_error_count    (write_error_count),
    .write_error_address  (write_error_address),
    .read_error_count     (read_error_count),
    .read_error_address   (read_error_address),
    .write_seen           (write_seen),
    .write_address        (write_address),
    .write_data           (write_data),
    .write_strobe         (write_strobe),
    .read_seen            (read_seen),
    .read_address         (read_address),
    .read_length          (read_length),
    .aw_count             (aw_count),
    .b_count              (b_count),
    .write_errors_sent    (write_errors_sent),
    .read_errors_sent     (read_errors_sent),
    .errors               (memory_errors)
  );

  // Verdict

  string test;

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (bench_checks::errors == 0 && memory_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", bench_checks::errors + memory_errors);
    $finish;
  endfunction

  function automatic void fail(input string message);
    bench_checks::fail(message);
  endfunction

  // stop after the first few failures
  int error_limit = 10;

  initial
    void'($value$plusargs("error_limit=%d", error_limit));

  always @(posedge clk)
    if (bench_checks::errors + memory_errors >= error_limit)
      finish_run();

  initial begin
    longint limit;
    limit = RUN_CYCLES;
    #1;
    wait (cycle >= limit);
    fail($sformatf("watchdog: run still going after %0d cycles", limit));
    finish_run();
  end

  // Case data

  logic [31:0]  settings [0:95];
  logic [171:0] lane0_beats [0:MAX_BEATS-1];
  logic [171:0] lane1_beats [0:MAX_BEATS-1];
  logic [171:0] lane2_beats [0:MAX_BEATS-1];
  logic [171:0] lane3_beats [0:MAX_BEATS-1];
  logic [15:0]  expected_count [0:TILES-1];
  int           expected_first [0:TILES-1];
  logic [63:0]  expected_entries [0:MAX_ENTRIES-1];

  function automatic logic [171:0] lane_beat(input int lane, input int position);
    case (lane)
      0: return lane0_beats[position];
      1: return lane1_beats[position];
      2: return lane2_beats[position];
      default: return lane3_beats[position];
    endcase
  endfunction

  function automatic logic [31:0] pass_setting(input int pass, input int field);
    return settings[PASS_SETTINGS + PASS_STRIDE * pass + field];
  endfunction

  // ID with the reorder window that the cases were built for
  function automatic logic [31:0] expected_id();
    return {16'h5442, 8'h01, settings[28][7:0]};
  endfunction

  // Pass state, written by the main sequence

  int           pass_index = 0;
  logic [15:0]  pass_first = 0;
  logic [15:0]  flush_limit = 0;
  int           tile_chunks_log2 = 3;
  logic [39:0]  bin_base = 0;
  int           pass_lane_start [LANES];
  int           pass_lane_end [LANES];
  int           window = 0;
  int           pass_epoch = 0;
  int           start_epoch = 0;
  int           live_epoch = -1;
  int           drain_request = 0;
  bit           flush_watch = 0;
  int           lane_gap_percent = 0;
  int           drain_stall_percent = 0;
  int           rewind_request = 0;
  longint       appends_before_pass = 0;
  int           rewind_position [LANES];
  logic [15:0]  rewind_patch = 0;

  // Reset tracking

  int               reset_epoch = 0;
  int               reset_low_cycles = 0;
  int               cycles_since_reset = 0;
  logic             rst_n_before = 0;
  logic [LANES-1:0] offered_at_rise = '0;

  always @(posedge clk) begin
    if (rst_n === 1 && rst_n_before !== 1)
      offered_at_rise <= lane_valid;
    rst_n_before <= rst_n;
    if (!rst_n) begin
      if (reset_low_cycles == 0) begin
        reset_epoch <= reset_epoch + 1;
        cycles_since_reset <= 0;
      end else begin
        cycles_since_reset <= cycles_since_reset + 1;
      end
      reset_low_cycles <= reset_low_cycles + 1;
    end else begin
      reset_low_cycles <= 0;
      cycles_since_reset <= cycles_since_reset + 1;
    end
  end

  // The design sees rst_n through a synchroniser and a reset pipeline, so its
  // ports may still move for a few cycles after rst_n falls. Once rst_n is
  // high again they must be closed, however short the reset was.
  function automatic bit ports_closed();
    if (reset_epoch == 0 || start_epoch == reset_epoch)
      return 0;
    return cycles_since_reset >= RESET_GRACE || rst_n === 1;
  endfunction

  function automatic bit core_live();
    return rst_n && live_epoch == reset_epoch;
  endfunction

  // No transfer while in reset or clearing
  always @(posedge clk) begin
    if (ports_closed()) begin
      if (lane_ready !== '0)
        fail($sformatf("tessN_ready %b while the core is in reset, clearing or idle", lane_ready));
      if (drain_valid !== 0)
        fail("drain_valid high while the core is in reset or clearing");
      if (axi_awvalid !== 0 || axi_wvalid !== 0 || axi_arvalid !== 0)
        fail("AXI valid high while the core is in reset or clearing");
      if (!rst_n && reset_low_cycles >= RESET_GRACE && (axi_bready !== 0 || axi_rready !== 0))
        fail("BREADY or RREADY high during core reset");
    end
    if (core_live() && axi_bready !== 1)
      fail("BREADY low outside reset");
  end

  // L2 bus

  logic [287:0] l2_sampled [2] = '{default: '0};
  int           l2_history = 0;

  always @(posedge clk) begin
    if (l2_history >= 2 && l2_out !== l2_sampled[1])
      fail($sformatf("l2_out is not l2_in of two cycles before (%h, expected %h)", l2_out, l2_sampled[1]));
    l2_sampled[1] = l2_sampled[0];
    l2_sampled[0] = l2_in;
    if (l2_history < 2)
      l2_history++;
    l2_in <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  end

  // Lane drivers

  int          lane_position [LANES];
  int          lane_total [LANES];
  int          lane_stop [LANES] = '{default: MAX_BEATS};
  longint      lane_last_take [LANES] = '{default: 0};
  bit          lanes_enabled = 0;
  int          rewind_seen = 0;
  bit          patch_done [0:65535];
  logic [15:0] oldest_open = 0;
  int          max_distance = 0;
  int          most_retired = 0;
  longint      beats_taken = 0;
  longint      beats_taken_in_apb_reset = 0;
  longint      first_take_cycle = -1;

  // Lane intake. A lane may take up to two beats that fail the intake rule and
  // hold them, so the bench bounds the rule from outside: the retire pointer is
  // never ahead of oldest_open or behind pass_first, and FLUSH_PATCH is never
  // above flush_limit, which is set before its write starts.
  logic [15:0]    lane_recent [LANES][3];
  int             lane_recent_count [LANES];
  bit             lanes_shut = 0;
  bit [LANES-1:0] two_held = '0;
  int             most_held [LANES];
  longint         window_held_cycles = 0;

  function automatic int patch_distance(input logic [15:0] patch, input logic [15:0] base);
    logic [15:0] distance;
    distance = patch - base;
    return distance[15] ? 0 : int'(distance);
  endfunction

  function automatic bit surely_held(input logic [15:0] patch);
    if (patch_distance(patch, oldest_open) >= window)
      return 1;
    return patch_distance(patch, pass_first) >= patch_distance(16'(flush_limit + 1), pass_first);
  endfunction

  function automatic int held_beats(input int lane);
    int held;
    held = 0;
    for (int n = 0; n < 3 && n < lane_recent_count[lane]; n++)
      if (surely_held(lane_recent[lane][n]))
        held++;
    return held;
  endfunction

  task automatic take_beat(input int lane, input logic [171:0] beat);
    logic [15:0] patch;
    int distance;
    int retired;
    patch = beat[123:108];
    if (ports_closed() || lanes_shut) begin
      fail($sformatf("lane %0d took patch %0d while the core is in reset, clearing, idle, flushed or draining",
                     lane, patch));
    end else begin
      distance = patch_distance(patch, oldest_open);
      if (distance < window && distance > max_distance)
        max_distance = distance;
    end
    lane_recent[lane][2] = lane_recent[lane][1];
    lane_recent[lane][1] = lane_recent[lane][0];
    lane_recent[lane][0] = patch;
    lane_recent_count[lane]++;
    if (beat[170])
      patch_done[patch] = 1;
    retired = 0;
    while (patch_done[oldest_open]) begin
      patch_done[oldest_open] = 0;
      oldest_open++;
      retired++;
    end
    if (retired > most_retired)
      most_retired = retired;
    beats_taken++;
    if (!presetn)
      beats_taken_in_apb_reset++;
    if (first_take_cycle < 0)
      first_take_cycle = cycle;
  endtask

  always @(posedge clk) begin
    bit taken;
    bit rewound;
    int held;
    rewound = 0;

    // a full lane register keeps ready low
    for (int lane = 0; lane < LANES; lane++)
      if ((two_held[lane] || lanes_shut) && lane_ready[lane] === 1)
        fail($sformatf("tess%0d_ready high %s (last patches %0d %0d)", lane,
                       lanes_shut ? "while flushed or draining" : "while two beats wait for the intake rule",
                       lane_recent[lane][1], lane_recent[lane][0]));

    if (rewind_request != rewind_seen) begin
      rewind_seen = rewind_request;
      for (int distance = 0; distance < 256; distance++)
        patch_done[16'(oldest_open + distance)] = 0;
      oldest_open = rewind_patch;
      max_distance = 0;
      most_retired = 0;
      first_take_cycle = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_position[lane] = rewind_position[lane];
        lane_recent_count[lane] = 0;
      end
      rewound = 1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      taken = !rewound && lane_valid[lane] === 1 && lane_ready[lane] === 1;
      if (taken) begin
        take_beat(lane, lane_data[lane]);
        lane_position[lane]++;
        lane_last_take[lane] = cycle;
      end
      if (!lane_valid[lane] || taken || rewound) begin
        if (lanes_enabled && lane_position[lane] < lane_total[lane] && lane_position[lane] < lane_stop[lane] &&
            $urandom_range(99) >= lane_gap_percent) begin
          lane_valid[lane] <= 1;
          lane_data[lane] <= lane_beat(lane, lane_position[lane]);
        end else begin
          lane_valid[lane] <= 0;
          lane_data[lane] <= '0;
        end
      end
    end

    // a beat that surely fails the rule has not entered a walk, nor has any behind it
    for (int lane = 0; lane < LANES; lane++) begin
      held = ports_closed() ? 0 : held_beats(lane);
      if (held > 2)
        fail($sformatf("lane %0d took patch %0d while patches %0d and %0d wait (oldest open %0d, FLUSH_PATCH %0d)",
                       lane, lane_recent[lane][0], lane_recent[lane][2], lane_recent[lane][1], oldest_open,
                       flush_limit));
      if (held > most_held[lane])
        most_held[lane] = held;
      two_held[lane] = held >= 2;
      if (two_held[lane] && patch_distance(lane_recent[lane][1], oldest_open) >= window)
        window_held_cycles++;
    end
  end

  function automatic bit pass_traffic_done();
    for (int lane = 0; lane < LANES; lane++)
      if (lane_position[lane] < pass_lane_end[lane])
        return 0;
    return 1;
  endfunction

  int ramp_percent = 3;

  // every lane still offers beats of the pass and has passed its ramp
  function automatic bit full_load();
    int length;
    for (int lane = 0; lane < LANES; lane++) begin
      length = pass_lane_end[lane] - pass_lane_start[lane];
      if (lane_position[lane] >= pass_lane_end[lane])
        return 0;
      if ((lane_position[lane] - pass_lane_start[lane]) * 100 < length * ramp_percent)
        return 0;
    end
    return 1;
  endfunction

  // Expected bins

  function automatic bit entry_masked(input int tile, input int index);
    logic [39:0] address;
    address = bin_base + 40'(((tile << tile_chunks_log2) + index / 4) * 32);
    for (int n = 0; n < 4; n++)
      if (n < write_error_count && write_error_address[n] == address)
        return 1;
    return 0;
  endfunction

  function automatic logic [39:0] ring_base(input int tile);
    return bin_base + 40'((tile << tile_chunks_log2) * 32);
  endfunction

  // Spill writes and refill reads

  logic [127:0] chunk_written [0:TILES-1];
  int           writes_in_pass = 0;
  int           observed_pass_epoch = 0;
  int           next_read_tile = 0;
  int           reads_in_drain = 0;
  int           drain_started = 0;
  int           drain_finished = 0;
  int           read_epoch = 0;

  always @(posedge clk) begin
    longint offset;
    int tile;
    int chunk;
    int count;
    int stored;
    logic [31:0] strobe;
    if (observed_pass_epoch != pass_epoch) begin
      observed_pass_epoch = pass_epoch;
      for (int n = 0; n < TILES; n++)
        chunk_written[n] = '0;
      writes_in_pass = 0;
    end
    if (read_epoch != drain_request) begin
      read_epoch = drain_request;
      next_read_tile = 0;
      reads_in_drain = 0;
    end

    if (write_seen) begin
      offset = longint'(write_address) - longint'(bin_base);
      tile = int'(offset / 32) >> tile_chunks_log2;
      chunk = int'(offset / 32) & ((1 << tile_chunks_log2) - 1);
      if (offset < 0 || tile >= TILES) begin
        fail($sformatf("write to %h outside the bins at %h", write_address, bin_base));
      end else if (drain_started != drain_finished) begin
        fail($sformatf("write to %h during the drain", write_address));
      end else begin
        count = expected_count[tile];
        stored = count - 4 * chunk;
        if (stored <= 0) begin
          fail($sformatf("write of chunk %0d of tile %0d, which holds %0d entries", chunk, tile, count));
        end else begin
          if (chunk_written[tile][chunk])
            fail($sformatf("chunk %0d of tile %0d written twice in one pass", chunk, tile));
          chunk_written[tile][chunk] = 1;
          writes_in_pass++;
          strobe = stored >= 4 ? 32'hFFFF_FFFF : (32'h1 << (8 * stored)) - 1;
          if (write_strobe !== strobe)
            fail($sformatf("chunk %0d of tile %0d: WSTRB %h, expected %h (data %h)", chunk, tile, write_strobe,
                           strobe, write_data));
          for (int k = 0; k < 4 && k < stored; k++)
            if (write_data[64 * k +: 64] !== expected_entries[expected_first[tile] + 4 * chunk + k])
              fail($sformatf("chunk %0d of tile %0d entry %0d: written %h, expected %h", chunk, tile, k,
                             write_data[64 * k +: 64], expected_entries[expected_first[tile] + 4 * chunk + k]));
        end
      end
    end

    if (read_seen) begin
      if (drain_started == drain_finished)
        fail($sformatf("read of %h outside a drain", read_address));
      if (aw_count != b_count)
        fail($sformatf("read of %h while %0d writes wait for their response", read_address, aw_count - b_count));
      while (next_read_tile < TILES && expected_count[next_read_tile] == 0)
        next_read_tile++;
      if (next_read_tile >= TILES) begin
        fail($sformatf("read of %h after the last filled tile", read_address));
      end else begin
        if (read_address !== ring_base(next_read_tile) ||
            int'(read_length) != (int'(expected_count[next_read_tile]) + 3) / 4 - 1)
          fail($sformatf("read of %h length %0d, expected tile %0d at %h length %0d", read_address,
                         int'(read_length) + 1, next_read_tile, ring_base(next_read_tile),
                         (int'(expected_count[next_read_tile]) + 3) / 4));
        next_read_tile++;
        reads_in_drain++;
      end
    end
  end

  // Drain port

  int          drain_tile_expected = 0;
  int          drain_entry = 0;
  logic        drain_valid_before = 0;
  logic        drain_ready_before = 0;
  logic [141:0] drain_payload_before = '0;

  always @(posedge clk) begin
    int count;
    int remaining;
    logic [63:0] first_entry;
    logic [63:0] second_entry;
    if (drain_started != drain_request) begin
      drain_started = drain_request;
      drain_tile_expected = 0;
      drain_entry = 0;
    end
    if (drain_valid !== 0 && drain_started == drain_finished && core_live())
      fail($sformatf("drain_valid high outside DRAINING (tile %0d)", drain_tile));

    if (rst_n && rst_n_before && drain_valid_before === 1 && drain_ready_before === 0 &&
        (drain_valid !== 1 || {drain_data, drain_keep, drain_tile, drain_last} !== drain_payload_before))
      fail("drain beat dropped or changed before drain_ready");

    // Beats before the reset has acted come from the netlists' random start;
    // drain_valid in reset or clearing is checked with the other ports.
    if (drain_valid === 1 && drain_ready === 1 && core_live()) begin
      if (drain_started == drain_finished) begin
        fail($sformatf("drain beat for tile %0d outside DRAINING", drain_tile));
      end else begin
        count = expected_count[drain_tile_expected];
        remaining = count - drain_entry;
        if (int'(drain_tile) != drain_tile_expected)
          fail($sformatf("drain beat for tile %0d, expected tile %0d", drain_tile, drain_tile_expected));
        if (count == 0) begin
          if (drain_keep !== 2'b00 || drain_data !== '0 || drain_last !== 1)
            fail($sformatf("empty tile %0d: keep %b last %b data %h", drain_tile_expected, drain_keep,
                           drain_last, drain_data));
          remaining = 0;
        end else begin
          first_entry = expected_entries[expected_first[drain_tile_expected] + drain_entry];
          second_entry = expected_entries[expected_first[drain_tile_expected] + drain_entry + 1];
          if (drain_keep !== (remaining >= 2 ? 2'b11 : 2'b01) || drain_last !== (remaining <= 2))
            fail($sformatf("tile %0d entry %0d of %0d: keep %b last %b", drain_tile_expected, drain_entry,
                           count, drain_keep, drain_last));
          if (!entry_masked(drain_tile_expected, drain_entry) && drain_data[63:0] !== first_entry)
            fail($sformatf("tile %0d entry %0d: drained %h, expected %h", drain_tile_expected, drain_entry,
                           drain_data[63:0], first_entry));
          if (remaining >= 2 && !entry_masked(drain_tile_expected, drain_entry + 1) &&
              drain_data[127:64] !== second_entry)
            fail($sformatf("tile %0d entry %0d: drained %h, expected %h", drain_tile_expected,
                           drain_entry + 1, drain_data[127:64], second_entry));
          drain_entry += 2;
          remaining -= 2;
        end
        if (remaining <= 0) begin
          drain_tile_expected++;
          drain_entry = 0;
          if (drain_tile_expected == TILES) begin
            drain_finished = drain_started;
            lanes_shut = 0;
          end
        end
      end
    end


    drain_valid_before <= drain_valid;
    drain_ready_before <= drain_ready;
    drain_payload_before <= {drain_data, drain_keep, drain_tile, drain_last};
    drain_ready <= $urandom_range(99) >= drain_stall_percent;
  end

  // Flush completion seen on irq

  logic irq_before = 0;
  int   expected_writes = 0;

  int most_waiting = 0;

  always @(posedge clk) begin
    if (aw_count - b_count > most_waiting)
      most_waiting = aw_count - b_count;
    if (flush_watch && irq === 1 && irq_before !== 1) begin
      if (writes_in_pass != expected_writes)
        fail($sformatf("FLUSH_DONE after %0d of %0d chunk writes", writes_in_pass, expected_writes));
      if (aw_count != b_count)
        fail($sformatf("FLUSH_DONE while %0d writes wait for their response", aw_count - b_count));
    end
    irq_before <= irq;
  end

  // APB master

  bit          apb_request_write = 0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  int          apb_requested = 0;
  int          apb_served = 0;
  logic [31:0] apb_result = '0;
  bit          apb_result_error = 0;
  bit          apb_result_aborted = 0;
  int          apb_result_waits = 0;

  // Every access goes through this one process, which keeps each caller small.
  initial begin : apb_master
    int waits;
    forever begin
      wait (apb_requested != apb_served);
      waits = 0;
      apb_result_aborted = 0;
      apb_result_error = 0;
      apb_result = '0;
      @(posedge pclk);
      apb_psel <= 1;
      apb_penable <= 0;
      apb_pwrite <= apb_request_write;
      apb_paddr <= apb_request_address;
      apb_pwdata <= apb_request_data;
      @(posedge pclk);
      apb_penable <= 1;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          apb_result_aborted = 1;
          break;
        end
        if (apb_pready === 1) begin
          apb_result = apb_prdata;
          apb_result_error = apb_pslverr === 1;
          apb_result_waits = waits;
          if (apb_pslverr !== 0 && apb_pslverr !== 1)
            fail($sformatf("PSLVERR unknown at offset %h", apb_request_address));
          break;
        end
        waits++;
        if (waits > 400) begin
          fail($sformatf("APB access at offset %h never ended", apb_request_address));
          finish_run();
        end
      end
      apb_psel <= 0;
      apb_penable <= 0;
      apb_served = apb_requested;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit aborted);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_requested++;
    wait (apb_served == apb_requested);
    read_data = apb_result;
    error = apb_result_error;
    aborted = apb_result_aborted;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input bit expect_error = 0);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    apb_access(1, address, data, read_data, error, aborted);
    bench_checks::check_access(1, address, data, error, aborted, expect_error);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               input bit expect_error = 0);
    bit error;
    bit aborted;
    apb_access(0, address, 0, data, error, aborted);
    bench_checks::check_access(0, address, data, error, aborted, expect_error);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    bench_checks::check_value(address, data, expected);
  endtask

  // Performance counters. A snapshot falls somewhere inside its COMMAND
  // write, so each one bounds the cycle at which PERF_CYCLES was 0, and all
  // bounds since the last core reset must overlap.
  int          perf_epoch = -1;
  longint      perf_zero_earliest;
  longint      perf_zero_latest;
  logic [31:0] perf_last_appends;
  logic [31:0] cycles_ones;
  logic [31:0] cycles_zeros;
  logic [31:0] cycles_most;
  logic [31:0] appends_ones;
  logic [31:0] appends_zeros;
  logic [31:0] appends_most;

  task automatic snapshot(output logic [31:0] cycles_now, output logic [31:0] appends_now);
    longint write_start;
    longint write_end;
    write_start = cycle;
    write_register(COMMAND, PERF_SNAPSHOT);
    write_end = cycle;
    read_register(PERF_CYCLES, cycles_now);
    read_register(PERF_APPENDS, appends_now);
    if (perf_epoch != reset_epoch) begin
      perf_epoch = reset_epoch;
      perf_zero_earliest = write_start - longint'(cycles_now);
      perf_zero_latest = write_end - longint'(cycles_now);
      perf_last_appends = 0;
      cycles_ones = 0;
      cycles_zeros = 0;
      cycles_most = 0;
      appends_ones = 0;
      appends_zeros = 0;
      appends_most = 0;
    end
    if (write_start - longint'(cycles_now) > perf_zero_earliest)
      perf_zero_earliest = write_start - longint'(cycles_now);
    if (write_end - longint'(cycles_now) < perf_zero_latest)
      perf_zero_latest = write_end - longint'(cycles_now);
    if (perf_zero_earliest > perf_zero_latest) begin
      fail($sformatf("PERF_CYCLES %0d in a snapshot between bench cycles %0d and %0d disagrees with earlier ones",
                     cycles_now, write_start, write_end));
      perf_zero_earliest = write_start - longint'(cycles_now);
      perf_zero_latest = write_end - longint'(cycles_now);
    end
    if (appends_now < perf_last_appends)
      fail($sformatf("PERF_APPENDS fell from %0d to %0d", perf_last_appends, appends_now));
    perf_last_appends = appends_now;
    cycles_ones |= cycles_now;
    cycles_zeros |= ~cycles_now;
    appends_ones |= appends_now;
    appends_zeros |= ~appends_now;
    if (cycles_now > cycles_most)
      cycles_most = cycles_now;
    if (appends_now > appends_most)
      appends_most = appends_now;
  endtask

  // every bit below the top one of the largest value has been seen at 0 and at 1
  task automatic check_perf_bits(input int lowest_append_bit);
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      if (cycles_most >> (bit_index + 1) != 0 && !(cycles_ones[bit_index] && cycles_zeros[bit_index]))
        fail($sformatf("PERF_CYCLES bit %0d never changed in snapshots up to %0d", bit_index, cycles_most));
      if (bit_index >= lowest_append_bit && appends_most >> (bit_index + 1) != 0 &&
          !(appends_ones[bit_index] && appends_zeros[bit_index]))
        fail($sformatf("PERF_APPENDS bit %0d never changed in snapshots up to %0d", bit_index, appends_most));
    end
  endtask

  // Core reset and clearing

  task automatic wait_clearing(input realtime rise_time, input bit first_must_fail);
    logic [31:0] data;
    bit error;
    bit aborted;
    int attempts;
    attempts = 0;
    forever begin
      apb_access(0, ID, 0, data, error, aborted);
      if (error && data !== 0)
        fail($sformatf("read during clearing with PSLVERR returned %h, not 0", data));
      if (attempts == 0 && first_must_fail && !error)
        fail("first APB access after the core reset was served during clearing");
      attempts++;
      if (!error)
        break;
      if ($realtime - rise_time > CLEARING_CYCLES * period_ns + 200.0) begin
        fail("core still clearing 300 cycles after rst_n rose");
        finish_run();
      end
    end
    if ($realtime - rise_time > CLEARING_CYCLES * period_ns + 200.0)
      fail("first served APB access came later than 300 cycles of clearing allow");
    live_epoch = reset_epoch;
    window = data[7:0];
    if (data !== expected_id())
      fail($sformatf("ID reads %h, expected %h for cases built at a window of %0d", data, expected_id(),
                     settings[28]));
  endtask

  task automatic check_reset_values();
    expect_register(STATUS, IDLE);
    expect_register(EVENTS, 0);
    expect_register(FLUSH_PATCH, 0);
    expect_register(RETIRE_PTR, 0);
    expect_register(IRQ_ENABLE, 0);
    expect_register(BIN_BASE_LO, 0);
    expect_register(BIN_BASE_HI, 0);
    expect_register(TILE_CHUNKS, 3);
    expect_register(DROP_COUNT, 0);
    expect_register(PERF_CYCLES, 0);
    expect_register(PERF_APPENDS, 0);
    if (irq !== 0)
      fail("irq high after reset");
  endtask

  task automatic power_up();
    rst_n = 0;
    presetn = 0;
    repeat (20) @(posedge clk);
    @(posedge pclk);
    presetn <= 1;
    @(posedge clk);
    rst_n <= 1;
    @(posedge clk);
    wait_clearing($realtime, 0);
    check_reset_values();
  endtask

  // wait states of an access refused in reset, for reads that start just after the fall
  int refused_waits = -1;

  task automatic core_reset(input int low_cycles, input bit access_in_reset, input bit check_values = 1);
    logic [31:0] data;
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 0;
    if (access_in_reset) begin
      repeat (RESET_GRACE + 4) @(posedge clk);
      read_register(STATUS, data, 1);
      refused_waits = apb_result_waits;
      write_register(BIN_BASE_LO, 32'h0001_0000, 1);
    end
    release_core_reset(low_cycles, check_values);
  endtask

  task automatic release_core_reset(input int low_cycles, input bit check_values);
    realtime rise_time;

    // rst_n moves a quarter period after an edge, so that the design samples
    // it low at exactly low_cycles edges in both simulators
    while (reset_low_cycles < low_cycles) begin
      @(posedge clk);
      #(period_ns / 4.0);
    end
    rst_n = 1;
    rise_time = $realtime;

    // beats taken before the design saw the reset are lost with the pass
    while (cycles_since_reset < RESET_GRACE)
      @(posedge clk);
    rewind_patch = pass_first;
    for (int lane = 0; lane < LANES; lane++)
      rewind_position[lane] = pass_lane_start[lane];
    rewind_request++;
    pass_epoch++;
    appends_before_pass = 0;
    lanes_shut = 0;
    drain_finished = drain_request;
    wait_clearing(rise_time, 1);
    if (check_values)
      check_reset_values();
  endtask

  localparam int SHORTEST_RESET = 4;

  // the transfer on offer that a shortest reset is to meet
  function automatic bit transfer_waiting(input string port);
    bit write_waits;
    write_waits = axi_awvalid === 1 && axi_awready === 0 && axi_wvalid === 0;
    case (port)
      "aw": return write_waits;
      "lane": return write_waits && (lane_ready & ~lane_valid) != 0;
      "ar": return axi_arvalid === 1 && axi_arready === 0;
      default: return drain_valid === 1 && drain_ready === 0;
    endcase
  endfunction

  task automatic wait_transfer(input string port, input longint budget);
    longint started;
    started = cycle;
    do begin
      @(posedge clk);
      if (cycle - started > budget) begin
        fail($sformatf("no %s transfer waiting after %0d cycles", port, budget));
        finish_run();
      end
    end while (!transfer_waiting(port));
  endtask

  // Shortest reset, falling just after the edge at which the transfer was
  // seen. The interconnect and the drain sink are reset with the core, so
  // unless the run holds them they are ready again from the rise.
  task automatic short_reset(input bit hold_ready);
    #(period_ns / 4.0);
    rst_n = 0;
    if (!hold_ready) begin
      aw_stall = 0;
      ar_stall = 0;
      drain_stall_percent = 0;
    end
    release_core_reset(SHORTEST_RESET, 0);
  endtask

  // Core reset at a set point of an APB read of ID: lead cycles after PSEL
  // rises, or -lead cycles after the pclk edge before the setup phase when
  // negative. A read that starts after rst_n fell must end with PSLVERR, and
  // as promptly as a read in reset. A fall just before the setup phase
  // reaches the bridge only through its own synchroniser of rst_n, because
  // the core's clearing flag rises several cycles later.
  task automatic reset_in_access(input int lead, input int low_cycles);
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    realtime fall_time;
    realtime select_time;
    realtime end_time;
    fall_time = 0;
    fork
      begin
        if (lead < 0) begin
          @(posedge pclk);
          repeat (-lead) @(posedge clk);
          rst_n <= 0;
          fall_time = $realtime;
        end
        apb_access(0, ID, 0, data, error, aborted);
        waits = apb_result_waits;
        end_time = $realtime;
      end
      begin
        @(posedge apb_psel);
        select_time = $realtime;
        if (lead >= 0) begin
          repeat (lead) @(posedge clk);
          rst_n <= 0;
          fall_time = $realtime;
        end
      end
    join
    if (error && data !== 0)
      fail($sformatf("read of ID with PSLVERR returned %h, not 0", data));
    if (!error && data !== expected_id())
      fail($sformatf("read of ID without PSLVERR returned %h", data));
    if (!error && select_time > fall_time)
      fail($sformatf("read of ID that started %0.2f ns after rst_n fell ended without PSLVERR",
                     select_time - fall_time));
    if (select_time > fall_time && waits != refused_waits)
      fail($sformatf("read of ID that started %0.2f ns after rst_n fell took %0d wait states, %0d in reset",
                     select_time - fall_time, waits, refused_waits));
    $display("rst_n fell %0d cycles after PSEL: PSLVERR %0d, read data %h, %0d wait states, access ended %0.2f ns after the fall",
             lead, error, data, waits, end_time - fall_time);
    release_core_reset(low_cycles, 0);
  endtask

  // Passes

  task automatic load_pass(input int pass);
    string folder;
    int total;
    folder = {"tests/cases/", test, "/"};
    for (int tile = 0; tile < TILES; tile++)
      expected_count[tile] = 0;
    $readmemh({folder, $sformatf("counts%0d.hex", pass)}, expected_count);
    $readmemh({folder, $sformatf("entries%0d.hex", pass)}, expected_entries);
    total = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      expected_first[tile] = total;
      total += expected_count[tile];
    end
    if (total != pass_setting(pass, 5))
      fail($sformatf("case files disagree: %0d entries, settings say %0d", total, pass_setting(pass, 5)));
    pass_index = pass;
    tile_chunks_log2 = pass_setting(pass, 2);
    bin_base = {pass_setting(pass, 4)[7:0], pass_setting(pass, 3)};
    expected_writes = pass_setting(pass, 7);
    for (int lane = 0; lane < LANES; lane++) begin
      pass_lane_start[lane] = pass == 0 ? 0 : pass_lane_end[lane];
      pass_lane_end[lane] = pass_lane_start[lane] + pass_setting(pass, 9 + lane);
      lane_total[lane] = settings[2 + lane];
    end
    pass_epoch++;
  endtask

  // Directed passes of one-tile beats, one beat a patch, built by the bench
  // after the case's own beats. Lane 0 carries the first 32 patches and
  // lanes 1 to 3 the last 12 in turn. The patches take four tiles in turn,
  // so every bin mixes lane 0's patches with later ones.
  localparam int DIRECTED_PATCHES = 44;
  localparam int DIRECTED_LANE0 = 32;

  int directed_end [LANES];

  function automatic int directed_tile(input int index);
    case (index % 4)
      0: return 0;
      1: return 77;
      2: return 1980;
      default: return 2047;
    endcase
  endfunction

  function automatic logic [171:0] one_tile_beat(input int tile, input logic [15:0] patch, input logic [13:0] prim,
                                                 input logic [31:0] offset);
    logic [171:0] beat;
    logic [17:0] x;
    logic [17:0] y;
    x = 18'(((tile % 64) * 32 + 8) * 16);
    y = 18'(((tile / 64) * 32 + 8) * 16);
    beat = '0;
    beat[17:0] = x;
    beat[35:18] = y;
    beat[53:36] = x + 18'(12 * 16);
    beat[71:54] = y;
    beat[89:72] = x;
    beat[107:90] = y + 18'(12 * 16);
    beat[123:108] = patch;
    beat[137:124] = prim;
    beat[169:138] = offset;
    beat[170] = 1;
    return beat;
  endfunction

  task automatic set_lane_beat(input int lane, input int position, input logic [171:0] beat);
    case (lane)
      0: lane0_beats[position] = beat;
      1: lane1_beats[position] = beat;
      2: lane2_beats[position] = beat;
      default: lane3_beats[position] = beat;
    endcase
  endtask

  task automatic load_directed_pass(input int pass, input logic [15:0] first);
    int field;
    int tile;
    int lane;
    int total;
    int writes;
    int placed [4];
    logic [15:0] patch;
    logic [31:0] offset;
    logic [39:0] base;

    for (tile = 0; tile < TILES; tile++)
      expected_count[tile] = 0;
    for (int k = 0; k < DIRECTED_PATCHES; k++)
      expected_count[directed_tile(k)]++;
    total = 0;
    writes = 0;
    for (tile = 0; tile < TILES; tile++) begin
      expected_first[tile] = total;
      total += expected_count[tile];
      writes += (int'(expected_count[tile]) + 3) / 4;
    end

    for (lane = 0; lane < LANES; lane++)
      pass_lane_start[lane] = directed_end[lane];
    placed = '{default: 0};
    for (int k = 0; k < DIRECTED_PATCHES; k++) begin
      patch = 16'(first + k);
      offset = {16'(pass), 16'(k)};
      tile = directed_tile(k);
      expected_entries[expected_first[tile] + placed[k % 4]] = {2'b00, patch, 14'(k), offset};
      placed[k % 4]++;
      lane = k < DIRECTED_LANE0 ? 0 : 1 + (k - DIRECTED_LANE0) % 3;
      set_lane_beat(lane, directed_end[lane], one_tile_beat(tile, patch, 14'(k), offset));
      directed_end[lane]++;
    end

    base = 40'h01_4000_0000 + 40'(pass) * 40'h0100_0000;
    field = PASS_SETTINGS + PASS_STRIDE * pass;
    settings[field + 0] = first;
    settings[field + 1] = 16'(first + DIRECTED_PATCHES - 1);
    settings[field + 2] = 3;
    settings[field + 3] = base[31:0];
    settings[field + 4] = base[39:32];
    settings[field + 5] = total;
    settings[field + 6] = 0;
    settings[field + 7] = writes;
    settings[field + 8] = 4;
    for (lane = 0; lane < LANES; lane++)
      settings[field + 9 + lane] = directed_end[lane] - pass_lane_start[lane];
    settings[field + 13] = 0;
    settings[field + 14] = 0;

    pass_index = pass;
    tile_chunks_log2 = 3;
    bin_base = base;
    expected_writes = writes;
    for (lane = 0; lane < LANES; lane++) begin
      pass_lane_end[lane] = directed_end[lane];
      lane_total[lane] = directed_end[lane];
    end
    pass_epoch++;
  endtask

  // settings written before the lanes open
  task automatic write_settings(input logic [39:0] base);
    bin_base = base;
    write_register(BIN_BASE_LO, base[31:0]);
    write_register(BIN_BASE_HI, {24'b0, base[39:32]});
    if (tile_chunks_log2 != 3 || pass_index != 0)
      write_register(TILE_CHUNKS, tile_chunks_log2);
    expect_register(BIN_BASE_LO, {base[31:12], 12'b0});
    expect_register(BIN_BASE_HI, {24'b0, base[39:32]});
    expect_register(TILE_CHUNKS, tile_chunks_log2);
  endtask

  longint start_done_cycle = 0;

  task automatic start_pass(input logic [15:0] limit, input logic [31:0] irq_enable);
    pass_first = pass_setting(pass_index, 0);
    flush_limit = limit;
    rewind_patch = pass_first;
    for (int lane = 0; lane < LANES; lane++)
      rewind_position[lane] = pass_lane_start[lane];
    rewind_request++;
    lanes_enabled = 1;
    write_register(IRQ_ENABLE, irq_enable);
    write_register(FLUSH_PATCH, limit);
    start_epoch = reset_epoch;
    write_register(START, pass_first);
    start_done_cycle = cycle;
    $display("pass %0d: started at cycle %0d", pass_index, cycle);
  endtask

  task automatic raise_limit(input logic [15:0] limit);
    flush_limit = limit;
    write_register(FLUSH_PATCH, limit);
  endtask

  task automatic next_pass(input int pass);
    load_pass(pass);
    write_settings(bin_base);
    pass_first = pass_setting(pass, 0);
    raise_limit(pass_setting(pass, 1));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_traffic(input longint budget);
    longint started;
    started = cycle;
    while (!pass_traffic_done()) begin
      wait_cycles(8);
      if (cycle - started > budget) begin
        fail($sformatf("pass %0d: lanes still hold beats after %0d cycles (positions %0d %0d %0d %0d)",
                       pass_index, budget, lane_position[0], lane_position[1], lane_position[2],
                       lane_position[3]));
        finish_run();
      end
    end
    $display("pass %0d: lanes delivered by cycle %0d", pass_index, cycle);
  endtask

  task automatic wait_event(input logic [31:0] mask, input longint budget, output logic [31:0] events);
    longint started;
    started = cycle;
    forever begin
      read_register(EVENTS, events);
      if ((events & mask) != 0)
        break;
      if (cycle - started > budget) begin
        fail($sformatf("pass %0d: event %h not set after %0d cycles", pass_index, mask, budget));
        finish_run();
      end
      wait_cycles(8);
    end
  endtask

  task automatic wait_pointer(input logic [15:0] patch, input longint budget);
    logic [31:0] data;
    longint started;
    started = cycle;
    forever begin
      read_register(RETIRE_PTR, data);
      if (data[15:0] == patch)
        break;
      if (cycle - started > budget) begin
        fail($sformatf("pass %0d: RETIRE_PTR %0d, not %0d after %0d cycles", pass_index, data, patch, budget));
        finish_run();
      end
    end
  endtask

  task automatic wait_held(input int lane, input longint budget);
    longint started;
    started = cycle;
    while (!two_held[lane]) begin
      @(posedge clk);
      if (cycle - started > budget) begin
        fail($sformatf("lane %0d holds no two beats after %0d cycles", lane, budget));
        finish_run();
      end
    end
  endtask

  // chunks of the pass in its fullest slice
  function automatic int most_slice_chunks();
    int chunks [8];
    int most;
    for (int slice = 0; slice < 8; slice++)
      chunks[slice] = 0;
    for (int tile = 0; tile < TILES; tile++)
      chunks[{tile[6], tile[1:0]}] += (int'(expected_count[tile]) + 3) / 4;
    most = 0;
    for (int slice = 0; slice < 8; slice++)
      if (chunks[slice] > most)
        most = chunks[slice];
    return most;
  endfunction

  task automatic check_irq(input logic [31:0] irq_enable);
    logic [31:0] events;
    read_register(EVENTS, events);
    wait_cycles(4);
    if (irq !== |(events & irq_enable))
      fail($sformatf("irq %b with EVENTS %h and IRQ_ENABLE %h", irq, events, irq_enable));
  endtask

  task automatic flush_pass(input bit issue_flush, input longint budget);
    logic [31:0] events;
    logic [31:0] data;
    logic [31:0] cycles;
    logic [31:0] expected_events;
    flush_watch = 1;
    if (issue_flush)
      write_register(COMMAND, FLUSH);
    wait_event(FLUSH_DONE, budget, events);
    lanes_shut = 1;
    flush_watch = 0;
    $display("pass %0d: FLUSH_DONE seen at cycle %0d", pass_index, cycle);
    if (writes_in_pass != expected_writes || aw_count != b_count)
      fail($sformatf("pass %0d flushed with %0d of %0d chunks written, %0d responses missing", pass_index,
                     writes_in_pass, expected_writes, aw_count - b_count));
    expect_register(STATUS, FLUSHED);
    expect_register(RETIRE_PTR, 16'(flush_limit + 1));
    expect_register(DROP_COUNT, pass_setting(pass_index, 6));
    snapshot(cycles, data);
    if (data != appends_before_pass + pass_setting(pass_index, 5))
      fail($sformatf("PERF_APPENDS %0d, expected %0d entries appended since reset", data,
                     appends_before_pass + pass_setting(pass_index, 5)));
    appends_before_pass += pass_setting(pass_index, 5);
    read_register(EVENTS, events);
    expected_events = FLUSH_DONE;
    if (pass_setting(pass_index, 6) != 0)
      expected_events |= RING_OVERFLOW;
    if (pass_setting(pass_index, 13) != 0)
      expected_events |= AXI_WRITE_ERROR;
    if ((events & ~DRAIN_REFUSED) != expected_events)
      fail($sformatf("pass %0d flushed with EVENTS %h, expected %h", pass_index, events, expected_events));
  endtask

  task automatic drain_pass(input int stall_percent, input longint budget);
    logic [31:0] events;
    logic [31:0] expected_events;
    longint started;
    drain_stall_percent = stall_percent;
    drain_request++;
    write_register(COMMAND, DRAIN);
    started = cycle;
    while (drain_finished != drain_request) begin
      wait_cycles(16);
      if (cycle - started > budget) begin
        fail($sformatf("pass %0d: drain at tile %0d after %0d cycles", pass_index, drain_tile_expected, budget));
        finish_run();
      end
    end
    wait_event(DRAIN_DONE, 2000, events);
    $display("pass %0d: DRAIN_DONE seen at cycle %0d", pass_index, cycle);
    if (reads_in_drain != pass_setting(pass_index, 8))
      fail($sformatf("drain read %0d bins from memory, expected %0d", reads_in_drain, pass_setting(pass_index, 8)));
    expected_events = FLUSH_DONE | DRAIN_DONE;
    if (pass_setting(pass_index, 6) != 0)
      expected_events |= RING_OVERFLOW;
    if (pass_setting(pass_index, 13) != 0)
      expected_events |= AXI_WRITE_ERROR;
    if (pass_setting(pass_index, 14) != 0)
      expected_events |= AXI_READ_ERROR;
    if ((events & ~DRAIN_REFUSED) != expected_events)
      fail($sformatf("pass %0d drained with EVENTS %h, expected %h", pass_index, events, expected_events));
    expect_register(STATUS, OPEN);
    expect_register(RETIRE_PTR, 16'(flush_limit + 1));
    expect_register(DROP_COUNT, 0);
    write_register(EVENTS, 32'h3F);
    expect_register(EVENTS, 0);
  endtask

  // Throughput from PERF_SNAPSHOT pairs taken under full offered load

  task automatic measure_rate(input string figure, input int min_window, input int lowest_append_bit,
                              input longint budget);
    logic [31:0] cycles_now;
    logic [31:0] appends_now;
    logic [31:0] cycles_first;
    logic [31:0] appends_first;
    logic [31:0] cycles_last;
    logic [31:0] appends_last;
    longint bench_first;
    longint bench_last;
    longint bench_now;
    longint started;
    int writes_first;
    int writes_last;
    bit loaded;
    int samples;
    real rate;
    samples = 0;
    started = cycle;
    while (!pass_traffic_done()) begin
      loaded = full_load();
      bench_now = cycle;
      snapshot(cycles_now, appends_now);
      loaded &= full_load();
      if (loaded) begin
        if (samples == 0) begin
          cycles_first = cycles_now;
          appends_first = appends_now;
          bench_first = bench_now;
          writes_first = aw_count;
        end
        writes_last = aw_count;
        cycles_last = cycles_now;
        appends_last = appends_now;
        bench_last = bench_now;
        samples++;
      end
      if (cycle - started > budget) begin
        fail($sformatf("lanes still hold beats after %0d cycles", budget));
        finish_run();
      end
    end
    check_perf_bits(lowest_append_bit);
    if (samples < 2) begin
      fail("no two snapshots under full load");
      return;
    end
    if (cycles_last - cycles_first < min_window)
      fail($sformatf("full load held for only %0d cycles between snapshots", cycles_last - cycles_first));
    if ((longint'(cycles_last - cycles_first) - (bench_last - bench_first)) > 40 ||
        (longint'(cycles_last - cycles_first) - (bench_last - bench_first)) < -40)
      fail($sformatf("PERF_CYCLES advanced %0d cycles while the bench counted %0d", cycles_last - cycles_first,
                     bench_last - bench_first));
    rate = real'(appends_last - appends_first) / real'(cycles_last - cycles_first);
    $display("window of %0d cycles, %0d appends, %0d chunk writes", cycles_last - cycles_first,
             appends_last - appends_first, writes_last - writes_first);
    $display("FIGURE %s %0.3f", figure, rate);
  endtask

  // Runs

  task automatic load_case();
    string folder;
    folder = {"tests/cases/", test, "/"};
    for (int n = 0; n < 96; n++)
      settings[n] = 'x;
    $readmemh({folder, "settings.hex"}, settings);
    if (settings[0] !== 1) begin
      fail($sformatf("no case files for test '%s'", test));
      finish_run();
    end
    $readmemh({folder, "lane0.hex"}, lane0_beats);
    $readmemh({folder, "lane1.hex"}, lane1_beats);
    $readmemh({folder, "lane2.hex"}, lane2_beats);
    $readmemh({folder, "lane3.hex"}, lane3_beats);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_total[lane] = settings[2 + lane];
      directed_end[lane] = lane_total[lane];
    end
    write_error_count = settings[6][2:0];
    read_error_count = settings[7][2:0];
    for (int n = 0; n < 4; n++) begin
      write_error_address[n] = {settings[9 + 2 * n][7:0], settings[8 + 2 * n]};
      read_error_address[n] = {settings[17 + 2 * n][7:0], settings[16 + 2 * n]};
    end
  endtask

  // one pass opened after reset, run to its drain
  task automatic simple_pass(input int stall_percent);
    load_pass(0);
    write_settings(bin_base);
    start_pass(pass_setting(0, 1), FLUSH_DONE | DRAIN_DONE);
    expect_register(STATUS, OPEN);
    write_register(COMMAND, FLUSH);
    wait_traffic(40000);
    flush_pass(0, 30000);
    drain_pass(stall_percent, 40000);
  endtask

  // A directed pass run to FLUSH_DONE, whose chunk writes check every entry.
  // Lanes 1 to 3 offer their first beats before START and must hold two each
  // until lane 0 brings the oldest patches.
  task automatic directed_pass(input int pass, input logic [15:0] first);
    load_directed_pass(pass, first);
    write_settings(bin_base);
    for (int lane = 0; lane < LANES; lane++)
      lane_stop[lane] = lane == 0 ? pass_lane_start[0] : MAX_BEATS;
    start_pass(pass_setting(pass, 1), FLUSH_DONE | DRAIN_DONE);
    for (int lane = 1; lane < LANES; lane++)
      wait_held(lane, 400);
    lane_stop[0] = MAX_BEATS;
    write_register(COMMAND, FLUSH);
    wait_traffic(4000);
    flush_pass(0, 4000);
  endtask

  task automatic run_measured(input string figure, input int ramp, input int min_window,
                              input int lowest_append_bit, input bit drain = 1);
    ramp_percent = ramp;
    load_pass(0);
    write_settings(bin_base);
    start_pass(pass_setting(0, 1), FLUSH_DONE | DRAIN_DONE);
    measure_rate(figure, min_window, lowest_append_bit, 40000);
    flush_pass(1, 30000);
    if (drain)
      drain_pass(0, 40000);
  endtask

  task automatic run_random();
    logic [15:0] last;
    logic [31:0] data;
    lane_gap_percent = 20;
    ready_low_percent = 20;
    response_gap_percent = 20;
    write_latency_max = 20;
    load_pass(0);
    write_settings(bin_base);
    last = pass_setting(0, 1);
    start_pass(16'(pass_setting(0, 0) + 24), FLUSH_DONE | DRAIN_DONE);
    wait (first_take_cycle >= 0);
    write_register(BIN_BASE_LO, 32'h0200_0000, 1);
    write_register(TILE_CHUNKS, 5, 1);
    write_register(START, 0, 1);
    expect_register(BIN_BASE_LO, bin_base[31:0]);

    // FLUSH_PATCH raised as patches arrive
    while (flush_limit != last) begin
      while (16'(flush_limit + 1 - oldest_open) > 12)
        wait_cycles(16);
      raise_limit(16'(flush_limit - pass_first) + 40 >= 16'(last - pass_first) ? last : 16'(flush_limit + 40));
    end
    wait_cycles(200);
    write_register(COMMAND, FLUSH);
    wait_traffic(40000);
    flush_pass(0, 30000);
    drain_pass(10, 40000);

    // second pass with other ring settings
    next_pass(1);
    write_register(COMMAND, FLUSH);
    wait_traffic(40000);
    flush_pass(0, 30000);
    drain_pass(10, 40000);
  endtask

  task automatic run_same_tile();
    logic [15:0] segment;
    int pairs;
    segment = settings[26][15:0];
    pairs = settings[27];
    load_pass(0);
    write_settings(bin_base);
    start_pass(16'(segment - 1), FLUSH_DONE | DRAIN_DONE);
    wait_pointer(segment, 20000);

    // each pair leaves the lane registers in one cycle when FLUSH_PATCH rises
    for (int pair = 0; pair < pairs; pair++) begin
      wait_held(0, 400);
      wait_held(1, 400);
      raise_limit(16'(segment + 2 * pair + 1));
      wait_pointer(16'(segment + 2 * pair + 2), 2000);
    end
    raise_limit(pass_setting(0, 1));
    write_register(COMMAND, FLUSH);
    wait_traffic(40000);
    flush_pass(0, 30000);
    drain_pass(10, 40000);
  endtask

  task automatic run_full_window();
    logic [31:0] cycles;
    logic [31:0] appends;
    logic [31:0] pointer;
    write_latency_max = 8;
    load_pass(0);
    write_settings(bin_base);
    aw_stall = 1;
    start_pass(pass_setting(0, 1), FLUSH_DONE | DRAIN_DONE);
    wait_cycles(2000);
    if (max_distance != window - 1)
      fail($sformatf("window not filled: largest distance from the oldest open patch %0d", max_distance));

    // every patch of the window was complete when the oldest one ended, so the
    // pointer then passed them one a cycle
    $display("AWREADY low: at most %0d patches completed by one beat", most_retired);
    if (most_retired < window)
      fail($sformatf("at most %0d patches completed by one beat, not the window of %0d", most_retired, window));

    // the pointer has passed patches 5, 6 and 7 while slice 0 cannot append
    snapshot(cycles, appends);
    read_register(RETIRE_PTR, pointer);
    $display("AWREADY low: RETIRE_PTR %0d (pass starts at %0d), %0d of %0d entries appended", pointer,
             pass_first, appends, pass_setting(0, 5));
    if (patch_distance(pointer[15:0], pass_first) < 8)
      fail($sformatf("RETIRE_PTR %0d has not passed patch %0d while AWREADY was low", pointer, pass_first + 7));
    if (appends >= pass_setting(0, 5))
      fail("every entry appended while AWREADY was low");
    aw_stall = 0;
    ready_low_percent = 10;
    write_register(COMMAND, FLUSH);
    wait_traffic(40000);
    flush_pass(0, 30000);
  endtask

  // The lanes would keep about 97 patches open, so they wait at the window.
  // The bins are those of the workload's tiles, whose drain that run checks,
  // so this run ends at FLUSH_DONE.
  task automatic run_open_patches();
    run_measured("open_patches_appends_per_cycle", 3, 1000, 1, 0);
    $display("largest distance from the oldest open patch %0d, two beats held beyond the window in %0d lane cycles",
             max_distance, window_held_cycles);
    if (max_distance != window - 1)
      fail($sformatf("window not filled: largest distance from the oldest open patch %0d", max_distance));
    if (window_held_cycles == 0)
      fail("no lane held two beats beyond the window");
  endtask

  task automatic check_register_access();
    logic [31:0] data;
    logic [31:0] appends;

    // unmapped, read-only and write-only
    read_register(12'h004, data, 1);
    write_register(12'h004, 32'h1, 1);
    read_register(12'h03C, data, 1);
    read_register(12'hFFC, data, 1);
    write_register(12'h800, 32'h1, 1);
    read_register(START, data, 1);
    read_register(COMMAND, data, 1);
    write_register(ID, 32'h0, 1);
    write_register(STATUS, 32'h1, 1);
    write_register(RETIRE_PTR, 32'h5, 1);
    write_register(DROP_COUNT, 32'h5, 1);
    write_register(PERF_CYCLES, 32'h5, 1);
    write_register(PERF_APPENDS, 32'h5, 1);
    expect_register(RETIRE_PTR, 0);
    expect_register(STATUS, IDLE);

    // field widths, and address bits 1:0 ignored
    write_register(BIN_BASE_LO, 32'hFFFF_FFFF);
    expect_register(BIN_BASE_LO, 32'hFFFF_F000);
    write_register(BIN_BASE_HI, 32'hFFFF_FFFF);
    expect_register(BIN_BASE_HI, 32'h0000_00FF);
    write_register(TILE_CHUNKS | 12'h3, 32'hFFFF_FFF8);
    expect_register(TILE_CHUNKS, 0);
    write_register(TILE_CHUNKS, 32'hFFFF_FFFF);
    expect_register(TILE_CHUNKS | 12'h2, 7);
    write_register(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(IRQ_ENABLE, 32'h3F);
    write_register(FLUSH_PATCH | 12'h1, 32'hFFFF_FFFF);
    expect_register(FLUSH_PATCH, 32'hFFFF);
    write_register(IRQ_ENABLE, 0);

    // commands outside their state
    write_register(COMMAND, FLUSH, 1);
    expect_register(STATUS, IDLE);
    write_register(COMMAND, DRAIN);
    expect_register(EVENTS, DRAIN_REFUSED);
    wait_cycles(4);
    if (irq !== 0)
      fail("irq high with IRQ_ENABLE 0");
    write_register(IRQ_ENABLE, DRAIN_REFUSED);
    wait_cycles(4);
    if (irq !== 1)
      fail("irq low with DRAIN_REFUSED enabled and set");
    write_register(EVENTS, ~DRAIN_REFUSED);
    expect_register(EVENTS, DRAIN_REFUSED);
    write_register(EVENTS, DRAIN_REFUSED);
    expect_register(EVENTS, 0);
    wait_cycles(4);
    if (irq !== 0)
      fail("irq high after its event was cleared");
    write_register(IRQ_ENABLE, 0);
    snapshot(data, appends);
    if (data == 0)
      fail("PERF_CYCLES still 0 after a snapshot");
    if (appends != 0)
      fail($sformatf("PERF_APPENDS %0d before any pass", appends));
    write_register(BIN_BASE_LO, 0);
    write_register(BIN_BASE_HI, 0);
    write_register(TILE_CHUNKS, 3);
  endtask

  task automatic run_edges();
    check_register_access();

    // START just below the wrap of the patch numbers, while lanes 1 to 3
    // already offer patches beyond the window. These must wait in the lane
    // registers until the pointer has passed START.
    directed_pass(settings[1], 16'hFFFF);
    core_reset(16, 0, 0);
    directed_pass(settings[1] + 1, 16'hFFFC);
    core_reset(16, 0);
    simple_pass(10);
  endtask

  // only one lane offers beats until the pass holds data
  task automatic first_lane_only(input int lane);
    for (int other = 0; other < LANES; other++)
      lane_stop[other] = other == lane ? MAX_BEATS : pass_lane_start[other];
  endtask

  task automatic check_settings_locked();
    wait (first_take_cycle >= 0);
    wait_cycles(12);
    write_register(BIN_BASE_LO, 32'h0400_0000, 1);
    write_register(TILE_CHUNKS, 1, 1);
    expect_register(BIN_BASE_LO, bin_base[31:0]);
    expect_register(TILE_CHUNKS, tile_chunks_log2);
    for (int lane = 0; lane < LANES; lane++)
      lane_stop[lane] = MAX_BEATS;
  endtask

  task automatic restart_pass(input int lane);
    load_pass(0);
    write_settings({settings[25][7:0], settings[24]});
    first_lane_only(lane);
    start_pass(pass_setting(0, 1), FLUSH_DONE | DRAIN_DONE);
  endtask

  task automatic run_core_reset();
    int first_lead;
    int last_lead;
    int lead_step;
    lane_gap_percent = 10;
    ready_low_percent = 10;
    load_pass(0);
    write_settings(bin_base);
    first_lane_only(1);
    start_pass(pass_setting(0, 1), FLUSH_DONE | DRAIN_DONE);
    check_settings_locked();
    wait_cycles(700);

    // long reset with accesses inside it
    core_reset(150, 1);
    restart_pass(2);
    wait (first_take_cycle >= 0);
    if (first_take_cycle > start_done_cycle + 40)
      fail($sformatf("first beat taken %0d cycles after START ended", first_take_cycle - start_done_cycle));
    check_settings_locked();
    wait_cycles(500);

    // resets across the phases of an APB access
    if (!$value$plusargs("first_lead=%d", first_lead))
      first_lead = -4;
    if (!$value$plusargs("last_lead=%d", last_lead))
      last_lead = 25;
    if (!$value$plusargs("lead_step=%d", lead_step))
      lead_step = 3;
    for (int lead = first_lead; lead <= last_lead; lead += lead_step)
      reset_in_access(lead, 4);

    // Shortest resets meeting a refill read that waits for ARREADY, then a
    // drain beat that waits for drain_ready. Both readies stay low through
    // the reset, so a valid that is still high after the rise is dropped.
    directed_pass(settings[1], 16'h0200);
    ar_stall = 1;
    drain_request++;
    write_register(COMMAND, DRAIN);
    wait_transfer("ar", 400);
    short_reset(1);
    ar_stall = 0;
    directed_pass(settings[1] + 1, 16'h0300);
    drain_stall_percent = 100;
    drain_request++;
    write_register(COMMAND, DRAIN);
    wait_transfer("drain", 400);
    short_reset(1);
    drain_stall_percent = 0;

    // Shortest reset in mid-pass, while a chunk write waits for AWREADY after
    // its W was taken and a lane has room. AWREADY is high again from the
    // rise. The lanes are held back until they have room, and offer their
    // next beats from the edge before the rise, so a lane still ready in the
    // first cycle after it takes one.
    aw_stall = 1;
    lane_gap_percent = 0;
    restart_pass(3);
    check_settings_locked();
    wait_transfer("aw", 2000);
    for (int lane = 0; lane < LANES; lane++)
      lane_stop[lane] = lane_position[lane] + 1;
    wait_transfer("lane", 400);
    fork
      short_reset(0);
      begin
        repeat (SHORTEST_RESET - 1) @(posedge clk);
        #(period_ns / 2.0);
        for (int lane = 0; lane < LANES; lane++)
          lane_stop[lane] = MAX_BEATS;
      end
    join
    if (offered_at_rise == 0)
      fail("no lane offered a beat in the first cycle after rst_n rose");
    lane_gap_percent = 10;
    restart_pass(0);
    check_settings_locked();
    write_register(COMMAND, FLUSH);
    wait_traffic(40000);
    flush_pass(0, 30000);
    drain_pass(10, 40000);
  endtask

  task automatic run_apb_reset();
    logic [31:0] data;
    logic [31:0] old_enable;
    logic [31:0] new_enable;
    bit error;
    bit aborted;
    lane_gap_percent = 10;
    load_pass(0);
    write_settings(bin_base);
    old_enable = FLUSH_DONE | DRAIN_DONE;
    new_enable = FLUSH_DONE | DRAIN_DONE | RING_OVERFLOW;
    start_pass(16'(pass_setting(0, 0) + 100), old_enable);
    wait_cycles(150);

    // abandon a write in its access phase
    fork
      apb_access(1, IRQ_ENABLE, new_enable, data, error, aborted);
      begin
        repeat (3) @(posedge pclk);
        presetn <= 0;
        repeat (6) @(posedge pclk);
        presetn <= 1;
      end
    join
    if (!aborted)
      fail("APB access ended although presetn fell in its access phase");

    // the first access after the reset
    raise_limit(pass_setting(0, 1));
    read_register(IRQ_ENABLE, data);
    if (data !== old_enable && data !== new_enable)
      fail($sformatf("IRQ_ENABLE reads %h after the abandoned write, expected %h or %h", data, old_enable,
                     new_enable));

    // presetn across each phase of an access, then an access at once
    for (int phase = 0; phase < 8; phase++) begin
      fork
        apb_access(1, IRQ_ENABLE, new_enable, data, error, aborted);
        begin
          @(posedge apb_psel);
          repeat (phase) @(posedge pclk);
          presetn <= 0;
          repeat (4) @(posedge pclk);
          presetn <= 1;
        end
      join
      write_register(IRQ_ENABLE, old_enable | 32'(phase) << 2);
      expect_register(IRQ_ENABLE, old_enable | 32'(phase) << 2);
    end
    write_register(IRQ_ENABLE, old_enable);
    expect_register(BIN_BASE_LO, bin_base[31:0]);
    expect_register(BIN_BASE_HI, {24'b0, bin_base[39:32]});
    expect_register(TILE_CHUNKS, tile_chunks_log2);
    expect_register(FLUSH_PATCH, flush_limit);
    expect_register(STATUS, OPEN);
    if (beats_taken_in_apb_reset == 0)
      fail("no beat taken while presetn was low");
    write_register(COMMAND, FLUSH);
    wait_traffic(40000);
    flush_pass(0, 30000);
  endtask

  task automatic run_axi_errors();
    logic [31:0] events;
    lane_gap_percent = 10;
    ready_low_percent = 40;
    response_gap_percent = 30;
    write_latency_max = 40;
    load_pass(0);
    write_settings(bin_base);
    start_pass(pass_setting(0, 1), FLUSH_DONE | DRAIN_DONE);
    write_register(COMMAND, FLUSH);
    wait_traffic(40000);
    flush_pass(0, 30000);
    if (write_errors_sent == 0)
      fail("no write error was injected");
    write_register(IRQ_ENABLE, AXI_WRITE_ERROR | RING_OVERFLOW);
    check_irq(AXI_WRITE_ERROR | RING_OVERFLOW);
    write_register(EVENTS, AXI_WRITE_ERROR | RING_OVERFLOW);
    check_irq(AXI_WRITE_ERROR | RING_OVERFLOW);
    write_register(IRQ_ENABLE, AXI_READ_ERROR);
    check_irq(AXI_READ_ERROR);
    drain_stall_percent = 40;
    drain_request++;
    write_register(COMMAND, DRAIN);
    while (drain_finished != drain_request)
      wait_cycles(16);
    wait_event(DRAIN_DONE, 2000, events);
    if (events != (FLUSH_DONE | DRAIN_DONE | AXI_READ_ERROR))
      fail($sformatf("EVENTS %h after a drain with a read error", events));
    if (read_errors_sent == 0)
      fail("no read error was injected");
    check_irq(AXI_READ_ERROR);
    if (irq !== 1)
      fail("irq low with AXI_READ_ERROR set and enabled");
    expect_register(STATUS, OPEN);
    expect_register(DROP_COUNT, 0);
  endtask

  task automatic run_flush_drain();
    logic [31:0] events;
    logic [31:0] data;
    lane_gap_percent = 15;
    write_latency_max = 10;

    // FLUSH while lane 3 offers the next pass, chunks stuck behind AWREADY
    load_pass(0);
    write_settings(bin_base);
    if (most_slice_chunks() <= 4)
      fail("no slice has more chunks than the AXI master and its spill buffer hold");
    aw_stall = 1;
    start_pass(pass_setting(0, 1), FLUSH_DONE | DRAIN_DONE);
    wait_held(3, 4000);
    if (pass_traffic_done())
      fail("every lane had delivered its pass when FLUSH was written");
    write_register(COMMAND, FLUSH);
    write_register(COMMAND, FLUSH, 1);
    write_register(FLUSH_PATCH, pass_setting(0, 1) + 5, 1);
    write_register(COMMAND, DRAIN);
    expect_register(EVENTS, DRAIN_REFUSED);
    wait_traffic(40000);
    wait_cycles(600);
    expect_register(STATUS, FLUSHING);
    write_register(COMMAND, DRAIN);
    write_register(EVENTS, DRAIN_REFUSED);
    write_latency_max = 40;
    response_gap_percent = 30;
    aw_stall = 0;
    flush_pass(0, 30000);
    if (most_waiting < 16)
      fail($sformatf("at most %0d writes waited for their response during the flush", most_waiting));
    write_register(FLUSH_PATCH, pass_setting(0, 1) + 5, 1);
    drain_pass(10, 40000);

    // beats of the next pass wait in the lanes until FLUSH_PATCH is raised
    for (int lane = 0; lane < LANES; lane++)
      most_held[lane] = 0;
    wait_cycles(100);
    for (int lane = 0; lane < LANES; lane++)
      if (most_held[lane] != 2)
        fail($sformatf("lane %0d holds %0d beats of the next pass after the drain, not 2", lane, most_held[lane]));
    write_register(START, pass_setting(1, 0), 1);

    // a pass under back-pressure everywhere
    ready_low_percent = 30;
    next_pass(1);
    write_register(COMMAND, FLUSH);
    wait_traffic(40000);
    flush_pass(0, 30000);
    drain_pass(40, 40000);

    // empty bins only; FLUSH and DRAIN in one write
    ready_low_percent = 0;
    response_gap_percent = 0;
    next_pass(2);
    wait_traffic(20000);
    write_register(COMMAND, FLUSH | DRAIN);
    flush_pass(0, 30000);
    read_register(EVENTS, events);
    if ((events & DRAIN_REFUSED) == 0)
      fail("DRAIN written with FLUSH in OPEN was not refused");
    drain_pass(0, 40000);

    // One entry on the last tile of slice 0's walk. Every slice walks in
    // step and the others spill nothing, so FLUSH_DONE waits for this chunk
    // alone, which leaves the slice a few cycles after the walk ends.
    next_pass(3);
    write_register(COMMAND, FLUSH);
    wait_traffic(40000);
    flush_pass(0, 30000);
  endtask

  // Reserve credits and full reorder stores

  function automatic int lane_of(input logic [15:0] patch);
    for (int lane = 0; lane < LANES; lane++)
      for (int n = pass_lane_start[lane]; n < pass_lane_end[lane]; n++)
        if (lane_beat(lane, n)[123:108] == patch)
          return lane;
    return -1;
  endfunction

  function automatic int first_beat(input int lane, input logic [15:0] patch);
    for (int n = pass_lane_start[lane]; n < pass_lane_end[lane]; n++)
      if (lane_beat(lane, n)[123:108] == patch)
        return n;
    return -1;
  endfunction

  // until the given lanes have taken nothing for a while
  task automatic wait_quiet(input logic [LANES-1:0] lanes, input int quiet, input longint budget);
    longint started;
    bit still;
    started = cycle;
    forever begin
      still = 1;
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[lane] && cycle - lane_last_take[lane] < quiet)
          still = 0;
      if (still)
        break;
      if (cycle - started > budget) begin
        fail($sformatf("lanes %b still take beats after %0d cycles", lanes, budget));
        finish_run();
      end
      @(posedge clk);
    end
  endtask

  int lane_stops [LANES][$];

  task automatic stop_before(input logic [15:0] patch);
    lane_stops[lane_of(patch)].push_back(first_beat(lane_of(patch), patch));
  endtask

  task automatic release_lane(input int lane);
    void'(lane_stops[lane].pop_front());
    lane_stop[lane] = lane_stops[lane].size() != 0 ? lane_stops[lane][0] : MAX_BEATS;
  endtask

  // entries that one beat gives each slice, by the tile box rule
  function automatic void add_slice_entries(input logic [171:0] beat, inout int entries [8]);
    logic signed [17:0] x;
    logic signed [17:0] y;
    int tx, ty;
    int tx_min, tx_max, ty_min, ty_max;
    if (beat[171])
      return;
    for (int v = 0; v < 3; v++) begin
      x = beat[36 * v +: 18];
      y = beat[36 * v + 18 +: 18];
      tx = int'(x) >>> 9;
      ty = int'(y) >>> 9;
      tx_min = v == 0 || tx < tx_min ? tx : tx_min;
      tx_max = v == 0 || tx > tx_max ? tx : tx_max;
      ty_min = v == 0 || ty < ty_min ? ty : ty_min;
      ty_max = v == 0 || ty > ty_max ? ty : ty_max;
    end
    if (tx_max < 0 || tx_min >= 64 || ty_max < 0 || ty_min >= 32)
      return;

    tx_min = tx_min < 0 ? 0 : tx_min;
    tx_max = tx_max > 63 ? 63 : tx_max;
    ty_min = ty_min < 0 ? 0 : ty_min;
    ty_max = ty_max > 31 ? 31 : ty_max;
    for (ty = ty_min; ty <= ty_max; ty++)
      for (tx = tx_min; tx <= tx_max; tx++)
        entries[(ty % 2) * 4 + tx % 4]++;
  endfunction

  // The filling lanes stop only once a slice has charged all its ordinary
  // credits to their younger patches, since nothing older is left in the
  // slices by then. The beats they took must carry that many entries for at
  // least one slice.
  task automatic check_ordinary_spent(input int round, input logic [15:0] oldest, input logic [LANES-1:0] lanes);
    int entries [8];
    int least;
    int most;
    int distance;
    for (int slice = 0; slice < 8; slice++)
      entries[slice] = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane])
        for (int n = pass_lane_start[lane]; n < lane_position[lane]; n++) begin
          distance = patch_distance(lane_beat(lane, n)[123:108], oldest);
          if (distance >= 4 && distance < window)
            add_slice_entries(lane_beat(lane, n), entries);
        end

    least = entries[0];
    most = entries[0];
    for (int slice = 1; slice < 8; slice++) begin
      least = entries[slice] < least ? entries[slice] : least;
      most = entries[slice] > most ? entries[slice] : most;
    end
    $display("round %0d: lanes %b stopped with %0d to %0d younger entries a slice", round, lanes, least, most);
    if (most < ORDINARY_CREDITS)
      fail($sformatf("round %0d: lanes %b stopped with at most %0d younger entries for a slice, not %0d",
                     round, lanes, most, ORDINARY_CREDITS));
  endtask

  task automatic run_credits();
    logic [15:0] oldest [2];
    logic [31:0] cycles;
    logic [31:0] appends;
    write_latency_max = 8;
    load_pass(0);
    write_settings(bin_base);

    // Lanes stop before each round's first two patches, and in the first
    // round also before the younger patches, so that those find the rows
    // already taken.
    oldest[0] = settings[26][15:0];
    oldest[1] = settings[27][15:0];
    stop_before(oldest[0]);
    stop_before(16'(oldest[0] + 1));
    stop_before(16'(oldest[0] + 4));
    stop_before(16'(oldest[0] + 5));
    stop_before(oldest[1]);
    stop_before(16'(oldest[1] + 1));
    for (int lane = 0; lane < LANES; lane++)
      lane_stop[lane] = lane_stops[lane][0];

    // first round with AWREADY low, so that every slice's store fills
    aw_stall = 1;
    start_pass(pass_setting(0, 1), FLUSH_DONE | DRAIN_DONE);
    wait_pointer(oldest[0], 4000);
    release_lane(lane_of(16'(oldest[0] + 4)));
    release_lane(lane_of(16'(oldest[0] + 5)));
    wait_quiet(4'b1 << lane_of(16'(oldest[0] + 4)) | 4'b1 << lane_of(16'(oldest[0] + 5)), 64, 4000);
    check_ordinary_spent(0, oldest[0], 4'b1 << lane_of(16'(oldest[0] + 4)) | 4'b1 << lane_of(16'(oldest[0] + 5)));
    snapshot(cycles, appends);
    if (appends >= pass_setting(0, 5))
      fail("every entry appended while AWREADY was low");
    release_lane(lane_of(oldest[0]));
    release_lane(lane_of(16'(oldest[0] + 1)));
    $display("round 0: held lanes released at cycle %0d with %0d entries appended", cycle, appends);
    wait_cycles(200);
    snapshot(cycles, appends);
    $display("round 0: %0d entries appended at cycle %0d, as AWREADY rises", appends, cycle);
    aw_stall = 0;

    // second round with the other lanes held
    wait_pointer(oldest[1], 6000);
    wait_quiet(~(4'b1 << lane_of(oldest[1]) | 4'b1 << lane_of(16'(oldest[1] + 1))), 64, 4000);
    check_ordinary_spent(1, oldest[1], ~(4'b1 << lane_of(oldest[1]) | 4'b1 << lane_of(16'(oldest[1] + 1))));
    release_lane(lane_of(oldest[1]));
    release_lane(lane_of(16'(oldest[1] + 1)));
    $display("round 1: held lanes released at cycle %0d", cycle);
    wait_traffic(6000);
    write_register(COMMAND, FLUSH);
    flush_pass(0, 30000);
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    load_case();
    power_up();

    case (test)
      "workload": run_measured("appends_per_cycle", 3, 1000, 3);
      "full_screen": run_measured("full_screen_appends_per_cycle", 3, 1000, 0);
      "random": run_random();
      "same_tile": run_same_tile();
      "full_window": run_full_window();
      "edges": run_edges();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "axi_errors": run_axi_errors();
      "flush_drain": run_flush_drain();
      "credits": run_credits();
      "open_patches": run_open_patches();
      default: fail($sformatf("unknown test '%s'", test));
    endcase

    wait_cycles(20);
    finish_run();
  end

endmodule
