.. ===========================================================================
.. runs.rst : table of runs and their records
.. ===========================================================================

==================
Batiste-TAA runs
==================

1 Table of runs
===============

Each run below decided something. Timing is at the slow corner (SS, 0.63 V,
100 C, 5% OCV) in func mode at 888 ps, before any clock tree. Routing, DRC
and hold have not been reached by any run, so those columns stay empty.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (cells, um2)
   * - bench-1
     - eebe936
     - RTL testbench
     - \-
     - \-
     - \-
     - \-
     - \-
     - rate 68%, 3 runs failed
   * - bench-2
     - 16ff935
     - RTL testbench
     - \-
     - \-
     - \-
     - \-
     - \-
     - 11 of 11 runs pass, rate 92%
   * - slice-place-1
     - e080701
     - placement
     - 0.0
     - 0.0
     - not run
     - not run
     - not run
     - 63,646 cells, 8,502 um2, 44.6%
   * - slice-place-2
     - e080701
     - placement
     - 0.0
     - 0.0
     - not run
     - not run
     - not run
     - 59,238 cells, 8,070 um2, 45.3%
   * - reproj-place-1
     - e080701
     - placement
     - -18.3
     - -24.2
     - not run
     - not run
     - not run
     - 77,214 cells, 11,453 um2, 44.8%
   * - reproj-place-2
     - e080701
     - placement
     - 0.0
     - 0.0
     - not run
     - not run
     - not run
     - 66,328 cells, 10,427 um2, 47.2%
   * - slice-place-3
     - fcea494
     - placement
     - +59.1
     - 0.0
     - not run
     - not run
     - not run
     - 45.3%, 24.0% SLVT
   * - reproj-place-3
     - fcea494
     - placement
     - -3.1
     - -12.6
     - not run
     - not run
     - not run
     - 47.3%, 20.4% SLVT
   * - top-place-1
     - 2252d17
     - placement
     - -186.3
     - -1761.1
     - not run
     - not run
     - not run
     - 42,438 own cells, 5,164 um2
   * - top-place-2
     - dd03285
     - placement
     - -73.1
     - -376.5
     - not run
     - not run
     - not run
     - 41,042 own cells, 5,659 um2

2 Records
=========

2.1 bench-1: resolve rate
-------------------------

The first integrated testbench run resolved every case correctly but gave a
rate of 68% in the workload and distant runs. Counting cycles inside slice 0
showed that commands waited for result-queue space in about a third of the
steady-state cycles, while fill stalls were five cycles in a frame.

.. code-block:: text

   PROBE cyc 6000 go 2720 nocmd 716 rows 1292 rec 158 space 1272
   FIGURE resolve_rate_pct 68
   FIGURE fill_stall_cycles 5

The top's result writer used its 16 result entries as the pack registers of
one write beat pair, so a credit could return only after both beats had left
over AXI. The writer now holds two groups of 16 for each slice while the
credit stays at 16. The same run then gave 92%. The APB and both-reset runs
also failed in bench-1, because the first APB access after an APB reset got
no ``apb_pready``. The register file now answers in the first cycle after the
reset ends.

==================  ========  ========
Figure              bench-1   bench-2
==================  ========  ========
resolve_rate_pct    68        92
runs passing        8 of 11   11 of 11
==================  ========  ========

2.2 top-place-1: cross-die loops
--------------------------------

The top placed with the partitions' placed views at -186.3 ps. The worst path
ran from a lane splitter's entry count through the frame gate's start and
discard logic back into the same lane, across up to 600 um for lanes 2 and 3.
The fill bus from the fill engine to slice 3 missed by 84 ps on its own. The
frame gate now registers its decisions and every fill bus has one link stage,
the same on all four. Placed again with that RTL (top-place-2), the top
misses by 73.1 ps. The worst paths now run inside the fill engine, from the
word select of slice 3's beat buffer into the fill output register, and from
the lane count into the lane buffer.

.. code-block:: text

   u_fill.fill_data[209]$_DFF_P_/D   813.84  886.94  -73.10 (VIOLATED)
   u_result.u_write_gate.u_icg/ENA   807.80  843.30  -35.51 (VIOLATED)
   u_lane0.count[1]$_SDFF_PP0_/D     855.44  889.23  -33.79 (VIOLATED)

==============  ============  ============
Figure          top-place-1   top-place-2
==============  ============  ============
WNS (ps)        -186.3        -73.1
TNS (ps)        -1761.1       -376.5
==============  ============  ============

2.3 Partition placements
------------------------

Both partitions place within the -44 ps bar at the slow corner (slice
+59.1 ps, reprojection -3.1 ps in the third runs, after setup repair, tie
splitting and buffering of the collar select and scan enable, whose case
analysis had hidden 1,200 ps of slew on the collar select). Their
utilization is 45% to 47% against the specification's 52%, and their cell
counts are about three times the plan's estimates, because the slice's colour
window and reprojection's row windows are register-heavy. Reprojection's
synthesized netlist (62,929 cells) is above the size bar of 57,000, which an
ABC-mapped synthesis (61,629) does not cure.
