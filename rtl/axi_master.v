// AXI4 master for spill writes and refill reads, at the east end of the
// spine. Each link band sends a pulse for every chunk it holds, and the master
// counts them and grants one band a cycle in round-robin order. Every band
// loads its granted chunk into the slot that the grant made, so that the
// chunk reaches the end of the spill chain five cycles after the grant, into
// a write buffer entry that the grant kept free. AXI back-pressure therefore
// stops the grants and never the chain. Refill reads
// take a ring offset and a length from the drain and hand back each read beat
// from a single holding register.
module axi_master #(
  parameter DEPTH = 7
) (
  input  wire           clk,
  input  wire           rst,
  input  wire           rst_n,
  input  wire           scan_en,
  input  wire           enable,

  // Settings
  input  wire [39:12]   bin_base,

  // Spill chain
  input  wire [7:0]     spill_ready,
  output wire [7:0]     spill_grant,
  input  wire           chunk_valid,
  input  wire [255:0]   chunk_data,
  input  wire [17:0]    chunk_offset,
  input  wire [3:0]     chunk_keep,
  input  wire [7:0]     chunk_tokens,
  output reg  [7:0]     flush_tokens,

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
  output wire           axi_awvalid,
  input  wire           axi_awready,
  output reg  [255:0]   axi_wdata,
  output reg  [31:0]    axi_wstrb,
  output wire           axi_wlast,
  output wire           axi_wvalid,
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
  output wire           axi_arvalid,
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

  // Grants
  reg [1:0] ready_count [0:7];
  reg [2:0] round_robin;
  reg [3:0] space;
  reg [7:0] grant_first;
  reg       found;
  reg [2:0] choice;
  reg [2:0] position;
  integer   k;

  always @(*) begin
    found = 1'b0;
    choice = 3'd0;
    for (k = 0; k < 8; k = k + 1) begin
      position = round_robin + k[2:0];
      if (~found & (ready_count[position] != 2'd0)) begin
        found = 1'b1;
        choice = position;
      end
    end
  end

  wire grant = found & (space != 4'd0) & enable;
  wire release_entry;
  integer band;

  always @(posedge clk) begin
    if (rst) begin
      for (band = 0; band < 8; band = band + 1)
        ready_count[band] <= 2'd0;
      round_robin <= 3'd0;
      space <= DEPTH[3:0];
      grant_first <= 8'd0;
    end else begin
      for (band = 0; band < 8; band = band + 1)
        ready_count[band] <= ready_count[band] + {1'b0, spill_ready[band]} - {1'b0, grant & (choice == band[2:0])};
      if (grant)
        round_robin <= choice + 3'd1;
      space <= space + {3'd0, release_entry} - {3'd0, grant};
      grant_first <= grant ? 8'd1 << choice : 8'd0;
    end
  end

  assign spill_grant = grant_first;

  // Flush tokens off the chain
  always @(posedge clk) begin
    if (rst)
      flush_tokens <= 8'd0;
    else
      flush_tokens <= chunk_tokens;
  end

  // Write buffer. Every chunk off the chain is written here, and the output
  // registers load from the oldest entry. A bypass to the output registers
  // would save an entry but put AWREADY and WREADY on the entries' enables.
  reg [2:0] write_index;
  reg [2:0] read_index;
  reg [3:0] held;
  reg       awvalid_held;
  reg       wvalid_held;
  reg [5:0] outstanding;
  reg       response_valid;
  reg       response_error;

  wire [255:0] entry_data [0:DEPTH-1];
  wire [17:0]  entry_offset [0:DEPTH-1];
  wire [3:0]   entry_keep [0:DEPTH-1];

  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      reg [255:0] data;
      reg [17:0]  offset;
      reg [3:0]   keep;
      wire        entry_clock;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (chunk_valid & (write_index == e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always @(posedge entry_clock) begin
        data <= chunk_data;
        offset <= chunk_offset;
        keep <= chunk_keep;
      end

      assign entry_data[e] = data;
      assign entry_offset[e] = offset;
      assign entry_keep[e] = keep;
    end
  endgenerate

  // Output registers free this cycle
  wire out_free = (~awvalid_held | axi_awready) & (~wvalid_held | axi_wready);
  wire load = out_free & (held != 4'd0) & enable & (outstanding != 6'd32);
  assign release_entry = load;

  wire [2:0] write_next = (write_index == DEPTH - 1) ? 3'd0 : write_index + 3'd1;
  wire [2:0] read_next = (read_index == DEPTH - 1) ? 3'd0 : read_index + 3'd1;

  always @(posedge clk) begin
    if (rst) begin
      write_index <= 3'd0;
      read_index <= 3'd0;
      held <= 4'd0;
    end else begin
      if (chunk_valid)
        write_index <= write_next;
      if (load)
        read_index <= read_next;
      held <= held + {3'd0, chunk_valid} - {3'd0, load};
    end
  end

  // Oldest entry. The index never passes DEPTH - 1, and the select is written
  // out so that an index past the end reads entry 0 in every tool.
  reg [255:0] head_data;
  reg [17:0]  head_offset;
  reg [3:0]   head_keep;
  integer     h;

  always @(*) begin
    head_data = entry_data[0];
    head_offset = entry_offset[0];
    head_keep = entry_keep[0];
    for (h = 1; h < DEPTH; h = h + 1) begin
      if (read_index == h[2:0]) begin
        head_data = entry_data[h];
        head_offset = entry_offset[h];
        head_keep = entry_keep[h];
      end
    end
  end

  // Write address
  wire [27:0] head_page = bin_base + {17'd0, head_offset[17:7]};

  // AW and W registers
  wire out_clock;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always @(posedge out_clock) begin
    axi_awaddr <= {head_page, head_offset[6:0], 5'd0};
    axi_wdata <= head_data;
    axi_wstrb <= {{8{head_keep[3]}}, {8{head_keep[2]}}, {8{head_keep[1]}}, {8{head_keep[0]}}};
  end

  always @(posedge clk) begin
    if (rst) begin
      awvalid_held <= 1'b0;
      wvalid_held <= 1'b0;
    end else begin
      awvalid_held <= load | (awvalid_held & ~axi_awready);
      wvalid_held <= load | (wvalid_held & ~axi_wready);
    end
  end

  // The interconnect is reset with the core, so the valids drop as rst_n
  // falls, ahead of the synchronised reset. That reset clears the held
  // valids at the fourth clk edge, before the least reset ends, so the gate
  // never lets a valid rise with rst_n.
  reg arvalid_held;

  assign axi_awvalid = awvalid_held & rst_n;
  assign axi_wvalid = wvalid_held & rst_n;
  assign axi_arvalid = arvalid_held & rst_n;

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

  assign idle = (held == 4'd0) & (outstanding == 6'd0);

  // Checks wait until the reset has been high for four cycles
  reg [3:0] reset_history = 4'b0000;
  reg       checks_armed = 1'b0;

  always @(posedge clk) begin
    reset_history <= {reset_history[2:0], rst};
    if (&reset_history)
      checks_armed <= 1'b1;
  end

  // A drain read never overtakes a write. Read from the buffer and the
  // response count themselves, so that a fault in idle cannot hide it.
  drain_read_after_writes: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    arvalid_held |-> (held == 4'd0) && (outstanding == 6'd0) && !awvalid_held && !wvalid_held);

  // The gate on the valids only lowers them. Four clk edges with rst_n low
  // have cleared the registers behind it, so rst_n rising raises none.
  valids_cleared_in_least_reset: assert property (@(posedge clk) disable iff (!checks_armed)
    !$past(rst_n, 1) && !$past(rst_n, 2) && !$past(rst_n, 3) && !$past(rst_n, 4)
      |-> !awvalid_held && !wvalid_held && !arvalid_held)
    else $error("a held AXI valid survives four clk edges of rst_n low");

  // Read address
  assign refill_req_ready = ~arvalid_held | axi_arready;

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
      arvalid_held <= 1'b0;
    else
      arvalid_held <= ar_load | (arvalid_held & ~axi_arready);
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
