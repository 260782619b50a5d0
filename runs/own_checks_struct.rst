.. ===========================================================================
.. own_checks_struct.rst : BIST path, latency and review cover checks
.. ===========================================================================

=========================================
Structural checks: BIST, latency, review
=========================================

1 BIST cells on macro paths
===========================

``scripts/bist_cells.tcl`` is run by OpenSTA through ``scripts/bist_cells.sh
LEVEL [NETLIST]``. It reads the slow-corner ASAP7 Liberty and both fakeram
views, links the level's netlist (by default
``build/LEVEL/orfs/results/1_2_yosys.v``) and finds every fakeram instance.
Cells inside a collar (the parent of a macro) or inside the March controller
are BIST cells. Names are compared with dots, so the hierarchical synthesis
netlist and a flat netlist with escaped names give the same result.

For each macro input pin other than the clock, the combinational fan-in is
traced back to flops and ports. A cell counts as a BIST stage where an input
that only BIST logic drives (the collar select, test pattern or address) joins
a functional path, which is how the collar multiplexer maps (one AO21 per
pin). The most stages on one functional path must be 1. For each output pin,
the fan-out is traced forward to capture flops. The collar's compare flop
reads the read data as the March test's own capture, so it is counted in the
capture column and not followed. Any BIST cell on a path to a functional flop
or port fails the macro, as does a macro with no functional input path. A
missing or unparsed netlist, a macro count other than 9 (slice) or 8
(reprojection), or a cell without a Liberty view on a traced path ends the
run with ERROR and exit status 1.

The results on the synthesis netlists are given below. Every input pin passes
exactly one collar multiplexer, and no BIST cell lies on a read data path.

===========================  =======  =======  ======  ========  ========  =======
Level, macro                 In pins  BIST in  Stages  Out pins  BIST out  Depth
===========================  =======  =======  ======  ========  ========  =======
slice, colour macro          138      138      1       128       0         0
slice, history bank 0 to 7   74       74       1       64        0         5
reprojection, 8 macros       138      138      1       128       0         0
===========================  =======  =======  ======  ========  ========  =======

Depth is the most cells between the read data and the functional flop (the
bank select of the read select stage in the slice). Netlists written from
``build/LEVEL/3_place.odb`` with ``write_verilog`` pass as well, with up to 95
BIST cells on a history bank's input paths because placement repair buffers
inside the collar are counted, and still one stage. A run takes about 17 s
for the slice and 22 s for reprojection.

Two faulty copies of the slice netlist were made in the build folder. The
first inserts a second AO21 on the collar select in front of
``u_history.u_bank5.u_macro/addr_in[0]``, the second an AND2 with the
inverted collar select between ``rd_out[3]`` of the same macro and the read
select. Both fail, with exit status 1.

==================  ========================================================  ======
Netlist             Line of bank 5                                            Exit
==================  ========================================================  ======
synthesis           ``74  0  74  1  64  0  1  5  PASS``                       0
second multiplexer  ``74  0  75  2  64  0  1  5  FAIL``                       1
gate on read data   ``74  0  74  1  64  1  1  6  FAIL`` (``extra_gate``)      1
missing file        ``ERROR cannot read ...``                                 1
truncated netlist   ``ERROR netlist not parsed: ... syntax error``            1
==================  ========================================================  ======

2 Command to blend latency
==========================

``scripts/latency.sh`` builds ``tb/latency/taa_latency_tb.sv`` with Verilator
(``-j 3``) on the files of ``designs/taa_top.json``. The bench instantiates the
system testbench unchanged and runs its ``workload`` case, and one
``taa_latency_track`` for slice 0 and one for slice 3, the slice farthest from
reprojection in the top floorplan (reprojection spans x 6 to 445 um, slice 3
x 666 to 870 um). Each tracker numbers the rising edges and samples on the
falling edge. The start is reprojection's command output register
(``u_reproj.g_band[N].u_band.u_sender.cmd_valid``), edge 0 of the pipeline
table. The end is the edge that loads ``u_resolve.history_11``, the clamped
history register that feeds ``u_blend``, which is marked by resolve valid bit
7. Commands keep their order, so the nth command sent is the nth to issue and
the nth to reach the blend input. The figure is the shortest latency of a
command with a valid footprint. The script fails when the system run does not
pass, when a slice has no figure, or when a figure exceeds ``LATENCY_LIMIT``
(11).

The measured figures are given below.

=====================================  ========  ========
Item                                   Slice 0   Slice 3
=====================================  ========  ========
commands (two frames)                  6144      6144
with a valid footprint                 5510      5520
issued through an empty queue          0         0
command register to issue, least       3         3
issue register to blend input          9         9
latency with a footprint, cycles       12 to 31  12 to 31
first command of the run, cycles       1316      1345
``FIGURE latency_cycles``              12        12
=====================================  ========  ========

The check fails on the design: 12 cycles against the limit of 11. The
structural path is 2 cycles to the issue register through the queue bypass
and 9 from there to the blend input, 11 in all, but no command in any system
run meets an empty queue. At the end of each row the last commands wait for
their colour records, which arrive with the next row's colour, so the queue
fills and reprojection runs out of credits. When the records come, the queue
drains while reprojection's next burst arrives, and one entry then stays in
the store for the whole row because both sides move one command a cycle.
Every command thus waits one cycle in the queue. The runs ``seams``,
``edges``, ``lanes`` and ``distant`` had no command through an empty queue
either, nor had the ``workload`` case with the lanes idle 60% of cycles
(least wait 3 cycles there as well).

The same build with ``LATENCY_LIMIT=12`` passes (``PASS slice 0: 12 cycles,
limit 12``), and the default limit gives ``FAIL slice 0: 12 cycles, limit 11``
with exit status 1, which is the failure on a bad bound.

3 Review table covers
=====================

``scripts/review_tests.sh [BENCH_FOLDER] [REVIEW_DOCUMENT]`` reads the run
names of ``tests/run_bench.sh`` (its ``order`` list, checked against its
plusargs), parses both list tables of the design review, and takes every
name in double back quotes from the Cover column. Known flow, sign-off and
model phrases are taken from the rest of the text, and qualifiers (rates,
read latency, text in parentheses) are dropped. Text that is left over
becomes an unknown run. A run passed when its log in the bench folder ends
with ``BENCH PASS`` under the rule of ``tests/run_bench.sh``. A log older than
the bench binary counts as not run. Unit benches of ``tests/unit`` are
recognised by name. Flow, sign-off and model items are reported as such with
the file that holds them, present when that file reports the named item,
and are never counted as passed.

The run below used the bench of this record (``build/s2_struct/bench``, 12
runs passed, 0 failed).

=====  ========  =======  ===================================================
Row    Presence  Result   Covers
=====  ========  =======  ===================================================
R1     present   PASS+    ``workload``, ``distant``, cycle model (model)
R2     present   PASS     ``workload``, ``lanes``
R3-R6  present   PASS     ``seams``, ``reset_*``, ``edges``, ``config``
R7     present   NO RUN   floorplan check, utilization item (flow)
R8     present   NO RUN   channels item of the floorplan check (flow)
R9     MISSING   NO RUN   ``ir`` (sign-off), early grid analysis (no script)
R10    present   NO RUN   ``signoff --early``, timing in every mode (sign-off)
S1     present   PASS     ``workload``, ``seams``
S2     present   NO RUN   floorplan check (flow)
S3-S6  present   PASS     ``lanes``, ``config``, ``reset_both``
=====  ========  =======  ===================================================

The script exits 1 because R9 names an early grid analysis at the top that no
script in the repository holds. R1, R7, R8, R10 and S2 rest in part or whole
on checks that are not runs. A copy of the review with ``lanes_clumped`` in
place of ``lanes`` in row S6 gives ``S6  MISSING  NOT RUN  lanes_clumped
MISSING`` and exit status 1. Against the older ``build/bench`` logs, rows R1,
R2, R4, R6 and S1 and S4 fail as well, because ``workload``, ``distant``,
``reset_apb`` and ``reset_both`` failed in that build.

4 Open points
=============

- The latency check fails on the design (12 cycles, limit 11), as described
  in section 2.
- The pipeline table of the specification puts the clamp at the blend input
  at edge 10 and states that the design uses 10 cycles. The RTL registers the
  clamped YCoCg at edge 10 and the RGB history at the blend input at edge 11
  (``history_11``), so the structural figure is 11.
- A BIST multiplexer that synthesis splits into two gates would count as two
  stages. The present netlists map each one to a single AO21.
- The latency figure rests on the resolve valid bit 7 as the marker of
  ``history_11``, from the stage naming of the resolve datapath. The data of
  the register itself is not compared.
- Qualifiers of the review covers (read latency 200, disparities 0 to 20,
  clumped read data) are not verified, and flow and sign-off items are only
  checked for presence.
