Hand-off views on the release layouts
=====================================

Release 1.0's plain hand-off SDC dropped the credit for the clock path that
an output's path shares with its reference register. Read with the release
layouts, the top's outputs then missed hold at TT and FF in every mode,
although the block meets timing there. Each output's delay now carries that
credit (*lightship-axi integration notes*, Hand-off views), and the read-back
check fails on any difference from the mode's own constraints.

Commit 58e33e0 was cloned into an empty folder, and ``make handoff``, ``make
final-checks`` and ``make flat-timing-top`` ran there at 8 threads in 8 min
4 s, then ``make view-arcs-top`` in 11 s. The final DEFs came out with the
digests of release 1.0 (top ``b0898bc593c00c23``, slice
``7e0cb6daeb249c98``), so these are the release layouts. Every final check
and flat timing in all three modes passed with the figures of release 1.0
(flat setup 40.1 ps at SS, hold 2.4 ps in mbist at FF; top skew 30.0 ps at
SS). The sign-off command was not run on this build.

Plain SDC
---------

All 18 files (three modes and three corners at each level) were written,
read back in sessions of their own and compared. Every worst slack read the
same as under the mode's own constraints, so all were kept. The release 1.0
column is the plain file of that release read with the same layouts.

.. list-table:: Worst output slacks in func (ps)
   :header-rows: 1

   * - Level, corner
     - Check
     - Own constraints
     - Plain, release 1.0
     - Plain, now
   * - top, SS
     - hold
     - 28.754
     - 7.750
     - 28.754
   * - top, TT
     - hold
     - 39.958
     - -0.718
     - 39.958
   * - top, FF
     - hold
     - 6.379
     - -7.889
     - 6.379
   * - top, SS
     - setup
     - 72.097
     - 51.093
     - 72.097
   * - slice, FF
     - hold
     - 7.443
     - 2.571
     - 7.443
   * - slice, SS
     - setup
     - 58.222
     - 40.194
     - 58.222

The inputs read the same in both files before and after the change. The
worst port slacks of the plain files are 39.4 ps setup (top inputs, func and
mbist at SS) and 6.4 ps hold (top outputs at FF) at the top, and 50.2 ps
setup (outputs, mbist at SS) and 4.5 ps hold (inputs, mbist at FF) at the
slice. ``make check-handoff-sdc-bad`` rejects the top's func record at FF
read with a file that drops the credit::

  hold   all      on          6.379     -7.889  lower  FAIL
  hold   outputs  on          6.379     -7.889  lower  FAIL
  setup  outputs  on        244.377    230.109  lower  FAIL
  3 figures disagree

Arcs against flat timing
------------------------

The arcs of *Top: timing views and plain hand-off constraints* were timed
again on these layouts. The views agreed with flat timing within 2.7 ps, the
largest difference on the late output arc of ``s0_axi_rdata[0]`` at SS::

  port                 arc    edge  at      table      view      flat view-flat
  s0_axi_wdata[0]      hold   rise  SS     408.84    408.84    408.15      0.69
  m_axi_awvalid        late   fall  SS     754.41    792.13    790.69      1.44
  s0_axi_rdata[0]      late   rise  SS     725.07    761.32    758.65      2.67
  s0_axi_rdata[0]      late   rise  FF     447.64    470.02    468.94      1.08

The views were written one corner a session, from the constraints less their
driving cells, as before.
