// AXI4 master for spill writes and refill reads. Each slice has two chunk
// buffers, filled by its spill link two beats a chunk and emptied in fill
// order. A round robin picks one full buffer a cycle into a pick register,
// and the next cycle moves it into the AW and W registers and returns the
// slice one spill credit. Refill reads take a ring offset and a length from
// the drain and hand back each read beat from a single holding register.
module axi_master (
  input  wire           clk,
  input  wire           rst,
  input  wire           scan_en,
  input  wire           enable,

  // Settings
  input  wire [39:12]   bin_base,
  input  wire [2:0]     tile_chunks_log2,

  // Spill links, slice s in slice-wide slots
  input  wire [7:0]     spill_valid,
  input  wire [1023:0]  spill_data,
  input  wire [63:0]    spill_tile,
  input  wire [55:0]    spill_chunk,
  input  wire [31:0]    spill_keep,
  input  wire [7:0]     spill_last,
  output reg  [7:0]     spill_credit,

  // Refill for the drain
  input  wire           refill_req_valid,
  output wire           refill_req_ready,
  input  wire [17:0]    refill_req_offset,
  input  wire [6:0]     refill_req_length,
  output reg            refill_valid,
  output reg  [255:0]   refill_data,
  input  wire           refill_take,

  // Status
  output wire           idle,
  output reg            write_error,
  output reg            read_error,

  // AXI4
  output wire [3:0]     axi_awid,
  output reg  [39:0]    axi_awaddr,
  output wire [7:0]     axi_awlen,
  output wire [2:0]     axi_awsize,
  output wire [1:0]     axi_awburst,
  output wire           axi_awlock,
  output wire [3:0]     axi_awcache,
  output wire [2:0]     axi_awprot,
  output wire [3:0]     axi_awqos,
  output reg            axi_awvalid,
  input  wire           axi_awready,
  output reg  [255:0]   axi_wdata,
  output reg  [31:0]    axi_wstrb,
  output wire           axi_wlast,
  output reg            axi_wvalid,
  input  wire           axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [3:0]     axi_bid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [1:0]     axi_bresp,
  input  wire           axi_bvalid,
  output reg            axi_bready,
  output wire [3:0]     axi_arid,
  output reg  [39:0]    axi_araddr,
  output reg  [7:0]     axi_arlen,
  output wire [2:0]     axi_arsize,
  output wire [1:0]     axi_arburst,
  output wire           axi_arlock,
  output wire [3:0]     axi_arcache,
  output wire [2:0]     axi_arprot,
  output wire [3:0]     axi_arqos,
  output reg            axi_arvalid,
  input  wire           axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [3:0]     axi_rid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [255:0]   axi_rdata,
  input  wire [1:0]     axi_rresp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire           axi_rlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire           axi_rvalid,
  output reg            axi_rready
);

  // Fixed channel fields
  assign axi_awid = 4'd0;
  assign axi_awlen = 8'd0;
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'd1;
  assign axi_awlock = 1'b0;
  assign axi_awcache = 4'b0011;
  assign axi_awprot = 3'd0;
  assign axi_awqos = 4'd0;
  assign axi_wlast = 1'b1;
  assign axi_arid = 4'd0;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'd1;
  assign axi_arlock = 1'b0;
  assign axi_arcache = 4'b0011;
  assign axi_arprot = 3'd0;
  assign axi_arqos = 4'd0;

  reg [15:0] buffer_full;
  reg [7:0]  fill_pointer;
  reg [7:0]  fill_open;
  reg [7:0]  read_pointer;
  reg        pick_valid;
  reg [2:0]  pick_slice;
  reg        pick_buffer;
  reg [2:0]  round_robin;
  reg [5:0]  outstanding;
  reg        response_valid;
  reg        response_error;

  wire [255:0] buffer_data [0:15];
  wire [17:0]  buffer_offset [0:15];
  wire [3:0]   buffer_keep [0:15];
  wire [17:0]  spill_offset [0:7];

  // Chunk buffers, two a slice. A buffer keeps the chunk's place in memory
  // as a chunk offset from BIN_BASE, shifted as it arrives to keep the shift
  // off the address path.
  genvar s;
  genvar b;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_slice
      localparam [2:0] SLICE = s;

      wire [7:0]  local_tile = spill_tile[s*8 +: 8];
      wire [10:0] global_tile = {local_tile[7:4], SLICE[2], local_tile[3:0], SLICE[1:0]};

      assign spill_offset[s] = ({7'd0, global_tile} << tile_chunks_log2) | {11'd0, spill_chunk[s*7 +: 7]};

      for (b = 0; b < 2; b = b + 1) begin : g_buffer
        reg [127:0] low;
        reg [127:0] high;
        reg [17:0]  offset;
        reg [3:0]   keep;
        wire        low_clock;
        wire        high_clock;
        wire        target = spill_valid[s] & (fill_pointer[s] == b);

        clock_gate u_low_gate (
          .clk         (clk),
          .enable      (target & ~spill_last[s]),
          .test_enable (scan_en),
          .gated_clk   (low_clock)
        );

        clock_gate u_high_gate (
          .clk         (clk),
          .enable      (target & spill_last[s]),
          .test_enable (scan_en),
          .gated_clk   (high_clock)
        );

        always @(posedge low_clock) begin
          low <= spill_data[s*128 +: 128];
          offset <= spill_offset[s];
          keep <= spill_keep[s*4 +: 4];
        end

        always @(posedge high_clock)
          high <= spill_data[s*128 +: 128];

        assign buffer_data[s*2+b] = {high, low};
        assign buffer_offset[s*2+b] = offset;
        assign buffer_keep[s*2+b] = keep;
      end
    end
  endgenerate

  // Output registers free this cycle
  wire out_free = (~axi_awvalid | axi_awready) & (~axi_wvalid | axi_wready);
  wire load = out_free & pick_valid & enable & (outstanding != 6'd32);
  wire [3:0] pick_index = {pick_slice, pick_buffer};

  // Candidates, skipping the buffer already in the pick register
  reg [7:0] candidate;
  integer c;

  always @(*) begin
    for (c = 0; c < 8; c = c + 1) begin
      if (pick_valid & (pick_slice == c[2:0]))
        candidate[c] = buffer_full[c*2 + (read_pointer[c] ? 0 : 1)];
      else
        candidate[c] = buffer_full[c*2 + (read_pointer[c] ? 1 : 0)];
    end
  end

  // Round robin over the slices
  reg       found;
  reg [2:0] choice;
  reg [2:0] position;
  integer k;

  always @(*) begin
    found = 1'b0;
    choice = 3'd0;
    for (k = 0; k < 8; k = k + 1) begin
      position = round_robin + k[2:0];
      if (~found & candidate[position]) begin
        found = 1'b1;
        choice = position;
      end
    end
  end

  wire choice_buffer = read_pointer[choice] ^ (pick_valid & (pick_slice == choice));

  always @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      pick_slice <= 3'd0;
      pick_buffer <= 1'b0;
      round_robin <= 3'd0;
    end else if (~pick_valid | load) begin
      pick_valid <= found;
      if (found) begin
        pick_slice <= choice;
        pick_buffer <= choice_buffer;
        round_robin <= choice + 3'd1;
      end
    end
  end

  // Buffer state
  integer i;

  always @(posedge clk) begin
    if (rst) begin
      buffer_full <= 16'd0;
      fill_pointer <= 8'd0;
      fill_open <= 8'd0;
      read_pointer <= 8'd0;
      spill_credit <= 8'd0;
    end else begin
      for (i = 0; i < 8; i = i + 1) begin
        if (spill_valid[i]) begin
          fill_open[i] <= ~spill_last[i];
          if (spill_last[i]) begin
            buffer_full[i*2 + (fill_pointer[i] ? 1 : 0)] <= 1'b1;
            fill_pointer[i] <= ~fill_pointer[i];
          end
        end
        spill_credit[i] <= load & (pick_slice == i[2:0]);
        if (load & (pick_slice == i[2:0]))
          read_pointer[i] <= ~read_pointer[i];
      end
      if (load)
        buffer_full[pick_index] <= 1'b0;
    end
  end

  // Write address
  wire [17:0] pick_offset = buffer_offset[pick_index];
  wire [27:0] pick_page = bin_base + {17'd0, pick_offset[17:7]};
  wire [3:0]  pick_keep = buffer_keep[pick_index];

  // AW and W registers
  wire out_clock;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always @(posedge out_clock) begin
    axi_awaddr <= {pick_page, pick_offset[6:0], 5'd0};
    axi_wdata <= buffer_data[pick_index];
    axi_wstrb <= {{8{pick_keep[3]}}, {8{pick_keep[2]}}, {8{pick_keep[1]}}, {8{pick_keep[0]}}};
  end

  always @(posedge clk) begin
    if (rst) begin
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
    end else begin
      axi_awvalid <= load | (axi_awvalid & ~axi_awready);
      axi_wvalid <= load | (axi_wvalid & ~axi_wready);
    end
  end

  // Write responses. Both counts are formed ahead so that AWREADY and WREADY
  // only select between them.
  wire [5:0] outstanding_less = outstanding - {5'd0, response_valid};
  wire [5:0] outstanding_more = outstanding + 6'd1 - {5'd0, response_valid};

  always @(posedge clk) begin
    if (rst) begin
      axi_bready <= 1'b0;
      response_valid <= 1'b0;
      response_error <= 1'b0;
      write_error <= 1'b0;
      outstanding <= 6'd0;
    end else begin
      axi_bready <= enable;
      response_valid <= axi_bvalid & axi_bready;
      response_error <= axi_bvalid & axi_bready & (axi_bresp != 2'd0);
      write_error <= response_valid & response_error;
      outstanding <= load ? outstanding_more : outstanding_less;
    end
  end

  assign idle = (buffer_full == 16'd0) & (fill_open == 8'd0) & (spill_valid == 8'd0) & (outstanding == 6'd0);

  // Read address
  assign refill_req_ready = ~axi_arvalid | axi_arready;

  wire ar_load = refill_req_valid & refill_req_ready;
  wire [27:0] refill_page = bin_base + {17'd0, refill_req_offset[17:7]};
  wire ar_clock;

  clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (ar_load),
    .test_enable (scan_en),
    .gated_clk   (ar_clock)
  );

  always @(posedge ar_clock) begin
    axi_araddr <= {refill_page, refill_req_offset[6:0], 5'd0};
    axi_arlen <= {1'b0, refill_req_length};
  end

  always @(posedge clk) begin
    if (rst)
      axi_arvalid <= 1'b0;
    else
      axi_arvalid <= ar_load | (axi_arvalid & ~axi_arready);
  end

  // Read data, one beat held for the drain
  wire r_take = axi_rvalid & axi_rready;
  wire r_clock;

  clock_gate u_r_gate (
    .clk         (clk),
    .enable      (r_take),
    .test_enable (scan_en),
    .gated_clk   (r_clock)
  );

  always @(posedge r_clock)
    refill_data <= axi_rdata;

  always @(posedge clk) begin
    if (rst) begin
      refill_valid <= 1'b0;
      axi_rready <= 1'b0;
      read_error <= 1'b0;
    end else begin
      refill_valid <= r_take | (refill_valid & ~refill_take);
      axi_rready <= enable & ~r_take & (~refill_valid | refill_take);
      read_error <= r_take & (axi_rresp != 2'd0);
    end
  end

endmodule
