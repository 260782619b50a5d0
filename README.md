# Batiste-TAA

Batiste-TAA is the stereo temporal antialiasing resolve engine of a headset
display SoC. Four identical resolve slices, a reprojection partition and the
top level resolve both eyes of each frame against the previous frame's output
and write the result over 256-bit AXI4, in ASAP7 at 888 ps (1.126 GHz), with
memory BIST on all 44 SRAM macros and full scan. The specification is
`doc/spec.rst`, the ports and registers are in `doc/interface.rst`.

The design is **not signed off**. The slice was finished to GDS by `make`
from synthesis in an empty build on its present inputs (slice-eco-7, at
8e0bf85, the same layout as slice-eco-6 at b7696ad) and passes every check
of the sign-off command (SIGNOFF PASS, slice-signoff-12). Reprojection's ECO
stage with the rounds stopped in its second round at f8d45e6, so its last
sign-off of a `make`-built layout is still reproj-signoff-4 (26 of 28). The
top has not been routed.

- **Slice**: SIGNOFF PASS on slice-eco-7 (setup +5.8 ps, hold +10.2 ps,
  51.6 mW, 24,040 um2 against a goal of 24,500), the same layout as
  slice-eco-5 and slice-eco-6, with its own checks passing (53.1%
  utilization, keep-out clean, 13 chains of 655 to 656 flops, scan shift 13
  of 13, SLVT 23.9%, BIST cells on every macro path) and its views read back
  with no warning (record 13.4).
- **Reprojection**: the ECO stage with repair rounds (reproj-eco-2, record
  12.2) closed setup (+4.3 ps) and the clock pins in its first round but
  left hold 0.3 ps short at the fast corner, and its second round stopped
  on RSZ-0074, a net whose global-route guide misses one of its loads. A
  round now goes on past that stop and reports it (10891fc). Run so by hand
  on the first round's database, the second round closes hold at +10.1 ps
  with setup +4.3 ps and no clock pin over 60 ps (reproj-eco-2r, not built
  by `make`), and the sign-off command passes that layout on every check
  of its own figures (reproj-signoff-5r, record 12.5). Its last sign-off
  of a `make`-built layout, reproj-signoff-4 on reproj-eco-1, passes 26 of
  28 checks (setup -14.5 ps on three end points, eight clock pins at
  61.9 ps). Reprojection's ECO stage must run again by `make`.
- **Hand-off parts of the partitions**: GDS, netlist, SPEF, LEF, Liberty
  at three corners and SDC in three modes, written from the final
  databases (slice-eco-6 and reproj-eco-1) and read back with no warning,
  the pin orders (`doc/pins`) and the chain and BIST tables (`doc/dft`).
  The BIST fault runs on both final netlists under the top's RTL of 610eb35
  name only the corrupted macro in 5,237 cycles (bist-gates-5).
- **Top**: its crossings are staged by distance (design review D1, E1 to
  E9), its clock runs from a root beside its port over a feed to an H-tree
  over the slices' clock pins (F1, F2), and the placement step builds
  buffered routes for `rst_n` to the lanes' and the core's synchronizers
  (E7). The result writer now holds two output slots between its registered
  queue head and the AXI write pins, so `axi_awready` and `axi_wready` reach
  21 registers beside the pins and no address or data register (G1), and a
  step after global routing trims the partitions' clock pins on the routes.
  On the trial top-grt-24 (record 12.4, built by `make` on copies of the
  partitions' earlier views) placement meets timing, no AXI or lane input
  path fails, the partition pins stand within 9.3 ps of their targets (30
  to 88 ps early on top-grt-22) and global routing ends with no overflow.
  The trial ran on the register file before its enable change (record
  13.1), which adds one flop.
  The top is still far from closed: setup -141.0 ps in the fill engine,
  hold -66.3 ps, 64 port registers outside 44.4 ps at slow and 94 clock
  pins over 60 ps at typical (design review G2, not yet fixed). No routed
  top exists on this floorplan.

Flat timing across the hierarchy has not been run on the present layouts;
its last run, on top-route-1, failed (`runs/flat_timing.txt`). Every open
item stands in `signoff/pending`, and the run records are in
`runs/runs.rst` (records 6.7 to 6.15 and 8.2 for the partitions' closure,
7.1 to 7.6 and 8.3 to 8.6 for the top's).

**RTL freeze** was declared at commit 0c7f389 and moved to 43077de, whose
one change has a reason from the reports: reprojection's netlist was above
its size bar and hold repair buffered every path into its depth windows,
so the window entries now capture the macro read data themselves and the
windows and dilation copies are held inverted in the library's
inverting-output flops. After the freeze an RTL change needs a reason from
a report, a review finding or a failing test. Those made since, each with its run, are the
closure findings' boundary stages (C5, commit ad7fbf4), the top's clock
gates and registered enables (C3), and the top's kept-apart copies of
merged registers and frame-gate offers (records 7.2 to 7.5), and the top's
crossings redesigned by distance (design review D1 and E1 to E9, record 8.3), the result writer's load copies for the AXI ready inputs (design
review G1, record 10.4), whose reason is the setup miss of top-grt-20, and
its output slots and registered queue head (G1, record 12.3), whose reasons
are the misses of top-grt-22 and top-grt-23, and the register file's enable
to the core, which rises only once no commit is pending (record 13.1),
whose reason is the failing unit test of a commit and an enable written
together.

![Top level placed by make on the output slots (trial top-grt-24, record 12.4, on copies of the partitions' earlier views); runs/taa_top.png is the routed top-route-1 on the earlier outline](runs/taa_top_place.png)

## Targets and results

Figures come from the runs named in `runs/runs.rst` (run, commit).

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Resolve rate, workload | at least 80% | 88% | system testbench in top-src-10, 0db5acb (record 13.1) | closed on RTL |
| Resolve rate, distant scene | at least 80% | 89% | system testbench in top-src-10, 0db5acb (record 13.1) | closed on RTL |
| BIST cycles, 44 macros | under 30,000 | 5,203 on the top RTL; fault runs 5,237 on both partitions' final netlists under the top's RTL of 610eb35, naming only the corrupted macro | `make bench` at e488b74 (record 13.1); bist-gates-5, 610eb35 (record 12.2) | closed for the partitions; the top's final netlist not yet built |
| Testbench runs on RTL | all pass | 18 of 18 on the top RTL with the enable held behind a pending commit (workload 88%, distant 89%), with the reset runs at the minimum lengths of specification 5.1 at 888 ps; the reset runs also passed on an earlier top's synthesized netlist; the top unit testbenches pass, the commit bench 100 of 100 cases | `make bench` at e488b74 and top-src-10, 0db5acb (record 13.1); top-rst-1 to top-rst-3 (record 8.7) | closed on RTL |
| Coverage, lines and branches | 90% | 99.5% or more on all three levels | CI run, 52428fd | closed on RTL |
| Mutants caught | bars of the limits | slice 96.7% (control 100%) with the slice testbench, 93% (control 85%) by the system testbench alone; reprojection 87% (control 95%); top 28 of 30 (control 19 of 20) | slice-src-1, 6e530bd; top-src-10, 0db5acb (record 13.1); reprojection CI run, e062495 | closed on RTL |
| Slice placed WNS, slow, func | at least -44 ps | 0.0 ps (49.5% placed) | slice-route-3, d25a328 | closed at placement |
| Reprojection placed WNS | at least -44 ps | -4.5 ps (44.1% placed) | reproj-place-6, b560c34 | closed at placement |
| Slice routed | no violation | setup +10.7 ps at global routing, +5.8 ps after the ECO; hold +10.0 ps; no router violation | slice-route-8, a64a3dc; its ECO stage with repair rounds as slice-eco-5, f8d45e6, and slice-eco-6, b7696ad (record 12.1); the same figures rebuilt from synthesis as slice-eco-7, 8e0bf85 (record 13.4) | closed |
| Reprojection routed | no violation | setup +8.3 ps at global routing; ECO with repair rounds: first round setup +4.3 ps, hold -0.3 ps, no clock pin over 60 ps, no router violation, second round stopped (RSZ-0074); second round by hand after the fix: hold +10.1 ps | reproj-route-8, a64a3dc; reproj-eco-2, f8d45e6; reproj-eco-2r, 10891fc, not make (record 12.2) | open until make finishes the stage |
| Utilization, partitions | 52% +-3 finished | slice 53.1%, reprojection 53.8% | own check on slice-eco-7 (8e0bf85) and reproj-eco-1 (ee2ffe8) | closed |
| SLVT share | at most 28% of logic cells | slice 23.9%, reprojection 19.7% finished; top 5.0% at placement | own check on slice-eco-7 (8e0bf85) and reproj-eco-1 (ee2ffe8); top-place-23, ba47f1c (record 10.4) | closed for the partitions |
| Top channels | at most 12 um | 11.86 to 11.91 um | top-place-6, 5e43ba0 | closed |
| Cells, slice (synthesis) | 48,000 planned, bar 72,000 | 53,142 logic cells, 57,020 in all | sign-off size, slice-route-3, d25a328 | closed |
| Cells, reprojection | 38,000 planned, bar 57,000 | 56,960 logic cells, 62,524 in all | sign-off size, reproj-signoff-2, 7d9ba53 | closed |
| Cells, top own logic | 20,000 planned, bar 30,000 | 30,553 with buffers and ties aside (32,221 in all) by the synthesis report on the present RTL, over the bar; 29,614 on the staged RTL before the output slots; the sign-off size check not run on the present RTL | synthesis at 0db5acb (record 13.1); top-src-9 (record 8.3) | open |
| Scan chains | at most 700 flops, within 10% | slice 13 chains of 655 to 656 flops, reprojection 23 of 678 to 679, top 19 of 657 to 658 (stitched at top-grt-13) | own check on slice-eco-7 (8e0bf85) and reproj-eco-1 (ee2ffe8) | closed for the partitions |
| Scan shift simulation | every chain shifts | slice 13 of 13, reprojection 23 of 23; the top's not run, as it has no final netlist | own check on slice-eco-7 (8e0bf85) and reproj-eco-1 (ee2ffe8) | closed for the partitions |
| Four-state reset simulation | no control output unknown | passes on the top's synthesized netlist, with the partitions' synthesized netlists | own check on the synthesized netlists of 0db5acb (record 13.1) | closed on netlists before routing |
| BIST cells on macro paths | one mux in, none out | every macro input pin through exactly one multiplexer, none out, on both partitions | own check on slice-eco-7 (8e0bf85) and reproj-eco-1 (ee2ffe8) | closed for the partitions |
| Latency, command to blend | at most 11 cycles without conflicts | 11 on all four slices (12 at full rate, with queued commands) | own check, ab76ef8 | closed on RTL |
| Slice sign-off | SIGNOFF PASS | PASS, 28 checks: setup +5.8 ps, hold +10.2 ps, 51.6 mW, 24,040 um2 (goal 24,500) | slice-signoff-12 on slice-eco-7, 8e0bf85 (record 13.4); slice-signoff-11 on slice-eco-6, b7696ad (record 12.1) | closed |
| Reprojection sign-off | SIGNOFF PASS | 26 of 28 checks pass; setup -14.5 ps on 3 of 32,542 end points (slow, func and bist); 8 clock pins at up to 61.9 ps (typical); hold +6.8 ps; 40.4 mW; 34,645 um2 (goal 34,650). The layout of the ECO's second round by hand passes slack (+4.3, +10.1 ps) and clocks, and fails only on the pending rows and recorded figures | reproj-signoff-4 on reproj-eco-1, ee2ffe8 (record 11.1); reproj-signoff-5r on reproj-eco-2r, 10891fc, not make (record 12.5) | open |
| Top placed WNS (own logic) | at least -44 ps | 0.0 ps with ideal clocks on the output slots and registered queue head (-61.7 ps on top-place-24) | trial top-grt-24, 610eb35 (record 12.4) | closed at placement on a trial |
| Top global routing | no overflow | 0 with pin access (1,750 at top-grt-13) | top-grt-22, fde5b86 (record 11.2); trial top-grt-24, 610eb35 (record 12.4) | closed at global routing |
| Top clocks on the global routes | port skew at most 44.4 ps, pin slew at most 60 ps | partition pins -4.3 to +9.3 ps from their targets at slow after the trim step (-88.0 to -29.9 ps on top-grt-22); 64 of 1,387 port registers outside at slow, 17 typical, 29 fast; 94 pins over 60 ps at typical (worst 215.9 ps, APB pin registers) | trial top-grt-24, 610eb35 (record 12.4) | open |
| Top timing on the global routes | no violation | no AXI or lane input path fails (AXI write ready -522.6 ps on top-grt-22); setup -141.0 ps in the fill engine, TNS -27.5 ns, hold -66.3 ps, 4,753 hold buffers | trial top-grt-24, 610eb35 (record 12.4) | open |
| Top routed, sign-off timing | no violation | setup -637.6 ps on scan-in paths in func, output setup -24.0 ps, hold -188.7 ps on lane inputs; 1,516 router violations | top-route-1, 7e104be | open |
| Top clocks | port skew at most 44.4 ps, pin slew at most 60 ps | 208.2 ps on 803 of 3,587 port registers, 303.0 ps on 951 pins | top-route-1, 7e104be | open |
| Top DRC | clean | not run to its end (480 windows, about 4.5 hours) | top-route-1, 7e104be | open |
| Top LVS | no short or open | 20 shorts, one VDD to VSS | top-route-1, 7e104be | open |
| Flat timing, both levels' parasitics | no violation | func slow setup -667.3 ps, hold -182.3 ps; func fast -303.0 and -184.9 ps | top-route-1, 7e104be | open |
| Static IR drop | 2.2% top, 0.8% partitions | slice and reprojection pass; top 2.66% VDD and 2.76% VSS | slice-signoff-12, reproj-signoff-4; top-route-1 (7e104be) | open at the top |
| Routing, DRC, LVS, partitions | clean | pass on both partitions, no router violation | slice-signoff-12, reproj-signoff-4 | closed for the partitions |

Open items are listed in `signoff/pending`.

## Use

The tools are the installed `signoff` command (the project's sign-off, only
its SIGNOFF PASS counts), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys,
OpenROAD, OpenSTA, Verilator, Icarus, KLayout, Python 3 and GNU time
(each flow step writes its wall time and peak memory).

| Command | What it does |
|---|---|
| `make check` | the test command of continuous integration |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bench` | builds and runs the system testbench |
| `make unit` | runs the unit testbenches |
| `make place-taa_slice`, `route-taa_slice`, `eco-taa_slice`, `final-taa_slice` | a partition through placement, routing, the post-route ECO, or to GDS (the same for `taa_reproj`) |
| `make final-taa_top` | the top to GDS, after both partitions |
| `make own-checks` | the project's own checks on the finished levels |
| `make handoff` | each level's GDS, netlist, SPEF, LEF, Liberty and SDC from its final database into `build/handoff`, listed by `make handoff-manifest` |
| `make pin-orders`, `make dft-tables` | the pin tables of the integration notes and the chain and BIST tables of the scan and BIST notes, from the final databases |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, then the own checks |

`make check` runs the model's self-test, checks that the committed cases are
current, runs `signoff run --only lock,design,bench,coverage,mutants` on all
three levels, the unit testbenches, the slice's flow through global placement with its constraint
checks, the floorplan checks on a legalized copy of that placement and on a
copy with one cell moved into a macro halo, which must fail, and
`signoff run --early` on every level. It took 18
minutes from a clean clone with an empty home on 1ea4809, beside
reprojection's detailed routing.

The own checks (`make own-checks`) cover what the sign-off command does not
measure: floorplan and layer targets, the SLVT share, scan chain length
and balance, a scan shift simulation through every chain, a four-state
reset simulation in Icarus, the BIST cells on every macro path, the latency from reprojection's
command register to the blend, the covers of the review table and flat timing
across the hierarchy with both levels' parasitics. Each was seen to fail on a
bad input (`runs/own_checks_struct.rst`, `runs/own_checks_scan_xsim.rst`,
`runs/own_checks_handoff.rst`, `runs/runs.rst`).
