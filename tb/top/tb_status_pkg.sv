// -----------------------------------------------------------------------------
// tb_status_pkg.sv : error count shared by bound checkers
// -----------------------------------------------------------------------------

package tb_status_pkg;

  int checker_errors = 0;
  int gray_steps     = 0;

  function automatic void report(input string text);
    $display("ERROR %s at %t", text, $realtime);
    checker_errors++;
  endfunction

endpackage
