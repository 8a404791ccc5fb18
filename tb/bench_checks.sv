// Failure count and register checks shared by the testbench
class bench_checks;

  static int errors = 0;

  static function void fail(input string message);
    errors++;
    $display("BENCH FAIL [%0t] %s", $time, message);
  endfunction

  static function void check_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                    input bit error, input bit aborted, input bit expect_error);
    if (!aborted && error != expect_error)
      fail($sformatf("%s of register %h: PSLVERR %0d, expected %0d", write ? "write" : "read", address,
                     error, expect_error));
    if (!write && error && data !== 0)
      fail($sformatf("read of register %h with PSLVERR returned %h, not 0", address, data));
  endfunction

  static function void check_value(input logic [11:0] address, input logic [31:0] data,
                                   input logic [31:0] expected);
    if (data !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endfunction

endclass
