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

- Top, routed clock change order (commit ef29827, stage ``8_eco``). With the
  tap delays alone the skew was 27.0 ps at SS, 2.0 ps over the target. The
  new stage measures the routed arrivals below each tap's driving cell for
  each of the nine clock buffer sizes, one corner a session, and keeps the
  sizes with the least of the larger SS and FF spread; the router then
  places the resized cells, routes their nets and repairs hold. On
  295b20d's layout it took ``clk_tap_2`` from ``BUFx12f`` to ``BUFx10``
  (19.7 ps at SS, 20.2 ps at FF); on 765397f's, ``clk_tap_2`` to ``BUFx8``
  and ``clk_tap_east`` to ``BUFx10`` (18.1 ps and 17.8 ps, from 29.6 ps at
  SS as routed) (*lightship-axi floorplan*, Clock record).
- Top constraints (commit 765397f). Stitching ends chain 27, not 24, on the
  top's ``cfg_clk`` flops, and the constraints now time ``scan_out[27]`` on
  ``cfg_clk`` and ``scan_out[24]`` on ``clk``. Timed the other way, each was
  a path between the two clocks, whose hold check the constraints cut, and
  the top's sign-off failed ``constrained``. The static crossing entry that
  had let ``crossings`` pass on the mismatch left the sign-off
  configuration. The top was laid out again; chain 27 still ends on
  ``cfg_clk``.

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
table of instances and activity. The final checks also hold the
constraints' list of scan outputs timed on ``cfg_clk`` against the traced
chain maps of both levels (scan outputs by clock, commit d78f98a); it fails
on the constraints of ef29827 and on a bad case in ``make
final-checks-bad``, and passes on those of 765397f.

Figures
-------

The figures of release 1.2 come from its release runs in clean checkouts
beside the locked limits. The first, ``make signoff
SIGNOFF_ARGS=--release`` from commit b38b15b, gave SIGNOFF PASS for the
slice and passed every project check in 31 minutes; its top sign-off
failed ``structure`` on the lockup latch's new name (allowed by pattern in
0a05e7a), stopped once on a full disk, failed ``crossings`` on the two
swapped scan outputs (then listed as static crossings in de9d3c9), and its
fourth try died with the session after 20 checks had passed.

The second, from commit ef29827 with the routed change order, built both
levels from nothing (final DEFs equal to the working build's: top
``7b8df7d5aedf2413``, slice ``5e31ca14fab94b9f``) and gave SIGNOFF PASS for
the slice (29 checks, record 25 of 25; slice figures below). The top's
sign-off passed lock, size, structure, design, bench, equiv, rtl, coverage,
placement, crossings, gatesim, mutants, lvs, drc, grid, macros, parasitics,
electrical, slack, corners, power, exceptions, clocks, sdc and ir (top
drop 0.70% on VDD, 0.64% on VSS), and failed ``constrained`` on one item:
``scan_out[27]`` was timed against a clock for setup with its hold cut.
That run was stopped before ``routing``, ``levels`` and ``record``, since
the fix changes the top's layout.

Commit 765397f fixes the constraints (above). In a copy of the second run's
build, with a clean checkout of 765397f, ``make handoff`` laid out the top
again (top DEF ``6beb8ed9a1925a13``, the same as the working build's), and
scan shift (30 of 30 chains), the gate-level BIST (32 of 32 macros, 1,289
cycles) and its broken case, the four-state check (82 of 82), flat timing,
the final checks and the repeater moves all passed. The top's sign-off with
the release bars on that layout was running at landing, having passed
lock, size, structure, design, equiv, bench, rtl, coverage, gatesim, placement, mutants, grid, crossings, parasitics, electrical, slack, corners and macros in its first 66 minutes with none failed; a separate run of
``constrained`` and ``crossings`` on the working build of the same layout
had passed ``crossings`` (8 of 8, without the static entry) and not yet
reported ``constrained``. So release 1.2 is
not signed off at the top, and the block's power, the top's sign-off
slack and cell area and the top's IR drop on that layout are not yet
measured; the block's power below is from the top's record run on 295b20d,
whose slices are the same. The view arcs and plain SDC were read from the
working build of 765397f. Release 1.1's figures come from its own release
run (*Top: clock skew by cause*). The power split is ``make
register-file-power`` on the sign-off power runs of 295b20d (TT, the
workload run).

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
   * - Top setup / hold (ps)
     - +66.7 / +8.7 (sign-off)
     - +76.1 / +9.8 (sign-off, 295b20d); +69.8 / +9.7 (flow's last stage, 765397f)
   * - Flat setup / hold (ps)
     - +63.6 / +2.4
     - +73.4 / +6.5 (765397f)
   * - Top ``clk`` skew, SS / FF (ps)
     - 23.6 / 20.3
     - 18.1 / 17.8 (765397f; 27.0 / 18.4 at 295b20d without the change order)
   * - Top cells routed, repair with planned repeaters
     - 33,163, 3,882
     - 33,365, 4,123 (765397f)
   * - Top cell area (um2)
     - 6,422.5
     - 6,505 (295b20d)
   * - Static IR drop, slice / top
     - 0.49% / 1.48%
     - 0.32% / 0.70% (top on ef29827's layout)

What did not come out as asked: the top's sign-off on the final layout had
not ended at landing, and the slice's ``w_out_*`` hold margin fell to
1.4 ps at FF. Mutant survivor 16 of the slice (a gate's test enable held
high) changes power alone and is listed in *lightship-axi verification*.
