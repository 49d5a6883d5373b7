`timescale 1ns/1ps

package bench_report;

  int error_count = 0;

  // keep going after a failure only as far as the simulator does, and stop a runaway run
  function automatic void fail(string text);
    error_count++;
    $display("BENCH FAIL: %s (at %0.3f ns)", text, $realtime);
    $error("%s", text);
    if (error_count >= 20) begin
      $display("BENCH FAIL: too many failures");
      $finish;
    end
  endfunction

endpackage
