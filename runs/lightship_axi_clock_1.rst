Top: clock skew by cause
========================

The top's ``clk`` skew over its flops and the slices' registers was 29.9 ps
at SS in the planned-repeater layout (commit 002118e, run record *Top: planned
bus repeaters*), against the 25 ps asked of release 1.1. The clock's arrivals
by stage and by gate group (*lightship-axi floorplan*, Clock record) showed
two causes:

- The trunk's non-default rule asked for twice the width, and the width
  tables of M6 and M7 have no 0.064 um wire. The router kept the trunk at the
  least width, without the rule's spacing, and the tree was balanced on half
  the resistance that the trunk was routed with. The east end's branch, with
  the most trunk stages, came 12 ps later after routing than the western
  columns, the eastern columns 6 ps later.
- The tree builder chose from four buffer sizes. One size step moved a
  routed leaf by 14 to 19 ps, and the builder left 17.8 ps of skew of its own.

Changes (commit c55025f):

- The trunk's rule doubles the spacing alone; the router holds it, with 1.0
  um of the trunks' 1,356 um of path wire written as taper, at pins.
- The tree builder chooses from nine buffer sizes, ``BUFx3`` to ``BUFx12f``;
  it reports 14.0 ps of its own skew.
- The repair after the tree aims at 45 ps of setup (10 ps before): with the
  new tree the master port's paths into the W skid's clock gates came out at
  +33.2 ps routed.

The RTL (615c0ba), the testbench and the slice's layout (final DEF
``7e0cb6daeb249c98``) are unchanged. The trials that led there, each from
the placed database of the working build, are listed in the floorplan note
(Clock record). The figures below were read from the working build of
c55025f (final DEF ``db03c4cca20b1115``) by ``make handoff``, ``make
flat-timing-top``, ``make final-checks``, ``make bus-nets-top``, ``make
view-arcs-top`` and ``signoff run signoff/lightship_axi.toml --only
placement,power,slack --record``; 002118e's from its run record and 1.0.1's
from its release build (run record *Release 1.0.1*). The cell and power
classes come from ``scripts/cell_classes.py`` and ``scripts/power_classes.py``
on each final DEF and the sign-off power run's table of instances (TT, the
workload run).

.. list-table:: The top's routed cells by class
   :header-rows: 1

   * - Class
     - 1.0.1
     - 002118e
     - c55025f
   * - synthesized logic
     - 21,536
     - 21,598
     - 21,581
   * - planned repeaters
     - 0
     - 2,898
     - 2,898
   * - timing and electrical repair (stock)
     - 22,961
     - 931
     - 984
   * - hold repair
     - 1,933
     - 2,557
     - 2,287
   * - port buffers
     - 3,978
     - 4,059
     - 4,059
   * - clock tree
     - 1,385
     - 1,341
     - 1,353
   * - scan lockup latch
     - 1
     - 1
     - 1
   * - all but taps, fill and the slices
     - 51,794
     - 33,385
     - 33,163

The planned repeaters and the stock repair together are 3,882 cells, against
the plan's total of 3,963 and its bound of 4,359.

.. list-table:: The top's own power by class, mW (slices aside)
   :header-rows: 1

   * - Class
     - 1.0.1
     - 002118e
     - c55025f
   * - synthesized logic
     - 5.391
     - 6.074
     - 6.070
   * - planned repeaters
     - 0
     - 1.824
     - 1.815
   * - timing and electrical repair
     - 3.753
     - 0.326
     - 0.341
   * - hold repair
     - 0.059
     - 0.237
     - 0.218
   * - clock tree
     - 2.851
     - 2.861
     - 2.753
   * - port buffers
     - 0.263
     - 0.371
     - 0.367
   * - the top's own
     - 12.317
     - 11.694
     - 11.565

.. list-table:: Area, timing and clock
   :header-rows: 1

   * - Figure
     - 1.0.1
     - 002118e
     - c55025f
   * - the top's cell area (sign-off ``placement``)
     - 7,889.1 um\ :sup:`2`
     - 6,473.1 um\ :sup:`2`
     - 6,422.5 um\ :sup:`2`
   * - block power with the slices (sign-off ``power``)
     - 330.63 mW
     - 330.01 mW
     - 329.88 mW
   * - setup and hold at the top, every mode and corner (sign-off ``slack``)
     - +43.1 / +9.7 ps
     - +43.2 / +1.5 ps (release-bar run of 118b011)
     - +66.7 / +8.7 ps
   * - setup at the top, SS (router's final report)
     - +41.6 ps
     - +41.0 ps
     - +59.3 ps
   * - hold at the top, FF (router's final report)
     - +10.2 ps
     - +6.5 ps
     - +9.3 ps
   * - flat setup, SS (func, mbist)
     - +40.1 ps
     - +39.4 ps
     - +63.6 ps
   * - flat hold, FF (func / mbist)
     - +7.5 / +2.4 ps
     - +6.5 / +2.4 ps
     - +7.5 / +2.4 ps
   * - top ``clk`` skew, flops and slices' registers, SS / FF
     - 30.0 / 23.7 ps
     - 29.9 / 22.7 ps
     - 23.6 / 20.3 ps
   * - the top's flops, SS, routed
     - not recorded
     - 592.2 to 622.1 ps
     - 567.6 to 591.2 ps
   * - slice budgets, worst margins: input setup, input hold, output setup,
       output hold
     - 74.8, 28.2, 36.8, 17.8 ps
     - 64.9, 26.3, 5.7, 17.1 ps
     - 86.2, 26.1, 25.9, 19.2 ps
   * - SLVT cells at the top
     - not recorded
     - 82
     - 228
   * - global route overflow (over the adjusted capacity)
     - not recorded
     - 5 tracks
     - 324 tracks, one on each of 324 edges
   * - detailed route violations
     - 0
     - 0
     - 0

From ``make bus-nets-top`` (the planned repeaters' nets)::

  repeaters 2898 nets 5189
  slew 207.08 bus_repeater_65/A        (SS)
  setup 142.97                          (SS)
  hold 26.31                            (FF)

The plain hand-off SDC of the top's six modes and corners read the same as
the mode's own constraints (with the slice's twelve, 18 of 18); the top's
worst port slacks are 63.4 ps setup (inputs, SS) and 14.4 ps hold (inputs,
FF), against 39.8 and 19.4 ps on 002118e.

The top's timing views against flat timing (``make view-arcs-top``): within
2.2 ps on every arc read (``s0_axi_rdata[0]``, late rise, SS). The hand-off
views, plain SDC, pin order, BIST and scan maps and the pictures were written
again from this layout (``make handoff``, ``make pin-order bist-map
scan-map``, ``make picture-top picture-routed-top``).

Run with the release bars
-------------------------

Commit a77765a (c55025f with the record renewed) was cloned beside the
locked files, and ``make signoff SIGNOFF_ARGS=--release`` ran there from
nothing with an empty build folder, in 184 minutes (11,018 s). The final
DEFs came out as in the working build (top ``db03c4cca20b1115``, slice
``7e0cb6daeb249c98``). Every step passed:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - sign-off, ``port_slice``, release bars
     - SIGNOFF PASS, 29 checks; setup +75.7 ps, hold +1.5 ps (mbist, FF),
       IR 0.49%, 39.79 mW
   * - sign-off, ``lightship_axi``, release bars
     - SIGNOFF PASS, 30 checks, record compared (25 of 25 figures); setup
       +66.7 ps (SS), hold +8.7 ps (FF), slack 63 of 63, IR 1.48%,
       329.88 mW, cell area 6,422.5 um\ :sup:`2`, wire 890,345 um
   * - mutants and coverage, both levels
     - 30 of 30 and 20 of 20 caught at each level; lines and branches: top
       99.81% and 99.54%, slice 99.73% and 99.70%
   * - scan shift (``make scan-shift``)
     - 30 of 30 chains shift; the broken slice chains fail as they must
   * - gate-level BIST (``make bist-gate``, ``make bist-gate-bad``)
     - 32 of 32 macros pass in 1,289 cycles; the stuck macro fails alone
   * - four-state reset check (``make xcheck``)
     - 82 passed, 0 failed
   * - flat timing (``make flat-timing-top``)
     - met in func, mbist and shift; setup +63.6 ps (SS), hold +2.4 ps
       (mbist, FF)
   * - final checks (``make final-checks``)
     - all met; top ``clk`` skew 23.6 ps at SS and 20.3 ps at FF over the
       top's flops and the slices' registers

The sign-off command's own ``clock_skew_ns`` figure for the top, which is
measured its own way and judged by no limit, reads 38.5 ps (65.8 ps in the
release-bar run of 118b011, 50.0 ps in release 1.0.1's). The repeater move
report (``make repeater-moves-top``) and the bus plan report's naming of the
arbiters' grant multiplexers came in later commits (d48077c, 9d17ae9), which
leave the layout as it is; they ran on the working build, not in this run.
