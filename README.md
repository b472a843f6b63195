# Cerussite-FPT

Cerussite-FPT is the first-path range tracker of an eight-channel UWB radar. Every clk_core cycle
(1.125 GHz, or 1.2 GHz in the fast grade) it takes two 10-bit samples per channel, integrates the
pulses of a frame into up to 512 range bins, removes the static background, finds the first bin
above an adaptive threshold and refines the leading edge to 1/64 bin with an early-late loop. Each
channel sends one report per frame on a 64-bit AXI4-Stream, and software sets it up over AHB-Lite.
It is built in ASAP7 with OpenROAD-flow-scripts as eight hardened receive-channel partitions
(`fpt_channel`, six 128x64 register files each) under a top level (`fpt_top`).

![Routed top (run release-7) without supply layers: eight partitions with two register-file columns each, and the spine](runs/images/fpt_top_fix1_floorplan.png)

Two revisions are delivered. In the revised design (the ECO), a bin that crosses the threshold
during a DETECT dump keeps its background. It is a patch in `eco/`, made as a metal-only change on
the routed base partition. Both levels carry spare cells (specification, section "Spare cells"),
and the change wires four of the partition's AND2 spares to the background mask registers, with no
cell added, moved, removed or resized. The RTL (`rtl/`) is frozen (`TRACK_BINS` = 24), and its
last change is commit `b61c522`. A later RTL change needs a reason from a report, a review
finding or a failing test.

The top is laid out from the RTL of commit `cfb3169` (`eco/top_layout.patch`), and the last RTL
change goes onto its routed database as an ECO stage (`make top-fix`). That change keeps
`hreadyout` high, `hresp` low and every write off at each hclk edge while `hresetn` is low. Its
enable comes from `in_reset`, a flop beside the hclk reset synchronizer's chain. The ECO stage
adds that flop and a tie cell in place of two fill cells and wires five spare gates, and
sign-off compares the routed top with the synthesis of `rtl/`.

**The main line** is **signed off** on all eight configurations. Run release-7 rebuilt both
levels of both revisions from a clean checkout of commit `edef4d0` with an empty `build/`,
wrote the hand-off views, and gave SIGNOFF PASS at the release bars with the locked limits
compared on the four partition and the four top configurations. Every own check of both
revisions passed and failed on its bad input. It is not yet a release, because the run was not
one `make signoff`: make built everything and signed off the partitions, and the tops' sign-off
and own checks ran afterwards with make's own targets, once a `--record` run had renewed the
tops' count of excepted endpoints in `runs/signoff.csv` (2,464). The commit that records the
run adds only that file and documents to `edef4d0`. [Releases](doc/releases.rst) gives the
differences from release 1.2, and [Runs](runs/index.rst) lists every run.

**Release 1.2** (commit `05d4a92`, run release-4) is the last release. Its targets table and the
earlier releases are in [Releases](doc/releases.rst).

## Main line targets and results

Figures of the main line, read from each configuration's sign-off report of run release-7 (a
checkout of commit `edef4d0`) and our own checks of that run. Setup is read at SS and hold at
FF. Timing figures through a register file rest on its typical-only view and are estimates. One
layout of each revision serves both grades.

| Item | Target | Base, 1.125 GHz | Base, 1.2 GHz | Revised, 1.125 GHz | Revised, 1.2 GHz |
|---|---|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | PASS | PASS | PASS | PASS |
| Partition setup / hold | no violation | +97.8 / +11.5 ps | +42.3 / +11.5 ps | +97.7 / +11.4 ps | +42.2 / +11.4 ps |
| Partition static drop, worst rail | 0.5% | 0.266% | 0.283% | 0.266% | 0.283% |
| Partition power (workload, TT) | recorded | 45.6 mW | 47.0 mW | 45.6 mW | 47.0 mW |
| Top sign-off | SIGNOFF PASS | PASS | PASS | PASS | PASS |
| Top setup / hold | hold at least +10 ps | +66.2 / +13.1 ps | +10.7 / +13.1 ps | +66.2 / +13.1 ps | +10.7 / +13.1 ps |
| Top clk_core port skew | 5% of the period (44.4 / 41.7 ps) | 39.9 ps | 39.9 ps | 39.9 ps | 39.9 ps |
| Top static drop, worst rail | 2.5% | 2.014% | 2.144% | 2.014% | 2.144% |
| Top power (workload, TT, whole block) | recorded | 380.5 mW | 392.0 mW | 380.5 mW | 392.0 mW |
| Summed drop of both levels, VDD / VSS (own check) | 3% per rail | 2.278% / 2.273% | 2.353% / 2.420% | 2.279% / 2.273% | 2.354% / 2.420% |
| Flat timing, setup (SS func) / hold (FF) (own check) | hold at least +10 ps | +66.2 / +11.5 ps | +10.7 / +11.5 ps | +66.2 / +11.4 ps | +10.7 / +11.4 ps |
| Cells added, moved, removed, resized by the revision | 0 (metal only) | (base) | (base) | partition 0, 0, 0, 0; top 0 changes | partition 0, 0, 0, 0; top 0 changes |

| Item | Target | Measured (run release-7) |
|---|---|---|
| Spare cells | about 1 to 2% of the cells | partition 384 gates, 24 flops and 48 tie cells (1.5% of its cells without the ties), 4 AND2 taken by the revision; top 184 gates and 23 tie cells, 5 gates taken by the ECO stage |
| Cells placed and routed | recorded | partition 28,115, top 31,047, spare and tie cells included |
| SLVT share | at most 28% | partition 13.3%, top 9.3% |
| Hold buffers of the top | at most 5,000 | 3,271 |
| Whole `make signoff` | at most about 3 h here | not reached: about 4 h from the stage times (top GDS after 2 h 12 min, base tops signed off after 3 h 17 min, revised tops after 3 h 58 min, with 20 min of record runs before the tops) |

## Test

```
make check
```

This runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels
(`lock,design` at 1.2 GHz, `lock,design,bench` for the revised design), the four-state simulation,
the views' derate step, the partition's flow through global placement with its floorplan,
mask-register and SLVT checks, each also on a bad input, and `signoff run --early` at both levels
and grades. CI runs it through `.ci/run`, which installs the Python packages first.

```
make signoff
```

This rebuilds both revisions at both levels from a clean checkout to GDS and the hand-off views
(`build/handoff/base/` and `build/handoff/eco/`), then runs `signoff run --release` on all eight
configurations and our own checks on both revisions. Its make graph and options are described in
[Releases](doc/releases.rst), section "The release run", and the own checks in
[Own checks](doc/checks.rst).

## Tools

The project needs the installed `signoff` command (sign-off checks; only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts with OpenROAD, OpenSTA and Yosys, the ASAP7 PDK, Verilator 5, Icarus
Verilog, KLayout, and Python 3.11 with pytest, numpy and docutils.

## Open items

- The main line is signed off but is not a release, since no single `make signoff` of it has
  run (run release-7 was made in two parts, as above). Run release-7's steps add up to about 4 h
  here, so one whole run fits a session on this machine.
- The top is laid out from the RTL of commit `cfb3169` (`eco/top_layout.patch`), and the hclk
  reset change is an ECO on its routed database (`make top-fix`: `flow/fpt_top/fix_patch.tcl`,
  `fix_eco.tcl`, `fix_timing.tcl`). A new layout of the top from `rtl/` needs neither the patch
  nor the stage; they run at commit `7c8f7c3` and later.
- `in_reset` feeds the register file's response and write enables directly. Its crossing from
  `hresetn` is listed with a reason (scheme other), so sign-off prints it as not verified. The
  reason rests on the release condition in the interface's row "first AHB access after
  `hresetn`" (250 ps before the edge) and on the master's IDLE after a later release; no bench
  run releases `hresetn` within the flop's recovery time.
- OpenROAD crashed (signal 11) at the first timing query of a session with both corners loaded
  on the ECO's database, so the ECO stage has no timing in its own session and its timing report
  runs one corner a session.
- The partition's ECO check (`flow/fpt_channel/eco_check.tcl`) keeps its own copy of the cell
  comparison that `flow/common/cell_compare.tcl` now holds.
- At 1.2 GHz the top has +10.7 ps of setup at sign-off and in flat timing (runs release-6,
  fix-1 and release-7), on a collector path from `upstream_count[0]` of stage 4 to its output slice that
  carries three hold buffers from the tree stage's repair, and its clk_core port skew is 39.9 ps
  against a limit of 41.7 ps.
- No routing rule holds the spine's trunk nets. In run rebuild-5 one trunk branch routed 25 ps
  slower than estimated, more than the clk_core port skew's margin at 1.2 GHz (1.8 ps).
- The top's hold stage (`flow/fpt_top/hold_eco.tcl`) leaves new wire shapes at the default
  spacing from a ruled clock net and lists them: 249 in runs release-5, release-6 and release-7.
  The ECO stage after it leaves 38 more (runs fix-1 and release-7). The rule is the tree's own
  double spacing. The hold stage's setup repair has never taken the branch that removes buffers
  off the clock network (0 removed in every run), so that branch's stop on a changed clock wire
  has not been seen to fail on a bad input.
- Release 1.1's views of `fpt_top` lack the on-chip variation derates in their input checks.
  Release 1.2's views carry them, and their input constraints differ from release 1.1's by up to
  205 ps at BC, from the derates and the later clock arrival at the top's registers (record of
  run release-4, section "Timing views against release 1.1").
- `make eco-rtl` and `make eco-sources` both write the patched RTL copy.
- Seven mutants survive at the two levels of the base design. Run bench-1 ("Bench, coverage and
  mutants, first landing") gives the reasons why none can change an output. In the revised design
  `dividing` counts as a survivor, since its proof of equivalence stays undecided. With
  `patience = 3` it ran under the same limits and stayed undecided, and no key of the
  configuration sets them (run bench-eco-2).
- The tracker's velocity clamp cannot be reached from the ports and stays uncovered (run
  bench-clamps-1).
- Sign-off's DRC deck draws 231 of the top's 1,155 windows in each run.
