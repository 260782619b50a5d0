.. ===========================================================================
.. check_floorplan_fault.rst : floorplan checker on damaged top databases
.. ===========================================================================

=====================================
Floorplan checker on a damaged layout
=====================================

1 Run
=====

The checker was run on the top's placed database and on two copies of it,
each damaged in one way before the check. In the first copy slice 2 was
placed again at its own location in R180, so that its outline is unchanged
and only its orientation differs from the other slices. In the second copy
reprojection was turned to R90 at its own origin.

.. code-block:: text

   TAA_LEVEL=taa_top TAA_ODB=DAMAGED.odb openroad -exit scripts/check_floorplan.tcl

2 Results
=========

The checker failed both copies and exited with status 1. The lines it
printed for the two copies follow.

.. code-block:: text

   FAIL  macro_orient     slices not four in one orientation: R0 R0 R180 R0
   check_floorplan taa_top: 1 item(s) failed

   FAIL  macro_keepout    7068 cells within 2.0 um of a macro: {_27362_ (u_reproj)} ...
   FAIL  compositor       13773 instances in the quarter (92.352 146.304) to (890.304 292.608): ...
   FAIL  macro_orient     turned or unplaced: {u_reproj R90}
   check_floorplan taa_top: 3 item(s) failed

The table below compares the items on the three databases.

==================  ============  ==============  ==================
Item                As placed     Slice 2 R180    Reprojection R90
==================  ============  ==============  ==================
macro_keepout       PASS          PASS            FAIL
compositor          PASS          PASS            FAIL
pin_sides           PASS          PASS            PASS
macro_orient        PASS          FAIL            FAIL
channels            PASS          PASS            PASS
routing_layers      PASS          PASS            PASS
exit status         0             1               1
==================  ============  ==============  ==================

The turned reprojection also moves the compositor corner, which the checker
takes from reprojection's southeast corner, so the compositor item reports
the cells of the old top region as inside the quarter. The channel item
still passes because the turned outline stays above the slice row.

3 Not covered
=============

Utilization has no target at the top, and the top has no scan chains yet,
so both items print N/A here. Both partitions fail utilization on their own
current databases (44.8% against 52 +-3), which needs no planted fault.
