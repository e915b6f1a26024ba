# lightship-axi

lightship-axi is an eight-port regulated AXI4 interconnect for an ADAS domain
controller, on ASAP7 at 1.1 GHz. Eight accelerator slave ports (128-bit data,
40-bit address, 6-bit ID) share one AXI4 master port to the memory NoC
(9-bit ID). Each slave port has a hardened partition, `port_slice`, with a
budget unit, a burst equalizer that splits bursts into 4-beat, 64-byte
subbursts, a write-stall monitor and 64-beat write and read buffers in four
64x64 two-port SRAMs. The top, `lightship_axi`, is a 4.5:1 strip with the
spine, the arbiters, the W scheduler, the memory BIST controller and the ends
of the configuration ring and scan chains.

![routed top](runs/lightship_axi_routed.png)

Release 1.1 is commit a77765a, signed off at both levels with the release
bars from a clean checkout beside the locked limits (*Top: clock skew by
cause*, `runs/lightship_axi_clock_1.rst`). Release 1.0.1 (commit 0a954ce,
*Release 1.0.1*, `runs/release_1_0_1.rst`) is the one before it. Since 1.0.1
the top's buses run on planned repeaters (*lightship-axi floorplan*, Spine
buses; commit 002118e, *Top: planned bus repeaters*,
`runs/lightship_axi_repeaters_1.rst`), and its clock tree was corrected by
cause (commit c55025f): the trunk's rule of double width, which the layers'
width tables cannot hold, is now one of double spacing, and the tree is
built from nine buffer sizes. The top's routed cells fell from 51,794 to
33,163, its timing and electrical repair from 22,961 cells to 3,882 with the
planned ones, its cell area from 7,889 to 6,422 um2 and its own power from
12.32 to 11.57 mW; its `clk` skew over its flops and the slices' registers is
23.6 ps at SS and 20.3 ps at FF, and setup reads +66.7 ps at the top and
+63.6 ps in flat timing. The RTL is frozen at commit 615c0ba and the slice's
layout is that of release 1.0. Later commits add a report on the planned
repeaters' moves and name the bus of 35 more nets in the plan's report; the
layout stays that of release 1.1.

## Targets and measured results

Figures name the commit of the design they were measured on and the run
record in `runs/` that holds them. Rows naming a77765a come from release
1.1's run: a clean checkout of a77765a beside the locked limits, built from
nothing by `make signoff` with the release bars (*Top: clock skew by cause*,
`runs/lightship_axi_clock_1.rst`). Rows naming c55025f were read from the
working build of that commit, whose final DEFs the release run reproduced
(a77765a is c55025f with the record renewed). Release 1.0.1's figures are in
*Release 1.0.1*. "Bench" figures come from
the sign-off command's bench check; the RTL and the bench are those of
release 1.0.1.

| Target | Specification | Measured | Commit, run | State |
| --- | --- | --- | --- | --- |
| Read throughput, master port | 17.6 GB/s | 17.602 GB/s | a77765a, lightship_axi_clock_1 (bench `workload`) | met |
| Write throughput, master port | 17.6 GB/s | 17.602 GB/s | a77765a, lightship_axi_clock_1 (bench `workload`) | met |
| AR / AW latency, no contention | at most 8 cycles | 8 / 8 | a77765a, lightship_axi_clock_1 (bench `latency`) | met |
| R latency, no contention | at most 9 cycles | 9 | a77765a, lightship_axi_clock_1 (bench `latency`) | met |
| Memory BIST, all 32 macros, gate level | within 5,000 cycles | 32 of 32 pass, 1,289 cycles, flat on the routed netlists (`make bist-gate`) | a77765a, lightship_axi_clock_1 | met |
| Slice timing, all modes and corners | 0 ps or more | setup +75.7 ps, hold +1.5 ps (mbist, FF) | a77765a, lightship_axi_clock_1 | met |
| Top timing, all modes and corners | 0 ps or more | setup +66.7 ps (SS), hold +8.7 ps (FF); slack 63 of 63 | a77765a, lightship_axi_clock_1 | met |
| Top setup against release 1.0.1 | no more than 5 ps below +43.1 ps (top) and +40.1 ps (flat) | +66.7 ps top, +63.6 ps flat | a77765a, lightship_axi_clock_1 | met |
| Flat timing across both levels | 0 ps or more | met in func, mbist and shift; setup +63.6 ps (func, SS), hold +2.4 ps (mbist, FF) | a77765a, lightship_axi_clock_1 | met |
| Slice port budgets, every copy, R0 and MX | the slice's own budgets | met; worst margins input setup 86.2 ps, input hold 26.1 ps, output setup 25.9 ps, output hold 19.2 ps | a77765a, lightship_axi_clock_1 (final checks) | met |
| Top clock skew, top and slice registers | at most 30 ps (check); 25 ps at SS and FF (release 1.1) | 23.6 ps at SS, 20.3 ps at FF | a77765a, lightship_axi_clock_1 (final checks) | met |
| Slice clock skew | at most 15 ps | 11.2 ps at SS, 8.8 ps at FF | a77765a, lightship_axi_clock_1 (final checks) | met |
| Slice static IR drop | 1% of the 3% | 0.49% | a77765a, lightship_axi_clock_1 | met |
| Top static IR drop | 2% of the 3% | VDD 1.48% | a77765a, lightship_axi_clock_1 | met |
| Macro paths, setup slack with collars | at least 45 ps | 492.1 ps worst | a77765a, lightship_axi_clock_1 (final checks) | met |
| SLVT share | at most 28% of cells | slice 0.1%, top 0.7% | a77765a, lightship_axi_clock_1 (final checks) | met |
| Channels between slices | at most 12 um | 4.536 um | a77765a, lightship_axi_clock_1 (final checks) | met |
| Strip aspect ratio | about 4.5:1 | 719.28 x 159.84 um, 4.50:1 | a77765a, lightship_axi_clock_1 | met |
| Slice start utilization | 54% | 54.4% at the floorplan, 68.1% routed | a77765a, lightship_axi_clock_1 (final checks) | met |
| Scan chains | at most 32, within 10% | 30 chains: 24 of 1,988 and 6 of 1,931 to 1,932 (2.9% apart); all shift (`make scan-shift`) | a77765a, lightship_axi_clock_1 | met |
| Slice cells | about 25,000 | 16,323 synthesized, 22,091 placed | a77765a, lightship_axi_clock_1 | below the estimate |
| Top cells | about 16,000 | 21,594 synthesized; routed 33,163: 21,581 logic, 2,898 planned repeaters, 984 timing and electrical repair, 4,059 port buffers, 2,287 hold, 1,353 clock tree (release 1.0.1: 51,794) | c55025f, lightship_axi_clock_1 | above the estimate |
| Top bus repeaters and repair | at most the plan's total plus 10% (4,359) | 3,882 (2,898 planned, 984 stock) against a plan of 3,963 | c55025f, lightship_axi_clock_1 | met |
| Top cell area | below release 1.0.1's 7,889 um2 | 6,422 um2 | a77765a, lightship_axi_clock_1 (sign-off `placement`) | met |
| Top's own power, workload run | below release 1.0.1's 12.32 mW | 11.57 mW (block 329.88 mW with the slices) | a77765a, lightship_axi_clock_1 (sign-off `power`) | met |
| Mutants, slice | the sign-off command's bars: 85% of all, 70% of control logic | 30 of 30 (1 more equivalent), 20 of 20 (2 more equivalent) | a77765a, lightship_axi_clock_1 | met |
| Mutants, top | the same bars | 30 of 30, 20 of 20 (2 more equivalent) | a77765a, lightship_axi_clock_1 | met |
| Line and branch coverage | the sign-off command's bar: 90% | top 99.81% and 99.54%, slice 99.73% and 99.70% | a77765a, lightship_axi_clock_1 | met |
| Plain hand-off SDC | reads as the mode's own constraints | 18 of 18 files the same; worst top port hold 14.4 ps (inputs, FF), slice 4.5 ps (mbist FF) | c55025f, lightship_axi_clock_1 (`make handoff`) | met |
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 29 checks with the release bars | a77765a, lightship_axi_clock_1 | met |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks with the release bars | a77765a, lightship_axi_clock_1 | met |

## Open items

- The trunk's rule is double spacing at the least width: M6 and M7 allow no
  0.064 um wire (their width tables list 0.032, 0.16, 0.288, 0.416 and
  0.544 um), so double width cannot be held, and a rule of 0.16 um routed
  with 36.4 ps of skew. The 170 um feed stages take 33 (`cfg_clk`, straight)
  and 41 ps (`clk`) per 100 um routed, against the derivation's 29 at double
  width and 37 at single width
  (*lightship-axi floorplan*, Clock trunks). `clk`'s feed still lies on an M6
  power pair and jogs (59 pieces); it adds latency, shared by every tap.
- From tree to routing every clock group now comes 6 to 16 ps earlier, the
  trunk's cells running 1 to 3 ps a stage faster on routed wires; the spread
  it leaves is within 25 ps and is not corrected further. The `clk` skew of
  23.6 ps at SS leaves 1.4 ps to the 25 ps target; any change to the top's
  placement or tree re-rolls it. The sign-off command's own `clock_skew_ns`
  figure, measured its own way and judged by no limit, reads 38.5 ps (65.8
  ps on the layout of 002118e).
- Hold is thin in flat timing: +2.4 ps (mbist, FF); the slice's own sign-off
  reads +1.5 ps (mbist, FF). The top's sign-off reads +8.7 ps.
- The bus plan's stage spacing counts neither the height between a launch
  repeater and the chain nor the branches to the slice pins (review finding
  DR-21): the worst transition on a planned net is 207 ps, under Liberty's
  320 ps and over the 200 ps aimed at.
- The slice's `w_out_*` pins stand at its west end, beside the write FIFO,
  so the top's W path crosses a slice's width and the W budget is 600 ps.
- The RTL sends the subbursts of a SIZE 7 INCR burst (wider than the bus)
  64 bytes apart, where the beat size gives 128. The specification leaves
  those addresses undefined (*lightship-axi interface*, Bursts and
  subbursts), and the bench does not compare them.
- The protocol checkers' port lists repeat the RTL's, and the broken case of
  the gate-level BIST run uses a copy of the register file model with one
  stuck cell.
- The plain hand-off SDC carries each output's clock path credit as a number
  for that layout, mode and corner, so it must be written again with any new
  layout (`make handoff` does).

## Building

| command | result |
| --- | --- |
| `make ci` | the test command: sign-off of lock, design and bench at both levels, mutants, the slice flow through global placement, equivalence of its netlist, early constraint checks of both levels, the floorplan check, the four-state reset check, the protocol checkers in the simulator and the broken cases of the project's own checks |
| `make handoff` | both levels from the checkout to GDS, and every hand-off view in `build/handoff` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and plain SDC of each mode and corner, scan chain map) |
| `make signoff` | `make handoff`, then the sign-off command at both levels, scan shift, the gate-level BIST run and its broken case, the four-state reset check, flat timing, the final checks and the repeater move report; it fails if any of them fails (`SIGNOFF_ARGS=--release` for a release) |
| `make flat-timing-top`, `make final-checks` | flat timing across both levels in every mode; the project's own layout checks |
| `make bus-nets-top`, `make repeater-moves-top` | transition and slack on the planned repeaters' nets; how far each planned repeater lies from its planned place (at most 10 um) |
| `make sva`, `make sva-bad`, `make sva-limit` | the bench's runs with the protocol checkers bound in; each assertion failing on its broken case; the lowered stall limit |
| `make bist-gate`, `make bist-gate-bad` | BIST of all 32 macros on the routed netlists; a stuck bit flagged on exactly its macro |
| `make pin-order`, `make bist-map`, `make scan-map` | the generated hand-off documents, from the final DEFs |
| `make model` | the protocol models (outside CI) |
| `make bench` | every testbench run on the RTL |

A stage is redone when the content of its inputs changes, not their dates
(`build/stamps`). Tools needed: the `signoff` command (the project's
sign-off), Verilator, OpenROAD, Yosys, KLayout, rumur (for `make model`) and
the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

## Documents

- `doc/plan.rst`: the plan, with floorplan, clocking, the derivation of sizes and the RTL freeze
- `doc/interface.rst`: ports, registers and behaviour, to verify from
- `doc/floorplan.rst`: floorplans, the spine's bus plan, port budgets and grids of both levels, and the layout checks
- `doc/budgets.rst`: the port budgets of both levels and each side's margin
- `doc/integration.rst`: what the SoC gets and must provide, clocks, resets, modes and the hand-off views
- `doc/pin_order_port_slice.rst`, `doc/pin_order_lightship_axi.rst`: every pin with edge, layer and location (generated)
- `doc/bist_map.rst`, `doc/scan_map.rst`: the 32 macros and the 30 scan chains (generated)
- `doc/design_review.rst`: review findings and what covers each
- `doc/protocol_model.rst`: the Murphi models of the ordering rules
- `doc/verification.rst`: the testbench runs, the protocol checkers and the gate-level runs
- `runs/`: run table and records
