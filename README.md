# Cerussite-FPT

Cerussite-FPT is the first-path range tracker of an eight-channel UWB radar. Every clk_core cycle
(1.125 GHz) it takes two 10-bit samples per channel, integrates the pulses of a frame into up to 512
range bins, removes the static background, finds the first bin above an adaptive threshold and refines
the leading edge to 1/64 bin with an early-late loop. Each channel sends one report per frame on a
64-bit AXI4-Stream, and software sets it up over AHB-Lite. It is built in ASAP7 with
OpenROAD-flow-scripts as eight hardened receive-channel partitions (`fpt_channel`, six 128x64 register
files each) under a top level (`fpt_top`).

![Routed partition](runs/images/fpt_channel_route1.png)

The design is **not signed off**. Both levels are placed. The partition has also been routed to GDS
once (run `route-1`), where `signoff run` passed every check but `structure` (now answered) and
`record`. The top's clock tree, routing and sign-off are the next work.

## Targets and results

Figures from runs `place-2`, `route-1` and `bench-1` in [runs](runs/index.rst), on the commits that
added them. Slack before the clock tree is with ideal clocks.

| Item | Target | Measured | Source |
|---|---|---|---|
| clk_core | 1.125 GHz (888.8 ps), setup uncertainty 27 ps, hold 8 ps | partition at sign-off: +77.2 ps setup (SS), +11.6 ps hold (FF); top +136.1 ps at SS after global placement | route-1, place-2 |
| hclk | 400 MHz, AHB-Lite delays 1.25 ns | met at the top after global placement | place-2 |
| Hold at FF | no violation | +11.6 ps (partition, sign-off), -74.4 ps (top) before the clock tree | route-1, place-2 |
| Clock slew | 60 ps at the clock pins | at SS 34.5 ps at the register-file clock pins and 26.8 ps at their gates (run 4 of route-1, measured in OpenSTA, not yet through signoff) | route-1 |
| Throughput | 256 cycles per 512-bin pulse | 256 | bench-1 |
| Report latency | at most 300 cycles | 186 in the workload run, 187 worst over all runs | bench-1 |
| Partition outline | rectangle at 52% starting utilization | 81.216 x 120.96 um core, 52.0% | place-2 |
| Channels between partitions | at most 12 um | 10.152 um | place-2 |
| Layers | partitions M1-M6, top to M7, M8-M9 power | partition routed within M2 to M6 (sign-off routing check); top not routed | route-1 |
| SLVT share | at most 28% of cells | 15.1% (partition), 11.5% (top) after placement | place-2 |
| Static IR drop | 3% per rail (0.5% partition, 2.5% top) | 0.32% in the partition; top not run | route-1 |
| Cells | about 26,000 per partition, 12,000 at the top | 24,643 and 23,523 placed, without taps | place-2 |
| TRACK_BINS | 12 to 24, nearest the cell estimate | 24 (26,040 cells in synthesis, 23,320 at 16) | place-1, place-2 |
| Coverage | 90% lines and branches | 99.6% / 99.1% (partition), 99.7% / 99.4% (top) | bench-1 |
| Mutants | 85% of all, 70% in control | 29/30 and 18/20 (partition), 28/30 and 18/20 (top) | bench-1 |

## Test

```
make check
```

This runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels,
the four-state simulation and its self-test, the partition's flow through global placement with the
floorplan, mask-register and SLVT-share checks (each also on a damaged copy, where it must fail), and
`signoff run --early` at both levels. CI runs it through `.ci/run`, which installs the Python packages
first.

`make channel-place` and `make top-place` run the flow of each level through global placement, and
`make channel-route` takes the partition on to GDS. Results go to `build/`, which
may be a link to a cache folder.

## Tools

The project needs the installed `signoff` command (sign-off checks; only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts with OpenROAD and Yosys, the ASAP7 PDK, Verilator 5, Icarus Verilog,
KLayout, and Python 3.11 with pytest, numpy and docutils.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` the register file's simulation model |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and its tests |
| `tests/` | case generator (`gen_cases.py`) and the cases it writes (`tests/cases/`) |
| `flow/` | ORFS configurations, Tcl hooks and constraints by level and mode |
| `scripts/` | own checks (floorplan, mask registers, SLVT share, four-state run) and their bad inputs |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs and their records |

## Open items

- The top's clock tree, routing and GDS, the hand-off views in the Makefile, and a full `signoff run`
  at both levels from one `make signoff`.
- A whole `signoff run` of the partition with the two-level register-file clock branch (run 4 of
  route-1). Hold at FF in the partition is only +9.6 to +11.6 ps.
- Flat timing across the hierarchy, IR drop of both levels added per rail and clock slew on the routed
  layout (own scripts still to be written).
- The top synthesizes to 23,238 cells against the size check's bar of 24,000 (1.5 times the
  specification's 16,000); the collector's input buffers (eight of 8 words) hold most of its flops.
- Top timing rests on partition views from the placed partition with ideal clocks, so it is an estimate.
- The revised (ECO) design and its sign-off.
- Seven mutants survive at the two levels; `runs/bench-mutants-1.rst` gives the reasoning why none can
  change an output.
