Release 1.2: gated register file clocks
=======================================

Release 1.1's sign-off power run gave the block 329.88 mW, of which each
slice took 39.79 mW and 23.67 mW of that went to the register files' eight
clock pins. The macro's Liberty charges 1.345 pJ on every edge of ``rclk``
and ``wclk``, and the SRAM wrapper tied both pins to ``clk``, while the
workload enables each port in about 12% of the cycles (*lightship-axi plan*,
Power). The wrapper now gates each port's clock with that port's enable
(commit b2551fd, *lightship-axi plan*, Register file clocks), and the RTL
freeze moved there.

Layout changes
--------------

- Slice (commit 3768916). Each gate is placed after global placement outside
  the macro's halo, level with the pin it drives, found by query from the
  macro's clock pins. The tree is built without the gates' clock pins, and
  each macro's two gates are hung on a buffer beside a leaf that drives
  clock gates. A first build drove the 25 fF macro pin from the ``ICGx1``
  alone: a 308 ps edge, the macro clocked about 90 ps after the flops, and
  hold at the BIST address inputs -55.4 ps at SS in mbist (24 endpoints). Each
  gate now drives its pin through a ``BUFx6f``, and hold is repaired on the
  routed slice in mbist, as it already was in shift.
- Top (commits c066bab, 6494691). The new slice's view has 190 ps of clock
  insertion at SS against 205 ps, and the first top on it read 33.5 ps of
  ``clk`` skew at SS (*lightship-axi floorplan*, Clock record). A buffer
  behind the trunk taps of columns 0 and 1 moves their trees later, and the
  repair after the tree aims at 70 ps of setup, because the delayed taps
  took the W skid's gate enables to +44 ps with the old 45 ps target.

The review of the change (*lightship-axi design review*, Register file
clock gates, DR-29 to DR-33) found the slow macro clock edge before the
layout did, and the buffer, the clock pin slew report and the mbist hold
repair answer it.

Checks
------

The register file path report gives each macro clock pin's slew and the
slack into each gate's enable, and ``make final-checks`` holds them to
227 ps and 45 ps (commit e619f3a), with a bad report of each kind in ``make
final-checks-bad``, now part of ``make ci``. That run found the late-input
budget case passing since the spine budget became 400 ps; the case's input
is now 200 ps later. ``scripts/register_file_power.py`` (``make
register-file-power``) splits the slice's power from the sign-off run's
table of instances and activity.

Figures
-------

The figures of release 1.2 come from its release run in a clean checkout
beside the locked limits. ``make signoff SIGNOFF_ARGS=--release`` ran from
commit b38b15b, which holds the slice's renewed record: it built both levels
(final DEFs equal to those of the working build of 295b20d, top
``7c47982039906854``, slice ``5e31ca14fab94b9f``) and gave SIGNOFF PASS for
the slice, with scan shift, the gate-level BIST and its broken case, the
four-state check, flat timing, the final checks and the repeater moves all
passing, in 31 minutes. The top's sign-off there failed ``structure``: its
configuration allowed the lockup latch by its old name (``scan_lockup_24``),
and stitching now names it ``scan_lockup_27``. Commit 0a05e7a allows
``scan_lockup_*``, and the top's sign-off was started again in the same
checkout. That second run stopped when the disk filled. The third, at
302d0fc, which adds the top's record, failed ``crossings``: stitching had put
the top's ``cfg_clk`` flops on chain 27, while the constraints time
``scan_out[24]`` as that chain's output, so ``scan_out[27]`` took ``cfg_clk``
data on a ``clk`` budget and ``scan_out[24]`` the reverse. The ports carry
nothing outside shift, where both clocks come from one waveform, and commit
de9d3c9 lists them as static crossings in func and mbist. The fourth run, at
de9d3c9, was in progress at landing; passed so far: lock, size, structure, design, equiv, bench, rtl, coverage, gatesim, crossings, lvs, placement, mutants, drc, parasitics, electrical, slack, corners, power, grid; the release is not signed off until it, or a fresh
run, gives SIGNOFF PASS. The register file power report, which reads both
levels' runs, waits for it; its figures above come from the slice's release
run and the top's record run. The view arcs,
plain SDC and cell classes were read from the working build. Release 1.1's come
from its own release run (*Top: clock skew by cause*). The power split is
``make register-file-power`` on the sign-off power runs (TT, the workload
run).

.. list-table:: Slice power in the workload run (mW)
   :header-rows: 1

   * - Class
     - Release 1.1
     - Release 1.2
   * - Register files, clock pins
     - 23.67
     - 2.78
   * - Register files, other pins
     - 0.02
     - 0.02
   * - Register files, leakage
     - 0.52
     - 0.52
   * - Register files, allowance (4 x 2.5)
     - 10.00
     - 10.00
   * - Port clock gates and their buffers
     - none
     - 0.02
   * - Other clock gates
     - 0.07
     - 0.07
   * - Clock tree
     - 2.20
     - 2.15
   * - Logic
     - 3.32
     - 3.32
   * - Slice (plan: 18.90 derived)
     - 39.79
     - 18.88
   * - Block (8 slices and the top's own)
     - 329.88
     - 162.57

The enables' duty in the workload is the same in both runs: 11.57% for the
write FIFO's macros and 11.89% for the read FIFO's, each port.

.. list-table:: Layout figures
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Slice cells, synthesized and placed
     - 16,323 and 22,091
     - 16,355 and 22,055
   * - Slice cell area (um2)
     - 3,669.9
     - 3,670.6
   * - Slice clock tree cells
     - 509
     - 457
   * - Slice ``clk`` skew, SS / FF (ps)
     - 11.2 / 8.8
     - 14.7 / 9.2
   * - Slice ``clk`` insertion, SS / FF (ps)
     - 224.6 / 133.2
     - 205.2 / 119.0
   * - Register files ahead of the slice's flops, SS / FF (ps)
     - about 30
     - 20.2 / 14.1
   * - Macro paths, worst setup slack (ps)
     - 492.1
     - 401.4
   * - Gate enables, worst setup slack, func / mbist (ps)
     - none
     - 488.2 / 564.9
   * - Slice setup / hold, sign-off (ps)
     - +75.7 / +1.5
     - +75.1 / +5.5
   * - Top setup / hold, sign-off (ps)
     - +66.7 / +8.7
     - +76.1 / +9.8
   * - Flat setup / hold (ps)
     - +63.6 / +2.4
     - +75.9 / +6.5
   * - Top ``clk`` skew, SS / FF (ps)
     - 23.6 / 20.3
     - 27.0 / 18.4
   * - Top cells routed, repair with planned repeaters
     - 33,163, 3,882
     - 33,254, 4,163
   * - Top cell area (um2)
     - 6,422.5
     - 6,505
   * - Static IR drop, slice / top
     - 0.49% / 1.48%
     - 0.32% / not measured

What did not come out as asked: the top's ``clk`` skew is 2.0 ps over the
25 ps target at SS (*lightship-axi floorplan*, Clock record), and the
slice's ``w_out_*`` hold margin fell to 1.4 ps at FF. Mutant survivor 16 of
the slice (a gate's test enable held high) changes power alone and is
listed in *lightship-axi verification*.
