lightship-axi interface
=======================

lightship-axi joins eight AXI4 slave ports from the accelerators to one AXI4
master port towards the memory NoC. This note gives what is seen at the ports
and through the configuration ring, in enough detail to build a testbench
from. Where two requests can meet on one address or resource, the outcome is
stated, or the order is stated to be free.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 0.909 ns (1.1 GHz). Every AXI port is sampled on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous at the pin.
   * - ``cfg_clk``
     - in
     - Ring clock, 5.0 ns (200 MHz), asynchronous to ``clk``.
   * - ``cfg_rst_n``
     - in
     - Ring reset, active low, asynchronous at the pin.

``rst_n`` is synchronized with asynchronous assertion, so a pulse shorter than
a cycle is not lost, and is then carried to every part of the core domain
through the same number of registers. The whole core domain, all its ports
included, enters and leaves reset in one cycle.

* Entry: just after the 6th rising edge of ``clk`` after ``rst_n`` falls
  (so from the 7th edge on, as sampled), every VALID and READY output of the
  block is low, and stays low while the domain
  is in reset. Between the fall of ``rst_n`` and that edge the ports may still
  complete handshakes; those transfers are discarded by the reset.
* Release: the core domain leaves reset at the 8th rising edge of ``clk``
  after ``rst_n`` rises (K = 8). The master port may then issue new requests.
  The slave ports keep AWREADY, WREADY and ARREADY low until the configuration
  refresh below has loaded the core copy of every ring register, which takes
  at most 400 ``clk`` cycles after the later of the two releases, with
  ``cfg_clk`` running.
* Minimum length: ``rst_n`` low for at least 4 ``clk`` cycles, and
  ``cfg_rst_n`` low for at least 4 ``cfg_clk`` cycles. Shorter pulses are
  caught by the synchronizers but are not supported.

``cfg_rst_n`` is handled in the same way in the ring domain. The ring leaves
reset at the 4th rising edge of ``cfg_clk`` after the pin rises, and a frame
may start with a byte sampled at that edge. A ring reset returns every ring
register to its reset value.

When either reset ends, each ring node sends all its registers to the core
domain again (the refresh). The ring-side registers are the master copy, so
a ring read always shows what the core enforces once the refresh is done.

* Core reset alone: the regulation counters, tables, FIFOs and BIST results
  are cleared. The programmed configuration is kept on the ring side and
  reloaded.
* Ring reset alone: the core keeps running and finishes outstanding
  transfers. The slave ports close within three ``cfg_clk`` cycles of the
  fall of ``cfg_rst_n``, the configuration returns to reset values and is
  reloaded, and new requests wait until then.
* A ring write during a core reset is taken by the ring side and reaches the
  core with the refresh.

``rst_n`` must be asserted together with the resets of the accelerator
masters and of the NoC port that connect to the block. A core reset discards
every outstanding transfer inside the block, so a response that the NoC
returns afterwards for a request issued before the reset would be matched
against new requests. The block does not filter such responses.

Slave ports
-----------

Slave port N (N = 0 to 7) is ``sN_axi_*``. Ports 0 to 3 are on the north edge
and 4 to 7 on the south edge.

.. list-table::
   :header-rows: 1

   * - Channel
     - Signals
   * - AW
     - ``awvalid``, ``awready`` (out), ``awid[5:0]``, ``awaddr[39:0]``,
       ``awlen[7:0]``, ``awsize[2:0]``, ``awburst[1:0]``, ``awlock``,
       ``awcache[3:0]``, ``awprot[2:0]``, ``awqos[3:0]``
   * - W
     - ``wvalid``, ``wready`` (out), ``wdata[127:0]``, ``wstrb[15:0]``, ``wlast``
   * - B
     - ``bvalid`` (out), ``bready``, ``bid[5:0]`` (out), ``bresp[1:0]`` (out)
   * - AR
     - ``arvalid``, ``arready`` (out), ``arid[5:0]``, ``araddr[39:0]``,
       ``arlen[7:0]``, ``arsize[2:0]``, ``arburst[1:0]``, ``arlock``,
       ``arcache[3:0]``, ``arprot[2:0]``, ``arqos[3:0]``
   * - R
     - ``rvalid`` (out), ``rready``, ``rid[5:0]`` (out), ``rdata[127:0]`` (out),
       ``rresp[1:0]`` (out), ``rlast`` (out)

REGION and USER are not implemented. Every port follows the AXI4 handshake
rules. The masters must keep the AXI4 rules as well: a burst does not cross a
4 KB boundary, WRAP bursts have 2, 4, 8 or 16 beats, W beats of a write come in
AW order. The block does not check these rules. Where a master breaks one (a SIZE wider
than the bus, a WRAP of another length, a burst across 4 KB), the data and
responses are undefined, but the port does not hang: every burst still gets
its responses. The requests issued for a SIZE wider than the bus are given
under Bursts and subbursts.

Bursts and subbursts
~~~~~~~~~~~~~~~~~~~~

Every burst leaves the master port as one or more subbursts, each issued as a
separate AXI4 burst. A subburst has at most four beats and never crosses a
64-byte line, except where a burst is not split (below) and leaves as one
subburst of up to 16 beats. Beats of ``2**size`` bytes follow AXI4 address
rules: the first beat of an INCR burst may be unaligned, the others are
aligned to the size.

* INCR: the subburst ends at the earliest of four beats, the end of a
  64-byte line, or the end of the burst. Each subburst is INCR, starting at
  its first beat's address (the first keeps the original, possibly unaligned,
  address).
* WRAP: the beats are taken in the burst's own order, and a subburst also
  ends where the address wraps to the start of the wrap container. Each
  subburst is sent as INCR.
* FIXED: subbursts of at most four beats, each FIXED at the burst's address.
* An exclusive burst (LOCK high) of at most 16 beats and at most 128 bytes
  is a legal exclusive and is not split. An exclusive burst beyond those
  limits is treated as a normal burst with LOCK low.
* A Non-modifiable burst (CACHE[1] low) of at most 16 beats is not split
  either, whatever its size in bytes, because AXI4 forbids splitting it
  (*AMBA AXI and ACE Protocol Specification*, A4.3.1). A longer one is split
  by the rules above.
* A burst that is not split is one request with the burst's own address, LEN
  and type.
* Burst type 3 (reserved) is treated as INCR, also when the burst is not
  split.
* ID, SIZE, CACHE, PROT and QOS are copied to every subburst. LOCK is high on
  a legal exclusive and low otherwise.
* A request whose address passes 2\ :sup:`40` wraps to 0.

Every subburst of one burst is issued before any subburst of the next burst
in the same direction of the same port, and subbursts leave in the order of
the burst's beats.

A SIZE wider than the bus (5 to 7) follows the same rules with ``2**size``
bytes a beat, and the exclusive limits are judged on those bytes too. An
exclusive burst of SIZE 6 with more than two beats, or of SIZE 7 with more
than one, is therefore not a legal exclusive and is sent with LOCK low. A
SIZE 7 beat is wider than a line, so an INCR or WRAP burst of SIZE 7 that is
split goes out as one-beat subbursts. Of these, and of a split WRAP burst
whose container is wider than 256 bytes, only the first subburst has a
defined address.

Read responses
~~~~~~~~~~~~~~

R beats are returned in the order in which they arrive from the master port.
The NoC keeps the order of responses with one ID, so the beats of one burst,
and bursts with one ID, come back in order. Beats of bursts with different
IDs may interleave at the slave port, as AXI4 allows, in the order of their
arrival at the master port.
RID is the burst's ID, RRESP is the response of that beat as given by the NoC,
and RLAST is high only on the last beat of the original burst.

Write responses
~~~~~~~~~~~~~~~

One B is returned for every write burst, after the B of its last subburst has
arrived. BRESP is DECERR if any subburst returned DECERR, else SLVERR if any
returned SLVERR, else the response of the last subburst (OKAY, or EXOKAY for
a legal exclusive). B responses with one ID are returned in order; the
order between IDs is free.

Write data
~~~~~~~~~~

W beats are taken into a 64-beat buffer, and WREADY is low only while the
buffer is full, during reset and refresh, or while ``mbist_en`` is high. A
write subburst is offered to the master port only when all its beats are in
the buffer, and a burst's AW must have been accepted before its subbursts can
be issued. WSTRB is passed as given.

Flow control and outstanding transfers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port keeps ``OUTSTANDING`` (16) table entries for reads and 16 for
writes.
A subburst holds an entry from its issue until its last R beat (reads) or its
B (writes) arrives. The entry of the final subburst of a write burst is held
until the merged B has been accepted at the slave port, so B is never
dropped however long BREADY stays low. Read subbursts are also issued only
when the read data buffer (64 beats) has space reserved for all their beats,
so RREADY low never stops the master port's R channel.

Regulation
~~~~~~~~~~

Each port can be regulated. When CONTROL.regulate is set, the port counts
accepted AR handshakes and accepted AW handshakes in each regulation period of
PERIOD core cycles (0 means 65,536). Once READ_BUDGET AR handshakes have been
accepted in a period, ARREADY stays low until the next period starts; likewise
AWREADY with WRITE_BUDGET. A budget of 0 blocks that direction. The count is
per burst, whatever its length, and a burst that has been accepted always
completes: W beats are never held back by the budget.

A period starts in the second cycle after the core leaves reset, when PERIOD
cycles have passed, and in the cycle after a write to CONTROL, PERIOD,
READ_BUDGET or WRITE_BUDGET reaches the core (handshakes in the cycle of the
load still count in the old period). A new period clears both counts, so a
change mid-period takes effect at once and starts a fresh period. The
refresh after either reset loads every register and so also starts a period.

Write-stall monitor
~~~~~~~~~~~~~~~~~~~

The port watches write bursts in AW order. The current burst is the oldest
one whose AW has been accepted and whose last W beat has not. From the cycle
after its AW handshake up to its WLAST handshake, every cycle in which WVALID
is low counts as a stall cycle of that burst. Stall cycles count only while
CONTROL.monitor is set, against STALL_LIMIT as it stands in each cycle. When
a burst's stall cycles exceed STALL_LIMIT, the port sets STALL_STATUS.flag,
stores the burst's ID in STALL_STATUS.id and adds one to STALL_STATUS.count
(saturating at 255). Each burst is counted at most once. W beats sent ahead
of their AW are not stall cycles of any burst. The monitor tracks up to
eight accepted bursts whose data is not complete; a burst accepted while
eight are tracked is not monitored. A refresh after either reset clears
STALL_STATUS.

Master port
-----------

``m_axi_*`` carries the same fields as the slave ports, with IDs of 9 bits and
LEN of 8 bits. Every output is driven from a register.

* IDs: ``m_axi_arid = {N[2:0], s_arid[5:0]}`` for port N, and the same for AW.
  R and B beats are routed back by the upper three ID bits.
* LEN is at most 3, except for an unsplit exclusive or Non-modifiable burst
  (at most 15), so ``m_axi_awlen[7:4]`` and ``m_axi_arlen[7:4]`` are always
  0.
* AR and AW requests from different ports are granted by two round-robin
  arbiters, one request per cycle each. The port granted last gets the lowest
  priority next; after reset port 0 has the highest. A port that keeps
  requesting is granted within eight grants. Beyond that, the order of
  requests from different ports, including requests to one address, is free.
* W beats are sent in the order of the AW requests on the master port, back
  to back where the buffers allow, with WLAST on the last beat of each
  subburst. The first W beat of a subburst is never sent before its AW has
  been offered.
* RREADY and BREADY are high whenever the core domain is out of reset.
* Contention aside, the master port carries one AR, one AW, one R beat and one
  W beat per cycle.
* One port alone issues at most three subbursts a direction in 10, 8, 6 or 5
  cycles, for slices 0 and 4, 1 and 5, 2 and 6, and 3 and 7.

Latency
~~~~~~~

Latencies are counted in rising edges of ``clk``, for any port, without
contention and with READY high on the receiving side. A latency of N means
that a handshake sampled at edge e leads to VALID being sampled high, with the
resulting transfer, at edge e + N at the latest.

.. list-table::
   :header-rows: 1

   * - Path
     - From
     - To
     - Limit
   * - AR
     - AR handshake at a slave port
     - first ``m_axi_arvalid`` of its first subburst
     - 8
   * - AW
     - the later of the AW handshake and the handshake of the last W beat of
       the first subburst
     - first ``m_axi_awvalid`` of that subburst
     - 8
   * - R
     - R handshake at the master port
     - ``sN_axi_rvalid`` with that beat
     - 9

Configuration ring
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``cfg_in_valid``, ``cfg_in_data[7:0]``
     - in
     - one byte per ``cfg_clk`` cycle into the ring
   * - ``cfg_out_valid``, ``cfg_out_data[7:0]``
     - out
     - the same bytes after they have passed every node

The ring is a chain of one-byte stages on ``cfg_clk``: the top's node (node
8), then the nodes of slices 0 to 7, then an output register. A byte appears
at ``cfg_out`` exactly 10 ``cfg_clk`` cycles after it was sampled at
``cfg_in``, with its valid bit. Nothing is ever held back.

A frame is four bytes on four consecutive cycles with valid high:

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - command: bit 7 write (1) or read (0), bits 3:0 node (0 to 7 slices, 8 top), bits 6:4 zero
   * - 1
     - register address
   * - 2
     - data bits 7:0
   * - 3
     - data bits 15:8

Each node counts the bytes of a frame and returns to byte 0 after the fourth
byte or after any cycle with valid low. A node that is not addressed passes
the frame unchanged. The addressed node passes a write frame unchanged and
writes the register; on a read it replaces bytes 2 and 3 with the register's
value, taken from one sample of the register at byte 2. Byte 2 is replaced
also when the frame ends after it. Unknown addresses, and bits that the
register tables below do not list, read as 0 and ignore writes. A frame
whose command has bits 6:4 set, or a node number above 8, is passed
unchanged by every node.

A write reaches the core within 50 ``cfg_clk`` cycles of its frame's last
byte at ``cfg_in``, unless a later write to the same slice or a reset follows
within that time. A ring reset clears every byte in the ring, and no frame
may be sent while the ring is in reset.

Slice registers (node N = slice N)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - NODE_INFO
     - R
     - N
     - 2:0 slice number
   * - 0x01
     - CONTROL
     - RW
     - 0x0000
     - 0 regulate, 1 monitor
   * - 0x02
     - PERIOD
     - RW
     - 0x0100
     - regulation period in core cycles (0 means 65,536)
   * - 0x03
     - READ_BUDGET
     - RW
     - 0x0010
     - AR bursts per period
   * - 0x04
     - WRITE_BUDGET
     - RW
     - 0x0010
     - AW bursts per period
   * - 0x05
     - STALL_LIMIT
     - RW
     - 0x0100
     - stall cycles allowed per write burst
   * - 0x06
     - STALL_STATUS
     - R, write clears
     - 0x0000
     - 0 flag, 6:1 id, 15:8 count
   * - 0x07
     - BIST_STATUS
     - R
     - 0x0000
     - 3:0 done, 7:4 fail, one bit per macro

Macros 0 and 1 hold bits 63:0 and 127:64 of the write data buffer, macros 2
and 3 those of the read data buffer. Status registers show core-domain values
that reach the ring side within 20 ``cfg_clk`` cycles. A write of any value to
STALL_STATUS clears all its fields. No status value crosses while the core
domain is in reset, so after a ring reset that ends while the core is held
in reset, STALL_STATUS and BIST_STATUS read their reset values until the core
leaves reset.

Top registers (node 8)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - NODE_INFO
     - R
     - 0x0008
     - 3:0 node number
   * - 0x01
     - BIST_CONTROL
     - W
     - 0x0000
     - 0 start (reads as 0)
   * - 0x02
     - BIST_STATUS
     - R
     - 0x0000
     - 0 done, 1 busy
   * - 0x03
     - BIST_CYCLES
     - R
     - 0x0000
     - core cycles of the last run, saturating at 65,535

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``test_mode``
     - static; high for every scan operation. Holds clock gates open and both
       enables of every macro low.
   * - ``scan_en``
     - shift select
   * - ``mbist_en``
     - static; switches every macro collar to the BIST controller and holds
       AWREADY, WREADY and ARREADY of every slave port low
   * - ``scan_in[29:0]``, ``scan_out[29:0]``
     - scan chains: 3N to 3N+2 run through slice N, 24 to 29 through the top.
       They carry shift data alone: ``scan_in`` is ignored and ``scan_out``
       undefined while ``scan_en`` is low.

In functional mode all three static pins are low.

Memory BIST
~~~~~~~~~~~

With ``mbist_en`` high, no traffic in flight and both resets released, a
write of 1 to BIST_CONTROL.start runs March C- (w0; up r0 w1; up r1 w0; down
r0 w1; down r1 w0; r0) on all 32 macros at once, first with a solid and then
with a checkerboard background, one operation per core cycle. BIST_STATUS.busy
is high during the run, BIST_STATUS.done is set at its end and BIST_CYCLES
then holds its length, about 1,300 cycles and never more than 5,000. Each
slice's BIST_STATUS shows done and fail for its four macros; fail is sticky
until the next start. The top's done is set when the last operation has been
issued, and each slice's done bits follow a few cycles later, so the result
is final once every slice shows done. A start with ``mbist_en`` low, or
during a run as defined below, is ignored. After a BIST run the buffers hold
test patterns, and a core reset is needed before functional traffic.

A start crosses from the ring to the core as a four-phase handshake. The top
node passes it on at the first ``cfg_clk`` edge after the one that samples
the frame's last byte at ``cfg_in``, and it arrives at the BIST controller in
the ``clk`` cycle that ends at the 4th rising edge of ``clk`` after that
``cfg_clk`` edge. One cycle more can pass where a ``clk`` edge falls within
the synchronizer's setup time of the ``cfg_clk`` edge. A start written while
an earlier one is still crossing is held and passed on once the earlier
handshake is complete, so it arrives after the earlier start and within 20
``cfg_clk`` cycles of its own frame. Further starts written while one is
held are merged with it.

BIST_CYCLES counts the cycles of a run from the one in which its start
arrived to its last cycle, both included. The controller's busy is high from
the cycle after the start up to and including the last cycle, at whose end
busy falls and done is set. A start that arrives in a cycle with busy high
is during the run:

.. list-table::
   :header-rows: 1

   * - Start arrives in
     - Result
   * - the last cycle of a run, or an earlier cycle of it
     - ignored, and the run ends as it would have
   * - the first cycle with done high
     - a new run: done is cleared and busy set at the end of that cycle, and
       BIST_CYCLES counts the new run
   * - the cycle after that, or later
     - a new run in the same way

A start in the first cycle with done high leaves done high for that one
cycle, so BIST_STATUS may never show the earlier run as done. If the first
of two starts written back to back arrives in the last cycle of a run, it is
ignored and the held second start begins a new run.
