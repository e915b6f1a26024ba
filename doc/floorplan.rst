lightship-axi floorplan
=======================

The slice ``port_slice`` is one die, hardened once and placed eight times in
the strip, four copies north of the spine in R0 and four south of it in MX.
Its slave port faces the outer edge of the strip and its spine side faces the
spine, so in R0 the slave port is on the north edge and the spine side on the
south edge. This note derives the slice's outline, macro and pin placement,
power grid and port budgets. The layout scripts that build it are under
``flow/``, and the measured figures of each run are in ``runs/``.

Slice outline
-------------

The outline follows the synthesized netlist. The core holds the cells and the
four register files at 54% utilization, and its height is solved so that the
strip comes out at 4.5:1 with four slices and three 12 um channels in a row, a
30 um east end, a 70 um spine and two 3 um edge rows:

.. math::

   \frac{4 (w + 2m) + 3 \cdot 12 + 30}{2 (h + 2m) + 70 + 2 \cdot 3} = 4.5,
   \qquad w \, h = \frac{A_\mathrm{cells} + A_\mathrm{macros}}{0.54}

where *m* is the 0.54 um margin between die and core. The height is rounded
to an even number of 0.27 um rows and the width to eight 0.054 um sites.

.. list-table:: Slice outline
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells (``OUTSTANDING`` = 16)
     - 16,241, of which 5,970 registers
   * - cell area
     - 2,730.9 um\ :sup:`2`
   * - four register files (8.36 x 28 um)
     - 936.3 um\ :sup:`2`
   * - core
     - 163.73 x 41.58 um
   * - die
     - 164.81 x 42.66 um
   * - strip with these slices
     - 725.2 x 161.3 um, 4.50:1

The planned estimate was 25,000 cells and a 175 x 46 um slice. The RTL
synthesizes to about two thirds of that, so the slice is smaller and the strip
keeps its ratio. The outline is recomputed from each synthesis until the top's
floorplan fixes it.

Register files
--------------

The four ``fakeregfile_64x64`` macros stand upright at mid-height in two pairs.
The write FIFO's pair is in the west half, under the slave port's W channel and
above ``w_out_*``; the read FIFO's pair is in the east half, above
``r_in_*`` and under the slave port's R channel. The floorplan script tells the
pairs apart by tracing each macro's ``wdata_in[0]`` back through a few register
stages to ``s_axi_wdata`` or ``r_in_data``.

In each pair the west macro is placed R0 and the east one MY, back to back
with 1.08 um between them. Their pins, all on one edge in M4, then face out to
open logic on both sides, so neither the slave-side nor the spine-side paths
go round a macro. Every macro sits on the placement grid (0.054 um sites,
0.27 um rows) and is fixed.

The macros' M4 pins stand on a 0.048 um pitch that the default M4 tracks miss
by 6 nm, so the floorplan lays the M4 tracks through the pins of the placed
macros. Each macro clock pin has a clock gate of its own (*lightship-axi
plan*, Register file clocks), which the flow places after global placement
outside the macro's halo, level with the pin, and which drives the pin through
a BUFx6f beside it. The tree is built without those gates' clock pins, and
each macro's two gates are then hung on a buffer of its own beside a leaf that
drives clock gates. The macro pins so come out 20 ps (SS) and 14 ps (FF)
before the flops' mean, against about 30 ps before the gates, and the 50 ps
of hold at the macro inputs is repaired on the routed slice in func and in
mbist.

Each macro has a halo of 1.08 um beside its edges and 0.54 um above and below
it, with no rows and a placement blockage over it. The rows beyond the pin
edge are free for the hold buffers of the macro inputs: at about five buffers
on each of the 78 switching inputs of a macro, 390 buffers of about
0.06 um\ :sup:`2` fit into a strip of a few microns along the 28 um edge.

Pins
----

Pins are placed by script in channel groups along each edge, on M5 tracks, and
stay within M1 to M6. With MX copies south of the spine the x order of the
pins is kept, so a column's two slices meet their station with equal wires.

.. list-table:: Pin groups, west to east
   :header-rows: 1

   * - Edge
     - Groups
   * - north (slave port)
     - W, AW, B, AR, R
   * - south (spine side)
     - ``w_out_*``, ``w_release``, ``aw_req_*`` and ``aw_credit``, clocks and
       resets, ring, BIST bus, strap and test pins, ``ar_req_*`` and
       ``ar_credit``, ``b_in_*``, ``r_in_*``

W data sits over the write FIFO and R data over the read FIFO. The clocks
enter at the middle of the spine side, where the top's trunk taps them.

Power grid
----------

.. list-table:: Slice grid
   :header-rows: 1

   * - Layer
     - Use
     - Width, pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018, 0.54
   * - M5
     - core straps, ending at the core edge clear of the M5 signal pins
     - 0.12, 5.4
   * - M5
     - straps over the register files, dropping onto their M4 supply bars
     - 0.12, 1.08
   * - M6
     - core straps, ending at the die edge as the slice's supply pins
     - 0.288, 4.32

Taps (``TAPCELL_ASAP7_75t_L``) stand every 25 um along each row, inside the
30 um that the kit allows.

Slice port budgets
------------------

Every slice port except the strap and the static test pins is registered
inside the slice, so its budgets are the same in R0 and MX. Budgets count from
the mean clock arrival at the slice's registers.

.. list-table:: Slice port budgets (func and mbist)
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
   * - ``s_axi_*``
     - ``clk``
     - -40 to 450
     - -50 to 470
   * - ``ar_req_*``, ``aw_req_*``
     - ``clk``
     -
     - -50 to 420
   * - ``w_out_*``
     - ``clk``
     -
     - -50 to 600
   * - ``r_in_*``, ``b_in_*``, credits, ``w_release``, BIST bus, ``rst_n``
     - ``clk``
     - 10 to 400
     -
   * - ``scan_in``, ``scan_out``
     - ``clk`` (``scan_out[1]``: ``cfg_clk``)
     - 0 to 450
     - -50 to 450
   * - ``slice_index``, ``test_mode``, ``scan_en``, ``mbist_en``
     - ``clk``
     - 0 to 200
     -
   * - ring (``cfg_in_*``, ``cfg_out_*``, ``cfg_rst_n``)
     - ``cfg_clk``
     - 0 to 2000
     - -50 to 2000

In shift mode every port has 2000 ps of the 10 ns period.

Each budget is the top's path plus an allowance for the top's clock. The top's
port constraints and the slice's both count from a mean clock arrival, the
top's at its own registers and ours at the slice's, and no common clock path
cancels the 5% OCV between the two. With the top's registers clocked about
550 ps after the clock pin at SS and 345 ps at FF, that costs up to 60 ps at
SS and 35 ps at FF on each side of a path. We give the top 60 to 90 ps for it
on the maximum side, 40 ps on the minimum side of inputs and 50 ps on that of
outputs, whose capture registers at the top may also sit up to 15 ps after
the top's mean at FF. The slice meets every budget with a margin of its own
(*Layout checks*).

- **Slave side.** The top's 320 ps at the die pin is the specification's. The
  top adds its edge buffer and the few microns of wire to our pin (about
  40 ps) and the clock allowance, which makes 450 ps in. Out, the same comes to
  470 ps, as the outputs of the eastern copies met 450 ps by only -5.5 ps.
- **Requests.** A station register is at most one hop away, about 100 ps of
  repeated wire at SS, and its clock gate's enable and setup take another
  80 ps, because the gate is clocked ahead of the station's flops. With the
  clock allowance that is about 330 ps, and we give the top 420 ps.
- **W bus.** The write FIFO sits in the slice's west half, so ``w_out_*``
  leave from the slice's west end and the top's W path crosses a slice's
  width (about 170 um) to the station's merge and the clock gate of its W
  register, about 450 ps at SS with the clock allowance. We give it 600 ps;
  our own path is a flop and its wire to the pin.
- **Spine inputs.** A station flop's clock-to-output, one hop and the clock
  allowance make about 300 ps. A station register drives the pins of both
  slices of its column, and in a clean build the reset pipeline's path to
  ``u_slice2/rst_n`` took 354 ps, so we give the top 400 ps. The minimum
  stays 10 ps (below).
- **Scan.** The chains' ends run to the top's east-edge pins, up to 800 um
  away, and the slice takes 450 ps. The paths carry shift data alone, so the
  top times their setup in shift only, with 2.0 ns of the 10 ns cycle, and
  keeps their hold in every mode.
- **Holds.** The slave inputs may see data 40 ps on the early side of our
  registers' clock, and every output must hold 50 ps after it. The slice
  repairs hold against both itself, which keeps the top's hold cells off the
  slave inputs. With 40 ps on the outputs, the eastern copy's
  ``ar_req_addr[33]``, which meets a gated register at the east end, missed by
  0.3 ps in a clean build.

The strap is tied at the top, and its paths into the ring domain fall under
the crossing bound of one core period, like the ring node's handshakes.

The least input delay of the spine side follows from the top's shortest path
into a slice. We timed the top's placed database at FF with ideal clocks
against the slice's views, over every spine-side input pin of all eight
slices. The shortest arrival was 38.4 ps, at ``u_slice5/r_in_data[55]``:

.. list-table:: Shortest path from the top into a slice, FF, early derate
   :header-rows: 1

   * - Step
     - Delay (ps)
   * - station flop ``u_station1.r_out_data[58]``, clock to QN (``SDFHx1``)
     - 29.7
   * - inverter and wire to the slice pin
     - 8.7
   * - arrival at the slice pin
     - 38.4

Less the 25 ps of skew allowed between a station's clock and the slice's
registers, this leaves 13 ps, and we give the spine-side inputs a minimum of
10 ps. The ring and the test pins keep a minimum of 0, and the scan inputs
must hold at 0 in the shift mode. The slave inputs and the outputs take -40
and -50 ps as above.

Scan
----

Synthesis maps every register to ``DFFHQNx*``, which has the scan twin
``SDFHx*`` of the same size and output polarity. After the floorplan a script
swaps every such flop for its twin, keeping name, clock, data and output,
ties the scan enable to ``scan_en`` and the scan input to the flop's own output
until the chains are stitched. The first stages of synchronizers (named
``meta`` by the wrapper) stay plain, six in all.

After global placement a second script stitches three chains by location.
The flops are sorted west to east into three strips of equal count, and each
chain runs through its strip in a serpentine of 2.7 um columns, starting from
the column nearest its ``scan_in`` pin. The 204 scan flops of ``cfg_clk``, all
in the ring node, go at the end of the chain whose strip holds them, behind a
``DLLx1`` lockup latch that is open while ``clk`` is low. ``SDFHx1`` has only
an inverting output, so every stage inverts, and the chain map records the
polarity of each flop.

.. list-table:: Scan chains of the slice
   :header-rows: 1

   * - Chain
     - Ports
     - Flops
     - Clocks
   * - 0 (west)
     - ``scan_in[0]``, ``scan_out[0]``
     - 1,994
     - ``clk``
   * - 1 (middle)
     - ``scan_in[1]``, ``scan_out[1]``
     - 1,993
     - 1,789 on ``clk``, the lockup latch, 204 on ``cfg_clk``
   * - 2 (east)
     - ``scan_in[2]``, ``scan_out[2]``
     - 1,993
     - ``clk``

Chain 0 has an even number of flops, so its ``scan_out`` shows the bit
shifted in at ``scan_in`` unchanged, and chains 1 and 2 invert it.
``make scan-chains-slice`` traces the chains from
the final DEF into ``scan_chains.txt``, the map handed to test.

Top
---

The top ``lightship_axi`` is a strip of two rows of four slices with the spine
between them and the east end beyond the last column. Slices 0 to 3 stand
north of the spine from west to east in R0, and slices 4 to 7 below them in
MX, so that slice N and slice N+4 form column N and every slice turns its
spine side to the spine. The slices are found by their master, not by name,
and placed on a 0.432 um grid in x, which is a whole number of sites and of
M3 and M5 tracks, so that every slice pin lands on a track of the top.

Strip size
~~~~~~~~~~

The strip is built up from the slice abstract, the spine and the edge rows,
and the width follows from the 4.5:1 ratio:

* Core height: two edge rows, two slices and the spine. Both edge rows must
  hold one pair of M6 straps at mid-height, so the core height less one edge
  row is rounded to a whole number of the top's M6 pitch (8.64 um), and the
  spine takes up the rounding.
* Die: the core plus 0.432 um in x and 0.54 um in y, so that no strap of the
  top reaches the pins on the die edge.
* Width: 4.5 times the die height, rounded up to 0.432 um. What the slices and
  channels leave east of column 3 is the east end, which must be at least
  30 um wide, or the floorplan script stops.

.. list-table:: Strip from the routed slice's abstract of 164.808 x 42.66 um
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 719.28 x 159.84 um, 4.50:1
   * - slice pitch in a row
     - 169.344 um (slice and channel, rounded up to 0.432 um)
   * - channels between slices of a row
     - 4.536 um
   * - spine
     - 66.96 um
   * - edge rows, north and south
     - 3.24 um (12 rows)
   * - east end
     - 43.85 um

The slice outline above was solved with 12 um channels and a 30 um east end.
We keep the channels narrow and give the difference to the east end, where
the master port's logic sits.

Spine height
~~~~~~~~~~~~

The slices block M1 to M6 and M7 runs vertically, so all horizontal top
routing goes through the spine on M2, M4 and M6. The plan counted about
1,530 signals at the spine's busiest point and set the spine at about 70 um
until the first global route. We sized it from the nets whose global-route
guides cross the spine, counted every 20 um along it, against three quarters
of the spine's tracks (the router's layer adjustment of 0.25 holds back the
rest):

.. list-table:: Spine tracks and the busiest crossing, by spine height
   :header-rows: 1

   * - Spine (um)
     - Tracks M2, M4, M6
     - Busiest crossing (nets)
     - Share of the derated tracks
     - Global-route overflow (tracks)
   * - 72.36
     - 1,877, 1,508, 1,130
     - 1,366 at x = 410 um
     - 47%
     - 1
   * - 63.72
     - 1,653, 1,328, 995
     - 1,335 to 1,546 at x = 410 to 490 um
     - 51 to 59%
     - 38 to 100
   * - 66.96, routed slice, master port fenced
     - 1,737, 1,395, 1,046
     - 1,209 at x = 410 um
     - 45%
     - 1

At 63.72 um the busiest crossing was in column 2, near the boundary with
column 3, where the placer put the request queues, both arbiters, the W
scheduler and the W skid of the master interface. One M6 pitch less
(55.08 um) leaves no east end at 4.5:1, so we keep the setting of 63.72 um.
With the routed slice's taller outline the rounding to the M6 pitch makes it
66.96 um.

With the W skid held in the east end (see below), the busiest crossing
carries 1,209 nets after the clock tree and its repair, and east of column 3
about 560 remain. Cells packed against the slice pin rows left the router a
track short on some 30 edges beside the pins, so the spine's outer 2.16 um on
either side are kept free in global placement. One track over the router's
reserve of a quarter is left on one edge, which still has free tracks, and
the detailed route closes without violations.

Spine buses
~~~~~~~~~~~

Every long wire of the top runs along the spine between registers. The
stations stand at the column boundaries (x = 167.4, 336.7 and 506.1 um) and
the master port's registers in the east end. A slice's spine-side pins sit on
its spine edge, at these offsets from the slice's west edge: ``w_out_*`` 1 to
43 um, ``aw_req_*`` 44 to 63, the ring and test pins 64 to 77, ``ar_req_*``
77 to 96, ``b_in_*`` 97 to 100 and ``r_in_*`` 101 to 141 um.

.. list-table:: Buses along the spine
   :header-rows: 1

   * - Bus
     - Bits
     - Runs between registers
     - Bits across the spine just east of station 0, 1, 2 and at the east end
   * - AR, AW requests (each)
     - 68 a slice
     - slice pin to its column's station, 70 to 150 um with the spine's
       height; station to station, 169 um; station 2 to the arbiters' queues
       in the east end, 100 to 190 um
     - 272, 544, 816 and 1,088 for both together
   * - W
     - 146 a slice, one shared bus
     - ``w_out_*`` to the station's merge, up to 190 um; station to station
       and on to the W skid
     - 146 at each
   * - R
     - 141, broadcast
     - return register to station 2, about 185 um; station to station;
       station to its column's ``r_in_*``, up to 90 um
     - 141 at each
   * - B
     - 12, broadcast
     - as R
     - 12 at each
   * - credits and W releases
     - 3 a slice
     - station or scheduler to the slice pins
     - 6, 12, 18 and 24
   * - BIST command
     - 13
     - controller through the stations' ``mbist_out`` registers to the slices
     - 13 at each
   * - ring
     - 9 a link
     - ``cfg_out_*`` of one slice to ``cfg_in_*`` of the next, up to 230 um
     - 9 to 18
   * - reset pipeline, test pins
     - 1 each
     - through the stations to both slices of a column
     - a few

Buses take the layers M4 to M7: M4 and M6 along the spine, M5 and M7 across
it, with M2 and M3 left to the cells' own wiring. The repeater stage holds
every bus net and every net that its repeaters drive to that range; ways into
pins may leave it. The table's rows add up to about 1,450 bits at the east
end's mouth, and inside a column the two slices' own W and requests (292 and
272 bits) run beside them, which makes up to about 1,460 at the east end of
column 2 and 1,740 at the mouth. The spine has 1,395 M4 and 1,046 M6 tracks,
of which the router fills three quarters (1,831), less about 77 M6 tracks
under the seven power pairs in the spine and up to 24 for the trunks: about
1,760. M4 and M6 alone so leave little room at the mouth; the global route's
crossing counts on the layout are below.

*Repeater and stage.* The platform gives M4 20.3 ohm/um and 0.189 fF/um, and
M6 11.9 ohm/um and 0.176 fF/um. ``BUFx4f`` at SS, read from its Liberty
tables at a 20 ps input slew, has about 18.8 ps of delay at no load, drives
with about 1.285 kOhm, loads its driver with 0.98 fF and makes 2.8 ps of
output transition per fF. A stage of length *L* um on M4, ending at the next
repeater's input, then takes

   t(L) = 18.8 + 1.285 (0.189 L + 0.98) + 0.0203 L (0.095 L + 0.98) ps

and leaves a far-end transition of about

   s(L) = 2.2 [1.285 (0.189 L + 0.98) + 0.0203 L (0.095 L + 0.98)] ps.

.. list-table:: ``BUFx4f`` stages at SS
   :header-rows: 1

   * - Stage on M4 (um)
     - Delay (ps)
     - ps per 100 um
     - Far-end transition (ps)
   * - 102 (least delay per micron)
     - 67.0
     - 65.6
     - 106
   * - 130 (planned)
     - 86.8
     - 66.8
     - 150
   * - 158
     - 109.7
     - 69.4
     - 200
   * - 214
     - 164.6
     - 76.9
     - 320 (Liberty's limit)

The period does not bind these buses: a station hop is one repeater and two
stages of about 85 um. The plan therefore takes the longest stage that keeps
the far-end transition near 150 ps, so that a route a fifth longer than the
pins' distance stays under 200 ps and the repair's own reserve: 130 um,
within 2% of the least delay per micron. On M6 the same stage takes 68.6 ps
(52.8 ps per 100 um) with 110 ps of transition. ``BUFx2`` (2.56 kOhm) would
also cover a station hop with one repeater, but reaches 150 ps at 95 um; we
keep ``BUFx4f``, whose drive matches the weak drivers' sized cells, so that
every stage of a chain has the same reach and slew in hand.

*Weak drivers.* A bus net starts at a station or master port flop
(``SDFHx1`` to ``SDFHx4``), an inverter or gate behind it, or a slice pin.
``INVx1`` (5.07 kOhm) reaches a 200 ps transition at 76 um, and a slice
output, whose timing view allows 23.04 fF, reaches 80% of that at 92 um. A
driver of drive 1 to 3 whose sinks lie more than 70 um away is therefore
sized to its kind's drive of 4 or more (a swap, no new cell); a slice pin, or
a gate that has no such size, gets a repeater beside it (a launch repeater).

*Rule.* The repeater stage (``flow/lightship_axi/repeaters.tcl``) applies this
to the placed netlist. It finds the bus nets by their pins: every signal net
of at most 16 sinks whose farthest sink lies more than 70 um from its driver,
and names each after the slice pin, station or master port register that it
reaches, directly or through one gate. After a launch repeater where the
driver is weak, each side of the driver gets n = ceil(reach / 130) - 1
repeaters, evenly spaced towards its farthest sink at the sinks' mean height,
at least 2.7 um inside the spine's edges; each sink hangs on the stage whose
span holds it. The repeaters are legalized into the spine's rows nearest
their planned places and keep their cell (``set_dont_touch``). Nets of more
than 16 sinks (the scan enable, resets, selects) are not buses: the stock
repair builds their fanout trees, and the plan forecasts one buffer for
every 32 sinks beyond the first group. The stock repair then runs on every net,
the planned repeaters' own cells aside, so that a net that the rule leaves
alone (a weak driver with many sinks within 70 um, say) still meets its
limits. The test pins' trees (``test_mode``, ``scan_en``, ``mbist_en``) are
constants in every mode, which the timer gives no slew, so the repair only
builds them; after the placement and global-route repairs each of their
buffers is made larger, one size at a time, until no load sees more than
160 ps on the estimate with the pins' case analysis lifted, the bus plan's
fixed repeaters aside, and the routed stage reports their worst slew.

*Register-to-register segments at SS.* Each is checked against the 909 ps
period with the 30 ps setup uncertainty and the 5% late derate on data:

.. list-table:: Segments against the period, SS
   :header-rows: 1

   * - Segment
     - Estimate (ps)
     - Bound (ps)
   * - station flop to the next station: clock to output about 50, two
       stages of 85 um 115, the station's clock gate enable and setup about
       80
     - 245, 290 with derate and uncertainty
     - 909
   * - station 2 to the arbiters' queues and round robin, up to 300 um with
       the spine's height: three stages, then the queue bypass, the round
       robin and the grant multiplexer
     - about 800 by the plan's rough split
     - 909
   * - return register to station 2, about 185 um
     - about 300
     - 909
   * - slice pin to its station (AR, AW): launch repeater, up to 210 um with
       the fence and the spine's height, the station's clock gate enable
     - about 350 with the clock allowance
     - 420 (the slice's output budget)
   * - ``w_out_*`` to the station's W merge and gate, up to 250 um; from
       column 3 into the east end, up to 320 um
     - 450 to 530
     - 600 (the slice's W budget)
   * - credits and W releases from the east end to slices 3 and 7, up to
       280 um
     - about 370
     - 400 (the slice's input budget)

*Hold at FF.* The shortest repeated segment is a launch repeater beside a
flop with its sink a few microns on: clock to output about 20 ps, repeater
about 8 ps, against the 8 ps hold uncertainty and the skew between two
station groups (under 10 ps on the routed tree). The layout's measured
figures for paths through the planned repeaters are in the run records
*Top: planned bus repeaters* and *Top: clock skew by cause*.

.. list-table:: Planned repeaters on the placed netlist (the stage's report)
   :header-rows: 1

   * - Bus
     - Repeaters
   * - W
     - 974
   * - AW
     - 679
   * - AR
     - 608
   * - R
     - 390
   * - ring
     - 203
   * - B
     - 33
   * - BIST
     - 8
   * - reset
     - 3
   * - all buses (1,499 launch repeaters, 1,399 along the chains; 2,382
       drivers sized; 3,881 bus nets)
     - 2,898
   * - fanout trees of 397 nets over 16 sinks (forecast)
     - 1,065
   * - plan total
     - 3,963

A bus is named by the slice pin, station or port register at a net's ends,
or one gate further; failing those, by the first named register in the net's
fan-out cone. The last rule names 35 nets of the arbiters' grant
multiplexers (four-input AND gates 70 um and more from the next gate, with
only numbered gates up to the output registers), which the stage first
counted as "other"; the repeaters and the layout are the same either way.

The plan comes well under 8,000 because a repeater is placed only where a
stage of 130 um or a weak driver's 70 um would otherwise be exceeded; release
1.0.1's layout had 22,961 repair cells, most of them from the router's
timing-driven placement, which buffered the buses for speed the period did
not ask for, and from its cures for crosstalk at the slices' edges, which no
limit asks for. Both are off at the top (``-keep_resize_below_overflow 0`` in
global placement; the noise cures in the router's hook).

*On the layout.* The figures are those of the routed tops of commit 002118e
(final DEF ``107ef1417fa4922c``, run record *Top: planned bus repeaters*) and
commit c55025f (final DEF ``db03c4cca20b1115``, run record *Top: clock skew
by cause*), which share the repeaters' placement.

.. list-table:: Planned against routed
   :header-rows: 1

   * - Figure
     - Plan
     - 002118e
     - c55025f
   * - planned repeaters
     - 2,898
     - 2,898
     - 2,898
   * - stock repair after the stage (fanout trees, slew and setup buffers)
     - 1,065 (forecast)
     - 931, of which 341 on the scan enable's and the test pins' trees
     - 984
   * - timing and electrical repair class with the planned repeaters
     - at most 4,359 (plan total plus 10%)
     - 3,829
     - 3,882
   * - worst transition on a planned repeater's net, SS
     - 200 ps aimed, 320 ps Liberty's limit
     - 216.4 ps, at ``bus_repeater_75/A``
     - 207.1 ps, at ``bus_repeater_65/A``
   * - worst setup slack through a planned repeater, SS
     - positive
     - +97.3 ps
     - +143.0 ps
   * - worst hold slack through a planned repeater, FF
     - positive
     - +28.8 ps
     - +26.3 ps
   * - largest move of a repeater from its planned place
     - none set; 10 um checked
     - not measured
     - 0.96 um (``bus_repeater_60``), mean 0.15 um

The transition of 216 ps is on a ring link, where the launch repeater stands
beside ``u_slice3``'s ``cfg_out_data[6]`` on the north edge and the first
chain repeater 102 um west and 62 um south: the rule spaces the chain along
x alone, so the launch stage was 164 um long. It stays under Liberty's limit;
counting the height in the stage spacing is open (DR-21 in *lightship-axi
design review*). The spine's crossing counts after global route, against the
M2, M4 and M6 tracks of the spine (1,737, 1,395 and 1,046), were at most
1,690 nets at x = 490 um (M2 536, M4 830, M6 445), 58% of three quarters of
the tracks, and the global route left 5 tracks of overflow (M2 2, M4 2,
M6 1) that detailed routing closed without violations; on c55025f's it left
324 tracks over the adjusted capacity, one on each of 324 edges (M2 75, M4
156, M6 93), also closed without violations. ``make
bus-nets-top`` gives the three measured rows.

Master port fences
~~~~~~~~~~~~~~~~~~

Left free, the placer drew the W skid (28 entries of 145 bits in that
trial, 30 now) to x = 400 to 500 um, about 250 um from the master port's pins. Its
read multiplexer then crowded the spine there, and the paths from
``m_axi_wready`` and ``m_axi_awready`` missed setup by up to 70 ps on the wire
alone. Synthesis names gates apart from their module, so a fence drawn
around the module's registers alone leaves the multiplexer outside, and the
global route failed with 4,300 nets through the spine's mouth.

The placement script therefore gathers, for each fence, the registers of its
modules and every gate that lies only between them and the master port's
pins. A gate with a source or load anywhere else stays outside. Resets and
test pins count as neither.

.. list-table:: Fences in the east end
   :header-rows: 1

   * - Fence
     - Registers
     - Gates
     - Rows
   * - W skid (``u_w_output``, ``u_w_scheduler.space``)
     - 4,752
     - 2,511
     - the whole east end
   * - return and output stages (``u_return``, both arbiters' ``u_output``)
     - 591
     - 173
     - level with the spine

The return and output stages are held level with the spine because, placed
beside their pins in the corners, they sent their buses west through the edge
rows under the slices, which overflowed there. The arbiters' request
multiplexers stay outside: drawn into the east end, they took 3,200 nets
through the spine's mouth. The fences guide global placement alone and are
taken out after it, since the legalizer keeps every other cell out of a
fence and drove the port buffers out of the east end. The last 20 um of both
edge rows before the east end have a soft blockage, for the gates left
outside the fences piled up there.

Station fences
~~~~~~~~~~~~~~

Each station's registers are fenced within 20 um of their column boundary
(x = 167.4, 336.7 and 506.1 um) for global placement, as the slices' port
budgets assume a station at most one hop from its slices. Left free, the
placer spread station 0 from x = 109 to 392 um, and a request from slice 0
crossed 280 um of wire. With the fences the three stations' registers lie
between 147 and 525 um, each within about 22 um of its boundary after
legalization.

Pins
~~~~

.. list-table:: Top pin sides
   :header-rows: 1

   * - Edge
     - Ports
   * - north
     - ``s0_axi_*`` to ``s3_axi_*``, each pin straight above the slice pin that
       it feeds, on the same layer (M5)
   * - south
     - ``s4_axi_*`` to ``s7_axi_*``, each straight below its slice pin
   * - east, M4, from south to north
     - ``m_axi_ar*``, ``m_axi_r*``, ``test_mode``, ``scan_en``, ``mbist_en``
       and the top's chains (``scan_in[29:24]``, ``scan_out[29:24]``),
       ``clk`` and ``rst_n``, the ring (``cfg_*``), ``m_axi_b*``,
       ``m_axi_aw*``, ``m_axi_w*``, then the slices' chains, the south row's
       (``scan_in[23:12]``, ``scan_out[23:12]``) before the north row's
       (``scan_in[11:0]``, ``scan_out[11:0]``)

The slave ports are placed from the slice pins found on each instance, so
they follow any change of the slice's pin order. The port buffers sit in the
edge rows, a few microns from both ends of each net. The clocks enter near the
middle of the east edge, level with the spine, where the trunk runs west.

The slices' scan ports carry shift data alone, and have 2.0 ns of the 10 ns
shift cycle, so they need no place beside their slices. They follow the write
side at the north end of the east edge, where every master port pin keeps its
track: the W skid's clock gate enables from ``m_axi_wready`` have no slack to
give for a longer way in. A chain's net crosses its slice on M7 to the slice's
edge row, runs along the row to the middle of the east end and turns there to
its pin, behind planned repeaters at most 130 um apart. It stays out of the
spine, which the buses fill, and takes up to about 800 um from the western
slices.

Channels and rows
~~~~~~~~~~~~~~~~~

Every slice port is on its north or south edge, so nothing crosses the
channels. The rows are cut half a channel on each side of a slice, which
leaves the channels without rows, and one row above and below each slice.
Taps stand every 25 um along the rows of the spine, the east end and the edge
rows.

Clock trunks
~~~~~~~~~~~~

``clk`` and ``cfg_clk`` enter on the east edge level with the spine, and each
reaches its taps through paths of equal length. A feed runs west along the
spine's centre line to a root midway between the outer columns' clock pins,
and from there one branch goes to the middle of each column pair and one from
each pair to each column's tap. The east end's tap has a branch of its own,
which leaves the feed where the way back east to the tap is as long as a
column's path from that point, and its repeaters stand at the column path's
stage lengths. A tap drives its column's two slice clock pins and the top's
own clock sinks nearest it in x. ``cfg_clk`` runs the same way 4.32 um north
of ``clk`` and is not balanced to it.

.. list-table:: Trunk geometry (x along the spine, um)
   :header-rows: 1

   * - Point
     - x
   * - clock pin
     - 719.3
   * - east end's branch leaves the feed
     - 380.3
   * - root
     - 318.3
   * - pair taps
     - 148.9, 487.6
   * - column taps (slice clock pins)
     - 64.2, 233.6, 402.9, 572.3
   * - east end's tap
     - 696.3
   * - path from the pin to any tap
     - 654.9

The trunk's nets route on M6 along the spine and M7 across it, at twice the
layer's spacing. The repeater is ``BUFx12f``. At SS its delay rises 0.45 ps
per fF of load over the range it drives (about 0.45 kOhm), with about 15 ps
at no load and 2.3 fF at its input. M6 has 11.9 Ohm/um and 0.176 fF/um at
single width, so at double width a stage of length L would take

   t(L) = 15 + 0.45 (0.18 L + 2.3) + 0.0059 L (0.09 L + 2.3) ps,

which is least per micron at about 170 um (29 ps per 100 um), against 37 ps
per 100 um at single width and 49 at the 60 um steps on M5 that the trunk had
before. The curve is flat near its minimum, so the stages are at most 170 um:
two on the feed and one on each branch.

Double width cannot be held on these layers. The technology LEF's width
tables for M6 and M7 allow wires of 0.032, 0.16, 0.288, 0.416 and 0.544 um,
and 0.064 um is not among them. Given a rule of twice the width and spacing,
the router kept every trunk wire at the least width and without the rule's
spacing, and wrote it all as taper (commit 002118e: all 75 shapes of
``clk_feed_1_out``, and the one straight M6 run of ``cfg_clk_feed_1_out``).
The tree was then balanced on wires of half the resistance that they were
routed with: the feed stage took 73.6 ps per 169.4 um routed (37.0 ps of it
on the wire, against 16.3 ps estimated), and the east end's branch, with the
most trunk stages, came 12 ps later after routing than the western columns
(*Clock record*). A rule of the table's next width, 0.16 um, routed with
36.4 ps of spread over the top's flops; it is not used. The rule is now twice
the spacing at the least width, and the router holds it: in the layout of
commit c55025f, 1.0 um of the trunks' 1,356 um of path wire is written as
taper, all at pins. On extracted wires at SS the trunk's stages take:

.. list-table:: Routed trunk stages at SS, commit c55025f (cell and wire, driver input to next trunk input)
   :header-rows: 1

   * - Stage
     - Length (um)
     - Delay (ps)
     - ps per 100 um
   * - ``clk`` feed, ``clk_feed_1`` to ``clk_feed``
     - 169.6
     - 69.0 (34.7 cell, 34.3 wire)
     - 40.7
   * - ``cfg_clk`` feed, straight on M6
     - 169.4
     - 56.4 (30.0 cell, 26.4 wire)
     - 33.3
   * - east end, ``clk_east_1`` to ``clk_east_2`` (one builder buffer between)
     - 169.3
     - 74.2
     - 43.9
   * - ``clk_pair_east`` to the column taps
     - 85.7
     - 46.0
     - 53.7
   * - ``clk_pair_west`` to the column taps
     - 85.5
     - 39.9
     - 46.6
   * - ``clk_east_2`` to the east end's tap
     - 87.7
     - 41.6
     - 47.4

The derivation gives 29 ps per 100 um at double width and 37 at single
width. The single-width trunk's long stages come within 10% of the latter
(``cfg_clk``'s feed under it, ``clk``'s 10% over), and the 86 um branches,
short of the curve's flat part, take 46 to 54 ps per 100 um. ``clk``'s centre
line (y = 79.92 um) lies on one of the spine's M6 power pairs, so its feed
still jogs between M6 and M7 (59 pieces), where ``cfg_clk``'s, 4.32 um north
between two pairs, runs straight; the feed is common to every tap and adds
latency, not skew.

The tree builder grows the trees below the taps and balances them, with the
insertion delay of the slice's timing view counted at each slice pin. It gets
a skew bound of 15 ps against the 30 ps target, since routing moved the gated
branches by up to 13 ps after the tree was built, and nine buffer sizes
(``BUFx3`` to ``BUFx12f``): with four (``BUFx4``, ``BUFx6f``, ``BUFx8``,
``BUFx12f``) one size step moved a routed leaf by 14 to 19 ps, and the
builder reported 17.8 ps of its own skew, against 14.0 ps with nine. It still
adds a few buffers on the trunk's branches where the sinks behind a tap call
for them. Each
lockup latch then moves to the nearest leaf net of free-running flops on its
own clock, because the builder left it on a leaf of its own, up to 25 ps
ahead of the flops. The clock stage's tap report gives the slices' arrival
at their clock pins alone. The slice's own insertion is read from the routed
slice by the final checks, which add it to each copy (*Layout checks*).

Top scan chains
~~~~~~~~~~~~~~~

Every register of the top except the synchronizers' first stages is a scan
flop, 11,893 in all, 90 of them on ``cfg_clk``. They are stitched into six
chains after global placement, in strips of equal count from west to east.
The flops behind one clock gate follow each other, the gates taken by their
distance from the scan input, and each group runs as a serpentine of 2.7 um
columns. Ordered by place alone, the W skid's gated entries left 1,500
scan inputs that missed hold after the tree; grouped by gate, the hold misses
after the tree fell from 6,991 to 2,558. The ``cfg_clk`` flops end the chain
whose strip holds them, behind a ``DLLx1`` lockup latch open while ``clk`` is
low, and no chain ends on a synchronizer.

.. list-table:: Top scan chains
   :header-rows: 1

   * - Chain
     - Flops
     - Clocks
     - ``scan_out``
   * - 24
     - 1,934
     - ``clk``
     - true
   * - 25, 27 to 29
     - 1,933 each
     - ``clk``
     - inverted
   * - 26
     - 1,933
     - 1,843 on ``clk``, the lockup latch, 90 on ``cfg_clk``
     - inverted

The slice chains hold 1,993 or 1,994 flops each, so the top's are 3% shorter, within
the 10% allowed. ``make scan-chains-top`` traces the chains from the final
DEF into ``scan_chains.txt``, the map handed to test. Which chain takes the
``cfg_clk`` flops follows the placement: chain 24 in release 1.1's layouts,
chain 27 in release 1.2's and chain 26 in release 1.3's. The constraints name that
chain's scan output among those timed on ``cfg_clk``, and the final checks
(scan outputs by clock) hold the list against the traced maps.

Top power grid
~~~~~~~~~~~~~~

.. list-table:: Top grid
   :header-rows: 1

   * - Layer
     - Use
     - Width, pitch (um)
   * - M1, M2
     - rails along the rows of the spine, east end and edge rows
     - 0.018, 0.54
   * - M5
     - straps in the top's cell regions
     - 0.12, 5.4
   * - M6
     - straps in the top's cell regions, one pair in each edge row
     - 0.288, 8.64
   * - M7
     - straps over the whole core, dropping onto the slices' M6 pins
     - 0.544, 2.7
   * - M8
     - straps
     - 1.6, 5.4
   * - M9
     - straps, the top's supply pins, fed at the bumps
     - 1.6, 5.4

The M6 pitch is twice the slice's, because the spine is short of horizontal
tracks and carries few cells. The vias between M6 and M7 get a cut pitch of
0.34 x 0.08 um and those between M8 and M9 one of 0.114 um, since the default
arrays break the cut spacing rules. The grid generator would run the core's
M5 and M6 straps straight across a slice, where an M6 strap shorts to the
slice's own pins, so M5 and M6 are fenced off over the slices and their
channels while the grid is built. Both supply nets then read as fully
connected. The platform gives M8 and M9 no resistance, so the layout
scripts set the extraction rules' figures for them.

The top carries the current of all eight slices. Until release 1.2 that
was about 40 mW each in the slice's own sign-off run, of which 34.2 mW were
its four register files, and with the top's own cells about 3 W/mm\ :sup:`2`
over the strip; the grid below was sized for it. With the register file
clocks gated a slice draws 18.9 mW (13.3 mW in its register files) and the
block 162.6 mW, about half. Each slice
draws its current through the top's M7 onto its own M6 straps, which run
the slice's full width at 1.32 ohm/um. With M7 pairs every 10.8 um the drop
was 3.1% on VDD, most of it where the current left M7 for the slice straps.
With pairs every 5.4 um on M7, M8 and M9 it was 2.06%, and with M7 at 2.7 um
it is 1.48% (VSS 1.34%). No point of a slice strap is then more than
1.35 um from a via. M8 and M9 keep the 5.4 um pitch, at which the widest
strap that keeps the 1.0 um spacing that long M8 and M9 wires need is
1.6 um. M7 power takes 44% of the layer, which the top's few vertical
signal wires over the slices and in the spine can spare: the route has no
violation.

Bumps
~~~~~

The strip is fed through a bump array over the whole die. Every bump is a
16 um pad on a 43.2 um grid, four M9 pitches, so that each pad lies over the
M9 straps of its own net. VDD and VSS alternate in a checkerboard.

.. list-table:: Bump array
   :header-rows: 1

   * - Figure
     - Value
   * - pad
     - 16 x 16 um
   * - grid
     - 43.2 um both ways, 17 columns and 4 rows
   * - first column and row (pad centre)
     - x = 14.04 um, y = 15.12 um
   * - net
     - VDD where column and row add up to an even number, else VSS
   * - bumps
     - 34 VDD, 34 VSS

The sign-off configuration feeds each net at three points, 6 um apart, along
every M9 strap of the net under each of its pads, 306 points a net.
``flow/lightship_axi/bumps.py`` prints them from the layout.

With every slice at the power of its own sign-off run, the worst drop is
10.4 mV (1.48%) on VDD, at the point where ``u_slice0``'s current is drawn,
and 9.4 mV (1.34%) on VSS, within the top's 2% share (the top's whole
sign-off run of release 1.0, *Clean build beside the locked files*).

Layout checks
-------------

The sign-off command judges both levels. What it does not measure, the
project's own scripts judge on the final layouts (``make final-checks``, part
of ``make signoff``), and flat timing covers both levels at once
(``make flat-timing-top``). Each check fails on anything it cannot read, and
each has a bad case in ``tests/cases/final_checks`` that it rejects
(``make final-checks-bad``). The figures below are from the layouts of
commit c55025f (the top with planned bus repeaters and the clock of double
spacing and nine sizes, final DEF ``db03c4cca20b1115``; the slice's of
release 1.0, ``7e0cb6daeb249c98``), as ``make flat-timing-top`` and ``make
final-checks`` gave them (run record *Top: clock skew by cause*).

Flat timing
~~~~~~~~~~~

Both routed netlists are linked, every slice copy gets the slice's own
parasitics under its instance (``read_spef -path``), and each mode is timed in
a session of its own at SS and FF. The top's port constraints count from the
mean clock arrival at the top's own registers, as in the top's run, because
the slices' registers would otherwise move that reference.

.. list-table:: Flat timing, worst slack (ps)
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - func
     - 63.6
     - 20.6
     - 214.5
     - 7.5
   * - mbist
     - 63.6
     - 20.6
     - 214.5
     - 2.4
   * - shift
     - 242.2
     - 20.6
     - 504.1
     - 7.5

Final checks
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Measured
     - State
   * - SLVT share
     - at most 28% of cells
     - slice 0.1%, top 0.7% (228 of 33,163)
     - met
   * - channels between slices
     - at most 12 um
     - 4.536 um, all six; copies R0 and MX as planned
     - met
   * - slice utilization
     - 54% at the floorplan
     - 54.4% at the floorplan, 68.1% routed (cells and macros over core)
     - met
   * - register file paths, func and mbist, SS
     - at least 45 ps of setup slack
     - 492.1 ps worst (``ren_in`` of ``u_collar3``)
     - met
   * - clock-path slew
     - measured where an SDC limits it
     - no SDC sets ``set_max_transition -clock_path``
     - nothing to measure
   * - slice clock skew, SS and FF
     - the tree's 15 ps bound
     - ``clk`` 11.2 ps at SS, 8.8 ps at FF; ``cfg_clk`` under 3 ps
     - met
   * - top clock skew, flops and slice registers
     - 30 ps
     - ``clk`` 23.6 ps at SS, 20.3 ps at FF; ``cfg_clk`` 14.9 and 9.7 ps
     - met, and within the 25 ps target at SS and FF
   * - slice port budgets at every copy, R0 and MX, func and mbist
     - the slice's own budgets
     - worst margins: input setup 86.2 ps, input hold 26.1 ps, output setup
       25.9 ps (``u_slice1``, ``s_axi_rdata[118]``), output hold 19.2 ps
     - met

Clock insertion is reported, not judged: the slice's ``clk`` reaches its
registers 224.6 ps after its pin at SS and 133.2 ps at FF, and the top's
registers and the slices' registers are clocked on the mean 580.3 and
584.5 ps after the top's clock pin at SS, 361.1 and 371.3 ps at FF. Each
side's margin on each budget group is in *lightship-axi port budgets*.

Clock record
~~~~~~~~~~~~

The top's skew came out between 27.1 and 38.1 ps at SS over the builds of
the closure work, each with a slice and a top synthesized and placed anew
(*Top: clock by equal paths, hold on routed wires, budgets with the clock's
variation*), and at 29.9 ps in the layout of commit 002118e. The clock
stage, the global route and the routing each write the late arrival of
``clk`` at the top's flops by clock-gate group (``6_tree_clock.rpt``,
``7_global_route_clock.rpt``, ``8_route_clock.rpt``), as does the routed
change order that release 1.2 added (``8_eco_clock.rpt``); the final checks
add the slices' registers.

.. list-table:: The top's ``clk`` flops at SS by stage (ps; the skew of the final checks counts the slices' registers too)
   :header-rows: 1

   * - Stage
     - 002118e
     - c55025f
   * - after the tree (placement estimates)
     - 577.3 to 612.8
     - 583.5 to 607.1
   * - after global route
     - 592.5 to 633.0
     - 589.7 to 621.6
   * - routed (extracted wires)
     - 592.2 to 622.1
     - 567.6 to 591.2
   * - slices' registers, routed (pin plus the slice's 224.6 ps)
     - 597.6 to 620.9
     - 582.5 to 587.9
   * - skew, flops and slices' registers, SS / FF
     - 29.9 / 22.7
     - 23.6 / 20.3

On 002118e, from tree to routing, the west column's groups (station 0 and
the slices of column 0 at their pins) drifted 9 to 10 ps later, and the
groups behind the W skid's and the arbiters' gates in the east end 27 to 29
ps later. Taken stage by stage on the clock's own cells and nets, the taps'
outputs drifted +13.3 ps (columns 0 and 1), +19.2 ps (columns 2 and 3) and
+25.1 ps (the east end), and the difference lay on the trunk's own nets: the
routed wire of ``clk_east_1_out`` (95 um) took 14.6 ps against 6.9 ps
estimated, ``clk_pair_east_out`` 11.7 against 7.3 and ``clk_east_2_out`` 9.8
against 6.1, while a net of the builder's of like length beside them
(``clknet_0_clk_east_1_out``, 100 um) took 9.8 against 10.6. Extracted,
``clk_east_1_out`` had 1,318 Ohm and 19.8 fF, the builder's net 1,365 Ohm and
14.1 fF: the trunk's wire had a single-width wire's resistance, where the
tree had been balanced on the rule's double width (*Clock trunks*). The east
end's branch has the most trunk stages, so it gained the most.

Two changes went into the flow (commit c55025f). The trunk's rule doubles
the spacing alone, so that the estimate and the routed wire are of one width:
the trunk's routed wires then lay within 1.2 ps of their estimates, the feed
aside (34.2 against 28.3 ps, shared by every tap), and the spread over flops
and slices' registers fell to 27.4 ps. And the tree builder chooses from nine
buffer sizes instead of four, which left 23.5 ps. With the trunk's new
timing the master port's paths into the W skid's clock gates came out at
+33.2 ps routed (+41.0 before), so the repair after the tree aims at 45 ps
of setup; the routed top then reads +59.3 ps of setup and 23.6 ps of skew.

From tree to routing every group now comes earlier: the arbiters by 5.9 to
6.7 ps, station 2 by 6.0, the east end's gate group ``g_east`` by 6.3,
the flops without a gate by 9.1, the W
output, the return path and station 1 by 10.8 to 12.6, station 0 by 16.0 and
the slices' pins by 13.2. The trunk's cells run 1 to 3 ps a stage faster on
routed wires than on estimated ones, so the drift grows with the stages on a
path. The spread it leaves is within the 25 ps target at SS and FF; it is
not corrected further. What was tried, each from the placed database:

.. list-table:: Clock trials, top ``clk`` on routed wires (SS)
   :header-rows: 1

   * - Trial
     - Spread of flops, and with the slices' registers (ps)
     - Kept
   * - 002118e: rule of double width and spacing, four sizes, builder bound 15 ps
     - 29.9, 29.9
     - no
   * - rule of double spacing alone
     - 25.7, 27.4
     - yes
   * - rule of 0.16 um width (the width table's next) and double spacing
     - 36.4 (global route 57.0)
     - no
   * - double spacing, and the builder's wire values set to the routed ones
       (13.65 Ohm/um, 0.140 fF/um)
     - 25.7, 27.4: the same tree
     - no effect
   * - double spacing and nine buffer sizes
     - 23.5, 23.5
     - yes
   * - the same, repair after the tree aiming at 45 ps of setup (c55025f)
     - 23.6, 23.6
     - yes
   * - routed ECO on the double-spacing layout: one size step on each leaf
       buffer within 3 ps of either end, four sizes
     - 34.5 (leaves moved 14 to 19 ps a step)
     - no
   * - earlier, on 002118e: ``clk``'s trunk off the power pair
     - 28.8, 28.8
     - no
   * - earlier, on 002118e: builder bound 0 ps (no skew on purpose)
     - 44.9
     - no
   * - earlier, on 002118e: builder bound 5 or 8 ps, or no useful skew
     - 29.9, the same tree
     - no
   * - earlier, on 002118e: routed ECO sizing leaf buffers whose sinks lie
       over 6 or 8 ps from the median, three rounds
     - 32.6 to 37.0
     - no
   * - earlier, on 002118e: the router's own evening out of the tree
     - 32.8 routed; it counts the slices' pins without their insertion
       (228 ps of skew by its count)
     - no


Release 1.2 moved the slice's clock. Its tree came out with 190 ps of
insertion in the slow view against 205 ps before, so the top's tree put the
slices' pins later, and the builder rebuffered the trunk's branches to do so.
On that first top (no other change) the skew over flops and slices'
registers read 33.5 ps at SS. By tap, the routed registers of the western
columns came out 15 to 20 ps ahead of column 3's and the east end's, as they
had on release 1.1's layout, though the builder had left every tap's mean
within 2 ps of the others:

.. list-table:: Top ``clk`` registers at SS by tap, routed (ps: least, mean, latest; slices' registers are the pin plus the slice's 205.2 ps)
   :header-rows: 1

   * - Tap
     - Release 1.1
     - 1.2, no tap delay
     - 1.2, taps 0 and 1 delayed, repair to 70 ps
     - 1.2, and the routed change order (tap 2 a ``BUFx10``)
   * - 0 (151 registers in 1.2)
     - 571.6, 575.2, 579.8
     - 592.4, 594.2, 598.4
     - 603.2, 604.9, 609.0
     - 603.2, 604.9, 609.0
   * - 1 (599)
     - 567.6, 576.9, 581.1
     - 588.5, 599.9, 602.9
     - 599.6, 610.8, 614.1
     - 599.6, 610.8, 614.1
   * - 2 (943)
     - 575.4, 581.8, 587.6
     - 597.2, 605.1, 610.3
     - 590.4, 598.6, 604.3
     - 599.1, 607.3, 613.0
   * - 3 (4,732)
     - 571.8, 584.8, 591.2
     - 606.7, 613.7, 621.6
     - 599.3, 606.6, 614.3
     - 599.3, 606.6, 614.3
   * - east end (5,083)
     - 570.0, 576.5, 582.4
     - 600.7, 608.3, 618.1
     - 594.6, 602.8, 610.9
     - 594.6, 602.8, 610.9
   * - slices, columns 0 to 3
     - 582.5 to 587.9
     - 588.5, 589.7, 592.4, 608.2
     - 599.5, 601.2, 587.4, 601.5
     - 599.5, 601.2, 594.7, 601.5

A buffer behind the taps of columns 0 and 1 (``clock_tap_delays``) now
moves their whole trees, slices included, about 16 ps later after the tree
is built. The routed means of a tap still move by up to 9 ps from one
layout to the next (tap 2 read 605.1 ps with no delay in one layout and
596.4 ps in another), which is why column 2, left alone, is now the
earliest. The repair after the tree aims at 70 ps, because the delayed
western taps took 16 ps from the paths into the W skid's gates, which ended
at +44 ps with the 45 ps target.

.. list-table:: Clock trials of release 1.2, top ``clk`` skew on routed wires (SS / FF)
   :header-rows: 1

   * - Trial
     - Skew (ps)
     - Setup at the flow's last stage (ps)
     - Kept
   * - the new slice views alone
     - 33.5 / 17.3
     - +70.1
     - no
   * - trunk nets kept from the builder (``set_dont_touch``)
     - 55.9 / 43.2
     - +57.9
     - no
   * - taps 0, 1 and 2 delayed
     - 28.0 / 26.6
     - +35.3
     - no
   * - taps 0 and 1 delayed
     - 29.5 / 19.2
     - +44.0
     - no
   * - the same, builder bound 10 ps
     - 29.5 / 19.2, the same tree
     - +44.0
     - no
   * - taps 0 and 1 delayed, repair after the tree to 70 ps
     - 27.0 / 18.4
     - +75.4
     - yes
   * - the same, then the routed change order: ``clk_tap_2`` from
       ``BUFx12f`` to ``BUFx10`` (ef29827)
     - 19.7 / 20.2
     - +75.4
     - yes
   * - the layout of 765397f (``scan_out[27]`` timed on ``cfg_clk``): the
       change order took ``clk_tap_2`` to ``BUFx8`` and ``clk_tap_east`` to
       ``BUFx10``
     - 18.1 / 17.8 (29.6 at SS as routed)
     - see the release record
     - yes

With the delays alone the skew was within the check's 30 ps and 2.0 ps
over the 25 ps that release 1.1 held at SS. What was left is the builder's
spread within a tap (14 to 16 ps) and the layout-to-layout move of each
tap's routed mean, which a delay fixed before routing cannot follow, so the
top's flow now ends with a routed change order (stage ``8_eco``,
``flow/lightship_axi/clock_eco.tcl``). It measures the late arrivals below
the cell that drives each tap's tree (the delay where there is one, else
the tap buffer) on the routed wires, one corner a session, for each of the
nine clock buffer sizes, and counts each slice's registers at its clock pin
plus the slice's own mean insertion from the slice's clock report at that
corner. It keeps the sizes that give the least of the larger SS and FF
spread, with the fewest changed cells among choices within 0.1 ps, and only
for a gain of 1 ps or more; the router then places the resized cell,
routes its nets and repairs hold on the extracted wires. A size changes the
arrivals below its own driver alone, so the taps are measured apart and
every combination is scored. On this layout it predicted 20.0 ps and chose
one change: tap 2, the earliest with its slices at 587.4 ps, from
``BUFx12f`` to ``BUFx10``, which moved its registers 8.7 ps and its slices
7.3 ps later at SS. The final checks then read 19.7 ps at SS and 20.2 ps at
FF, where the latest register is now tap 2's (388.8 ps) and the earliest
the east end's (368.7 ps). The other taps' arrivals did not move.

The next layout, of commit 765397f, differs only in the output budgets of
two scan ports, yet its routed spread before the change order was 29.6 ps
at SS, which shows again how far a tap's routed mean moves between layouts.
The change order predicted 18.1 ps with two changes, ``clk_tap_2`` to
``BUFx8`` and ``clk_tap_east`` to ``BUFx10``, and the final checks read
18.1 ps at SS and 17.8 ps at FF.
