// Top-level unit test checks

int check_count = 0;
int error_count = 0;

// Count one check and report a miss
task automatic check(input bit condition, input string message);
  check_count++;
  if (!condition) begin
    error_count++;
    $display("  FAIL at %0t ps: %s", $time, message);
  end
endtask

// Print the verdict and stop
task automatic finish_test(input string test_name);
  if (error_count == 0 && check_count > 0) begin
    $display("TEST PASS %s (%0d checks)", test_name, check_count);
  end else begin
    $display("TEST FAIL %s (%0d of %0d checks failed)", test_name, error_count, check_count);
  end
  $finish;
endtask

// Stop a hung test after 5 ms
initial begin
  #5_000_000_000;
  check(1'b0, "watchdog expired");
  finish_test("watchdog");
end
