// Counters shared by the shift testbench and its bound macro checkers.
package scan_check_pkg;

  int macros;
  int macro_clocks;
  int macro_faults;

endpackage
