// Macro model hooks for the project checks

// The macro models import the testbench package for its write log. Icarus cannot build that
// package (a queue of structs), so the project checks bring the two names that the models use.
package zsu_bench_pkg;

  int unsigned collisions = 0;

  function automatic void log_write(int width, logic [7:0] address);
  endfunction

endpackage
