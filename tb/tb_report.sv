// Error count and verdict shared by the testbench modules
package tb_report;

  int errors = 0;
  string first_error = "";

  // Set in a run of several tests, so that each error names its test
  string test_name = "";

  localparam int SHOWN = 12;

  function automatic void finish();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, the first: %s", errors, first_error);
    end
    $finish;
  endfunction

  function automatic void error(string text);
    if (test_name != "") text = {test_name, ": ", text};
    errors++;
    if (errors == 1) first_error = text;
    if (errors <= SHOWN) $display("ERROR at %t: %s", $realtime, text);

    // A run that has gone this wrong only repeats itself
    if (errors == SHOWN) finish();
  endfunction

  function automatic void fatal(string text);
    error(text);
    finish();
  endfunction

  function automatic void note(string text);
    $display("NOTE at %t: %s", $realtime, text);
  endfunction

endpackage
