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
floorplan places at most 200 um of route between the two flops (section
5.1). The time outside the partition is estimated at the slow corner as
follows.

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

The die is 813.888 x 304.896 um on the partitions' current outlines
(slice 187.056 x 128.52 um, reprojection 381.888 x 90.72 um). Its
northeast quarter, from (406.848, 152.448) to the die corner, is the
display compositor's and is blocked for placement and on every routing
layer. The four slices stand in one row 12.096 um above the south edge, all
in R0, with channels of 11.856 um between them and an 11.832 um row channel
above them. The lanes enter on the south edge below their slices, and AXI,
APB, clocks, resets and test control on the west edge within the northwest
quarter.

Reprojection stands 49.728 um above the row channel, at (24.96, 202.176),
which leaves a top strip of 49.728 um between the two and a north strip of
12.0 um above it. The top's own logic lies in the top strip, the 24.96 um
west strip, the 12.096 um south strip, which holds the lane splitters and
the stages bound west, and the parts of the row channel that have rows.
Reprojection's command and depth-motion pins face the top strip. With
reprojection at the notch corner instead, the top's logic was left in a
strip north of it, reachable from the slice row only over reprojection on
M7 and through the west strip, and global routing did not converge.

The die's width follows from reprojection and the west strip, which is
wider than the slice row needs, so the slice row is centred with 15 um at
each end. Its height is twice the south strip, a slice and the row channel,
since the compositor's quarter is the northeast quarter of the bounding
box. The south strip was widened from 6.144 um to 12.096 um so that it
carries the traffic of section 3.1, and the die grew by 11.904 um with it.
The die has no area limit.

The figures that the floorplan scripts take are listed below. Coordinates
are in um from the die origin, and every partition origin lies on the
0.192 um block grid.

=================================  ==========================================
Setting                            Value
=================================  ==========================================
Die                                813.888 x 304.896
South strip, slice row origin y    12.0, placed at 12.096
Slice origins                      x 14.976, 213.888, 412.8, 611.712
Slice and row channels             12.0, placed at 11.856 and 11.832
Compositor quarter                 (406.848, 152.448) to (813.888, 304.896)
Top strip, below reprojection      49.728, reprojection at (24.96, 202.176)
West strip                         25.0, placed at 24.96
North strip                        12.0 (die height less reprojection's top)
Row channel without rows           (406.848, 140.616) to (460.0, 152.448)
West pins, south to north          AXI R, AR, B, W, AW, clocks and resets,
                                   APB, test, from y 154.448 to 302.896
=================================  ==========================================

The row channel has no rows from the compositor corner to x 460.0, where
slice 2's command pins end and the buses of slices 2 and 3 turn west, since
a cell's own wiring takes M2 tracks of that traffic. East of it the row
channel has rows for the stages of section 5, and slice 2's clock pin
(x 471.85) gets its driver beside it. The west pins are spread at
0.161 um, and AXI R comes first so that its register stands beside the
fill engine.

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

The north pins of slices 2 and 3 (229 each) would all take the row channel
west past the compositor corner, 458 nets on 509 tracks. Two groups
leave the other way, down over their own slice on M7 to the south strip and
west along it: the test pins of slices 2 and 3 (28 each), which are not
timed in func and bist and shift at 5 ns, and slice 3's result, stall and
BIST pins (46), whose destinations lie at the west end of the top strip and
whose credit and flag loops are not bound to a latency (section 5.4). They
climb back north over slice 0 or through the channel between slices 0 and
1. The lanes' depth and motion words run west along the south strip and
climb over slice 1 to reprojection's pins, and the lanes' control comes
down over slice 1 or the channel between slices 1 and 2.

The tracks and the nets that cross each boundary are listed below. Each
count is taken at the narrowest cross-section of the boundary and holds the
partitions' pins that pass it, the top's links and the clock, reset and
scan nets of the cells beyond it. Where a group may take either of two
ways, both boundaries count it.

==========================================  ========  =====  ======  =====  =====
Boundary, where counted                     Width um  Dir.   Tracks  Nets   Use
==========================================  ========  =====  ======  =====  =====
Row channel, at the compositor corner       11.832    hor.   509     361    71%
Row channel, at slice 2's stages (x 490)    11.832    hor.   509     236    46%
Row channel, over slice 3's west end        11.832    hor.   509     158    31%
Channel between slices 0 and 1              11.856    vert.  557     114    20%
Channel between slices 1 and 2              11.856    vert.  557     216    39%
Channel between slices 2 and 3              11.856    vert.  557     4      1%
South strip, under slice 1's west end       12.096    hor.   520     94     18%
South strip, under slice 2's west end       12.096    hor.   520     284    55%
South strip, under slice 3's west end       12.096    hor.   520     165    32%
Top strip, between result and fill (x 140)  49.728    hor.   2,138   666    31%
West strip, beside reprojection             24.96     vert.  1,173   580    49%
North strip, above reprojection             12.0      hor.   516     48     9%
Over slice 1, M7 only                       187.056   vert.  1,964   281    14%
Over slice 0, M7 only                       187.056   vert.  1,964   157    8%
==========================================  ========  =====  ======  =====  =====

The corner carries 201 nets of slice 2 (all its north pins but the test
pins), 155 of slice 3 (commands, configuration, frame start, reset, clock
and fill) and 5 of the stages east of it. The south strip under slice 2's
west end carries the depth and motion words of lanes 2 and 3 (134), their
control (44), the groups of slices 2 and 3 bound west (102) and 4 clock and
scan nets. The west strip takes the 626 west pins at or above
reprojection's south edge, less reprojection's 46 scan pins, which leave
east along the north strip. The counts are taken from the pin tables of
the earlier finished databases (run pins-1) and the routes of section 5.3.
No global routing has been run on this floorplan.

3.2 Regions
-----------

The top's modules are held in regions during placement, so that the hops
of section 5 have the lengths counted there. The regions are listed below.

========================================  =========================================
Region, box in um                         Contents
========================================  =========================================
(24.96, 152.448) to (140.0, 202.176)      result writer (``u_result``)
(140.0, 152.448) to (290.0, 202.176)      fill engine (``u_fill``)
(290.0, 152.448) to (400.944, 202.176)    frame gate, configuration, reset,
                                          BIST sequencer, status and APB
                                          register file (the control region)
(0.54, 152.448) to (24.96, 259.0)         AXI pin registers beside their pins,
                                          and their reset synchronizer
(0.54, 259.0) to (24.96, 274.0)           APB pin registers
(x0 + 2, 0.54) to (x0 + 100, 12.096)      lane N, under slice N's colour pins
                                          (x0 the slice's origin)
========================================  =========================================

The stages of section 5 stand in boxes of 20 um along the strip or channel
named in the hop table, centred at the points given there, each in its own
box. No stage stands in a partition's halo or in the row channel between
the compositor corner and x 460.0.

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

5 Top crossings
===============

Every signal between two regions of the top, or between the top and a
partition, crosses as a register, a wire and a register. The number of
registers on a route follows from its length and the stage spacing of
section 5.1, and the regions and points are those of section 3.

5.1 Stage spacing
-----------------

The spacing is derived from a hop measured in an earlier run and quoted
from the closure review (finding C5). No new run was made for it. In flat
timing on top-route-1 (func, slow corner, parasitics extracted from the
routed top and from slice-route-3), slice 3's ``bist_fail[2]`` port
register reached the top's ``slice_fail[29]`` over 366 um of route on the
top's signal layers (M2 to M7) and missed by 100.5 ps. It therefore took
455.5 ps outside the slice against the 355 ps of section 1. The review put
the length that fits 355 ps at about 253 um, so a hop takes about 130 ps
plus 0.89 ps per um of route. The 130 ps hold the launching register's
clock-to-output, the capturing register's setup and the 60 ps clock
allowance of section 1, so about 70 ps without that allowance.

The budget of a hop between two top registers at the slow corner is listed
below. Each stage register is held within 44.4 ps of the mean clock
arrival like a port register, and two of them may stand at opposite edges
of that window.

=========================================  ==========
Item                                       ps
=========================================  ==========
Period                                     888.0
Setup uncertainty                          -25.0
Clock skew, both ends at the window edge   -88.8
Left for the data path                     774.2
Same, after 5% OCV on the data path        737.3
Clock-to-output and setup                  -70.0
One hold buffer (HB4xp67, record 7.3)      -121.0
Left for route at 0.89 ps per um           546.3
=========================================  ==========

That is about 610 um of route. The top's global routes run well behind
this figure. At top-grt-10 lane 3's row-limit copy, a register-to-register
wire of up to about 600 um with four loads, missed by 303.3 ps, so it took
about 1,150 ps (record 7.5). Detours round the partitions, repair buffers
and loads that share a net account for the difference. A hop between two
top registers is therefore held to at most 300 um of Manhattan distance,
about half the length that the measured rate allows.

A hop with a partition's port register at one end keeps the 355 ps of
section 1, which the measured path fits at about 253 um. Such a hop is
held to at most 200 um of Manhattan distance, the length that section 1
assumes, which leaves about 50 um for detours.

At the fast corner a 61 um hop gives about 50 ps (closure review, finding
C4), while two registers at opposite edges of the window need about 97 ps
with the hold time. Two consecutive stages that hang on different clock
groups therefore stand at least 120 um apart, or the hop takes its hold
buffers beside the receiving register, where they drive nothing else.
Record 7.3 showed a shared hold buffer (121 ps on ``axi_awready``'s path)
delaying a setup path that shared its net.

5.2 Crossing rules
------------------

The crossings follow six rules.

1. A crossing wire starts at a register's output and ends at a register's
   D input, with no gate between them. The sending register may also feed
   logic beside it. Credits, offers and flags are therefore registered on
   arrival and used a cycle later.
2. A broadcast (frame start, configuration, row limits, resets, BIST start)
   gets one register for each destination at its source, followed by that
   destination's own chain of stages. Synthesis keeps the copies apart.
3. Frame start reaches every lane, slice, the fill engine and the result
   writer on the third edge after ``frame_go``, through a register at the
   source, one stage and the destination's own register. A destination
   whose route needs no stage gets its stage beside it. The configuration
   copies are loaded from the waiting set at ``frame_go`` and reach every
   destination by the same edge, at most one stage out.
4. Resets reach every region on the third edge after the core
   synchronizer, through a register at the source, one stage and the
   region's reset register beside its loads. Each lane's pins and the AXI
   pins have a reset synchronizer of their own, taken from ``rst_n``, whose
   output holds their ready and valid registers low from the third edge of
   a core reset until the region's own reset has been released.
5. Every AXI and APB input is registered at its pin and every output
   leaves from a register at its pin, so no ready or valid reaches logic
   in the cycle it arrives. A pin's ready reaches only the enables of the
   registers beside it and a registered acceptance flag.
6. Stages carry no reset. A core reset lasts at least 16 cycles and holds
   both ends of every link in reset, which empties every stage.

Every stage is an instance of one module, ``taa_top_hop``, which holds a
number of forward bits and a number of backward bits. Its instances are
named ``u_hop_<route>_<n>``, with the route names of section 5.3 and n
counting from 1 at the end where the forward bits start. The register at
the source of a broadcast is ``u_hop_<route>_0``. The flow holds each
stage in its box by this name.

5.3 Hops
--------

Every route of the top is listed below with its end points, the points of
its stages and its length. Points are in um from the die origin, at the
partition's pin group or the register that drives or takes the route. The
length runs through the stages, each hop as the Manhattan distance between
two points, and the stage count leaves out both ends. Pin positions come
from the pin tables of the earlier finished databases (run pins-1), whose
reprojection was 6 um wider, so the figures can move by a few um once the
tables are written again. Every hop between top registers is at most 300
um, every hop to a partition pin at most 200 um.

============  ====================  =====================  ========================  ============================  ===========  ======
Route         Forward, backward     From                   To                        Stage points                  um           Stages
============  ====================  =====================  ========================  ============================  ===========  ======
cmd0          command, credit       reproj (91, 202)       slice 0 (46, 141)         (68, 160)                     107          1
cmd1          command, credit       reproj (188, 202)      slice 1 (245, 141)        (215, 160)                    119          1
cmd2          command, credit       reproj (284, 202)      slice 2 (444, 141)        (370, 160)                    221          1
cmd3          command, credit       reproj (380, 202)      slice 3 (643, 141)        (490, 147)                    324          1
fill0         fill word, credit     fill (150, 160)        slice 0 (145, 141)        \-                            25           0
fill1         fill word, credit     fill (285, 160)        slice 1 (343, 141)        \-                            78           0
fill2         fill word, credit     fill (285, 160)        slice 2 (542, 141)        (400, 150)                    277          1
fill3         fill word, credit     fill (285, 160)        slice 3 (741, 141)        (560, 147)                    476          1
result0       result, credit        slice 0 (82, 141)      result (135, 160)         \-                            73           0
result1       result, credit        slice 1 (281, 141)     result (135, 160)         \-                            165          0
result2       result, credit        slice 2 (480, 141)     result (135, 160)         (400, 150)                    364          1
result3       result, credit        slice 3 (679, 141)     result (135, 160)         (679, 6), (400, 6), (170, 6)  832          3
dm0           depth-motion, credit  lane 0 (62, 6)         reproj (62, 202)          (62, 150)                     197          1
dm1           depth-motion, credit  lane 1 (261, 6)        reproj (158, 202)         (230, 150)                    299          1
dm2           depth-motion, credit  lane 2 (460, 6)        reproj (255, 202)         (330, 150)                    402          1
dm3           depth-motion, credit  lane 3 (659, 6)        reproj (351, 202)         (400, 6), (370, 150)          504          2
col0 to col3  colour, credit        lane N (x0 + 47, 6)    slice N (x0 + 47, 12)     \-                            about 10     0
lane0         control, offer        control (300, 155)     lane 0 (62, 6)            (208, 100)                    387          1
lane1         control, offer        control (350, 155)     lane 1 (261, 6)           beside lane 1                 238          1
lane2         control, offer        control (400, 155)     lane 2 (460, 6)           beside lane 2                 209          1
lane3         control, offer        control (400, 155)     lane 3 (659, 6)           (480, 6)                      408          1
slice0        control, flags        control (300, 155)     slice 0 (65, 141)         (160, 150)                    249          1
slice1        control, flags        control (350, 155)     slice 1 (264, 141)        beside slice 1                100          1
slice2        control, flags        control (400, 155)     slice 2 (463, 141)        (470, 147)                    78           1
slice3        control               control (400, 155)     slice 3 (662, 141)        (520, 147)                    276          1
flags3        BIST start, flags     control (400, 155)     slice 3 (761, 141)        (450, 6), (740, 6)            695          2
reproj        control, BIST flags   control (350, 155)     reproj (143 to 243, 293)  (250, 298)                    355          1
fill          control               control (300, 160)     fill (215, 177)           beside the fill engine        102          1
result        control               control (300, 160)     result (82, 177)          beside the result writer      235          1
west          reset                 control (300, 175)     AXI pins (12, 228)        (160, 190)                    341          1
drained       drained               result (82, 177)       control (350, 177)        \-                            268          0
AXI R, AR, B  read, address         pins (12, 154 to 205)  fill (140 to 290)         \-                            294          0
AXI W, AW     write, address        result (82, 177)       pins (12, 205 to 259)     \-                            148          0
APB (pclk)    access, read data     pins (12, 266)         control (350, 177)        \-                            427          0
test          scan in, scan out     pins (0, 273 to 303)   slice 3 (776, 141)        \-                            about 1,190  0
============  ====================  =====================  ========================  ============================  ===========  ======

The lane routes carry frame start, discard, the row limit less one and the
reset to the lane, and the offer and its frame number back. The slice
routes carry frame start, alpha, height, rows, reset and BIST start to the
slice, and the stall and BIST flags back. Slice 3's BIST and stall pins
take ``flags3`` along the south strip, and its other control pins take
``slice3`` past the corner. The ``reproj`` route carries reprojection's
configuration, reset and BIST start, and its BIST flags back, over
reprojection on M7 to a stage in the north strip. The test pins of the
partitions are not timed in func and bist, and their longest route, to
slice 3 by the south strip, takes about 1.2 ns of the 5 ns shift period.
``test_mode`` and ``test_scan_en`` are constant in every sign-off mode and
are buffered only. APB runs on ``pclk`` (10 ns, 5 ns in shift) and needs
no stage.

The longest routes are slice 3's results (832 um, three stages along the
south strip), slice 3's BIST and stall flags (695 um, two), lane 3's
depth and motion words (504 um, two) and slice 3's fill words (476 um,
one). The command links keep one stage each, and their longest hops, 165
and 159 um on slice 3's, stay within the 200 um of a partition hop.

5.4 Credits
-----------

A credit count covers its link when it is at least the round trip, the
cycles from a send to the use of the credit that it returns. With both
ends registering their inputs, that is 2k + 4 cycles for k stages each
way, plus the time the receiver takes to free an entry. The counts are
the receivers' buffer depths, which the partitions fix, and are listed
below with their round trips (estimated, not simulated).

=====================  =======  ======  ===========  ==========================
Link                   Credits  Stages  Round trip   Rate the credits allow
=====================  =======  ======  ===========  ==========================
Command, every slice   8        1       6            one a cycle, as before
Colour, every lane     8        0       4            one a cycle, as before
Depth-motion, lane 0   8        1       about 10     below one a cycle in bursts
Depth-motion, lane 1   8        1       about 10     below one a cycle in bursts
Depth-motion, lane 2   12       1       about 10     one a cycle, as before
Depth-motion, lane 3   12       2       about 12     one a cycle
Fill, slices 0 and 1   4        0       4            one word a cycle
Fill, slices 2 and 3   4        1       6            0.67 words a cycle, as before
Result, slices 0, 1    16       0       5            one a cycle
Result, slice 2        16       1       7            one a cycle
Result, slice 3        16       3       11           one a cycle
=====================  =======  ======  ===========  ==========================

Reprojection's intake frees its entries a row-store word (four transfers)
at a time, which the depth-motion round trips include. A slice resolving
one eye-pixel a cycle needs 128 fill words for every 192 commands, 0.67
words a cycle, which the fill links of slices 2 and 3 give exactly, as they
did through their link stages before. The result credit goes back only
once the pack register that the slice's next result will fill is free, so
the count stays correct for any stage count. No count changes, since the
partitions' buffers do not.

5.5 Latency and rates
---------------------

The command link keeps its one stage, so the latency from reprojection's
command register to the blend stays at 11 cycles (specification, section
6). The other changes of latency are listed below, against the design
before this floorplan.

=====================================  ==========  ==========
Path                                   Before      Now
=====================================  ==========  ==========
Frame start to each lane               1           3
Frame start to each slice's input      3           3
Frame start to fill and result         1           3
Reset to each module                   1           3
Depth-motion, lanes 0 and 1            0 stages    1 stage
Depth-motion, lane 3                   1 stage     2 stages
Fill, slices 0 and 1                   1 stage     none
Result, slices 0 and 1                 1 stage     none
Result, slice 3                        1 stage     3 stages
Discarded offer ignored at the gate    3 cycles    6 cycles
BIST done flags ignored after start    7 cycles    11 cycles
=====================================  ==========  ==========

The effects on the testbench's figures are estimated as follows. None was
simulated.

- Resolve rate. Lanes 0 and 1 now pass a stage each way with 8 credits.
  When lanes 2 and 3 took the same change (record 6.7) the workload rate
  fell from 88% to 87%. Lane 3's longer loop stays within its 12 credits,
  the fill links of slices 2 and 3 keep their round trip, and those of
  slices 0 and 1 shorten. The workload rate is therefore expected at 87%
  to 89% (89% now) and the distant scene at 88% to 90% (90% now), against
  the 80% bar. The read data's register at the pins adds a cycle to a read
  latency of up to 200 cycles.
- Frame start. Each frame starts two cycles later after the gate's
  decision, a few cycles in the tens of thousands of a frame.
- BIST. The start reaches slice 3 three cycles later and its flags return
  one cycle later, so a run takes about 5,206 cycles (5,202 now) against
  30,000.
- Latency check. The command path is unchanged, and the check reads 11.
- Resets. Ports are still low from the third edge of a core reset, since
  their pin synchronizers do not wait for the reset chains.

5.6 Cost
--------

The copies, stages and pin registers add about 1,250 flops to the top's
own logic. The registers that they replace (the single active set, the
slice control copies, the link stages and far flag registers that no
route needs, and the reset flops) remove about 710. The net growth of about
530 flops is estimated from the widths above, not from synthesis. The size
check passed at 74a62b7 (``synth_cells`` 30,752, record 7.2) against 1.5
times the planned 20,000 cells, and the margin left is not known from the
records, so synthesis must confirm the size before any layout run. At about
11,870 flops the top's own 17 scan chains would hold about 698 flops each,
against 700.

5.7 Changes to the top's RTL
----------------------------

The crossings above call for the following changes in ``rtl/top``. The
partitions' RTL and ports do not change.

=========================  ==================================================
Module                     Change
=========================  ==================================================
``taa_top_hop``            New. A stage of forward and backward bits with no
                           reset, kept apart in synthesis. It replaces
                           ``taa_top_link``.
``taa_top``                Routes as in section 5.3, named by route and
                           stage. The command links become ``u_hop_cmdN_1``.
                           Fill stages only for slices 2 and 3, result stages
                           for slices 2 (one) and 3 (three), depth-motion
                           stages for every lane (two for lane 3). The far
                           flag registers, ``fill_credit_q`` and the slice
                           control copies go. The lanes' credit counts stay
                           8, 8, 12 and 12.
``taa_top_reset``          Core synchronizer in the control region, one kept
                           register for each route's reset, and a
                           synchronizer beside each lane's pins and the AXI
                           pins for the ready and valid registers there.
``taa_top_frame``          A start and a discard register for each lane and a
                           frame start register for each slice, the fill
                           engine and the result writer. A discarded lane's
                           offer is ignored for six cycles, and ``drained``
                           is registered on arrival and ignored for five
                           cycles after ``frame_go``.
``taa_top_config``         One active copy for each destination, loaded from
                           the waiting set at ``frame_go``, in place of the
                           single active set. Each lane's copy holds the row
                           limit less one.
``taa_top_lane``           The depth-motion credit registered on arrival.
                           Ready and the valid registers held by the pin
                           synchronizer. Start, discard and the row limit
                           stay registered in the lane as now.
``taa_top_fill``           The fill credit registered on arrival and spent a
                           cycle later. The read beat's valid registered at
                           the pins with the beat, and ready leaving room for
                           the beat held there. The read order's push
                           registered from ``axi_arready``, with ready rising
                           a cycle later (record 7.6). Frame start and
                           configuration from its own copies.
``taa_top_result``         Results of slices 0 and 1 straight into the input
                           register. AW and W registers at the pins, loaded
                           from the pack registers through a registered
                           select, with a second entry that holds only the
                           beat's pack position and address, since the pack
                           registers keep a beat until its write is
                           accepted. ``axi_bvalid`` registered at the pin.
``taa_top_bist``           Start through a register for each partition, and
                           11 settle cycles in place of 7.
``taa_top_apb``            Inputs registered at the pins and outputs leaving
                           from registers there. An access whose ``pready``
                           is on its way is not taken a second time.
``taa_top_slice_control``  Removed.
=========================  ==================================================

The unit benches of the APB register file and the fill engine drive those
modules' ports, so they follow the changes at their pins. The flow takes the
settings of section 3, the regions of section 3.2 and a box for each stage
by its instance name.
