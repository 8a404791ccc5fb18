// AXI4 memory for the testbench, with back-pressure and injected SLVERR
`timescale 1ns/1ps

module axi_memory #(
  parameter int MAX_OUTSTANDING_WRITES = 32
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [3:0]         awid,
  input  logic [39:0]        awaddr,
  input  logic [7:0]         awlen,
  input  logic [2:0]         awsize,
  input  logic [1:0]         awburst,
  input  logic               awlock,
  input  logic [3:0]         awcache,
  input  logic [2:0]         awprot,
  input  logic [3:0]         awqos,
  input  logic               awvalid,
  output logic               awready,
  input  logic [255:0]       wdata,
  input  logic [31:0]        wstrb,
  input  logic               wlast,
  input  logic               wvalid,
  output logic               wready,
  output logic [3:0]         bid,
  output logic [1:0]         bresp,
  output logic               bvalid,
  input  logic               bready,
  input  logic [3:0]         arid,
  input  logic [39:0]        araddr,
  input  logic [7:0]         arlen,
  input  logic [2:0]         arsize,
  input  logic [1:0]         arburst,
  input  logic               arlock,
  input  logic [3:0]         arcache,
  input  logic [2:0]         arprot,
  input  logic [3:0]         arqos,
  input  logic               arvalid,
  output logic               arready,
  output logic [3:0]         rid,
  output logic [255:0]       rdata,
  output logic [1:0]         rresp,
  output logic               rlast,
  output logic               rvalid,
  input  logic               rready,

  input  logic               aw_stall,
  input  logic               ar_stall,
  input  logic [6:0]         ready_low_percent,
  input  logic [6:0]         response_gap_percent,
  input  logic [5:0]         write_latency_max,
  input  logic [2:0]         write_error_count,
  input  logic [3:0][39:0]   write_error_address,
  input  logic [2:0]         read_error_count,
  input  logic [3:0][39:0]   read_error_address,

  output logic               write_seen,
  output logic [39:0]        write_address,
  output logic [255:0]       write_data,
  output logic [31:0]        write_strobe,
  output logic               read_seen,
  output logic [39:0]        read_address,
  output logic [7:0]         read_length,
  output int                 aw_count,
  output int                 b_count,
  output int                 write_errors_sent,
  output int                 read_errors_sent,
  output int                 errors
);

  localparam logic [255:0] UNWRITTEN = {8{32'hDEADBEEF}};

  logic [255:0] memory [logic [34:0]];
  logic [39:0]  aw_queue [$];
  logic [287:0] w_queue [$];
  logic [39:0]  ar_queue [$];
  logic [7:0]   ar_length_queue [$];
  logic [1:0]   b_queue [$];
  longint       b_due_queue [$];
  longint       cycle;
  int           read_beat;
  bit           was_live;
  logic         awready_held;
  logic         wready_held;
  logic         arready_held;

  logic         awvalid_before;
  logic         awready_before;
  logic [68:0]  aw_before;
  logic         wvalid_before;
  logic         wready_before;
  logic [288:0] w_before;
  logic         arvalid_before;
  logic         arready_before;
  logic [68:0]  ar_before;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL [%0t] axi: %s", $time, message);
  endtask

  function automatic bit listed(input logic [39:0] address, input logic [2:0] count,
                                input logic [3:0][39:0] addresses);
    for (int n = 0; n < 4; n++)
      if (n < count && addresses[n] == address)
        return 1;
    return 0;
  endfunction

  function automatic bit ready_roll();
    return $urandom_range(99) >= ready_low_percent;
  endfunction

  function automatic bit response_roll();
    return $urandom_range(99) >= response_gap_percent;
  endfunction

  // The interconnect is reset by rst_n itself, so its readies are back in the
  // first cycle after the rise.
  assign awready = awready_held && rst_n;
  assign wready = wready_held && rst_n;
  assign arready = arready_held && rst_n;

  initial begin
    awready_held = 0;
    wready_held = 0;
    arready_held = 0;
    bvalid = 0;
    bid = 0;
    bresp = 0;
    rvalid = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
    write_seen = 0;
    write_address = 0;
    write_data = 0;
    write_strobe = 0;
    read_seen = 0;
    read_address = 0;
    read_length = 0;
    aw_count = 0;
    b_count = 0;
    write_errors_sent = 0;
    read_errors_sent = 0;
    errors = 0;
    cycle = 0;
    read_beat = 0;
    was_live = 0;
  end

  always @(posedge clk) begin
    logic [39:0]  address;
    logic [287:0] beat;
    logic [255:0] merged;
    logic [1:0]   response;

    cycle++;
    write_seen <= 0;
    read_seen <= 0;

    // Interconnect reset with the core
    if (!rst_n) begin
      aw_queue.delete();
      w_queue.delete();
      ar_queue.delete();
      ar_length_queue.delete();
      b_queue.delete();
      b_due_queue.delete();
      memory.delete();
      b_count = aw_count;
      read_beat = 0;
      awready_held <= !aw_stall;
      wready_held <= 1;
      arready_held <= !ar_stall;
      bvalid <= 0;
      rvalid <= 0;
      rlast <= 0;
      was_live = 0;
    end else begin

      // A manager may raise a valid only at an edge after the reset is high
      // (AMBA AXI Protocol Specification, A3.1.2), so none may be high in the
      // first cycle.
      if (!was_live && (awvalid || wvalid || arvalid))
        fail($sformatf("valid high in the first cycle after reset (AW %b W %b AR %b)", awvalid, wvalid,
                       arvalid));

      // payload held while valid and not ready
      if (was_live) begin
        if (awvalid_before && !awready_before &&
            (!awvalid || aw_before != {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos}))
          fail("AW dropped or changed before AWREADY");
        if (wvalid_before && !wready_before && (!wvalid || w_before != {wdata, wstrb, wlast}))
          fail("W dropped or changed before WREADY");
        if (arvalid_before && !arready_before &&
            (!arvalid || ar_before != {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos}))
          fail("AR dropped or changed before ARREADY");
      end
      was_live = 1;

      // write address and data
      if (awvalid && awready) begin
        if (awid != 0 || awlen != 0 || awsize != 5 || awburst != 1 || awlock != 0 ||
            awcache != 4'b0011 || awprot != 0 || awqos != 0)
          fail($sformatf("AW attributes id %0d len %0d size %0d burst %0d lock %0d cache %0d prot %0d qos %0d",
                         awid, awlen, awsize, awburst, awlock, awcache, awprot, awqos));
        if (awaddr[4:0] != 0)
          fail($sformatf("AW address %h not chunk aligned", awaddr));
        aw_queue.push_back(awaddr);
        aw_count++;
        if (aw_count - b_count > MAX_OUTSTANDING_WRITES)
          fail($sformatf("%0d writes wait for their response", aw_count - b_count));
      end
      if (wvalid && wready) begin
        if (!wlast)
          fail("WLAST low on a single-beat write");
        w_queue.push_back({wstrb, wdata});
      end
      if (aw_queue.size() != 0 && w_queue.size() != 0) begin
        address = aw_queue.pop_front();
        beat = w_queue.pop_front();
        response = listed(address, write_error_count, write_error_address) ? 2'b10 : 2'b00;
        if (response == 2'b00) begin
          merged = memory.exists(address[39:5]) ? memory[address[39:5]] : UNWRITTEN;
          for (int byte_index = 0; byte_index < 32; byte_index++)
            if (beat[256 + byte_index])
              merged[8 * byte_index +: 8] = beat[8 * byte_index +: 8];
          memory[address[39:5]] = merged;
        end else begin
          write_errors_sent++;
        end
        b_queue.push_back(response);
        b_due_queue.push_back(cycle + $urandom_range(write_latency_max));
        write_seen <= 1;
        write_address <= address;
        write_data <= beat[255:0];
        write_strobe <= beat[287:256];
      end

      // write responses in order
      if (bvalid && bready) begin
        b_count++;
        void'(b_queue.pop_front());
        void'(b_due_queue.pop_front());
      end
      if (!bvalid || bready) begin
        if (b_queue.size() != 0 && b_due_queue[0] <= cycle && response_roll()) begin
          bvalid <= 1;
          bid <= 0;
          bresp <= b_queue[0];
        end else begin
          bvalid <= 0;
        end
      end

      // read address
      if (arvalid && arready) begin
        if (arid != 0 || arsize != 5 || arburst != 1 || arlock != 0 || arcache != 4'b0011 ||
            arprot != 0 || arqos != 0)
          fail($sformatf("AR attributes id %0d size %0d burst %0d lock %0d cache %0d prot %0d qos %0d",
                         arid, arsize, arburst, arlock, arcache, arprot, arqos));
        if (araddr[4:0] != 0)
          fail($sformatf("AR address %h not chunk aligned", araddr));
        if (int'(araddr[11:0]) + (int'(arlen) + 1) * 32 > 4096)
          fail($sformatf("read burst at %h, length %0d crosses a 4 KB page", araddr, arlen + 1));
        ar_queue.push_back(araddr);
        ar_length_queue.push_back(arlen);
        read_seen <= 1;
        read_address <= araddr;
        read_length <= arlen;
      end

      // read data in order
      if (rvalid && rready) begin
        if (rlast) begin
          void'(ar_queue.pop_front());
          void'(ar_length_queue.pop_front());
          read_beat = 0;
        end else begin
          read_beat++;
        end
      end
      if (!rvalid || rready) begin
        if (ar_queue.size() != 0 && response_roll()) begin
          address = ar_queue[0] + 40'(read_beat) * 40'd32;
          rvalid <= 1;
          rid <= 0;
          rdata <= memory.exists(address[39:5]) ? memory[address[39:5]] : UNWRITTEN;
          rlast <= read_beat == ar_length_queue[0];
          if (listed(address, read_error_count, read_error_address)) begin
            rresp <= 2'b10;
            read_errors_sent++;
          end else begin
            rresp <= 2'b00;
          end
        end else begin
          rvalid <= 0;
          rlast <= 0;
        end
      end

      awready_held <= !aw_stall && aw_queue.size() < 8 && ready_roll();
      wready_held <= w_queue.size() < 8 && ready_roll();
      arready_held <= !ar_stall && ar_queue.size() < 4 && ready_roll();
    end

    awvalid_before <= awvalid;
    awready_before <= awready;
    aw_before <= {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos};
    wvalid_before <= wvalid;
    wready_before <= wready;
    w_before <= {wdata, wstrb, wlast};
    arvalid_before <= arvalid;
    arready_before <= arready;
    ar_before <= {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos};
  end

endmodule
