lightship-axi plan
==================

lightship-axi connects eight accelerator AXI4 masters to one AXI4 port of the
memory NoC of an ADAS domain controller. The SoC holds two copies, one for
each LPDDR5 controller pair. It runs at 1.1 GHz on ASAP7 and is built as two
levels: the partition ``port_slice``, which holds everything that belongs to
one slave port and is hardened once and placed eight times, and the top
``lightship_axi``, which holds the spine between the slices and the master
port. The ports, registers and rules where requests meet are given in
*lightship-axi interface*; this note gives the structure, the
floorplan, the clocking and the sizes that follow from them.

Data flow
---------

A request enters its slice at the slave port, is counted by the budget unit,
and is split by the burst equalizer into subbursts of at most four beats that
never cross a 64-byte line. A legal exclusive or a Non-modifiable burst of up
to 16 beats is not split and leaves as one subburst (*lightship-axi
interface*, Bursts and subbursts). Subbursts leave the slice on the spine
side as credit-based requests. In the top they pass up to three spine
stations to the east end, where one round-robin arbiter per direction grants
one request a cycle to the master port. The eastern column has no station, so
its requests pass a register of their own at the east end before the
arbiters.

Write data waits in the slice's 64-beat write buffer. A write subburst is
offered only once all its beats are buffered, so a slow master never holds
the shared W bus. When the top grants the AW, its W scheduler records the
port and beat count in the W order queue and sends ``w_release`` to the slice
at the head of that queue as soon as the W bus is free for that many beats.
The slice then sends the beats at a fixed latency. Releases are delayed per
column so that every slice takes the same number of cycles from release to
the top's W register, and the W bus is one OR-merged bus.

R and B return on two broadcast buses with the 9-bit ID. Each slice takes the
beats whose upper ID bits equal its number. The read buffer has space
reserved for every read subburst in flight, and the write table keeps the
final entry of a burst until its merged B has been accepted, so the top
never stalls R or B.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - slice
     - slave interface
     - registers and skid buffers on all five channels, protocol assertions
   * - slice
     - budget unit
     - AR and AW bursts per regulation period
   * - slice
     - burst equalizer
     - splitter, read and write tables of ``OUTSTANDING`` entries, R sideband, B merge
   * - slice
     - write data buffer
     - 64 beats, data in two SRAM macros, strobes and WLAST in flops
   * - slice
     - read data buffer
     - 64 beats, data in two SRAM macros, RID, RRESP and RLAST in flops, four-entry output stage
   * - slice
     - write-stall monitor
     - stall cycles per write burst against a programmed limit
   * - slice
     - ring node
     - one ring stage, the slice's registers, the crossing to the core
   * - slice
     - BIST collars
     - one per macro, mux to the BIST bus, compare, fail and done bits
   * - top
     - spine stations
     - one register stage at each of the three column boundaries
   * - top
     - east request registers
     - one register stage on the AR and AW requests of the eastern column
   * - top
     - request queues and arbiters
     - three entries per port and direction, round robin for AR and AW
   * - top
     - W scheduler
     - W order queue, release, skid buffer
   * - top
     - return routing
     - R and B broadcast buses
   * - top
     - master interface
     - registers on every master port signal
   * - top
     - memory BIST controller
     - March C- on all 32 macros at once
   * - top
     - ring ends, reset synchronizers, scan ports
     - ends of the ring and the reset pipelines

Write table
~~~~~~~~~~~

A write subburst takes an entry of the write table when it is issued. Every
entry but the final one of its burst is freed when its own B arrives, and its
response is carried into the burst's next entry, or into the splitter's
response register if that subburst has not been issued yet. Only the final
entry waits until the merged B has been accepted at the slave port. A burst
of more subbursts than entries (an aligned 64-beat write makes 16) therefore
keeps moving, and a long burst holds only one entry beyond the usual
subburst life.

The protocol models settled the details of this scheme:

- A freed non-final entry passes on the merge of the response it already
  holds and its own B.
- The entry of a subburst issued in the same cycle as a carry takes the
  splitter's register merged with that carry, rather than stalling the issue
  for a cycle, which would cost AW latency.
- An R beat or a B belongs to the oldest entry with its ID that still waits
  for it; a final entry that holds its merged B for BREADY is skipped. Age
  follows issue order, not slot number, and a freed slot is reused from the
  next cycle.
- The splitter's register is cleared when a burst's first subburst is issued
  and takes carries only while the burst's next subburst is unissued.
- Merged B responses are offered from the oldest final entry that holds one.
- A write subburst is issued no earlier than the cycle after its last W beat
  was accepted.
- W release counts the beats in flight and may start in the cycle in which
  the previous release sends its last beat. The skid holds 30 beats, the
  release latency of 12 cycles plus 18. A beat gives its entry back two
  cycles after it reaches the W register, when it leaves the master port,
  so at one beat a cycle the next release finds room for 16 beats just as
  the previous one ends, and unsplit 16-beat releases keep a beat on the
  master port in every cycle. The skid never overflows, since a release
  waits for room for all its beats.

Sizes and margins
-----------------

Round trip and table size
~~~~~~~~~~~~~~~~~~~~~~~~~

The round trip is the life of a table entry at the slice, from the issue of
its subburst to its release. One beat a cycle needs as many beats in flight
as the round trip is long. With ``OUTSTANDING`` entries of four beats each,
the port holds full rate against a life of ``4 * OUTSTANDING`` cycles: 32
cycles for the planned 8, and 64 for the 16 that the first synthesis set
(*First synthesis and the table size* in the runs). For reads the life is
the path to the master port (5 cycles from the slice output), the NoC's
latency, the R path back (8 cycles) and the three beats after the first,
because the entry is released by the last beat. A life of 64 cycles then
leaves about 48 cycles to the NoC, so with some margin the NoC may take up
to about 40 cycles. For writes the life also holds the W release loop and,
for a final subburst, the return of the merged B. The read buffer of 64
beats holds sixteen 4-beat reservations, which is why ``OUTSTANDING`` stops
at 16.

Latency
~~~~~~~

Counted in core cycles without contention, for the farthest slice, where a
station is one cycle.

.. list-table::
   :header-rows: 1

   * - Path
     - Stages
     - Cycles
     - Limit
   * - AR or AW, slave port to master port
     - slice input, equalizer, slice output, three stations, arbiter, master register
     - 8
     - 8
   * - R, master port to slave port
     - master register, three stations, slice input, buffer write, buffer read, slice output
     - 8
     - 9

There is no spare cycle on AR and AW, so the equalizer issues the first
subburst in the cycle after acceptance, and a station can be removed but
never added. For AW the count starts when both the AW and the last W beat of
its first subburst have been accepted.

Each column nearer the east end skips one station and saves a cycle, so
columns 1 and 2 take 7 and 6 cycles. The eastern column would take 5, and its
request register makes it 6.

Slice area
~~~~~~~~~~

The slice is planned at about 25,000 cells. At about 0.13 um\ :sup:`2` per
cell on ASAP7 that is 3,300 um\ :sup:`2`, and the four macros (8.36 by 28 um)
add 936 um\ :sup:`2`. At 54% utilization the slice needs about
7,900 um\ :sup:`2`, which is about 175 by 46 um. The first synthesis sets the
real figure (see the runs).

Strip
~~~~~

Four slices and three channels of at most 12 um make a row of about 730 um.
The east end adds about 30 um for the arbiters, W scheduler, master interface
and BIST controller. The height is two slice rows (92 um), the spine (70 um)
and two edge rows of about 3 um for the top's port buffers, so about
168 um. The strip is then about 760 by 168 um, or 4.5:1.

Spine height
~~~~~~~~~~~~

About 1,530 signals cross the spine just west of the east end: eight request
pairs of about 70 bits, the W bus (146 bits), the R bus (140), the B bus (12),
credits, releases, the BIST bus, ring, scan ends and resets. The slices block
M1 to M6 and M7 runs vertically, so the spine carries all horizontal top
routing on M2, M4 and M6. M4 (48 nm pitch) and M6 (64 nm) give 36.5 tracks
per micron together, so at a usable share of about 75% 1,530 signals need
about 56 um. The top's own cells need M2, and the stations sit in the spine
too, so we plan 70 um and size it from the global-route congestion of the
first top placement.

Station hop
~~~~~~~~~~~

A station hop spans one slice width plus a channel, at most about 190 um. At
the slow corner a repeated wire of that length costs about 100 ps, which with
the station's clock-to-output and the slice's input setup leaves most of the
909 ps period.

Port budgets of the slice
~~~~~~~~~~~~~~~~~~~~~~~~~

Every slice port except the straps and the static test pins is registered
inside the slice, so its budgets are the same in both orientations. On the
slave side the top's 320 ps at the die pin are followed by the edge buffer
and a few microns of wire. On the spine side the other end is a station
register or the east end at most one hop away, and the eastern column's AR
and AW requests end in their own register there. The budgets in the slice's
own constraints are derived in *lightship-axi floorplan*, section Slice port
budgets.

Clocking
--------

``clk`` enters at the east edge and runs west along the spine as a trunk,
with a tap at each slice's clock pin. The top's tree is balanced against the
insertion delay that the slice's timing views give, so that flat timing
matches. ``cfg_clk`` follows the same route and is not balanced to ``clk``.

The ring and the core meet only in the ring nodes. Configuration reaches the
core through a held word qualified by a four-phase request and acknowledge,
and status returns the same way. The word is held from the request until
the destination has captured it. After a source reset no word is loaded
until a ping has made two round trips through the destination, so a reset
cannot change a word that is being captured, at any ratio of the clocks.
These crossings are bounded by a maximum delay of one core period in the
constraints.

Register file clocks
~~~~~~~~~~~~~~~~~~~~

Each register file port has its own clock gate. The SRAM wrapper puts two
``clock_gate`` instances in front of the macro, one on ``wclk`` enabled by the
macro's write enable and one on ``rclk`` enabled by its read enable, so a
slice has eight. The two macros of a FIFO are enabled together in func and
in mbist, where every collar takes the same broadcast command, so one gate a
FIFO port would serve as well. We keep one gate a macro port, because the
wrapper holds one macro and each gate then drives a single macro pin.

.. list-table:: What opens a register file clock gate
   :header-rows: 1

   * - Mode
     - Enable
     - Test enable
   * - func
     - the collar's function enables (``func_wen``, ``func_ren``)
     - low
   * - mbist
     - the collar's registered BIST enables (``bist_wen``, ``bist_ren``)
     - low
   * - shift
     - held low by the collar
     - ``test_mode``, high

The enable is the same signal that reaches the macro's ``wen_in`` or
``ren_in``. In mbist the March test therefore runs at speed through the gate
it uses in func. In shift and capture the gate is held open like every other
gate, and the collar holds both macro enables low, so the macro neither
writes nor changes its read data.

A stopped clock changes no function of the macro. The register file's model
and Liberty act only on a rising clock edge with the port enabled. Without an
edge, as with an edge and the enable low, the stored words and the read data
hold. The first access after a stopped clock needs nothing more, because the
gate's latch takes the enable while the clock is low and passes the very edge
that the port would have used. A read of the word being written in one cycle
still gives no defined data, as before. Nothing seen at the block's ports or
registers changes, so *lightship-axi interface* stands as it was.

Each gate is placed beside the clock pin that it drives, outside the macro's
halo, and drives the pin through a BUFx6f of its own. The macro pin is 25 fF,
and an ICGx1 alone would give it an edge of about 300 ps at SS, beyond the
227 ps to which the macro's clock tables reach, and 145 ps of delay. The
gates' clock pins are hung on a buffer beside a leaf of the tree that drives
clock gates, so the gates switch with the slice's other gates and the macro
pins, a gate and a buffer further down, come out a little ahead of the flops.
Their lead is no longer enough for the 50 ps of hold at the macro inputs, so
those get hold buffers in func and, in a repair of their own, in mbist.

The enable paths start at flops in the collars and the FIFOs. They are timed
at the gate's clock pin, about 45 ps ahead of the macro pin, less the clock
uncertainty and the gate's setup, and keep several hundred picoseconds.

Resets
~~~~~~

``rst_n`` is synchronized once, with asynchronous assertion, and reaches every
part of the core domain through the same number of registers, so the whole
domain leaves reset at the 8th edge after the pin rises (K = 8). It enters
reset just after the 6th edge after the pin falls. ``cfg_rst_n`` likewise
leaves reset at the 4th ``cfg_clk`` edge.

The minimum length of either reset is four cycles of its own clock. The
synchronizers need two, and the reset must be seen by a ring node's crossing
in the middle of a transfer, whose handshake toggles are registered twice in
each direction, before the node can start its refresh. The refresh sends
seven words, each a handshake of about four ``cfg_clk`` cycles (22 core
cycles), so it is bounded by 400 core cycles with margin.

``rst_n`` is asserted together with the resets of the NoC port and the
accelerator masters. A core reset discards every outstanding transfer, and a
NoC that kept running would return responses that match new requests with
the same ID.

Power
-----

Each slice has its own grid on M1 and M2 rails and M5 and M6 straps, with M5
straps over the macros' M4 supply pins and power pins on M6. The top has M7,
M8 and M9 straps, M7 dropping onto the slices' M6, and its own cell regions
get rails and M5 and M6 straps like a slice. The static IR-drop budget of 3%
is split as 1% inside the slice and 2% at the top, because the drops of the
two levels add. Each macro counts as 2.5 mW on top of its Liberty power. At
the top, each hardened slice copy is loaded with the power of the slice's own
sign-off run, so the top's grid carries the current of all 32 macros and all
slice cells.

The register files' clock pins were most of a slice's power while they ran
every cycle. The macro's Liberty charges 1.345 pJ on each edge of ``rclk`` and
``wclk``, which is 2.96 mW a pin at 1.1 GHz, whether or not the port is
enabled. Release 1.1's sign-off power run of the slice (workload run, 39.79 mW)
splits as below, by ``scripts/register_file_power.py``.

.. list-table:: Slice power in the workload run, release 1.1 (mW)
   :header-rows: 1

   * - Class
     - Power
   * - Register files, clock pins (8 pins)
     - 23.67
   * - Register files, other pins
     - 0.02
   * - Register files, leakage
     - 0.52
   * - Register files, allowance (4 x 2.5 mW)
     - 10.00
   * - Other clock gates (149)
     - 0.07
   * - Clock tree
     - 2.20
   * - Logic
     - 3.32
   * - Slice
     - 39.79

In that run the write FIFO's macros are written and read in 11.57% of the
cycles and the read FIFO's in 11.89%, about an eighth each, because each port
carries an eighth of the master port's beats. With each port's clock gated by
its enable the clock pins take 2.96 mW times the enable's duty, 2.78 mW for
the four macros, and the eight gates add about 0.004 mW at the mean power of
the slice's other gates. The slice is then expected at 18.90 mW, and the block
at 329.88 - 8 x (39.79 - 18.90) = 162.7 mW, 51% below release 1.1. The
allowance of 2.5 mW a macro stays, so 10 mW of each slice's figure does not
move with gating. The derivation leaves out the wires to the macro clock
pins, about 0.1 mW a slice at full rate, which now switch at the enables'
duty too.

Test
----

Scan
~~~~

Every register is scanned except the reset synchronizers and the first stages
of crossing synchronizers. Each slice has three chains and the top six, 30 in
all against a limit of 32. A slice has about 4,500 ``clk`` flops and about
120 ``cfg_clk`` flops, so a chain may change clock once, at its end, from
``clk`` to ``cfg_clk`` through a lockup latch (DLLx1). Three slice chains are
then about 1,540 flops each, and the top's six chains should hold about 1,400
to 1,700 flops each to stay within 10%; the chain lengths are set at
stitching from the measured flop counts. Clock gates are ASAP7 ICG cells
behind a wrapper, with the test enable on ``test_mode``. The collars hold both
macro enables low while ``test_mode`` is high.

Memory BIST
~~~~~~~~~~~

March C- takes ten operations per word. With 64 words and two backgrounds a
run takes 2 x 10 x 64 = 1,280 operations, one a cycle, plus a short tail for
the last compares to pass the stations and collars: about 1,300 cycles
against the 5,000 allowed. All 32 macros run at once from one broadcast bus.
Every macro input is driven by a flop through the collar mux alone and every
macro output goes straight into a flop. With the macro's 218 ps access and
50 ps setup, both taken 10% slower because the view is typical only, the read
path keeps about 600 ps of slack, well above the required 45 ps.

Threshold voltage
~~~~~~~~~~~~~~~~~

Synthesis gets LVT first and SLVT only for repair, which keeps SLVT below 28%
of the cells.

Protocol model
--------------

The ordering rules are the block's main job, so they were model-checked
before the equalizer and the W scheduler were settled. The models, what they
cover and what they found are described in *lightship-axi protocol model*.

RTL freeze
----------

The RTL was first frozen at commit 6d15d1a: the files under ``rtl/`` and
the register file and clock gate models under ``models/`` as they stand
there. The whole sign-off runs of both levels and flat timing in all three
modes were made on this RTL. From there on, an RTL change needs a reason from
a sign-off report, a review finding or a failing test, named in its commit
and in a run record.

Seven changes have been made since, and the RTL is now frozen at commit
d356179.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The AR and AW requests of slices 3 and 7 are registered at the east
       end before the request queues, valid and data, the data behind a clock
       gate enabled by valid as in a station (*lightship-axi design
       review*, DR-16).
     - The final checks on the routed top (``make final-checks`` on
       a6b4e23, *Top: denser grid, station fences, views with wires, whole
       sign-off*) found ``ar_req_valid`` of ``u_slice3`` at output setup
       -507.5 ps against the slice's 200 ps budget. The eastern column had no
       station, and a request arriving at an empty queue passes straight into
       the round robin, so the top spent about 700 ps behind that pin. One
       abstract serves all eight copies, so the budget must hold at the
       worst of them.
   * - The stall monitor flags a burst once its stall count is at or above
       STALL_LIMIT, and no longer only when the count equals it (commit
       615c0ba, *lightship-axi design review*, DR-17).
     - A protocol checker's directed case (``make sva-limit``) lowered
       STALL_LIMIT below a burst's stall count in mid-burst; the monitor
       never flagged the burst, where *lightship-axi interface* flags every
       burst whose stall cycles exceed the limit. The burst's flagged bit
       still keeps it to one flag.
   * - Each register file port's clock is gated by that port's enable in the
       SRAM wrapper (commit b2551fd, *lightship-axi design review*, release
       1.2 findings).
     - Release 1.1's sign-off power run of the slice (*Top: clock skew by
       cause*) gave 39.79 mW a slice, of which 23.67 mW were the register
       files' eight clock pins, charged on every edge while the ports were
       enabled in about 12% of the cycles (see Power).
   * - A Non-modifiable burst (AxCACHE[1] low) of up to 16 beats leaves as
       one subburst with its own address, LEN and type, as a legal exclusive
       does (commit 8814b47).
     - The ``bursts`` run's first step, three Non-modifiable requests, fails
       on b2551fd: a 4-beat WRAP read at 0x0a00001030 leaves as two INCR
       requests, where AXI4 forbids splitting it (*AMBA AXI and ACE Protocol
       Specification*, A4.3.1).
   * - The stall monitor's WVALID and WLAST hold assertions allow a WVALID
       that a master drops at the reset pin until the slice's reset arrives
       (commit ecdd26a).
     - The ``resets`` run's last step, masters dropping VALID at the fall of
       ``rst_n`` while waiting, stops on ``a_w_valid_held`` on b2551fd.
   * - After a source reset, the held-word crossing loads no word until a
       ping has made two round trips through the destination (commits
       434b2f5 and 5770934).
     - The crossing's unit test (``make cdc-word``) fails on b2551fd: a
       source reset let ``held_word`` reload while the destination could
       still capture it.
   * - The W skid holds the release latency plus 18 beats, 30 in all, where
       it held 28 (commit d356179).
     - The ``long_writes`` run (``make bench-rates``), every port writing
       unsplit 16-beat Non-modifiable bursts, fails on 5770934: the master
       port writes 15.648 GB/s, two idle W cycles after every subburst,
       against 17.6 GB/s.

The register adds a cycle to the eastern column's requests and none to its
credits. The column's credit loop grows from four cycles to five, which its
three credits still cover for 4-beat subbursts, and a request in the
register holds its credit as one in a station does, so the three-entry
queues still cannot overflow. The valid bits take the top logic's own reset
stage, the fifth after the synchronizer, so the core domain still enters and
leaves reset in one cycle.
