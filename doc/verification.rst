lightship-axi verification
==========================

The top-level testbench ``lightship_axi_tb`` (``tb/``) drives all eight
slave ports with accelerator master agents, answers the master port with a
NoC model and drives the configuration ring on ``cfg_clk``. It was written
from *lightship-axi interface* alone. Every check is made at the block's
pins, and the design stands once as ``dut`` with its own parameters.

Structure
---------

The reference model (``tb/reference/lightship_axi_ref_pkg.sv``) is a
transaction-level description of the block. Given a slave-side burst it
returns the master-side subbursts (address, length, size, type, lock and ID),
the beat addresses of every burst type, the byte lanes of each beat and the
merged B response. It also holds a model of the ring-side registers and of
the byte stream through the ring, a model of the write-stall monitor driven
by the sampled AW and W channels, the rule by which regulated handshakes
must group, and the rule by which a BIST start begins a run or is ignored.

The bench checks the following in every run:

* Each AR and AW handshake at the master port against the next expected
  subburst of its port, in order, field by field. The address is skipped
  only where *Bursts and subbursts* leaves it undefined (the subbursts after
  the first of a split SIZE 7 burst or of a split WRAP whose container is
  wider than 256 bytes).
* Each W beat at the master port against the next beat accepted at its slave
  port, in the order of the AW requests on the master port, with WLAST only on
  the last beat of each subburst. An AW may be offered only once all beats of
  its subburst have been accepted at the slave port.
* Each R beat at a slave port against the beat that the NoC returned for that
  port and ID, including RRESP, the beat address carried in the data, and
  RLAST on the last beat of the original burst only. R beats of one ID must
  keep their order; the order between IDs is not checked.
* Each B at a slave port against the worst response of its subbursts, and only
  after the B of every subburst has been returned.
* For a SIZE wider than the bus, whose data and responses are undefined, only
  the beat count, RID, RLAST and the number of B responses are checked.
* Every ring byte at ``cfg_out`` exactly 10 ``cfg_clk`` cycles after it was
  driven, with the read data of the addressed node replaced as the register
  model predicts. Status registers are compared by the run that knows their
  value.
* The reset timing of *Clocks and resets*: every VALID and READY output low
  from the 7th ``clk`` edge after ``rst_n`` falls up to the 8th edge after it
  rises, ``m_axi_rready`` and ``m_axi_bready`` high from the 9th, and no
  slave-port READY while ``mbist_en`` is high.

The protocol properties at both sides (VALID held with a stable payload, WLAST
per subburst, W not ahead of its AW, subburst length and line rules, READY
during reset) decide within one or two cycles. Longer bounds, such as the
refresh time after a reset, are kept in counters.

The NoC model answers with random latency and, where a run asks for it, with
SLVERR and DECERR. A run can also script the B of a write subburst by its
address on the master port: the response it returns and the cycle from which
it may be offered. A master can hold back the last W beat of a burst until a
given cycle, which fixes the cycle in which its last subburst is issued.

Stimulus comes from a private random generator seeded by ``+seed`` (default
1), so a run repeats exactly in any simulator and from any start state. No
output is judged before the first reset has acted. The masters and the NoC
model are reset with ``rst_n`` and drop every transfer in flight. By default
they hold their outputs until the block has entered reset; the later phases of
the ``resets`` run lower VALID at the pin instead.

Random bursts carry a random legal AxCACHE. It is Non-modifiable (0000 or
0001) in about a third of them, so that FIXED, INCR and WRAP bursts of that
kind appear in every run with random traffic but ``workload``. AxCACHE
comes from a generator of its own, and the other fields of the random bursts
are drawn as before. The ``workload`` run keeps AxCACHE at 0011 unless
``+random_cache`` is given.

Runs
----

Each run is selected by ``+test`` and runs in the Verilator build from the
project root with ``+period_ns`` appended. Together the runs take about 27 s
(the sum of their own times in the sign-off command's bench check, run four
at a time, with the steps of *Survivors in slice 6* added). ``reset_sweep``
is the longest at 6.4 s.

.. list-table::
   :header-rows: 1
   :widths: 14 46 22 18

   * - Run
     - What it checks
     - Figures
     - Review finding
   * - ``workload``
     - All eight ports keep mixed reads and writes queued (mostly aligned
       4-beat bursts, the rest INCR, WRAP and FIXED of other lengths and
       sizes). The NoC accepts AR, AW and W in every cycle and returns R back
       to back. The rate is measured over a window of up to 3,000 cycles in
       which every port still has work queued, and the run fails if reads or
       writes fall below 17.6 GB/s, one beat in every cycle. AxCACHE is 0011,
       or random with ``+random_cache`` (see *Master port rates*).
     - ``read_gbytes_per_s``, ``write_gbytes_per_s``
     - DR-02 (full-rate reads)
   * - ``latency``
     - One port at a time, READY high everywhere: 4-beat, unaligned 16-beat
       and narrow reads and writes, and a write whose data follows its AW.
       The largest latency is counted as *Latency* defines it.
     - ``idle_ar_latency_cycles``, ``idle_aw_latency_cycles``,
       ``idle_r_latency_cycles``
     -
   * - ``mbist``
     - With ``mbist_en`` high, start through the ring, poll done and busy,
       read BIST_CYCLES and every slice's BIST_STATUS (all done, none failed).
       A second run with another start 600 cycles into it, which must be
       ignored: one run, the same BIST_CYCLES, busy low after done. Then
       starts that meet the end of a run, with ``cfg_clk`` locked to ``clk``
       (see *Mutants*). Then a ring reset with a core reset that falls 8
       ``cfg_clk`` cycles into it and outlasts it, after which every slice's
       BIST_STATUS reads 0. Then a ring reset while the core is held in reset,
       after which the top's BIST_STATUS and BIST_CYCLES and every slice's
       BIST_STATUS read 0. Then the core reset ends, functional traffic, and
       a start with ``mbist_en`` low that must be ignored. Fails above 5,000
       cycles.
     - ``mbist_cycles``
     -
   * - ``regulation``
     - Read, write and combined budgets on three ports while three others run
       unregulated, a port with small budgets and the regulate bit clear, a
       PERIOD of 1 with budgets of 1 (port 4, reads and writes must keep
       flowing), a write budget under BREADY stalls (port 2, see *Mutants*),
       a period changed in the middle of a period, a budget of 0 and its
       restore, and a write budget spent while the W beats of an accepted
       burst still flow. On port 0, STALL_LIMIT is programmed, a core reset
       follows, and the limit must hold after the refresh, then the count
       saturates at 255. On port 5, the stall monitor around its limit, with
       W ahead of AW, after a clear and up to saturation at 255. Then ten clears of
       STALL_STATUS while a burst passes the limit every few cycles, so that
       a clear meets a burst in the same cycle. Since the bench cannot see
       when the clear reaches the core, the count must lie within the bursts
       flagged from 20 ``cfg_clk`` cycles after the last clear's frame and
       those flagged from the frame on. Last, on all eight ports at once,
       STALL_LIMIT is lowered from 1,000 to 4 under a single-beat burst
       whose beat is held until the new limit has reached the core. The
       burst has stalled for more than 4 cycles by then and must be flagged
       at once and only once (flag, its ID and a count of 1). With the limit
       kept at 40, a burst of 40 stall cycles must leave STALL_STATUS empty
       and one of 41 must set it. With the monitor's comparison turned back
       to equality in a copy of the tree, the lowered case failed on every
       port (STALL_STATUS 0000 where 0129 is expected) and all else passed,
       in the sign-off command's bench check on 1dca7f5 with this step added.
     -
     - DR-06 (enforcement)
   * - ``ring``
     - Reset values and unknown addresses of every node, writes to every
       writable register and to read-only and unknown ones, and 120 random
       frames with foreign command bits, nodes above 8, cut frames and frames
       back to back.
     -
     -
   * - ``bursts``
     - First, once the ports are open after reset, three Non-modifiable
       bursts (see *Non-modifiable bursts*). Then, beat by beat at the master
       port: full-width INCR of 1 to 16 beats at
       every line offset, 64-beat aligned and unaligned and 256-beat bursts,
       narrow unaligned INCR, WRAP of 2, 4, 8 and 16 beats at every size,
       FIXED, bursts that end at a 4 KB boundary or at the top of the address
       space, the reserved burst type, Non-modifiable bursts of every type
       (the reserved one included) of up to 16 beats and longer, exclusives
       of 1 to 16 beats (unsplit, LOCK kept, EXOKAY) and ones too large
       (split, LOCK low, or whole with LOCK low when Non-modifiable), one ID
       throughout on one port. The NoC returns SLVERR and DECERR on about 10%
       of R beats and B, interleaves IDs and stalls every channel. Then both
       counterexamples of the protocol models as directed writes (see
       below), and errors carried while other writes are in flight, on port
       0 also an error in the first of sixteen waiting writes, and on all
       eight ports an error carried into every entry of the write table (see
       *Mutants*). Last,
       exclusive INCR reads and writes of SIZE 5, 6 and 7 on port 0 on either
       side of the exclusive limits (see *Mutants*), and Non-modifiable ones
       of SIZE 6 and 7, which leave whole.
     -
     - DR-01, DR-04, DR-12; protocol model counterexamples 1 and 2
   * - ``stalls``
     - Random VALID and READY on every channel of every port and of the
       master port, BREADY held low for 200 cycles under back-to-back
       writes on ports 3, 4 and 7 (on port 7 every fifth write has 6
       beats), RREADY stalls with four reads in flight, and
       master WREADY stalls during 16-beat narrow exclusive writes.
     -
     - DR-02, DR-05, DR-13
   * - ``resets``
     - Core reset alone in mid-traffic with regulation programmed (readback
       and enforcement), ring reset alone in mid-traffic (transfers complete,
       configuration back to reset values, a ring read in the first cycle
       after), both resets together, and a ring write during a core reset.
       Every reset is at its minimum length at a random point in the cycle,
       and after each one an access is presented in the first cycle and must
       be accepted within 400 cycles of the release. Then the masters are
       reset at the pin, first in mid-traffic and then twice while waiting
       on AW, W and AR (see *Reset with stalled masters*).
     -
     - DR-06, DR-07, DR-14
   * - ``reset_sweep``
     - A core reset started in each second cycle of the 40 core cycles after a
       ring write of READ_BUDGET, then readback and enforcement of the new
       budget; a ring reset started every third cycle after a ring write of
       CONTROL, then reset values read back and no regulation. Through the
       core resets every stall monitor is on with STALL_LIMIT 0, and before
       each reset every port makes a write whose W beat follows its AW by two
       cycles, so STALL_STATUS is set on every slice when the reset comes
       (read back on port 6). Every slice's STALL_STATUS is read back after
       the release.
     -
     - DR-06, DR-07
   * - ``roundtrip``
     - One port, 4-beat reads and then writes, NoC latency of 18 cycles for
       R and 12 for B, which gives a table entry a life of about 32 cycles.
       Informational.
     - ``roundtrip_read_gbytes_per_s``, ``roundtrip_write_gbytes_per_s``
     - DR-03
   * - ``singlebeat``
     - Single-beat reads and then writes from ports 0, 2, 5 and 7 at once;
       requests at the master port per cycle over 600 cycles.
     - ``singlebeat_read_requests_per_cycle``,
       ``singlebeat_write_requests_per_cycle``
     - DR-10
   * - ``stalls`` seed 2
     - The ``stalls`` run with another seed.
     -
     - DR-05

Master port rates
-----------------

``make bench-rates`` runs the bench's runs listed in
``tests/cases/bench_rates/runs.txt`` as ``make sva`` runs the design
description's, with the checkers bound. They stay out of the sign-off bench,
which holds twelve runs at most.

- ``long_writes``: every port streams unsplit 16-beat INCR writes (AWSIZE 4,
  AWCACHE 0000 or 0001, 64-byte aligned within a 4 KB page) with WVALID in
  every cycle, into a NoC that holds AWREADY and WREADY high and returns each
  B 8 cycles after the last beat. Over 3,000 cycles in which every port still
  has writes queued, the master port must carry a W beat in every cycle
  (17.6 GB/s). This makes the W scheduler release 16-beat subbursts back to
  back, so the W skid must hold the beats still on their way to the master
  port as well as the next release.
- ``workload`` with ``+random_cache``, seeds 1 to 4: a third of the bursts
  Non-modifiable, those of up to 16 beats unsplit, with the ``workload``
  run's rate check.

.. list-table:: ``make bench-rates`` on d356179 (W skid of 30) and on 5770934's RTL (28)
   :header-rows: 1

   * - Run
     - d356179
     - 5770934
   * - ``long_writes``
     - 17.602 GB/s, 3,000 W beats in 3,000 cycles, pass
     - 15.648 GB/s, 16 beats every 18 cycles, fails
   * - ``workload +random_cache``, seeds 1 to 4
     - reads and writes 17.602 GB/s in each, pass
     - writes 17.549, 17.578, 17.537 and 17.567 GB/s, fails

Non-modifiable bursts
---------------------

AXI4 forbids splitting a Non-modifiable burst of up to 16 beats. The
``bursts`` run starts with three such bursts, the first traffic once the
ports are open after reset, with the NoC in order and without errors. The
requests expected at the master port are written out in the test rather than
taken from the reference model, and every field is compared (LOCK and PROT
0, QOS equal to the ID).

.. list-table::
   :header-rows: 1

   * - Port
     - Burst at the slave port
     - Expected at the master port
   * - 1
     - AR, ID 6, 0x0a00001030, LEN 3, SIZE 4, WRAP, CACHE 0001
     - one AR, ID 0x046, 0x0a00001030, LEN 3, WRAP
   * - 0
     - AR, ID 5, 0x0a00000000, LEN 7, SIZE 4, INCR, CACHE 0000
     - one AR, ID 0x005, 0x0a00000000, LEN 7, INCR
   * - 2
     - AW, ID 7, 0x0a00002000, LEN 7, SIZE 4, INCR, CACHE 0000, and its
       eight W beats
     - one AW, ID 0x087, 0x0a00002000, LEN 7, INCR, and eight W beats with
       WLAST on the eighth alone

The agents check the read data, RLAST and the responses as in every run,
and each of the three bursts must have completed with OKAY.

Reset with stalled masters
--------------------------

The masters are reset with ``rst_n`` (*lightship-axi integration notes*,
Resets), and an AXI4 master drives VALID low during reset. A VALID can
therefore fall without its handshake between the fall of ``rst_n`` and the
6th edge after it, when the core enters reset. For this the agents have an
option, set only in this step: from the fall of ``rst_n`` they drive AWVALID,
WVALID, ARVALID and WLAST low at once, until the core is out of reset.

The step ends the ``resets`` run and has two rounds. Every port is
programmed with READ_BUDGET and WRITE_BUDGET 0 and regulation on, so its AR
and AW wait with READY low. Each even port presents a 256-beat INCR write
whose W beats lead its AW, and WREADY falls once the write buffer is full.
The block must have taken at least 64 beats by then. Each odd port then
presents a write one beat longer than its even neighbour took, so that the
beat left waiting carries WLAST. With all eight ports waiting on AW, W and AR,
``rst_n`` falls at a random point in a cycle. The round fails if a port was
not waiting at the fall or still drives a VALID 5% of a period later. The
budgets and CONTROL are written back to their reset values during the reset,
and after the release every port must take an access within 400 cycles. In
the first round the masters hold their other outputs until the block is in
reset, and in the second they lower them at the first edge.

The drops are judged by the RTL's own assertions, which both builds
evaluate (``a_w_valid_held`` and ``a_w_last_held`` of the stall monitor),
and by the checkers' ``a_*_kept``. Outside the harness, this step is where
``a_w_kept`` meets a dropped WVALID.

Protocol model counterexamples
------------------------------

Both counterexamples of *lightship-axi protocol model* run at the end of the
``bursts`` run, on port 2 with ID 5 and the NoC at a fixed latency with no
interleave. Each is a write of 6 beats of 16 bytes from line offset 0x30,
which splits into subbursts of 1, 4 and 1 beats. The NoC answers each
subburst with a scripted response, and the B at the slave port must equal
the merge of the three. The test also fails if a scripted subburst never
reached the master port.

* Carried response (counterexample 1). The last W beat is held for 40 cycles,
  so the first two subbursts are issued, the B of the first frees its entry,
  and the third subburst is then issued into that entry while the second
  still waits in the next one. The B of the second subburst is held until
  30 cycles after the last W beat, after the third subburst has been
  issued. Six response sets are run:

  .. list-table::
     :header-rows: 1

     * - Subburst 1
       - Subburst 2
       - Subburst 3
       - BRESP
     * - SLVERR
       - OKAY
       - OKAY
       - SLVERR
     * - DECERR
       - SLVERR
       - OKAY
       - DECERR
     * - OKAY
       - SLVERR
       - OKAY
       - SLVERR
     * - OKAY
       - OKAY
       - SLVERR
       - SLVERR
     * - OKAY
       - DECERR
       - SLVERR
       - DECERR
     * - SLVERR
       - OKAY
       - DECERR
       - DECERR

* Same-cycle carry (counterexample 2). The last W beat is again held, and
  the B of the second subburst is offered from a cycle that sweeps from three
  cycles before to three cycles after the cycle in which it meets the issue
  of the third subburst in the write table. Each of the seven steps runs
  twice: OKAY, SLVERR and OKAY (BRESP SLVERR), and SLVERR, DECERR and OKAY
  (BRESP DECERR). The B reaches the table three cycles after its handshake
  at the master port and the third subburst is issued two cycles after its
  last W beat. These offsets are properties of the current pipeline and
  were read from the RTL in a simulation outside the bench, so a change of
  either moves the meeting cycle within the sweep.

The sweep gives the three cases of the write table: the carry waits for the
unissued subburst, meets its issue, or goes into its entry. Two broken copies
of the write table were run outside the bench. Without the same-cycle bypass,
the two writes of the middle step failed and no other write of the run did. With only the own B carried on from a freed entry, the first two
response sets of counterexample 1 failed, as did random bursts.

Protocol checkers
-----------------

The protocol assertions of the slave port and the write-stall monitor are
also written as sequences, in two checker modules under ``tb/sva/``:
``slave_interface_checker`` and ``stall_monitor_checker``.
``tb/sva/checker_binds.sv`` binds them into every instance of
``slave_interface`` and ``stall_monitor``, so a run of the top has sixteen
checkers, two in each slice. The Verilator build of the bench does not read
them: Verilator 5.046 rejects their goto repetition, delay ranges,
``throughout`` and local variables. The RTL keeps its own one-cycle
assertions for that build.

Every attempt ends in a pass or a fail. A property either waits for a named
event by goto repetition (a handshake, the last beat of a burst, the AW of a
burst) or has a bounded range whose limit is taken from *lightship-axi
interface*. No antecedent has a range, so no attempt forks into threads that
must all be tested (reply on the multithreaded antecedent, "Raw range, no
single match"). An attempt whose event never comes would be left waiting
without a report when the run ends, so each checker ends with ``a_closed``.
It fails a run that ends out of reset with a VALID still high, a W burst
without its AW, an AW without its W data or an AR without its last R beat.

The checkers number the bursts from the last core reset on. W bursts pair with
AW requests in their order, and R beats with AR requests in their order within
one ID. The stall monitor sees the port's handshakes one cycle late, and its
current burst is the oldest whose AW has been accepted and whose WLAST has
not. A master may drop VALID before its handshake only when it is reset at
the pin. Its VALID is low from the first edge after the pin falls at the
earliest, and the core domain samples its reset by the 6th edge, which gives
the bound of 5 cycles in ``a_*_kept``.

.. list-table::
   :header-rows: 1
   :widths: 16 34 30 20

   * - Assertion
     - Sequence
     - What it checks
     - Reference
   * - ``a_aw_held``, ``a_w_held``, ``a_ar_held``
     - ``(VALID && !READY, held = payload) |=> (!VALID || payload == held)
       throughout (READY || !VALID)[->1]``
     - the request's payload stays as it was until the handshake
     - *Basic Assertions Examples Part-2*, "[->m]: goto (non-consecutive)
       repetition"
   * - ``a_aw_kept``, ``a_w_kept``, ``a_ar_kept``
     - ``VALID && !READY ##1 !VALID |-> ##[0:5] core reset``, never disabled
     - VALID falls before its handshake only ahead of a core reset
     - *The way how threading works in assertions*, answer to question 4, on
       ranges in the consequent; Part-2, "disable iff: pause a property
       during reset"
   * - ``a_r_held``, ``a_b_held``
     - ``(VALID && !READY, held = payload) |=> (VALID && payload == held)
       throughout READY[->1]``
     - RVALID and BVALID stay high with their payload until RREADY and
       BREADY
     - Part-2, "[->m]: goto (non-consecutive) repetition"
   * - ``a_wlast``
     - ``(AW handshake, burst, last = AWLEN) |-> (W beat of the burst with
       WLAST or at index AWLEN)[->1] ##0 (WLAST && index == AWLEN)``
     - WLAST on beat AWLEN + 1 and on no earlier beat, for a burst whose AW
       comes before or with its last beat
     - *The way how threading works in assertions*, questions 3 and 4
   * - ``a_awlen``
     - ``(WLAST handshake before its AW, burst, last = index) |=> (AW of the
       burst)[->1] ##0 (AWLEN == last)``
     - a W burst sent ahead of its AW has AWLEN + 1 beats
     - the same
   * - ``a_rlast``
     - ``(AR handshake, id, burst, last = ARLEN) |-> (R beat of the burst
       with RLAST or at index ARLEN)[->1] ##0 (RLAST && index == ARLEN)``
     - RLAST only on the last beat of the original burst, per ID
     - the same
   * - ``a_refresh``
     - ``rise of the core reset, mbist_en low |-> (no READY)[*1:400] ##1
       WREADY``
     - every READY low from the release until the refresh ends, within 400
       cycles
     - Part-2, "[\*m]: consecutive repetition"
   * - ``a_stall_flag``
     - per tracked burst: ``((count steady) throughout (stall of the burst or
       its end)[->1] ##0 stalls < STALL_LIMIT, stalls++)[*0:$] ##1 the same
       step ##0 (end or (stall ##1 flagged ##1 (count steady) throughout
       end[->1]))``
     - the stall cycle after STALL_LIMIT others sets the flag and the ID and
       adds one to the count in the next cycle, and the count does not move
       at any other time while the burst is current
     - Part-2, "[->m]: goto (non-consecutive) repetition"; *The way how
       threading works in assertions*, questions 3 and 4
   * - ``a_stall_idle``
     - ``no burst outstanding |=> count does not rise``
     - no count without a burst
     - Part-2, "disable iff: pause a property during reset"
   * - ``a_stall_clear``
     - ``clear |=> STALL_STATUS empty, or flag with a count of 1``
     - a clear empties STALL_STATUS unless a burst passes its limit in the
       same cycle
     - the same
   * - ``a_closed`` (both checkers)
     - immediate assertion at the end of the run
     - no attempt left waiting in a run that ends out of reset
     -

A burst is tracked by ``a_stall_flag`` when fewer than eight bursts are
outstanding at its AW and its WLAST has not come before or with its AW.
Where a clear meets the stall that passes the limit, the check takes either
outcome, since the specification gives neither.

``make sva`` runs the twelve runs of the bench, as the design description
lists them, in the simulator with both checkers bound. A run passes when the
simulator exits 0, the bench prints its pass line and all sixteen checkers
have reported. The passes below count only attempts that reached their end
(vacuous passes are off). A held check starts an attempt in every cycle in
which VALID waits.

.. list-table:: ``make sva`` on 99b22a2 with the checkers added, seed 1
   :header-rows: 1

   * - Run
     - Result
     - Time (s)
     - Held
     - Kept
     - Bursts
     - Refresh
     - Stall flag
     - Count steps
   * - ``workload``
     - pass
     - 2.6
     - 76,604
     - 0
     - 1,946
     - 8
     - 52
     - 0
   * - ``latency``
     - pass
     - 0.5
     - 226
     - 0
     - 56
     - 8
     - 24
     - 0
   * - ``mbist``
     - pass
     - 1.3
     - 5,631
     - 0
     - 112
     - 8
     - 54
     - 0
   * - ``regulation``
     - pass
     - 2.9
     - 8,087
     - 0
     - 1,456
     - 16
     - 1,152
     - 843
   * - ``ring``
     - pass
     - 2.4
     - 0
     - 0
     - 0
     - 8
     - 0
     - 0
   * - ``bursts``
     - pass
     - 1.9
     - 26,493
     - 0
     - 475
     - 8
     - 112
     - 0
   * - ``stalls``
     - pass
     - 1.4
     - 22,615
     - 0
     - 490
     - 8
     - 90
     - 0
   * - ``resets``
     - pass
     - 0.9
     - 29,958
     - 27
     - 690
     - 40
     - 243
     - 0
   * - ``reset_sweep``
     - pass
     - 2.2
     - 21,477
     - 0
     - 670
     - 168
     - 30
     - 0
   * - ``roundtrip``
     - pass
     - 0.5
     - 1,151
     - 0
     - 400
     - 8
     - 200
     - 0
   * - ``singlebeat``
     - pass
     - 0.7
     - 7,064
     - 0
     - 2,400
     - 8
     - 0
     - 0
   * - ``stalls`` seed 2
     - pass
     - 0.9
     - 22,343
     - 0
     - 490
     - 8
     - 109
     - 0

Held adds the five held checks, kept the three kept checks and bursts
``a_wlast``, ``a_awlen`` and ``a_rlast``, over all eight ports. Count steps
are the rises of STALL_STATUS.count seen by the monitors' checkers, all at
ports 0 and 5. The whole target took 19 s at four threads, compile included.

``make sva-bad`` drives both checkers directly from a small harness
(``tests/cases/sva/sva_bad_tb.sv``) that keeps every rule in its clean case
and breaks one in each other case. A case passes only when the harness
reaches its end and exactly the expected assertion has failed, and the clean
case must end with none. All 20 cases pass, in about 1 s.

.. list-table::
   :header-rows: 1

   * - Case
     - Violation
     - Fails
   * - ``clean``
     - none; it includes an AWVALID dropped 5 cycles ahead of a core reset
     - nothing
   * - ``refresh``
     - READY held low 410 cycles after the release
     - ``a_refresh``
   * - ``aw_held``, ``w_held``, ``ar_held``
     - AWADDR, WDATA or ARADDR changed while VALID waits
     - the matching ``a_*_held``
   * - ``aw_kept``, ``w_kept``, ``ar_kept``
     - VALID dropped for 10 cycles with no reset
     - the matching ``a_*_kept``
   * - ``reset_late``
     - AWVALID dropped 6 cycles before the core reset
     - ``a_aw_kept``
   * - ``r_held``, ``b_held``
     - RDATA or BRESP changed while VALID waits
     - ``a_r_held``, ``a_b_held``
   * - ``wlast``
     - no WLAST on beat 4 of a 4-beat burst
     - ``a_wlast``
   * - ``awlen``
     - a 2-beat W burst ahead of an AW with AWLEN 2
     - ``a_awlen``
   * - ``rlast``
     - no RLAST on the last beat
     - ``a_rlast``
   * - ``open``
     - an AW whose W data never comes
     - ``a_closed`` of the port
   * - ``stall_early``, ``stall_late``
     - flag one cycle before or after the stall that passes a limit of 2
     - ``a_stall_flag``
   * - ``stall_idle``
     - count rises with no burst
     - ``a_stall_idle``
   * - ``stall_clear``
     - count kept after a clear
     - ``a_stall_clear``
   * - ``monitor_open``
     - a monitored AW whose WLAST never comes
     - ``a_closed`` of the monitor

The checkers do not cover the following:

* The flag branch of ``a_stall_flag`` runs only in ``regulation``. Bursts
  accepted with eight or more outstanding, and bursts whose W data ended
  before or with their AW, are not checked by it.
* ``make sva-limit`` runs the monitor alone with its checker and lowers
  STALL_LIMIT under a burst that already has more stall cycles than the new
  limit (limit 5, three stall cycles, limit 1, four more). On the RTL before
  615c0ba, which compared the count for equality with the limit,
  ``a_stall_flag`` fired and STALL_STATUS stayed 0; on 615c0ba it passes
  (flag 1, ID 7, count 1). The bench's ``regulation`` run now has the same
  case.
* BRESP, B ordering and the pairing of a B with its burst are left to the
  bench's reference model.

Scan shift
----------

``make scan-shift`` flushes every scan chain of the laid-out netlists in the
simulator, with the register file model present. The standard cells are
modelled from the kit's LVT and SLVT Liberty, which Yosys turns into Verilog
under ``build/scan/`` at run time. Yosys leaves out the integrated clock gate,
so ``ICGx1_ASAP7_75t_L`` takes its model from ``models/``. The DLLx1 lockup
latch comes from its Liberty latch group, transparent while ``clk`` is low.

The testbench (``tests/scan/scan_shift_tb.sv``) holds ``test_mode`` and
``scan_en`` high, ``mbist_en`` low and both resets released, and drives
``clk`` and ``cfg_clk`` from one 10 ns waveform. The other inputs are left
undriven, so their X must not reach the chains. Each scan input gets a walking
one across 16-bit words followed by a walking zero (512 bits), started 17
bits further on at each port. The run lasts the longest chain plus 512
shifts, and ``scan_out`` is read just before each falling edge.

A chain passes when

* ``scan_out`` first leaves X after exactly as many shifts as the chain map
  has flops, which the four-state simulator allows because every flop starts
  unknown, and
* every later bit equals the bit shifted in that many shifts before,
  complemented where the map gives the chain's ``scan_out`` as inverted.

A checker is bound into every register file model. It fails the run if the
read or write enable is anything but 0 at any clock edge of its port, and it
also counts the edges, so a macro without a clock fails as well. The model's
own assertion on a read and write of one address stays armed.

``make scan-report`` writes the chain-length report from the slice's map
(``scan_chains.txt``, traced from the final DEF) and the top's map. It fails
if there are more than 32 chains in all (eight slices of three and the top's
own) or if the shortest chain is more than 10% below the longest.

.. list-table::
   :header-rows: 1

   * - Target
     - Netlist
     - Result
   * - ``scan-report``
     - chain maps of the slice and the top
     - 8 x 3 + 6 = 30 chains; slice chains 1,988 flops, top chains 1,886
       and 1,887; shortest 5.1% below the longest
   * - ``scan-shift-slice``
     - ``port_slice`` after final
     - 3 of 3 chains pass, 2,500 shifts, no macro enable off 0
   * - ``scan-shift-bad``
     - copy of the slice with chain 1 cut at flop 1,000 (scan input left
       undriven) and chain 2 a flop short at flop 500
     - chain 1 fails (``scan_out`` never leaves X), chain 2 fails (length
       seen 1,987, 450 bits wrong), chain 0 passes; the target requires
       exactly this
   * - ``scan-shift-top``
     - ``lightship_axi`` after detailed placement, with the stitching record
       as its map and each slice as its routed netlist
     - 30 of 30 chains pass, 2,500 shifts, 32 macros with both enables at 0

The four targets take 15 to 25 s together at four threads. The run is
recorded in *Scan shift, first run*.

The shift test does not check:

* capture, so the functional leg of every scan flop's input mux and the
  logic ahead of it are untested;
* timing, because the cells have no delays: hold on the shift paths and the
  half cycle that the lockup latch gives between ``clk`` and ``cfg_clk``
  rest on the shift mode's timing;
* ``scan_out`` during the first shifts, where it is X until the chain is
  flushed, beyond the shift at which it leaves X;
* the reset synchronizers and the first stages of crossing synchronizers,
  which are not scanned;
* the top's clock tree, which its current netlist does not have yet.

Memory BIST on the netlists
---------------------------

``make bist-gate`` runs the memory BIST on the routed top netlist with each
of its eight slices as the routed slice netlist, with the register file and
clock gate models and the cells of *Scan shift*, and without delays. The
testbench (``tests/bist/bist_gate_tb.sv``) drives the top's pins alone:
``clk`` at 0.909 ns, ``cfg_clk`` at 5 ns, ``mbist_en`` high, ``test_mode``
and ``scan_en`` low, and every AXI port idle. Both resets fall at time 0 and
are held for their minimum of four cycles of their own clock. The run starts
400 core cycles after the core leaves reset, when the refresh is done.

Everything else goes through the ring:

* NODE_INFO and the BIST status of all nine nodes, which must read the node
  number and 0
* a write of 1 to BIST_CONTROL
* the top's BIST_STATUS, polled until done is set and busy is low (busy must
  have been seen high)
* the BIST_STATUS of all eight slices, read in back-to-back frames until
  each shows its four done bits
* BIST_CYCLES

The run prints a table of the 32 macros (slice, macro, done, fail, status)
and fails unless every macro is done without a fail, BIST_CYCLES is between
1 and 5,000, and the count at the pins is at most 5,000 and not below
BIST_CYCLES. That count runs from the core cycle in which the ring takes the
last byte of the start frame to the one in which the poll that found every
slice done leaves the ring, so it bounds the run from above. Every frame must
also come back with its own command and address, and ``cfg_out_valid`` must
never be unknown once the ring is out of reset.

``make bist-gate-bad`` runs the same testbench with a copy of the register
file model (``tests/cases/bist/``) in which one cell of the macro named by a
plusarg always reads a given value. The target passes only when that macro
fails, the other 31 pass and the run itself ends normally.

.. list-table:: Runs on the netlists of 99b22a2's build (``port_slice`` md5 634c500a, ``lightship_axi`` md5 b1dc548b)
   :header-rows: 1

   * - Target
     - Register file model
     - Result
   * - ``bist-gate``
     - ``models/``
     - 32 of 32 macros pass, BIST_CYCLES 1,289, 1,697 core cycles at the
       pins
   * - ``bist-gate-bad``
     - bit 37 of word 21 reads 1 in slice 5, macro 2
     - slice 5, macro 2 done with fail, the other 31 pass, BIST_CYCLES 1,289
       and 1,697 core cycles at the pins

Each target took 18 to 32 s at four threads, compilation included, and
about 3 GB. BIST_CYCLES
equals the figure of the RTL bench. With the stuck cell moved to bit 0 of
word 40, reading 0, in slice 0, macro 0, that macro alone failed, and a
limit lowered to 1,000 cycles failed the run on both counts.

The netlists start from X, and the testbench counts the unknown flops,
latches and clock gate latches just before the start and after the result
has been read. The groups are written to ``census.txt`` in the run's folder.

.. list-table::
   :header-rows: 1

   * - Moment
     - Unknown of 60,403
     - Largest groups
   * - start
     - 50,947 in 133 groups
     - write buffer strobes, read buffer sideband and output stage, W skid
       buffers, table links and IDs, queue and station payloads
   * - done
     - 48,610 in 120 groups
     - the same, less the collars' read data registers and the ring stages'
       frame fields

Every unknown group is a register that the RTL does not reset, or one of the
scan chains' lockup latches. Every clock gate latch and the whole BIST path
but the read data registers is known at the start: the controller, the
command bus, and each collar's command, expected data and result flops.
Three parts of the state are sensitive to X:

* The macro enables are unknown until the core reset reaches the collars at
  the 7th ``clk`` edge, so the model makes every word unknown in that
  window. March C- writes every word before it reads one, so the result
  does not depend on it. With every register started at 0 instead, the
  table and both counts were the same, but the model's check on a read and
  a write of one address fired in all 32 macros at the first ``clk`` edge.
* The collars' read data registers stay unknown until the first read. They
  are compared only when the reset read pipeline marks a read.
* The ring stages' frame fields (command, address and data) have no reset
  and are unknown until the first frame passes. The byte counter is reset,
  so the first frame is still read correctly.

The run does not check timing, since the cells have no delays, and the count
at the pins includes the ring's latency and the polling.

Mutants
-------

The mutation check of the sign-off met its bars but left eight survivors.
Each was answered with a directed test inside an existing run, and the RTL
was not changed. A mutant sits in one instance, so each test drives the port
of the slice that holds it. To show that a test catches its mutant, we built
the bench against the sign-off's mutated netlist and selected the mutant by
number, then repeated the whole mutation check with the new bench.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Survivor
     - Test
     - Result
   * - ``ring_node.sv:178``, slice 0: STALL_LIMIT goes to the core under
       the wrong item number, so the core keeps a limit of 0
     - ``regulation``, port 0: STALL_LIMIT 6 and the monitor set, a core
       reset alone, then bursts with 4 to 9 stall cycles
     - caught, STALL_STATUS 060d where 030d is expected
   * - ``budget_unit.sv:49``, slice 4: ARREADY low in the first cycle of
       every period
     - ``regulation``, port 4: PERIOD 1 with budgets of 1, reads and writes
       hammered for 200 cycles
     - caught, no AR taken
   * - ``lightship_axi.sv:538``: the top node and the output register miss
       the ring reset
     - ``mbist``: ring reset while the core is held in reset after a BIST
       run, then the status registers read
     - caught, BIST_STATUS 0001 and BIST_CYCLES 0509 where 0 is expected
   * - ``ring_top_node.sv:83``: start_pending cleared only on the return of
       the acknowledge
     - ``mbist``: two starts back to back, the first in the last cycle of a
       run (below)
     - caught, BIST_STATUS 0001 where 0002 is expected
   * - ``write_table.sv:171``, slice 7, entry 10: the final flag is never set
     - ``stalls``: BREADY low for 200 cycles on port 7 as well, with 40
       writes queued
     - caught in both seeds, the B of the burst in entry 10 never comes
   * - ``slave_interface.sv:122``, slice 2: every cycle with AWVALID high
       uses the write budget
     - ``regulation``, port 2: write budget under BREADY stalls (below)
     - caught, no AW in the 70 cycles after BREADY rose
   * - ``write_table.sv:175``, slice 2, entry 14: every B response is merged
       into entry 14
     - ``bursts``, port 2: fifteen writes wait for their B while a sixteenth
       on another ID gets SLVERR, then DECERR
     - caught, BRESP 2 where 0 is expected
   * - ``stall_monitor.sv:136``, slice 0: STALL_STATUS.count wraps at 255
     - ``regulation``, port 0: 270 bursts past a limit of 0
     - caught, STALL_STATUS 111b where ff1b is expected

The write budget under BREADY stalls runs on port 2 with PERIOD 100 and a
write budget of 8. A master hammers single-beat writes, and the period grid
is anchored on the first group after a spent budget. BREADY is held low from
10 cycles into the second period until 30 cycles into the sixth, so the
write table fills and AWVALID waits with AWREADY low through the whole fifth
period. On the current RTL the periods take 8, 8, 8, 3 and 0 AW and then 8
in the 70 cycles after BREADY rises. The test requires at most the budget in
every period, exactly the budget after the stall ends, and whole groups
afterwards. The mutant spends its budget on the waiting cycles at the start
of the sixth period and takes nothing until the next.

The bursts run also holds the B of a burst on ID 6 and of a later burst on
ID 5 while a 6-beat burst on ID 5 carries SLVERR or DECERR from its first
subburst into its second, three cases in all. This shape did not catch the
entry-14 mutant, because three bursts never reach entry 14, but it checks the
carry with other bursts in flight and stays in.

The entries 10 and 14 that these mutants need exist because the write table
of the current RTL has 16 entries, where *Flow control and outstanding
transfers* gives 8. Both tests are written so that they pass with either
size. The difference between the RTL and the specification is left open.

The start_pending mutant drops a start that is written while an earlier
start is still crossing to the core, where the RTL holds it and sends it
after the earlier one. If the earlier start begins a run, the later one
arrives during that run and both designs ignore it. A difference shows only
when the earlier start is ignored because it arrives at the very end of a run
and the later one arrives after the end. *Memory BIST* now states what the
RTL does there: the delay from the frame to the controller, the held start,
and the cycles that count as during a run. A start in the last cycle of a
run is ignored, and a start in the first cycle with done high, or any later
cycle, begins a new run.

The check runs in ``mbist`` after the start in the middle of a run. For it
the bench locks ``cfg_clk`` to ``clk``: each rising edge comes a quarter of a
``clk`` period after a ``clk`` edge, and the period is six ``clk`` cycles
(5.45 ns). Every start then takes the same number of cycles from its frame
to the controller. Each step starts a run and then sends a probe whose last
byte follows that of the run's start by BIST_CYCLES - 1 + k cycles, so that
the probe arrives k cycles after the run's last cycle. One low phase of
``cfg_clk`` is stretched by whole ``clk`` cycles to reach each k, and the
step fails if the probe's last byte is not where it should be. The reference
model predicts the outcome. The bench reads BIST_STATUS 40 ``cfg_clk`` cycles
after the last frame has come back, waits for any new run to end, and then
requires done without busy and BIST_CYCLES of one whole run.

.. list-table::
   :header-rows: 1

   * - Step
     - Expected
     - With the mutant
   * - a start in the last cycle of a run (k = 0)
     - ignored, BIST_STATUS 0001
     - passes
   * - a start in the first cycle with done high (k = 1)
     - a new run, BIST_STATUS 0002
     - passes
   * - a start in the cycle after that (k = 2)
     - a new run, BIST_STATUS 0002
     - passes
   * - two starts back to back, the first at k = 0
     - the held second start begins a new run, BIST_STATUS 0002
     - fails, BIST_STATUS 0001
   * - two starts back to back, the first at k = 1
     - the first begins a new run and the second is ignored
     - passes

A trace of the controller's start, busy and done in a simulation outside the
bench showed each probe arriving in its intended cycle, and the second start
of the first pair arriving 36 cycles after the first. Built against the
mutation check's netlist of 99b22a2 with this mutant (number 28) selected,
the ``mbist`` run of the bench before this check passes, and with the check
it fails at the fourth step. With no mutant selected both pass.

The whole mutation check, repeated with each new bench, drew the same 50
mutants:

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - before
     - 26 of 30
     - 16 of 20, 2 more proved equivalent
   * - with the tests above
     - 29 of 30, the start_pending mutant left
     - 20 of 20, 2 more proved equivalent
   * - with the start checks at the end of a run (99b22a2)
     - 30 of 30
     - 20 of 20, 2 more proved equivalent
   * - release 1.0 (206a854, the top's whole run in *Clean build beside the
       locked files*)
     - 100%
     - 100%

Survivors of the slice's own check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's mutation check of release 1.0 met its bars with three survivors.
Its bench is the top's, and every slice in it is built from the mutated
netlist (in the status test below all eight nodes failed alike), so each new
test drives port 0. We built the bench against that run's mutated netlist
and selected each survivor by number. Each test fails with its mutant
selected and passes without it, in every run and also with seeds 2 to 5.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Survivor
     - Test
     - Result
   * - 0, ``cdc_word.sv:67``, status crossing of the ring node: valid
       inverted, so the ring side takes the held status word in every cycle
       without a new one
     - ``mbist``, after the BIST runs: a ring reset with the core reset
       falling 8 ``cfg_clk`` cycles into it and outlasting it, then every
       slice's BIST_STATUS read
     - caught, BIST_STATUS 000f where 0 is expected, on all eight nodes
   * - 24, ``burst_splitter.sv:85``, read splitter: bit 1 of the exclusive
       limit stuck at 1, so an exclusive of 64-byte beats passes whole up to
       4 beats and one of 128-byte beats up to 3
     - ``bursts``, port 0: exclusive INCR reads and writes of SIZE 5, 6 and
       7 with 1 to 5 beats, on either side of the limits
     - caught, ARSIZE 6 with ARLEN 2 goes out whole with LOCK high where
       three one-beat subbursts with LOCK low are expected
   * - 95, ``write_table.sv:175``, entry 15: the condition of the error
       carry inverted, so entry 15 takes every error carried or returned
       while it waits, and loses one carried into it
     - ``bursts``, port 0: a single-beat write on ID 9 takes entry 0 and
       gets SLVERR, then DECERR, while fifteen OKAY writes fill entries 1 to
       15 and wait for their B
     - caught, BRESP 2 where 0 is expected

In the bench the status words cross every other ``cfg_clk`` cycle, and with
the valid inverted each one is only taken a cycle later, well within the 20
cycles that *Slice registers* allows. A clear of STALL_STATUS followed by
eight back-to-back reads, at four phases, read 0 throughout with the mutant,
so that shape was dropped. The mutant shows only while no word crosses: after
a ring reset it loads the last word from before the reset at once, where the
RTL keeps the reset value until a new word arrives. The ring reset of the
existing step comes 8 cycles after the core reset, by which time the core's
reset values have crossed, so both designs read 0. In the new step the ring
reset comes first, and the last word to cross holds the BIST result.
*Slice registers* now states that after a ring reset that ends while the
core is held in reset, the status registers read their reset values until
the core leaves reset.

The exclusive limit differs only for SIZE 6 and 7, which are wider than the
bus and whose data and responses are undefined. *Bursts and subbursts* now
states how such bursts are split: by the same rules with ``2**size`` bytes a
beat, the exclusive limits included, so an exclusive of SIZE 6 with more
than two beats or of SIZE 7 with more than one loses LOCK and is split
unless it is Non-modifiable. The
reference model already judged the limits in bytes. The RTL sends the
subbursts of a SIZE 7 INCR burst 64 bytes apart, where the beat size gives
128 (``0x1000506040`` where ``0x1000506080`` was predicted, in a run before
the statement), so the specification leaves those addresses undefined and
the NoC model does not compare them. The agents skip the data, RRESP and
BRESP of such bursts. The NoC model's length and line properties hold,
since a split subburst stays within a line or has one beat and an unsplit
one has LOCK high or is Non-modifiable. With the checkers of ``tb/sva`` bound, ``make sva``
passed in every run and ``make sva-bad`` in every case.

The existing test of entry 14 put the error in the sixteenth write, which
takes entry 15 itself, so it could not reach this mutant. The new test puts
the error in entry 0, returned 30 cycles before the other fifteen B, so the
carry is nonzero while entry 15 is valid and not being allocated.

The mutation checks of both levels were then repeated side by side with the
new bench, on e814ce9 with these tests added, before their two write-table
steps were merged into one task. Each drew the same mutants as its release
run, and every run of the bench passed with no mutant selected. The whole
sign-off runs of release 1.0.1 (0a954ce, *Release 1.0.1*) drew them again.

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Release 1.0
     - With these tests
     - Release 1.0.1
   * - slice, all modules (bar 26 of 30)
     - 28 of 30, 1 more proved equivalent
     - 30 of 30, 1 more proved equivalent
     - 30 of 30, 1 more proved equivalent
   * - slice, control logic (bar 14 of 20)
     - 19 of 20, 2 more proved equivalent
     - 20 of 20, 2 more proved equivalent
     - 20 of 20, 2 more proved equivalent
   * - top, all modules (bar 26 of 30)
     - 100%
     - 30 of 30
     - 30 of 30
   * - top, control logic (bar 14 of 20)
     - 100%
     - 20 of 20, 2 more proved equivalent
     - 20 of 20, 2 more proved equivalent

Gated register file clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~

With the register file clocks gated (RTL b2551fd) the mutation checks of
both levels were run again on the unchanged bench (``signoff run ... --only
mutants``). The top drew the same mutants as before and caught 30 of 30 and
20 of 20, 2 more proved equivalent. The slice caught 29 of 30 and 20 of 20,
2 more proved equivalent, with one survivor:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Survivor
     - Effect
     - Verdict
   * - 16, ``clock_gate.sv:10``, ``test_mode`` stuck at 1 at the test enable
       (``SE``) of ``u_collar1.u_sram.u_write_gate.u_icg``
     - The write clock of one register file runs in every cycle, as it did
       before release 1.2. The macro writes only with ``wen_in`` high, which
       the mutant leaves alone, so no word, read or output changes; only the
       macro's clock power rises.
     - equivalent in function, a change of power alone. The bench, which is
       locked, cannot see it, and the sign-off's proof left it undecided
       because it cuts the macro out.

Survivors in slice 6
~~~~~~~~~~~~~~~~~~~~

A mutation check of the top on the RTL frozen at 5770934 left two
survivors in control logic, both in slice 6.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Survivor
     - Test
     - Result
   * - 91, ``write_table.sv:175``, entry 6: the condition of the error
       carry into a successor already in the table stuck at 0, so an error
       carried into entry 6 is lost
     - ``bursts``, all eight ports: an error carried into every entry of the
       write table (below)
     - caught, BRESP 0 of ID 5 where 2 and then 3 are expected
   * - 109, ``cdc_word.sv:56``, status crossing: ``settle_count[1]`` stuck
       at 0, so the held word reloads two cycles after a core reset, while
       the ring side may still capture the old one
     - ``reset_sweep`` with the held-word monitor bound (below)
     - caught where the monitor is bound, not in the mutation check

The mutant sits in the unrolled condition of one entry, so it shows only
when an error is carried into entry 6 while that entry waits for its own B.
The random bursts of port 6 run on one ID, and in them errors were carried
only into entries 0 to 3 of slice 6. In the new step, single-beat writes on
IDs 16 and up take the lowest entries and wait for their B until 60 cycles
after the error, and a 6-beat write on ID 5 from line offset 0x30 then
splits into subbursts of 1, 4 and 1 beats in the next three entries. The
first subburst returns SLVERR (DECERR with an odd number of writes waiting)
once the second is in the table, so the error is carried into the second
subburst's entry and from there into the third one's. With 0 to 14 writes
waiting the carries reach entries 1 to 15. With 15, the write in entry 0 ends
150 cycles ahead of the error, and the second subburst is issued into entry
0. All eight ports run each step at once. The agents compare the burst's B
with the merge of its three responses (*lightship-axi interface*, Write
responses), and the step fails if a scripted subburst never reached the
master port or if the second subburst's AW was not accepted before the
error came back. A probe outside the bench saw the carries reach every
entry of every slice. Four builds judge the step:

.. list-table::
   :header-rows: 1

   * - Build
     - Bench before
     - Bench with the step
   * - the mutation check's netlist, mutant 91 selected
     - passes
     - fails twice at port 6 (4 and 5 writes waiting)
   * - copy of the RTL, carry into entry 6 of slice 6 removed by hand
     - passes
     - fails alike
   * - copy of the RTL, carry into every entry of slice 6 removed
     - fails in the random bursts of port 6
     - fails
   * - the RTL, or the netlist with no mutant selected
     - passes
     - passes

The settle mutant changes no value at the pins. A reset that drops the
request while the ring side holds it in its synchronizer is followed there
by one more capture, and the mutant lets the core load a new word before
that capture. With zero delays the capture takes either word whole, and
later words carry the same status. A monitor, ``cdc_word_monitor`` in
``tb/cdc_word_monitor.sv``, is therefore bound into every instance of
``cdc_word``: the configuration and status crossings of each slice and the
top's status crossing, seventeen in all. It judges the
crossing by its definition, without synchronizer modelling and without the
crossing's own ready signal. A capture may be pending from the source edge
where ``request`` rises until ``request`` is low and both stages of
``u_request_sync`` and ``acknowledge`` are back at 0, and
``a_held_word_stable`` fails when ``held_word`` changes at a source edge
that was preceded by a pending capture. Nothing is judged until both sides
have been reset. At its end a run prints the number of monitors, source
resets, source resets that met a pending capture and word changes, with
those that were the first after a source reset.

A word that is loaded again with the same value changes nothing, so the
monitor needs status words that change with the reset. This is why the core
resets of ``reset_sweep`` come with STALL_STATUS set on every slice. The
monitor cannot stand in the design description's bench: the sign-off's
design check rejects a bench that reaches inside the design, ``bind``
included. ``make sva`` binds it into every run, and it builds the same way
in Verilator with the bench's files.

.. list-table::
   :header-rows: 1

   * - Run, monitor bound
     - Source resets
     - With a capture pending
     - Words changed
     - First after a reset
   * - ``mbist``
     - 25
     - 9
     - 640
     - 17
   * - ``regulation``
     - 9
     - 9
     - 364
     - 8
   * - ``resets``
     - 70
     - 54
     - 463
     - 16
   * - ``reset_sweep``
     - 260
     - 162
     - 1,881
     - 240

The other runs have no source reset after the first. The counts are the
same in Verilator and in the simulator of ``make sva``, and every run
passes in both on the RTL. With ``settle_count[1]`` held at 0 in a copy of
the RTL, ``reset_sweep`` fails in both: nine times in the slice-6 status
crossing when only that instance is changed (Verilator), and in every
slice's status crossing at the first core reset when all are (``make sva``,
stopped at ten failures). The other runs pass. The mutation check simulates a flat netlist with no
``cdc_word`` instance, so the monitor binds nothing there and survivor 109
stays. The crossing's unit test (``make cdc-word``), which models
synchronizer resolution, fails on the same copy of ``cdc_word`` in its
fast-source run, with 290 loads during a pending capture in 100 rounds.

The mutation check, repeated with these steps, drew the same mutants. It
caught 30 of 30 over all modules and 19 of 20 in control logic, 2 more
proved equivalent, and survivor 109 was left.

Coverage
--------

Line and branch coverage over all twelve runs, a module's instances counted
once:

.. list-table::
   :header-rows: 1

   * - Bench
     - Lines
     - Branches
   * - before the directed tests above
     - 99.43% (1049 of 1055)
     - 99.08% (431 of 435)
   * - with them
     - 99.81% (1053 of 1055)
     - 99.54% (433 of 435)
   * - release 1.0 (206a854, the top's whole run), with the eastern request
       registers
     - 99.81%
     - 99.54%

The tests of *Survivors of the slice's own check* leave these figures as
they were: 1061 of 1063 lines and 435 of 437 branches at the top, and 750 of
752 lines (99.73%) and 329 of 330 branches (99.70%) in the slice's own
coverage check, both run on e814ce9 with the tests added.

Two branches are left, and no legal input reaches them:

* The fail flag of a BIST collar is set only when a macro reads back other
  data than was written. The macro model has no faults, and a run with
  traffic in flight is outside *lightship-axi interface* (Memory BIST).
* The BIST cycle count saturates at 65,535, but a run is a fixed sequence of
  1,289 cycles.

The plusargs are ``+test=workload``, ``+test=latency``, ``+test=mbist``,
``+test=regulation``, ``+test=ring``, ``+test=bursts``, ``+test=stalls``,
``+test=resets``, ``+test=reset_sweep``, ``+test=roundtrip``,
``+test=singlebeat`` and ``+test=stalls +seed=2``. ``+trace`` prints the
reset and release cycles, and ``+max_errors=N`` lets a run go on past ten
failures. ``+test=non_modifiable`` and ``+test=reset_drop`` run the first
step of ``bursts`` and the last step of ``resets`` alone. They are not in
the design description's list, which holds the twelve runs that the
sign-off command allows.

Readings of the specification
-----------------------------

Where *lightship-axi interface* leaves a choice, the bench takes the reading
below.

* Reset release mirrors entry: outputs may change just after the 8th edge, so
  ``m_axi_rready`` and ``m_axi_bready`` must be high as sampled from the 9th.
  The ring is taken to enter reset within six ``cfg_clk`` edges, and a byte
  sampled from the 5th edge after ``cfg_rst_n`` rises must pass.
* The refresh bound of 400 cycles is counted from the release of the core, or
  from the ring's release after a ring reset, and from the later of both when
  both were reset.
* A ring write reaches the core within 20 ``cfg_clk`` cycles (the bound given
  for status), so a new period starts within about 140 core cycles of the
  frame.
* Subbursts of the reserved burst type are sent as INCR. A frame cut before
  its 4th byte writes nothing. CONTROL is written with bits 1:0 only, because
  the read value of its other bits is not given.
* R beats of different IDs are checked only for the order within each ID.
* With a master that keeps requesting and nothing else holding READY low, a
  regulated port takes its whole budget in every period. The group check of
  the budgets and the write budget under BREADY stalls rest on this.
