# Cerussite-FPT

Cerussite-FPT is the first-path range tracker of an eight-channel UWB radar. Every clk_core cycle
(1.125 GHz, or 1.2 GHz in the fast grade) it takes two 10-bit samples per channel, integrates the
pulses of a frame into up to 512 range bins, removes the static background, finds the first bin
above an adaptive threshold and refines the leading edge to 1/64 bin with an early-late loop. Each
channel sends one report per frame on a 64-bit AXI4-Stream, and software sets it up over AHB-Lite.
It is built in ASAP7 with OpenROAD-flow-scripts as eight hardened receive-channel partitions
(`fpt_channel`, six 128x64 register files each) under a top level (`fpt_top`).

![Routed top of run fix-1 without supply layers: eight partitions with two register-file columns each, and the spine](runs/images/fpt_top_fix1_floorplan.png)

Two revisions are delivered. In the revised design (the ECO), a bin that crosses the threshold
during a DETECT dump keeps its background. It is a patch in `eco/`, made as a metal-only change on
the routed base partition. Both levels carry spare cells (specification, section "Spare cells"),
and the change wires four of the partition's AND2 spares to the background mask registers, with no
cell added, moved, removed or resized. The RTL (`rtl/`) is frozen (`TRACK_BINS` = 24), and its
last change is commit `b61c522`. A later RTL change needs a reason from a report, a review
finding or a failing test.

The top is laid out from the RTL of commit `cfb3169` (`eco/top_layout.patch`), and the last RTL
change goes onto its routed database as an ECO (`make top-fix`, run fix-1). That change (commits
`f3cb6c8` and `b61c522`) keeps `hreadyout` high, `hresp` low and every write off at each hclk
edge while `hresetn` is low, also when it falls again within the data cycle of the first access
after a release. The enable comes from `in_reset`, a flop beside the hclk reset synchronizer's
chain, whose first stage feeds only its second. The ECO adds that flop and a tie cell in place
of two fill cells and wires five spare gates; sign-off compares the routed top with the
synthesis of `rtl/`.

**The main line** (commit `7c8f7c3`) is **not signed off**. Run fix-1 took the partitions and the
routed top from run release-6 (commit `cfb3169`), put the hclk reset change on the top by the
ECO stage, and ran sign-off at the release bars with the locked limits compared:

- `fpt_channel` and `fpt_channel-eco` gave SIGNOFF PASS. `fpt_channel_1200` and `fpt_channel_1200-eco` gave SIGNOFF PASS too; the first run of `fpt_channel_1200` had failed its routing check when the machine ran out of memory, and its second run passed.
- The base top at both grades passed 28 checks and failed `levels` and `record`. `levels` found
  the partition's sign-off reports older than the RTL change (the partition's bench runs through
  the top's RTL); `record` found 2,464 excepted endpoints against 2,460 in `runs/signoff.csv`,
  the four more being the new flop's reset pin under the two exceptions of `hresetn` in both
  modes. `runs/signoff.csv` is not renewed. No whole `make signoff` of the main line has run; on
  this machine it takes longer than a session (run release-6).
- The revised top at both grades passed 27 checks, `frozen` among them with 0 changes against the base top, and failed `power`, `ir` and `levels`, which found no report of the revised partition (its run had been started again meanwhile), and `record` (the same 2,464 excepted endpoints, and no power figure). Run alone afterwards, `levels` passed on all four top configurations; `power` and `ir` of the revised top did not run again, so its summed drops were not measured.
- Flat timing of the base design passed at both grades (+66.2 / +10.7 ps setup, +11.5 ps hold).
  The revised design's flat timing passed at both grades too (+66.2 / +10.7 ps setup, +11.4 ps hold), and the summed drops of the base design (VDD 2.278% / 2.353%, VSS 2.273% / 2.420%).

Commit `cfb3169` had SIGNOFF PASS at the release bars on all eight configurations, from runs
release-5 and release-6, neither of which ended as one whole run; [Releases](doc/releases.rst)
says how. Against release 1.2, the main line's top removes the scan link buffers in name order
in its tree stage, so that two builds of one commit give the same routed top (runs repeat-1 and
top-7); commit `55faa62` mends two faults of the top's hclk side (STATUS in clk_core reset, and
the two-cycle ERROR of an illegal access in the first hclk cycle after `hresetn`); and commits
`f3cb6c8` and `b61c522` keep `hreadyout` high and `hresp` low while `hresetn` is low. The bench's
runs reset_hold and reset_traffic test these, and pass at both levels and in both revisions.

**Release 1.2** (commit `05d4a92`, run release-4) is the last release made in one run: one `make
signoff` from a clean checkout gave SIGNOFF PASS at the release bars on all eight configurations,
and every own check passed. Its targets table and the earlier releases are in
[Releases](doc/releases.rst), and every run is listed in [Runs](runs/index.rst).

## Main line targets and results

Figures of the main line (commit `7c8f7c3`), read from each configuration's sign-off report of run
fix-1 and our own checks, unless a cell names another run. A check that failed is named in its
cell. Setup is read at SS and hold at FF. Timing figures through a register file rest on its
typical-only view and are estimates. One layout of each revision serves both grades.

| Item | Target | Base, 1.125 GHz | Base, 1.2 GHz | Revised, 1.125 GHz | Revised, 1.2 GHz |
|---|---|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | PASS | PASS | PASS | PASS |
| Partition setup / hold | no violation | +97.8 / +11.5 ps | +42.3 / +11.5 ps | +97.7 / +11.4 ps | +42.2 / +11.4 ps |
| Partition static drop, worst rail | 0.5% | 0.266% | 0.283% | 0.266% | 0.283% |
| Partition power (workload, TT) | recorded | 45.6 mW | 47.0 mW | 45.6 mW | 47.0 mW |
| Top sign-off | SIGNOFF PASS | FAIL: levels, record | FAIL: levels, record | FAIL: power, ir, levels, record | FAIL: power, ir, levels, record |
| Top setup / hold | hold at least +10 ps | +66.2 / +13.1 ps | +10.7 / +13.1 ps | +66.2 / +13.1 ps | +10.7 / +13.1 ps |
| Top clk_core port skew | 5% of the period (44.4 / 41.7 ps) | 39.9 ps | 39.9 ps | 39.9 ps | 39.9 ps |
| Top static drop, worst rail | 2.5% | 2.014% | 2.144% | not measured (ir failed, see above) | not measured (ir failed, see above) |
| Top power (workload, TT, whole block) | recorded | 380.5 mW | 392.0 mW | not measured (power failed) | not measured (power failed) |
| Summed drop of both levels, VDD / VSS (own check) | 3% per rail | 2.278% / 2.273% | 2.353% / 2.420% | not measured | not measured |
| Flat timing, setup (SS func) / hold (FF) (own check) | hold at least +10 ps | +66.2 / +11.5 ps | +10.7 / +11.5 ps | +66.2 / +11.4 ps | +10.7 / +11.4 ps |
| Cells added, moved, removed, resized by the revision | 0 (metal only) | (base) | (base) | partition 0, 0, 0, 0; top 0 changes | partition 0, 0, 0, 0; top 0 changes |

| Item | Target | Measured (run fix-1) |
|---|---|---|
| Spare cells | about 1 to 2% of the cells | partition 384 gates, 24 flops and 48 tie cells (1.5% of its cells without the ties), 4 AND2 taken by the revision; top 184 gates and 23 tie cells, 5 gates taken by the ECO stage |
| Cells placed and routed | recorded | partition 28,115, top 31,047, spare and tie cells included |
| SLVT share | at most 28% | partition 13.3%, top 9.3% |
| Hold buffers of the top | at most 5,000 | 3,271 (run release-6, whose hold stage this run keeps) |
| Whole `make signoff` | at most about 3 h here | not reached: on this machine the top's GDS came after 4 h 26 min and the base tops' sign-off ended after 5 h 57 min (run release-6) |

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

- No configuration of the top is signed off on the main line (run fix-1): the base tops fail
  `levels` and `record`, as above, and the revised tops fail `power`, `ir`, `levels` and `record` for a missing partition report and the same count. `runs/signoff.csv` still holds 2,460 excepted
  endpoints for the four top configurations; the next whole run with `--record` renews it. 
- The top is laid out from the RTL of commit `cfb3169` (`eco/top_layout.patch`), and the hclk
  reset change is an ECO on its routed database (`make top-fix`: `flow/fpt_top/fix_patch.tcl`,
  `fix_eco.tcl`, `fix_timing.tcl`). A new layout of the top from `rtl/` needs neither the patch
  nor the stage; they run at commit `7c8f7c3`.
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
- At 1.2 GHz the top has +10.7 ps of setup at sign-off and in flat timing (runs release-6 and
  fix-1), on a collector path from `upstream_count[0]` of stage 4 to its output slice that
  carries three hold buffers from the tree stage's repair, and its clk_core port skew is 39.9 ps
  against a limit of 41.7 ps.
- No routing rule holds the spine's trunk nets. In run rebuild-5 one trunk branch routed 25 ps
  slower than estimated, more than the clk_core port skew's margin at 1.2 GHz (1.8 ps).
- The top's hold stage (`flow/fpt_top/hold_eco.tcl`) leaves new wire shapes at the default
  spacing from a ruled clock net and lists them: 249 in runs release-5 and release-6, whose hold
  stage run fix-1 keeps. The ECO stage after it leaves 38 more (run fix-1). The rule is the tree's
  own double spacing. The hold stage's setup repair has never taken the branch that removes
  buffers off the clock network.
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
