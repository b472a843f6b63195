# Cerussite-FPT

Cerussite-FPT is the first-path range tracker of an eight-channel UWB radar. Every clk_core cycle
(1.125 GHz) it takes two 10-bit samples per channel, integrates the pulses of a frame into up to 512
range bins, removes the static background, finds the first bin above an adaptive threshold and refines
the leading edge to 1/64 bin with an early-late loop. Each channel sends one report per frame on a
64-bit AXI4-Stream, and software sets it up over AHB-Lite. It is built in ASAP7 with
OpenROAD-flow-scripts as eight hardened receive-channel partitions (`fpt_channel`, six 128x64 register
files each) under a top level (`fpt_top`).

![Routed partition](runs/images/fpt_channel_route2.png)

The design is **not signed off**. The partition passes `signoff run` (SIGNOFF PASS, run `route-2`).
The top, routed to GDS in run `top-2` with its own clock trunk, passes every check of `signoff run`
but slack, clocks, power, IR drop and record: five hold endpoints at FF (-8.7 ps), seven clock pins
over the slew limit, and a locked power limit that names a macro the top does not hold. Every miss stands in `signoff/pending`. The RTL is frozen at commit
`fa7e99a`.

## Targets and results

Figures from runs `route-2`, `top-2`, `place-2` and `bench-1` in [runs](runs/index.rst), on the commits that
added them. Figures through a register file rest on its typical-only view and are estimates.

| Item | Target | Measured | Source |
|---|---|---|---|
| clk_core | 1.125 GHz (888.8 ps), setup uncertainty 27 ps, hold 8 ps | partition at sign-off: +79.9 ps setup (SS), +9.5 ps hold (FF); top at sign-off: +73.3 ps once the func-mode scan inputs get one shift period (whole run: -62.4 ps on one path from `scan_in[0]`) | route-2, top-2 |
| hclk | 400 MHz, AHB-Lite delays 1.25 ns | setup met at sign-off | top-2 |
| Hold | no violation at any corner | partition +9.5 ps (FF); top -8.7 ps (FF) on 5 endpoints at sign-off after 4,360 hold buffers (miss) | route-2, top-2 |
| Flat timing | no violation across the hierarchy | fails on hold: -7.8 ps (FF func); setup +73.2 ps (SS func) with the scan-input bound, shift mode met | top-2 |
| Clock slew | 60 ps at the clock pins (sign-off, TT) | partition 16.8 ps; top 67 ps on 7 settings registers (miss) | route-2, top-2 |
| Throughput | 256 cycles per 512-bin pulse | 256 | bench-1 |
| Report latency | at most 300 cycles | 186 in the workload run, 187 worst over all runs | bench-1 |
| Partition outline | rectangle at 52% starting utilization | 81.216 x 120.96 um core, 52.0% | place-2 |
| Channels between partitions | at most 12 um | 10.152 um | place-2 |
| Layers | partitions M1-M6, top to M7, M8-M9 power | partition within M2 to M6 (sign-off routing check); top routed within M2 to M7 with no router violations (sign-off routing check) | route-2, top-2 |
| DRC | no marker beyond a stock block's rules | partition and top pass sign-off's deck (sampled windows) | route-2, top-2 |
| SLVT share | at most 28% of cells | 13.8% (partition, routed); top 9.7% (routed) | route-2, top-2 |
| Static IR drop | 3% per rail (0.5% partition, 2.5% top) | partition 0.31% (VSS), 0.28% (VDD); top not run (a locked power limit names the register file, which the top does not hold); sum not run | route-2, top-2 |
| Cells | about 26,000 per partition, 12,000 at the top | 27,282 placed in the partition (with buffers); top 30,635 routed, of which 4,360 hold buffers | route-2, top-2 |
| Coverage | 90% lines and branches | 99.6% / 99.1% (partition), 99.7% / 99.4% (top) | bench-1 |
| Mutants | 85% of all, 70% in control | 29/30 and 18/20 (partition), 28/30 and 18/20 (top) | bench-1 |
| Scan | every chain shifts on the final netlists | all four partition chains and all ten top chains (688 to 5,241 flops, through the partitions) pass on the routed netlists | top-2 |

## Test

```
make check
```

This runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels,
the four-state simulation and its self-test, the partition's flow through global placement with the
floorplan, mask-register and SLVT-share checks (each also on a damaged copy, where it must fail), and
`signoff run --early` at both levels. CI runs it through `.ci/run`, which installs the Python packages
first.

```
make signoff
```

This rebuilds both levels from a clean checkout to GDS (partition, its timing views one corner per
session, then the top), writes the hand-off views to `build/handoff/` (GDS, LEF, Liberty at WC, TC
and BC, netlist, SPEF and the SDC of each mode), runs `signoff run` on both levels and then our own
checks: floorplan and partition row, SLVT share on the routed levels, mask registers, the scan flush
through every chain, flat timing, the summed static drop, and the four-state run, each also on its bad
input. It takes about three hours on 8 threads. Results go to `build/`, which may be a link to a cache
folder.

## Own checks

| Check | Script | Bad input |
|---|---|---|
| Floorplan, pins, macros, chains, starting utilization, partition row and channel width | `scripts/check_floorplan.tcl` | `damage_floorplan.tcl`, `damage_utilisation.tcl`, `damage_partition_row.tcl` |
| Background mask registers kept for the ECO | `scripts/check_mask_registers.tcl` | `damage_mask_registers.tcl` |
| SLVT share | `scripts/check_vt_share.tcl` | `damage_vt_share.tcl` |
| Scan flush on the final netlists (Verilator) | `scripts/scan_flush/run.sh` | `scripts/scan_flush/selftest.sh` (two chains cut) |
| Flat timing of both levels in sta, SS and FF, func and shift | `scripts/flat_timing/run.sh` | `scripts/flat_timing/selftest.sh` (period cut, a net dropped from the SPEF) |
| Static drop of both levels added per rail | `scripts/ir_sum/ir_sum.tcl` | `scripts/ir_sum/selftest.tcl` |
| No unknown control output after reset (Icarus) | `scripts/fourstate/run.sh` | `scripts/fourstate/selftest.sh` |

The SDC sets no `set_max_transition -clock_path`, so no own clock-slew script is needed; sign-off's
`clocks` check holds every clock pin to 60 ps at TT.

## Tools

The project needs the installed `signoff` command (sign-off checks; only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts with OpenROAD, OpenSTA and Yosys, the ASAP7 PDK, Verilator 5, Icarus
Verilog, KLayout, and Python 3.11 with pytest, numpy and docutils.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` the register file's simulation model |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and its tests |
| `tests/` | case generator (`gen_cases.py`) and the cases it writes (`tests/cases/`) |
| `flow/` | ORFS configurations, Tcl hooks and constraints by level and mode |
| `scripts/` | own checks and their bad inputs |
| `signoff/` | sign-off configurations, the locked limits and the list of open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs, their records and `signoff.csv` |

## RTL freeze

The RTL (`rtl/`) is frozen at commit `fa7e99a` (`TRACK_BINS` = 24). Later RTL changes need a reason
from a report, a review finding or a failing test, and the revised design (ECO) comes as a patch in
`eco/` that make applies to a copy.

## Open items

- Top hold at FF (run `top-2`): -8.7 ps on 5 shift paths into the settings register, whose clock
  branch behind its single gate arrives about 100 ps after the partitions'. The timing ECO stage
  (`make top-eco`) found the same figures and repairs them with 6 buffers, but its detailed route
  did not converge, so it is not part of the rebuild yet (`runs/top-2.rst`).
- Top clock slew: 67 ps at TT on 7 settings registers behind one leaf buffer 60 um from them (limit
  60 ps).
- The func-mode path from `scan_in[0]` (-62.4 ps in the whole run) and the port skew of chain 5's first
  flop are met once the scan inputs are bounded by one shift period in func mode (a run of the timing
  checks alone on the same database).
- Top power and IR drop: the locked limits give `fakeregfile_128x64` a macro power of 4 mW, but at
  the top the register files sit inside the hardened partitions, so sign-off's workload run stops
  before it measures anything. This limit misstates the top level and stays listed; the summed
  static drop waits on it.
- `record` for the top, and a whole `make signoff` from a clean checkout (the stages have been run one
  by one).
- The top synthesizes to 23,238 cells against the size check's bar of 24,000 (1.5 times the
  specification's 16,000); the collector's input buffers (eight of 8 words) hold most of its flops.
- The partition's hold at FF is +9.5 ps (a register file's write enable).
- The revised (ECO) design and its sign-off.
- Seven mutants survive at the two levels; `runs/bench-mutants-1.rst` gives the reasoning why none can
  change an output.
