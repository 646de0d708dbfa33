// Unit test checks

int check_count;
int error_count;

// Count one check and report a miss
task automatic check(input bit condition, input string message);
  check_count++;
  if (!condition) begin
    error_count++;
    $display("  FAIL at %0.3f ns: %s", $realtime, message);
  end
endtask

// Print the verdict and stop
task automatic finish_test(input string name);
  if (error_count == 0 && check_count > 0) begin
    $display("TEST PASS %s (%0d checks)", name, check_count);
  end else begin
    $display("TEST FAIL %s (%0d of %0d checks failed)", name, error_count, check_count);
  end
  $finish;
endtask

// Stop a hung test
initial begin
  #100000;
  $display("  FAIL: watchdog expired");
  error_count++;
  finish_test("watchdog");
end
