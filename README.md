# Batiste-TAA

Batiste-TAA is the stereo temporal antialiasing resolve engine of a headset
display SoC. Four identical resolve slices, a reprojection partition and the
top level resolve both eyes of each frame against the previous frame's output
and write the result over 256-bit AXI4, in ASAP7 at 888 ps (1.126 GHz), with
memory BIST on all 44 SRAM macros and full scan. The specification is
`doc/spec.rst`, the ports and registers are in `doc/interface.rst`.

![Top level after placement](runs/taa_top_place.png)

The design is **not signed off**. Every level has been taken through
placement, scan stitching and clock tree in a first full pass. The slice and
reprojection are routed to GDS, with detailed routing cut short after two
and one iterations, so their layouts still carry routing violations. Both partitions have had their first sign-off run, each ending in
SIGNOFF FAIL with every miss listed. The top's global
routing did not converge in this pass, so the top has no layout
and no sign-off run yet, and flat timing across the hierarchy has not run.
Every miss stands in `signoff/pending`. RTL freeze is not declared, because
the top's timing after its clock tree still calls for RTL and
clock-structure changes (`runs/runs.rst`, records 2.6 and 2.9).

## Targets and results

Figures come from the runs named in `runs/runs.rst` (run, commit).

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Resolve rate, workload | at least 80% | 88% | RTL testbench, 506d25a | closed on RTL |
| Resolve rate, distant scene | at least 80% | 89% | RTL testbench, 506d25a | closed on RTL |
| BIST cycles, 44 macros | under 30,000 | 5,202 | RTL testbench, 506d25a | closed on RTL |
| Testbench runs on RTL | all pass | 12 of 12 | RTL testbench, 506d25a | closed on RTL |
| Coverage, lines and branches | 90% | 99.5% or more on all three levels | CI run, 52428fd | closed on RTL |
| Mutants caught | bars of the limits | slice 93%, reprojection 87%, top 97% | CI run, 52428fd | closed on RTL |
| Slice placed WNS, slow, func | at least -44 ps | 0.0 ps (49.6% placed) | slice-place-4, 0d03073 | closed at placement |
| Reprojection placed WNS | at least -44 ps | -1.8 ps (49.1% placed) | reproj-place-4, 0d03073 | closed at placement |
| Top placed WNS (own logic) | at least -44 ps | -26.6 ps | top-place-4, 506d25a | closed at placement |
| Slice after global routing | no violation | setup +20.4 ps, hold +3.7 ps, no overflow | slice-grt-2, 52428fd | closed at global route |
| Reprojection after global routing | no violation | setup +8.4 ps, hold +8.0 ps | reproj-grt-2, a7209ee | closed at global route |
| Top after its clock tree | no violation | setup -504.8 ps, hold -272.3 ps | top-cts-4, a7209ee | open |
| Utilization, partitions | 52% finished | slice 53.7%, reprojection 57.3% | slice-route-2, reproj-route-2, 5208249 | open for reprojection |
| SLVT share | at most 28% | slice 24.0%, reprojection 20.4%, top 4.3% at placement (not counted after the tree) | slice-place-4, reproj-place-4 (0d03073), top-place-4 (506d25a) | closed at placement |
| Top channels | at most 12 um | 11.9 um | top-place-1, 2252d17 | closed |
| Cells, slice (synthesis) | 48,000 planned, bar 72,000 | 53,103 logic cells, 56,978 in all | sign-off size, slice-route-2, 5208249 | closed |
| Cells, reprojection | 38,000 planned, bar 57,000 | 58,238 logic cells, 62,944 in all | sign-off size, reproj-route-2, 5208249 | open |
| Cells, top own logic | 20,000 planned, bar 30,000 | 28,665 | synthesis, 506d25a | closed |
| Scan chains | at most 700 flops, within 10% | 92 chains, 656 to 670 flops (2.1%) | stitch runs, 506d25a | closed |
| Scan shift simulation | every chain shifts | slice 13 of 13, reprojection 23 of 23 | own check, 5208249 | closed for the partitions |
| Four-state reset simulation | no control output unknown | passes (synthesized netlists) | own check, 506d25a | closed |
| BIST cells on macro paths | one mux in, none out | passes on both partitions' final netlists | own check, 5208249 | closed |
| Latency, command to blend | at most 11 cycles | 11 by structure, 12 measured | own check, 5208249 | open |
| Slice routed, sign-off timing | no violation | setup -1.9 ps, hold -7.5 ps | slice-route-2, 5208249 | open |
| Reprojection routed, extracted | no violation | setup -31.4 ps, hold -8.1 ps, 28,290 router violations | reproj-route-2, 5208249 | open |
| Top routed | no violation | global routing did not converge and was stopped | top-grt-1, a7209ee | open |
| Static IR drop | 2.2% top, 0.8% partitions | slice 0.37%, reprojection 0.92% | slice-route-2, reproj-route-2, 5208249 | open for reprojection |
| Routing, DRC, LVS | clean | slice 1,533 router violations, 6 DRC markers, 50 shorts; reprojection 28,290, 12 of 15 DRC rules, 1,556 shorts | slice-route-2, reproj-route-2, 5208249 | open |

Open items are listed in `signoff/pending`.

## Use

The tools are the installed `signoff` command (the project's sign-off, only
its SIGNOFF PASS counts), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys,
OpenROAD, OpenSTA, Verilator, Icarus, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make check` | the test command of continuous integration |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bench` | builds and runs the system testbench |
| `make unit` | runs the unit testbenches |
| `make place-taa_slice`, `route-taa_slice`, `final-taa_slice` | a partition through placement, routing, or to GDS (the same for `taa_reproj`) |
| `make final-taa_top` | the top to GDS, after both partitions |
| `make own-checks` | the project's own checks on the finished levels |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, then the own checks |

`make check` runs the model's self-test, checks that the committed cases are
current, runs `signoff run --only lock,design,bench,coverage,mutants` on all
three levels, the slice's flow through global placement with its constraint
and floorplan checks, and `signoff run --early` on every level. On a quiet
machine it takes about 18 minutes.

The own checks (`make own-checks`) cover what the sign-off command does not
measure: floorplan and layer targets, scan chain length and balance, a scan
shift simulation through every chain, a four-state reset simulation in
Icarus, the BIST cells on every macro path, the latency from reprojection's
command register to the blend, the covers of the review table and flat timing
across the hierarchy with both levels' parasitics. Each was seen to fail on a
bad input (`runs/own_checks_struct.rst`, `runs/own_checks_scan_xsim.rst`,
`runs/runs.rst`).
