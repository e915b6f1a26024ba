Slice: signed off
=================

The second and third whole sign-off runs of ``port_slice`` followed the first
(*Slice: routed to GDS and the first full sign-off*), with three changes:

- The shift constraints stop timing hold on the functional crossings while
  shifting, keep it on the lockup latch's path, and time ``scan_out[1]``
  against ``cfg_clk``. This cleared the 24 hold misses of up to -89 ps and the
  -20 ps output hold miss.
- ``signoff/port_slice.toml`` lists the ring node's crossings: the handshake
  levels through two-flop synchronizers, the held configuration and status
  words as qualified crossings, and the strap as static.
- The bench holds the design's assertions until its first reset has acted,
  and the SRAM model's collision check is an immediate assertion. Gate-level
  runs from random and all-ones starts had failed on assertions that fired
  before reset reached them.

The second run (``--record``) passed every check except ``record``, which
failed only on its own pending row; it wrote ``runs/signoff.csv``. The third
run, on commit d50ba00 with an empty pending list, gave:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 335 s
   PASS  crossings    8 of 8 items passed, 112 s
   PASS  gatesim      24 of 24 items passed, 967 s
   PASS  mutants      2 of 2 items passed, 1093 s
   PASS  drc          3 of 3 items passed, 949 s
   PASS  ir           2 of 2 items passed, 685 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS port_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Third run
   * - setup slack, all modes and corners
     - 0.199 ns
     - 0.199 ns
   * - hold slack, all modes and corners
     - -0.089 ns (shift)
     - 0.001 ns
   * - power, workload run
     - 39.6 mW
     - 39.6 mW
   * - checks failed
     - slack, crossings, gatesim, record
     - none

What the pass leaves out, as the command's notes say: register file timing
rests on a typical-only view with a 10% derate; DRC ran on 36 of the die's 85
windows and does not judge 14,964 markers in 11 rules that stock blocks break
too; LVS traced metal to pins, since the kit has no LVS deck; power and IR
drop use the register files' 2.5 mW each and activity without glitches. The
hold margin of 1.2 ps is thin. The routed database predates the last edit of
the shift constraints and of ``scan_out[1]``'s output reference, which were
judged on it; a clean rebuild from the checkout has not been run yet.
