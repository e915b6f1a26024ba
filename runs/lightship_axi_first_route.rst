Top: scan, clock trunks and the first route
===========================================

The top was synthesized again against the routed slice's slow view (21,016
cells, 11,327 registers) and taken from the floorplan to a routed, filled
database, its GDS merged with the slice's, in one flow (``make place-top``,
``clock-top``, ``route-top``, ``final-top``, ``gds-top``). The slice entered
as the abstract and the SS and FF views that its final database gave, with
the file digests below. Setup is at SS and hold at FF, with 5% OCV and the
clocks' uncertainty; the stages up to the tree time ideal clocks.

.. code-block:: text

   169f30793265  build/port_slice/abstract/port_slice.lef
   77d9d4f5272c  build/port_slice/abstract/port_slice_SS.lib
   d2eed3144edd  build/port_slice/abstract/port_slice_FF.lib
   ee9e3958b3c6  build/port_slice/port_slice.gds

Floorplan
---------

The routed slice is 164.808 x 42.66 um, larger than the abstract of the first
placement, so the same settings give a 719.28 x 159.84 um strip with a
66.96 um spine and a 43.85 um east end. M8 and M9 were widened to 2.0 um
straps, a pair every 10.8 um, for the drop budget.

Master port
-----------

Without a fence the placed top met setup only by moving the W skid's control
away from its pins, and the ready inputs missed by 70 ps:

.. code-block:: text

   u_w_output.aw_ahead[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  851.02  922.08  -71.06 (VIOLATED)
   u_w_scheduler.space[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  850.57  908.03  -57.47 (VIOLATED)
   u_aw_arbiter.u_output.skid_count[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  850.83  872.48  -21.64 (VIOLATED)

Synthesis names gates apart from their modules, so the fence of the first
placement held the W skid's registers and left its 145-bit read multiplexer
outside. The placement script now collects the gates that lie only between
the fenced registers and the master port's pins. Five trials led to the
fences of the floorplan note:

.. list-table::
   :header-rows: 1

   * - Trial
     - Global-route overflow after placement
     - Cause
   * - one fence, all gates behind the registers
     - 66,376 tracks, 3,211 nets through the spine's mouth
     - the arbiters' request multiplexers drawn into the east end
   * - one fence, gates with a source elsewhere left out
     - 404 tracks, in the edge row beside slice 7
     - 300 gates left outside piled up in the edge rows beside the fence
   * - the same, the edge rows' last 20 um blocked
     - 225 tracks, same place
     - the R and B return, placed by its pins in the corner, sent its bus
       west through the edge row
   * - two fences, return and output stages level with the spine
     - 141 tracks, and -305 ps after legalization
     - the legalizer drove every unfenced cell out of the fences
   * - two fences for global placement alone, soft blockage in the edge rows
     - 22 tracks, 3 on the worst edge; 37.8 ps on global-route wires
     - beside the slice pin rows in column 2

Scan
----

Six chains of 1,886 or 1,887 flops, 5% shorter than the slice's 1,988, carry
the top's 11,319 scan flops. Chain 27 takes the 88 ``cfg_clk`` flops last,
behind ``scan_lockup_27``. The chains were first ordered by place alone;
after the tree 6,991 endpoints missed hold, 1,509 of them scan inputs in the
W skid, and hold repair stopped at its buffer limit:

.. code-block:: text

   [INFO RSZ-0046] Found 6991 endpoints with hold violations.
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 9561 buffers

Ordered by clock gate first, the same tree left 2,558 misses, which repair
closed with 6,346 buffers. About 2,000 of the misses were slave port inputs:
their input delay counts from a reference register 330 ps down the tree at
FF, and with 5% early and late derates on both clock paths and no
reconvergence credit for a port, 30 ps go to pessimism.

Clock tree
----------

``clk`` and ``cfg_clk`` run as trunks of ``BUFx12f`` repeaters along the
spine with a tap at each column and one in the east end. The tree builder,
run over the whole clock with the trunk held, balanced the taps' mean
arrivals at SS to within 2 ps of each other (569.3 to 571.3 ps) and put the
slices' registers 6 to 21 ps ahead of the top's. Built on the tap nets alone,
it had balanced each tap by itself and spread the top's registers over
450 ps.

.. code-block:: text

   [INFO CTS-0901]  Latency 421.9 - 593.2 ps, skew 171.3 ps, largest slew at a register 47.2 ps, wire 42352 um
   [INFO CTS-0901]  Latency 434.8 - 495.2 ps, skew 60.4 ps, largest slew at a register 40.7 ps, wire 1708 um

The skew figures include the derates' spread. The latency is high because
column 0 lies 650 um down the trunk.

Scan pins and pin rows
----------------------

In the first routed top (run 4 below) the slices' scan ports stood on the
east edge, and the west column's chains ran 650 um each way. After the tree
their ports missed setup by up to 56 ps on placement estimates, and only the
repair on global-route wires closed them, by 8.9 ps; a trial with the pin rows
kept free left them at -118 ps. Each slice's scan bits now stand on its own die
edge, 45 um from its scan pins across the slice on M7. The spine's outer
2.16 um beside the slice pin rows are kept free in global placement, which
took the overflow after the tree's repair from 32 tracks to 1.

Run 6 differs from run 5 only in the constraints: the slave inputs' least
delay is 10 ps below zero (see flat timing below), which cost 2,130 more cells
than run 5, most of them hold buffers.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Stage (run 6)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow (tracks)
     - Cells
     - Area (um\ :sup:`2`)
   * - global placement
     - -63.9
     - -426.9
     - 3.5, ideal
     - -
     - 40,141
     - 6,674.5
   * - repair
     - 82.1
     - 0
     - 2.0, ideal
     - -
     - 41,791
     - 7,034.6
   * - detailed placement
     - 81.3
     - 0
     - 1.8, ideal
     - -
     - 41,791
     - 7,034.6
   * - clock tree and repair
     - 32.5
     - 0
     - 5.0
     - -
     - 52,174
     - 8,042.5
   * - global route and repair
     - 33.4
     - 0
     - 8.1
     - 1
     - 61,922
     - 8,764.9
   * - detailed route, fill, extraction
     - 19.7
     - 0
     - 5.3
     - 0 violations
     - 61,922
     - 8,764.9

The one track of overflow is over the router's adjusted capacity on one edge
beside the slice pin rows, with free tracks left; 100 rounds of congestion
repair did not remove it. Detailed routing ended without violations. On the
routed and extracted wires the repair found nothing to mend:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack 19.734, total 0.000, hold slack 5.265, pins at or over limits 0.

The final netlist holds 15,513 hold buffers, a quarter of the top's cells.
In run 4 the ends that missed hold after the tree were mostly scan inputs and
slave port inputs, whose input delay counts from a reference register 330 ps
down the tree at FF, with 5% early and late derates on both clock paths and
no reconvergence credit for a port.

Earlier runs of the same flow, for comparison:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Final WNS (ps)
     - Final hold (ps)
     - Overflow after repair
     - Cells
   * - 4
     - first routed top, scan pins on the east edge
     - 33.5
     - 6.7
     - 32 tracks
     - 61,834
   * - 5
     - slice scan pins on their own edges, pin rows kept free
     - 22.2
     - 3.9
     - 1 track
     - 59,792
   * - 6
     - slave inputs' least delay -10 ps
     - 19.7
     - 5.3
     - 1 track
     - 61,922

Flat timing
-----------

``make flat-timing-top`` links both levels' routed netlists with the
hierarchy kept, reads the top's extracted parasitics and the slice's signed-off
SPEF under each of the eight instances, and times each mode at SS and FF
with the top's constraints. It fails on any missed check.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Run 5 hold, worst (ps)
   * - func
     - 17.6
     - 6.6
     - -2.3
     - -7.4
   * - mbist
     - 23.0
     - 6.4
     - -2.4
     - -7.3
   * - shift
     - 4,673.3
     - 12.7
     - 2.5
     - -59.3

In run 5 the slave inputs of slices 3 and 7 missed hold by up to 7.4 ps at
FF. The slice's view keeps its own tree's latency as a fixed part of each
hold check, so the 5% derate on it is missing at the top. Run 6 gives the
slave inputs a least delay of -10 ps, and the worst flat miss is now 2.3 ps:

.. code-block:: text

   u_slice7/u_slave_interface.u_ar_skid.skid_data[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  391.47  389.22   -2.25 (VIOLATED)
   u_slice7/u_slave_interface.s_axi_rvalid$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  384.40  382.22   -2.18 (VIOLATED)

Shift failed in run 4 on the crossings inside the slices (-140 ps at SS) and
in run 5 on the release of ``cfg_rst_n`` (-59 ps). The top's shift
constraints now keep no hold check on either, as the slice's own and the
functional constraints do. The mean arrival that the port budgets count from
is taken over both levels' registers here, not over the top's alone as at
sign-off.

Sign-off
--------

``signoff run signoff/lightship_axi.toml --only slack,electrical,clocks``
ran on run 4 and again on run 6 (``build/signoff/top_timing``).

.. list-table::
   :header-rows: 1

   * - Check
     - Run 4
     - Run 6
   * - slack
     - FAIL, removal in shift: ``cfg_rst_n`` to ``u_cfg_reset_sync.meta``, -28.2 ps at SS
     - PASS, 63 of 63
   * - electrical
     - PASS, 19 of 19
     - PASS, 19 of 19
   * - clocks
     - not finished, stopped for run 5
     - not finished at the time of writing

In run 4 the shift constraints timed the resets' release against the ring's
mean arrival, 480 ps down its tree; they now bound the resets as the
functional constraints do.

The whole sign-off of run 6 (``build/signoff/lightship_axi_full``) gave, by
the time of writing:

* PASS: lock, size, structure, design, equiv, bench, rtl, coverage,
  gatesim, placement, mutants, lvs, grid, electrical, parasitics, corners,
  slack, macros, power (each slice counted at the 39.59 mW of its own run)
  and drc (the deck on 231 of the die's 1,152 windows).
* FAIL: crossings, 35 crossings without a ``[[crossing]]`` entry. Nine of
  them were the scan outputs of chains that end on ``cfg_clk`` flops, which
  the constraints then timed against ``clk``; they now count from
  ``cfg_clk``, and ``--only crossings`` leaves the other 26, the ring node's
  handshakes, its status word and the two reset synchronizers. These stand in
  the pending list.
* Not reported yet: routing, sdc, constrained, exceptions, clocks, ir,
  levels, goals, faults and record. The early check of the synthesized top
  passed sdc, constrained and exceptions with the final constraints.

The whole run started before the scan outputs' and the resets' last
constraint changes, so its shift and crossing results are of the earlier
constraints.

Not checked
-----------

* The drop at the bumps on VSS. On VDD the ir check, run on its own on run 6,
  read 21.7 mV (3.10%) against the 2% budget: the slices' current points
  read 1.96 to 3.10% and the top's own cells up to 2.06%, in the north-west
  corner. This stands in the pending list.
* Flat timing still misses hold by 2.3 ps at FF in func and mbist.
* A whole sign-off run on the final constraints.
