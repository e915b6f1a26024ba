Release 1.3: Non-modifiable bursts, reset entry, held words and stated checks
=============================================================================

Release 1.2 (commit 4d78543) had three design faults and three checks or
targets weaker than stated. Each fault got a test in the project's own
bench or a unit test that fails on 4d78543's RTL, then the mend.

Design faults
-------------

- Non-modifiable bursts (commit 8814b47). The splitter kept only legal
  exclusives whole and copied AxCACHE to the subbursts without reading it,
  so a Non-modifiable burst was split, which AXI4 forbids for one of up to
  16 beats (*AMBA AXI and ACE Protocol Specification*, A4.3.1). Such a burst
  now leaves as one subburst with its own address, LEN and type, as a legal
  exclusive does; LOCK stays for a legal exclusive alone. The ``bursts``
  run now starts with three Non-modifiable requests, and random bursts
  draw a random legal AxCACHE in every random run but ``workload``. On
  4d78543 the run fails at once::

    BENCH FAIL cycle 483: AR from port 1: id 046 addr 0a00001030 len 0 size 4 burst 1 ... expected ... len 3 size 4 burst 2
    non-modifiable: port 1 burst left the master port as 2 AR requests, expected one

- Reset entry in the stall monitor (commit ecdd26a). ``a_w_valid_held``
  and ``a_w_last_held`` were disabled only by the slice's own reset, which
  comes up to five edges after the masters' reset at the pin. They now
  judge a dropped WVALID five edges on and pass when the slice's reset has
  come. The ``resets`` run ends with the masters dropping AWVALID, WVALID
  and ARVALID at the fall of ``rst_n`` while waiting. On 4d78543 the
  Verilator build stopped on the first firing, and ``make sva`` gave 24
  failures (``a_w_valid_held`` in all eight slices, ``a_w_last_held`` in
  the odd ones, both rounds)::

    [981000] %Error: stall_monitor.sv:165: Assertion failed in lightship_axi_tb.dut.u_slice0.u_stall_monitor.a_w_valid_held

- Held-word crossing under a source reset (commits 434b2f5, 5770934). The
  source reset cleared ``request`` while the destination could still
  capture, so ``src_ready`` rose and ``held_word`` reloaded. No word is
  now loaded after a source reset until a ping has made two round trips
  through the destination, at least six of its edges. A first mend counted
  six sampled toggles of a destination signal; the unit test's locked 6:1
  run showed that such a count never ends when the source runs at an even
  multiple of the destination's period. ``make cdc-word`` (200 rounds of a
  reset sweep of 1 to 24 source cycles after a request):

  .. list-table::
     :header-rows: 1

     * - Crossing
       - fast source (910 / 5003 ps)
       - slow source (5003 / 909 ps)
       - locked (5454 / 909 ps)
     * - 4d78543
       - fails, 9,234 loads with a capture pending
       - passes
       - passes
     * - sampled toggle (434b2f5)
       - passes
       - passes
       - fails, no request for 2,000 source cycles
     * - ping (5770934)
       - passes
       - passes
       - passes

Checks and targets
------------------

- Scan ports on the east edge (commits 48ddd8e, a1c5f68, 4eca1b6). The
  floorplan put ``scan_in[23:0]`` and ``scan_out[23:0]`` on the north and
  south edges beside their slices, on a functional budget for pins that
  carry shift data alone. They now follow the write side at the north end
  of the east edge. Each slice chain net crosses its slice to the edge row,
  runs along it to the east end and turns to its pin, behind planned
  repeaters at most 130 um apart, out of the spine and of global placement.
  Func and mbist time no setup on the scan ports, and shift gives them 2.0 ns
  of its 10 ns cycle; their hold checks stay in every mode. The interface
  now says that they carry shift data alone.

  Stitching moved the ``cfg_clk`` flops of the top from chain 27 to chain
  26. The first layout of the release named chain 24, as a trial layout on
  release 1.2's slice had stitched, and the final checks failed::

    lightship_axi_ports.sdc ring scan outputs  1 4 7 10 13 16 19 22 24    chains ending on cfg_clk: 1 4 7 10 13 16 19 22 26 MISS

  The constraints now name ``scan_out[26]`` (commit 4eca1b6), and the layout
  again stitched chain 26.

- Register file checks derated (commit 89ea41d). The constraints derated
  the macro's delays only, so its 50 ps setup and hold checks were used
  unscaled. Both are now taken 10% larger (``-cell_check``, late for setup
  and early for hold) wherever the macro is timed; the timer's library
  lines read 55 ps at SS and FF. On release 1.2's layout this moved the
  slice's sign-off hold from +5.5 to +0.5 ps and flat mbist hold at FF from
  +6.5 to +1.5 ps, both on macro input paths.

- Flat timing with parasitics (commit 89ea41d). The script failed only on
  negative slack. It now fails on a driver with loads but no parasitics, on
  a partly annotated one, on a complaint while the parasitics are read and
  on a report it cannot parse, and prints the count. ``make
  flat-timing-bad`` renames one slice net and must fail::

    flat func annotation: 214791 of 214894 drivers annotated, 95 without parasitics and without loads, 0 partly
    flat timing failed in func: 8 drivers with loads have no parasitics (u_slice0/u_slave_interface.s_axi_bid\[0\]$_DFFE_PP_/QN, ...)

Layout and sign-off
-------------------

Two runs, each from a clean checkout beside the locked limits, built from
nothing with ``make handoff`` (about 15 minutes for both levels), then the
targets of ``make signoff`` with the release bars.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - First run (4eca1b6)
     - Release layout (6929131)
   * - top, flow's last stage, setup / hold
     - +69.8 / +9.7 ps (765397f)
     - +77.3 / +9.7 ps
     - +81.2 / +10.1 ps
   * - top ``clk`` skew, SS / FF
     - 18.1 / 17.8 ps
     - 24.7 / 24.4 ps (28.1 ps as routed)
     - 22.8 / 21.6 ps (28.1 ps as routed)
   * - flat timing, setup / hold
     - +73.4 / +6.5 ps
     - +72.1 / +8.2 ps
     - +73.6 / +8.2 ps
   * - slice sign-off, setup / hold
     - +75.1 / +5.5 ps
     - +62.9 / +3.9 ps
     - +62.9 / +3.9 ps (same slice layout)
   * - slice power
     - 18.88 mW
     - 18.78 mW
     - 18.78 mW
   * - slice static IR drop
     - 0.32%
     - 0.22%
     - 0.22%
   * - top cells, routed
     - 33,365
     - 33,819
     - 33,706
   * - planned repeaters and stock repair
     - 2,942 and 1,181
     - 3,207 and 1,458
     - 3,207 and 1,458
   * - global route overflow
     - 509 tracks on 444 edges
     - 242 tracks on 228 edges
     - 242 tracks on 228 edges
   * - worst transition on a planned net, SS
     - 228 ps
     - 242 ps
     - 216.5 ps
   * - worst routed slew on the test pins' trees
     - not reported
     - not reported; sign-off read 336 ps
     - 155.1 ps (``test_mode``)

First run
~~~~~~~~~

A clean checkout of 4eca1b6. Scan shift passed on all 30 chains (2,506
shifts), the gate-level BIST passed all 32 macros in 1,289 cycles and its
broken case flagged its stuck macro alone, the four-state check passed 82
of 82, flat timing was met in every mode with 219,108 of 219,187 drivers
annotated (the other 79 have no loads), its broken case failed as it must,
the repeater moves stayed within 10 um and the final checks passed. All 18
plain hand-off SDC files read the same as the modes' own constraints.

The slice's sign-off passed every check but ``record``, which failed on two
figures that the release moved::

    fail excepted_endpoints: 749, recorded as 729 (within 0.02)
    fail wire_length_um: 1.0614e+05, recorded as 1.0379e+05 (within 2.08e+03)

The ping and echo synchronizers add excepted endpoints, and the slice's die
is 0.43 um wider with 481 more placed cells. Both figures were renewed by a
record run of ``exceptions`` and ``routing`` (commit e37161a), and the
slice's sign-off, run again with the release bars in a clean checkout of
e37161a on the same build, gave SIGNOFF PASS.

The top's sign-off failed ``crossings``::

    fail unlisted/func: 24 crossings with no [[crossing]] entry: scan_in[23] (asynchronous) to u_slice7.scan_in[2] (clk).

With no setup timed in func and mbist, the slices' scan inputs count as
asynchronous. The sign-off configuration now lists them as a static
crossing (shift data alone, ``scan_en`` low), and ``crossings`` passed 9 of
9 on the same layout (``--only crossings``, commit b8cfaf5).

It also failed ``electrical`` on slew at SS in every mode::

    fail slew/func/SS: 10 pins over; worst max_cap39455/A 0.3364 ns (at most 0.32), u_aw_arbiter.u_output.u_out_gate.u_icg/SE 0.3358 ns (at most 0.32)

The ten pins are on the ``test_mode`` net at the east end: the test enables
of the W skid's and the AW output's clock gates and the repair buffer that
feeds some of them. The test pins are constants in every mode, and the
timer gives a constant net no slew, so no repair of the flow saw these
nets; the electrical repair had left them at its limit on estimated wires.
The top passed lock through power before landing; ``ir`` and the checks
after it did not finish.

Release layout
~~~~~~~~~~~~~~

The flow now sizes the test pins' buffer trees after the placement and
global-route repairs, for 160 ps on the estimate with their case analysis
lifted while they are measured, and reports their worst routed slew
(commit 6929131). On the database after the placement repair of a working
build, the ``test_mode`` port buffer's loads went from 314 to 110 ps on
the estimate (BUFx2 to BUFx6f). In the release layout the routed trees
read 155.1 ps (``test_mode``), 140.7 ps (``scan_en``) and 140.5 ps
(``mbist_en``) in the flow.

A clean checkout of 6929131, built from nothing with ``make handoff``: the
slice's layout is the same as the first run's (final DEF SHA-256
``b42f0023c338b1e5``), and the top's final DEF is ``80e7fae49cec0182``.
Stitching again ends chain 26 on ``cfg_clk`` (the chain maps are the same
as the first run's). Scan shift passed on all 30 chains (2,506 shifts), the
gate-level BIST passed all 32 macros in 1,289 cycles and its broken case
flagged its stuck macro alone, the four-state check passed 82 of 82, flat
timing was met in every mode with 218,995 of 219,074 drivers annotated (the
other 79 have no loads), its broken case failed as it must, the repeater
moves stayed within 1.6 um and the final checks passed. All 18 plain
hand-off SDC files read the same as the modes' own constraints.

The slice's sign-off in that checkout gave SIGNOFF PASS: 29 checks, record
25 of 25, mutants 29 of 30 (survivor 16, as in release 1.2) and 20 of 20 in
control logic, coverage 99.74% of lines and 99.70% of branches, power
18.78 mW, static IR drop 0.22%.

The top's record was renewed by two record runs: wire length 939,455 um
from a run of ``routing`` on this layout (commit 6ae6c43), and 21
exceptions covering 268 endpoints from a run of ``exceptions`` on a working
build of the same RTL and constraints (commit f6ab460; release 1.2 recorded
19 and 138). The func and mbist setup false paths on the 60 scan ports and
the held-word crossings' ping and echo synchronizers add them. That run took
about three hours, most of it in the timer's audits of the three modes, one
mode at a time.

The top's sign-off with the release bars ran twice on this build, in clean
checkouts that differ from 6929131 in the top's record alone:

- at 6ae6c43, started before the exception figures were known, so its
  ``record`` check must fail on them. It passed lock, size, structure,
  design, equiv, bench, rtl, coverage, gatesim, mutants (30 of 30; 19 of 20
  in control logic, survivor 109 as before), crossings (9 of 9), placement,
  lvs, drc, power, grid, parasitics, electrical (19 of 19; the worst slew
  at SS, 227.6 ps in every mode, is on a logic gate's input), corners, slack (63 of 63),
  macros, ir (0.70% on VDD, 0.69% on VSS), exceptions, clocks,
  constrained, sdc, routing, levels and goals, and ended SIGNOFF FAIL on
  ``record`` alone, after 3 hours 46 minutes::

    fail excepted_endpoints: 268, recorded as 138 (within 0.02)
    fail exceptions: 21, recorded as 19 (within 0.02)

  Its other 23 record figures passed: setup +75.0 ps, hold +10.1 ps, block
  power 161.72 mW (162.57 recorded; 51.0% below release 1.1's 329.88 mW),
  cell area 6,546.5 um2, 21,618 synthesized cells, 85,735 timed endpoints,
  wire length 939,455 um;
- at f6ab460, the release run proper, whose record holds 21 and 268. It
  gave SIGNOFF PASS: 30 checks passed, record 25 of 25, after 3 hours 30 minutes, the
  same figures as the run at 6ae6c43::

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS lightship_axi: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make register-file-power`` on the two release runs: slice 18.775 mW,
register file clock pins 2.772 mW, block as run and derived 161.717 mW.

Not run or not met
------------------

- The top's stock repair rose from 1,181 to 1,458; with the 3,207 planned
  repeaters (228 on the slices' chain nets) it comes to 4,665, 34 under the
  plan's 4,272 plus 10%.
- With ``+random_cache`` the ``workload`` run's write rate is 17.537 to
  17.578 GB/s (seeds 1 to 4), below 17.6 GB/s, with a third of the bursts
  Non-modifiable and those of up to 16 beats unsplit. The cause was not
  traced. The release figure is measured with AxCACHE 0011.
- A slice net whose record is deleted from the slice's parasitics still
  counts as annotated in flat timing where the top's parasitics cover the
  same flat net; the slice's own sign-off reads its parasitics in full.
- The router's annotation count covers the first corner; every corner
  reads the same files.
