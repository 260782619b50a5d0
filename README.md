# Batiste-TAA

Batiste-TAA is the stereo temporal antialiasing resolve engine of a headset
display SoC. Four identical resolve slices, a reprojection partition and the
top level resolve both eyes of each frame against the previous frame's output
and write the result over 256-bit AXI4, in ASAP7 at 888 ps (1.126 GHz), with
memory BIST on all 44 SRAM macros and full scan. The specification is
`doc/spec.rst`, the ports and registers are in `doc/interface.rst`.

![Top level after placement](runs/taa_top_place.png)

The design is **not signed off**. Every level is placed at full size on its
floorplan; clock trees, routing, GDS and the sign-off run of each level have
not been done yet.

## Targets and results

Figures come from the runs named in `runs/runs.rst` (run, commit).

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Resolve rate, workload | at least 80% | 90% | RTL testbench, dd03285 | closed on RTL |
| Resolve rate, distant scene | at least 80% | 91% | RTL testbench, dd03285 | closed on RTL |
| BIST cycles, 44 macros | under 30,000 | 5,202 | RTL testbench, dd03285 | closed on RTL |
| Testbench runs on RTL | all pass | 11 of 11, seeds 1 to 5 | RTL testbench, dd03285 | closed on RTL |
| Coverage, lines and branches | 90% | passes on all three levels | CI run, 186e3a5 | closed on RTL |
| Mutants caught | 85% / 70% | passes on all three levels (reprojection 26 of 30) | CI run, 186e3a5 | closed on RTL |
| Slice placed WNS, slow, func | at least -44 ps | +59.1 ps | slice-place-3, fcea494 | closed at placement |
| Reprojection placed WNS | at least -44 ps | -3.1 ps | reproj-place-3, fcea494 | closed at placement |
| Top placed WNS (own logic) | at least -44 ps | -73.1 ps (TNS -376.5 ps) | top-place-2, dd03285 | open |
| Utilization, partitions | 52% | 45.3% slice, 47.3% reprojection | place-3 runs | open |
| SLVT share | at most 28% | 24.0% slice, 20.4% reprojection | place-3 runs | closed at placement |
| Top channels | at most 12 um | 11.9 um | top-place-1, 2252d17 | closed |
| Cells, slice (synthesis) | 48,000 planned, bar 72,000 | 56,973 | signoff size | closed |
| Cells, reprojection | 38,000 planned, bar 57,000 | 62,929 | signoff size | open |
| Cells, top own logic | 20,000 planned, bar 30,000 | 27,750 | signoff size | closed |
| Scan chains | at most 700 flops, within 10% | not stitched | | open |
| Setup and hold, all modes, routed | no violation | not run | | open |
| Static IR drop | 2.2% top, 0.8% partitions | not run | | open |
| DRC, LVS | clean | not run | | open |

Open items are listed in `signoff/pending`.

## Use

The tools are the installed `signoff` command (the project's sign-off, only
its SIGNOFF PASS counts), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys,
OpenROAD, OpenSTA, Verilator, Icarus and Python 3.

| Command | What it does |
|---|---|
| `make check` | the test command of continuous integration |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bench` | builds and runs the system testbench |
| `make unit` | runs the unit testbenches |
| `make place-taa_slice`, `place-taa_reproj`, `place-taa_top` | synthesis through placement of a level |
| `make signoff` | every level from a clean checkout, then the sign-off command |

`make check` runs the model's self-test, checks that the committed cases are
current, runs `signoff run --only lock,design,bench,coverage,mutants` on all
three levels, the slice's flow through global placement (17.5 minutes in all on
a clean checkout) with its constraint
and floorplan checks, and `signoff run --early` on every level.
