# Cerussite-FPT

Cerussite-FPT is the first-path range tracker of an eight-channel UWB radar. Every clk_core cycle
(1.125 GHz, or 1.2 GHz in the fast grade) it takes two 10-bit samples per channel, integrates the
pulses of a frame into up to 512 range bins, removes the static background, finds the first bin
above an adaptive threshold and refines the leading edge to 1/64 bin with an early-late loop. Each
channel sends one report per frame on a 64-bit AXI4-Stream, and software sets it up over AHB-Lite.
It is built in ASAP7 with OpenROAD-flow-scripts as eight hardened receive-channel partitions
(`fpt_channel`, six 128x64 register files each) under a top level (`fpt_top`).

![Routed top of run grade-6 without supply layers: eight partitions with two register-file columns each, and the spine](runs/images/fpt_top_grade6_floorplan.png)

Two revisions are delivered. In the revised design (the ECO), a bin that crosses the threshold
during a DETECT dump keeps its background. It is a patch in `eco/` and, on the main line, a
metal-only change on the routed base partition. Both levels carry spare cells (specification,
section "Spare cells"), and the change wires four of the partition's AND2 spares to the background
mask registers, with no cell added, moved, removed or resized. The RTL (`rtl/`) is frozen at
commit `fa7e99a` (`TRACK_BINS` = 24), and a later RTL change needs a reason from a report, a
review finding or a failing test.

**Release 1.1** (commit `ab1b0ca`) is **signed off** at both grades and both revisions. One
`make signoff` from a clean checkout (run release-3) gave SIGNOFF PASS at the release bars on all
eight configurations, and every own check passed and failed on its bad input. Its targets table and
the earlier releases are in [Releases](doc/releases.rst), and every run is listed in
[Runs](runs/index.rst).

**Release 1.2** (spare cells, the metal-only revision, the top's hold repair at its causes and the
top's views with the derates) is on the main line and **not signed off**: its release run has not
been made. Run rebuild-5 built it from a clean checkout (commit `595bca7`, with the fixes of
commits `5c31547`, `5ae8e1e` and `ac037d0` taken in before their steps) and recorded its figures.
The partition passed sign-off there at both grades and both revisions, and the top failed its port
skew and one DRC marker. Run top-6 fixed both at their causes (commit `2f2e7ac`) and built the top
again from the tree on rebuild-5's placement. Its base top fails no check at either grade, its
revised top gives SIGNOFF PASS at both grades (not at the release bars), and `signoff/pending` is
empty.

## Targets and results

Figures of the main line from run rebuild-5 (partition, flat timing, summed drop) and run top-6 (top), base design unless a row says otherwise. Setup is read at SS and hold at FF.
Timing figures through a register file rest on its typical-only view and are estimates.

| Item | Target | 1.125 GHz | 1.2 GHz |
|---|---|---|---|
| Partition sign-off, setup / hold | SIGNOFF PASS | PASS, +97.8 / +11.5 ps | PASS, +42.3 / +11.5 ps |
| Partition static drop, worst rail | 0.5% | 0.266% | 0.283% |
| Partition power (workload, TT) | recorded | 45.6 mW | 47.0 mW |
| Top sign-off, setup / hold | SIGNOFF PASS, hold at least +10 ps | every check passes (run top-6, not a release run), +90.1 / +13.1 ps, port skew 23.7 ps | every check passes (run top-6), +34.6 / +13.1 ps, port skew 23.7 ps |
| Top static drop, worst rail | 2.5% | 2.012% | 2.070% |
| Top power (workload, TT, whole block) | recorded | 380.5 mW | 392.0 mW |
| Summed drop of both levels (own check) | 3% per rail | pass | pass |
| Flat timing, setup (SS func) / hold (own check) | no violation, hold at least +10 ps | +67.9 / +11.5 ps (run top-6) | +12.4 / +11.5 ps (run top-6) |
| Revised partition sign-off, setup / hold | SIGNOFF PASS, metal only (`base_layers` frozen) | PASS, +97.7 / +11.4 ps, 0 cells added, moved, removed or resized, four AND2 spares taken, 13 nets rerouted | PASS, +42.2 / +11.4 ps |

The same layout serves both grades.

| Item | Target | Measured |
|---|---|---|
| SLVT share | at most 28% | partition 13.3%, top 9.5% |
| Cells placed and routed | recorded | partition 28,115, of them 408 spares and 48 tie cells; top 31,109 (run top-6), of them 184 spares and 23 tie cells |
| Hold buffers of the top | at most 5,000, hold at least +10 ps at FF | 4,071 (15,165 in release 1.1), hold +13.1 ps (run top-6) |
| Whole `make signoff` | at most about 3 h here | not measured: run rebuild-5 shared the machine and its revised design's steps were rerun by hand |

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

- The top's port registers now lie 23.7 ps from the mean arrival at worst (run top-6), on the
  early side. No routing rule holds the spine's trunk nets, and in run rebuild-5 one trunk branch
  routed 25 ps slower than estimated, which would take up most of the late side's 33 ps of margin.
- Flat timing at 1.2 GHz passes with +12.4 ps of setup (run top-6; +22.4 ps in rebuild-5), from
  `m_axis_tready` to the output slice's clock gate, which the rounded-down balance now clocks
  about 16 ps earlier.
- Release 1.2 has no release run yet. The tops' sign-off runs take 7 cores each with the flat
  timing held 10 minutes behind each pair (`SIGNOFF_TOP_CORES`, `FLAT_HOLD_S`), and the top has
  a quarter of release 1.1's hold buffers, but no whole run has timed the result alone.
- The top's hold stage (`flow/fpt_top/hold_eco.tcl`) leaves new wire shapes at the default
  spacing from a ruled clock net and lists them: 73 in run top-6, 391 in run rebuild-5. Its
  setup repair has never taken the branch that removes buffers off the clock network.
- Release 1.1's views of `fpt_top` lack the on-chip variation derates in their input checks, 18.4
  to 22.8 ps short on the functional inputs' hold at BC (integration notes). The main line's views
  carry them (run rebuild-5).
- The top's input hold constraints at BC rose by up to 89 ps against release 1.1's views (run
  rebuild-5), from the derates and the later clock arrival at its registers.
- `make eco-rtl` and `make eco-sources` both write the patched RTL copy.
- Seven mutants survive at the two levels of the base design. Run bench-1 ("Bench, coverage and
  mutants, first landing") gives the reasons why none can change an output. In the revised design
  `dividing` counts as a survivor, since its proof of equivalence stays undecided. With
  `patience = 3` it ran under the same limits and stayed undecided, and no key of the
  configuration sets them (run bench-eco-2).
- The tracker's velocity clamp cannot be reached from the ports and stays uncovered (run
  bench-clamps-1).
- Sign-off's DRC deck draws 231 of the top's 1,155 windows in each run.
