# Cerussite-FPT

Cerussite-FPT is the first-path range tracker of an eight-channel UWB radar. Every clk_core cycle
(1.125 GHz, or 1.2 GHz in the fast grade) it takes two 10-bit samples per channel, integrates the
pulses of a frame into up to 512 range bins, removes the static background, finds the first bin
above an adaptive threshold and refines the leading edge to 1/64 bin with an early-late loop. Each
channel sends one report per frame on a 64-bit AXI4-Stream, and software sets it up over AHB-Lite.
It is built in ASAP7 with OpenROAD-flow-scripts as eight hardened receive-channel partitions
(`fpt_channel`, six 128x64 register files each) under a top level (`fpt_top`).

![Routed top of runs release-5 and release-6 (the same picture) without supply layers: eight partitions with two register-file columns each, and the spine](runs/images/fpt_top_release5_floorplan.png)

Two revisions are delivered. In the revised design (the ECO), a bin that crosses the threshold
during a DETECT dump keeps its background. It is a patch in `eco/`, made as a metal-only change on
the routed base partition. Both levels carry spare cells (specification, section "Spare cells"),
and the change wires four of the partition's AND2 spares to the background mask registers, with no
cell added, moved, removed or resized. The RTL (`rtl/`) is frozen (`TRACK_BINS` = 24), and its
last change is commit `55faa62`. A later RTL change needs a reason from a report, a review
finding or a failing test.

**The main line** (commit `cfb3169`) has **SIGNOFF PASS at the release bars on all eight
configurations**, with the locked limits compared, but from two release runs, neither of which
ended as one whole run:

- Run release-6, one `make signoff` from a clean checkout of `cfb3169`, gave SIGNOFF PASS on the
  four partition configurations and on the base top at both grades, and every own check of the
  base design passed and failed on its bad input. The revised design's flat timing at 1.2 GHz, run beside it by hand with make's
  script and inputs, passed too. make was stopped by hand before the revised tops' sign-off had
  ended, since the whole run would not have ended within the session.
- Run release-5, one `make signoff` of commit `55faa62` (the same RTL, flow and scripts), gave
  SIGNOFF PASS on the revised top at both grades on its own layout, once `runs/signoff.csv` held
  the count of excepted endpoints that the RTL change moved.

Run release-6's base top has run release-5's figures to the printed digit. Against release 1.2,
the main line's top removes the scan link buffers in name order in its tree stage, so that two
builds of one commit give the same routed top (runs repeat-1 and top-7), and commit `55faa62`
mends two faults of the top's hclk side: STATUS now shows clk_core in reset together with pending
and without the snapshot fields, and an illegal access in the first hclk cycle after `hresetn`
gets the two-cycle ERROR. The bench's runs reset_hold and reset_traffic test both, and pass at both levels
and in both revisions. The top is therefore a new layout.

**Release 1.2** (commit `05d4a92`, run release-4) is the last release made in one run: one `make
signoff` from a clean checkout gave SIGNOFF PASS at the release bars on all eight configurations,
and every own check passed. Its targets table and the earlier releases are in
[Releases](doc/releases.rst), and every run is listed in [Runs](runs/index.rst).

## Main line targets and results

Figures of the main line (commit `cfb3169`), read from each configuration's sign-off report and
our own checks. The partitions, the base top and the revised design's flat timing at 1.2 GHz
come from run release-6, and the revised top's sign-off, its summed drops and its flat timing at
1.125 GHz from run release-5, which built the same RTL, flow and scripts. Setup is read at SS and
hold at FF. Timing figures through a register file rest on its typical-only view and are
estimates. One layout of each revision serves both grades.

| Item | Target | Base, 1.125 GHz | Base, 1.2 GHz | Revised, 1.125 GHz | Revised, 1.2 GHz |
|---|---|---|---|---|---|
| Partition sign-off (release-6) | SIGNOFF PASS | PASS | PASS | PASS | PASS |
| Partition setup / hold | no violation | +97.8 / +11.5 ps | +42.3 / +11.5 ps | +97.7 / +11.4 ps | +42.2 / +11.4 ps |
| Partition static drop, worst rail | 0.5% | 0.266% | 0.283% | 0.266% | 0.283% |
| Partition power (workload, TT) | recorded | 45.6 mW | 47.0 mW | 45.6 mW | 47.0 mW |
| Top sign-off | SIGNOFF PASS | PASS (release-6) | PASS (release-6) | PASS (release-5) | PASS (release-5) |
| Top setup / hold | hold at least +10 ps | +66.2 / +11.6 ps | +10.7 / +11.6 ps | +66.2 / +11.6 ps | +10.7 / +11.6 ps |
| Top clk_core port skew | 5% of the period (44.4 / 41.7 ps) | 39.9 ps | 39.9 ps | 39.9 ps | 39.9 ps |
| Top static drop, worst rail | 2.5% | 2.014% | 2.144% | 2.014% | 2.144% |
| Top power (workload, TT, whole block) | recorded | 380.5 mW | 392.0 mW | 380.5 mW | 392.0 mW |
| Summed drop of both levels, VDD / VSS (own check) | 3% per rail | 2.278% / 2.273% | 2.353% / 2.420% | 2.279% / 2.273% | 2.354% / 2.420% |
| Flat timing, setup (SS func) / hold (FF) (own check) | hold at least +10 ps | +66.2 / +11.5 ps | +10.7 / +11.5 ps | +66.2 / +11.4 ps (release-5) | +10.7 / +11.4 ps (release-6) |
| Cells added, moved, removed, resized by the revision | 0 (metal only) | (base) | (base) | partition 0, 0, 0, 0; top 0 changes | partition 0, 0, 0, 0; top 0 changes |

| Item | Target | Measured (run release-6) |
|---|---|---|
| Spare cells | about 1 to 2% of the cells | partition 384 gates, 24 flops and 48 tie cells (1.5% of its cells without the ties), 4 AND2 taken by the revision; top 184 gates and 23 tie cells |
| Cells placed and routed | recorded | partition 28,115, top 31,045, spare and tie cells included |
| SLVT share | at most 28% | partition 13.3%, top 9.3% |
| Hold buffers of the top | at most 5,000 | 3,271 (4,079 in release 1.2) |
| Whole `make signoff` | at most about 3 h here | not reached: on this machine the top's GDS came after 4 h 26 min and the base tops' sign-off ended after 5 h 57 min (run release-6); run release-5 took 5 h 2 min to the same point |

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

- No single run of the main line has given SIGNOFF PASS on all eight configurations, so it is not
  a release. On the machine of runs release-5 and release-6 a whole `make signoff` takes longer
  than a session: run release-6 reached the end of the base tops' sign-off after 5 h 57 min, and
  the revised tops' pair and their flat timing would have taken about another 1.5 h (an estimate
  from run release-5's pair). The two pairs of top sign-off runs go one after the other, since
  four side by side took the machine out of memory (run speed-1). The target of about 3 h was
  last missed by 22 minutes on a faster machine (run release-4).
- The revised top's sign-off of the main line (run release-5) and its base top's (run release-6)
  come from two builds. Both builds give the same figures and the same layout picture, but
  run release-5 kept no checksums of its databases to compare.
- At 1.2 GHz the top has +10.7 ps of setup at sign-off and in flat timing (runs release-5 and
  release-6), on a collector path from `upstream_count[0]` of stage 4 to its output slice that
  carries three hold buffers from the tree stage's repair, and its clk_core port skew is 39.9 ps
  against a limit of 41.7 ps.
- No routing rule holds the spine's trunk nets. In run rebuild-5 one trunk branch routed 25 ps
  slower than estimated, more than the clk_core port skew's margin at 1.2 GHz (1.8 ps).
- The top's hold stage (`flow/fpt_top/hold_eco.tcl`) leaves new wire shapes at the default
  spacing from a ruled clock net and lists them: 249 in runs release-5 and release-6. Its setup
  repair has never taken the branch that removes buffers off the clock network.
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
