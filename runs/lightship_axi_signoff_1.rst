Top: first whole sign-off run
=============================

The first whole run of ``signoff run signoff/lightship_axi.toml`` was made on
the routed top of *Top: scan, clock trunks and the first route* (commit
fe11693 with its configuration before the crossing entries). It stopped
after DRC, about 53 minutes in, before the routing, ir, clocks, levels, goals
and record checks had reported, so it gave no verdict. The checks that
reported:

.. code-block:: text

   PASS  lock, size, structure, design, equiv, bench, rtl, coverage
   PASS  gatesim      24 of 24 items passed, 319 s
   FAIL  crossings    2 of 4 items passed, 348 s
   PASS  placement    4 of 4 items passed, 350 s
   PASS  mutants      2 of 2 items passed, 612 s
   PASS  lvs          7 of 7 items passed, 1651 s
   PASS  grid         7 of 7 items passed, 1731 s
   PASS  electrical   19 of 19 items passed, 2421 s
   PASS  slack        63 of 63 items passed, 2426 s
   PASS  macros       7 of 7 items passed, 2606 s
   PASS  power        4 of 4 items passed, 2607 s
         note: each port_slice counts with the 39.59 mW of its own run
   PASS  drc          3 of 3 items passed, 3203 s
         note: the deck ran on 231 of the die's 1152 windows

Crossings failed on 35 unlisted crossings. Nine were the scan outputs, which
the constraints now time from the clock of each chain's last flop; the
other 26, the reset synchronizers and the ring top node's handshakes and
status word, are now listed. A run with ``--only crossings`` then passed
(8 of 10 items, the other two being the pending rows it closed).

The static drop was run on its own: VDD reads 21.7 mV (3.10%) at the centre of
``u_slice0`` against the top's 2% share, so it stays pending. Flat timing of
both levels (``make flat-timing-top``) passes in shift and misses hold by
2.3 ps at FF in func and mbist.

Not run to a verdict: routing, ir, clocks, levels, goals and record at the
top. A run of those checks alone was started afterwards; its result, if any,
is in the run table.
