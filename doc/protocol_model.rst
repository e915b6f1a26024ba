Protocol models
===============

The ordering rules of the burst equalizer and the W scheduler are checked
with two Murphi models before their RTL is written. ``make model`` generates
the checkers with rumur, compiles them with ``cc -O2 -mcx16`` and runs them on
four threads. It fails on any error, on a missing summary and on a run longer
than five minutes. The models live in ``model/``, where ``make -C model``
runs them alone, and their build products in ``build/model``.

Both models check the same four things:

- ownership: every table entry belongs to exactly one subburst, and every R
  beat and B response is matched to the entry of the subburst that the NoC
  answered
- data: every R beat reaches the burst that asked for it, in beat order,
  with RLAST only on the last beat, and every merged BRESP equals the merge
  of what the NoC returned for that burst
- order: same-ID order of R and B at the slave port, W beats at the master
  port in AW grant order, and WLAST on the last beat of every subburst
- deadlock: every burst completes

A message or beat that arrives when no entry expects it is an error.

Message model
-------------

``model/messages.m`` has two slave ports, two IDs, the equalizer of each
port, the top's arbiters and W scheduler, and a NoC. Every step is one
message, and the order of steps is free, so arbitration covers round robin
and every other order. The NoC keeps the order of one master ID only, takes
W beats only after their AW, and answers each subburst with OKAY, SLVERR or
DECERR (EXOKAY as well for an exclusive).

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - bursts
     - 2 in all, each a read or a write on either port with either ID
     - unbounded
   * - burst shapes
     - 1 beat; 3 subbursts of 1, 2 and 1 beats; unsplit exclusive of 3 beats
     - subbursts of up to 4 beats; legal exclusives and Non-modifiable bursts up to 16 beats, unsplit
   * - table entries per port and direction
     - 2
     - ``OUTSTANDING`` (16)
   * - write and read data FIFO
     - 4 beats each
     - 64 beats each
   * - top request queue per port and direction
     - 1
     - 3
   * - W order queue
     - 2
     - 8
   * - W skid beyond the release latency
     - 3 beats (the largest unsplit burst)
     - 18 beats (16 for the largest unsplit burst, 2 for the master port's W register)
   * - release latency
     - none, beats enter the skid in release order
     - equal for every column

W beats may reach a slave port before their AW. The three-subburst write
against two entries is the case where a burst has more subbursts than its
table has entries. Deadlock is checked twice, as a state without an enabled
rule and as a liveness property that every burst completes.

Pipeline model
--------------

``model/pipeline.m`` steps one slice's equalizer and the top's W scheduler
cycle by cycle. Every decision reads the registers as they were at the start
of the cycle. The only bypasses are the two that the specification states
or that this note adds: a release in the AW grant cycle when the W bus is
idle, and the carry bypass of decision 2 below. The inputs of every cycle
are free: AW and AR arrival, W beats, which NoC subburst answers and with
which response, BREADY, RREADY, WREADY and the grant.

.. list-table::
   :header-rows: 1

   * - Part
     - Contents
   * - write side
     - write table of 2 entries with an age matrix, splitter register,
       accumulator, write FIFO count of 4, one AW queue entry, merged B
       output register
   * - W scheduler
     - W order queue of 2, one W bus, release latency of 1 cycle, skid of
       latency plus 3 beats, and one 2-beat subburst granted to a second port
   * - read side
     - read table of 2 entries with an age matrix, splitter register, read
       FIFO of 4 beats and its reservation count
   * - traffic
     - 2 write and 2 read bursts of the shapes above, IDs 0 and 1,
       responses OKAY and SLVERR

The read side shares no register with the write side, so it steps in its own
rule and only after every write has completed. This covers every read
sequence without multiplying the two state spaces. Deadlock is a state in
which every cycle leaves the state unchanged, since an idle cycle is always
possible.

Results
-------

Runs of ``make model`` on four threads:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Checker time
     - State size
     - Result
   * - messages
     - 170,003
     - 769,218
     - 15 s
     - 602 bits
     - no error
   * - pipeline
     - 333,426
     - 1,972,610
     - 22 s
     - 314 bits
     - no error

The whole target, generation and compilation included, took 65 s.

What the cuts leave out
-----------------------

Both models had to be cut to finish within five minutes.

- The message model first allowed two bursts on each port. It did not
  finish within 600 s. With three bursts in all it had reached 12 million
  states after 172 s with its queue still growing, and we stopped it. With
  two bursts, two same-ID bursts on one port never meet a burst of the other
  port in the same run, and same-ID order is checked between two bursts only.
- The pipeline model first interleaved reads with writes. With two reads
  and DECERR as a third response it passed 2.8 million states at 147 s, and
  with one read and two responses 4.0 million states at 283 s, both with the
  queue still growing. The read side now runs after the writes, and DECERR is
  left to the message model, where the merge order of DECERR and SLVERR is
  checked.
- The second port of the pipeline model is one granted subburst whose beats
  are always ready, and the release latency is one cycle for every column.
  The per-column delay that makes the latency equal is not modelled.
- Neither model has the budget unit, the stall monitor, the credit loop's
  timing, narrow or WRAP address arithmetic, or reset. Because ``rst_n`` is
  asserted together with the resets of the masters and the NoC, a reset
  returns every part to the models' start state.

Findings and decisions
----------------------

These go into the specification, in the sections on write responses, write
data and flow control.

1. A non-final write entry that is freed by its B passes on the merge of the
   response it already holds and its own B. Passing on its own B alone loses
   an error that an earlier subburst carried into it (counterexample 1).
2. When the B of subburst k is carried into the accumulator in the same
   cycle that subburst k+1 is issued, the new entry takes the accumulator
   merged with that carry. Without this bypass the carry is lost
   (counterexample 2). The alternative, holding the issue for a cycle
   whenever a B of the same burst is processed, costs a cycle of AW latency.
3. An R beat or a B belongs to the oldest entry with its ID that has not yet
   had its last beat or its B. A final write entry that holds its merged B
   for BREADY is not open and is skipped.
4. "Oldest" and "next-oldest" follow the order of issue, kept by an age
   matrix, and never the slot index. A freed slot is reused from the next
   cycle, so a later subburst often sits in a lower slot.
5. The accumulator is cleared when the first subburst of a burst is issued.
   It is the target of a carry only while the next subburst of that burst
   has not been issued.
6. The merged B is offered from the oldest final entry that holds one, which
   keeps same-ID order at the slave port.
7. The splitter reads the write FIFO count as it was at the start of the
   cycle, so a subburst is issued at the earliest in the cycle after its last
   W beat was accepted.
8. The W scheduler releases the oldest grant when the skid has room for all
   its beats, counting the beats still in flight. A release may start in the
   cycle in which the previous one sends its last beat. With a skid of the
   release latency plus the largest unsplit burst, the skid never overflowed
   in the pipeline model.

Counterexamples
---------------

Each becomes a directed test in the testbench. Beat counts are the model's;
a test uses the design's split of an unaligned burst into a short, a full
and a short subburst (6 beats of 16 bytes from offset 0x30 give 1, 4 and 1
beats).

Counterexample 1 (message model, carry content). One port, one ID, one write
burst of three subbursts, two table entries.

- The AW and all W beats are accepted, and subbursts 1 and 2 are issued and
  their W sent.
- The NoC returns SLVERR for subburst 1. Its entry is freed and SLVERR is
  carried into the entry of subburst 2.
- Subburst 3 is issued into the freed entry and its W sent.
- The NoC returns OKAY for subburst 2, then OKAY for subburst 3.
- The merged BRESP must be SLVERR. Carrying only the own B of subburst 2
  gave OKAY.

The test repeats this with DECERR on subburst 1 and SLVERR on subburst 2,
which must give DECERR.

Counterexample 2 (pipeline model, same-cycle carry), cycle by cycle:

- cycle 1: AW of a three-subburst write, ID 0, is accepted. Another port's
  2-beat subburst is granted and released.
- cycles 2 to 4: W beats 0, 1 and 2 are accepted. Subburst 1 is issued in
  cycle 3 and granted in cycle 4. Subburst 2 is issued in cycle 5 and
  granted in cycle 6.
- cycle 10: the B of subburst 1 (OKAY) frees its entry, and the last W beat
  is accepted.
- cycle 11: the B of subburst 2 (SLVERR) finds no younger entry and goes to
  the accumulator, while subburst 3 is issued in the same cycle.
- cycle 16: the B of subburst 3 (OKAY) completes the burst, and in cycle 17
  the merged B is taken with OKAY instead of SLVERR.

The test holds back the last W beat of the burst so that the final
subburst's issue falls in the cycle in which the B of the subburst before it
is processed, with SLVERR on that B. It sweeps that B over three cycles
either side.

Seen to fail
------------

Each model was broken on purpose, in a copy outside the repository, to see
its checks fail. Every broken copy failed:

.. list-table::
   :header-rows: 1

   * - Model
     - Change
     - Reported
     - States
   * - messages
     - carry of the own B only (the first version of the model)
     - merged BRESP wrong
     - 11,953
   * - messages
     - W released for the youngest grant
     - WLAST not on the last beat of the subburst
     - 854
   * - pipeline
     - no carry bypass
     - merged BRESP wrong
     - 32,928
   * - pipeline
     - oldest entry found by slot index
     - B matched to an entry of another subburst
     - 3,205
   * - pipeline
     - final entry freed at its B from the NoC
     - deadlock
     - 7,649

The slot-index case is the three-subburst write above, in which subburst 3
reuses slot 0 while subburst 2 waits in slot 1, and the B of subburst 2 is
then taken by slot 0. The testbench covers it with the tests of both
counterexamples.
