Top: planned bus repeaters
==========================

Release 1.0.1's top carried 22,961 timing and electrical repair cells, most
of them ``BUFx2`` and ``BUFx3`` on the spine's buses. The stage logs show
where they came from: timing-driven global placement added 17,896 (its own
repair, "delta area +54.30%"), and the repair at global route added 5,198
more, 4,895 nets of them for the router's crosstalk cures at the slices'
edges ("nets into or over blocks that need sharper edges"), which no limit of
the project asks for. Neither was needed for the period.

Changes (commits a9cf14a, ff5dbd1, f75fa64, 002118e):

- Global placement keeps the netlist as it is (``-keep_resize_below_overflow
  0``), and the top's sessions turn the crosstalk cures off (router hook).
- A new stage, ``3_repeaters``, puts in the bus plan's repeaters (floorplan
  note, Spine buses): weak drivers of long bus nets sized to drive 4, launch
  repeaters beside slice pins and unsized gates, and a ``BUFx4f`` every 130 um
  at most along each bus in the spine's rows, the buses held to M4 to M7. The
  stock repair runs after it.
- The routed repair keeps the delay cells (``HB*``) barred, so none serves as
  a slew buffer.
- The clock stage, global route and routing write the clock's arrivals by
  gate group.

The RTL (615c0ba), the testbench and the slice's layout (final DEF
``7e0cb6daeb249c98``) are unchanged. The figures below were read from the
working build of 002118e (final DEF ``107ef1417fa4922c``) by ``make
handoff``, ``make flat-timing-top``, ``make final-checks``, ``make
bus-nets-top`` and ``signoff run signoff/lightship_axi.toml --only
placement,power --record``; 1.0.1's from its release build (run record
*Release 1.0.1*). The cell and power classes come from
``scripts/cell_classes.py`` and ``scripts/power_classes.py`` on each final DEF
and the sign-off power run's table of instances (TT, the workload run).

.. list-table:: The top's routed cells by class
   :header-rows: 1

   * - Class
     - 1.0.1
     - 002118e
   * - synthesized logic
     - 21,536
     - 21,598
   * - planned repeaters
     - 0
     - 2,898
   * - timing and electrical repair (stock)
     - 22,961
     - 931
   * - hold repair
     - 1,933
     - 2,557
   * - port buffers
     - 3,978
     - 4,059
   * - clock tree
     - 1,385
     - 1,341
   * - scan lockup latch
     - 1
     - 1
   * - all but taps, fill and the slices
     - 51,794
     - 33,385

.. list-table:: The top's own power by class, mW (slices aside)
   :header-rows: 1

   * - Class
     - 1.0.1
     - 002118e
   * - synthesized logic
     - 5.391
     - 6.074
   * - planned repeaters
     - 0
     - 1.824
   * - timing and electrical repair
     - 3.753
     - 0.326
   * - hold repair
     - 0.059
     - 0.237
   * - clock tree
     - 2.851
     - 2.861
   * - port buffers
     - 0.263
     - 0.371
   * - the top's own
     - 12.317
     - 11.694

The logic's power rose by 0.68 mW, where 2,382 bus drivers are now larger
cells (their share was not measured apart). The top's own power fell by
0.62 mW (5%), and the whole block's, with each slice at its own run's
39.79 mW, from 330.63 to 330.01 mW. Hold cells rose from 1,933 to 2,557;
the routed repair now has no delay cells to use.

.. list-table:: Area and timing
   :header-rows: 1

   * - Figure
     - 1.0.1
     - 002118e
   * - the top's cell area (sign-off ``placement``)
     - 7,889.1 um\ :sup:`2`
     - 6,473.1 um\ :sup:`2`
   * - setup at the top, SS (router's final report)
     - +41.6 ps
     - +41.0 ps
   * - hold at the top, FF (router's final report)
     - +10.2 ps
     - +6.5 ps
   * - flat setup, SS (func, mbist)
     - +40.1 ps
     - +39.4 ps
   * - flat hold, FF (func / mbist)
     - +7.5 / +2.4 ps
     - +6.5 / +2.4 ps
   * - top ``clk`` skew, SS / FF
     - 30.0 / 23.7 ps
     - 29.9 / 22.7 ps
   * - slice budgets, worst margins: input setup, input hold, output setup,
       output hold
     - 74.8, 28.2, 36.8, 17.8 ps
     - 64.9, 26.3, 5.7, 17.1 ps
   * - routed wire
     - 885,675 um
     - 890,297 um
   * - detailed route violations
     - 0
     - 0

The worst setup endpoints are in the W output and scheduler
(``u_w_output.aw_ahead[5]``, +41.0 ps), as before. From ``make
bus-nets-top``::

  repeaters 2898 nets 5189
  slew 216.43 bus_repeater_75/A        (SS)
  setup 97.30                          (SS)
  hold 28.84                           (FF)

Run with the release bars
-------------------------

Commit 118b011 (the layout commits above and the renewed record) was cloned
beside the locked files and ``make signoff SIGNOFF_ARGS=--release`` ran there
from nothing, in 187 minutes. The final DEFs came out as in the working build
(top ``107ef1417fa4922c``, slice ``7e0cb6daeb249c98``). From the run's log::

  SIGNOFF PASS port_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  slack        63 of 63 items passed, 2974 s
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS lightship_axi: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  scan shift: 2500 shifts, 3 of 3 chains pass
  bist gate: BIST_CYCLES 1289, 31 of 32 macros pass ... stuck macro 5:2 fails alone, as it must
  82 passed, 0 failed                  (four-state reset check)
  top clk SS skew (11508 flops, 8 slices)   29.9 ps    at most 30 ps (clock_max_skew)   ok

The top's sign-off figures against release 1.0.1's:

.. list-table:: The top's sign-off, release bars
   :header-rows: 1

   * - Figure
     - 1.0.1 (0a954ce)
     - 118b011
   * - setup slack, SS (func and mbist)
     - +43.1 ps
     - +43.2 ps
   * - hold slack, FF (every mode)
     - +9.7 ps
     - +1.5 ps
   * - power (slices at their own run's 39.79 mW)
     - 330.63 mW
     - 330.01 mW
   * - cell area
     - 7,889.1 um\ :sup:`2`
     - 6,473.1 um\ :sup:`2`
   * - wire length
     - 885,676 um
     - 890,298 um
   * - static IR drop, VDD
     - 1.48%
     - 1.48%

The top's worst hold is on the request bus from station 2 to the AW
arbiter's queue entries (``u_station2.g_slot[0].aw_data[43]`` to
``u_aw_arbiter.g_queue[0]...entry_data[43]``, +1.5 ps at FF), a path with no
planned repeater; the router's own final report read +6.5 ps there, and the
routed repair aims at a margin of 5 ps. Flat timing, the final checks and
the hand-off views' checks gave the working build's figures above.

Open and unchecked:

- The top's ``clk`` skew is 29.9 ps at SS, not the 25 ps aimed at. Trials on
  this layout and the groups that drift are in the floorplan note (Clock
  trunks).
- The trunk's double-width rule is written as taper over all of its wire,
  and ``clk``'s trunk jogs around an M6 power pair (floorplan note).
- The output setup margin at ``u_slice7``'s ``s_axi_rdata[125]`` fell from
  36.8 to 5.7 ps; the cause was not looked into.
- Findings DR-21 (stage length counts neither height nor branches) and DR-25
  (repeater moves not reported) are open (*lightship-axi design review*).
- The record's setup and hold slack were not written again: the run with the
  release bars compared them within the 2% of the period (hold moved from
  +9.7 to +1.5 ps). The top's hold is thinner than 1.0.1's.
