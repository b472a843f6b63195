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
during a DETECT dump keeps its background. It is a patch in `eco/` and a layout ECO on the routed
base partition that adds one AND2 for each of the four background mask registers and moves
nothing. The RTL (`rtl/`) is frozen at commit `fa7e99a` (`TRACK_BINS` = 24), and a later RTL
change needs a reason from a report, a review finding or a failing test.

**Release 1.1** (commit `ab1b0ca`) is **signed off** at both grades and both revisions. One
`make signoff` from a clean checkout (run release-3) gave SIGNOFF PASS at the release bars on all
eight configurations, and every own check passed and failed on its bad input. Earlier releases
are described in [Releases](doc/releases.rst), and every run is listed in [Runs](runs/index.rst).

## Targets and results

Figures are from run release-3 (release 1.1), whose partition and top are those of runs grade-3,
eco-3 and grade-6. Setup is read at SS and hold at FF. Timing figures through a register file rest
on its typical-only view and are estimates.

| Item | Target | 1.125 GHz base | 1.125 GHz revised | 1.2 GHz base | 1.2 GHz revised |
|---|---|---|---|---|---|
| Partition sign-off, setup / hold | SIGNOFF PASS | PASS, +93.5 / +13.3 ps | PASS, +93.4 / +13.3 ps | PASS, +38.0 / +13.3 ps | PASS, +37.9 / +13.3 ps |
| Partition cells added / moved by the ECO | at most 200 | – | 4 / 0 | – | 4 / 0 |
| Partition static drop, worst rail (VDD) | 0.5% | 0.284% | 0.284% | 0.302% | 0.302% |
| Partition power (workload, TT) | recorded | 45.7 mW | 45.7 mW | 47.0 mW | 47.0 mW |
| Top sign-off, setup / hold | SIGNOFF PASS, hold at least +10 ps | PASS, +78.0 / +14.6 ps | PASS, +78.0 / +14.6 ps | PASS, +22.5 / +14.6 ps | PASS, +22.5 / +14.6 ps |
| Top cells added or moved by the ECO | 0 (the top is frozen) | – | 0 | – | 0 |
| Top static drop, worst rail (VDD) | 2.5% | 2.014% | 2.014% | 2.072% | 2.073% |
| Top power (workload, TT, whole block) | recorded | 381.2 mW | 381.3 mW | 392.8 mW | 392.8 mW |
| Summed drop of both levels, VDD / VSS (own check) | 3% per rail | 2.298% / 2.181% | 2.298% / 2.181% | 2.375% / 2.253% | 2.375% / 2.253% |
| Flat timing, setup (SS func) / hold (own check) | no violation, hold at least +10 ps | +65.7 / +13.3 ps | +65.8 / +13.3 ps | +10.2 / +13.3 ps | +10.3 / +13.3 ps |

The same layout serves both grades.

| Item | Target | Measured |
|---|---|---|
| SLVT share | at most 28% | partition 13.6%, top 7.1% |
| Cells placed and routed | recorded | partition 27,596 (revised 27,600), top 41,668 |
| Whole `make signoff` | ends within a session with time to land, on a machine 1.58 times slower | 3 h 33 min here, about 5 h 37 min there: about 2 h 20 min left in an eight-hour session, but only about 20 min before the sixth hour |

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

- Release 1.1's hand-off views of `fpt_top` give the inputs' setup and hold constraints without
  the on-chip variation derates, 18.4 to 22.8 ps short on the functional inputs' hold at BC. The
  main line writes them with the derates (commit `0e80821`), but no whole run has built that yet.
  Eight constraints across two clocks (`scan_en`, `test_mode` and `rst_core_n` against hclk) stay
  without derates there too.
- On the slower machine a whole run ends only about 20 minutes before the sixth hour. The tops' two
  pairs of sign-off runs (58 and 54 min) are a third of it. At 7 cores a run, the base pair took 39
  min with the flat timing held 10 min behind it, and 41 min with the flat timing beside it from
  the start, where the machine came within 0.4 GB of its memory (run speed-2). The make graph keeps
  4 cores a run, since the revised design's flat timing would need the same wait and the slower
  machine's first phase is longer. Neither was run.
- The top's hold stage (`flow/fpt_top/hold_eco.tcl`) leaves six new wire shapes at the default
  spacing from a ruled clock net, not the tree's double spacing, and lists them. No run has yet
  taken the branch of its setup repair that removes buffers off the clock network and routes
  their nets again. Its clock-wire comparison is a procedure that `make top-hold-wires-bad` runs
  alone and sees fail on a bad input, and the stage itself has not run since.
- The ECO stage stops when a new wire runs closer to the trunk than the trunk's rule allows. Run
  eco-3 found no reroute of such a wire that the router followed, so on such a base the stage
  stops rather than pass.
- The header comment of `clutter_filter.sv` in the revised RTL (`eco/rtl.patch`) still describes
  only the base behaviour. The revised behaviour is in the specification, section "ECO revision".
- `make eco-rtl` and `make eco-sources` both write the patched RTL copy.
- Seven mutants survive at the two levels of the base design. Run bench-1 ("Bench, coverage and
  mutants, first landing") gives the reasons why none can change an output. In the revised design
  `dividing` counts as a survivor, since its proof of equivalence stays undecided. With
  `patience = 3` it ran under the same limits and stayed undecided, and no key of the
  configuration sets them (run bench-eco-2).
- The tracker's velocity clamp cannot be reached from the ports and stays uncovered (run
  bench-clamps-1).
