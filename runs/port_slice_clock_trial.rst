Slice: clock tree trial
=======================

With placement met, we built the clock tree on the placed slice
(``make clock-slice``) to see the latency that the top must balance against
and the cost of hold. The tree uses LVT buffers, M5 wire figures for the clock
and a skew bound of 30 ps. After the tree the SDC is read again with
``clock_tree_built`` set, so the port budgets count from the mean arrival.

The tree of ``clk`` has 184 to 210 ps of latency at SS with 26 ps of skew and
a largest slew of 39 ps at a register; ``cfg_clk`` has 64 to 65 ps. Hold
repair ran in two passes, on 5 and then 1,082 failing endpoints, and added 8
and 2,612 buffers. The router's lines are in
``tools/logs/port_slice_clock_trial.txt``. Figures are from run 3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - After tree and repair
   * - setup WNS at SS (ps)
     - 195.3
     - 177.3
   * - hold WNS at FF (ps)
     - -12.8 (ideal clocks)
     - 5.4
   * - cells
     - 17,075
     - 20,049
   * - cell area (um\ :sup:`2`)
     - 3,235
     - 3,550

Hold repair added 2,620 buffers in all, 15% more cells. On the run 1
placement, before repair, 772 of the 1,024 failing endpoints started at input
ports (worst -31.5 ps) and 252 at registers (worst -17.5 ps). The inputs carry
a minimum delay of 0 from the mean arrival, and their registers sit behind
clock gates whose branches arrive up to 20 ps after the mean, so each input
needs that lateness, the hold time and 8 ps of uncertainty.

The slice's timing views (``make abstract-slice``) are written from this
database, one corner a session, so they carry the tree's insertion delay for
the top to balance against.

Not decided yet: whether the spine-side minimum delays can rise to what a
station guarantees, or the gated branches be balanced closer to the mean. Both
change a budget the top shares, so they wait for the top's first clock tree.
The tree was not routed, and the clock slew was not limited by the SDC.
