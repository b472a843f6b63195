# Cerussite-FPT

Cerussite-FPT is the first-path range tracker of an eight-channel UWB radar. Every clk_core cycle
(1.125 GHz, or 1.2 GHz in the fast grade) it takes two 10-bit samples per channel, integrates the
pulses of a frame into up to 512 range bins, removes the static background, finds the first bin
above an adaptive threshold and refines the leading edge to 1/64 bin with an early-late loop. Each
channel sends one report per frame on a 64-bit AXI4-Stream, and software sets it up over AHB-Lite.
It is built in ASAP7 with OpenROAD-flow-scripts as eight hardened receive-channel partitions
(`fpt_channel`, six 128x64 register files each) under a top level (`fpt_top`).

![Routed top of run release-4 without supply layers: eight partitions with two register-file columns each, and the spine](runs/images/fpt_top_release4_floorplan.png)

Two revisions are delivered. In the revised design (the ECO), a bin that crosses the threshold
during a DETECT dump keeps its background. It is a patch in `eco/`, made as a metal-only change on
the routed base partition. Both levels carry spare cells (specification, section "Spare cells"),
and the change wires four of the partition's AND2 spares to the background mask registers, with no
cell added, moved, removed or resized. The RTL (`rtl/`) is frozen (`TRACK_BINS` = 24), and its
last change is commit `55faa62`. A later RTL change needs a reason from a report, a review
finding or a failing test.

**Release 1.2** (commit `05d4a92`, run release-4) is **signed off** at both grades and both
revisions. One `make signoff` from a clean checkout gave SIGNOFF PASS at the release bars on all
eight configurations, with the locked limits compared, and every own check passed and failed on
its bad input. The revised partition's `[frozen]` table keeps `base_layers`. Earlier releases
are in [Releases](doc/releases.rst), and every run is listed in [Runs](runs/index.rst).

After the release, the main line changed one line of the top's tree stage
(`flow/fpt_top/scan_reorder.tcl`). It now removes the scan link buffers in name order rather than
in the order of their object handles, which changed from run to run and made the routed top
differ between two builds of the same commit. Two builds with the change gave byte-identical
routed databases (run repeat-1, through two passes of detailed routing). A third build of the
main line's top (run top-7, from the tree on release 1.2's placement) repeated them and gave
SIGNOFF PASS at the release bars at both grades and both revisions (setup +87.3 / +31.8 ps, hold
+12.6 ps).

Commit `55faa62` then mended two faults of the top's hclk side, which the bench's runs
reset_hold and reset_traffic showed. STATUS showed clk_core in reset one hclk cycle before
pending and without clearing the snapshot fields, and an illegal access in the first hclk cycle
after `hresetn` was answered OKAY instead of with the two-cycle ERROR. Both runs pass at both
levels and in both revisions. The top changes, so it is laid out again. A whole release run of
this commit (run release-5) built both levels of both revisions. The four partition
configurations gave SIGNOFF PASS at the release bars, and the base top passed every check at
both grades but `record` (setup +66.2 / +10.7 ps, hold +11.6 ps, clk_core port skew 39.9 ps).
The change adds two endpoints under the top's exceptions, and `runs/signoff.csv` held the old
count (2,458 against 2,460). After the count was renewed, the revised tops' sign-off on the same
layouts gave SIGNOFF PASS at the release bars at both grades. The base tops have not run again,
so the main line's top is not signed off at both revisions, and release 1.2 stays the signed-off
release.

## Release 1.2 targets and results

Figures from run release-4 (commit `05d4a92`), read from each configuration's sign-off report
and our own checks. Setup is read at SS and hold at FF. Timing figures through a register file
rest on its typical-only view and are estimates. One layout of each revision serves both grades.

| Item | Target | Base, 1.125 GHz | Base, 1.2 GHz | Revised, 1.125 GHz | Revised, 1.2 GHz |
|---|---|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | PASS | PASS | PASS | PASS |
| Partition setup / hold | no violation | +97.8 / +11.5 ps | +42.3 / +11.5 ps | +97.7 / +11.4 ps | +42.2 / +11.4 ps |
| Partition static drop, worst rail | 0.5% | 0.266% | 0.283% | 0.266% | 0.283% |
| Partition power (workload, TT) | recorded | 45.6 mW | 47.0 mW | 45.6 mW | 47.0 mW |
| Top sign-off | SIGNOFF PASS | PASS | PASS | PASS | PASS |
| Top setup / hold | hold at least +10 ps | +87.6 / +13.2 ps | +32.1 / +13.2 ps | +87.6 / +13.2 ps | +32.1 / +13.2 ps |
| Top port skew | 5% of the period | 23.2 ps | 23.2 ps | 23.2 ps | 23.2 ps |
| Top static drop, worst rail | 2.5% | 2.012% | 2.070% | 2.012% | 2.070% |
| Top power (workload, TT, whole block) | recorded | 380.5 mW | 392.0 mW | 380.5 mW | 392.0 mW |
| Summed drop of both levels, VDD (own check) | 3% per rail | 2.278% | 2.353% | 2.279% | 2.354% |
| Flat timing, setup (SS func) / hold (FF) (own check) | hold at least +10 ps | +68.3 / +11.5 ps | +12.8 / +11.5 ps | +68.2 / +11.4 ps | +12.7 / +11.4 ps |
| Cells added, moved, removed, resized by the revision | 0 (metal only) | (base) | (base) | 0, 0, 0, 0 | 0, 0, 0, 0 |

| Item | Target | Measured (run release-4) |
|---|---|---|
| Spare cells | about 1 to 2% of the cells | partition 384 gates, 24 flops and 48 tie cells (1.5% of its cells without the ties), 4 AND2 taken by the revision; top 184 gates and 23 tie cells |
| Cells placed and routed | recorded | partition 28,115, top 31,117, spare and tie cells included |
| SLVT share | at most 28% | partition 13.3%, top 9.5% |
| Hold buffers of the top | at most 5,000 | 4,079 (15,165 in release 1.1) |
| Whole `make signoff` | at most about 3 h here | 3 h 22 min (missed); about 5 h 19 min on a machine 1.58 times slower, scaled and not measured |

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

- The main line's top (commit `55faa62`) is not signed off. In run release-5 the base top failed
  only the `record` check, on a count that the RTL change moved, and the revised tops passed
  after its renewal. `runs/signoff.csv` now holds the new count (`signoff run --only exceptions --record` on
  run release-5's four top configurations), and a whole release run is still to be made.
- At 1.2 GHz the new top has +10.7 ps of setup at sign-off and in flat timing (run release-5),
  on a collector path that carries three hold buffers from the tree stage's repair, and its
  clk_core port skew is 39.9 ps against a limit of 41.7 ps.

- A whole `make signoff` took 3 h 22 min (run release-4) against a target of about 3 h. The two
  pairs of top sign-off runs go one after the other (86 minutes), and the four flat timing runs go
  one at a time, so the last one ends 11.5 minutes after the last pair.
- Two builds of one commit gave different routed tops (runs top-6 and release-4), because the
  tree stage removed the scan link buffers in the order of their object handles. The fix on the
  main line after the release made the top repeat through detailed routing (runs repeat-1 and
  top-7), and the top built with it passes sign-off at both grades and revisions (run top-7), but it has
  had no whole release run, and its flat timing and own checks were not run.
- The top's port registers lie 23.2 ps from the mean arrival at worst (run release-4). No routing
  rule holds the spine's trunk nets, and in run rebuild-5 one trunk branch routed 25 ps slower
  than estimated, which would take most of the late side's margin (33 ps at 1.2 GHz in run top-6).
- Flat timing at 1.2 GHz passes with +12.8 ps of setup (run release-4; +22.4 ps in run
  rebuild-5), from `m_axis_tready` to the output slice's clock gate, which the rounded-down
  balance now clocks about 16 ps earlier.
- The top's hold stage (`flow/fpt_top/hold_eco.tcl`) leaves new wire shapes at the default
  spacing from a ruled clock net and lists them: 83 in run release-4. Its setup repair has
  never taken the branch that removes buffers off the clock network.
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
