Bench: single-port read rate
============================

The ``roundtrip`` run measured one port's 4-beat reads at 13.941 GB/s (0.79
of a beat a cycle) against 17.602 GB/s for writes, and the ``singlebeat`` run
0.780 read requests a cycle from four ports against 1.000 for writes. The
plan says one port holds full rate and four ports give one address a cycle.

A trace of port 0 in the simulator showed that the design ran at full rate:
the master port's R channel carried a beat in every cycle from cycle 328 to
1127, and its AR channel took one request a cycle from 306 to 1505. Both
reads were the first step of their runs, and their measurement windows
opened 150 and 100 cycles after the commands were queued, while ARREADY was
still low for the configuration refresh after reset (cycles 75 to 300, within
the specification's 400). The windows have a fixed length, so the closed
cycles counted against the rate. The writes came later, on open ports.

Both measurements now wait until the refresh bound (400 cycles after the core
leaves reset) has passed. No RTL changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``roundtrip_read_gbytes_per_s``
     - 13.941
     - 17.602
   * - ``singlebeat_read_requests_per_cycle``
     - 0.780
     - 1.000

All twelve runs pass before and after, and every other figure is unchanged.
The slice's recorded bench figures were renewed with a bench-only recording
run. The credit loop, three credits in a loop of 10, 8, 6 and 4 cycles for
columns 0 to 3, gives single-beat rates of 0.30 to 0.75 a port, so four ports
are not limited by credits.
