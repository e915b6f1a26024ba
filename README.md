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

The design is **not signed off**. It is at the trial-netlist stage: both
levels are synthesized and placed at full size; nothing is routed yet.

## Targets and measured results

Figures name the commit of the design they were measured on and the run
record in `runs/` that holds them. "Bench" figures come from the sign-off
command's bench check on the RTL (`make bench`).

| Target | Specification | Measured | Commit, run | State |
| --- | --- | --- | --- | --- |
| Read throughput, master port | 17.6 GB/s | 17.602 GB/s | 03d5266, bench `workload` | met |
| Write throughput, master port | 17.6 GB/s | 17.602 GB/s | 03d5266, bench `workload` | met |
| AR / AW latency, no contention | at most 8 cycles | 8 / 8 | 03d5266, bench `latency` | met |
| R latency, no contention | at most 9 cycles | 9 | 03d5266, bench `latency` | met |
| Memory BIST, all 32 macros | within 5,000 cycles | 1,289 (RTL) | 03d5266, bench `mbist` | met on RTL; gate level open |
| Slice timing, all modes and corners | 0 ps or more | setup +198.8 ps, hold +1.2 ps | d50ba00, port_slice_signoff_2 | met |
| Top setup, func, SS, OCV | 0 ps or more | -16.4 ps placed, ideal clocks | 6684ffd, lightship_axi_first_placement | open: not routed |
| Slice static IR drop | 1% of the 3% | 0.41% | 68096e9, port_slice_signoff_1 | met |
| Top static IR drop | 2% of the 3% | not measured | | open |
| SLVT share | at most 28% of cells | 2.0% (slice) | 68096e9, port_slice_signoff_1 | met at the slice |
| Channels between slices | at most 12 um | 4.32 um | 6684ffd, lightship_axi_first_placement | met |
| Strip aspect ratio | about 4.5:1 | 680.4 x 151.2 um, 4.50:1 | 6684ffd, lightship_axi_first_placement | met |
| Slice start utilization | 54% | 54.3% at floorplan, 67.2% routed | 68096e9, port_slice_signoff_1 | met |
| Scan chains | at most 32, within 10% | slice 3 x 1,988; top chains not stitched | 68096e9, port_slice_signoff_1 | open at the top |
| Slice cells | about 25,000 | 16,241 synthesized, 21,037 routed | 8c38418, first_synthesis | below the estimate |
| Top cells | about 16,000 | 20,999 synthesized | 8c38418, lightship_axi_first_placement | above the estimate |
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 28 checks | d50ba00, port_slice_signoff_2 | met |
| Sign-off, top | SIGNOFF PASS | not run | | open |

## Building

| command | result |
| --- | --- |
| `make ci` | the test command: sign-off of lock, design and bench at both levels, the slice flow through global placement, equivalence of its netlist, early constraint checks of both levels and the floorplan check |
| `make place-slice`, `make abstract-slice` | slice placed, its LEF and per-corner Liberty views |
| `make place-top` | top placed with the eight slices |
| `make model` | the protocol models (outside CI) |
| `make bench` | every testbench run on the RTL |

Tools needed: the `signoff` command (the project's sign-off), Verilator,
OpenROAD, Yosys, KLayout, rumur (for `make model`) and the synthesis,
place-and-route, simulation and equivalence tools named in `tools/README.rst`.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Documents

- `doc/plan.rst`: the plan, with floorplan, clocking and the derivation of sizes
- `doc/interface.rst`: ports, registers and behaviour, to verify from
- `doc/floorplan.rst`: floorplans and port budgets of both levels
- `doc/design_review.rst`: review findings and what covers each
- `doc/protocol_model.rst`: the Murphi models of the ordering rules
- `doc/verification.rst`: the testbench runs
- `runs/`: run table and records
