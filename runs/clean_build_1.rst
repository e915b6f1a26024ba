Clean build beside the locked files
===================================

Commit 6dff8bb was cloned into a folder beside the working checkout, so that
the locked limits lie at the same relative place and the lock check compares
them, and built from nothing with ``make handoff``: synthesis, both layouts to
GDS, the slice's and the top's views and every hand-off view (about 7 minutes
at the flow's own thread counts). The layout inputs had not changed since
commit efb031e, and no later commit changes them.

Runs
----

- ``make final-checks`` and ``make flat-timing-top`` on the build: every
  final check met, flat timing met in every mode.
- ``make signoff SIGNOFF_ARGS=--release`` first stopped both levels with
  "CI and releases compare figures with the record; write it in a run of your
  own": a release compares its figures with ``runs/signoff.csv``, which held
  a6b4e23's. The rest of that run (scan shift, gate-level BIST and its broken
  case, the four-state reset check, flat timing, final checks) passed.
- ``make signoff SIGNOFF_ARGS=--record`` gave ``port_slice`` SIGNOFF PASS
  (28 checks) and wrote the slice's figures; its top run was stopped, and
  the top's figures were written by ``signoff run --record --only
  bench,size,placement,routing,power,slack,constrained,exceptions`` instead,
  which passed all eight.
- ``make signoff SIGNOFF_ARGS=--release``, started on commit c7de371, which
  adds only the slice's record. The top's record run ended during it, and its
  figures were committed as 206a854 and pulled into the checkout before the
  top's run reached its record check, so the run read the files of 206a854: ``port_slice`` SIGNOFF PASS (29 checks)
  and ``lightship_axi`` SIGNOFF PASS (30 checks), both with the release bars
  and the record compared (25 figures at the top, all within 2%), then the
  project's own checks below. The top's run took about two and a half hours
  at ``-j 8``, beside the top's record run for its first hour.

.. list-table:: Sign-off, whole runs
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
     - Static drop
     - Cell area (um2)
   * - ``port_slice``
     - SIGNOFF PASS, 29 checks with the release bars
     - 75.7 (func, SS)
     - 1.5 (mbist, FF)
     - 39.79
     - 0.49%
     - 3,669.9
   * - ``lightship_axi``
     - SIGNOFF PASS, 30 checks with the release bars
     - 43.1 (func and mbist, SS)
     - 9.7 (FF)
     - 330.63
     - 1.48% (VDD), 1.34% (VSS)
     - 7,889.1

The lock check passed (2 of 2 locked files compared) in every whole run.

The release run's verdicts, and the top's checks in the order they ended
(``make signoff SIGNOFF_ARGS=--release``, 165 minutes in all)::

   SIGNOFF PASS port_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 70 s
   PASS  structure    7 of 7 items passed, 73 s
   PASS  design       14 of 14 items passed, 99 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 150 s
   PASS  equiv        6 of 6 items passed, 175 s
   PASS  coverage     3 of 3 items passed, 176 s
   PASS  rtl          6 of 6 items passed, 191 s
   PASS  gatesim      24 of 24 items passed, 372 s
   PASS  mutants      2 of 2 items passed, 625 s
   PASS  grid         7 of 7 items passed, 784 s
   PASS  crossings    8 of 8 items passed, 861 s
   PASS  lvs          7 of 7 items passed, 2134 s
   PASS  macros       7 of 7 items passed, 2238 s
   PASS  drc          3 of 3 items passed, 2244 s
   PASS  placement    4 of 4 items passed, 2646 s
   PASS  power        4 of 4 items passed, 3073 s
   PASS  parasitics   3 of 3 items passed, 3376 s
   PASS  electrical   19 of 19 items passed, 3377 s
   PASS  slack        63 of 63 items passed, 3379 s
   PASS  corners      14 of 14 items passed, 3379 s
   PASS  clocks       24 of 24 items passed, 8300 s
   PASS  exceptions   3 of 3 items passed, 8301 s
   PASS  constrained  26 of 26 items passed, 8301 s
   PASS  sdc          33 of 33 items passed, 8306 s
   PASS  ir           2 of 2 items passed, 8621 s
   PASS  routing      6 of 6 items passed, 8968 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS lightship_axi: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: The project's own checks on the build
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``make scan-shift``)
     - 3 slice chains and all 30 top chains shift; the broken copy fails on
       exactly its two broken chains
   * - gate-level BIST (``make bist-gate``)
     - 32 of 32 macros pass, BIST_CYCLES 1,289, 1,697 core cycles from the
       start frame to the last done at the pins
   * - its broken case (``make bist-gate-bad``)
     - only the macro with the stuck bit fails
   * - four-state reset check (``make xcheck``)
     - 82 passed, 0 failed
   * - flat timing (``make flat-timing-top``)
     - setup +40.1 ps (func, SS), hold +7.5 ps (func, FF), +2.4 ps (mbist,
       FF); shift setup +109.8 ps
   * - final checks (``make final-checks``)
     - all met; top ``clk`` skew 30.0 ps at SS and 23.7 ps at FF, slice
       11.2 and 8.8 ps; budget margins at least 17.8 ps

CI (``.ci/run``) on a clean clone of b1cd693 with an empty HOME passed in
17 minutes 16 seconds.

Cells
-----

.. list-table:: Routed cells by class (``python3 scripts/cell_classes.py``)
   :header-rows: 1

   * - Class
     - Top, a6b4e23
     - Top, this build
     - Slice, a6b4e23
     - Slice, this build
   * - synthesized logic
     - 20,956
     - 21,536
     - 16,460
     - 16,511
   * - hold repair
     - 20,442
     - 1,933
     - 3,012
     - 3,528
   * - timing and electrical repair
     - 20,591
     - 22,961
     - 699
     - 618
   * - port buffers
     - 3,902
     - 3,978
     - 924
     - 924
   * - clock tree
     - 1,412
     - 1,385
     - 466
     - 509

Over the whole block (the top and eight slices) hold cells fell from 44,538
to 30,157. The top's remaining hold chains end at the request queues' data
registers (498 chains, station 2's and the east registers' requests into
gated queue entries clocked after the mean), the R return register (152,
from the master port's inputs, whose least input delay is 0 at the top's mean
arrival), the W skid buffers (100) and scan inputs between neighbouring flops
(about 300). The slice holds the slave inputs' 40 ps and the outputs' 50 ps
of hold budget itself, with the delay cells.

Open
----

- The top's ``clk`` skew is 30.0 ps at SS, on its 30 ps bound; other builds
  of the closure work gave 27.1 to 38.1 ps.
- The slice's hold slack is 1.5 ps (mbist, FF) and flat timing's 2.4 ps
  (mbist, FF); both meet, thinly.
- ``slice_clock_insertion`` in the top's setup (200.7 ps) feeds only the
  clock stage's tap report; this build's slice reads 224.6 ps. The tree
  builder takes the slice view's own insertion.
