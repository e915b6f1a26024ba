Top: clock by equal paths, hold on routed wires, budgets with the clock's variation
====================================================================================

The whole runs of a6b4e23 passed sign-off at both levels, but the project's
own final checks missed the slice port budgets at every copy and the clock
skew bounds, and the top carried 20,442 hold buffers. We rebuilt both levels
from the clock stage on (the top from synthesis where its constraints or RTL
changed) in a scratch build, read the final checks (``make final-checks``)
after each run, and kept what each run showed. Runs 1 to 7 below were made on
the working tree between commits 99b22a2 and 0328bfa; run 7 is the design of
commit f6e704a less the stall monitor's comparison of 615c0ba, which leaves
the layout's timing unchanged. The figures of the committed design are those
of the clean-checkout run in *Clean build beside the locked files*.

Causes
------

- **Hold repaired three times on estimates.** The top repaired hold after the
  tree on placement estimates, after global routing on its estimates, and
  again on extracted wires. The clock arrivals moved by up to 45 ps between
  these, every round only added cells, and the last one saw paths with up to
  66 ps of surplus hold slack. On ``s1_axi_wstrb[8]`` seven cells from three
  rounds left 65.7 ps at FF where about 40 ps was needed.
- **Ten picoseconds counted twice.** The slave inputs carried a minimum input
  delay of -10 ps at the die pins for the slice view's missing on-chip
  variation, and the top's repair session added the same 10 ps again as
  hold uncertainty on every slice clock pin.
- **A long unshared clock.** The mean ``clk`` arrival at the top's registers
  was 662.0 ps at SS, most of it the trunk to column 0, and the tree builder
  delayed the eastern taps to match. The port budgets count from the mean
  arrival, so 5% OCV on that latency, which no common path cancels, cost about
  60 ps at each slice boundary in both directions.
- **Budgets without the clock's variation.** The slice's budgets were derived
  from wire and flop delays alone, with no room for that variation: 40 ps on
  the slave side and nothing on the spine side or on hold.
- **The eastern column.** ``ar_req_valid`` and ``aw_req_valid`` of slices 3
  and 7 fed the east end's round robin through about ten gates
  (-507.5 ps against the 200 ps budget).
- **W bus pins.** The slice's ``w_out_*`` pins lie at its west end, beside
  the write FIFO, so the top's W path crosses a slice's width to the station
  merge and its clock gate.

Fixes
-----

- Hold is repaired only on extracted routed wires at both levels (and under
  the shift constraints in the slice), with the kit's HB delay cells allowed.
- The -10 ps at the slave die pins is gone; the repair uncertainty stays.
- ``clk`` and ``cfg_clk`` reach their taps through equal paths: a feed from
  the east pin to a root midway between the outer columns, a branch to each
  column pair, one to each tap, and an east-end branch that leaves the feed at
  the point where its way back east matches a column's path. Trunk nets carry
  a double-width, double-spacing rule on M6 and M7, with repeaters 170 um
  apart (*lightship-axi floorplan*, Clock trunks).
- The lockup latches take a free leaf net of their own clock near them; the
  builder had left each on a leaf of its own, up to 25 ps early.
- The builder gets a 15 ps skew bound against the 30 ps target, since routing
  moved the gated branches by up to 13 ps.
- The slice's budgets carry the top's clock variation
  (*lightship-axi floorplan*, Slice port budgets).
- The eastern column's requests are registered before the queues (an RTL
  change, recorded in the plan's freeze section).

Runs
----

.. list-table:: Top after each run (final layout, extracted; skew and budgets from the final checks)
   :header-rows: 1

   * - Run
     - Change
     - Setup (ps)
     - Hold (ps)
     - Top hold cells
     - Skew SS / FF (ps)
     - Budget misses
   * - a6b4e23
     - whole runs of the last release candidate
     - 4.1
     - 8.2
     - 20,442
     - 71.9 / 33.6
     - every copy; worst -508 ps
   * - 1
     - hold only on routed wires
     - 45.5
     - 5.1
     - 12,649
     - not read
     - not read
   * - 2
     - trunk as equal paths on M6/M7, -10 ps gone
     - 35.8
     - 6.3
     - 8,648
     - 48.8 / 28.7
     - every copy; worst -410 ps
   * - 3
     - slice budgets with the clock's variation
     - 32.2
     - 10.3
     - 1,550
     - not read
     - not read
   * - 4
     - slice hold on routed wires, HB cells at both levels
     - 50.5
     - 10.0
     - 1,570
     - 43.7 / 29.3
     - ``aw_req_valid`` -18 to -59 ps; eastern ``ar_req_valid``
   * - 5
     - request budget 420 ps, lockup latch on a leaf net, builder bound 20 ps
     - 29.6
     - 10.0
     - 1,336
     - 27.7 / 21.7
     - eastern ``ar_req_valid``; ``cfg_out`` hold -0.8 ps
   * - 6
     - eastern request registers, latch on its own clock, ring output hold
     - 39.7
     - 6.3
     - 2,339
     - 33.0 / 24.6
     - ``s_axi_rdata[127]`` of slices 3 and 7, -5.5 ps
   * - 7
     - builder bound 15 ps, slave output budget 470 ps
     - 48.4
     - 8.8
     - 1,693
     - 27.1 / 16.5
     - none

Run 5's latch took a ``cfg_clk`` leaf net, so it was counted under the wrong
clock; run 6 restricted the choice to the latch's own clock. Run 3 moved the
slave inputs' hold into the slice, where the old three rounds of repair left
6,354 hold cells in each copy (3,012 before); run 4 fixed that with the same
routed-only repair as the top.

In run 7 the slice closed with setup +85.1 ps and hold +6.2 ps and 2,963
hold cells (3,012 at a6b4e23), clock skew 13.0 ps at SS and 8.4 ps at FF.
Flat timing (``make flat-timing-top``) met every mode: func setup +48.6 ps
at SS, hold +7.3 ps at FF.

.. list-table:: Top clock, mean arrival at the registers (final checks)
   :header-rows: 1

   * - Run
     - Top flops, SS
     - Slice registers, SS
     - Top flops, FF
     - Slice registers, FF
   * - a6b4e23
     - 662.0 (606.2 to 678.1)
     - 656.2
     - 394.1
     - 400.6
   * - 2
     - 569.7 (529.6 to 578.4)
     - 567.2
     - 353.9
     - 357.1

The top's routed cells by class (``python3 scripts/cell_classes.py`` on the
final DEFs):

.. list-table::
   :header-rows: 1

   * - Class
     - a6b4e23
     - Run 7
   * - synthesized logic
     - 20,956
     - 21,471
   * - hold repair
     - 20,442
     - 1,693
   * - timing and electrical repair
     - 20,591
     - 22,231
   * - port buffers
     - 3,902
     - 3,915
   * - clock tree
     - 1,412
     - 1,372

Worst paths
-----------

In run 7 the top's 20 worst setup endpoints at SS, in func and mbist alike,
start at the master port's inputs (``m_axi_wready``, ``m_axi_awready``,
``m_axi_arready``, ``m_axi_rdata``) and end at the skid buffers' counters and
clock-gate enables and at the R return register, 48.0 to 62.5 ps. They are
held by the master port's 450 ps input budget, which is the specification's,
and by READY's fan-out to the skid control; none has a cause in the layout.
Flat timing's worst five are the same endpoints (48.6 ps).

Not done
--------

- The timing and electrical repair class (22,231 cells) is larger than the
  synthesized logic. Most of it repeats the W and R buses along the spine; it
  was not broken down further.
- The trunk's double-width rule is written as taper over 1,467 um of its
  wire near pins (router warning), so most of the trunk runs at single width.
