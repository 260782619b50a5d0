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

1.1 AXI ready inputs
--------------------

The top's AXI inputs arrive 450 ps after the mean clock arrival, so a ready
input has 413 ps from its pin to the clock edge of the register that takes
it, about 390 ps before the 5% late derate. The input delay is referenced to
a register at the mean, whose clock path shares only the trunk with that of
the register taking the input, so the derates on the two branches take a
further 60 to 80 ps at the slow corner.

``axi_awready`` and ``axi_wready`` therefore decide only whether the write
on the pins is taken. Two output slots of address and data stand between
the writer's queue and the pins, which show one slot through a select. A
slot is filled from registered state alone, the cycle after the other slot
was taken at the latest, so a write can still leave in every cycle. The
ready inputs reach the 21 registers below and no address or data register.
All of them stand in the W and AW pin boxes (section 3.2).

==============================  ==================================  ==========
Group                           Registers                           Registers
==============================  ==================================  ==========
Valid flags                     ``axi_awvalid``, ``axi_wvalid``     2
Slot count                      ``slot_count``                      2
Shown slot, one copy a part     ``address_show``,                   17
                                ``g_write_part[N].show``
==============================  ==================================  ==========

The longest path runs from a ready pin to a copy of the shown slot at the
far end of the W box. Its stages are estimated below at the slow corner with
the late derate, and are to be replaced by the path measured on the global
routes.

======================================================  ===============  ==========
Stage                                                   Cell             ps (est.)
======================================================  ===============  ==========
Port and pin wire                                       \-               3
Input buffer                                            BUFx4f           20
Taken flag, two gates                                   AO/OA21          50
Taken net to 21 registers over the boxes, about 55 um   BUFx4f, two      70
Next state                                              XOR2 or AO21     30
Setup                                                   SDFHx1           25
Total                                                                    198
Available, less the derates of the unshared branches                     330
======================================================  ===============  ==========

The address and data leave from a slot register through the select, whose
copy of the shown slot drives the 16 selects of its part. That path starts
at the clock edge and has the same 413 ps less the output delay's reference
derates.

The earlier writers selected the held or the new value at every address and
data register from a load formed from the ready pins, first through one
shared tree and then through ten load copies. On the global routes their
worst paths missed by 269.7 ps (top-grt-20) and 522.6 ps (top-grt-22,
record 11.2 of the runs), both through hold cells that the ready inputs'
zero minimum delay needed for late-clocked registers on the same nets.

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
the stages bound west, the north strip, which holds the stage of the
``reproj`` route, and the parts of the row channel that have rows.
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
BIST pins (46), whose destinations lie in the result writer at the west end
of the top strip and in the control region, and whose credit and flag loops
are not bound to a latency (section 5.4). They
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
South strip, at the channel's foot (x 435)  12.096    hor.   520     303    58%
South strip, under slice 3's west end       12.096    hor.   520     165    32%
Top strip, between result and fill (x 140)  49.728    hor.   2,138   666    31%
West strip, beside reprojection             24.96     vert.  1,173   580    49%
North strip, above reprojection (x 200)     12.0      hor.   516     97     19%
Over slice 1, M7 only                       187.056   vert.  1,964   281    14%
Over slice 0, M7 only                       187.056   vert.  1,964   157    8%
==========================================  ========  =====  ======  =====  =====

The strip is counted a second time just east of the foot of the channel
between slices 1 and 2, where lane 2's own depth and motion words join
the strip's westbound traffic before both climb the channel or cross
slice 1. At x 435 it carries lane 3's words to their first stage and on
from it (67), lane 2's words from the lane's pins to its entries (64), the
test pins of slices 2 and 3 (56), slice 3's results (35) and flags (24),
the control and row limits of lanes 2 and 3 coming down the channel (47)
and about 10 clock, reset and scan nets. The count holds only while lane
2's entries take one wire per bit from the pins. With all of entry 0 held
in one box at the foot, its inputs converged on the box from the lane's
whole width and the strip there overflowed (top-grt-13).

The corner carries 201 nets of slice 2 (all its north pins but the test
pins), 155 of slice 3 (commands, configuration, frame start, reset, clock
and fill) and 5 of the stages east of it. The south strip under slice 2's
west end carries the depth and motion words of lanes 2 and 3 (134), their
control (44), the groups of slices 2 and 3 bound west (102) and 4 clock and
scan nets. The west strip takes the 626 west pins at or above
reprojection's south edge, less reprojection's 46 scan pins, which leave
east along the north strip. At x 200 the north strip carries those 46 scan
nets and about 51 of the ``reproj`` route (configuration, reset, BIST start
and flags, with its stage's clock and scan). The counts are taken from the
pin tables of the earlier finished databases (run pins-1) and the routes of
section 5.3. No global routing has been run on this floorplan.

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
(0.54, 152.448) to (24.96, 160.0)         AXI R valid and ready registers
(0.54, 152.448) to (24.96, 197.0)         AXI R data registers and the read
                                          beat entries
(0.54, 195.0) to (24.96, 206.0)           AXI AR registers and the read
                                          order's push flag
(0.54, 203.0) to (24.96, 252.0)           AXI W and B registers, the data
                                          slots with their copies of the shown
                                          slot and the AXI reset synchronizer
(0.54, 246.0) to (24.96, 259.0)           AXI AW registers, the address slots,
                                          the slot count and the fill flags
                                          (``fill_slot``, ``loaded``,
                                          ``queue_read``, ``write_armed``)
(0.54, 259.0) to (24.96, 274.0)           APB pin registers and the interrupt
(x0 + 2, 0.54) to (x0 + 100, 12.096)      lane N, under slice N's colour pins
                                          (x0 the slice's origin)
========================================  =========================================

The stages of section 5 stand in boxes of 20 um along the strip or channel
named in the hop table, centred at the points given there, each in its own
box. The stages of fill3, dm2, dm3 and result3 stand in boxes of their own
size (see below). No stage stands in a partition's halo or in the row channel between
the compositor corner and x 460.0.

A region is 110 to 150 um wide, so a register at the far side of its
region would add up to that much to a hop. The registers at the ends of the
routes are therefore boxed as well, each group in a box of 20 um centred
at its point or in the box given, by the names below. The hops of section 5.3 are measured
between these points.

=======================================================  ==================  ================================
Registers                                                Box or point (um)   Route
=======================================================  ==================  ================================
``u_fill.g_send[0].send_*``, ``credit_arrived``          (150, 160)          fill0
``u_fill.g_send[1].send_*``, ``credit_arrived``          (285, 160)          fill1
``u_fill.g_send[2].send_*``, ``credit_arrived``          (285, 160)          fill2
``u_fill.g_send[3].send_*``, ``credit_arrived``          (283, 143) to       fill3
                                                         (290, 150)
``u_result.g_input[N].arrived_*``                        (135, 160)          result0 to result3
``u_result.g_slice[N].credit_sent``                      (135, 160)          result0 to result3
``u_result.drained``                                     (135, 177)          drained
``u_frame.drained_arrived``                              (295, 177)          drained
``u_fill.g_buffer[*].g_entry[*]`` (read beat entries)    (140, 152.448) to   AXI R
                                                         (215, 202.176)
Lane 2's entry fields 2, 3, 6 and 7, ``dm_valid``,       (415, 0) to         dm2
``dm_sof``, ``dm_credit_arrived``                        (448, 12)
Lane 3's entry fields 2, 3, 6 and 7, ``dm_valid``,       (630, 0) to         dm3
``dm_sof``, ``dm_credit_arrived``                        (650, 12)
``u_laneN.dm_credit_arrived`` (lanes 0 and 1),           lane N's point      dmN, laneN
``start_q``, ``reset_q``, ``rows_m1`` (lanes 0, 2
and 3), ``discard_q``, ``offer`` and entry field 8
(lane 0)
Row limit copies of lanes 2 and 3, their offer           (403, 124) to       lane2, lane3
arrivals                                                 (410.7, 142.616)
Offer arrivals of lanes 0 and 1                          (315, 142.616) to   lane0, lane1
                                                         (335, 150)
``u_config.reproj_word``,                                (330, 175)          reproj
``u_bist.reproj_fail_arrived``
``u_bist.*_arrived``                                     (375, 155)          sliceN, flags3
=======================================================  ==================  ================================

The stage of fill3 stands in (565, 142.616) to (575, 147.5). Its first hop
may reach 300 um (section 5.1) and its second 200 um to slice 3's
fill pins, which leaves about 6 um between the two. Both boxes therefore
lie low in the row channel and are at most 10 um wide. A lane's entry
fields 2, 3, 6 and 7 hold the depth and motion halves of both entries. They
stand together, so that each bit takes one wire from the lane's pin along
the strip, while the colour halves stay with the lane under the colour
pins. Dm2's stage stands in (350, 142.616) to (368, 150), within 250 um
of lane 2's entries and 200 um of reprojection's pins, and dm3's in
(450, 0) to (466, 12) and (372, 142.616) to (392, 152.448), east of lane
2's entries. The stages of result3 stand in boxes 10 um wide, (628, 0) to
(638, 12), (398, 0) to (408, 12) and (170, 0) to (180, 12), since their
hops along the strip come within 15 um of the limit.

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
root buffer at their centre (``flow/scripts/clock_trunk.tcl``). The top
strip holds most of them and is cut by x into parts of about 250 loads, so
that the builder gives its parts trees about as deep as a lane strip's.

The roots hang on a trunk that is balanced by construction. A BUFx16f root
stands beside the clock port, so that the port's driving cell sees a few um
of wire, and a feed of BUFx16f cells in equal steps of at most 100 um runs
south along the west strip, east through the top strip just south of
reprojection and south again to the centre of the slices' clock pins in the
row channel. From there an H-tree of two levels branches both ways along
the channel's centre line, by the slices' pin pitch (198.9 um) with a cell
halfway and then by half of it, so that its four ends stand over the four
slices' clock pins. Every end is three BUFx16f cells and 298.4 um of wire
below the centre. The feed and the H-tree are common to every load and carry
a non-default rule of twice the width and spacing on M4 to M7, which only
these nets take into global routing. Each group root hangs on the end
nearest it, and no group is padded against another. The builder then builds
each region's tree and each gate's, so no tree spans a partition, and the
leaves are trimmed to the free registers' median as above. A gate whose
leaves all arrive early after the taps is padded above its clock pin rather
than below, so that its branch stays short.

The trunk's nets, from the root beside the clock port down to the group
roots, are marked as signal nets from the tree until the taps are done, so
that no gate or leaf is tapped from them. A load hung on a group's drop
delays every register below it.

The fill engine's beat entries, the result writer's output slots and the
lanes' entries are gated in parts of 16 registers, and no gate takes its
enable from an input pin. A read beat is registered at the pins and enters
its entry a cycle later, and an output slot is clocked when it is filled
from the writer's queue. A gate of
at most 20 registers drives them through one BUFx4 for each part of at most
24 um, placed at the part's centre, instead of the builder's tree, whose root
buffer and clusters stood about 190 ps below a gate of 16 registers. The
builder is given those gates' nets and leaf nets as skip nets
(``set_cts_config -skip_nets``), since it follows every net below a listed
group through gates and buffers.

After the tree, a gate whose registers still arrive more than 15 ps after
the top's mean register arrival moves to the tree net within 300 um that
meets it, since the gates by the west pins found no early tap within the
taps' 100 um. The tree stage trims the leaves to the free registers'
median, while the clock report and the port budgets take the mean over
every register, most of which lie behind gates. Every leaf that arrives
more than 15 ps before that mean therefore gets one more BUFx4 for each
part, or a pad above its gate if none of the gate's leaves is on time, in
up to three rounds. The driver of every register clock pin above 55 ps at
the slow corner in the placement estimate is then sized up, since leaves
that met 60 ps there by less than a tenth missed it on the global routes.

Last, each partition's clock pin gets a driver beside it
(``flow/scripts/top_clock_pins.tcl``), whose input takes the point of the
clock structure (the trunk, the groups' drops or their trees) that arrives
earlier than the mean by the insertion delay of the partition's own view
(section 4.1). A point more than 60 um away is reached through BUFx16f
repeaters at most 100 um apart, and every point is offered with one or two
more repeaters as well, since the feed's steps lie about 50 ps apart. The
twelve offers that a plain model ranks best are built and timed in turn,
the one with the fewest repeaters within 20 ps of the target is kept, and
the driver's size (BUFx8 to BUFx24) trims what is left, once for each pin
and once more when all are built. No pad stands between a pin and its
point, since pads scale with the cells while the trunk's wires do not.

The third and fourth steps serve the registers on port paths, which must
lie within 44.4 ps (5% of the period) of the mean arrival, and the first
two serve the clock pins' slew limit of 60 ps at the typical corner. How far
they reach is given in record 5.7 of the runs.

4.1 Insertion budget of the top
-------------------------------

The top's insertion delay is the mean clock arrival over the core clock's
registers, counted from the clock port, since the clock report and the
port budgets of section 1 take that mean. It is budgeted at 800 ps at the
slow corner. The trunk takes the first 490 ps to its four ends, and each
group's drop, root and tree with its leaves the remaining 310 ps. The
budget and the figures of top-cts-17 at the tree stage (placement
estimate) and of top-grt-15 on the global routes are listed below, at the
slow corner.

=======================================  ==========  ===========  ===========
Part (slow corner)                       Budget      top-cts-17   top-grt-15
=======================================  ==========  ===========  ===========
Clock port to the root's output          35          31.9         33.0
Feed to the centre's output, 5 BUFx16f   270         270.9        250.9
H-tree to its ends' outputs, 3 BUFx16f   185         186.3 to     166.9 to
                                                     187.5        169.4
Trunk, clock port to the ends            490         489.1 to     450.8 to
                                                     490.3        453.3
Drops, group roots, trees and leaves     310         300.1        316.0
Mean register arrival                    800         789.8        767.8
=======================================  ==========  ===========  ===========

The trunk's ends lay within 1.2 ps of each other at the tree stage and
within 2.5 ps on the global routes, and the mean stood at 621.6 and 526.0 ps
at the typical and fast corners on the placement estimate (591.8 and 492.9
ps on the global routes). The global routes take the feed and the H-tree at
their rule's double width, which the estimate does not, so the trunk comes
38 to 44 ps earlier there, and every load with it.

The partitions' clock pins are tapped from this budget. A partition's
registers meet the top's mean when its pin arrives earlier by the mean of
the minimum and maximum clock tree path of its own view at that corner,
listed below. The slices' pins therefore belong about 524 ps below the
clock port at the slow corner, which is the H-tree's ends and a BUFx12
beside the pin, and reprojection's about 389 ps below it, near the
H-tree's first level. Reprojection's pin lies at the north edge, 150 um
and more from the trunk, so its branch leaves the feed and crosses
reprojection on M7 with BUFx16f repeaters at most 100 um apart, and the
number of repeaters sets its delay. Every pin must lie within 20 ps of its
target at every corner on the global routes (section 5.1).

===========  ==========  ==========  ==========  =================
Partition    Slow (ps)   Typical     Fast        Pin target, slow
===========  ==========  ==========  ==========  =================
taa_slice    275.7       210.1       172.9       524.3 ps
taa_reproj   411.2 (e)   311.1 (e)   254.4 (e)   388.8 ps
===========  ==========  ==========  ==========  =================

The ends and the registers do not scale alike over the corners. From slow
to fast the trunk to the ends falls to 0.70 of its slow delay and the part
below them to 0.62, like the slices' own tree (0.63), so a slice tapped at
an end arrives about 10 ps late at the typical and fast corners against
its target, in the placement estimate of top-cts-17.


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

The slope and the intercept of that line are not both measured, since the
intercept was assumed. The only figure from a global route of this top is
lane 3's row-limit copy at top-grt-10, a register-to-register wire of up to
about 600 um with four loads, which missed by 303.3 ps and so took about
1,150 ps (record 7.5), about 1.8 ps per um with its detours, repair
buffers and shared loads. The spacing is set at that rate until a present
top run gives one from several hops, on the global routes and after
extraction.

The budget of a hop between two top registers at the slow corner is listed
below. Each stage register is held within 44.4 ps of the mean clock
arrival like a port register, and two of them may stand at opposite edges
of that window.

=========================================  ==========  ==========
Item                                       ps          ps
=========================================  ==========  ==========
Period                                     888.0       888.0
Setup uncertainty                          -25.0       -25.0
Clock skew, both ends at the window edge   -88.8       -88.8
Left for the data path                     774.2       774.2
Same, after 5% OCV on the data path        737.3       737.3
Clock-to-output and setup                  -70.0       -70.0
One hold buffer (HB4xp67, record 7.3)      -121.0      \-
Left for route                             546.3       667.3
Route of 250 um at 1.8 ps per um           -450.0      \-
Route of 300 um at 1.8 ps per um           \-          -540.0
Margin                                     96.3        127.3
=========================================  ==========  ==========

A hop between two top registers is therefore held to at most 250 um of
Manhattan distance, which leaves about 100 ps with a hold buffer. The one
longer hop is fill3's first, of up to 300 um, whose link cannot take a
second stage (section 5.4). It needs no hold buffer (see below), which
leaves about 127 ps. The margin also covers part of a stage register
standing outside the 44.4 ps window, which no top run has yet met for every
port register (417 of 1,797 outside at top-grt-10).

A hop with a partition's port register at one end keeps the 355 ps of
section 1. That figure holds 60 ps for the clock, while the window above
takes 88.8 ps and the partitions' clock pins have stood up to 39.9 ps from
their targets (top-place-6). The pin error is therefore held to 20 ps, and
checked at each run with the clock report, so that the hop keeps 355 -
88.8 - 20 - 35 = 211 ps for its route after the top register's own 35 ps.
After 5% OCV that is about 225 um at 0.89 ps per um and about 110 um at
1.8 ps per um.
Such a hop is held to at most 200 um, as section 1 assumes, and the routes
keep their partition hops as short as the floorplan allows (section 5.3).
Whether 200 um fits depends on the measured rate, which the first global
route must report for the partition hops before any layout run.

At the fast corner a 61 um hop gives about 50 ps (closure review, finding
C4), of which 29 to 45 ps is the launching register's clock-to-output
(SDFHx1, LVT). The wire adds about 0.25 ps per um. Two registers at opposite
edges of the window need about 97 ps with the hold time, which the
register and its wire give from about 270 um. Every hop between registers on different
clock groups shorter than that takes its hold buffers beside the receiving
register, where they drive nothing else, within the 121 ps of the table.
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
   copies of the lanes, the slices and reprojection are loaded from the
   waiting set at ``frame_go`` and reach every destination by the same
   edge, at most one stage out. Those of slices 1 and 2 and the row limits
   of lanes 1 and 2 lie within one hop of their destination and take no
   stage. The fill engine and the result writer load their own copies from
   the waiting set on the edge of their frame start, and the waiting set
   takes no commit from ``frame_go`` until then.
4. Resets reach every region on the third edge after the core
   synchronizer, through a register at the source, one stage and the
   region's reset register beside its loads. Each lane's pins and the AXI
   pins have a reset synchronizer of their own, taken from ``rst_n``. Their
   ready and valid registers are held low on the OR of that synchronizer
   and the region's reset register, so the synchronizer asserts the hold at
   the first edge of a core reset and the region's register releases it.
   No depths need to match, and the two synchronizers may resolve a cycle
   apart.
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

The pin synchronizers and the core synchronizer take ``rst_n`` from its
pin at (0, 259.5), and their input is constrained to 888 ps like every
synchronizer's. The routes are long, so each gets a budget and a route of
its own. Left to repair, the net to lane 3 took 16 buffers of mixed sizes
over about 912 um and missed its bound by 4.2 ps on the global routes of
top-grt-20, and the core synchronizer's came within 12 ps of it. The
placement step (``flow/scripts/top_place.tcl``) therefore builds two
routes from the port buffer, each of BUFx12f at most 100 um apart, held
to their points during placement, and marked so that repair leaves them
alone. The lanes' route runs down the west edge at x = 7 um and east
along the south strip, with a tap buffer 40 um east of each slice's
origin that drives the lane's synchronizer. The core's runs down the same
edge to y = 177 um and east along the top strip to the centre of the
control box. The budgets are listed below, at the slow corner, after 25 ps
of uncertainty, 44.4 ps of clock window and 40 ps of recovery time, with
the number of buffers on each route.

======================================  ===========  ==========  =======  =============
Synchronizer                            Tap (um)     Route (um)  Buffers  Budget (ps)
======================================  ===========  ==========  =======  =============
AXI pins                                (12, 228)    44          0        778
Lane 0                                  (55, 6)      301         4        778
Lane 1                                  (254, 6)     500         6        778
Lane 2                                  (453, 6)     699         8        778
Lane 3                                  (652, 6)     898         10       778
Core                                    (345, 177)   420         5        778
======================================  ===========  ==========  =======  =============

A late release at a pin synchronizer moves no port, provided that it comes
before the region's own release two cycles after the core synchronizer's.
A route that misses its budget by less than a cycle therefore delays
nothing, but it must still be closed or its constraint changed with a
testbench assertion that covers it.

5.3 Hops
--------

Every route of the top is listed below with its end points, the points of
its stages and its length. Points are in um from the die origin, at the
partition's pin group or the boxed register that drives or takes the route
(section 3.2). The length runs through the stages, each hop as the
Manhattan distance between two points, and the stage count leaves out both
ends. Pin positions come from the pin tables of the earlier finished
databases (run pins-1), whose reprojection was 6 um wider, so the figures
can move by a few um once the tables are written again. Every hop between
top registers is at most 250 um, but fill3's first (285 um, section 5.1),
and every hop to a partition pin at most 200 um.

============  ====================  =====================  ========================  ============================  ============  ======
Route         Forward, backward     From                   To                        Stage points                  um            Stages
============  ====================  =====================  ========================  ============================  ============  ======
cmd0          command, credit       reproj (91, 202)       slice 0 (46, 141)         (68, 160)                     106           1
cmd1          command, credit       reproj (188, 202)      slice 1 (245, 141)        (215, 160)                    118           1
cmd2          command, credit       reproj (284, 202)      slice 2 (444, 141)        (370, 160)                    221           1
cmd3          command, credit       reproj (380, 202)      slice 3 (643, 141)        (490, 147)                    324           1
fill0         fill word, credit     fill (150, 160)        slice 0 (145, 141)        \-                            24            0
fill1         fill word, credit     fill (285, 160)        slice 1 (343, 141)        \-                            77            0
fill2         fill word, credit     fill (285, 160)        slice 2 (542, 141)        (400, 150)                    276           1
fill3         fill word, credit     fill (287, 147)        slice 3 (741, 141)        (570, 145)                    460           1
result0       result, credit        slice 0 (82, 141)      result (135, 160)         \-                            72            0
result1       result, credit        slice 1 (281, 141)     result (135, 160)         \-                            165           0
result2       result, credit        slice 2 (480, 141)     result (135, 160)         (350, 165)                    374           1
result3       result, credit        slice 3 (679, 141)     result (135, 160)         (633, 6), (403, 6), (175, 6)  833           3
dm0           depth-motion, credit  lane 0 (62, 6)         reproj (62, 202)          (62, 150)                     196           1
dm1           depth-motion, credit  lane 1 (261, 6)        reproj (158, 202)         (230, 150)                    299           1
dm2           depth-motion, credit  lane 2 (432, 6)        reproj (255, 202)         (359, 146)                    372           1
dm3           depth-motion, credit  lane 3 (640, 6)        reproj (351, 202)         (458, 6), (382, 147)          485           2
col0 to col3  colour, credit        lane N (x0 + 47, 6)    slice N (x0 + 47, 12)     \-                            about 10      0
lane0         control, offer        control (300, 155)     lane 0 (90, 6)            (208, 100)                    359           1
lane1         control, offer        control (350, 155)     lane 1 (261, 6)           beside lane 1 (265, 12)       238           1
lane2         control, offer        control (400, 155)     lane 2 (460, 6)           beside lane 2 (462, 12)       213           1
lane3         control, offer        control (400, 155)     lane 3 (659, 6)           (480, 6)                      408           1
slice0        control, flags        control (300, 155)     slice 0 (65, 141)         (160, 150)                    249           1
slice1        control, flags        control (350, 155)     slice 1 (264, 141)        beside slice 1 (264, 150)     100           1
slice2        control, flags        control (400, 155)     slice 2 (463, 141)        (470, 147)                    91            1
slice3        control               control (400, 155)     slice 3 (662, 141)        (520, 147)                    276           1
flags3        BIST start, flags     control (400, 155)     slice 3 (761, 141)        (460, 6), (600, 6), (725, 6)  645           3
reproj        control, BIST flags   control (330, 175)     reproj (143 to 243, 293)  (250, 298)                    215 to 315    1
fill          control               control (300, 160)     fill (215, 177)           beside the fill engine        102           1
result        control               control (300, 160)     result (82, 177)          beside the result writer      235           1
west          reset                 control (300, 175)     AXI pins (12, 228)        (160, 190)                    341           1
drained       drained               result (135, 177)      control (295, 177)        \-                            160           0
AXI R, AR, B  read, address         pins (12, 154 to 205)  fill (140 to 215)         \-                            at most 251   0
AXI W, AW     write, address        result (82, 177)       pins (12, 205 to 259)     \-                            152           0
APB (pclk)    access, read data     pins (12, 266)         control (350, 177)        \-                            427           0
test          scan in, scan out     pins (0, 273 to 303)   slice 3 (776, 141)        \-                            about 1,190   0
============  ====================  =====================  ========================  ============================  ============  ======

The lane routes carry frame start, discard, the row limit less one and the
reset to the lane, and the offer and its frame number back. The row limit
copies of lanes 2 and 3 and those lanes' offer arrivals stand at the top
of the channel between slices 1 and 2 (section 3.2), about 180 um from lane
2's registers and 200 um from lane 3's stage. The slice
routes carry frame start, alpha, height, rows, reset and BIST start to the
slice, and the stall and BIST flags back. Slice 3's BIST and stall pins
take ``flags3`` along the south strip, and its other control pins take
``slice3`` past the corner. The ``reproj`` route carries reprojection's
configuration, reset and BIST start, and its BIST flags back, over
reprojection on M7 to a stage in the north strip.

Two routes are exempt from the spacing and have no stage. APB runs on
``pclk`` (10 ns, 5 ns in shift), and its pin registers reach the register
file in the control region over 427 um within one ``pclk`` cycle. The test
pins of the partitions are not timed in func and bist, and their longest
route, to slice 3 by the south strip, takes about 1.2 ns of the 5 ns shift
period. ``test_mode`` and ``test_scan_en`` are constant in every sign-off
mode and are buffered only.

The longest routes are slice 3's results (833 um, three stages along the
south strip), slice 3's BIST and stall flags (645 um, three), lane 3's
depth and motion words (504 um, two) and slice 3's fill words (473 um,
one). The command links keep one stage each, and their longest hops, 165
and 159 um on slice 3's, stay within the 200 um of a partition hop.

5.4 Credits
-----------

A credit count covers its link when it is at least the round trip, the
cycles from a send to the use of the credit that it returns. The lanes and
the fill engine register a returning credit on arrival, and that register
feeds the send decision directly and the count a cycle later, so a credit
can be spent in the cycle after it arrives. The counts are the receivers'
buffer depths, which the partitions fix. They are listed below with their
round trips, counted cycle by cycle from the RTL of the senders and of
reprojection's intake, which frees its entries a row-store word (four
transfers) at a time.

=====================  =======  ======  ===========  ==============================
Link                   Credits  Stages  Round trip   Rate the credits allow
=====================  =======  ======  ===========  ==============================
Command, every slice   8        1       6            one a cycle, as before
Colour, every lane     8        0       4            one a cycle, as before
Depth-motion, lane 0   8        1       11           0.73 a cycle in bursts
Depth-motion, lane 1   8        1       11           0.73 a cycle in bursts
Depth-motion, lane 2   12       1       11           one a cycle, as before
Depth-motion, lane 3   12       2       13           0.92 a cycle in bursts
Fill, slices 0 and 1   4        0       4            one word a cycle
Fill, slices 2 and 3   4        1       6            0.67 words a cycle, as before
Result, slices 0, 1    16       0       5            one a cycle
Result, slice 2        16       1       7            one a cycle
Result, slice 3        16       3       11           one a cycle
=====================  =======  ======  ===========  ==============================

A slice resolving one eye-pixel a cycle needs 128 fill words for every 192
commands, 0.67 words a cycle, which the fill links of slices 2 and 3 give
exactly, as they did through their link stages before. At the 0.8
eye-pixels a cycle of the rate bar a slice needs 0.53 words a cycle, so a
second fill stage (round trip 8, 0.5 words a cycle) is not possible, and
fill3's first hop is kept under 300 um instead (section 5.1). The result
credit goes back only once the pack register that the slice's next result
will fill is free, so the count stays correct for any stage count. No count
changes, since the partitions' buffers do not.

Depth and motion of lanes 0, 1 and 3 now arrive in bursts below one a
cycle. Lanes 2 and 3 ran at 0.73 a cycle in bursts when they first took a
link stage with 8 credits (record 6.7), which took the workload rate from
88% to 87%. The figures of the testbench on the staged RTL therefore decide
whether the counts suffice. With the stages in place the workload rate is
87% and the distant scene's 89%, against 89% and 90% before and the bar of
80% (runs, record 8.3).

5.5 Latency and rates
---------------------

The command link keeps its one stage, so the latency from reprojection's
command register to the blend stays at 11 cycles (specification, section
6). The other changes of latency are listed below, against the design
before this floorplan.

========================================  ==========  ==========
Path                                      Before      Now
========================================  ==========  ==========
Frame start to each lane                  1           3
Frame start to each slice's input         3           3
Frame start to fill and result            1           3
Reset to each region                      1           3
Depth-motion, lanes 0 and 1               0 stages    1 stage
Depth-motion, lane 3                      1 stage     2 stages
Fill, slices 0 and 1                      1 stage     none
Result, slices 0 and 1                    1 stage     none
Result, slice 3                           1 stage     3 stages
BIST start to slice 3's input             1           5
BIST flags of slice 3 to the sequencer    2           4
Discarded offer ignored at the gate       3 cycles    6 cycles
``drained`` ignored after ``frame_go``    1 cycle     5 cycles
BIST done flags ignored after start       7 cycles    13 cycles
========================================  ==========  ==========

A discarded lane's offer returns to the gate six cycles after the
discard: three edges to the lane, which drops its offer on the next, and
two edges back. ``drained`` is cleared at the result writer on the edge
after its frame start, the third after ``frame_go``, and reaches the
gate's arrival register one edge later. The BIST settle time grows from 7
by the four cycles that the start gains on its way to slice 3 and the two
that slice 3's flags gain on their way back.

The other effects are as follows.

- Frame start. Each frame starts two cycles later after the gate's
  decision, a few cycles in the tens of thousands of a frame.
- BIST. A run takes 5,203 cycles in the testbench (5,202 before) against
  30,000 (runs, record 8.3).
- Latency check. The command path is unchanged, and the check reads 11.
- Resets. The ready and valid registers at the lanes and the AXI pins are
  low from the first edge of a core reset, through their pin
  synchronizers, and stay low until their region's reset register is
  released (section 5.2, rule 4).

5.6 Cost
--------

The flow's synthesis of the RTL before these changes (``make
synth-taa_top`` at 84b077c) holds 12,009 flops, 12,003 of them scanned
and 6 in reset synchronizers, and 30,757 cells, of which 1,646 are
buffers and 2 ties. The copies, stages and pin registers add registers and
remove the single active set, the slice control copies, the link stages
that no route needs and the far flag registers. The size bar of 1.5 times
the planned 20,000 cells leaves little room, so the staged RTL is
synthesized by the same target before any layout run.

The figures of these syntheses are listed below (cells without buffers and
ties, the partitions' five instances included). The last column adds the
AXI pin registers of section 5.7 (runs, record 8.3).

=============================  ==============  ==============  ==============
Figure                         84b077c         Staged RTL      AXI pins
=============================  ==============  ==============  ==============
Cells                          30,757          31,429          31,251
Buffers and ties               1,648           1,600           1,637
Cells without buffers, ties    29,109          29,829          29,614
Flops, scanned                 12,003          12,503          12,489
Flops in reset synchronizers   6               6               6
Clock gates                    377             379             379
=============================  ==============  ==============  ==============

The first staged version held 12,810 flops and 30,461 cells without
buffers and ties, over the bar. Three changes brought it under: the fill
engine and the result writer load their configuration from the waiting set
with their frame start instead of taking a copy and a stage, the copies of
slices 1 and 2 and the row limits of lanes 1 and 2 take no stage, and the
copies take their reset value through the waiting set instead of a reset
term on every bit. The margin to 30,000 was then 171 cells. The AXI pin
registers take no new data register, and the write flags that they replace
leave a margin of 386 cells.

The top's own scan chains are sized from the scanned flops of that
synthesis. Every chain of every level holds at most 700 flops, and all
lie within 10% of each other, where the slice's chains hold 655 to 656 and
reprojection's 678 to 679. At 12,003 flops the 17 chains of the present
ports would hold 707 each, over the limit already. A chain of the top must
hold between 617 flops (679 less 10%) and 700, so 19 chains serve from
11,723 to 13,300 scanned flops. The top therefore gets 19 chains, 658 or
659 flops each for the staged RTL's 12,503 (657 or 658 for the 12,489 with
the AXI pin registers), and its scan ports grow from 92 to 94 bits, with the
top's own chains on bits 75 to 93.

5.7 Changes to the top's RTL
----------------------------

The crossings above call for the following changes in ``rtl/top``. The
partitions' RTL and ports do not change.

=========================  ==================================================
Module                     Change
=========================  ==================================================
``taa_top_hop``            New. A stage of forward and backward bits with no
                           reset, kept apart in synthesis. It replaces
                           ``taa_top_link``, and with no backward bits it is
                           the source register of a route's frame start,
                           discard, reset and BIST start.
``taa_top``                Routes as in section 5.3, named by route and
                           stage. The command links become ``u_hop_cmdN_1``.
                           Fill stages only for slices 2 and 3, result stages
                           for slices 2 (one) and 3 (three), depth-motion
                           stages for every lane (two for lane 3) and three
                           stages for ``flags3``. The far flag registers,
                           ``fill_credit_q`` and the slice control copies go.
                           The lanes' credit counts stay 8, 8, 12 and 12.
                           Scan ports of 94 bits, 19 of them the top's own.
``taa_top_reset``          Core synchronizer in the control region, with the
                           control region's own reset register on the third
                           edge. Each route's reset leaves from the route's
                           source register.
``taa_top_frame``          The lanes' offers registered on arrival. A
                           discarded lane's offer is ignored for six cycles,
                           and ``drained`` is registered on arrival and
                           ignored for five cycles after ``frame_go``. The
                           stall flags arrive at the stall counter's own
                           registers.
``taa_top_config``         One active copy for each lane, slice and
                           reprojection, loaded from the waiting set at
                           ``frame_go``, in place of the single active set.
                           Each lane's copy holds the row limit less one. No
                           commit is taken in the three cycles from
                           ``frame_go``, and the copies take the waiting
                           set's reset value by loading during a reset.
``taa_top_lane``           A reset register beside its loads, and the
                           depth-motion credit registered on arrival and
                           spent from that register. Ready and the valid
                           registers held on the OR of the pin synchronizer
                           and the lane's reset register. Start, discard and
                           the row limit stay registered in the lane as now.
``taa_top_fill``           The fill credit registered on arrival and spent
                           from that register, per-slice send registers
                           (``send_*``), a reset register, and its
                           configuration loaded from the waiting set with
                           its frame start. The read
                           beat's valid registered at the pins with the
                           beat, the order's pop and shift armed a cycle
                           ahead and taken with that valid, and the entry
                           writes armed without it. The next ready formed
                           for both values of the registered valid and
                           chosen by it beside the pins, with a kept copy
                           for the engine. The read order's push registered from
                           ``axi_arready``, with ready rising a cycle later
                           (record 7.6). Frame start and configuration from
                           its own route.
``taa_top_result``         Results of slices 0 and 1 straight into the input
                           register, which is kept per slice (``g_input``).
                           Configuration loaded from the waiting set with its
                           frame start. AW and W registers at the
                           pins, loaded from the pack registers through a
                           registered select, with a second entry that holds
                           only the beat's pack position and address, since
                           the pack registers keep a beat until its write is
                           accepted. The queue of two beats serves as that
                           entry: its read pointer moves with the load, and
                           its count and the written flags follow from a
                           registered load flag. ``axi_bvalid`` registered
                           at the pin.
``taa_top_bist``           Start through a register for each partition, the
                           done and fail flags registered on arrival, and 13
                           settle cycles in place of 7.
``taa_top_apb``            Inputs registered at the pins and outputs leaving
                           from registers there, in ``taa_top_apb_pins``. An
                           access whose ``pready`` is on its way is not taken
                           a second time.
``taa_top_slice_control``  Removed.
=========================  ==================================================

The unit benches of the APB register file and the fill engine drive those
modules' ports, so they follow the changes at their pins. The flow takes the
settings of section 3, the regions and register boxes of section 3.2 and a
box for each stage by its instance name.
