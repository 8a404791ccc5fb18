// Unit testbench of axi_master: one spilled write and a refill read, +case=ordered or +case=overtake
`timescale 1ns/1ps

module drain_order_tb;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 200;

  localparam logic [39:12] BIN_BASE = 28'h0012340;
  localparam logic [255:0] CHUNK_DATA = {8{32'hC0DE_1111}};
  localparam logic [17:0] CHUNK_OFFSET = 18'h00283;
  localparam logic [3:0] CHUNK_KEEP = 4'b0101;
  localparam logic [17:0] REFILL_OFFSET = 18'h00101;
  localparam logic [6:0] REFILL_LENGTH = 7'd3;
  localparam logic [255:0] READ_DATA = {4{64'hFEED_FACE_0BAD_F00D}};

  // Clock and reset

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic rst_n = 1'b0;
  logic enable = 1'b0;
  int cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Device under test

  logic           chunk_valid = 1'b0;
  logic [255:0]   chunk_data = '0;
  logic [17:0]    chunk_offset = '0;
  logic [3:0]     chunk_keep = '0;
  logic           refill_req_valid = 1'b0;
  logic [17:0]    refill_req_offset = '0;
  logic [6:0]     refill_req_length = '0;
  logic           refill_take = 1'b0;
  logic           axi_awready = 1'b0;
  logic           axi_wready = 1'b0;
  logic           axi_bvalid = 1'b0;
  logic           axi_arready = 1'b0;
  logic           axi_rvalid = 1'b0;
  logic [255:0]   axi_rdata = '0;

  wire  [7:0]     spill_grant;
  wire  [7:0]     flush_tokens;
  wire            refill_req_ready;
  wire            refill_valid;
  wire  [255:0]   refill_data;
  wire            idle;
  wire            write_error;
  wire            read_error;
  wire  [3:0]     axi_awid;
  wire  [39:0]    axi_awaddr;
  wire  [7:0]     axi_awlen;
  wire  [2:0]     axi_awsize;
  wire  [1:0]     axi_awburst;
  wire            axi_awlock;
  wire  [3:0]     axi_awcache;
  wire  [2:0]     axi_awprot;
  wire  [3:0]     axi_awqos;
  wire            axi_awvalid;
  wire  [255:0]   axi_wdata;
  wire  [31:0]    axi_wstrb;
  wire            axi_wlast;
  wire            axi_wvalid;
  wire            axi_bready;
  wire  [3:0]     axi_arid;
  wire  [39:0]    axi_araddr;
  wire  [7:0]     axi_arlen;
  wire  [2:0]     axi_arsize;
  wire  [1:0]     axi_arburst;
  wire            axi_arlock;
  wire  [3:0]     axi_arcache;
  wire  [2:0]     axi_arprot;
  wire  [3:0]     axi_arqos;
  wire            axi_arvalid;
  wire            axi_rready;

  axi_master dut (
    .clk               (clk),
    .rst               (rst),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .enable            (enable),
    .bin_base          (BIN_BASE),
    .spill_ready       (8'd0),
    .spill_grant       (spill_grant),
    .chunk_valid       (chunk_valid),
    .chunk_data        (chunk_data),
    .chunk_offset      (chunk_offset),
    .chunk_keep        (chunk_keep),
    .chunk_tokens      (8'd0),
    .flush_tokens      (flush_tokens),
    .refill_req_valid  (refill_req_valid),
    .refill_req_ready  (refill_req_ready),
    .refill_req_offset (refill_req_offset),
    .refill_req_length (refill_req_length),
    .refill_valid      (refill_valid),
    .refill_data       (refill_data),
    .refill_take       (refill_take),
    .idle              (idle),
    .write_error       (write_error),
    .read_error        (read_error),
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
    .axi_bid           (4'd0),
    .axi_bresp         (2'd0),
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
    .axi_rid           (4'd0),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (2'd0),
    .axi_rlast         (1'b1),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready)
  );

  // Handshakes seen on the bus

  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  int ar_cycle = -1;
  int b_cycle = -1;
  logic write_open_at_read = 1'b0;
  logic [39:0] seen_awaddr;
  logic [255:0] seen_wdata;
  logic [31:0] seen_wstrb;
  logic [39:0] seen_araddr;
  logic [7:0] seen_arlen;

  always @(posedge clk) begin
    if (axi_awvalid && axi_awready) begin
      aw_count <= aw_count + 1;
      seen_awaddr <= axi_awaddr;
    end
    if (axi_wvalid && axi_wready) begin
      w_count <= w_count + 1;
      seen_wdata <= axi_wdata;
      seen_wstrb <= axi_wstrb;
    end
    if (axi_bvalid && axi_bready) begin
      b_count <= b_count + 1;
      b_cycle <= cycle;
    end
    if (axi_arvalid && axi_arready) begin
      ar_count <= ar_count + 1;
      ar_cycle <= cycle;
      seen_araddr <= axi_araddr;
      seen_arlen <= axi_arlen;
      write_open_at_read <= axi_awvalid || axi_wvalid || (b_count == 0 && aw_count > 0);
    end
    if (axi_rvalid && axi_rready)
      r_count <= r_count + 1;
  end

  // Checks

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("FAIL %s (cycle %0d)", what, cycle);
      errors++;
    end
  endtask

  always @(posedge clk)
    if (cycle > RUN_CYCLES)
      $fatal(1, "FAIL timed out after %0d cycles", RUN_CYCLES);

  // Stimulus, driven on the falling edge

  task automatic push_chunk();
    chunk_valid = 1'b1;
    chunk_data = CHUNK_DATA;
    chunk_offset = CHUNK_OFFSET;
    chunk_keep = CHUNK_KEEP;
    @(negedge clk);
    chunk_valid = 1'b0;
  endtask

  task automatic request_refill();
    refill_req_offset = REFILL_OFFSET;
    refill_req_length = REFILL_LENGTH;
    refill_req_valid = 1'b1;
    while (refill_req_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    refill_req_valid = 1'b0;
  endtask

  function automatic logic [39:0] address(input logic [17:0] offset);
    return {BIN_BASE + {17'd0, offset[17:7]}, offset[6:0], 5'd0};
  endfunction

  string name;

  initial begin
    if (!$value$plusargs("case=%s", name))
      $fatal(1, "FAIL no +case=ordered or +case=overtake given");
    if (name != "ordered" && name != "overtake")
      $fatal(1, "FAIL unknown case %s", name);

    // Reset long enough for the master to arm its own checks
    repeat (RESET_CYCLES) @(negedge clk);
    rst = 1'b0;
    rst_n = 1'b1;
    @(negedge clk);
    enable = 1'b1;
    repeat (2) @(negedge clk);
    check(dut.checks_armed === 1'b1, "checks not armed after reset");
    check(idle === 1'b1, "master not idle after reset");

    if (name == "ordered") begin
      axi_awready = 1'b1;
      axi_wready = 1'b1;
      axi_arready = 1'b1;
      push_chunk();
      while (aw_count == 0 || w_count == 0)
        @(negedge clk);

      axi_bvalid = 1'b1;
      @(negedge clk);
      axi_bvalid = 1'b0;

      // The drain starts only once the write has been answered
      while (idle !== 1'b1)
        @(negedge clk);
      request_refill();
      repeat (2) @(negedge clk);

      axi_rdata = READ_DATA;
      axi_rvalid = 1'b1;
      @(negedge clk);
      while (r_count == 0)
        @(negedge clk);
      axi_rvalid = 1'b0;
      while (refill_valid !== 1'b1)
        @(negedge clk);
      check(refill_data === READ_DATA, "refill data");
      refill_take = 1'b1;
      @(negedge clk);
      refill_take = 1'b0;
      repeat (3) @(negedge clk);

      check(aw_count == 1 && w_count == 1 && b_count == 1, "one write and one response");
      check(seen_awaddr === address(CHUNK_OFFSET), "write address");
      check(seen_wdata === CHUNK_DATA, "write data");
      check(seen_wstrb === 32'h00FF_00FF, "write strobes");
      check(ar_count == 1 && r_count == 1, "one read and one beat");
      check(seen_araddr === address(REFILL_OFFSET), "read address");
      check(seen_arlen === {1'b0, REFILL_LENGTH}, "read length");
      check(ar_cycle > b_cycle && !write_open_at_read, "read after the write response");
      check(refill_valid === 1'b0 && idle === 1'b1, "master idle at the end");
      check(write_error === 1'b0 && read_error === 1'b0, "no bus errors");
    end else begin
      // AWREADY and WREADY stay low to hold the write while the read goes out
      axi_arready = 1'b1;
      push_chunk();
      while (axi_awvalid !== 1'b1)
        @(negedge clk);
      request_refill();
      repeat (3) @(negedge clk);
      check(ar_count == 1 && write_open_at_read, "read issued with the write held");
    end

    if (errors != 0)
      $fatal(1, "FAIL %s, %0d errors", name, errors);
    if (name == "ordered")
      $display("PASS ordered, read issued %0d cycles after the write response", ar_cycle - b_cycle);
    else
      $display("overtake: read issued at cycle %0d with AWVALID held", ar_cycle);
    $finish;
  end

endmodule
