lightship-axi design review
===========================

The plan was reviewed twice before design work, each time by people with no
part in it who had only the requirements and the plan. They worked concrete
cases through it and reported only faults that they could show. The table
keeps each finding, the fix that went into the plan or the reason for none,
and the test or run that covers it. Bench runs are named by their ``+test``
value (see *lightship-axi verification*).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A 16-beat INCR write at line offset 0x20 splits into 2, 4, 4, 4 and 2
       beats. With the stored WLAST only on beat 15 the NoC would merge
       subbursts or wait forever.
     - high
     - WLAST on the spine comes from the released beat count; the stored
       WLAST feeds the stall monitor and an assertion.
     - ``bursts`` run: unaligned long writes, WLAST checked per AW at the
       master port by a bench assertion
   * - DR-02
     - The read buffer takes three cycles from pointer to output register and
       RREADY is registered. A two-entry output stage gives 2 beats in 3
       cycles and loses a beat when RREADY falls with four in flight.
     - high
     - Four-entry output stage, reads issued against a count of free entries
       that includes reads in flight.
     - ``workload`` run (full-rate reads); ``stalls`` run (random RREADY
       stalls, every beat scoreboarded)
   * - DR-03
     - With eight entries and the block's own pipeline an entry's life
       exceeds 32 cycles at any real NoC latency, so one port reaches only 65
       to 80% of full rate.
     - medium
     - The 32-cycle round trip is the entry's life at the slice; W release
       starts in the AW grant cycle. The plan derives the life.
     - ``roundtrip`` run, printing the rate at a NoC latency that gives a
       32-cycle entry life: 17.6 GB/s each way
   * - DR-04
     - A 128-byte exclusive split in two gets OKAY for one half and EXOKAY for
       the other, and memory is half written.
     - high
     - Exclusive bursts are never split: one entry, all beats reserved, W
       buffered whole before AW leaves.
     - message model (exclusive burst); ``bursts`` run (exclusive reads and
       writes of 1 to 16 beats)
   * - DR-05
     - BREADY held low for 200 cycles while single-beat writes complete: a
       two-entry B skid overflows and the third B is lost.
     - medium
     - A write burst's final entry is freed only when its merged B is
       accepted; the top never stalls B.
     - ``stalls`` run (200-cycle BREADY stalls, back-to-back single-beat
       writes, every B scoreboarded)
   * - DR-06
     - ``rst_n`` alone resets the core copy of the configuration while the
       ring keeps the old values, or the reverse, and a pending handshake is
       lost.
     - medium
     - Ring-side registers are the master copy; at the end of either reset
       the node re-sends every register and READY stays low until loaded.
     - ``resets`` run (core reset alone and ring reset alone in mid-traffic,
       with regulation programmed, then readback and enforcement)
   * - DR-07
     - A synchronous reset reaches the slice's READY registers only after the
       synchronizer and three stations, so handshakes complete and are then
       dropped; a sub-cycle pulse can be missed.
     - medium
     - Synchronizer with asynchronous assertion; the whole core domain enters
       and leaves reset in one cycle; minimum lengths stated.
     - ``resets`` run (minimum length, alone and together, random points in
       traffic, each cycle of a ring-to-core transfer, access in the first
       cycle after)
   * - DR-08
     - About 120 ``cfg_clk`` flops against about 4,500 ``clk`` flops per
       slice: chains that never mix clocks cannot be balanced within 10%.
     - high
     - A chain may change once, at its end, from ``clk`` to ``cfg_clk``
       through a DLLx1 lockup latch.
     - ``make scan-shift``: every chain flushed on the laid-out netlists
       (30 of 30 pass) and the chain-length report (5.1% apart)
   * - DR-09
     - During scan shift the flops driving the macros' enables hold random
       values, and reads and writes of one address collide.
     - medium
     - The collar holds both macro enables low while ``test_mode`` is high.
     - macro model assertion (same-address read and write); ``make
       scan-shift`` with the macro models present, checking that no macro
       enable leaves 0
   * - DR-10
     - The top needs a buffer per switching port, station, queue and skid
       flops: about 20,000 cells, not 16,000. One address a cycle from one
       port is impossible with three credits in a ten-cycle loop.
     - medium
     - Top size measured at first synthesis; queue depth three per port and
       direction; throughput claim restated.
     - first synthesis cell counts per level in the runs; ``singlebeat`` run
       (single-beat bursts from four ports): 1.0 read and 1.0 write
       requests per cycle
   * - DR-11
     - About 1,530 signals cross the spine near the east end; a 50 um spine
       has 1,370 tracks on M4 and M6, and the top's cells need M2.
     - medium
     - Spine planned at about 70 um and sized from the first top global
       route; the top's cell regions get rails and M5 and M6 straps.
     - top global route with overflow and congestion map in the runs
       (*Top: first placements*, *Top: scan, clock trunks and the first
       route*); the routed top ended with a 66.96 um spine and no DRC
       violations

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - A write burst of more subbursts than table entries (an aligned 64-beat
       write makes 16) deadlocks if every entry waits for the merged B, and
       long bursts lose rate.
     - high
     - Every non-final entry is freed by its own B, its response carried into
       the burst's next entry or the splitter's register; only the final
       entry waits for the merged B.
     - message model (three subbursts, two entries); ``bursts`` run (64-beat
       and 256-beat writes)
   * - DR-13
     - A 16-beat exclusive write released without room in the W skid loses
       beats when WREADY falls; waiting for 16 free entries in a 15-entry
       skid blocks every port.
     - high
     - The skid holds the release latency plus 16 beats, and a subburst is
       released only when the skid has room for all its beats, counting those
       in flight.
     - pipeline model; ``stalls`` run (master WREADY stalls during a 16-beat
       narrow exclusive write)
   * - DR-14
     - After a core reset in mid-traffic, responses the NoC returns for old
       requests match new requests with the same ID.
     - medium
     - ``rst_n`` must be asserted together with the NoC port's and the
       masters' resets; stated in the interface and integration notes.
     - ``resets`` run, with the NoC model and masters reset with ``rst_n``
   * - DR-15
     - The top's IR-drop limits carry no current for the slices, so each
       level could pass alone while the sum exceeds 3%.
     - medium
     - No change: the sign-off command loads each hardened copy with the
       power of the block's own sign-off run by default. The plan states the
       split and the loading.
     - the top's IR-drop analysis of the routed top, with every slice loaded
       by its own run's power: VDD read 3.10% against the 2% budget on the
       first grid, and 1.48% once M7 carried a pair every 2.7 um
       (*lightship-axi floorplan*, Top power grid)

After the RTL freeze
--------------------

Findings from the sign-off reports after the RTL freeze are kept in the same
form.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - ``ar_req_valid`` and ``aw_req_valid`` of slices 3 and 7 have no
       station. They reach the east end's request queues, where a request
       arriving at an empty queue passes straight into the round robin, and
       run through about ten gates to the arbiter's priority register. The
       slice's output budget for these pins is 200 ps, and the routed top
       spends about 700 ps, so output setup at ``u_slice3`` is -507.5 ps
       (func, SS, ``make final-checks`` on a6b4e23). One abstract serves all
       eight copies.
     - medium
     - The eastern column's AR and AW requests are registered at the east
       end before the queues, valid and data, the data behind a clock gate
       enabled by valid as in a station. The column's AR and AW latency goes
       from 5 to 6 cycles.
     - the sign-off bench on f6e704a (the commands of ``make bench``)
       passes every run, with AR and AW at 8 cycles at worst and 17.602 GB/s
       each way in ``workload``; the four-state reset check (``make
       xcheck``) passes 82 of 82. In the synthesized top these pins reach
       only the new registers, the valid bits through their reset gate, and
       the clock gates. The budget itself waits for a new top layout and
       ``make final-checks``.
   * - DR-17
     - STALL_LIMIT is lowered to 1 while a burst has already stalled three
       cycles under a limit of 5. The stall monitor compared the burst's stall
       count for equality with the limit, so the count never equals it again
       and the burst is never flagged, though its stall cycles exceed the
       limit (``make sva-limit``, the protocol checkers' directed case).
     - low
     - The monitor flags a burst once its count is at or above the limit,
       still once a burst (615c0ba).
     - ``make sva-limit`` passes on 615c0ba; the sign-off bench passes every
       run at both levels and every checker run of ``make sva`` passes.
