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

Release 1.0.1 is commit 0a954ce. Its layouts were built from nothing in a
clean checkout beside the locked limits and came out bit for bit as those of
release 1.0 (commit 206a854), and `make signoff` with the release bars
(`SIGNOFF_ARGS=--release`) gave SIGNOFF PASS at both levels, with the lock
compared and the figures held to `runs/signoff.csv` (*Release 1.0.1*,
`runs/release_1_0_1.rst`). Flat timing across both levels is met in every
mode, and scan shift, the gate-level BIST run, the four-state reset check and
the project's final checks pass, the slices' port budgets at all eight
copies among them. Against 1.0 the release adds bench tests that kill the
slice's last three mutants, plain hand-off SDC that reads as the modes' own
constraints, and hand-off notes on the release layouts. The RTL is frozen at
commit 615c0ba.

## Targets and measured results

Figures name the commit of the design they were measured on and the run
record in `runs/` that holds them. The release build is a checkout of commit
0a954ce beside the locked limits, built from nothing by `make signoff`
(*Release 1.0.1*, `runs/release_1_0_1.rst`). No commit since efb031e changes
an input of the layouts. "Bench" figures come from the sign-off command's
bench check.

| Target | Specification | Measured | Commit, run | State |
| --- | --- | --- | --- | --- |
| Read throughput, master port | 17.6 GB/s | 17.602 GB/s | 0a954ce, release_1_0_1 (bench `workload`) | met |
| Write throughput, master port | 17.6 GB/s | 17.602 GB/s | 0a954ce, release_1_0_1 (bench `workload`) | met |
| AR / AW latency, no contention | at most 8 cycles | 8 / 8 | 0a954ce, release_1_0_1 (bench `latency`) | met |
| R latency, no contention | at most 9 cycles | 9 | 0a954ce, release_1_0_1 (bench `latency`) | met |
| Memory BIST, all 32 macros, gate level | within 5,000 cycles | 32 of 32 pass, 1,289 cycles, flat on the routed netlists (`make bist-gate`) | 0a954ce, release_1_0_1 | met |
| Slice timing, all modes and corners | 0 ps or more | setup +75.7 ps, hold +1.5 ps (mbist, FF) | 0a954ce, release_1_0_1 | met |
| Top timing, all modes and corners | 0 ps or more | setup +43.1 ps (func and mbist, SS), hold +9.7 ps (FF); slack 63 of 63 | 0a954ce, release_1_0_1 | met |
| Flat timing across both levels | 0 ps or more | met in func, mbist and shift; setup +40.1 ps (func, SS), hold +2.4 ps (mbist, FF) | 0a954ce, release_1_0_1 | met |
| Slice port budgets, every copy, R0 and MX | the slice's own budgets | met; worst margins input setup 74.8 ps, input hold 28.2 ps, output setup 36.8 ps, output hold 17.8 ps | 0a954ce, release_1_0_1 (final checks) | met |
| Top clock skew, top and slice registers | at most 30 ps | 30.0 ps at SS, 23.7 ps at FF | 0a954ce, release_1_0_1 (final checks) | met, no margin |
| Slice clock skew | at most 15 ps | 11.2 ps at SS, 8.8 ps at FF | 0a954ce, release_1_0_1 (final checks) | met |
| Slice static IR drop | 1% of the 3% | 0.49% | 0a954ce, release_1_0_1 | met |
| Top static IR drop | 2% of the 3% | VDD 1.48%, VSS 1.34% | 0a954ce, release_1_0_1 | met |
| Macro paths, setup slack with collars | at least 45 ps | 492.1 ps worst | 0a954ce, release_1_0_1 (final checks) | met |
| SLVT share | at most 28% of cells | slice 0.1%, top 0.2% | 0a954ce, release_1_0_1 (final checks) | met |
| Channels between slices | at most 12 um | 4.536 um | 0a954ce, release_1_0_1 (final checks) | met |
| Strip aspect ratio | about 4.5:1 | 719.28 x 159.84 um, 4.50:1 | 0a954ce, release_1_0_1 | met |
| Slice start utilization | 54% | 54.4% at the floorplan, 68.1% routed | 0a954ce, release_1_0_1 (final checks) | met |
| Scan chains | at most 32, within 10% | 30 chains: 24 of 1,988 and 6 of 1,931 to 1,932 (2.9% apart); all shift (`make scan-shift`) | 0a954ce, release_1_0_1 | met |
| Slice cells | about 25,000 | 16,323 synthesized, 22,091 placed | 0a954ce, release_1_0_1 | below the estimate |
| Top cells | about 16,000 | 21,594 synthesized; routed 21,536 logic, 22,961 timing and electrical repair (mostly bus repeaters), 3,978 port buffers, 1,933 hold, 1,385 clock tree | 0a954ce, release_1_0_1 | above the estimate |
| Mutants, slice | the sign-off command's bars: 85% of all, 70% of control logic | 30 of 30 (1 more equivalent), 20 of 20 (2 more equivalent) | 0a954ce, release_1_0_1 | met |
| Mutants, top | the same bars | 30 of 30, 20 of 20 (2 more equivalent) | 0a954ce, release_1_0_1 | met |
| Line and branch coverage | the sign-off command's bar: 90% | top 99.81% and 99.54%, slice 99.73% and 99.70% | 0a954ce, release_1_0_1 | met |
| Plain hand-off SDC | reads as the mode's own constraints | 18 of 18 files the same; worst port hold 6.4 ps (top, FF) and 4.5 ps (slice, mbist FF) | 0a954ce, release_1_0_1 (`make handoff`) | met |
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 29 checks with the release bars | 0a954ce, release_1_0_1 | met |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks with the release bars | 0a954ce, release_1_0_1 | met |

## Open items

- The top's `clk` skew is 30.0 ps at SS, on its 30 ps bound. Builds of the
  closure work gave 27.1 to 38.1 ps: the tree builder stops near 22 ps before
  routing, and some gated groups come out late after it. The bound holds in
  this build and is not assured in the next.
- Hold is met thinly in two places: the slice's sign-off reads +1.5 ps (mbist,
  FF) and flat timing +2.4 ps (mbist, FF).
- The top's timing and electrical repair adds 22,961 cells, more than its
  synthesized logic, mostly repeaters on the W and R buses along the spine;
  with them the top is above the estimate of about 16,000 cells. The routed
  repair also took an HB delay cell as a slew buffer on at least one setup
  path (the reset to `u_slice2`).
- The trunks' double-width rule is written as taper over most of their wire,
  so they run mostly at single width (*lightship-axi floorplan*, Clock
  trunks).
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
| `make signoff` | `make handoff`, then the sign-off command at both levels, scan shift, the gate-level BIST run and its broken case, the four-state reset check, flat timing and the final checks; it fails if any of them fails (`SIGNOFF_ARGS=--release` for a release) |
| `make flat-timing-top`, `make final-checks` | flat timing across both levels in every mode; the project's own layout checks |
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
- `doc/floorplan.rst`: floorplans, port budgets and grids of both levels, and the layout checks
- `doc/budgets.rst`: the port budgets of both levels and each side's margin
- `doc/integration.rst`: what the SoC gets and must provide, clocks, resets, modes and the hand-off views
- `doc/pin_order_port_slice.rst`, `doc/pin_order_lightship_axi.rst`: every pin with edge, layer and location (generated)
- `doc/bist_map.rst`, `doc/scan_map.rst`: the 32 macros and the 30 scan chains (generated)
- `doc/design_review.rst`: review findings and what covers each
- `doc/protocol_model.rst`: the Murphi models of the ordering rules
- `doc/verification.rst`: the testbench runs, the protocol checkers and the gate-level runs
- `runs/`: run table and records
