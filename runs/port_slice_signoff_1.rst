Slice: routed to GDS and the first full sign-off
================================================

The slice was taken from placement to a routed database, a GDS and its views
for the top, and signed off as a whole. The flow now stitches three scan
chains after global placement, buffers every port, builds the clock tree with
the register files hung on it by hand, routes on M2 to M6 and fills every row.
It times a layout mode, func with ``scan_en`` left free, so that repair sees
the scan paths as well. Every stage is a make target that starts from the
database of the stage before it.

Stages
------

Setup is at SS, hold at FF, both with 5% OCV. Up to the tree the clocks are
ideal; the final row is on extracted wires. Cell counts leave out taps and
fillers.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - SLVT
     - Cell area (um\ :sup:`2`)
   * - repair, with port buffers (``4_repair``)
     - 212.5
     - 0
     - -10.6, ideal clocks
     - 18,121
     - 183
     - 3,311
   * - detailed placement (``5_detail``)
     - 204.7
     - 0
     - -10.7, ideal clocks
     - 18,121
     - 183
     - 3,311
   * - clock tree and repair (``6_clock``)
     - 179.1
     - 0
     - 5.4
     - 20,737
     - 241
     - 3,581
   * - global route and repair (``7_global_route``)
     - 191.4
     - 0
     - 6.8
     - 21,037
     - 431
     - 3,604
   * - detailed route and fill (``9_final``)
     - 217.6
     - 0
     - -2.6
     - 21,037
     - 431 (2.0%)
     - 3,604

The first global routes overflowed 541 tracks on 302 gcell edges, and the
router cleared them all; the tightest gcell was 90% full, at x = 132 um beside
the read FIFO's east register file. The detailed route ended with 0
violations and 0 antenna violations, on 100,484 um of wire and 196,646 vias.
Utilization is 67.2% of the core with taps and macros (sign-off's figure).

Scan chains
-----------

.. code-block:: text

   # chain 0: 1988 flops, clocks clk, 0 change(s), scan_out true
   # chain 1: 1988 flops, clocks clk then cfg_clk, 1 change(s), scan_out true
   # chain 2: 1988 flops, clocks clk, 0 change(s), scan_out true
   # 5964 of 5964 scan flops on a chain

The chains were traced from the final DEF (``make scan-chains-slice``), and
``check_floorplan.py`` now traces them too: three chains of equal length,
every scan flop on one, one change of clock at most and only behind the
lockup latch, and no chain ending on a synchronizer's first stage.

Register file pins
------------------

The first detailed route stopped with DRT-0073: none of the 832 register
file pins had an access point. The macros' M4 pins stand on a 0.048 um pitch
at y = 14.694 um, 6 nm off the M4 tracks, which start at 0.012 um. The
floorplan now lays the M4 tracks through the pins of the placed macros
(offset 0.006 um), and the route found a way into every pin.

Hold buffers
------------

The clock trial needed 2,620 hold buffers. Three changes act on the causes:

* The spine-side inputs have a least delay of 10 ps in place of 0, from the
  top's shortest path into a slice (38.4 ps at FF) less 25 ps of skew. The
  derivation is in the floorplan note, section Slice port budgets.
* The tree is built with a skew bound of 15 ps in place of 30. At FF the
  registers behind clock gates now arrive on average 1.3 ps before the free
  ones (105.4 against 106.7 ps), where the trial had them up to 20 ps late.
* The register files are held out of the tree and then hung, each on a buffer
  of its own, beside a leaf that drives clock gates. Hung on a shared leaf,
  their clock pins slowed it to a 126 ps slew and put a gated branch 75 ps
  late; hung with the flops, 144 register file inputs missed hold by up to
  38.5 ps. Clocked with the gates, about 30 ps before the flops, none did.

.. list-table:: Hold misses at FF before repair, by kind
   :header-rows: 1

   * - Kind
     - Before the changes
     - After
   * - input port to a flop
     - 686, worst -74.9 ps
     - 635, worst -21.5 ps
   * - flop to register file input
     - 78, worst -29.0 ps
     - 0
   * - flop to scan input (new with the chains)
     - 29, worst -4.6 ps
     - 100, worst -6.7 ps

The tree stage then inserted 2,242 hold buffers and the global route stage
300 more. The remaining input misses come from the slave port's zero least
delay: with 5% OCV on about 105 ps of insertion at FF, the capture clock is
read 10 ps late against an early mean, and 8 ps of uncertainty and the flop's
hold come on top, more than the 11 ps of the port buffer.

Sign-off
--------

``signoff run signoff/port_slice.toml`` on ``9_final.def`` and the merged GDS
ended in FAIL: 24 checks passed, and gatesim, crossings, slack and record
failed.

.. code-block:: text

   FAIL  crossings    2 of 4 items passed, 93 s
           fail unlisted/func: 336 crossings with no [[crossing]] entry: slice_index[2] (clk) to
           u_ring_node.u_stage.out_data[7] (cfg_clk), u_ring_node.refresh_request (clk) to ...
   FAIL  slack        48 of 54 items passed, 269 s
           fail hold/shift/SS: -0.08898 ns (at least 0), u_ring_node.u_status_cdc.acknowledge$_SDFF_PP0_/QN
           to u_ring_node.u_status_cdc.u_acknowledge_sync.meta$_DFF_P_/D; 24 of 12368 endpoints miss
           fail output_hold/shift/SS: -0.013475 ns (at least 0), u_ring_node.u_stage.out_valid$_SDFF_PP0_/QN
           to scan_out[1]; 1 of 444 endpoints miss
   FAIL  gatesim      0 of 24 items passed, 483 s
           fail synth/test=workload: fails from seed1, seed2, ones: %Error: request_queue.sv:84: Assertion
           failed in lightship_axi_tb.dut.u_ar_arbiter.g_queue[6].u_queue.a_no_overflow
   error run: runs/signoff.csv has no row for port_slice: run once with --record, and commit it

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF (ps)
     - 198.8 / 288.7 / 335.3
   * - hold slack, func, SS / TT / FF (ps)
     - 18.8 / 10.8 / 5.7
   * - clock latency, skew (ps)
     - 180.6, 10.8
   * - power, workload (mW)
     - 39.6, of which 34.2 in the register files
   * - static IR drop, fed over the 30 M6 pins of each net
     - 0.41% (2.9 mV), limit 1%
   * - drc, lvs, routing, electrical, placement, grid
     - pass

The shift-mode hold misses were in the constraints. In shift both clocks come
from one waveform, so the functional crossings between the ring node and the
core were timed for hold, although only the chains carry data from one clock
to the other there; and ``scan_out[1]``, which the ring node's flops drive at
the end of chain 1, was timed against ``clk``, 130 ps after ``cfg_clk``. The
shift SDC now drops the hold check on the functional crossings, as func does,
and keeps it on the lockup latch's path into a scan input, and both SDCs
time ``scan_out[1]`` against ``cfg_clk``. The same layout then passed slack
in every mode and corner (``--only slack,electrical,crossings``, worst hold
1.2 ps), and the crossing from ``u_ring_node.u_stage.out_valid`` to
``scan_out`` was gone. The changed SDCs passed sdc, exceptions, constrained
and clocks in a run of those checks alone.

Not done or not passing
-----------------------

* crossings: the ring node's synchronizers, the held configuration and
  status words and the strap have no ``[[crossing]]`` entries.
* gatesim: every run fails on both the synthesized and the final netlist, on
  the top's request queue overflow assertion (and the register file's
  read-and-write assertion in the BIST test). The RTL runs pass (bench).
* record: no row in ``runs/signoff.csv`` yet.
* The whole sign-off was not run again after the SDC changes, which also
  leave the layout stages out of date for make.
* The flow's own extraction reads -2.6 ps of hold at FF on the final
  database; sign-off's reads +5.7 ps. No routed repair was run.
* ``make equiv-slice`` still compares ``scan_out``, which the RTL ties low,
  and was not run on the stitched netlist; sign-off's equiv and rtl passed
  with ``scan_en`` at 0 and the scan outputs left out.
