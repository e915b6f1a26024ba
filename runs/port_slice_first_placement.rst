Slice: first placements at full size
====================================

The slice RTL was synthesized at full size and placed at 1.1 GHz, with setup
timed at SS with 5% OCV and 30 ps of uncertainty in the func mode, on ideal
clocks and estimated wires (``make place-slice``). The top was synthesized
against the slice's SS view, written behind the slice's clock tree
(``make synth-top``). Three runs followed the RTL
as it landed; the table in ``runs.rst`` has all three, and this record gives
the last, with ``OUTSTANDING`` at 16.

Cell counts at synthesis
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Registers
     - Cell area (um\ :sup:`2`)
   * - ``port_slice``, ``OUTSTANDING`` = 8 (run 1)
     - 25,000
     - 13,197
     - 5,135
     - 2,275, and 936 of register files
   * - ``port_slice``, ``OUTSTANDING`` = 16 (run 3)
     - 25,000
     - 16,241
     - 5,970
     - 2,731, and 936 of register files
   * - ``lightship_axi``, the slices as 8 instances (run 3)
     - 20,000
     - 20,999 and 8 slices
     - 11,327
     - 4,248 without the slices

The slice comes out at about two thirds of its estimate, so the outline is
smaller than planned (164.8 x 42.7 um against 175 x 46 um) and the strip
keeps 4.50:1. The choice of ``OUTSTANDING`` is recorded in *First synthesis
and the table size*.

Scan swap
---------

Synthesis gave two flop masters, each with a scan twin of the same size and
output polarity. Six first synchronizer stages, all in the ring node, stay
plain. (Run 1 also had one ``DFFHQNx3``, swapped for ``SDFHx3``.)

.. code-block:: text

   synthesized                scan twin                     count
   DFFHQNx1_ASAP7_75t_L       SDFHx1_ASAP7_75t_L             5957
   DFFHQNx2_ASAP7_75t_L       SDFHx2_ASAP7_75t_L                7

Timing by stage
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS SS (ps)
     - TNS SS (ps)
     - Hold FF, ideal clocks (ps)
     - Cells
     - SLVT
   * - global placement
     - 126.7
     - 0
     - -12.8
     - 16,822
     - 0
   * - repair
     - 198.1
     - 0
     - -12.8
     - 17,075
     - 83
   * - detailed placement
     - 195.3
     - 0
     - -12.8
     - 17,075
     - 83 (0.5%)

The worst core path runs in the write table's age chain, from
``u_chain.entry_id[22]`` to ``u_chain.head[7]``: 19 cells, two of them
driving 16 and 18 loads.

.. code-block:: text

   Startpoint: u_burst_equalizer.u_write_table.u_chain.entry_id[22]$_DFFE_PP_
   Endpoint: u_burst_equalizer.u_write_table.u_chain.head[7]$_SDFFE_PP0P_
        659.4   data arrival time
        854.7   data required time
        195.3   slack (MET)

The worst input path (``s_axi_bready`` into the write table's
``queue_count``) has 212 ps of slack and the worst output path (``s_axi_awready``) 293 ps. No path
is near the period, so nothing needs pipelining.

Checks
------

``make check-floorplan`` passed every target: 54.3% utilization at the
floorplan and 61.7% placed, macros upright, on the grid, fixed and back to
back in each half, halos free of rows and cells and under blockages, every
slave pin on the north edge and every other pin on the south edge on M5,
SLVT at 0.5%. The chains are not stitched, so their count and balance were
not judged. ``make equiv-slice`` proved the placed netlist equal to the RTL
with ``scan_en`` held at 0. ``make early-slice`` passed lock, placement
(taps), constrained, exceptions and sdc in all three modes.

Between runs 2 and 3 the M5 core straps were stopped at the core edge. They
had run on to the die edge, where the M5 signal pins stand on the same
tracks, so a pin could have landed on a strap; now the straps end 0.52 um
inside the die, clear of the 0.1 um deep pins, and only the M6 straps reach
the edge as supply pins.

Not checked: routing, extracted parasitics, the top's timing with the slice
views, and the register file paths behind a clock tree (see the clock trial).
