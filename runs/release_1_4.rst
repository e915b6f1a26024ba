Release 1.4: 16-beat Non-modifiable writes at full rate
=======================================================

Release 1.3 (commit 3dde957) kept Non-modifiable bursts of up to 16 beats
whole, but writes of that shape left two idle W cycles on the master port
after every 16-beat subburst. Requirement 4 and *lightship-axi interface*,
Master port, ask for one W beat in every cycle.

Cause and mend
--------------

The W scheduler releases a subburst only when the W skid has room for all of
its beats, and an entry comes back only when its beat leaves the master port.
That is two edges after the W register, so a release takes its entries for
the release latency of 12 cycles plus two. At one beat a cycle, 14 beats of
the previous 16-beat release are still on their way when the next one is
due, and with 28 entries it waited two cycles. Subbursts of 4 beats never
meet this. The skid now holds the release latency plus 18 beats, 30 in all
(commit d356179).

A new bench run, ``long_writes``, has every port stream unsplit 16-beat INCR
writes (AWCACHE 0000 or 0001) into a NoC that is always ready, and fails if
the master port carries less than 17.6 GB/s of writes over 3,000 cycles. The
``workload`` run now fails below 17.6 GB/s too. ``make bench-rates`` runs
``long_writes`` and ``workload +random_cache`` for seeds 1 to 4 with the
protocol checkers bound, and CI runs it (commits f9b3a53, 110a2ba). On
3dde957's RTL::

    BENCH long_writes window 3000 cycles from cycle 675: 2667 W beats, 15.648 GB/s
    BENCH FAIL cycle 3675: long_writes write rate 15.648 GB/s, below the 17.6 GB/s of the master port

.. list-table:: Master port write rate (``make bench-rates``)
   :header-rows: 1

   * - Run
     - 3dde957 (skid of 28)
     - d356179 (skid of 30)
   * - ``long_writes``
     - 15.648 GB/s, fails
     - 17.602 GB/s
   * - ``workload +random_cache``, seeds 1 to 4
     - 17.549, 17.578, 17.537, 17.567 GB/s, fails
     - 17.602 GB/s in each
   * - ``workload`` (AxCACHE 0011), ``make sva``
     - 17.602 GB/s
     - 17.602 GB/s, 12 of 12 runs pass

Layout
------

The top was laid out again from nothing in a clean checkout of bbed2ef
beside the locked limits (``make handoff``, 12 minutes for both levels).
The slice's RTL did not change, and its final DEF is the same as release
1.3's (SHA-256 ``b42f0023c338b1e5``). The top's final DEF is
``e8441dc771d6a250``, the same in the working build, so the flow repeated
exactly. Chain 26 again ends on ``cfg_clk``, as the constraints name it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (6929131)
     - Release 1.4 (bbed2ef)
   * - top, flow's last stage, setup / hold
     - +81.2 / +10.1 ps
     - +50.3 / +10.1 ps
   * - top ``clk`` skew, SS / FF
     - 22.8 / 21.6 ps
     - 21.4 / 17.3 ps
   * - flat timing, setup / hold
     - +73.6 / +8.2 ps
     - +54.9 / +8.2 ps
   * - drivers annotated in flat timing
     - 218,995 of 219,074
     - 218,957 of 219,038
   * - slice port budgets, worst input setup / hold, output setup / hold
     - 71.0 / 30.3 / 18.2 / 16.7 ps
     - 57.5 / 28.3 / 18.5 / 15.7 ps
   * - top cells, routed
     - 33,706
     - 33,671
   * - synthesized logic, hold, clock tree
     - 21,541, 2,090, 1,350
     - 21,898, 1,958, 1,252
   * - planned repeaters and stock repair
     - 3,207 and 1,458
     - 3,179 and 1,324
   * - global route overflow
     - 242 tracks on 228 edges
     - 275 tracks on 258 edges
   * - worst transition on a planned net, SS
     - 216.5 ps
     - 207.1 ps (``bus_repeater_169``)
   * - worst routed slew on the test pins' trees
     - 155.1 ps (``test_mode``)
     - 211.5 ps (``test_mode``), 204.2 ps (``mbist_en``)
   * - W skid fence, registers and gates
     - 4,456 and 2,484
     - 4,752 and 2,511
   * - top scan chains
     - 1,933 or 1,934 flops
     - 1,982 or 1,983 flops

The W skid's clock gate enables from ``m_axi_wready`` set the top's setup, as
they did in earlier working builds; the repair after the tree aims at 70 ps
there and ended at +50.3 ps. The test pins' trees are sized for 160 ps on the
estimate and read up to 211.5 ps routed, within the 320 ps limit.

In the same clean checkout on that build, every project check passed: scan
shift on all 30 chains (2,506 shifts, chains 0.6% apart), the gate-level
BIST of all 32 macros in 1,289 cycles and its broken case flagging its stuck
macro alone, the four-state check 82 of 82, flat timing in every mode and its
broken case failing as it must, the final checks, repeater moves within
1.6 um, and all 18 plain hand-off SDC files reading the same as the modes'
own constraints (worst top port hold 15.3 ps, inputs at FF).

Record and sign-off
-------------------

The layout adds two skid entries, so the top's recorded figures moved: cell
area by 2.3% (6,504.95 to 6,654.82 um2) and setup slack from +76.1 to
+53.0 ps, both beyond the record's bounds. A record run of ``size``,
``placement``, ``slack``, ``power`` and ``routing`` on the working build,
whose final DEFs are the same as the clean build's, renewed setup, hold,
cell area, synthesized cells (21,909) and wire length (940,814 um) (commit
ab31977). That run found no slice sign-off in its build folder, so its power
counted the slices by their Liberty alone (11.60 mW for the block), and the
record keeps release 1.3's 162.573 mW. Exceptions, excepted endpoints and
timed endpoints were not run again.

The slice's sign-off with the release bars, in a clean checkout of 586e606
on the clean build, gave SIGNOFF PASS: 29 checks, record 25 of 25, mutants
29 of 30 (survivor 16, as before) and 20 of 20 in control logic, coverage
99.74% of lines and 99.70% of branches, power 18.78 mW, static IR drop
0.22%, setup +62.9 ps and hold +3.9 ps, the same figures as release 1.3's
on the same slice layout. A first run of it in a checkout with no locked
files beside it passed with ``lock`` not applicable, and was not counted.

The machine was replaced before the top's first release run ended, and that
run was lost with its build folder; it had passed lock through power and
was in the timer's audits. Both levels were then built from nothing once more,
in a clean checkout of 22717b2 beside the locked limits (``make handoff``,
7 minutes). The final DEFs were again ``b42f0023c338b1e5`` (slice) and
``e8441dc771d6a250`` (top). On that build:

- the slice's sign-off with the release bars gave SIGNOFF PASS in 10
  minutes, with the figures above;
- the top's sign-off with the release bars gave SIGNOFF PASS in 2 hours
  2 minutes, 30 checks passed, record 25 of 25::

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS lightship_axi: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  Its figures: setup +53.0 ps (func and mbist, SS, ``m_axi_wready`` into the
  enable of ``g_skid[21]``'s clock gate), hold +9.7 ps (FF, a scan input of
  the AR queue), slack 63 of 63, electrical 19 of 19, static IR drop 0.70%
  on VDD (4.91 mV at ``u_slice0``) and 0.69% on VSS, block power 161.80 mW
  with each slice at the 18.78 mW of its own run (51.0% below release
  1.1's 329.88 mW), mutants 30 of 30 and 19 of 20 in control logic
  (survivor 109 as before), coverage 99.81% of lines and 99.55% of
  branches (the same two branches left as in release 1.3), 21 exceptions
  covering 268 endpoints, 87,505 timed endpoints (85,801 recorded, 1.99%
  above and within the record's 2%), ``levels`` reading the slice's PASS.
  The timer's audits took about 22 minutes per mode at SS, one mode at a
  time.

After the release runs, a record run of ``power``, ``constrained`` and
``exceptions`` on the same build renewed the two figures that the record
still held from release 1.3: block power 161.798 mW (was 162.573) and timed
endpoints 87,505 (was 85,801). It measured 21 exceptions covering 268
endpoints, as recorded. The release runs compared against the old figures,
and both were within the record's 2%.

``make register-file-power`` on the two release runs: slice 18.775 mW,
register file clock pins 2.772 mW, block as run and derived 161.798 mW.

The project's own checks of ``make signoff`` ran again on that build and
passed with the first build's figures: scan shift 30 of 30 (2,506 shifts)
and its broken chains, the gate-level BIST 32 of 32 in 1,289 cycles and its
stuck macro, the four-state check 82 of 82, flat timing in every mode
(218,957 of 219,038 drivers annotated) and its broken case, the final
checks and the repeater moves.

A CI-like run of ``.ci/run`` in a clean checkout of ab31977 with an empty
home passed in 21 minutes, ``make bench-rates`` included, and one at
22717b2 (six threads) in 16 minutes.

Not run or not met
------------------

- The setup on the W skid's clock gate enables still changes from layout to
  layout; it is the top's worst path at +50.3 ps.
