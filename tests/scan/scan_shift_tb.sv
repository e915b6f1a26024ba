// Shift testbench that flushes a walking pattern through every scan chain of a netlist.
`timescale 1ns / 1ps

`ifndef SCAN_DUT
`define SCAN_DUT port_slice
`endif
`ifndef SCAN_PORTS
`define SCAN_PORTS 3
`endif

module scan_shift_tb;

  localparam int PORTS = `SCAN_PORTS;
  localparam int WORD_BITS = 16;
  localparam int PATTERN_BITS = 2 * WORD_BITS * WORD_BITS;   // walking one, then walking zero
  localparam int PORT_OFFSET = 17;                           // each port starts elsewhere in the pattern

  // CLOCKS AND TEST PINS
  // Both clocks come from one waveform in shift.
  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

  `SCAN_DUT dut (
    .clk       (clk),
    .cfg_clk   (clk),
    .rst_n     (1'b1),
    .cfg_rst_n (1'b1),
    .test_mode (1'b1),
    .scan_en   (scan_en),
    .mbist_en  (1'b0),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  bind fakeregfile_64x64 scan_macro_check u_scan_macro_check (
    .rclk   (rclk),
    .wclk   (wclk),
    .ren_in (ren_in),
    .wen_in (wen_in)
  );

  // CHAIN TABLE
  bit in_table [PORTS];
  int length [PORTS];
  bit inverted [PORTS];

  // RESULTS
  int first_known [PORTS];
  int compared [PORTS];
  int mismatches [PORTS];
  int unknown [PORTS];
  int first_mismatch [PORTS];

  function automatic bit pattern(int index);
    int position = index % PATTERN_BITS;
    int half = position / (WORD_BITS * WORD_BITS);
    int word = (position / WORD_BITS) % WORD_BITS;
    int bit_index = position % WORD_BITS;
    return (bit_index == word) ^ half[0];
  endfunction

  function automatic bit stimulus(int port, int shift);
    return pattern(shift + PORT_OFFSET * port);
  endfunction

  // The bit at scan_out after a number of shifts: known from the chain's
  // length on, and unknown before, because every flop starts unknown.
  function automatic void observe(int port, int shifts);
    logic value = scan_out[port];
    logic expected;
    if (!$isunknown(value) && first_known[port] < 0) first_known[port] = shifts;
    if (shifts < length[port]) return;
    expected = stimulus(port, shifts - length[port]) ^ inverted[port];
    compared[port]++;
    if (value !== expected) begin
      mismatches[port]++;
      if ($isunknown(value)) unknown[port]++;
      if (first_mismatch[port] < 0) first_mismatch[port] = shifts;
    end
  endfunction

  initial begin
    string table_file;
    int handle;
    int port;
    int flops;
    int parity;
    int chains;
    int longest;
    int shifts;
    int passed;
    int expected_macros;
    bit pass;

    chains = 0;
    longest = 0;
    passed = 0;
    if (!$value$plusargs("chains=%s", table_file)) $fatal(1, "no +chains=FILE");
    if (!$value$plusargs("macros=%d", expected_macros)) $fatal(1, "no +macros=N");
    handle = $fopen(table_file, "r");
    if (handle == 0) $fatal(1, "cannot open %s", table_file);
    while ($fscanf(handle, "%d %d %d\n", port, flops, parity) == 3) begin
      if (port < 0 || port >= PORTS || in_table[port] || flops <= 0) $fatal(1, "bad chain table row: %0d %0d %0d", port, flops, parity);
      in_table[port] = 1'b1;
      length[port] = flops;
      inverted[port] = parity[0];
      chains++;
      if (flops > longest) longest = flops;
    end
    $fclose(handle);
    if (chains != PORTS) $fatal(1, "the chain table has %0d chains, the netlist %0d scan ports", chains, PORTS);

    foreach (first_known[index]) begin
      first_known[index] = -1;
      first_mismatch[index] = -1;
    end

    // SHIFT
    // scan_in changes with the clock low and scan_out is read just before
    // the next falling edge, after the count of rising edges so far.
    shifts = longest + PATTERN_BITS;
    for (int shift = 0; shift < shifts; shift++) begin
      for (int index = 0; index < PORTS; index++) scan_in[index] = stimulus(index, shift);
      #5 clk = 1'b1;
      #4;
      for (int index = 0; index < PORTS; index++) observe(index, shift + 1);
      #1 clk = 1'b0;
    end

    // REPORT
    $display("%4s %6s %6s %9s %9s %11s %8s %15s  %s", "port", "map", "seen", "inverted", "compared",
             "mismatches", "unknown", "first_mismatch", "result");
    for (int index = 0; index < PORTS; index++) begin
      pass = first_known[index] == length[index] && mismatches[index] == 0 &&
             compared[index] == shifts - length[index] + 1;
      passed += pass;
      $display("%4d %6d %6d %9d %9d %11d %8d %15d  %s", index, length[index], first_known[index],
               inverted[index], compared[index], mismatches[index], unknown[index], first_mismatch[index],
               pass ? "PASS" : "FAIL");
    end
    $display("macros: %0d of %0d checked over %0d macro clocks, %0d with an enable not low",
             scan_check_pkg::macros, expected_macros, scan_check_pkg::macro_clocks, scan_check_pkg::macro_faults);
    if (scan_check_pkg::macros != expected_macros || scan_check_pkg::macro_clocks < 2 * expected_macros * shifts)
      $error("the macros did not all see a clock in every shift");
    $display("scan shift: %0d shifts, %0d of %0d chains pass", shifts, passed, PORTS);
    if (passed != PORTS) $error("%0d chains fail", PORTS - passed);
    $finish;
  end

endmodule
