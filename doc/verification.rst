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
by the sampled AW and W channels, and the rule by which regulated handshakes
must group.

The bench checks the following in every run:

* Each AR and AW handshake at the master port against the next expected
  subburst of its port, in order, field by field.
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
they hold their outputs until the block has entered reset; the last phase of
the ``resets`` run lowers VALID at the pin instead.

Runs
----

Each run is selected by ``+test`` and runs in the Verilator build from the
project root with ``+period_ns`` appended. Together the runs take about 12 s
on the current RTL.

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
       which every port still has work queued.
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
       ignored: one run, the same BIST_CYCLES, busy low after done. Then a
       ring reset while the core is held in reset, after which the top's
       BIST_STATUS and BIST_CYCLES and every slice's BIST_STATUS read 0.
       Then the core reset ends, functional traffic, and a start with
       ``mbist_en`` low that must be ignored. Fails above 5,000 cycles.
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
       those flagged from the frame on.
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
     - Beat by beat at the master port: full-width INCR of 1 to 16 beats at
       every line offset, 64-beat aligned and unaligned and 256-beat bursts,
       narrow unaligned INCR, WRAP of 2, 4, 8 and 16 beats at every size,
       FIXED, bursts that end at a 4 KB boundary or at the top of the address
       space, the reserved burst type, exclusives of 1 to 16 beats (unsplit,
       LOCK kept, EXOKAY) and ones too large (split, LOCK low), one ID
       throughout on one port. The NoC returns SLVERR and DECERR on about 10%
       of R beats and B, interleaves IDs and stalls every channel. Then both
       counterexamples of the protocol models as directed writes (see
       below), and errors carried while other writes are in flight.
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
       be accepted within 400 cycles of the release. The last phase resets
       the masters at the pin.
     -
     - DR-06, DR-07, DR-14
   * - ``reset_sweep``
     - A core reset started in each second cycle of the 40 core cycles after a
       ring write of READ_BUDGET, then readback and enforcement of the new
       budget; a ring reset started every third cycle after a ring write of
       CONTROL, then reset values read back and no regulation.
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
     - ``mbist``: a start 600 cycles into a run, one run only
     - not caught (below)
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
start is still crossing to the core, where the RTL sends it after the
earlier one. If the earlier start began a run, the later one is a start
during that run and both designs ignore it. A difference shows only when the
earlier start is ignored because a run is just ending and the later one is
written after the end, within the few ``cfg_clk`` cycles of the crossing.
*Memory BIST* gives neither the delay from the frame to the core nor the
moment from which a start counts as during a run, so the bench cannot tell
which outcome is right in that window. Two starts written back to back are
not tested for the same reason, and the mutant stays a survivor.

The whole mutation check, repeated with the new bench, drew the same 50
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
failures.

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
* After a ring reset while the core is held in reset, the status registers
  read their reset value of 0 until the core is released, because the core
  in reset has no other value to report.
