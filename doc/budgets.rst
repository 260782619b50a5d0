.. ===========================================================================
.. budgets.rst : port budgets, outlines, top floorplan and clocking
.. ===========================================================================

===============================================
Batiste-TAA budgets, floorplan and clocking
===============================================

1 Port budgets
==============

Every port of ``taa_slice`` and ``taa_reproj`` is registered inside the
partition, and the top drives or captures it with a flop of its own. The top
floorplan places up to about 200 um of route between the two flops (slice 3
to the link stage midway to reprojection). The time outside the partition is
estimated at the slow corner as follows.

- The top register's clock-to-output is about 55 ps (SDFHx1, derated).
- 200 um of M6 or M7 at about 12 ohm and 0.17 fF per um is 2.4 kohm and
  35 fF. Its own Elmore delay is about 40 ps, and a BUFx4-size driver adds
  about 70 ps. With one repeater on the way the route takes about 190 ps.
- The top's clock may reach its register up to about 60 ps apart from the
  partition's registers.

This comes to about 305 ps, which is rounded up to 40% of the period for
inputs and outputs alike. The partition keeps the rest for its port buffer
and the register's setup or clock-to-output. The minimum external delay is
0, so hold is checked with the ports switching right at the mean clock
arrival. Each level holds its own port registers within 44.4 ps of its mean
(5% of the period), so each covers its own skew once, and flat timing
checks the two levels' port registers against each other. Drivers are
BUFx4_ASAP7_75t_R and loads are 10 fF, as at the top.

Delays count from the register nearest the mean arrival, which the SDC
finds when it is read (at_mean_arrival), so every stage that reads it after
the tree estimates the tree's wires first. Sign-off and the views' sessions
load one corner and take that corner's register. The flow's sessions load
the slow and fast corners together and take one register that is nearest
the mean at both, which on reprojection lay about 70 ps from the slow
corner's own choice (record 6.15). A port path's setup in the flow can then
read up to that much better than in sign-off.

The budget of each mode is given below. Delays count from the mean clock
arrival at the partition's registers.

=======  ========  ==============  ===============  ================
Mode     Period    Input delay     Output delay     Left inside
=======  ========  ==============  ===============  ================
func     888 ps    0 to 355 ps     0 to 355 ps      508 ps
bist     888 ps    0 to 355 ps     0 to 355 ps      508 ps
shift    5000 ps   0 to 2000 ps    0 to 2000 ps     2975 ps
=======  ========  ==============  ===============  ================

The time left inside is the period less the external delay and the 25 ps
setup uncertainty.

2 Outlines
==========

Each outline is sized so that the finished standard-cell area fills 52% of
the core less the macros. Taps, clock tree, repair and hold buffers count as
cells, fill and decap do not. The placed area of the first full placement is
the starting figure, and the clock tree with its hold buffers added 5% to it
in the first clock-tree run of the slice, so the placed level stands near
49.5% and the finished one near 52%.

The macro arrangement fixes the core height, and the logic channels between
the macros' pin edges take the remaining width. The slice has four macro
columns three macros tall (126 um) and two channels. Reprojection has eight
macros of 84 um side by side and four channels, with 16 rows above the
macros that join the channels. Its clock tree and hold buffers add about 14%
to the placed area, since its 15,088 flops sit behind 205 clock gates, so
it is placed near 44% to finish near 52%. The core height is rounded
up to whole rows of 0.27 um, and the channels are chosen so that the core
width is a whole number of 0.054 um sites. The die has a margin of 1.08 um
around the core, which keeps the edge rails inside it.

The figures of each level are listed below. The finished area is the placed
area with 5% (slice) or 14% (reprojection) added.

=========================  ==============  ==============
Figure                     taa_slice       taa_reproj
=========================  ==============  ==============
Synthesized cells          56,987          59,556
Flops                      8,531           15,088
Placed cell area           8,063 um2       10,100 um2
Finished area              8,466 um2       11,514 um2
Free area                  16,292 um2      22,929 um2
Macro area                 7,022 um2       11,236 um2
Core height                126.09 um       88.56 um
Core width                 184.90 um       385.78 um
Channel width              2 x 59.01 um    4 x 63.00 um
=========================  ==============  ==============

Macros are placed flush with the core edges and with each other, back to
back where two columns meet, so that no short row is left without a tap.
Rows are cut 2 um from every macro edge. The slice's right-eye columns hold
four banks in six slots, and the two free slots at their south end are logic
area that joins channel B.

3 Top floorplan
===============

The die is 813.888 x 292.992 um on the partitions' current outlines
(slice 187.056 x 128.52 um, reprojection 381.888 x 90.72 um). Its
northeast quarter, from (406.848, 146.496) to the die corner, is the
display compositor's and is blocked for placement and on every routing
layer. The four slices stand in one row 6.144 um above the south edge, all
in R0, with channels of 11.856 um between them and an 11.832 um row channel
above them. The lanes enter on the south edge below their slices, and AXI,
APB, clocks, resets and test control on the west edge within the northwest
quarter.

Reprojection fills the width of the northwest quarter less a 25 um west
strip, so it stands at the north edge, at (24.96, 196.224). The top's own
logic lies in the 49.7 um strip between reprojection and the row channel,
where the fill, result, command and lane buses meet, and in the west strip.
Reprojection's command and depth-motion pins face the top strip. With
reprojection at the notch corner instead, the top's logic was left in a
strip north of it, reachable from the slice row only over reprojection on
M7 and through the west strip, and global routing did not converge.

The die's width follows from reprojection and the west strip, which is
wider than the slice row needs, so the slice row is centred with 15 um at
each end.

3.1 Routing capacity
--------------------

Horizontal wires can run only in the strips and channels, since the
partitions' abstracts block M2 to M6 and M7, the one layer that crosses
them, runs north to south. The capacity of a channel is its width times the
tracks per micron of its layers, less the global router's adjustment and
the power straps. Horizontal, that is 25.9 tracks per um on M2 (0.60 left),
20.8 on M4 and 15.6 on M6 (0.80 each), less the M6 straps, about 43 per um.
Vertical, it is 27.8 on M3 (0.75), 20.8 on M5 (0.80) and 15.6 on M7 (0.90),
less the M5 and M7 straps, about 47 per um, and over a partition 10.5 per
um of M7 alone.

The tracks and the nets that cross each boundary are listed below. Each
count is taken at the narrowest cross-section of the boundary.

=====================================  ========  =====  ======  =====  =====
Boundary, where counted                Width um  Dir.   Tracks  Nets   Use
=====================================  ========  =====  ======  =====  =====
Row channel, at the compositor corner  11.832    hor.   509     458    90%
Row channel, over slice 3              11.832    hor.   509     229    45%
Channel between slices 1 and 2         11.856    vert.  557     174    31%
South strip, under slice 2's west end  6.144     hor.   264     174    66%
West strip, beside reprojection        25.0      vert.  1,175   614    52%
North strip, above reprojection        6.048     hor.   260     109    42%
Over a slice, M7 only                  187.056   vert.  1,964   134    7%
=====================================  ========  =====  ======  =====  =====

The other slice channels carry the lanes' control nets and the clock, well
under a tenth of their tracks.

The row channel at the compositor corner carries every net between slices
2 and 3 and the northwest quarter, the 229 signal pins on each slice's
north edge. Lanes 2 and 3 therefore send their depth and motion words
(2 x 67 nets) west along the south strip to a link stage in the channel
between slices 1 and 2, and from there up to reprojection, instead of
through the row channel, where they would take the corner to 116%. The
lanes' control nets from the top strip (40 in all) can take either way.
The row channel has no rows from the compositor corner to the east end of
slice 2's north pins, because a cell's own wiring takes M2 tracks of that
traffic. At 90% the corner leaves little for the top's own nets; the order
of the slices' north pins is the partition's and was not changed here.

The west strip takes the 614 west pins at or above reprojection's south
edge, one every 0.154 um, as they turn south to the top strip. At 10 um it
held about 470 tracks (131%), and the die was widened by 30 um for a 25 um
strip.

4 Clock distribution
====================

Each clock gets one tree from its port (``clk``, ``pclk``). The tree builder
balances the clock gates' pins against the registers with delay buffers at
the root of the register tree, but not the branch below each gate. The
macros' clock pins are hung on the nearest leaf buffer of the register tree.
Then every clock gate, and at the top every partition's clock pin, is moved
to the free tree net whose arrival lies earlier than the free registers'
median arrival by the delay below the pin. For a gate that delay is its own
branch, measured once the tree is built. For a partition it is the mean of
the minimum and maximum clock tree path of its slow view, 236 ps for the
slice and 400 ps for reprojection's final views. A gate looks for its tap
within 100 um.
A pin that still arrives early by more than 18 ps gets delay buffers
(BUFx4), one in each of up to five rounds.

The figures of the tree stage of each level are listed below (slow corner,
placement parasitics).

=========================  ==============  ==============  ==============
Figure                     taa_slice       taa_reproj      taa_top
=========================  ==============  ==============  ==============
Free registers             6,029           1,299           2,852
Median free arrival        316.3 ps        468.8 ps        906.5 ps
Pins moved                 22 of 45        168 of 205      115 of 168
Delay buffers added        6               60              40
Error at the pins (ps)     -15.9 to 23.4   -17.0 to 56.8   -17.8 to 68.9
Partition pins (ps)        \-              \-              -15.1 to 39.9
=========================  ==============  ==============  ==============

The top's register tree spans the slice row, the row channel and the strip
above it, so many of its branch points fall on the partitions and its
buffers are placed round them, up to 45 um from the registers that they
drive. Its leaves are therefore treated in four further steps
(``flow/scripts/clock_leaves.tcl``), in this order:

1. Every buffer that drives register clock pins only is moved to the centre
   of its pins, once after the tree is built and once more on the legal
   placement, where clock net repair has left long-wire buffers.
2. A leaf whose pins span more than 40 um (half the perimeter of their
   box) is cut across its longer side into parts of at most 24 um, and
   every part gets a BUFx4 at its centre.
3. A leaf of the register tree that arrives more than 15 ps after the free
   registers' median moves its driver to the tree net that meets the
   median, with 0.6 ps for each micron of wire to it.
4. A leaf that arrives more than 15 ps before that median gets a BUFx4
   ahead of its registers (one for each part of a spread leaf), one a
   round, in up to four rounds. The free leaves are trimmed before the taps,
   the gated ones after them and all of them again on the legal placement.

At the top the tree builder does not see the whole die. The core clock's
loads are first split by region (the top strip, the west and north strips
beside reprojection, the row channel east of the compositor corner, each
slice channel and each lane's strip), and each region's loads are put under a
root buffer at their centre (``flow/scripts/clock_trunk.tcl``). The roots
hang on a spine along the centre line of the row channel. Its root
(BUFx16f) stands at the middle mouth of the slice channels, the middle of
the slice row, and drives a BUFx16f node at every mouth, its own included,
so that the two outer nodes lie at equal wire from it (198.9 um on the
present floorplan) and every load is two stages below the spine's root.
Each group root hangs on the node nearest it. The nodes follow the slices'
positions, so a new outline moves them with it. The builder then builds
each region's tree and each gate's, so no tree spans a partition, and once
the trunk's long wires are buffered every region is padded with BUFx4
buffers to the latest one. A gate whose leaves
all arrive early after the taps is padded above its clock pin rather than
below, so that its branch stays short.

The trunk's nets, from the clock port's buffers through the spine to the
group roots, are marked as signal nets from the padding of the groups until the taps are done,
so that no gate, leaf or partition pin is tapped from them. A load hung on a
group's pads delays every register below them.

The fill engine's beat entries, the result writer's write registers and the
lanes' entries are gated in parts of 16 registers, and no gate takes its
enable from an input pin. A read beat is registered at the pins and enters
its entry a cycle later, and the write registers are clocked while a write
is armed, with the ready pins selecting the new or the held value. A gate of
at most 20 registers drives them through one BUFx4 for each part of at most
24 um, placed at the part's centre, instead of the builder's tree, whose root
buffer and clusters stood about 190 ps below a gate of 16 registers. The
builder is given those gates' nets and leaf nets as skip nets
(``set_cts_config -skip_nets``), since it follows every net below a listed
group through gates and buffers.

After the tree, each partition's clock pin is driven by a BUFx12 beside it
on a branch of its own from the spine or the trunk ahead of it, and BUFx4
pads ahead of the driver bring the pin to its target (``flow/scripts/top_clock_pins.tcl``). The driver takes
the nearest of those nets that is not late for it with 0.6 ps for each
micron of wire, and pads are added until the pin lies within half a pad's
delay, as measured on the pad added last, in up to 24 rounds. A pin tapped
from a tree net 120 to 190 um away had up to 270 ps of slew. A gate whose registers still arrive
more than 15 ps after the median then moves to the tree net within 300 um
that meets it, since the gates by the west pins found no early tap within
the taps' 100 um. Last, the driver of every register clock pin above 55 ps
at the slow corner in the placement estimate is sized up, since leaves that
met 60 ps there by less than a tenth missed it on the global routes.

The third and fourth steps serve the registers on port paths, which must
lie within 44.4 ps (5% of the period) of the mean arrival, and the first
two serve the clock pins' slew limit of 60 ps at the typical corner. How far
they reach is given in record 5.7 of the runs.

