.. ===========================================================================
.. own_checks_handoff.rst : SLVT share and BIST cells on finished levels
.. ===========================================================================

==============================================
Own checks on the finished levels: SLVT, BIST
==============================================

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
