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

Release 1.2 is not yet signed off at the top. Its release run
(*Release 1.2: gated register file clocks*, `runs/release_1_2.rst`),
`make signoff SIGNOFF_ARGS=--release` in a clean checkout of commit ef29827
beside the locked limits, gave SIGNOFF PASS for the slice (29 checks, record
25 of 25). The top's sign-off there passed every check up to `ir` but
`constrained`, on one item: the constraints timed `scan_out[27]` on `clk`,
while stitching ends chain 27 on `cfg_clk` flops, so the clock pair's hold
cut took that port's hold check. Commit 765397f times `scan_out[27]` on
`cfg_clk`, the final checks now hold that list against the traced chains,
and the top was laid out again; its sign-off with the release bars was
running on that layout, in a copy of the release build, at landing. Each
register file port's clock is gated by that port's enable in the SRAM
wrapper (RTL frozen at commit b2551fd), since the macro's Liberty charges
every clock edge and the workload enables each port in about 12% of the
cycles: the slice's sign-off power fell from 39.79 to 18.88 mW, against
18.90 mW derived in the plan (*lightship-axi plan*, Power), and the block's
from 329.88 to 162.57 mW (measured on the layout of 295b20d). The slice
places each gate beside its macro pin and drives the pin through a buffer,
and repairs hold in mbist as in shift. The top delays the trees of its two
western clock taps, repairs to 70 ps after the tree, and ends its flow with
a routed clock change order that sizes each tap's driver from the measured
arrivals (commit ef29827): its `clk` skew is 18.1 ps at SS and 17.8 ps at FF
(27.0 and 18.4 ps without it). Release 1.1 (commit a77765a, *Top: clock
skew by cause*, `runs/lightship_axi_clock_1.rst`) and release 1.0.1 (commit
0a954ce, *Release 1.0.1*, `runs/release_1_0_1.rst`) are the ones before it.

## Targets and measured results

Figures name the commit of the design they were measured on and the run
record in `runs/` that holds them. Rows naming ef29827 come from release
1.2's run: `make signoff` with the release bars in a clean checkout of that
commit beside the locked limits, built from nothing (*Release 1.2: gated
register file clocks*, `runs/release_1_2.rst`). Rows naming 765397f come
from a copy of that release build with a clean checkout of 765397f, which
lays out the top again (the slice's layout is unchanged): the top's flow, hand-off views,
scan shift, the gate-level BIST and its broken case, the four-state check,
flat timing, the final checks and the repeater moves. Rows naming 295b20d
come from the top's record run on that commit's layout. Release 1.1's
figures are in *Top: clock skew by cause*. "Bench" figures come from the
sign-off command's bench check on the RTL of b2551fd and the bench of
release 1.0.1.

| Target | Specification | Measured | Commit, run | State |
| --- | --- | --- | --- | --- |
| Read throughput, master port | 17.6 GB/s | 17.602 GB/s | ef29827, release_1_2 (bench `workload`) | met |
| Write throughput, master port | 17.6 GB/s | 17.602 GB/s | ef29827, release_1_2 (bench `workload`) | met |
| AR / AW latency, no contention | at most 8 cycles | 8 / 8 | ef29827, release_1_2 (bench `latency`) | met |
| R latency, no contention | at most 9 cycles | 9 | ef29827, release_1_2 (bench `latency`) | met |
| Memory BIST, all 32 macros, gate level | within 5,000 cycles | 32 of 32 pass, 1,289 cycles, flat on the routed netlists (`make bist-gate`); the broken case flags its stuck macro alone | 765397f, release_1_2 | met |
| Slice power, workload run | at most the plan's derived 18.90 mW plus 10% (release 1.2) | 18.88 mW (release 1.1: 39.79); split on the same slice layout at 295b20d: register files' clock pins 2.78, other pins 0.02, leakage 0.52, allowance 10.00; port clock gates and buffers 0.02, other gates 0.07, clock tree 2.15, logic 3.32 (`make register-file-power`) | ef29827, release_1_2 (sign-off `power`) | met |
| Block power, workload run | at least 40% below release 1.1's 329.88 mW (release 1.2) | 162.57 mW, 50.7% lower; the top's own 11.55 mW | 295b20d, release_1_2 (sign-off record run) (sign-off `power`) | met |
| Slice timing, all modes and corners | 0 ps or more | setup +75.1 ps, hold +5.5 ps (mbist, FF) | ef29827, release_1_2 | met |
| Top timing, all modes and corners | 0 ps or more | at the flow's last routed stage on 765397f: setup +69.8 ps (SS), hold +9.7 ps (FF); sign-off on 295b20d's layout: +76.1 ps, +9.8 ps; sign-off of 765397f was running at landing | 765397f, release_1_2 (flow); 295b20d (sign-off record run) | met at the stage; sign-off open |
| Top and flat setup against release 1.1 | no more than 5 ps below +66.7 ps (top) and +63.6 ps (flat) | +69.8 ps top (flow's last stage), +73.4 ps flat | 765397f, release_1_2 | met (top by the flow's timer; sign-off open) |
| Flat timing across both levels | 0 ps or more | met in func, mbist and shift; setup +73.4 ps (func, SS), hold +6.5 ps (mbist, FF) | 765397f, release_1_2 (`make flat-timing-top`) | met |
| Slice port budgets, every copy, R0 and MX | the slice's own budgets | met; worst margins input setup 56.6 ps, input hold 24.5 ps, output setup 31.2 ps, output hold 13.8 ps | 765397f, release_1_2 (final checks) | met |
| Top clock skew, top and slice registers | at most 30 ps (check); 25 ps at SS and FF (releases 1.1 and 1.2) | 18.1 ps at SS, 17.8 ps at FF (27.0 and 18.4 ps before the routed change order, at 295b20d) | 765397f, release_1_2 (final checks) | met |
| Slice clock skew | at most 15 ps | 14.7 ps at SS, 9.2 ps at FF; register files 20.2 ps (SS) and 14.1 ps (FF) ahead of the flops' mean; insertion 205.2 ps (SS), 119.0 ps (FF) | 765397f, release_1_2 (final checks) | met |
| Slice static IR drop | 1% of the 3% | 0.32% (release 1.1: 0.49%) | ef29827, release_1_2 | met |
| Top static IR drop | 2% of the 3% | 0.70% (VDD; VSS 0.64%) on the layout of ef29827 (release 1.1: 1.48%); 765397f's run had not reported at landing | ef29827, release_1_2 (sign-off `ir`) | met on ef29827; open on 765397f |
| Macro paths, setup slack with collars | at least 45 ps | 401.4 ps worst (mbist, into the macro) | 765397f, release_1_2 (final checks) | met |
| Register file clock gate enables, setup slack | at least 45 ps in func and mbist at SS (release 1.2) | 488.2 ps worst (func); macro clock pin slew 43.9 ps at worst against the macro's 227 ps | 765397f, release_1_2 (final checks) | met |
| SLVT share | at most 28% of cells | slice 0.2%, top 1.3% | 765397f, release_1_2 (final checks) | met |
| Channels between slices | at most 12 um | 4.536 um | 765397f, release_1_2 (final checks) | met |
| Strip aspect ratio | about 4.5:1 | 719.28 x 159.84 um, 4.50:1 | 765397f, release_1_2 | met |
| Slice start utilization | 54% | 54.4% at the floorplan, 68.0% routed | 765397f, release_1_2 (final checks) | met |
| Scan chains | at most 32, within 10% | 30 chains: 24 of 1,988 and 6 of 1,931 to 1,932 (2.9% apart); all shift (`make scan-shift`); the constraints time each scan output on its chain's end clock (final checks) | 765397f, release_1_2 | met |
| Slice cells | about 25,000 | 16,355 synthesized, 22,055 placed (release 1.1: 16,323 and 22,091) | ef29827, release_1_2 | below the estimate |
| Top cells | about 16,000 | routed 33,365: 21,602 logic, 2,942 planned repeaters, 1,181 timing and electrical repair, 4,058 port buffers, 2,207 hold, 1,374 clock tree, one lockup latch (`scripts/cell_classes.py`) | 765397f, release_1_2 | above the estimate |
| Top bus repeaters and repair | at most the plan's total plus 10% (4,413) | 4,123 (2,942 planned, 1,181 stock) against a plan of 4,012 | 765397f, release_1_2 | met |
| Top cell area | below release 1.0.1's 7,889 um2 | 6,505 um2 (release 1.1: 6,422) | 295b20d, release_1_2 (sign-off record run) (sign-off `placement`) | met |
| Mutants, slice | the sign-off command's bars: 85% of all, 70% of control logic | 29 of 30, the survivor a gate's test enable held high, which changes power alone (*lightship-axi verification*); 20 of 20 (2 more equivalent) | ef29827, release_1_2 | met |
| Mutants, top | the same bars | 30 of 30, 20 of 20 (2 more equivalent) | ef29827, release_1_2 | met |
| Line and branch coverage | the sign-off command's bar: 90% | top 99.81% and 99.54%, slice 99.73% and 99.70% | ef29827, release_1_2 | met |
| Plain hand-off SDC | reads as the mode's own constraints | 18 of 18 files the same; worst top port hold 12.6 ps (inputs, FF); slice -1.6 ps at `w_out_data[59]` (mbist, FF) in the router's timer, +5.5 ps in sign-off's | 765397f, release_1_2 (`make handoff`) | met (files the same) |
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 29 checks with the release bars (record 25 of 25) | ef29827, release_1_2 | met |
| Sign-off, top | SIGNOFF PASS | at ef29827: every check up to `ir` passed but `constrained` (25 of 26: `scan_out[27]`); at 765397f, running at landing, passed so far: lock, size, structure, design, equiv, bench, rtl, coverage, gatesim, placement, mutants, grid, crossings, parasitics, electrical, slack, corners and macros, none failed | ef29827 and 765397f, release_1_2 | open |

## Open items

- The trunk's rule is double spacing at the least width: M6 and M7 allow no
  0.064 um wire (their width tables list 0.032, 0.16, 0.288, 0.416 and
  0.544 um), so double width cannot be held, and a rule of 0.16 um routed
  with 36.4 ps of skew. The 170 um feed stages take 33 (`cfg_clk`, straight)
  and 41 ps (`clk`) per 100 um routed, against the derivation's 29 at double
  width and 37 at single width
  (*lightship-axi floorplan*, Clock trunks). `clk`'s feed still lies on an M6
  power pair and jogs (59 pieces); it adds latency, shared by every tap.
- The top's `clk` skew rests on a routed change order that resizes the
  cells driving the tap trees (*lightship-axi floorplan*, Clock record): the
  routed spread before it moved from 27.0 to 29.6 ps at SS between two
  layouts that differ in two scan ports' budgets, and the builder's spread
  within a tap (14 to 16 ps) stays. The order sizes one cell a tap, so a
  layout whose taps lie further apart than the nine sizes reach would stay
  above 25 ps.
- Hold is thin at the slice's `w_out_*` outputs: the slice's own margin is
  1.4 ps at FF (8.7 ps in release 1.1), and the router's timer reads
  `w_out_data[59]` at -1.6 ps in mbist at FF where the sign-off command
  reads +5.5 ps at worst; the top's output hold margin at the slices' pins
  is at least 13.8 ps. Flat hold is +6.5 ps (mbist, FF).
- Global route is over the adjusted capacity by 509 tracks on 444 edges
  at the global route stage of 765397f (489 on 433 at 295b20d, 324 on 324
  in release 1.1), all with free tracks; detailed routing is clean.
- The bus plan's stage spacing counts neither the height between a launch
  repeater and the chain nor the branches to the slice pins (review finding
  DR-21): the worst transition on a planned net is 228 ps at SS
  (`bus_repeater_184`), under Liberty's 320 ps and over the 200 ps aimed
  at (207 ps in release 1.1).
- The slice's `w_out_*` pins stand at its west end, beside the write FIFO,
  so the top's W path crosses a slice's width and the W budget is 600 ps.
- For a SIZE wider than the bus the RTL steps subburst addresses by at most
  a line and wraps them within 256 bytes. The subbursts of a SIZE 7 INCR or
  WRAP burst therefore step by 64 bytes, where the beat size gives 128, and
  a WRAP burst whose container is wider than 256 bytes (SIZE 5 with 16
  beats, SIZE 6 with 8 or 16, SIZE 7 with 4 or more) wraps short of it. The
  specification leaves those addresses undefined (*lightship-axi
  interface*, Bursts and subbursts), and the bench does not compare them.
- The protocol checkers' port lists repeat the RTL's, and the broken case of
  the gate-level BIST run uses a copy of the register file model with one
  stuck cell.
- The slice's mutation check leaves one survivor: the test enable of one
  register file's write clock gate held high, which only clocks the macro
  in every cycle, a change of power that the locked bench cannot see.
- The constraints name the top's chain that ends on `cfg_clk` flops
  (`scan_out[27]`) by hand, while stitching picks it by location; the final
  checks (scan outputs by clock) fail when the two disagree, which release
  1.2's first top sign-off found as a `constrained` failure only after 2.7
  hours. The top's lockup latch is allowed by the pattern `scan_lockup_*`
  for the same reason.
- The plain hand-off SDC carries each output's clock path credit as a number
  for that layout, mode and corner, so it must be written again with any new
  layout (`make handoff` does).

## Building

| command | result |
| --- | --- |
| `make ci` | the test command: sign-off of lock, design and bench at both levels, mutants, the slice flow through global placement, equivalence of its netlist, early constraint checks of both levels, the floorplan check, the four-state reset check, the protocol checkers in the simulator and the broken cases of the project's own checks |
| `make handoff` | both levels from the checkout to GDS, and every hand-off view in `build/handoff` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and plain SDC of each mode and corner, scan chain map) |
| `make signoff` | `make handoff`, then the sign-off command at both levels, scan shift, the gate-level BIST run and its broken case, the four-state reset check, flat timing, the final checks, the repeater move report and the slice's power by class; it fails if any of them fails (`SIGNOFF_ARGS=--release` for a release) |
| `make flat-timing-top`, `make final-checks` | flat timing across both levels in every mode; the project's own layout checks |
| `make bus-nets-top`, `make repeater-moves-top` | transition and slack on the planned repeaters' nets; how far each planned repeater lies from its planned place (at most 10 um) |
| `make sva`, `make sva-bad`, `make sva-limit` | the bench's runs with the protocol checkers bound in; each assertion failing on its broken case; the lowered stall limit |
| `make register-file-power` | the slice's power by class from the sign-off runs, the register files by clock pins, other pins, leakage and allowance, and the enables' duty |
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
