# Cerussite-FPT

Cerussite-FPT is the first-path range tracker of an eight-channel UWB radar. Every clk_core cycle
(1.125 GHz, or 1.2 GHz in the faster grade) it takes two 10-bit samples per channel, integrates the pulses of a frame into up to 512
range bins, removes the static background, finds the first bin above an adaptive threshold and refines
the leading edge to 1/64 bin with an early-late loop. Each channel sends one report per frame on a
64-bit AXI4-Stream, and software sets it up over AHB-Lite. It is built in ASAP7 with
OpenROAD-flow-scripts as eight hardened receive-channel partitions (`fpt_channel`, six 128x64 register
files each) under a top level (`fpt_top`).

![Routed top of run grade-6 without its supply layers: the eight partitions with their two register-file columns each, and the spine with the clock trunk](runs/images/fpt_top_grade6_floorplan.png)

**Release 1.1** is commit `ab1b0ca`. It adds a 1.2 GHz grade of clk_core (833.3 ps). One layout
of each revision is closed at 833.3 ps and signed off at both grades, each against its own locked
limits and clock constraints (`signoff/fpt_channel.toml` and `fpt_top.toml` for 1.125 GHz,
`fpt_channel_1200.toml` and `fpt_top_1200.toml` for 1.2 GHz). Both revisions at both grades are
**signed off**: one `make signoff` from a clean checkout of that commit (run `release-3`, 3 h 33
min) built both levels and both revisions, wrote the hand-off views of both, and gave SIGNOFF PASS
at the release bars on all eight configurations, with the locked limits compared and every figure
within 2% of `runs/signoff.csv`. Every own check passed, and each failed on its bad input. The
state and what is open are in [Release 1.1](#release-11) below.

**Release 1.0** is commit `6ff26a0`. Both revisions are **signed off**: one `make signoff` from a
clean checkout of that commit (run `release-1`, 2 h 46 min) built the base design and the revised
design (the ECO) at both levels, wrote the hand-off views of both, and gave SIGNOFF PASS at the
release bars (`signoff run --release`) on `fpt_channel`, `fpt_top`, `fpt_channel-eco` and
`fpt_top-eco`, with the locked limits compared. Every own check passes on both revisions, and each
fails on its bad input (run once, on the base design). The figures equal those recorded in `runs/signoff.csv`. The RTL is frozen at
commit `fa7e99a`.

The revised design (a bin that crosses the threshold during a DETECT dump keeps its background) is
a patch in `eco/` and a layout ECO on the routed base partition: one AND2 for each of the four
background mask registers, nothing moved, the partition's pins and the top's own layout unchanged.

## Release 1.1

The layout is built at 833.3 ps, the 1.2 GHz grade, and the same layout passes sign-off at both
grades. Run grade-1 set the flow's constraints to 833.3 ps, which closed setup at both levels by
repair alone. The partition then needed more hold margin where the routed layout lost it (runs
grade-2 and grade-3). At the top, the partition's timing views turned out to leave the on-chip
variation derates out of their input checks, so the top met hold on the views and missed it flat;
the views now carry them, and a hold stage on the routed top repairs what detailed routing takes
(run grade-5). Flat timing counts the inputs' budgets from a later clock arrival than the top's
sign-off, so that stage also repairs the inputs' setup 15 ps beyond their budgets (run grade-6).
The ECO stage leaves every untouched net's wires exactly as they were and stops otherwise (run
eco-3).

Figures from the runs named ([runs](runs/index.rst)). Run release-3, from commit `ab1b0ca`, is the
release run: a clean checkout, an empty `build/`, the lock compared, all eight configurations at
SIGNOFF PASS with `--release`, and the same partition and top as runs grade-3 and grade-6 (the
same routed databases and final DEF and netlists). Runs grade-3 and eco-3 were made in the
working tree before commit `c7d1683`, which records them. The top of run grade-6 is run grade-5's
top (commit `1a56281`'s flow; its stages before the hold stage are those of commit `e42315f`,
which also wrote the partition's views) with the hold stage of commit `8bcc1cb`.

| Item | Target | 1.125 GHz grade | 1.2 GHz grade | Source |
|---|---|---|---|---|
| Partition, base | SIGNOFF PASS | PASS, setup +93.5 ps (SS), hold +13.3 ps (FF) | PASS, setup +38.0 ps, hold +13.3 ps | release-3 (as grade-3) |
| Partition, revised | SIGNOFF PASS, at most 200 cells added or moved | PASS, setup +93.4 ps, hold +13.3 ps, 4 cells added, 0 moved | PASS, setup +37.9 ps, hold +13.3 ps | release-3 (as eco-3) |
| Partition power (workload, TT) | recorded | 45.7 mW | 47.0 mW | release-3 |
| Partition static drop, worst rail | 0.5% | 0.284% (VDD) | 0.302% (VDD) | release-3 |
| Top, base | SIGNOFF PASS, hold at least +10 ps | PASS, setup +78.0 ps, hold +14.6 ps (FF) | PASS, setup +22.5 ps, hold +14.6 ps | release-3 (as grade-6) |
| Top, revised | SIGNOFF PASS, the top frozen | PASS, setup +78.0 ps, hold +14.6 ps, 0 cells added or moved | PASS, setup +22.5 ps, hold +14.6 ps | release-3 (as grade-6) |
| Top power (workload, TT, whole block) | recorded | 381.2 mW (revised 381.3 mW) | 392.8 mW (revised 392.8 mW) | release-3 |
| Top static drop, worst rail | 2.5% | 2.014% (VDD) | 2.072% (VDD; revised 2.073%) | release-3 |
| Summed drop of both levels (own check) | 3% per rail | VDD 2.298%, VSS 2.181%, both revisions | VDD 2.375%, VSS 2.253%, both revisions | release-3 |
| Flat timing, base (own check) | no violation, hold at least +10 ps | setup +65.7 ps (SS func), hold +13.3 ps (FF) | setup +10.2 ps (SS func), hold +13.3 ps (FF) | release-3 |
| Flat timing, revised (own check) | no violation, hold at least +10 ps | setup +65.8 ps, hold +13.3 ps | setup +10.3 ps, hold +13.3 ps | release-3 |
| SLVT share | at most 28% | partition 13.6%, top 7.1% | (same layout) | release-3 |
| Cells placed and routed | recorded | partition 27,596 (revised 27,600), top 41,668 | (same layout) | release-3 |
| Whole `make signoff` | ends within a session with time to land, on a machine 1.58 times slower | 3 h 33 min here (run release-3), so about 5 h 37 min there: it ends within an eight-hour session with about 2 h 20 min left, but only about 20 min before the sixth hour | (the same run) | release-3 |

The figures of all eight configurations are in `runs/signoff.csv` (`--record`): the partition's
from runs grade-3 and eco-3, the tops' from run grade-6; run release-3's lie within 2% of them
(its record checks passed) and are equal to them as printed above.

After the release, on the main line (not yet in a whole run):

- The top's hand-off views carry the on-chip variation derates in their input checks, as the
  partition's do (commit `0e80821`). In release 1.1's views they are missing: on the same layout,
  the top's hold constraints at BC rise by 18.4 to 22.8 ps on the functional inputs when the
  derates are counted (run release-3's record), so an integrator of release 1.1 adds about 23 ps
  to the top's input hold margins at the fast corner. The 2,480 ps that stopped the step on the
  top's views in run release-2 came only from `scan_en` against hclk, a check across two clocks;
  such constraints (eight at each corner, all on test and reset controls) stay as written.
- The hold stage's stop on changed clock wires is seen to fail on a bad input (`make
  top-hold-wires-bad`, commit `62df8f8`).

## Release 1.0 targets and results

Figures from run `release-1` (commit `6ff26a0`) unless another run is named ([runs](runs/index.rst)).
Run `release-1` gave the same netlists and layouts as run `rebuild-4`. Figures through a register
file rest on its typical-only view and are estimates.

| Item | Target | Measured | Source |
|---|---|---|---|
| clk_core | 1.125 GHz (888.8 ps), setup uncertainty 27 ps, hold 8 ps | partition +53.2 ps setup (SS), +10.0 ps hold (FF); top +44.4 ps (SS), +10.0 ps (FF) | release-1 |
| hclk | 400 MHz, AHB-Lite delays 1.25 ns | setup and hold met | release-1 |
| Flat timing | no violation across the hierarchy | setup +44.4 ps (SS func), +221.0 ps (SS shift), hold +10.0 ps (FF), no unconstrained endpoint | release-1 |
| Clock slew | 60 ps at the clock pins (TT) | partition 18.2 ps, top 41.0 ps | release-1 |
| Signal slew | Liberty's 320 ps at every corner | both levels pass electrical | release-1 |
| Throughput | 256 cycles per 512-bin pulse | 256 | release-1 |
| Report latency | at most 300 cycles | 186 in the workload run, 187 worst over all runs | release-1 |
| Partition outline | 10,133 um2 at most (52% starting utilization) | 82.296 x 123.12 um, 10,132 um2; 52.0% at the floorplan | release-1 |
| Top outline | 113,776 um2 at most, channels of at most 12 um | 768.96 x 147.96 um, 113,775 um2; channels 10.152 um | release-1, place-2 |
| Layers | partitions M1-M6, top to M7, M8-M9 power | partition M2 to M6, top M2 to M7 | release-1 |
| DRC | no marker beyond a stock block's rules | none at either level | release-1 |
| SLVT share | at most 28% of cells | partition 13.7%, top 9.4% (routed) | release-1 |
| Static IR drop | 3% per rail (0.5% partition, 2.5% top) | partition 0.252% VDD, 0.258% VSS; top 2.009% VDD, 1.909% VSS; sums 2.261% and 2.167% | release-1 |
| Power | no limit, recorded | partition 45.6 mW, whole block 379.5 mW (workload run, TT) | release-1 |
| Cells | partition about 26,000, top 23,500 planned | 26,034 and 23,238 synthesised; 27,320 and 31,523 placed and routed | release-1 |
| Coverage | 90% lines and branches | 99.6% / 99.57% (partition), 99.7% / 99.71% (top) | bench-clamps-1, release-1 |
| Mutants | 85% of all, 70% in control | 29/30 and 18/20 (partition), 28/30 and 18/20 (top) | release-1 |
| Scan | every chain shifts on the final netlists | all four partition chains and all ten top chains pass | release-1 |

### Revised design (ECO)

Figures from run `release-1` unless another run is named. Its revised partition is the same as
run `eco-2`'s.

| Item | Target | Measured | Source |
|---|---|---|---|
| Change | a bin that crosses the threshold in a DETECT dump keeps its background | revised bench passes its 12 runs at both levels and fails 10 of 12 on the base RTL | bench-eco-1, release-1 |
| Cells added plus moved | at most 200 per partition | 4 added, 0 moved or removed, 23 nets rerouted | release-1, eco-2 |
| Frozen | clock tree, macros, pins, pin order, outline; the top unchanged | partition: 0 changes in 8 kinds (mask registers and new gates excepted); top: 0 changes in 9 kinds | release-1 |
| clk_core | as the base design | partition +53.5 ps setup (SS), +9.1 ps hold (FF); top +44.4 ps (SS), +10.0 ps (FF), as the base top | release-1 |
| Crossing flag to mask register | met at SS and FF | setup +642.7 ps or more (SS), hold +38.9 ps or more (FF), flow constraints | eco-1 |
| Flat timing | no violation | setup +44.4 ps (SS func), hold +9.1 ps (FF), no unconstrained endpoint | release-1 |
| Static IR drop | as the base design | partition 0.252% / 0.258%; top 2.009% / 1.909%, sums 2.261% / 2.167% | release-1 |
| Coverage | 90% lines and branches | 99.6% / 99.57% (partition), 99.74% / 99.71% (top) | release-1 |
| Mutants | 85% of all, 70% in control | 29/30 and 17/20 (partition), 28/30 and 18/20 (top) | release-1 |
| Scan | every chain shifts | all chains pass on the revised netlists | release-1 |

## Test

```
make check
```

This runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels
(and `--only lock,design` for the 1.2 GHz configurations), `--only lock,design,bench` for the
revised design at both levels (after `make eco-sources`), the four-state simulation and its
self-test, the views' derate step on a small view and its bad inputs, the partition's flow through global placement with the floorplan, mask-register and
SLVT-share checks (each also on a damaged copy, where it must fail), and `signoff run --early` at
both levels and both grades. CI runs it through `.ci/run`, which installs the Python packages
first.

```
make signoff
```

This rebuilds both levels from a clean checkout to GDS (partition, its timing views one corner per
session with the derates in their input checks, then the top, whose last layout stage repairs
setup and hold on the routed database), the revised design (patched sources, synthesis of the patched RTL, the
layout ECO on the routed partition, its views, and the revised top's GDS and views), and the
hand-off views of both revisions in `build/handoff/base/` and `build/handoff/eco/` (GDS, LEF,
Liberty at WC, TC and BC, netlist, SPEF and the SDC of each mode at each grade). It runs
`signoff run --release` on all eight configurations (`fpt_channel`, `fpt_top`,
`fpt_channel_1200`, `fpt_top_1200`, and each with `-D rev=-eco`) and our own checks on both
revisions, each also on its bad input. The steps form one make graph (`SIGNOFF_JOBS` = 8 at a
time): the revised partition, the partition's sign-off runs and its own checks start once the
partition is routed and run beside the top's layout, which is the longest path, at a lower
priority. The layout steps keep their thread counts (8 for the flow, 4 for the ECO stage), except
detailed routing at both levels, which takes 14 (`ROUTE_CORES`), since the router gives the same
wires at every thread count tried (6, 8 and 14: runs speed-1, release-2 and release-3). Each
sign-off run uses 4 cores (`SIGNOFF_CORES`), and the tops' runs go two at a time with the flat
timing beside them, since four side by side took the machine out of memory (run speed-1).
`make signoff RELEASE_FLAGS=--record` runs the same and writes the figures to
`runs/signoff.csv`, since a release run compares them with that file.

Release 1.0's `make signoff`, the older form with four configurations, took 2 h 46 min in run
`release-1`. Release 1.1's, with eight, took 3 h 33 min in run release-3 (partition and its
sign-off runs 34 min beside the top's layout, top GDS at 1 h 41 min, then the base top's pair of
sign-off runs 58 min and the revised top's 54 min, at 4 cores each). Results go to
`build/`, which may be a link to a cache folder. Outside the project's usual place the lock check
finds no locked copy to compare and reports N/A.

## Own checks

| Check | Script | Bad input |
|---|---|---|
| Floorplan, pins, macros, chains, starting utilization, partition row and channel width | `scripts/check_floorplan.tcl` | `damage_floorplan.tcl`, `damage_utilisation.tcl`, `damage_partition_row.tcl` |
| Background mask registers kept for the ECO | `scripts/check_mask_registers.tcl` | `damage_mask_registers.tcl` |
| SLVT share, placed and routed | `scripts/check_vt_share.tcl` | `damage_vt_share.tcl` |
| Scan flush on the final netlists (Verilator) | `scripts/scan_flush/run.sh` | `scripts/scan_flush/selftest.sh` (two chains cut) |
| Flat timing of both levels in sta, SS and FF, func and shift, at each grade (`FLAT_GRADE=_1200`) | `scripts/flat_timing/run.sh` | `scripts/flat_timing/selftest.sh` (period cut, a net dropped from the SPEF) |
| Static drop of both levels added per rail | `scripts/ir_sum/ir_sum.tcl` | `scripts/ir_sum/selftest.tcl` (top's VDD raised to 0.01% over the sum) |
| No unknown control output after reset (Icarus) | `scripts/fourstate/run.sh` | `scripts/fourstate/selftest.sh` |
| Registers changed by the ECO, by function (Yosys) | `flow/common/netlist_diff.py` | `make eco-diff-bad` (a fifth changed register, and two equal netlists) |
| Wires changed by the ECO, net by net against the base (in the ECO stage, and standalone) | `flow/common/wire_compare.tcl`, `wire_check.tcl` | `make eco-wires-bad` (a clock wire moved, a signal wire removed) |
| Clock wires of the top's hold stage against its input (in the stage, and standalone) | `flow/common/wire_compare.tcl`, `clock_wire_check.tcl` | `make top-hold-wires-bad` (a clock wire moved) |
| Derates in the timing views' input checks, and their agreement with `write_timing_model` within 0.5 ps (in the views step) | `flow/common/view_checks.tcl` | `make view-checks-bad` (`view_checks_selftest.tcl`: a measure 1 ps off, a constraint measured with the derates only, one reached within a clock and across clocks, a start path that does not parse) |

The revised design runs the SLVT share, mask registers, scan flush, flat timing, summed drop and
four-state checks again on its own netlists and RTL (`make own-checks-eco`). Flat timing and the
summed drops run at both grades for both revisions.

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
| `eco/` | the revised design's RTL and bench patches |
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

- Release 1.1's hand-off views of `fpt_top` (commit `ab1b0ca`) give the inputs' setup and hold
  constraints without the on-chip variation derates, 18.4 to 22.8 ps short on the functional
  inputs' hold at BC. The main line writes them with the derates (commit `0e80821`), which no whole
  run has built yet. Eight constraints of the top across two clocks (`scan_en`, `test_mode` and
  `rst_core_n` against hclk) stay without them there too.
- A whole run takes 3 h 33 min here (run release-3), about 5 h 37 min on a machine 1.58 times
  slower, which ends only about 20 minutes before the sixth hour of a session. The tops' two pairs
  of sign-off runs (58 and 54 min) are a third of it. At 7 cores a run the base pair took 39 min
  with the flat timing held 10 min behind it, and 41 min with the flat timing beside it from the
  start, where the machine came within 0.4 GB of its memory (run speed-2). The make graph keeps 4
  cores a run, since the revised design's flat timing would need the same wait and the slower
  machine's first phase is longer; neither was run.
- The top's hold stage (`flow/fpt_top/hold_eco.tcl`) leaves six new wire shapes at the default
  spacing from a ruled clock net rather than the tree's double spacing, and lists them. Its setup
  repair may remove buffers off the clock network and then routes their nets again; no run has
  removed one yet, so that branch has not run. Its clock-wire comparison moved into a procedure
  that `make top-hold-wires-bad` runs on its own (and sees fail on a bad input); the stage itself
  has not run since.
- The ECO stage stops when a new wire runs closer to the trunk than the trunk's rule allows. Run
  eco-3 found no way to reroute such a wire that the router followed, so on a base where that
  happens the stage stops rather than pass.
- The header comment of `clutter_filter.sv` in the revised RTL (`eco/rtl.patch`) still describes
  only the base behaviour; the revised behaviour is in the specification, section "ECO revision".
- `make eco-rtl` and `make eco-sources` both write the patched RTL copy.
- Seven mutants survive at the two levels of the base design, with the reasons why none can change
  an output in `runs/bench-mutants-1.rst`. In the revised design `dividing` counts as a survivor,
  since its proof of equivalence stays undecided. With `patience = 3` its proof ran under the same
  limits and stayed undecided, and no key of the configuration sets them (run bench-eco-2).
- The tracker's velocity clamp cannot be reached from the ports and stays uncovered
  (run bench-clamps-1).
