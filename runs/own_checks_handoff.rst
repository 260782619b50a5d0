.. ===========================================================================
.. own_checks_handoff.rst : own checks, hand-off views and BIST runs
.. ===========================================================================

=========================================================
Own checks, hand-off views and BIST runs, finished levels
=========================================================

The runs below read copies of the last finished partition databases: the
slice of slice-eco-1 (finish at 96fc2ad, 184.90 x 126.09 um core) and
reprojection of reproj-route-5 (finished without its ECO stage, 385.78 x
88.56 um core). No finished top database existed, so every top item ends in
an error. Both partitions will be finished again on the inputs of 9d38008,
and the figures are to be taken again on those databases.

1 SLVT share (slvt-1)
=====================

``scripts/slvt_share.tcl`` reads ``build/LEVEL/final.odb`` in OpenROAD and
sorts every logic cell by its threshold flavour. Fill, decap and tap cells
are left out because they are placed after the threshold choice, in every
flavour. Macros and partitions are blocks and are not counted. The limit of
28% applies to the count of logic cells, as in the threshold recovery of
the placement stage, so the finished figure compares directly with the
placed one. The area share is printed beside it. A missing or unreadable
database, a block without logic cells or a logic cell of no known flavour
ends the run with ERROR and exit status 1. ``make slvt-share`` runs all
three levels and is part of ``make own-checks``.

The results of run slvt-1 on the reference databases are
listed below.

==============  ==========  ===========  ===========  ========
Level           Logic       SLVT cells   SLVT area    Verdict
                cells       (share)      (share)
==============  ==========  ===========  ===========  ========
taa_slice       63,213      14,311       1,791 um2    PASS
                            (22.6%)      (20.7%)
taa_reproj      70,294      13,705       1,503 um2    PASS
                            (19.5%)      (13.1%)
taa_top         \-          \-           \-           ERROR
==============  ==========  ===========  ===========  ========

.. code-block:: text

   PASS slvt_share taa_slice: 22.6% of logic cells SLVT, limit 28.0%
   PASS slvt_share taa_reproj: 19.5% of logic cells SLVT, limit 28.0%
   ERROR slvt_share: cannot read build/taa_top/final.odb
   make: *** [Makefile:83: slvt-share] Error 1

The bad input was a limit of 1% (``SLVT_LIMIT=1``) on the slice, which fails
with exit status 1:

.. code-block:: text

   FAIL slvt_share taa_slice: 22.6% of logic cells SLVT, limit 1.0%

Each run takes about 4 s.

2 BIST cells on the final netlists (bist-final-1)
=================================================

``make bist-cells`` runs ``scripts/bist_cells.sh`` on ``build/LEVEL/final.v``
of both partitions. The check took the most BIST stages on any path into a
macro, so a pin whose functional path bypassed the collar multiplexer
passed as long as another pin of the macro had its multiplexer. It now also
keeps the fewest stages on a functional path, and every input pin other
than the clock must have a functional path on which the fewest and the most
stages are both exactly one. A pin without a functional path fails as well.
The read data rule is unchanged: no BIST cell between a macro output and a
functional capture flop or port.

Run bist-final-1 read the final netlists of the reference databases. The
hold buffers inside the collars count as BIST cells, so the collar cells
number several hundred per macro, but every pin still passes exactly one
stage. The macros of both partitions pass.

==============================  =======  =======  ======  =======  ========  =====
Level, macro                    In pins  BIST in  Stages  Single   BIST out  Depth
==============================  =======  =======  ======  =======  ========  =====
slice, colour macro             138      272      1       138      0         0
slice, history banks 0 to 7     74       374-464  1       74       0         5-6
reprojection, 8 macros          138      318-405  1       138      0         1-2
==============================  =======  =======  ======  =======  ========  =====

.. code-block:: text

   u_history.u_bank5.u_macro        74      0    449      1      1     74     64      0      1      5  PASS
   PASS 9 macros
   u_ram_b0_r.u_macro              138      0    399      1      1    138    128      0      1      1  PASS
   PASS 8 macros

Bad inputs were copies of the slice's final netlist in the build folder,
each changed at history bank 5. The bypass connects ``addr_in[0]`` straight
to the functional address ahead of the collar's AO21. The second
multiplexer puts a further AO21 on the collar select in front of
``addr_in[0]``. The read gate puts an AND2 with the collar select between
``rd_out[3]`` and the read select. All fail with exit status 1. The bypass
passed the check as it stood before this change.

==========================  ====================================================  ======
Netlist                     Line of bank 5                                        Exit
==========================  ====================================================  ======
final                       ``74  0  449  1  1  74  64  0  1  5  PASS``           0
bypass, earlier check       ``74  0  447  1  64  0  1  5  PASS``                  0
bypass                      ``74  0  447  1  0  73  64  0  1  5  FAIL``           1
second multiplexer          ``74  0  450  2  1  73  64  0  1  5  FAIL``           1
read gate                   ``74  0  449  1  1  74  64  1  1  6  FAIL``           1
missing file                ``ERROR cannot read build/taa_slice/missing.v``       1
truncated netlist           ``ERROR netlist not parsed: ... syntax error``        1
==========================  ====================================================  ======

A run takes about 12 s for the slice and 13 s for reprojection. The check
does not require the read data to reach its capture flop without logic.
Reprojection's read data passes one or two cells (hold buffers) before the
window entries, and the slice's passes the bank select.

3 Hand-off views (handoff-1)
============================

``make handoff`` writes each level's hand-off files from its final
database into ``build/handoff/LEVEL``: the layout stream, the netlist, the
extracted SPEF, the abstract (partitions), the timing views at the slow,
typical and fast corners and the constraints of the func, bist and shift
modes. The layout, netlist and SPEF are the files that the flow wrote with
the final database, and the stream must be newer than the database. The
kit's extraction rules hold one model, which serves every delay corner, so
each level has one SPEF, and more models would stop the target. The timing
views are written by ``flow/scripts/views.tcl``, one corner a session, with
the clocks of ``flow/sdc/views.sdc`` and no driving cell on any port. The
constraints of each mode are the level's SDC, read on the final database
with its SPEF and written out with the mean-arrival reference pins that it
chose. Each of the three steps of a level holds the hash of its inputs and
runs again only when they change.

Run handoff-1 (commit a231097, the same inputs as 065ed26) read the
reference databases. Both partitions were written in about 8 minutes on 4
threads. The one session that was measured, the slice's slow view, took
34 s and 1.3 GB. The top stopped at once, and the manifest marks it as not
built.

.. code-block:: text

   handoff: build/taa_top/final.odb is missing
   make[1]: *** [flow/handoff.mk:70: handoff-taa_top] Error 1
   ERROR handoff_manifest: taa_top: not built, build/taa_top/final.odb is missing
   FAIL handoff_manifest: 20 files in build/handoff/manifest.tsv

The files, their sizes and hashes are listed in ``runs/handoff_manifest.tsv``,
written by ``make handoff-manifest`` and marked there as made from the
earlier databases. The timing views differ between the three corners as
they should (``result_valid`` of the slice at the smallest load: 362.5,
268.7 and 214.1 ps).

A fourth step was added after this run (handoff-2, on the files of
handoff-1). It reads every level's hand-off netlist back in OpenSTA, links
it, reads the constraints of each mode, and with the func constraints also
the SPEF and the three timing views. Any warning fails it, because OpenSTA
only warns where a constraint names an object that the netlist lacks, and
fill, decap and tap cells, which have no timing view, are the one
exception. Both partitions pass in about 35 s each. A copy of the slice's
bist constraints with the collar select's pin renamed fails:

.. code-block:: text

   PASS handoff_readback taa_slice func: 1 clocks
   Warning 363: taa_slice_bist.sdc line 903, pin 'u_mbist/running_QN' not found.
   FAIL handoff_readback taa_slice bist (see build/faults/handoff/taa_slice/logs/readback_bist.log)

The LEF and GDS are not read back, and the top's read-back, which links
against the partitions' hand-off views, has not run.

4 DFT tables (dft-1) and BIST runs (bench-bist-1)
=================================================

``make dft-tables`` runs ``scripts/dft_tables.tcl`` on each level's final
database and stitch table, and ``scripts/dft_doc_tables.py`` turns the
results into the tables of the scan and BIST notes. The Tcl script traces
every chain back from its scan-out port through buffers and lockup latches
to its scan-in port and stops with ERROR where a flop takes its scan input
from another flop than the table says. It also counts the flops outside
the chains, the synchronizers' first stages and the clock gates whose test
enable is not on ``test_scan_en`` (a FAIL), and traces each ``bist_fail``
port back to one collar's sticky flag.

Run dft-1 read the reference databases. Every chain matched its table.

==============  ======  ======  ==========  =======  ======  =====  =====
Level           Chains  Flops   Lengths     Scan     Clock   On     BIST
                                            buffers  gates   SE     flags
==============  ======  ======  ==========  =======  ======  =====  =====
taa_slice       13      8,527   655-656     1,570    45      45     9
taa_reproj      23      15,088  656         3,112    205     205    8
taa_top         \-      \-      \-          \-       \-      \-     \-
==============  ======  ======  ==========  =======  ======  =====  =====

.. code-block:: text

   dft_tables taa_slice: 13 chains, 8527 flops, 0 lockup latches, 0 flops outside the chains, 45 of 45 clock gates on test_scan_en, 9 BIST flags
   dft_tables taa_reproj: 23 chains, 15088 flops, 0 lockup latches, 0 flops outside the chains, 205 of 205 clock gates on test_scan_en, 8 BIST flags
   ERROR dft_tables: cannot read build/taa_top/final.odb

The bad input was a copy of the slice's stitch table with the 11th and 12th
flops of chain 3 swapped, which stops with exit status 1:

.. code-block:: text

   ERROR dft_tables: u_colour/set_word\[0\]\[174\]$_DFFE_PP_ takes its scan input from u_colour/set_word\[1\]\[174\]$_DFFE_PP_, not from u_colour/set_word\[0\]\[142\]$_DFFE_PP_

Run bench-bist-1 built the system testbench on the RTL at e98de75 (the RTL
of 9d38008) and ran ``bist``, ``bist_fault`` and ``bist_fault_reproj``. All
three pass. The passing run takes 5,202 cycles, and both fault runs 5,225,
with only macro 23 and only macro 37 failing.

.. code-block:: text

   bist        pass     0.6 s  FIGURE bist_cycles 5202
   bist_fault  pass     0.2 s
   bist_fault_reproj pass     0.2 s
   failing macro 23: slice 2 bank 5
   failing macro 37: reprojection band 0 eye 1

5 BIST fault runs on the final netlists (bist-gates-1)
======================================================

``scripts/bist_gates.sh`` (``make bist-gates``) builds the system testbench
with Verilator on the final netlists, with cell models written from the
kit's Liberty by the scan shift check's model writer, and runs
``bist_fault`` twice: with slice 2's history bank 5 corrupted and with
reprojection's band 0 right-eye macro corrupted. A run passes when the
testbench passes, all 44 macros are reported through APB and the run takes
fewer than 30,000 cycles. By default it needs the top's final netlist and
stops with exit status 2 while there is none. With ``BIST_TOP=rtl`` the top's
RTL stands over the partitions' netlists, and this is the only form that can
run now.

Run bist-gates-1 (``BIST_TOP=rtl``, 4 compile jobs) read the final netlists of
the reference databases (slice-eco-1, reproj-route-5). The corrupted
instances were found under their netlist names, and both runs pass with
exactly the expected macro failing, in the same 5,225 cycles as the RTL fault
runs of bench-bist-1. The build took 8.2 minutes, and conversion with four
compile jobs reached about 7.2 GB together, so the script now compiles with
two jobs unless ``BIST_JOBS`` says otherwise. Each run took about 11 s.

.. code-block:: text

   taa_top_tb.dut.u_slice2.u_history/u_bank5/u_macro: read data bit 0 stuck at 1
   failing macro 23: slice 2 bank 5
   PASS bist_gates slice: 5225 cycles, 44 macros reported, top from its rtl
   taa_top_tb.dut.u_reproj.u_ram_b0_r/u_macro: read data bit 0 stuck at 1
   failing macro 37: reprojection band 0 eye 1
   PASS bist_gates reproj: 5225 cycles, 44 macros reported, top from its rtl

Every macro line reads ``done`` and ``pass`` apart from the corrupted one.
The same build given the wrong expected macro (``+corrupt_macro=36`` for the
reprojection macro) fails, and without the top's netlist the default form
stops at once:

.. code-block:: text

   BENCH FAIL: BIST fail flags 0x02000000000, expected macro 36 alone (test bist_fault, clk cycle 5663)
   bist_gates: build/taa_top/final.v is missing (BIST_TOP=rtl runs the partitions' netlists under the top's RTL)

The top's own BIST sequencer, flag registers and APB registers ran as RTL,
so this run says nothing of the top's netlist. The passing run ``bist``
(5,202 cycles) was not run on the netlists.

The partitions' views for the top are written by the same script, which now
takes its clocks from ``flow/sdc/views.sdc`` instead of a command of its own.
On the reference slice database the script of 9d38008 and the present one
write byte-identical slow-corner Liberty and LEF files. The flow's view
stamp now holds the constraint file as well, so the views are written once
more after this change, with the same content.
