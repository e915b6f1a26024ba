First synthesis and the table size
==================================

The plan asked for the cell counts of both levels at the first synthesis and
for ``OUTSTANDING`` to be set within 4 to 16 so that the slice comes nearest
its estimate of about 25,000 cells.

Slice counts were taken from quick synthesis runs at the SS corner with the
LVT libraries and the SRAM view, with the port_slice RTL of commit
"Add the slice datapath" (the sweep of ``OUTSTANDING`` was run a few edits
before that commit). The top was synthesized with the slice as a black box,
before any port buffers.

.. list-table::
   :header-rows: 1

   * - Level
     - ``OUTSTANDING``
     - Cells
     - Registers
     - Estimate
   * - slice
     - 4
     - 12,498
     - 5,004
     - 25,000
   * - slice
     - 8
     - 13,453
     - 5,239
     - 25,000
   * - slice
     - 16
     - 15,874
     - 5,902
     - 25,000
   * - top
     - (slice as black box)
     - 22,266
     - 11,319
     - 16,000 (plan), 20,000 (review)

The slice's flow synthesis at ``OUTSTANDING`` = 8 gave 13,576 cells with
5,307 registers and 3,261 um\ :sup:`2` of area.

Decision
--------

We set ``OUTSTANDING`` to 16, the count that comes nearest the estimate. It
also gives each port 64 beats in flight, so full rate holds against a round
trip of up to 64 cycles rather than 32, and it exactly fills the 64-beat read
buffer with 4-beat reservations. The cost is the tables' age links, which
grow with the square of the entry count, and a thinner timing margin in the
tables' ID compares. No logic was added to reach a size, and the slice stays
about 37% below its estimate.

The top is about 40% above the plan's 16,000 cells. The W skid holds 28 beats
(the release latency of 12 cycles plus 16, for unsplit exclusive writes), about
4,060 flops against the 2,200 planned, and the library's flops have only an
inverted output, which adds about 2,750 inverters.
