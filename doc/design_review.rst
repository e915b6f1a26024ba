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
     - The skid holds the release latency plus 18 beats, and a subburst is
       released only when the skid has room for all its beats, counting those
       in flight.
     - pipeline model; ``stalls`` run (master WREADY stalls during a 16-beat
       narrow exclusive write); ``long_writes`` run (16-beat Non-modifiable
       writes from every port, checked against 17.6 GB/s)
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

Spine bus plan
--------------

The bus plan (*lightship-axi floorplan*, Spine buses) was checked against the
budgets by a review that had only the requirements, the specification and the
plan, and no layout. Its findings are kept in the same form; the measured
figures are from the routed top of commit 002118e (*Top: planned bus
repeaters*).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - The plan counted about 1,300 bus bits at the east end's mouth against
       1,831 derated M4 and M6 tracks. Its own rows add up to about 1,450,
       each column's own W and requests (564 bits) run beside them up to
       1,740 at the mouth, and the M6 power pairs and trunks take about 100
       tracks: 82 to 99% of M4 and M6.
     - high
     - The plan's count corrected. No layout change, since the routed
       layout shows room.
     - global route of 002118e: at most 1,690 nets across the spine at
       x = 490 um (M2 536, M4 830, M6 445), 5 tracks of overflow, closed by
       detailed routing with no violation; sign-off ``drc`` in the release
       run
   * - DR-19
     - Request runs reach about 209 um with the fence and the spine's
       height, not 150, and W runs 252 um to a station and 322 um from
       column 3 into the east end; the plan's 200 and 260 ps are half of what
       the slice budgets' margins show in use (371 of 420, 533 of 600 ps).
     - medium
     - The plan's rows corrected. No fence moved.
     - ``make final-checks`` on 002118e: every copy's output setup margin is
       positive, the least 5.7 ps (``u_slice7``, ``s_axi_rdata[125]``, the
       slave side); request and W margins lie above it
   * - DR-20
     - The segment from station 2 to the arbiters holds the queue bypass,
       the round robin and the grant multiplexer as well as up to 300 um of
       wire: about 815 of 909 ps, not 300.
     - medium
     - The plan's row corrected.
     - the router's final report on 002118e: the five worst setup endpoints
       (+41.0 ps and up, SS) are in the W output and scheduler, not behind
       the arbiters; paths through a planned repeater have at least
       +97.3 ps (``make bus-nets-top``)
   * - DR-21
     - A stage's length is counted along the spine from its driver to its
       farthest sink; branches to slice pins on both spine edges and the
       height between a launch repeater and the chain are left out, so one
       stage can hold 164 to 203 um of wire and a far-end transition near
       260 to 340 ps.
     - medium
     - Open: count the height and the branches in the stage spacing.
     - ``make bus-nets-top`` on 002118e: worst transition on a planned
       repeater's net 216.4 ps at SS (a ring link whose launch stage is
       164 um), under Liberty's 320 ps; sign-off ``electrical`` in the
       release run
   * - DR-22
     - Repeaters go only into the spine's rows; a bus stage that the router
       sends through a channel and an edge row, or into the east end's
       corners, grows past its reach, and the edge rows are open to any cell
       but their last 20 um.
     - medium
     - None in this layout: buses are held to M4 to M7, which pass over the
       slices only on M7 across.
     - the same transition figure (216.4 ps worst) and the sign-off
       ``electrical`` check
   * - DR-23
     - The 16-sink cut leaves out nets such as the W bits into the skid's
       30 entries, and one buffer for 32 sinks is a guess at the fanout
       trees.
     - low
     - Such nets go to the stock repair, which runs on every net after the
       stage; the forecast is kept as a forecast.
     - stock repair after the stage: 931 cells against 1,065 forecast; W
       paths into the skid have setup slack (router's report)
   * - DR-24
     - A weak driver whose farthest sink is under 70 um can still break
       320 ps with many sinks near by.
     - low
     - The plan now says that the stock repair runs on every net after the
       stage, with only the planned repeaters kept from it.
     - sign-off ``electrical`` in the release run
   * - DR-25
     - Nothing bounds how far the legalizer moves a planned repeater, and a
       kept repeater cannot be resized.
     - low
     - The stage writes each repeater's planned place before legalizing,
       and a report compares the final layout with it, bounded at 10 um,
       under a tenth of the 130 um stage (``make repeater-moves-top``, part
       of ``make signoff``; its bad inputs in ``make repeater-moves-bad``).
     - ``make repeater-moves-top`` on the final DEF ``db03c4cca20b1115``:
       largest move 0.96 um, mean 0.15 um, of 2,898 repeaters
   * - DR-26
     - The hold argument assumed 10 ps of skew between station groups; the
       floorplan measured 23.7 ps at FF.
     - low
     - Hold is repaired on extracted wires after routing, as before.
     - ``make bus-nets-top``: hold through a planned repeater +28.8 ps at FF;
       flat hold +6.5 ps (func) and +2.4 ps (mbist) at FF; the top's sign-off
       with the release bars (118b011) reads +1.5 ps at FF on a station 2
       to AW queue path without a repeater
   * - DR-27
     - The ring's budgets (2,000 ps at each end of a 5,000 ps period) leave
       a slice-to-slice link only by what the slices use inside today.
     - low
     - None: the slice's budgets stay with its locked layout.
     - flat timing of 002118e on ``cfg_clk`` in every mode (met)
   * - DR-28
     - Credits and W releases from the east end to slices 3 and 7 run up to
       280 um, about 370 of their 400 ps, and the plan had no row for them.
     - low
     - The plan's row added.
     - ``make final-checks`` on 002118e: input setup margins of ``u_slice3``
       and ``u_slice7`` at least 64.9 ps

On the top of commit c55025f (the clock of double spacing and nine sizes,
*Top: clock skew by cause*) the same runs read: the least output setup
margin 25.9 ps (``u_slice1``, ``s_axi_rdata[118]``; DR-19) and input setup
margins of at least 86.2 ps (DR-28) in ``make final-checks``; worst
transition on a planned repeater's net 207.1 ps at SS, setup through a
planned repeater +143.0 ps at SS and hold +26.3 ps at FF in ``make
bus-nets-top`` (DR-20, DR-21, DR-22, DR-26); 984 cells of stock repair
(DR-23); flat hold +7.5 ps (func) and +2.4 ps (mbist) at FF, and the top's
sign-off ``slack`` +8.7 ps of hold (DR-26); global route over the adjusted
capacity by 324 tracks, one on each edge, with no violation after detailed
routing (DR-18).

The review also found four slips of arithmetic or wording in the plan (the
delay at 214 um, the reach of ``BUFx2``, two figures for the station gate,
the trunk on a power pair), which are corrected or taken up there.

Register file clock gates
-------------------------

Release 1.2 gates each register file port's clock with its enable
(*lightship-axi plan*, Register file clocks). A review that had only the
requirements, the specification and the change worked the gate enable
timing, BIST at speed, scan shift and capture, reset, the first access after
a stopped clock, the tree's balance and the power figure through concrete
cases. It found no fault in the enable timing, BIST, scan, reset or first
access, and the findings below in the rest. The figures named are from the
layouts of commit 295b20d.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-29
     - An ICGx1 driving the macro's 25 fF clock pin takes 139 to 146 ps at
       SS and 65 to 68 ps at FF, so the macro pins come out about 110 ps
       (SS) and 50 ps (FF) after the flops, not level with them. Every macro
       input then misses hold by up to 91 ps and the outputs lose about
       140 ps of setup.
     - medium
     - Each gate drives its pin through a BUFx6f beside it, and the gates'
       clock pins stay on buffers beside the leaves that drive clock gates.
       Hold at the macro inputs is repaired in func and, in a stage of its
       own, in mbist.
     - ``make final-checks`` on 295b20d: register files 20.2 ps (SS) and
       14.1 ps (FF) ahead of the slice's flops; the slice's sign-off
       ``slack`` +5.5 ps of hold at worst (mbist, FF), against -55.4 ps
       without the buffer; macro paths +401.4 ps at worst
   * - DR-30
     - The same edge is about 300 ps at the macro pin at SS, beyond the
       227 ps to which the macro's clock tables reach, and neither Liberty's
       limits nor the constraints check a macro input's slew.
     - medium
     - The buffer of DR-29. The register file path report gives each macro
       clock pin's slew, and ``make final-checks`` holds it to 227 ps.
     - ``make final-checks`` on 295b20d: 43.9 ps at worst; ``make
       final-checks-bad`` (a 301.6 ps pin refused)
   * - DR-31
     - The plan gave the two macros of a pair as enabled apart under BIST.
       Every collar of a slice takes the same broadcast command, so they are
       enabled together in both modes.
     - low
     - The plan's reason corrected: one gate a macro port keeps each gate's
       load to one macro pin.
     - none, a correction of the text
   * - DR-32
     - The plan gave the enable paths the whole period less the gate's setup,
       leaving out the clock uncertainty and the launch flops' later clock.
     - low
     - The plan's budget corrected.
     - ``make final-checks`` on 295b20d: enables +488.2 ps at worst (func,
       SS); ``make final-checks-bad`` (a 30.1 ps enable refused)
   * - DR-33
     - The power derivation left out the switching of the macro clock pins'
       nets, 0.11 mW a slice at full rate, which now switch at the enables'
       duty.
     - low
     - None: the derivation errs by 0.5% on the safe side, and the sign-off
       power run measures it.
     - the slice's sign-off ``power`` on 295b20d: 18.88 mW against the
       derived 18.90 mW (``make register-file-power``)
