Slice: CI checks at global placement
====================================

``make ci-flow`` runs synthesis and the slice through global placement, then
holds the placed database to its constraints in each mode, checks the macros
and supplies, proves the netlist equal to the RTL and runs the floorplan
script. Its first runs failed three times, each on the check rather than the
design, and the checks were then shown to fail on bad inputs.

Supply check on unlegalized cells
---------------------------------

The grid check ran on the global placement, where cells are not yet on rows,
and found every cell cut off from its rails (11,240 pieces of VDD with
12,611 cell pins). The router's lines are in
``tools/logs/port_slice_ci_checks.txt``.

The CI now checks the grid as at the floorplan, with the macros' supply pins,
and separately requires a net on every supply pin of every instance. Both
pass. The connection of each cell to its rails needs a legal placement and is
left to sign-off's grid check.

Registers stopped in the BIST mode
----------------------------------

In mbist, 286 registers had no clock and 572 endpoints were reported
unconstrained. They are the slave port's skid and output registers: the slave
interface closes the port while ``mbist_en`` is high, so the case analysis
holds their clock gates off. Sign-off's early run passed its constrained check
on the placed slice in all three modes. The CI check now fails on any unclocked register in func and
on any unconstrained endpoint in every mode, except the data pins of registers
whose clock the mode's case analysis stops.

.. list-table::
   :header-rows: 1

   * - Mode
     - Registers with a stopped clock
     - Other unconstrained endpoints
   * - func
     - 0
     - 0
   * - mbist
     - 286
     - 0
   * - shift
     - 0
     - 0

Cells in the macro halos
------------------------

At global placement 28 to 53 cells per macro overlapped the halo, although
the halo has no rows. A placement blockage over each halo changed that little
(30 to 49), because global placement spreads by density and only legalization
keeps cells on rows. After detailed placement no cell lies in a halo. The
floorplan script now judges the keep-out by rows and blockages at global
placement, and by cells once they are legalized.

.. list-table::
   :header-rows: 1

   * - Cells in a halo
     - Global placement
     - Detailed placement
   * - without blockages
     - 28 to 53
     - 0
   * - with blockages
     - 30 to 49
     - 0

Illegal macros and open supplies
--------------------------------

A scratch copy of the global placement with one register file turned R90 and
moved off the grid, and one tap's VDD pin disconnected, failed the check with
three findings: the macro not upright, the macro off the placement grid, and
the tap's pin without a supply net.

Constraints that match nothing
------------------------------

A scratch SDC with unknown ports, pins, nets, clocks, instances and library
cells, and with filters that keep nothing, gave eight router warnings, which
the pattern in the make include catches; the CI fails on any of them. The
committed SDCs give none in any mode. The floorplan script rejects the bad
floorplan in ``tests/cases/check_floorplan`` with ten misses.
