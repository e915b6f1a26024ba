lightship-axi integration notes
===============================

These notes are for placing lightship-axi in the SoC, which holds two copies,
one for each LPDDR5 controller pair. The ports and their behaviour are given
in *lightship-axi interface*; the floorplan and grid in *lightship-axi
floorplan*.

Placement and pins
------------------

The block is a strip of 719.28 by 159.84 um (4.50:1) that sits between the
vision accelerator row to the north and the DSP cluster to the south.

- Slave ports 0 to 3 (``s0_axi_*`` to ``s3_axi_*``) are on the north edge,
  each above its own slice, and ports 4 to 7 on the south edge.
- The master port ``m_axi_*``, the ring ``cfg_*``, ``clk``, ``rst_n``,
  ``cfg_clk``, ``cfg_rst_n``, the static test pins and all 60 scan ports are
  on the east edge, the slices' chains at its north end.
- Signals route up to M7. M8 and M9 carry power and ground straps.

Every pin of the block, with its edge, layer and location, is listed in
*lightship-axi pin order, lightship_axi*, and the slice's own pins in
*lightship-axi pin order, port_slice*.

Clocks
------

``clk`` runs at 1.1 GHz (909 ps) and ``cfg_clk`` at 200 MHz (5.0 ns), and the
two are asynchronous to each other. Both enter near the middle of the east
edge, level with the spine, and reach a tap at every column and one in the
east end through paths of equal length (*lightship-axi floorplan*, Clock
trunks). The top's tree is balanced against the slice's own insertion at each
slice clock pin. ``cfg_clk`` is not balanced to ``clk``.

The block's registers are clocked later than its clock pins by the insertion
below, taken as the mean arrival at the registers. The pin budgets count from
that mean arrival at the top's registers, not from the ``clk`` pin, so the SoC
must add the top's insertion to its own arrival at ``clk`` when it times the
interface. The hand-off SDC of each corner carries the arrival as a number.

.. list-table:: Clock insertion, mean arrival at the registers after the clock pin (ps)
   :header-rows: 1

   * - Level
     - Clock
     - SS
     - FF
   * - ``port_slice``, from its own clock pin
     - ``clk``
     - 205.2
     - 119.0
   * - ``port_slice``, from its own clock pin
     - ``cfg_clk``
     - 73.3
     - 42.6
   * - ``lightship_axi``, from the top's pin to its own registers
     - ``clk``
     - 604.5 (590.4 to 614.3)
     - 377.5 (368.7 to 387.1)
   * - ``lightship_axi``, from the top's pin to the slices' registers
     - ``clk``
     - 597.4
     - 379.1
   * - ``lightship_axi``, from the top's pin to its own registers
     - ``cfg_clk``
     - 455.6
     - 287.8

The figures are from ``make final-checks`` on the layouts of commit 295b20d
(the slice with gated register file clocks and the top with two delayed
taps, *Release 1.2: gated register file clocks*), with extracted wires at
both levels. The register files are clocked by gates of their own, 20.2 ps
(SS) and 14.1 ps (FF) ahead of the slice's mean.

Resets
------

Both resets are active low and asynchronous at the pins, and each must stay
low for at least four cycles of its own clock. How the block enters and
leaves each reset, and what the refresh after it does, is given in
*lightship-axi interface*, section Clocks and resets.

- Assert ``rst_n`` together with the reset of the NoC port and the resets of
  the eight accelerator masters. A core reset discards every transfer inside
  the block, and a NoC that kept running would answer new requests with old
  responses of the same ID. The block does not filter them.
- Release the NoC port's reset no later than ``rst_n``, because the master
  port may issue from the 8th ``clk`` edge after ``rst_n`` rises. The masters
  may leave reset with ``rst_n`` or later. Their requests wait, since the
  slave ports keep AWREADY, WREADY and ARREADY low until the configuration
  refresh is done, which takes at most 400 core cycles after the later of
  the releases of ``rst_n`` and ``cfg_rst_n``.
- The refresh after either reset runs on ``cfg_clk``, so ``cfg_clk`` must
  run whenever a reset is released. The slave ports stay closed until the
  refresh is done.
- ``cfg_rst_n`` does not depend on ``rst_n``, and at power-up the two may be
  released in either order. A ring reset alone returns the configuration to
  its reset values while the core keeps running.
- The ring leaves reset at the 4th ``cfg_clk`` edge after ``cfg_rst_n``
  rises, and a frame may start with a byte sampled at that edge. No ring
  frame may be sent before then.

Configuration ring
------------------

All configuration and status pass over the ring. The SoC's ring master drives
``cfg_in_valid`` and ``cfg_in_data[7:0]`` and reads ``cfg_out_valid`` and
``cfg_out_data[7:0]``, all on ``cfg_clk`` at the east edge. A frame is four
bytes, and every byte returns at ``cfg_out`` 10 ``cfg_clk`` cycles after it
entered, a read with the register's value in place of its data bytes. Nodes 0
to 7 are the slices and node 8 is the top. Frames and registers are given in
*lightship-axi interface*, section Configuration ring.

At reset every slice has regulation and the write-stall monitor off, so the
block passes traffic without any configuration. The SoC programs PERIOD, the
budgets, STALL_LIMIT and CONTROL of each slice it wants to regulate or watch.

Timing budgets at the pins
--------------------------

The budgets count from the mean ``clk`` or ``cfg_clk`` arrival at the top's
registers (see Clocks above).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output budget
   * - ``s*_axi_*``
     - ``clk``
     - 320 ps
   * - ``m_axi_*``
     - ``clk``
     - 450 ps
   * - ``cfg_*``
     - ``cfg_clk``
     - 2.0 ns
   * - ``scan_*`` in shift
     - both clocks, 100 MHz from one waveform
     - 2.0 ns

Modes
-----

The block has three modes, set by its static test pins. The layouts are timed
in these three alone, and no capture cycle is timed.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
     - Clocks
   * - func
     - 0
     - 0
     - 0
     - ``clk`` 1.1 GHz, ``cfg_clk`` 200 MHz
   * - mbist
     - 0
     - 0
     - 1
     - ``clk`` 1.1 GHz, ``cfg_clk`` 200 MHz
   * - shift
     - 1
     - 1
     - 0
     - both clock pins from one 100 MHz waveform

Functional mode is entered from reset with the three pins low, as in Resets
above.

Memory BIST is entered from functional mode:

1. Stop traffic at the masters and wait until every response has returned.
2. Raise ``mbist_en``. The slave ports then hold AWREADY, WREADY and ARREADY
   low, and the collars take the BIST bus.
3. With both resets released, write 1 to the top's BIST_CONTROL (node 8,
   0x01) over the ring.
4. Read the top's BIST_STATUS (node 8, 0x02) until done is set, then each
   slice's BIST_STATUS (0x07) until its four done bits are set, and read the
   fail bits. The macro behind each bit is given in *lightship-axi BIST map*.
5. Lower ``mbist_en`` and reset the core, with the NoC port and the masters,
   before functional traffic, because the buffers hold test patterns.

A run takes 1,289 core cycles in the top's testbench (``mbist``, in the whole
sign-off run of release 1.0, *Clean build beside the locked files*).

Scan shift is entered with ``test_mode`` and ``scan_en`` high and
``mbist_en`` low. The tester drives both clock pins from one 100 MHz
waveform, so that the chains that pass from ``clk`` to ``cfg_clk`` through a
lockup latch shift as one domain. The shift simulation held both resets
high. ``test_mode`` holds the clock gates open and both enables of every
macro low. There are 30 chains, and *lightship-axi scan map* gives each
chain's ports, length, clocks, lockup latch and ``scan_out`` polarity. After
shifting, every register holds scan data, so both resets are needed before
functional use.

Power
-----

The strip is fed from a bump array over the whole die, 16 um pads on a
43.2 um grid that land on the top's M9 straps (*lightship-axi floorplan*,
section Bumps). The static drop budget of 3% is split as 1% inside the slice
and 2% in the top's grid, because the drops of the two levels add. The top's
worst drop is given in that section, and the slice's in its run record
*Slice: views with wires, hold repaired on extracted wires, signed off
again*. The sign-off run feeds each net at its bumps as an ideal source, so
the drop in the package and the SoC ahead of the bumps is outside this
budget.

The top's sign-off power run reads 162.57 mW for the block in the workload
run, with each slice at the 18.88 mW of its own run, of which 10 mW are the
specification's 2.5 mW for each register file (*Release 1.2: gated register
file clocks*; 329.88 mW in release 1.1, whose register file clocks ran in
every cycle).

What the SoC must provide
-------------------------

- ``clk`` at 1.1 GHz and ``cfg_clk`` at 200 MHz at the east edge, with the
  SoC's clock arrival planned against the top's insertion (Clocks above). In
  shift, both pins from one 100 MHz waveform.
- ``rst_n`` and ``cfg_rst_n``, sequenced with the NoC port's and the masters'
  resets as in Resets above, with ``cfg_clk`` running whenever either is
  released.
- A ring master on ``cfg_in_*`` and ``cfg_out_*``.
- ``test_mode``, ``scan_en`` and ``mbist_en`` from the SoC's test control,
  held low in operation, and tester access to the 30 scan ports in each
  direction.
- An AXI4 port of the memory NoC with 9-bit IDs, timed to the budgets above.
  Reads keep full rate while the NoC takes up to about 40 cycles
  (*lightship-axi plan*, section Round trip and table size).
- Eight accelerator masters that keep the AXI4 rules that the block does not
  check (*lightship-axi interface*, section Slave ports).
- VDD and VSS at every bump, with the SoC's own drop ahead of the bumps kept
  outside the block's 3%.

Hand-off views
--------------

``make handoff`` builds the views of both levels from the checkout and
gathers them into ``build/handoff/port_slice/`` and
``build/handoff/lightship_axi/`` (``make handoff-views``). None of them is
committed, and each file is named after its design.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is written
   * - GDS
     - ``<design>.gds``
     - KLayout merges the cells' layouts into the final DEF, and the top's
       takes in the slice's GDS. The register files stay empty cells.
   * - LEF
     - ``<design>.lef``
     - An abstract of the final layout with every layer in use blocked over
       the die, written in the SS view's session. The slice's allows
       mirroring about the x axis.
   * - Liberty
     - ``<design>_SS.lib``, ``<design>_TT.lib``, ``<design>_FF.lib``
     - One session a corner on the final layout with extracted wires, in
       func, from the constraints less their driving cells. The top's
       session reads the slice's view of the same corner.
   * - Netlist
     - ``<design>.v``
     - The final netlist without taps and fillers. The top's holds eight
       instances of ``port_slice``.
   * - Parasitics
     - ``<design>_SS.spef``, ``<design>_TT.spef``, ``<design>_FF.spef``
     - Extracted in each view's session and read back there. ASAP7 has one
       rule set, so the three files carry the same wires. The top's file
       holds its own nets, and each slice copy takes the slice's file.
   * - Constraints
     - ``<design>_<mode>_<corner>.sdc``
     - func, mbist and shift at SS, TT and FF, written as plain SDC from the
       routed layout at that corner (see below).
   * - Scan chain map
     - ``<design>_scan_chains.txt``
     - Traced from the final DEF.

In the top's Liberty views the delay arcs carry no on-chip variation derate,
so the SoC's own cell derate applies to them as to any cell, while the setup
and hold arcs hold the derates already. Timed that way, the views agreed with
flat timing across both levels within 2.7 ps on the arcs compared on release
1.0.1's layouts (*Hand-off views on the release layouts*), within 2.2 ps
on those of commit c55025f, and within 1.9 ps on those of commits 295b20d,
ef29827 and 765397f (``make view-arcs-top``, worst at ``s0_axi_rdata[0]``,
late rise at SS). The
slice's views are written by the same script. The views are written in func
and have no arc on ``test_mode``, ``scan_en`` and ``mbist_en``.

The project's constraints count each port budget from the clock's arrival at
a register near the mean of the tree, which the sign-off command's helper
finds when they are read. In the hand-off SDC that arrival is part of each
delay, so every port delay is a plain number counted from the clock's edge at
the port, and no file is sourced. The arrival follows the corner (at the top
the reference register's ``clk`` arrives at 504.2 to 580.4 ps at SS and at
316.2 to 361.0 ps at FF, early to late, on the layouts of commit c55025f), which is why there is one file for
each mode and corner.

A delay counted from a register's clock pin also earns a credit. An output's
path is launched by a register whose clock shares its tree with the reference
register down to the point where the two part, and the timer takes the early
and late difference of that shared part off the check. A number at the port
has no clock path to share, so the writer reads each output's worst slack
with the credit on and off and adds the difference to that output's delay
(to the -min delay, and off the -max delay). The port is the endpoint of
every path that the delay constrains, so its slack under the plain file then
equals its slack under the mode's own constraints. The inputs' worst slacks
read the same with the credit on and off on these layouts, so their delays
carry none, and the read-back below would fail if one lost a credit. The
credit belongs to this layout, mode and corner, as the arrival does. Without
it, in the files of release 1.0, the top's output hold read -7.9 ps at FF and
-0.7 ps at TT on the release layouts.

Before a file is kept it is read back in a session of its own, and its worst
slacks over all paths, from the inputs and to the outputs, in setup and hold,
must equal those of the mode's own constraints within 0.005 ps. On the
layouts of commit 295b20d all 18 files of both levels read the same. The
worst port slacks are 75.9 ps setup and 12.0 ps hold at the top (inputs, at
SS and FF, in mbist) and 70.4 ps setup and -1.6 ps hold at the slice (inputs
at SS, and ``w_out_data[59]`` at FF, both in mbist). That output reads the
same -1.6 ps under the mode's own constraints in the router's timer, while
the sign-off command's timing of the same layout reads +5.5 ps of hold at
worst over every mode and corner, and the top's budget check finds every
copy's output hold margin at 15.2 ps or more. On release 1.1's layouts
(c55025f) the worst port slacks were 63.4 ps and 14.4 ps at the top and
50.2 ps and 4.5 ps at the slice. A file that drops the credit is rejected
(``make check-handoff-sdc-bad``). These figures come from ``make
handoff-views`` on the layouts of commit 295b20d; the views' arcs against
flat timing come from ``make view-arcs-top``
(*Hand-off views on the release layouts* for release 1.0.1's layouts, *Top:
clock skew by cause* for c55025f's).

Four documents are written by scripts from the final layouts, the chain maps
and the RTL, and are committed with them: *lightship-axi pin order,
lightship_axi* and *lightship-axi pin order, port_slice* (``make
pin-order``), *lightship-axi BIST map* (``make bist-map``) and
*lightship-axi scan map* (``make scan-map``). The copies in the repository
were written from the layouts of commit 765397f, whose final DEFs have the
SHA-256 digests ``6beb8ed9a1925a13`` (top) and ``5e31ca14fab94b9f`` (slice). Each
names the digest of every file it was read from, and must be written again
whenever a layout changes.
