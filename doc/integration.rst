.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

==========================
Batiste-TAA integration
==========================

1 Clocks and resets
===================

``clk`` and ``pclk`` are asynchronous to each other. Every crossing inside the
engine is synchronized, so the SoC needs no constraint between them beyond
the engine's own timing views.

``rst_n`` resets the core domain and is also the reset of both AXI ports. The
SoC must reset the interconnect port that the engine's AXI masters connect to
with the same signal. AXI requires that a master and its slave leave reset
together, because a burst cut short on one side would be completed against the
other's new state. With both in reset, no read data of an abandoned burst can
return to the engine after the reset.

``rst_n`` must stay low for at least 16 ``clk`` cycles, and ``presetn`` for at
least 4 ``pclk`` cycles. Both are synchronized inside the engine, so they may
be asserted and released at any time.

2 Render lanes
==============

Each lane carries one band of both eyes (specification 2.2). The renderer
must:

- send 16 halo columns on each side of the band, so 128 transfers a band row
- replicate the frame's edge column into halo columns outside the frame
- mark the first transfer of each frame with ``laneN_sof`` and give the frame
  number, counting modulo 4, in ``laneN_frame`` on that transfer
- keep the four lanes within one frame of each other

The engine starts a frame on all lanes together. A lane that reaches the next
frame's sof early waits there with ``laneN_ready`` low, so lanes that run ahead
are held rather than dropped.

3 Memory
========

History and result buffers are images of R11G11B10 pixels, one per eye, with
one row pitch. Bases and pitch must be multiples of 64 bytes. Software swaps
the history and result bases between frames by writing the new set and
committing it; the set takes effect at the next frame start.

The engine reads in bursts of one or two beats and writes single beats, all
on one AXI ID. It never reads outside the frame.

4 Power grid
============

The top's power straps are on M8 and M9. The SoC feeds them from its bump
array. The engine's grid analysis models each bump as a power source on the M9
straps under a 16 um pad, at a pitch of about 40 um for each rail. Static IR
drop is shared between the levels as 2.2% for the top's grid and 0.8% inside
each partition.

5 Pins
======

Every signal pin of the partitions lies on M5, on the north or south edge
of the partition. The top places the slices with their colour pins facing
the lanes in the south and reprojection with its command and depth-motion
pins facing the top's logic strip below it (budgets, section 3). The
sides of the partitions are listed below.

============  ======  ======  ==============================================
Partition     South   North   South pins
============  ======  ======  ==============================================
taa_slice     67      229     ``col_*`` (colour interface)
taa_reproj    468     109     ``dmN_*`` and ``cmdN_*`` (lanes and commands)
============  ======  ======  ==============================================

The pin tables ``doc/pins/taa_slice.tsv`` and ``doc/pins/taa_reproj.tsv``
give, for every pin, its direction, side, order along the side, layer,
centre and size in um from the die origin. Order counts from the west end
of the north and south sides and from the south end of the west and east
sides. Supply pins are listed in the header with their shape count. The
tables are written by ``make pin-orders`` from each level's final
database, and the present ones come from the earlier finished databases
(slice-eco-1 and reproj-route-5, run pins-1). They are to be written again
from the final databases, and the top's table with them, since no finished
top database exists yet.

6 Test
======

The SoC's test controller drives ``test_mode``, ``test_scan_en`` and the 92
scan inputs and reads the 92 scan outputs, and it starts the memory BIST
over APB. The chains, the pins to hold and the BIST sequence are given in
Batiste-TAA scan and BIST, sections 3 to 6.
