Top: timing views and plain hand-off constraints
================================================

The SoC holds two copies of the top, so the top now gets its own LEF,
Liberty at SS, TT and FF, and SPEF, written by the same script as the
slice's views, and both levels get their mode constraints as plain SDC. All
figures below come from the layouts of commit a6b4e23 (the layout sources of
99b22a2 are the same), copied into a scratch build folder, with the hand-off
rules of ``flow/handoff.mk`` from the work tree. ``make handoff-views`` ran
there with the layouts held as they were, on four cores, in 177 s: the
slice's three views, the top's three, and 18 plain SDC files, each written,
read back in a session of its own and compared. ``make view-arcs-top`` then
took 14 s. A second run from a fresh copy, with both targets and
``make check-handoff-sdc-bad``, took 200 s and gave the same figures.

Top views
---------

Each corner is a session of its own, with the func constraints less their
driving cells. The top binds the slice's view of the same corner to the
abstract in its database, extracts its wires into the SPEF and reads them
back, and reads its constraints again once views and wires are in, because
its mean clock arrival depends on the slices' clock pin loads. The slice's
Liberty, LEF and pin order written by the extended script were identical,
byte for byte, to those in the build.

The platform has TT Liberty for both Vt flavours (0.70 V, 25 C), which the TT
session reads. The register file has a typical view only, which stands in at
every corner as it does at SS and FF, with the slice constraints' 10% derate.
The top has no macro of its own, so its TT view differs from the others only
by the cells' corner and the slice's TT view.

Thirteen pins carry no arc in the views: the supplies, ``test_mode``,
``scan_en`` and ``mbist_en``, which are held by case analysis in func, and
the four upper bits of ``m_axi_arlen`` and ``m_axi_awlen``, which are tied
low in the RTL.

Arcs against flat timing
------------------------

``make view-arcs-top`` times a few arcs of the SS and FF views two ways and
compares them with flat timing across both levels (both routed netlists, the
slice's SPEF read under each copy). The view is timed as the SoC would time
it, as one cell in a wrapper under the func mode's clocks, cases and 5%
derates. Every port counts from the clock's edge at its pin, with no slew,
load or uncertainty, which puts each figure at the first entry of the view's
tables. Setup and hold are the times the data must arrive before the edge and
stay after it. Late and early are the arrival at an output pin.

.. list-table::
   :header-rows: 1

   * - Arc
     - Corner
     - Table entry (ps)
     - View, timed (ps)
     - Flat (ps)
     - View less flat (ps)
   * - ``s0_axi_wdata[0]`` setup, rising data
     - SS
     - -225.01
     - -225.01
     - -224.44
     - -0.57
   * - ``s0_axi_wdata[0]`` hold, rising data
     - SS
     - 385.18
     - 385.18
     - 384.33
     - +0.85
   * - ``s0_axi_wdata[0]`` setup, rising data
     - FF
     - -167.29
     - -167.29
     - -167.20
     - -0.09
   * - ``s0_axi_wdata[0]`` hold, rising data
     - FF
     - 257.54
     - 257.54
     - 257.44
     - +0.10
   * - ``s4_axi_awvalid`` hold, rising data (mirrored copy)
     - SS
     - 423.35
     - 423.35
     - 422.49
     - +0.86
   * - ``m_axi_rdata[0]`` setup, rising data
     - SS
     - -388.60
     - -388.60
     - -388.60
     - 0.00
   * - ``m_axi_awvalid`` clock to output, late, rising
     - SS
     - 874.06
     - 917.76
     - 916.31
     - +1.45
   * - ``m_axi_awvalid`` clock to output, early, rising
     - SS
     - 843.75
     - 801.56
     - 801.56
     - 0.00
   * - ``m_axi_awvalid`` clock to output, late, rising
     - FF
     - 501.80
     - 526.89
     - 526.15
     - +0.74
   * - ``m_axi_awvalid`` clock to output, early, rising
     - FF
     - 487.83
     - 463.44
     - 463.43
     - +0.01
   * - ``s0_axi_rdata[0]`` clock to output, late, rising
     - SS
     - 720.23
     - 756.24
     - 754.04
     - +2.20
   * - ``s0_axi_rdata[0]`` clock to output, early, rising
     - SS
     - 685.92
     - 651.62
     - 651.09
     - +0.53

The falling edges of the same arcs agree as closely (within 2.1 ps, the
full list in ``build/lightship_axi/view_arcs/arcs.txt``). Setup and hold
arcs already hold the derates, and a slave input is within 0.9 ps of flat
timing, slightly optimistic for setup and pessimistic for hold at SS. The
master input, which ends on the top's own registers, agrees exactly. The
clock-to-output tables carry no derate: the SoC's own cell derate, applied to
the view as to any cell, brings them to flat timing, with the late arrivals
up to 2.2 ps later.

Plain constraints
-----------------

The constraints count port delays from the clock's arrival at the register
nearest the mean of the tree (a ``-reference_pin`` that the sign-off
command's helper picks), and that arrival follows the corner. For the top's
``clk`` it is 577.7 to 660.1 ps at SS and 344.5 to 395.1 ps at FF, early to
late. No single number serves both corners: in a trial with -max taken at SS
and -min at FF, the slice read a hold miss of 41.9 ps at SS. The
plain SDC is therefore written for each mode at each corner, from a session
of that corner alone, as sign-off times it. An input delay takes in the
register's late arrival for -max and its early one for -min, and an output
delay gives up its early arrival for -max and its late one for -min.

A plain number cannot carry the credit for the clock path that the launching
register shares with the reference register. With that credit off in both
sessions, all twelve figures of each file (worst setup and hold of all paths,
of the inputs and of the outputs) are equal to the original's to 0.002 ps in
all 18 files. With it on, inputs and all-path setup are equal, and outputs
read lower:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Corner
     - Worst setup (ps)
     - Worst hold, original (ps)
     - Worst hold, plain (ps)
     - Outputs, setup (ps)
     - Outputs, hold (ps)
   * - slice, func
     - SS
     - 164.142
     - 22.175
     - 22.175
     - 240.533 to 228.350
     - 58.474 to 52.027
   * - slice, func
     - FF
     - 338.256
     - 7.064
     - 7.064
     - 376.046 to 369.455
     - 25.641 to 22.493
   * - top, func
     - SS
     - 6.130
     - 11.607
     - -0.545
     - 38.574 to 31.409
     - 16.264 to -0.545
   * - top, func
     - TT
     - 149.706
     - 8.442
     - 0.289
     - 159.160 to 154.119
     - 12.624 to 0.289
   * - top, func
     - FF
     - 205.464
     - 7.927
     - 0.936
     - 227.237 to 223.400
     - 14.522 to 0.936

mbist reads as func at the top, and shift has the same hold figures. The
top's worst plain hold is ``s4_axi_rdata[115]``, launched in ``u_slice4``,
whose 16.8 ps of shared clock path the original constraints credit.

Open
----

- Read with the plain constraints alone, the top's slave outputs miss hold by
  0.5 ps at SS. Against the SoC's own capture registers the margin depends on
  the SoC's clock arrival, which neither reading includes.
- The plain SDC is one file a mode and corner (nine a level), not one a mode.
- The layout scripts' changes for the top's views (the corner list in its
  setup, the script that writes the views) make the next ``make handoff``
  write the slice's views again and lay out the top again, because synthesis
  of the top and its floorplan follow those files' dates.
- The views are written in func only, and ASAP7 has one extraction rule set,
  so the three SPEF files of a level carry the same wires.
- The views follow ``ABSTRACT_STAGE``: a slice view left from a run with
  ``ABSTRACT_STAGE=5_detail`` would be collected as it is.
