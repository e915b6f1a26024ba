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

Release 1.4 (commit 22717b2, *Release 1.4: 16-beat Non-modifiable writes at
full rate*, `runs/release_1_4.rst`) gives the W skid the release latency plus
18 beats, 30 in all, so that unsplit 16-beat writes keep a W beat on the
master port in every cycle. The bench's `long_writes` run and the `workload`
run with random AxCACHE check that rate (`make bench-rates`). The top is laid
out again from nothing at bbed2ef; the slice's layout is release 1.3's.
Both levels' release sign-offs gave SIGNOFF PASS, in a clean checkout of
22717b2 on a layout built from nothing.
Release 1.3 (commit f6ab460, *Release 1.3: Non-modifiable bursts, reset
entry, held words and stated checks*, `runs/release_1_3.rst`) keeps a
Non-modifiable burst of up to 16 beats whole, as AXI4 requires, and moved all
60 scan ports to the east edge.
Release 1.2 (commit 4d78543, *Release 1.2: gated register file clocks*,
`runs/release_1_2.rst`) gated each register file port's clock, which took
the slice's power from 39.79 to 18.88 mW; its top was not signed off.
Release 1.1 (commit a77765a, *Top: clock skew by cause*) and release 1.0.1
(commit 0a954ce, *Release 1.0.1*) are the ones before it.

## Targets and measured results

Figures name the commit of the design they were measured on and the run
record in `runs/` that holds them. Rows naming bbed2ef come from release
1.4's run (*Release 1.4: 16-beat Non-modifiable writes at full rate*,
`runs/release_1_4.rst`): a clean checkout of that commit beside the locked
limits, built from nothing with `make handoff`, then the targets of `make
signoff` with the release bars. The sign-off runs of both levels with the
release bars ran in a clean checkout of 22717b2, built from nothing once more
with the same final DEFs; 22717b2 differs from bbed2ef in documents and in
the top's record. Rows
naming d356179 come from runs of the bench on that RTL, the same as
bbed2ef's. The figures marked *estimate* rest on the register file's
typical-only view, which the constraints derate by 10% on its delays and
its setup and hold times. Releases 1.2 and 1.3 have their figures in their
run records.

| Target | Specification | Measured | Commit, run | State |
| --- | --- | --- | --- | --- |
| Read throughput, master port | 17.6 GB/s | 17.602 GB/s (bench `workload`, AxCACHE 0011, which fails below 17.6) | bbed2ef, release_1_4 (top sign-off `bench`) | met |
| Write throughput, master port | 17.6 GB/s | 17.602 GB/s with AxCACHE 0011 (bench `workload`); 17.602 GB/s with a third of the bursts Non-modifiable (`workload +random_cache`, seeds 1 to 4) and with unsplit 16-beat Non-modifiable writes from every port (`long_writes`), each failing below 17.6 (`make bench-rates`) | bbed2ef, release_1_4 (top sign-off `bench`); d356179, release_1_4 (`make bench-rates`) | met |
| AR / AW latency, no contention | at most 8 cycles | 8 / 8 | bbed2ef, release_1_4 (bench `latency`) | met |
| R latency, no contention | at most 9 cycles | 9 | bbed2ef, release_1_4 (bench `latency`) | met |
| Non-modifiable bursts of up to 16 beats unsplit (AXI4, A4.3.1) | one request with the burst's own address, LEN and type | the three requests of `bursts` leave as one request each, and Non-modifiable bursts of every type pass in every random run | bbed2ef, release_1_4 (top sign-off `bench`) | met |
| Held word stable through a source reset | no word loaded while a capture may be pending | none in 1,000 rounds each of fast, slow and locked 6:1 clocks (`make cdc-word`); none in the bench's runs (held-word monitor, `make sva`) | d356179, release_1_4 | met |
| Test ports on the east edge (requirement 7) | every test port, `scan_in[29:0]` and `scan_out[29:0]` among them | all 60 scan ports on the east edge (`doc/pin_order_lightship_axi.rst`); the slices' 48 chain nets run along the edge rows behind planned repeaters | bbed2ef, release_1_4 | met |
| Memory BIST, all 32 macros, gate level | within 5,000 cycles | 32 of 32 pass, 1,289 cycles, flat on the routed netlists (`make bist-gate`); the broken case flags its stuck macro alone | bbed2ef, release_1_4 | met |
| Slice power, workload run | at most the plan's derived 18.90 mW plus 10% | 18.78 mW | bbed2ef, release_1_4 (slice sign-off `power`) | met |
| Block power, workload run | at least 40% below release 1.1's 329.88 mW | 161.80 mW, 51.0% below, *estimate*: the top's own 11.60 mW and each slice at the 18.78 mW of its own run, as the power check counts them; `make register-file-power` gives 161.798 mW as run and derived | bbed2ef, release_1_4 (top sign-off `power`) | met |
| Slice timing, all modes and corners | 0 ps or more | setup +62.9 ps (func, SS), hold +3.9 ps (shift, FF); *estimate* on the register file paths | bbed2ef, release_1_4 (slice sign-off `slack`) | met |
| Top timing, all modes and corners | 0 ps or more | sign-off setup +53.0 ps, hold +9.7 ps (`slack` 63 of 63 items); at the flow's last stage +50.3 ps (SS, `m_axi_wready` into a W skid clock gate) and +10.1 ps (FF) | bbed2ef, release_1_4 (top sign-off) | met |
| Flat timing across both levels | 0 ps or more, every driver with loads annotated | met in func, mbist and shift; setup +54.9 ps (func, SS), hold +8.2 ps (every mode, FF), *estimate*; 218,957 of 219,038 drivers annotated, the other 81 without loads (`make flat-timing-top`); the broken case fails (`make flat-timing-bad`) | bbed2ef, release_1_4 | met |
| Slice port budgets, every copy, R0 and MX | the slice's own budgets | met; worst margins input setup 57.5 ps, input hold 28.3 ps, output setup 18.5 ps, output hold 15.7 ps | bbed2ef, release_1_4 (final checks) | met |
| Top clock skew, top and slice registers | at most 30 ps (check); 25 ps at SS and FF (releases 1.1 and 1.2) | 21.4 ps at SS, 17.3 ps at FF | bbed2ef, release_1_4 (final checks) | met |
| Slice clock skew | at most 15 ps | 14.6 ps at SS, 9.7 ps at FF; register files 25.8 ps (SS) and 17.0 ps (FF) ahead of the flops' mean; insertion 201.3 ps (SS), 117.8 ps (FF) | bbed2ef, release_1_4 (final checks) | met |
| Slice static IR drop | 1% of the 3% | 0.22% (VSS; VDD 0.21%) | bbed2ef, release_1_4 (slice sign-off `ir`) | met |
| Top static IR drop | 2% of the 3% | 0.70% (VDD, 4.91 mV at `u_slice0`; VSS 0.69%) | bbed2ef, release_1_4 (top sign-off `ir`) | met |
| Macro paths, setup slack with collars | at least 45 ps | 378.3 ps worst (mbist, into the macro), *estimate* | bbed2ef, release_1_4 (final checks) | met |
| Register file clock gate enables, setup slack | at least 45 ps in func and mbist at SS | 485.7 ps worst (func); macro clock pin slew 43.3 ps at worst against the 227 ps that the macro's typical tables reach | bbed2ef, release_1_4 (final checks) | met |
| SLVT share | at most 28% of cells | slice 0.3%, top 1.0% | bbed2ef, release_1_4 (final checks) | met |
| Channels between slices | at most 12 um | 4.536 um | bbed2ef, release_1_4 (final checks) | met |
| Strip aspect ratio | about 4.5:1 | 719.28 x 159.84 um, 4.50:1 | bbed2ef, release_1_4 | met |
| Slice start utilization | 54% | 54.4% at the floorplan, 68.3% routed | bbed2ef, release_1_4 (final checks) | met |
| Scan chains | at most 32, within 10% | 30 chains: 24 of 1,993 or 1,994 and 6 of 1,982 or 1,983 (0.6% apart); all shift, 2,506 shifts (`make scan-shift`); the constraints time each scan output on its chain's end clock (final checks) | bbed2ef, release_1_4 | met |
| Slice cells | about 25,000 | 16,487 synthesized, 22,536 placed | bbed2ef, release_1_4 | below the estimate |
| Top cells | about 16,000 | routed 33,671: 21,898 logic, 3,179 planned repeaters, 1,324 timing and electrical repair, 4,059 port buffers, 1,958 hold, 1,252 clock tree, one lockup latch (`scripts/cell_classes.py`) | bbed2ef, release_1_4 | above the estimate |
| Top bus repeaters and repair | at most the plan's total plus 10% (4,698) | 4,503 (3,179 planned, 228 of them on the slices' chain nets, and 1,324 stock) against a plan of 4,271 (`3_repeaters_plan.rpt`, the chain nets included) | bbed2ef, release_1_4 | met, 195 under |
| Top cell area | below release 1.0.1's 7,889 um2 | 6,655 um2 at the flow's last stage (sign-off `placement` passed) | bbed2ef, release_1_4 | met |
| Mutants, slice | the sign-off command's bars: 85% of all, 70% of control logic | 29 of 30, the survivor a gate's test enable held high, which changes power alone (*lightship-axi verification*); 20 of 20 (2 more equivalent) | bbed2ef, release_1_4 | met |
| Mutants, top | the same bars | 30 of 30; 19 of 20 in control logic (2 more equivalent), the survivor the held-word crossing's settle count held at 0 (see Open items) | bbed2ef, release_1_4 | met |
| Line and branch coverage | the sign-off command's bar: 90% | slice 99.74% and 99.70%; top 99.81% and 99.55%, two branches left (`mbist_collar.sv:131`, `mbist_controller.sv:126`) | bbed2ef, release_1_4 | met |
| Plain hand-off SDC | reads as the mode's own constraints | 18 of 18 files the same; worst top port hold 15.3 ps (inputs, FF) | bbed2ef, release_1_4 (`make handoff`) | met |
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 29 checks with the release bars (record 25 of 25), in a clean checkout of 22717b2 on the layout of bbed2ef built from nothing, and before that in one of 586e606 | bbed2ef, release_1_4 | met |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks with the release bars (record 25 of 25, `slack` 63 of 63, `electrical` 19 of 19, `levels` reading the slice's PASS), in a clean checkout of 22717b2 on the layout of bbed2ef built from nothing | bbed2ef, release_1_4 | met |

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
  cells driving the tap trees (*lightship-axi floorplan*, Clock record). In
  release 1.4 the final checks read 21.4 ps at SS and 17.3 ps at FF against
  the 25 ps target (22.8 and 21.6 ps in release 1.3). The builder's spread
  within a tap stays, and
  the order sizes one cell a tap, so a layout whose taps lie further apart
  than the nine sizes reach would stay above 25 ps.
- Hold is thin in the slice: the sign-off command reads +3.9 ps at worst
  (shift, FF), and the slice's `w_out_*` outputs carry hold buffers that
  take their setup to +35.9 ps in the flow. The top's output hold margin at
  the slices' pins is at least 15.7 ps, and flat hold is +8.2 ps (FF). The
  register file's setup and hold times are now taken 10% larger, which
  moved the slice's sign-off hold on release 1.2's layout from +5.5 to
  +0.5 ps before the slice was laid out again.
- Global route is over the adjusted capacity by 275 tracks on 258 edges
  at the global route stage of bbed2ef (242 on 228 in release 1.3), all
  with free tracks; detailed routing is clean.
- The bus plan's stage spacing counts neither the height between a launch
  repeater and the chain nor the branches to the slice pins (review finding
  DR-21): the worst transition on a planned net is 207.1 ps at SS
  (`bus_repeater_169`, `make bus-nets-top` on bbed2ef's layout), under
  Liberty's 320 ps and over the 200 ps aimed at.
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
- The top's mutation check can draw the held-word crossing's settle count
  held at 0 (survivor 109 in a run on 5770934). The sign-off bench sees
  nothing at the pins, since zero-delay simulation captures either word
  whole and the check runs on a flat netlist that the bench may not reach
  into. The crossing's unit test (`make cdc-word`) and the held-word
  monitor in `make sva` fail on that mutant (*lightship-axi
  verification*).
- The constraints name the top's chain that ends on `cfg_clk` flops
  (`scan_out[26]` in releases 1.3 and 1.4) by hand, while stitching picks it by
  location; the final checks (scan outputs by clock) fail when the two
  disagree, as they did on release 1.3's first layout (chain 24 named,
  chain 26 stitched). The top's lockup latch is allowed by the pattern
  `scan_lockup_*` for the same reason.
- The plain hand-off SDC carries each output's clock path credit as a number
  for that layout, mode and corner, so it must be written again with any new
  layout (`make handoff` does).
- The top's setup on the W skid's clock gate enables from `m_axi_wready`
  changes from layout to layout (about +33 to +81 ps at the flow's last
  stage across the layouts of releases 1.3 and 1.4 and their trials). With
  the skid's 30 entries it is the top's worst path, +50.3 ps at the flow's
  last stage, where the repair after the tree aims at 70 ps.
- The scan ports are timed in shift alone: func and mbist time no setup on
  them, and the sign-off configuration lists the slices' scan inputs as a
  static crossing, which the crossing check takes on its reason. Their hold
  checks stay in every mode.
- The top's planned repeaters and stock repair come to 4,503 (3,179 and
  1,324), 195 under the plan's 4,271 plus 10%; the plan counts the 228
  planned repeaters on the slices' chain nets.
- The locked reference model expects a legal exclusive of burst type 3 to
  leave as type 3, while the RTL and *lightship-axi interface* send it as
  INCR. No bench case sends a type-3 exclusive, so no run compares them.
- Flat timing counts a slice net whose record is missing from the slice's
  parasitics as annotated where the top's parasitics cover the same flat
  net, and the router's count covers the first corner, every corner reading
  the same files. The slice's own sign-off reads its parasitics in full.

## Building

| command | result |
| --- | --- |
| `make ci` | the test command: sign-off of lock, design and bench at both levels, mutants, the slice flow through global placement, equivalence of its netlist, early constraint checks of both levels, the floorplan check, the four-state reset check, the held-word crossing's unit test, the protocol checkers in the simulator, the master port's rate runs and the broken cases of the project's own checks |
| `make handoff` | both levels from the checkout to GDS, and every hand-off view in `build/handoff` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and plain SDC of each mode and corner, scan chain map) |
| `make signoff` | `make handoff`, then the sign-off command at both levels, scan shift, the gate-level BIST run and its broken case, the four-state reset check, flat timing and its broken case, the final checks, the repeater move report and the slice's power by class; it fails if any of them fails (`SIGNOFF_ARGS=--release` for a release) |
| `make flat-timing-top`, `make flat-timing-bad`, `make final-checks` | flat timing across both levels in every mode, failing on any driver with loads but no parasitics; its broken case (one slice net renamed); the project's own layout checks |
| `make cdc-word` | the held-word crossing's unit test under source and destination resets, in both clock ratios and a locked one |
| `make bus-nets-top`, `make repeater-moves-top` | transition and slack on the planned repeaters' nets; how far each planned repeater lies from its planned place (at most 10 um) |
| `make sva`, `make sva-bad`, `make sva-limit` | the bench's runs with the protocol checkers and the held-word monitor bound in; each assertion failing on its broken case; the lowered stall limit |
| `make bench-rates` | the master port's rates with the checkers bound: `long_writes` (16-beat Non-modifiable writes from every port) and `workload +random_cache` for seeds 1 to 4, each failing below 17.6 GB/s |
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
