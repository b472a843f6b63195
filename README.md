# Cerussite-FPT

Cerussite-FPT is the first-path range tracker of an eight-channel UWB radar. Every clk_core cycle
(1.125 GHz) it takes two 10-bit samples per channel, integrates the pulses of a frame into up to 512
range bins, removes the static background, finds the first bin above an adaptive threshold and refines
the leading edge to 1/64 bin with an early-late loop. Each channel sends one report per frame on a
64-bit AXI4-Stream, and software sets it up over AHB-Lite. It is built in ASAP7 with
OpenROAD-flow-scripts as eight hardened receive-channel partitions (`fpt_channel`, six 128x64 register
files each) under a top level (`fpt_top`).

![Routed top, run top-5](runs/images/fpt_top_top5.png)

The design is **not signed off**. `make signoff` ran from a clean checkout of commit `7178e7f`
(run `rebuild-2`, 2 h 17 min): the partition signs off (SIGNOFF PASS, recorded in
`runs/signoff.csv`), and the top passed every check but electrical (one pin 8.4 ps over the slew
limit at SS), power, IR drop and record. The repair after global routing at the top now splits
wires over 100 um (commit `9331125`). Run `top-5`, from run rebuild-2's clock-tree database with
that change, gives SIGNOFF OPEN at the top: 26 checks pass (setup +44.4 ps at SS, hold +10.0 ps at
FF, clock slew 41.0 ps at TT, drc and lvs among them), and what stays open is power and IR drop, on
a locked power limit that names a macro the top does not hold. A whole `make signoff` of commit
`9331125` (run `rebuild-3`, 2 h 59 min with other runs on the machine) gave the netlists,
views and parasitics of runs rebuild-2 (partition) and top-5 (top), SIGNOFF PASS for the partition
and SIGNOFF OPEN for the top.
The top's figures are recorded in `runs/signoff.csv` from run top-5 (`signoff run --record`). Every open item stands in
`signoff/pending`. The RTL is frozen at commit `fa7e99a`.

## Targets and results

Figures from runs `rebuild-2`, `top-5` (equal in run `rebuild-3`), `top-2`, `place-2` and `bench-1` in
[runs](runs/index.rst), on the commits that added them. Figures through a register file rest on its
typical-only view and are estimates.

| Item | Target | Measured | Source |
|---|---|---|---|
| clk_core | 1.125 GHz (888.8 ps), setup uncertainty 27 ps, hold 8 ps | partition at sign-off: +53.2 ps setup (SS), +10.0 ps hold (FF); top at sign-off: +44.4 ps (SS) | rebuild-2, top-5 |
| hclk | 400 MHz, AHB-Lite delays 1.25 ns | setup met at sign-off | top-5 |
| Hold | no violation at any corner | partition +10.0 ps (FF); top +10.0 ps (FF) at sign-off | rebuild-2, top-5 |
| Flat timing | no violation across the hierarchy | passes: setup +44.5 ps (SS func), +221.4 ps (SS shift), hold +10.0 ps (FF), no unconstrained endpoint | top-5 |
| Clock slew | 60 ps at the clock pins (sign-off, TT) | partition 18.2 ps; top 41.0 ps | rebuild-2, top-5 |
| Signal slew | Liberty's 320 ps (sign-off, every corner) | partition passes; top 301.9 ps worst at SS (run rebuild-2: 328.4 ps on one pin) | rebuild-2, top-5 |
| Throughput | 256 cycles per 512-bin pulse | 256 | bench-1, rebuild-2 |
| Report latency | at most 300 cycles | 186 in the workload run, 187 worst over all runs | bench-1, rebuild-2 |
| Partition outline | rectangle at 52% starting utilization | 81.216 x 120.96 um core, 52.0% | place-2, rebuild-2 |
| Channels between partitions | at most 12 um | 10.152 um | place-2 |
| Layers | partitions M1-M6, top to M7, M8-M9 power | partition within M2 to M6; top within M2 to M7 (sign-off routing check) | rebuild-2, top-5 |
| DRC | no marker beyond a stock block's rules | partition and top pass sign-off's deck (sampled windows) | rebuild-2, top-5 |
| SLVT share | at most 28% of cells | 13.7% (partition, routed); top 9.4% (routed) | rebuild-2, top-5 |
| Static IR drop | 3% per rail (0.5% partition, 2.5% top) | partition 0.258% (VSS), 0.252% (VDD); top not run (a locked power limit names the register file, which the top does not hold); sum not run | rebuild-2 |
| Cells | about 26,000 per partition, 12,000 at the top | 27,320 placed in the partition; top 31,523 routed | rebuild-2, top-5 |
| Coverage | 90% lines and branches | 99.6% / 99.1% (partition), 99.7% / 99.4% (top) | bench-1, rebuild-2, top-5 |
| Mutants | 85% of all, 70% in control | 29/30 and 18/20 (partition), 28/30 and 18/20 (top) | bench-1, rebuild-2, top-5 |
| Scan | every chain shifts on the final netlists | all four partition chains and all ten top chains (688 to 5,241 flops, through the partitions) pass on the routed netlists | rebuild-2, top-5 |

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
input. It took 2 h 17 min on 8 threads in run `rebuild-2`, and 2 h 59 min in run `rebuild-3` with other
runs on the machine. Results go to `build/`, which may be a link to a cache
folder.

## Own checks

| Check | Script | Bad input |
|---|---|---|
| Floorplan, pins, macros, chains, starting utilization, partition row and channel width | `scripts/check_floorplan.tcl` | `damage_floorplan.tcl`, `damage_utilisation.tcl`, `damage_partition_row.tcl` |
| Background mask registers kept for the ECO | `scripts/check_mask_registers.tcl` | `damage_mask_registers.tcl` |
| SLVT share, placed and routed | `scripts/check_vt_share.tcl` | `damage_vt_share.tcl` |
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

- Top power and IR drop: the locked limits give `fakeregfile_128x64` a macro power of 4 mW, but at
  the top the register files sit inside the hardened partitions, so sign-off's workload run stops
  before it measures anything ("fakeregfile_128x64 must be a macro of the layout, with a power above
  zero", runs top-2, rebuild-1, rebuild-2 and top-5). This limit misstates the top level and stays
  listed; the summed static drop waits on it, and so does its bad input, which needs the top's VDD
  figure to raise.
- `hold_vt.tcl` (hold by threshold voltage on the routed database) is not called by the flow: run
  from the final report's hook, its extraction dropped the router's patches.
- The top synthesizes to 23,238 cells against the size check's bar of 24,000 (1.5 times the
  specification's 16,000); the collector's input buffers (eight of 8 words) hold most of its flops.
- Hold margins at FF are +10.0 ps in the partition and at the top (runs rebuild-2 and top-5).
- The revised (ECO) design and its sign-off.
- Seven mutants survive at the two levels; `runs/bench-mutants-1.rst` gives the reasoning why none can
  change an output.
