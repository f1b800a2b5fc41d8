`timescale 1ns/1ps

package wru_tb_log;

  int unsigned errors = 0;
  int unsigned result_errors = 0;
  int unsigned shown_limit = 10;

  // result mismatches come in floods, so they are capped apart from the rest
  function automatic void fail(string message);
    errors++;
    if (message.substr(0, 5) == "group ") begin
      result_errors++;
      if (result_errors <= shown_limit)
        $display("ERROR %0t: %s", $time, message);
    end else if (errors - result_errors <= shown_limit) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE  %0t: %s", $time, message);
  endfunction

endpackage
