// Tile-bin sorter top level: four lane units, crossbar, sequencer, AXI
// master, drain and registers in the spine, with eight bin slices, four north
// (slices 0 to 3) and four south (4 to 7). Slice s owns the tiles with
// {ty[0], tx[1:0]} == s. Every link to a slice has the crossbar's or the
// unit's output register, a spine register beside the slice and the slice's
// own input register. Links back have two spine registers.
`include "sorter_config.vh"

module tile_sorter #(
  parameter REORDER_WINDOW = `SORTER_REORDER_WINDOW
) (
  // Clocks, resets and test
  input  wire         clk,
  input  wire         rst_n,
  input  wire         pclk,
  input  wire         presetn,
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [16:0]  scan_out,
  output wire         irq,

  // Tessellator lanes
  input  wire         tess0_valid,
  output wire         tess0_ready,
  input  wire [171:0] tess0_data,
  input  wire         tess1_valid,
  output wire         tess1_ready,
  input  wire [171:0] tess1_data,
  input  wire         tess2_valid,
  output wire         tess2_ready,
  input  wire [171:0] tess2_data,
  input  wire         tess3_valid,
  output wire         tess3_ready,
  input  wire [171:0] tess3_data,

  // L2 return bus
  input  wire [287:0] l2_in,
  output wire [287:0] l2_out,

  // Drain
  output wire         drain_valid,
  input  wire         drain_ready,
  output wire [127:0] drain_data,
  output wire [1:0]   drain_keep,
  output wire [10:0]  drain_tile,
  output wire         drain_last,

  // AXI4 master
  output wire [3:0]   axi_awid,
  output wire [39:0]  axi_awaddr,
  output wire [7:0]   axi_awlen,
  output wire [2:0]   axi_awsize,
  output wire [1:0]   axi_awburst,
  output wire         axi_awlock,
  output wire [3:0]   axi_awcache,
  output wire [2:0]   axi_awprot,
  output wire [3:0]   axi_awqos,
  output wire         axi_awvalid,
  input  wire         axi_awready,
  output wire [255:0] axi_wdata,
  output wire [31:0]  axi_wstrb,
  output wire         axi_wlast,
  output wire         axi_wvalid,
  input  wire         axi_wready,
  input  wire [3:0]   axi_bid,
  input  wire [1:0]   axi_bresp,
  input  wire         axi_bvalid,
  output wire         axi_bready,
  output wire [3:0]   axi_arid,
  output wire [39:0]  axi_araddr,
  output wire [7:0]   axi_arlen,
  output wire [2:0]   axi_arsize,
  output wire [1:0]   axi_arburst,
  output wire         axi_arlock,
  output wire [3:0]   axi_arcache,
  output wire [2:0]   axi_arprot,
  output wire [3:0]   axi_arqos,
  output wire         axi_arvalid,
  input  wire         axi_arready,
  input  wire [3:0]   axi_rid,
  input  wire [255:0] axi_rdata,
  input  wire [1:0]   axi_rresp,
  input  wire         axi_rlast,
  input  wire         axi_rvalid,
  output wire         axi_rready,

  // APB slave
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [11:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr
);

  // Scan chains are stitched after synthesis
  assign scan_out = 17'd0;

  // Resets
  wire core_reset;
  wire rst;
  wire preset;
  wire [7:0] slice_rst;

  // The synchroniser's second stage is the root of the core reset, and the
  // spine register behind it resets the port registers at the fourth clk edge
  // after rst_n falls, before a reset of the least length can end.
  reset_sync #(
    .SYNCHRONISE (1),
    .STAGES      (0)
  ) u_core_reset (
    .clk       (clk),
    .reset_in  (~rst_n),
    .reset_out (core_reset)
  );

  reset_sync #(
    .SYNCHRONISE (0),
    .STAGES      (1)
  ) u_spine_reset (
    .clk       (clk),
    .reset_in  (core_reset),
    .reset_out (rst)
  );

  reset_sync #(
    .SYNCHRONISE (1),
    .STAGES      (1)
  ) u_apb_reset (
    .clk       (pclk),
    .reset_in  (~presetn),
    .reset_out (preset)
  );

  // L2 bus stations
  wire [287:0] l2_middle;

  l2_station u_l2_station0 (
    .clk    (clk),
    .l2_in  (l2_in),
    .l2_out (l2_middle)
  );

  l2_station u_l2_station1 (
    .clk    (clk),
    .l2_in  (l2_middle),
    .l2_out (l2_out)
  );

  // Registers and APB
  wire        request;
  wire        request_write;
  wire [9:0]  request_addr;
  wire [31:0] request_wdata;
  wire        acknowledge;
  wire [31:0] response_rdata;
  wire        response_error;
  wire        clearing;
  wire [2:0]  pass_state;
  wire        lanes_open;
  wire [15:0] flush_patch;
  wire        pointer_load;
  wire [15:0] pointer_load_value;
  wire [15:0] retire_ptr;
  wire [3:0]  lane_beat_taken;
  wire        flush_req;
  wire [2:0]  tile_chunks_log2;
  wire [39:12] bin_base;
  wire        drain_start;
  wire        drain_done;
  wire        axi_idle;
  wire        axi_write_error;
  wire        axi_read_error;
  wire        axi_enable;

  // Return links after their spine stages
  wire [7:0]    credit_valid;
  wire [7:0]    credit_class;
  wire [7:0]    spill_ready;
  wire [7:0]    chunk_load;
  wire [2047:0] chunk_data;
  wire [143:0]  chunk_offset;
  wire [31:0]   chunk_keep;
  wire [7:0]    flush_token;
  wire [7:0]    rec_rsp_valid;
  wire [79:0]   rec_rsp_count;
  wire [7:0]    append_pulse;
  wire [7:0]    drop_pulse;
  wire [7:0]    flush_done;
  wire [7:0]    slice_ready;

  apb_bridge u_apb_bridge (
    .pclk           (pclk),
    .preset         (preset),
    .scan_en        (scan_en),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .core_reset_n   (rst_n),
    .core_clearing  (clearing),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  sorter_regs #(
    .REORDER_WINDOW (REORDER_WINDOW)
  ) u_sorter_regs (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .request            (request),
    .request_write      (request_write),
    .request_addr       (request_addr),
    .request_wdata      (request_wdata),
    .acknowledge        (acknowledge),
    .response_rdata     (response_rdata),
    .response_error     (response_error),
    .clearing           (clearing),
    .state              (pass_state),
    .lanes_open         (lanes_open),
    .flush_patch        (flush_patch),
    .pointer_load       (pointer_load),
    .pointer_load_value (pointer_load_value),
    .retire_ptr         (retire_ptr),
    .beat_taken         (|lane_beat_taken),
    .flush_req          (flush_req),
    .tile_chunks_log2   (tile_chunks_log2),
    .bin_base           (bin_base),
    .drain_start        (drain_start),
    .drain_done         (drain_done),
    .slice_ready        (slice_ready),
    .slice_flush_done   (flush_done),
    .append_pulse       (append_pulse),
    .drop_pulse         (drop_pulse),
    .axi_idle           (axi_idle),
    .axi_write_error    (axi_write_error),
    .axi_read_error     (axi_read_error),
    .axi_enable         (axi_enable),
    .irq                (irq)
  );

  // Lanes
  wire [7:0]   source_valid;
  wire [7:0]   source_ready;     // checks only
  wire [7:0]   lane_room;        // checks only
  wire [31:0]  queue_pop;
  wire [511:0] source_entry;
  wire [23:0]  source_slice;
  wire [63:0]  source_tile;
  wire [3:0]   mark_valid;
  wire [3:0]   mark_ready;
  wire [63:0]  mark_patch;

  tess_bbox #(
    .REORDER_WINDOW (REORDER_WINDOW)
  ) u_tess_bbox0 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .tess_valid  (tess0_valid),
    .tess_ready  (tess0_ready),
    .tess_data   (tess0_data),
    .retire_ptr  (retire_ptr),
    .flush_patch (flush_patch),
    .lanes_open  (lanes_open),
    .beat_taken  (lane_beat_taken[0]),
    .even_valid  (source_valid[0]),
    .even_room   (lane_room[0]),
    .even_entry  (source_entry[63:0]),
    .even_slice  (source_slice[2:0]),
    .even_tile   (source_tile[7:0]),
    .odd_valid   (source_valid[1]),
    .odd_room    (lane_room[1]),
    .odd_entry   (source_entry[127:64]),
    .odd_slice   (source_slice[5:3]),
    .odd_tile    (source_tile[15:8]),
    .queue_pop   (queue_pop[7:0]),
    .mark_valid  (mark_valid[0]),
    .mark_ready  (mark_ready[0]),
    .mark_patch  (mark_patch[15:0])
  );

  tess_bbox #(
    .REORDER_WINDOW (REORDER_WINDOW)
  ) u_tess_bbox1 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .tess_valid  (tess1_valid),
    .tess_ready  (tess1_ready),
    .tess_data   (tess1_data),
    .retire_ptr  (retire_ptr),
    .flush_patch (flush_patch),
    .lanes_open  (lanes_open),
    .beat_taken  (lane_beat_taken[1]),
    .even_valid  (source_valid[2]),
    .even_room   (lane_room[2]),
    .even_entry  (source_entry[191:128]),
    .even_slice  (source_slice[8:6]),
    .even_tile   (source_tile[23:16]),
    .odd_valid   (source_valid[3]),
    .odd_room    (lane_room[3]),
    .odd_entry   (source_entry[255:192]),
    .odd_slice   (source_slice[11:9]),
    .odd_tile    (source_tile[31:24]),
    .queue_pop   (queue_pop[15:8]),
    .mark_valid  (mark_valid[1]),
    .mark_ready  (mark_ready[1]),
    .mark_patch  (mark_patch[31:16])
  );

  tess_bbox #(
    .REORDER_WINDOW (REORDER_WINDOW)
  ) u_tess_bbox2 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .tess_valid  (tess2_valid),
    .tess_ready  (tess2_ready),
    .tess_data   (tess2_data),
    .retire_ptr  (retire_ptr),
    .flush_patch (flush_patch),
    .lanes_open  (lanes_open),
    .beat_taken  (lane_beat_taken[2]),
    .even_valid  (source_valid[4]),
    .even_room   (lane_room[4]),
    .even_entry  (source_entry[319:256]),
    .even_slice  (source_slice[14:12]),
    .even_tile   (source_tile[39:32]),
    .odd_valid   (source_valid[5]),
    .odd_room    (lane_room[5]),
    .odd_entry   (source_entry[383:320]),
    .odd_slice   (source_slice[17:15]),
    .odd_tile    (source_tile[47:40]),
    .queue_pop   (queue_pop[23:16]),
    .mark_valid  (mark_valid[2]),
    .mark_ready  (mark_ready[2]),
    .mark_patch  (mark_patch[47:32])
  );

  tess_bbox #(
    .REORDER_WINDOW (REORDER_WINDOW)
  ) u_tess_bbox3 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .tess_valid  (tess3_valid),
    .tess_ready  (tess3_ready),
    .tess_data   (tess3_data),
    .retire_ptr  (retire_ptr),
    .flush_patch (flush_patch),
    .lanes_open  (lanes_open),
    .beat_taken  (lane_beat_taken[3]),
    .even_valid  (source_valid[6]),
    .even_room   (lane_room[6]),
    .even_entry  (source_entry[447:384]),
    .even_slice  (source_slice[20:18]),
    .even_tile   (source_tile[55:48]),
    .odd_valid   (source_valid[7]),
    .odd_room    (lane_room[7]),
    .odd_entry   (source_entry[511:448]),
    .odd_slice   (source_slice[23:21]),
    .odd_tile    (source_tile[63:56]),
    .queue_pop   (queue_pop[31:24]),
    .mark_valid  (mark_valid[3]),
    .mark_ready  (mark_ready[3]),
    .mark_patch  (mark_patch[63:48])
  );

  // Crossbar and sequencer
  wire [15:0]  link_retire_ptr;
  wire [7:0]   entry_valid;
  wire [511:0] entry_data;
  wire [63:0]  entry_tile;
  wire [7:0]   entry_class;
  wire [31:0]  head_valid;
  wire [223:0] head_patch;
  wire         quiescent;

  entry_xbar #(
    .REORDER_WINDOW (REORDER_WINDOW)
  ) u_entry_xbar (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .source_valid    (source_valid),
    .source_ready    (source_ready),
    .queue_pop       (queue_pop),
    .source_entry    (source_entry),
    .source_slice    (source_slice),
    .source_tile     (source_tile),
    .retire_ptr      (retire_ptr),
    .link_retire_ptr (link_retire_ptr),
    .entry_valid     (entry_valid),
    .entry_data      (entry_data),
    .entry_tile      (entry_tile),
    .entry_class     (entry_class),
    .credit_valid    (credit_valid),
    .credit_class    (credit_class),
    .head_valid      (head_valid),
    .head_patch      (head_patch),
    .quiescent       (quiescent)
  );

  patch_sequencer #(
    .REORDER_WINDOW (REORDER_WINDOW)
  ) u_patch_sequencer (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .mark_valid  (mark_valid),
    .mark_ready  (mark_ready),
    .mark_patch  (mark_patch),
    .head_valid  (head_valid),
    .head_patch  (head_patch),
    .start_valid (pointer_load),
    .start_patch (pointer_load_value),
    .retire_ptr  (retire_ptr)
  );

  // AXI master and drain
  wire [7:0]   spill_grant;
  wire         station_valid [0:3];
  wire [255:0] station_data [0:3];
  wire [17:0]  station_offset [0:3];
  wire [3:0]   station_keep [0:3];
  wire [7:0]   station_tokens [0:3];
  wire [7:0]   rec_req_valid;
  wire [7:0]   rec_req_tile;
  wire         refill_req_valid;
  wire         refill_req_ready;
  wire [17:0]  refill_req_offset;
  wire [6:0]   refill_req_length;
  wire         refill_valid;
  wire [255:0] refill_data;
  wire         refill_take;

  axi_master u_axi_master (
    .clk               (clk),
    .rst               (rst),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .enable            (axi_enable),
    .bin_base          (bin_base),
    .spill_ready       (spill_ready),
    .spill_grant       (spill_grant),
    .chunk_valid       (station_valid[3]),
    .chunk_data        (station_data[3]),
    .chunk_offset      (station_offset[3]),
    .chunk_keep        (station_keep[3]),
    .chunk_tokens      (station_tokens[3]),
    .flush_tokens      (flush_done),
    .refill_req_valid  (refill_req_valid),
    .refill_req_ready  (refill_req_ready),
    .refill_req_offset (refill_req_offset),
    .refill_req_length (refill_req_length),
    .refill_valid      (refill_valid),
    .refill_data       (refill_data),
    .refill_take       (refill_take),
    .idle              (axi_idle),
    .write_error       (axi_write_error),
    .read_error        (axi_read_error),
    .axi_awid          (axi_awid),
    .axi_awaddr        (axi_awaddr),
    .axi_awlen         (axi_awlen),
    .axi_awsize        (axi_awsize),
    .axi_awburst       (axi_awburst),
    .axi_awlock        (axi_awlock),
    .axi_awcache       (axi_awcache),
    .axi_awprot        (axi_awprot),
    .axi_awqos         (axi_awqos),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wlast         (axi_wlast),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_bid           (axi_bid),
    .axi_bresp         (axi_bresp),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_arlock        (axi_arlock),
    .axi_arcache       (axi_arcache),
    .axi_arprot        (axi_arprot),
    .axi_arqos         (axi_arqos),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready)
  );

  bin_drain u_bin_drain (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .tile_chunks_log2  (tile_chunks_log2),
    .drain_start       (drain_start),
    .drain_done        (drain_done),
    .rec_req_valid     (rec_req_valid),
    .rec_req_tile      (rec_req_tile),
    .rec_rsp_valid     (rec_rsp_valid),
    .rec_rsp_count     (rec_rsp_count),
    .refill_req_valid  (refill_req_valid),
    .refill_req_ready  (refill_req_ready),
    .refill_req_offset (refill_req_offset),
    .refill_req_length (refill_req_length),
    .refill_valid      (refill_valid),
    .refill_data       (refill_data),
    .refill_take       (refill_take),
    .drain_valid       (drain_valid),
    .drain_ready       (drain_ready),
    .drain_data        (drain_data),
    .drain_keep        (drain_keep),
    .drain_tile        (drain_tile),
    .drain_last        (drain_last)
  );

  // Spill chain, one station a column from the west end to the AXI master
  genvar column;
  generate
    for (column = 0; column < 4; column = column + 1) begin : g_station
      localparam NORTH = column;
      localparam SOUTH = column + 4;
      wire         west_valid;
      wire [255:0] west_data;
      wire [17:0]  west_offset;
      wire [3:0]   west_keep;
      wire [7:0]   west_tokens;

      if (column == 0) begin : g_west_end
        assign west_valid = 1'b0;
        assign west_data = 256'd0;
        assign west_offset = 18'd0;
        assign west_keep = 4'd0;
        assign west_tokens = 8'd0;
      end else begin : g_west_station
        assign west_valid = station_valid[column - 1];
        assign west_data = station_data[column - 1];
        assign west_offset = station_offset[column - 1];
        assign west_keep = station_keep[column - 1];
        assign west_tokens = station_tokens[column - 1];
      end

      spill_station #(
        .COLUMN (column)
      ) u_spill_station (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .west_valid   (west_valid),
        .west_data    (west_data),
        .west_offset  (west_offset),
        .west_keep    (west_keep),
        .west_tokens  (west_tokens),
        .north_grant  (chunk_load[NORTH]),
        .north_data   (chunk_data[NORTH*256 +: 256]),
        .north_offset (chunk_offset[NORTH*18 +: 18]),
        .north_keep   (chunk_keep[NORTH*4 +: 4]),
        .north_token  (flush_token[NORTH]),
        .south_grant  (chunk_load[SOUTH]),
        .south_data   (chunk_data[SOUTH*256 +: 256]),
        .south_offset (chunk_offset[SOUTH*18 +: 18]),
        .south_keep   (chunk_keep[SOUTH*4 +: 4]),
        .south_token  (flush_token[SOUTH]),
        .valid        (station_valid[column]),
        .data         (station_data[column]),
        .offset       (station_offset[column]),
        .keep         (station_keep[column]),
        .tokens       (station_tokens[column])
      );
    end
  endgenerate

  // Slice side of the links
  wire [7:0]    slice_entry_valid;
  wire [511:0]  slice_entry_data;
  wire [63:0]   slice_entry_tile;
  wire [7:0]    slice_entry_class;
  wire [127:0]  slice_retire_ptr;
  wire [7:0]    slice_flush_req;
  wire [7:0]    slice_rec_req_valid;
  wire [63:0]   slice_rec_req_tile;
  wire [23:0]   slice_tile_chunks_log2;
  wire [7:0]    slice_spill_credit;
  wire [7:0]    slice_credit_valid;
  wire [7:0]    slice_credit_class;
  wire [7:0]    slice_spill_valid;
  wire [1023:0] slice_spill_data;
  wire [63:0]   slice_spill_tile;
  wire [55:0]   slice_spill_chunk;
  wire [31:0]   slice_spill_keep;
  wire [7:0]    slice_spill_last;
  wire [7:0]    slice_rec_rsp_valid;
  wire [79:0]   slice_rec_rsp_count;
  wire [7:0]    slice_append_pulse;
  wire [7:0]    slice_drop_pulse;
  wire [7:0]    slice_flush_done;
  wire [7:0]    slice_slice_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [127:0]  slice_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // Slice 0
  slice_link #(
    .SLICE (0)
  ) u_slice_link0 (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .core_reset          (core_reset),
    .slice_rst           (slice_rst[0]),
    .entry_valid_in      (entry_valid[0]),
    .entry_data_in       (entry_data[63:0]),
    .entry_tile_in       (entry_tile[7:0]),
    .entry_class_in      (entry_class[0]),
    .retire_ptr_in       (link_retire_ptr),
    .flush_req_in        (flush_req),
    .rec_req_valid_in    (rec_req_valid[0]),
    .rec_req_tile_in     (rec_req_tile),
    .tile_chunks_log2_in (tile_chunks_log2),
    .spill_grant         (spill_grant[0]),
    .entry_valid         (slice_entry_valid[0]),
    .entry_data          (slice_entry_data[63:0]),
    .entry_tile          (slice_entry_tile[7:0]),
    .entry_class         (slice_entry_class[0]),
    .retire_ptr          (slice_retire_ptr[15:0]),
    .flush_req           (slice_flush_req[0]),
    .rec_req_valid       (slice_rec_req_valid[0]),
    .rec_req_tile        (slice_rec_req_tile[7:0]),
    .tile_chunks_log2    (slice_tile_chunks_log2[2:0]),
    .spill_credit        (slice_spill_credit[0]),
    .credit_valid        (slice_credit_valid[0]),
    .credit_class        (slice_credit_class[0]),
    .spill_valid         (slice_spill_valid[0]),
    .spill_data          (slice_spill_data[127:0]),
    .spill_tile          (slice_spill_tile[7:0]),
    .spill_chunk         (slice_spill_chunk[6:0]),
    .spill_keep          (slice_spill_keep[3:0]),
    .spill_last          (slice_spill_last[0]),
    .rec_rsp_valid       (slice_rec_rsp_valid[0]),
    .rec_rsp_count       (slice_rec_rsp_count[9:0]),
    .append_pulse        (slice_append_pulse[0]),
    .drop_pulse          (slice_drop_pulse[0]),
    .flush_done          (slice_flush_done[0]),
    .slice_ready         (slice_slice_ready[0]),
    .credit_valid_out    (credit_valid[0]),
    .credit_class_out    (credit_class[0]),
    .spill_ready         (spill_ready[0]),
    .chunk_load          (chunk_load[0]),
    .chunk_data          (chunk_data[255:0]),
    .chunk_offset        (chunk_offset[17:0]),
    .chunk_keep          (chunk_keep[3:0]),
    .flush_token         (flush_token[0]),
    .rec_rsp_valid_out   (rec_rsp_valid[0]),
    .rec_rsp_count_out   (rec_rsp_count[9:0]),
    .append_pulse_out    (append_pulse[0]),
    .drop_pulse_out      (drop_pulse[0]),
    .slice_ready_out     (slice_ready[0])
  );

  bin_slice u_slice0 (
    .clk              (clk),
    .rst              (slice_rst[0]),
    .scan_en          (scan_en),
    .scan_in          (16'd0),
    .scan_out         (slice_scan_out[15:0]),
    .tile_chunks_log2 (slice_tile_chunks_log2[2:0]),
    .entry_valid      (slice_entry_valid[0]),
    .entry_data       (slice_entry_data[63:0]),
    .entry_tile       (slice_entry_tile[7:0]),
    .entry_class      (slice_entry_class[0]),
    .retire_ptr       (slice_retire_ptr[15:0]),
    .flush_req        (slice_flush_req[0]),
    .rec_req_valid    (slice_rec_req_valid[0]),
    .rec_req_tile     (slice_rec_req_tile[7:0]),
    .credit_valid     (slice_credit_valid[0]),
    .credit_class     (slice_credit_class[0]),
    .spill_valid      (slice_spill_valid[0]),
    .spill_data       (slice_spill_data[127:0]),
    .spill_tile       (slice_spill_tile[7:0]),
    .spill_chunk      (slice_spill_chunk[6:0]),
    .spill_keep       (slice_spill_keep[3:0]),
    .spill_last       (slice_spill_last[0]),
    .spill_credit     (slice_spill_credit[0]),
    .rec_rsp_valid    (slice_rec_rsp_valid[0]),
    .rec_rsp_count    (slice_rec_rsp_count[9:0]),
    .append_pulse     (slice_append_pulse[0]),
    .drop_pulse       (slice_drop_pulse[0]),
    .flush_done       (slice_flush_done[0]),
    .slice_ready      (slice_slice_ready[0])
  );

  // Slice 1
  slice_link #(
    .SLICE (1)
  ) u_slice_link1 (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .core_reset          (core_reset),
    .slice_rst           (slice_rst[1]),
    .entry_valid_in      (entry_valid[1]),
    .entry_data_in       (entry_data[127:64]),
    .entry_tile_in       (entry_tile[15:8]),
    .entry_class_in      (entry_class[1]),
    .retire_ptr_in       (link_retire_ptr),
    .flush_req_in        (flush_req),
    .rec_req_valid_in    (rec_req_valid[1]),
    .rec_req_tile_in     (rec_req_tile),
    .tile_chunks_log2_in (tile_chunks_log2),
    .spill_grant         (spill_grant[1]),
    .entry_valid         (slice_entry_valid[1]),
    .entry_data          (slice_entry_data[127:64]),
    .entry_tile          (slice_entry_tile[15:8]),
    .entry_class         (slice_entry_class[1]),
    .retire_ptr          (slice_retire_ptr[31:16]),
    .flush_req           (slice_flush_req[1]),
    .rec_req_valid       (slice_rec_req_valid[1]),
    .rec_req_tile        (slice_rec_req_tile[15:8]),
    .tile_chunks_log2    (slice_tile_chunks_log2[5:3]),
    .spill_credit        (slice_spill_credit[1]),
    .credit_valid        (slice_credit_valid[1]),
    .credit_class        (slice_credit_class[1]),
    .spill_valid         (slice_spill_valid[1]),
    .spill_data          (slice_spill_data[255:128]),
    .spill_tile          (slice_spill_tile[15:8]),
    .spill_chunk         (slice_spill_chunk[13:7]),
    .spill_keep          (slice_spill_keep[7:4]),
    .spill_last          (slice_spill_last[1]),
    .rec_rsp_valid       (slice_rec_rsp_valid[1]),
    .rec_rsp_count       (slice_rec_rsp_count[19:10]),
    .append_pulse        (slice_append_pulse[1]),
    .drop_pulse          (slice_drop_pulse[1]),
    .flush_done          (slice_flush_done[1]),
    .slice_ready         (slice_slice_ready[1]),
    .credit_valid_out    (credit_valid[1]),
    .credit_class_out    (credit_class[1]),
    .spill_ready         (spill_ready[1]),
    .chunk_load          (chunk_load[1]),
    .chunk_data          (chunk_data[511:256]),
    .chunk_offset        (chunk_offset[35:18]),
    .chunk_keep          (chunk_keep[7:4]),
    .flush_token         (flush_token[1]),
    .rec_rsp_valid_out   (rec_rsp_valid[1]),
    .rec_rsp_count_out   (rec_rsp_count[19:10]),
    .append_pulse_out    (append_pulse[1]),
    .drop_pulse_out      (drop_pulse[1]),
    .slice_ready_out     (slice_ready[1])
  );

  bin_slice u_slice1 (
    .clk              (clk),
    .rst              (slice_rst[1]),
    .scan_en          (scan_en),
    .scan_in          (16'd0),
    .scan_out         (slice_scan_out[31:16]),
    .tile_chunks_log2 (slice_tile_chunks_log2[5:3]),
    .entry_valid      (slice_entry_valid[1]),
    .entry_data       (slice_entry_data[127:64]),
    .entry_tile       (slice_entry_tile[15:8]),
    .entry_class      (slice_entry_class[1]),
    .retire_ptr       (slice_retire_ptr[31:16]),
    .flush_req        (slice_flush_req[1]),
    .rec_req_valid    (slice_rec_req_valid[1]),
    .rec_req_tile     (slice_rec_req_tile[15:8]),
    .credit_valid     (slice_credit_valid[1]),
    .credit_class     (slice_credit_class[1]),
    .spill_valid      (slice_spill_valid[1]),
    .spill_data       (slice_spill_data[255:128]),
    .spill_tile       (slice_spill_tile[15:8]),
    .spill_chunk      (slice_spill_chunk[13:7]),
    .spill_keep       (slice_spill_keep[7:4]),
    .spill_last       (slice_spill_last[1]),
    .spill_credit     (slice_spill_credit[1]),
    .rec_rsp_valid    (slice_rec_rsp_valid[1]),
    .rec_rsp_count    (slice_rec_rsp_count[19:10]),
    .append_pulse     (slice_append_pulse[1]),
    .drop_pulse       (slice_drop_pulse[1]),
    .flush_done       (slice_flush_done[1]),
    .slice_ready      (slice_slice_ready[1])
  );

  // Slice 2
  slice_link #(
    .SLICE (2)
  ) u_slice_link2 (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .core_reset          (core_reset),
    .slice_rst           (slice_rst[2]),
    .entry_valid_in      (entry_valid[2]),
    .entry_data_in       (entry_data[191:128]),
    .entry_tile_in       (entry_tile[23:16]),
    .entry_class_in      (entry_class[2]),
    .retire_ptr_in       (link_retire_ptr),
    .flush_req_in        (flush_req),
    .rec_req_valid_in    (rec_req_valid[2]),
    .rec_req_tile_in     (rec_req_tile),
    .tile_chunks_log2_in (tile_chunks_log2),
    .spill_grant         (spill_grant[2]),
    .entry_valid         (slice_entry_valid[2]),
    .entry_data          (slice_entry_data[191:128]),
    .entry_tile          (slice_entry_tile[23:16]),
    .entry_class         (slice_entry_class[2]),
    .retire_ptr          (slice_retire_ptr[47:32]),
    .flush_req           (slice_flush_req[2]),
    .rec_req_valid       (slice_rec_req_valid[2]),
    .rec_req_tile        (slice_rec_req_tile[23:16]),
    .tile_chunks_log2    (slice_tile_chunks_log2[8:6]),
    .spill_credit        (slice_spill_credit[2]),
    .credit_valid        (slice_credit_valid[2]),
    .credit_class        (slice_credit_class[2]),
    .spill_valid         (slice_spill_valid[2]),
    .spill_data          (slice_spill_data[383:256]),
    .spill_tile          (slice_spill_tile[23:16]),
    .spill_chunk         (slice_spill_chunk[20:14]),
    .spill_keep          (slice_spill_keep[11:8]),
    .spill_last          (slice_spill_last[2]),
    .rec_rsp_valid       (slice_rec_rsp_valid[2]),
    .rec_rsp_count       (slice_rec_rsp_count[29:20]),
    .append_pulse        (slice_append_pulse[2]),
    .drop_pulse          (slice_drop_pulse[2]),
    .flush_done          (slice_flush_done[2]),
    .slice_ready         (slice_slice_ready[2]),
    .credit_valid_out    (credit_valid[2]),
    .credit_class_out    (credit_class[2]),
    .spill_ready         (spill_ready[2]),
    .chunk_load          (chunk_load[2]),
    .chunk_data          (chunk_data[767:512]),
    .chunk_offset        (chunk_offset[53:36]),
    .chunk_keep          (chunk_keep[11:8]),
    .flush_token         (flush_token[2]),
    .rec_rsp_valid_out   (rec_rsp_valid[2]),
    .rec_rsp_count_out   (rec_rsp_count[29:20]),
    .append_pulse_out    (append_pulse[2]),
    .drop_pulse_out      (drop_pulse[2]),
    .slice_ready_out     (slice_ready[2])
  );

  bin_slice u_slice2 (
    .clk              (clk),
    .rst              (slice_rst[2]),
    .scan_en          (scan_en),
    .scan_in          (16'd0),
    .scan_out         (slice_scan_out[47:32]),
    .tile_chunks_log2 (slice_tile_chunks_log2[8:6]),
    .entry_valid      (slice_entry_valid[2]),
    .entry_data       (slice_entry_data[191:128]),
    .entry_tile       (slice_entry_tile[23:16]),
    .entry_class      (slice_entry_class[2]),
    .retire_ptr       (slice_retire_ptr[47:32]),
    .flush_req        (slice_flush_req[2]),
    .rec_req_valid    (slice_rec_req_valid[2]),
    .rec_req_tile     (slice_rec_req_tile[23:16]),
    .credit_valid     (slice_credit_valid[2]),
    .credit_class     (slice_credit_class[2]),
    .spill_valid      (slice_spill_valid[2]),
    .spill_data       (slice_spill_data[383:256]),
    .spill_tile       (slice_spill_tile[23:16]),
    .spill_chunk      (slice_spill_chunk[20:14]),
    .spill_keep       (slice_spill_keep[11:8]),
    .spill_last       (slice_spill_last[2]),
    .spill_credit     (slice_spill_credit[2]),
    .rec_rsp_valid    (slice_rec_rsp_valid[2]),
    .rec_rsp_count    (slice_rec_rsp_count[29:20]),
    .append_pulse     (slice_append_pulse[2]),
    .drop_pulse       (slice_drop_pulse[2]),
    .flush_done       (slice_flush_done[2]),
    .slice_ready      (slice_slice_ready[2])
  );

  // Slice 3
  slice_link #(
    .SLICE (3)
  ) u_slice_link3 (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .core_reset          (core_reset),
    .slice_rst           (slice_rst[3]),
    .entry_valid_in      (entry_valid[3]),
    .entry_data_in       (entry_data[255:192]),
    .entry_tile_in       (entry_tile[31:24]),
    .entry_class_in      (entry_class[3]),
    .retire_ptr_in       (link_retire_ptr),
    .flush_req_in        (flush_req),
    .rec_req_valid_in    (rec_req_valid[3]),
    .rec_req_tile_in     (rec_req_tile),
    .tile_chunks_log2_in (tile_chunks_log2),
    .spill_grant         (spill_grant[3]),
    .entry_valid         (slice_entry_valid[3]),
    .entry_data          (slice_entry_data[255:192]),
    .entry_tile          (slice_entry_tile[31:24]),
    .entry_class         (slice_entry_class[3]),
    .retire_ptr          (slice_retire_ptr[63:48]),
    .flush_req           (slice_flush_req[3]),
    .rec_req_valid       (slice_rec_req_valid[3]),
    .rec_req_tile        (slice_rec_req_tile[31:24]),
    .tile_chunks_log2    (slice_tile_chunks_log2[11:9]),
    .spill_credit        (slice_spill_credit[3]),
    .credit_valid        (slice_credit_valid[3]),
    .credit_class        (slice_credit_class[3]),
    .spill_valid         (slice_spill_valid[3]),
    .spill_data          (slice_spill_data[511:384]),
    .spill_tile          (slice_spill_tile[31:24]),
    .spill_chunk         (slice_spill_chunk[27:21]),
    .spill_keep          (slice_spill_keep[15:12]),
    .spill_last          (slice_spill_last[3]),
    .rec_rsp_valid       (slice_rec_rsp_valid[3]),
    .rec_rsp_count       (slice_rec_rsp_count[39:30]),
    .append_pulse        (slice_append_pulse[3]),
    .drop_pulse          (slice_drop_pulse[3]),
    .flush_done          (slice_flush_done[3]),
    .slice_ready         (slice_slice_ready[3]),
    .credit_valid_out    (credit_valid[3]),
    .credit_class_out    (credit_class[3]),
    .spill_ready         (spill_ready[3]),
    .chunk_load          (chunk_load[3]),
    .chunk_data          (chunk_data[1023:768]),
    .chunk_offset        (chunk_offset[71:54]),
    .chunk_keep          (chunk_keep[15:12]),
    .flush_token         (flush_token[3]),
    .rec_rsp_valid_out   (rec_rsp_valid[3]),
    .rec_rsp_count_out   (rec_rsp_count[39:30]),
    .append_pulse_out    (append_pulse[3]),
    .drop_pulse_out      (drop_pulse[3]),
    .slice_ready_out     (slice_ready[3])
  );

  bin_slice u_slice3 (
    .clk              (clk),
    .rst              (slice_rst[3]),
    .scan_en          (scan_en),
    .scan_in          (16'd0),
    .scan_out         (slice_scan_out[63:48]),
    .tile_chunks_log2 (slice_tile_chunks_log2[11:9]),
    .entry_valid      (slice_entry_valid[3]),
    .entry_data       (slice_entry_data[255:192]),
    .entry_tile       (slice_entry_tile[31:24]),
    .entry_class      (slice_entry_class[3]),
    .retire_ptr       (slice_retire_ptr[63:48]),
    .flush_req        (slice_flush_req[3]),
    .rec_req_valid    (slice_rec_req_valid[3]),
    .rec_req_tile     (slice_rec_req_tile[31:24]),
    .credit_valid     (slice_credit_valid[3]),
    .credit_class     (slice_credit_class[3]),
    .spill_valid      (slice_spill_valid[3]),
    .spill_data       (slice_spill_data[511:384]),
    .spill_tile       (slice_spill_tile[31:24]),
    .spill_chunk      (slice_spill_chunk[27:21]),
    .spill_keep       (slice_spill_keep[15:12]),
    .spill_last       (slice_spill_last[3]),
    .spill_credit     (slice_spill_credit[3]),
    .rec_rsp_valid    (slice_rec_rsp_valid[3]),
    .rec_rsp_count    (slice_rec_rsp_count[39:30]),
    .append_pulse     (slice_append_pulse[3]),
    .drop_pulse       (slice_drop_pulse[3]),
    .flush_done       (slice_flush_done[3]),
    .slice_ready      (slice_slice_ready[3])
  );

  // Slice 4
  slice_link #(
    .SLICE (4)
  ) u_slice_link4 (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .core_reset          (core_reset),
    .slice_rst           (slice_rst[4]),
    .entry_valid_in      (entry_valid[4]),
    .entry_data_in       (entry_data[319:256]),
    .entry_tile_in       (entry_tile[39:32]),
    .entry_class_in      (entry_class[4]),
    .retire_ptr_in       (link_retire_ptr),
    .flush_req_in        (flush_req),
    .rec_req_valid_in    (rec_req_valid[4]),
    .rec_req_tile_in     (rec_req_tile),
    .tile_chunks_log2_in (tile_chunks_log2),
    .spill_grant         (spill_grant[4]),
    .entry_valid         (slice_entry_valid[4]),
    .entry_data          (slice_entry_data[319:256]),
    .entry_tile          (slice_entry_tile[39:32]),
    .entry_class         (slice_entry_class[4]),
    .retire_ptr          (slice_retire_ptr[79:64]),
    .flush_req           (slice_flush_req[4]),
    .rec_req_valid       (slice_rec_req_valid[4]),
    .rec_req_tile        (slice_rec_req_tile[39:32]),
    .tile_chunks_log2    (slice_tile_chunks_log2[14:12]),
    .spill_credit        (slice_spill_credit[4]),
    .credit_valid        (slice_credit_valid[4]),
    .credit_class        (slice_credit_class[4]),
    .spill_valid         (slice_spill_valid[4]),
    .spill_data          (slice_spill_data[639:512]),
    .spill_tile          (slice_spill_tile[39:32]),
    .spill_chunk         (slice_spill_chunk[34:28]),
    .spill_keep          (slice_spill_keep[19:16]),
    .spill_last          (slice_spill_last[4]),
    .rec_rsp_valid       (slice_rec_rsp_valid[4]),
    .rec_rsp_count       (slice_rec_rsp_count[49:40]),
    .append_pulse        (slice_append_pulse[4]),
    .drop_pulse          (slice_drop_pulse[4]),
    .flush_done          (slice_flush_done[4]),
    .slice_ready         (slice_slice_ready[4]),
    .credit_valid_out    (credit_valid[4]),
    .credit_class_out    (credit_class[4]),
    .spill_ready         (spill_ready[4]),
    .chunk_load          (chunk_load[4]),
    .chunk_data          (chunk_data[1279:1024]),
    .chunk_offset        (chunk_offset[89:72]),
    .chunk_keep          (chunk_keep[19:16]),
    .flush_token         (flush_token[4]),
    .rec_rsp_valid_out   (rec_rsp_valid[4]),
    .rec_rsp_count_out   (rec_rsp_count[49:40]),
    .append_pulse_out    (append_pulse[4]),
    .drop_pulse_out      (drop_pulse[4]),
    .slice_ready_out     (slice_ready[4])
  );

  bin_slice u_slice4 (
    .clk              (clk),
    .rst              (slice_rst[4]),
    .scan_en          (scan_en),
    .scan_in          (16'd0),
    .scan_out         (slice_scan_out[79:64]),
    .tile_chunks_log2 (slice_tile_chunks_log2[14:12]),
    .entry_valid      (slice_entry_valid[4]),
    .entry_data       (slice_entry_data[319:256]),
    .entry_tile       (slice_entry_tile[39:32]),
    .entry_class      (slice_entry_class[4]),
    .retire_ptr       (slice_retire_ptr[79:64]),
    .flush_req        (slice_flush_req[4]),
    .rec_req_valid    (slice_rec_req_valid[4]),
    .rec_req_tile     (slice_rec_req_tile[39:32]),
    .credit_valid     (slice_credit_valid[4]),
    .credit_class     (slice_credit_class[4]),
    .spill_valid      (slice_spill_valid[4]),
    .spill_data       (slice_spill_data[639:512]),
    .spill_tile       (slice_spill_tile[39:32]),
    .spill_chunk      (slice_spill_chunk[34:28]),
    .spill_keep       (slice_spill_keep[19:16]),
    .spill_last       (slice_spill_last[4]),
    .spill_credit     (slice_spill_credit[4]),
    .rec_rsp_valid    (slice_rec_rsp_valid[4]),
    .rec_rsp_count    (slice_rec_rsp_count[49:40]),
    .append_pulse     (slice_append_pulse[4]),
    .drop_pulse       (slice_drop_pulse[4]),
    .flush_done       (slice_flush_done[4]),
    .slice_ready      (slice_slice_ready[4])
  );

  // Slice 5
  slice_link #(
    .SLICE (5)
  ) u_slice_link5 (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .core_reset          (core_reset),
    .slice_rst           (slice_rst[5]),
    .entry_valid_in      (entry_valid[5]),
    .entry_data_in       (entry_data[383:320]),
    .entry_tile_in       (entry_tile[47:40]),
    .entry_class_in      (entry_class[5]),
    .retire_ptr_in       (link_retire_ptr),
    .flush_req_in        (flush_req),
    .rec_req_valid_in    (rec_req_valid[5]),
    .rec_req_tile_in     (rec_req_tile),
    .tile_chunks_log2_in (tile_chunks_log2),
    .spill_grant         (spill_grant[5]),
    .entry_valid         (slice_entry_valid[5]),
    .entry_data          (slice_entry_data[383:320]),
    .entry_tile          (slice_entry_tile[47:40]),
    .entry_class         (slice_entry_class[5]),
    .retire_ptr          (slice_retire_ptr[95:80]),
    .flush_req           (slice_flush_req[5]),
    .rec_req_valid       (slice_rec_req_valid[5]),
    .rec_req_tile        (slice_rec_req_tile[47:40]),
    .tile_chunks_log2    (slice_tile_chunks_log2[17:15]),
    .spill_credit        (slice_spill_credit[5]),
    .credit_valid        (slice_credit_valid[5]),
    .credit_class        (slice_credit_class[5]),
    .spill_valid         (slice_spill_valid[5]),
    .spill_data          (slice_spill_data[767:640]),
    .spill_tile          (slice_spill_tile[47:40]),
    .spill_chunk         (slice_spill_chunk[41:35]),
    .spill_keep          (slice_spill_keep[23:20]),
    .spill_last          (slice_spill_last[5]),
    .rec_rsp_valid       (slice_rec_rsp_valid[5]),
    .rec_rsp_count       (slice_rec_rsp_count[59:50]),
    .append_pulse        (slice_append_pulse[5]),
    .drop_pulse          (slice_drop_pulse[5]),
    .flush_done          (slice_flush_done[5]),
    .slice_ready         (slice_slice_ready[5]),
    .credit_valid_out    (credit_valid[5]),
    .credit_class_out    (credit_class[5]),
    .spill_ready         (spill_ready[5]),
    .chunk_load          (chunk_load[5]),
    .chunk_data          (chunk_data[1535:1280]),
    .chunk_offset        (chunk_offset[107:90]),
    .chunk_keep          (chunk_keep[23:20]),
    .flush_token         (flush_token[5]),
    .rec_rsp_valid_out   (rec_rsp_valid[5]),
    .rec_rsp_count_out   (rec_rsp_count[59:50]),
    .append_pulse_out    (append_pulse[5]),
    .drop_pulse_out      (drop_pulse[5]),
    .slice_ready_out     (slice_ready[5])
  );

  bin_slice u_slice5 (
    .clk              (clk),
    .rst              (slice_rst[5]),
    .scan_en          (scan_en),
    .scan_in          (16'd0),
    .scan_out         (slice_scan_out[95:80]),
    .tile_chunks_log2 (slice_tile_chunks_log2[17:15]),
    .entry_valid      (slice_entry_valid[5]),
    .entry_data       (slice_entry_data[383:320]),
    .entry_tile       (slice_entry_tile[47:40]),
    .entry_class      (slice_entry_class[5]),
    .retire_ptr       (slice_retire_ptr[95:80]),
    .flush_req        (slice_flush_req[5]),
    .rec_req_valid    (slice_rec_req_valid[5]),
    .rec_req_tile     (slice_rec_req_tile[47:40]),
    .credit_valid     (slice_credit_valid[5]),
    .credit_class     (slice_credit_class[5]),
    .spill_valid      (slice_spill_valid[5]),
    .spill_data       (slice_spill_data[767:640]),
    .spill_tile       (slice_spill_tile[47:40]),
    .spill_chunk      (slice_spill_chunk[41:35]),
    .spill_keep       (slice_spill_keep[23:20]),
    .spill_last       (slice_spill_last[5]),
    .spill_credit     (slice_spill_credit[5]),
    .rec_rsp_valid    (slice_rec_rsp_valid[5]),
    .rec_rsp_count    (slice_rec_rsp_count[59:50]),
    .append_pulse     (slice_append_pulse[5]),
    .drop_pulse       (slice_drop_pulse[5]),
    .flush_done       (slice_flush_done[5]),
    .slice_ready      (slice_slice_ready[5])
  );

  // Slice 6
  slice_link #(
    .SLICE (6)
  ) u_slice_link6 (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .core_reset          (core_reset),
    .slice_rst           (slice_rst[6]),
    .entry_valid_in      (entry_valid[6]),
    .entry_data_in       (entry_data[447:384]),
    .entry_tile_in       (entry_tile[55:48]),
    .entry_class_in      (entry_class[6]),
    .retire_ptr_in       (link_retire_ptr),
    .flush_req_in        (flush_req),
    .rec_req_valid_in    (rec_req_valid[6]),
    .rec_req_tile_in     (rec_req_tile),
    .tile_chunks_log2_in (tile_chunks_log2),
    .spill_grant         (spill_grant[6]),
    .entry_valid         (slice_entry_valid[6]),
    .entry_data          (slice_entry_data[447:384]),
    .entry_tile          (slice_entry_tile[55:48]),
    .entry_class         (slice_entry_class[6]),
    .retire_ptr          (slice_retire_ptr[111:96]),
    .flush_req           (slice_flush_req[6]),
    .rec_req_valid       (slice_rec_req_valid[6]),
    .rec_req_tile        (slice_rec_req_tile[55:48]),
    .tile_chunks_log2    (slice_tile_chunks_log2[20:18]),
    .spill_credit        (slice_spill_credit[6]),
    .credit_valid        (slice_credit_valid[6]),
    .credit_class        (slice_credit_class[6]),
    .spill_valid         (slice_spill_valid[6]),
    .spill_data          (slice_spill_data[895:768]),
    .spill_tile          (slice_spill_tile[55:48]),
    .spill_chunk         (slice_spill_chunk[48:42]),
    .spill_keep          (slice_spill_keep[27:24]),
    .spill_last          (slice_spill_last[6]),
    .rec_rsp_valid       (slice_rec_rsp_valid[6]),
    .rec_rsp_count       (slice_rec_rsp_count[69:60]),
    .append_pulse        (slice_append_pulse[6]),
    .drop_pulse          (slice_drop_pulse[6]),
    .flush_done          (slice_flush_done[6]),
    .slice_ready         (slice_slice_ready[6]),
    .credit_valid_out    (credit_valid[6]),
    .credit_class_out    (credit_class[6]),
    .spill_ready         (spill_ready[6]),
    .chunk_load          (chunk_load[6]),
    .chunk_data          (chunk_data[1791:1536]),
    .chunk_offset        (chunk_offset[125:108]),
    .chunk_keep          (chunk_keep[27:24]),
    .flush_token         (flush_token[6]),
    .rec_rsp_valid_out   (rec_rsp_valid[6]),
    .rec_rsp_count_out   (rec_rsp_count[69:60]),
    .append_pulse_out    (append_pulse[6]),
    .drop_pulse_out      (drop_pulse[6]),
    .slice_ready_out     (slice_ready[6])
  );

  bin_slice u_slice6 (
    .clk              (clk),
    .rst              (slice_rst[6]),
    .scan_en          (scan_en),
    .scan_in          (16'd0),
    .scan_out         (slice_scan_out[111:96]),
    .tile_chunks_log2 (slice_tile_chunks_log2[20:18]),
    .entry_valid      (slice_entry_valid[6]),
    .entry_data       (slice_entry_data[447:384]),
    .entry_tile       (slice_entry_tile[55:48]),
    .entry_class      (slice_entry_class[6]),
    .retire_ptr       (slice_retire_ptr[111:96]),
    .flush_req        (slice_flush_req[6]),
    .rec_req_valid    (slice_rec_req_valid[6]),
    .rec_req_tile     (slice_rec_req_tile[55:48]),
    .credit_valid     (slice_credit_valid[6]),
    .credit_class     (slice_credit_class[6]),
    .spill_valid      (slice_spill_valid[6]),
    .spill_data       (slice_spill_data[895:768]),
    .spill_tile       (slice_spill_tile[55:48]),
    .spill_chunk      (slice_spill_chunk[48:42]),
    .spill_keep       (slice_spill_keep[27:24]),
    .spill_last       (slice_spill_last[6]),
    .spill_credit     (slice_spill_credit[6]),
    .rec_rsp_valid    (slice_rec_rsp_valid[6]),
    .rec_rsp_count    (slice_rec_rsp_count[69:60]),
    .append_pulse     (slice_append_pulse[6]),
    .drop_pulse       (slice_drop_pulse[6]),
    .flush_done       (slice_flush_done[6]),
    .slice_ready      (slice_slice_ready[6])
  );

  // Slice 7
  slice_link #(
    .SLICE (7)
  ) u_slice_link7 (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .core_reset          (core_reset),
    .slice_rst           (slice_rst[7]),
    .entry_valid_in      (entry_valid[7]),
    .entry_data_in       (entry_data[511:448]),
    .entry_tile_in       (entry_tile[63:56]),
    .entry_class_in      (entry_class[7]),
    .retire_ptr_in       (link_retire_ptr),
    .flush_req_in        (flush_req),
    .rec_req_valid_in    (rec_req_valid[7]),
    .rec_req_tile_in     (rec_req_tile),
    .tile_chunks_log2_in (tile_chunks_log2),
    .spill_grant         (spill_grant[7]),
    .entry_valid         (slice_entry_valid[7]),
    .entry_data          (slice_entry_data[511:448]),
    .entry_tile          (slice_entry_tile[63:56]),
    .entry_class         (slice_entry_class[7]),
    .retire_ptr          (slice_retire_ptr[127:112]),
    .flush_req           (slice_flush_req[7]),
    .rec_req_valid       (slice_rec_req_valid[7]),
    .rec_req_tile        (slice_rec_req_tile[63:56]),
    .tile_chunks_log2    (slice_tile_chunks_log2[23:21]),
    .spill_credit        (slice_spill_credit[7]),
    .credit_valid        (slice_credit_valid[7]),
    .credit_class        (slice_credit_class[7]),
    .spill_valid         (slice_spill_valid[7]),
    .spill_data          (slice_spill_data[1023:896]),
    .spill_tile          (slice_spill_tile[63:56]),
    .spill_chunk         (slice_spill_chunk[55:49]),
    .spill_keep          (slice_spill_keep[31:28]),
    .spill_last          (slice_spill_last[7]),
    .rec_rsp_valid       (slice_rec_rsp_valid[7]),
    .rec_rsp_count       (slice_rec_rsp_count[79:70]),
    .append_pulse        (slice_append_pulse[7]),
    .drop_pulse          (slice_drop_pulse[7]),
    .flush_done          (slice_flush_done[7]),
    .slice_ready         (slice_slice_ready[7]),
    .credit_valid_out    (credit_valid[7]),
    .credit_class_out    (credit_class[7]),
    .spill_ready         (spill_ready[7]),
    .chunk_load          (chunk_load[7]),
    .chunk_data          (chunk_data[2047:1792]),
    .chunk_offset        (chunk_offset[143:126]),
    .chunk_keep          (chunk_keep[31:28]),
    .flush_token         (flush_token[7]),
    .rec_rsp_valid_out   (rec_rsp_valid[7]),
    .rec_rsp_count_out   (rec_rsp_count[79:70]),
    .append_pulse_out    (append_pulse[7]),
    .drop_pulse_out      (drop_pulse[7]),
    .slice_ready_out     (slice_ready[7])
  );

  bin_slice u_slice7 (
    .clk              (clk),
    .rst              (slice_rst[7]),
    .scan_en          (scan_en),
    .scan_in          (16'd0),
    .scan_out         (slice_scan_out[127:112]),
    .tile_chunks_log2 (slice_tile_chunks_log2[23:21]),
    .entry_valid      (slice_entry_valid[7]),
    .entry_data       (slice_entry_data[511:448]),
    .entry_tile       (slice_entry_tile[63:56]),
    .entry_class      (slice_entry_class[7]),
    .retire_ptr       (slice_retire_ptr[127:112]),
    .flush_req        (slice_flush_req[7]),
    .rec_req_valid    (slice_rec_req_valid[7]),
    .rec_req_tile     (slice_rec_req_tile[63:56]),
    .credit_valid     (slice_credit_valid[7]),
    .credit_class     (slice_credit_class[7]),
    .spill_valid      (slice_spill_valid[7]),
    .spill_data       (slice_spill_data[1023:896]),
    .spill_tile       (slice_spill_tile[63:56]),
    .spill_chunk      (slice_spill_chunk[55:49]),
    .spill_keep       (slice_spill_keep[31:28]),
    .spill_last       (slice_spill_last[7]),
    .spill_credit     (slice_spill_credit[7]),
    .rec_rsp_valid    (slice_rec_rsp_valid[7]),
    .rec_rsp_count    (slice_rec_rsp_count[79:70]),
    .append_pulse     (slice_append_pulse[7]),
    .drop_pulse       (slice_drop_pulse[7]),
    .flush_done       (slice_flush_done[7]),
    .slice_ready      (slice_slice_ready[7])
  );

  // Credits are all home once a flush has completed
  assign quiescent = (pass_state == 3'd3) | (pass_state == 3'd4);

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

  // Checks
  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_check
      // The slice's own input register is the third stage
      retire_ptr_three_stages: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
        slice_retire_ptr[s*16 +: 16] == $past(retire_ptr, 2));

      spill_chunk_in_ring: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
        slice_spill_valid[s] |-> ({1'b0, slice_spill_chunk[s*7 +: 7]} >> tile_chunks_log2) == 8'd0);

      // A lane's own count of its queues gives the crossbar's ready. Both
      // sides read the queue that the walk position addresses, and that
      // position has no reset and loads with the lane's first beat, so until
      // then four-state runs give x on both sides and we check nothing.
      lane_room_is_ready: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
        !$isunknown(source_slice[3*s+2 -: 2]) |-> lane_room[s] == source_ready[s])
        else $error("source %0d: the lane sees room %0d, the crossbar %0d", s, $sampled(lane_room[s]), $sampled(source_ready[s]));
    end
  endgenerate

  // A granted band loads into an empty slot, and only the grant's own chunk
  // reaches the end of the chain, five cycles after the grant. A reset clears
  // grants and stations alike, so the last check looks back only over cycles
  // after it.
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_chain_check
      granted_slot_empty: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
        (chunk_load[s] | chunk_load[s+4]) |-> !g_station[s].west_valid && !(chunk_load[s] && chunk_load[s+4]));
    end
  endgenerate

  granted_slot_arrives_full: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    reset_history == 4'b0000 |-> station_valid[3] == $past(|spill_grant, 4));

  // Drain reads start only once every spilled chunk has been written. The
  // AXI master checks its own write buffer and responses.
  drain_read_after_chain: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    axi_arvalid |-> !station_valid[0] && !station_valid[1] && !station_valid[2] && !station_valid[3]);

  // The interconnect is reset with the core
  axi_valids_low_in_reset: assert property (@(posedge clk) disable iff (!checks_armed)
    !rst_n |-> !axi_awvalid && !axi_wvalid && !axi_arvalid);

  wire [14:0] write_burst_end = {3'b000, axi_awaddr[11:0]} + {1'b0, {1'b0, axi_awlen} + 9'd1, 5'd0};
  wire [14:0] read_burst_end = {3'b000, axi_araddr[11:0]} + {1'b0, {1'b0, axi_arlen} + 9'd1, 5'd0};

  write_burst_in_page: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    axi_awvalid |-> write_burst_end <= 15'd4096);

  read_burst_in_page: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    axi_arvalid |-> read_burst_end <= 15'd4096);

endmodule
