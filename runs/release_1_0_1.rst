Release 1.0.1
=============

Release 1.0.1 changes no input of the layouts. It adds bench tests for the
slice's three mutation survivors, plain hand-off SDC that carries each
output's clock path credit, and takes the slice's clock insertion in the
top's clock report from the routed slice instead of a typed-in figure.

Commit 0a954ce was cloned into a folder beside the working checkout, so that
the lock check compares the locked limits, and ``make signoff
SIGNOFF_ARGS=--release`` ran there from nothing at the flow's own thread
counts, with the sign-off command at ``-j 8``. The bench's recorded figures
had not moved (``signoff run --only lock,design,bench`` at both levels gave
every figure of ``runs/signoff.csv``), so the record was not written again.

Layouts
-------

The final DEFs came out with the digests of release 1.0, top
``b0898bc593c00c23`` and slice ``7e0cb6daeb249c98``, as they had in a clean
build of 58e33e0 earlier (*Hand-off views on the release layouts*). Dropping
``slice_clock_insertion`` from the top's setup changed only the clock stage's
tap report.

Sign-off
--------

The run took 178 minutes: the layouts and hand-off views about 8, the
slice's sign-off about 12 and the top's 155, then the project's checks. At
the top, the checks that wait on the single-threaded timing audits (clocks,
exceptions, constrained, sdc) reported 80 minutes after slack. From the run's log::

  SIGNOFF PASS port_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  mutants      2 of 2 items passed, 708 s
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS lightship_axi: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  make signoff exit 0

Every recorded figure, and every timing, power and layout figure, equals
that of release 1.0. Only the slice's mutation figures moved.

.. list-table:: Sign-off, whole runs with the release bars
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
     - Static drop
     - Mutants, all and control
   * - ``port_slice``
     - SIGNOFF PASS, 29 checks
     - 75.7 (func, SS)
     - 1.5 (mbist, FF)
     - 39.79
     - 0.49%
     - 30 of 30 (1 equivalent), 20 of 20 (2 equivalent)
   * - ``lightship_axi``
     - SIGNOFF PASS, 30 checks
     - 43.1 (func and mbist, SS)
     - 9.7 (func, FF)
     - 330.63
     - 1.48% (VDD), 1.34% (VSS)
     - 30 of 30, 20 of 20 (2 equivalent)

The slice's mutants went from 28 of 30 and 19 of 20 in release 1.0 to 30 of
30 and 20 of 20 (*lightship-axi verification*, Mutants). Line and branch
coverage stayed at 99.81% and 99.54% at the top and 99.73% and 99.70% in the
slice.

Project checks
--------------

All passed in the same ``make signoff``, with the figures of release 1.0:

- Scan shift: 30 of 30 chains of the top and 3 of 3 of the slice, 2,500
  shifts each, every macro enable low; the broken slice copy fails on
  exactly chains 1 and 2.
- Gate-level BIST: 32 of 32 macros pass, BIST_CYCLES 1,289; the stuck cell
  in ``u_slice5.u_collar2`` fails that macro alone.
- Four-state reset check: 82 passed, 0 failed.
- Flat timing, met in every mode: setup 40.1 ps (func and mbist, SS), hold
  2.4 ps (mbist, FF).
- Final checks, all met: top ``clk`` skew 30.0 ps at SS and 23.7 ps at FF,
  slice 11.2 and 8.8 ps; slice budget margins 74.8 ps input setup, 28.2 ps
  input hold, 36.8 ps output setup and 17.8 ps output hold; SLVT 0.1% and
  0.2%; channels 4.536 um; slice utilization 54.4% at the floorplan.

Hand-off
--------

All 18 plain SDC files were written, read back and kept, each reading the
same worst slacks as the mode's own constraints. The worst port slacks are
39.4 ps setup and 6.4 ps hold at the top and 50.2 ps setup and 4.5 ps hold
at the slice. In release 1.0 the top's output hold read -7.9 ps at FF and
-0.7 ps at TT with the plain files.

CI (``.ci/run`` with an empty HOME in a clean clone) passed on 2785f74, a
documentation commit after 0a954ce, in 14 minutes 14 seconds beside this
run.
