.. ===========================================================================
.. spec.rst : Batiste-TAA resolve engine specification
.. ===========================================================================

=====================================
Batiste-TAA resolve engine
=====================================

1 Overview
==========

Batiste-TAA is the temporal antialiasing resolve engine of a headset display
SoC. For each frame it resolves both eyes against the previous frame's output
(the history) and writes the result to memory over AXI. The engine is built in
ASAP7 as three levels: four identical resolve slices (``taa_slice``), one
reprojection partition (``taa_reproj``) and the top level (``taa_top``), which
holds its own logic and all partitions. The core clock is 888 ps (1.126 GHz)
at SS, 0.63 V, 100 C with 5% OCV.

A frame is processed in stripes of 384 columns, each stripe from its first row
to its last. A stripe is four bands of 96 columns, band *i* for slice *i*.
Render lane *i* carries the pixels of band *i* for both eyes, with 16 halo
columns on each side of the band, so a band row is 128 lane transfers. The top
splits each lane: current colour goes to slice *i*, depth and motion go to
reprojection. Reprojection dilates the motion, computes the stereo disparity,
checks the other eye's depth and sends slice *i* one gather command for each
eye-pixel. The slice fetches two bilinear footprints from its history banks,
clamps the filtered history to the current 3x3 neighbourhood in YCoCg, blends
and returns the pixel to the top, which writes it over AXI. The top also reads
the history over AXI and fills the slices' history banks.

The rate target is one eye-pixel per slice per clock, sustained at 0.8 on the
reference motion workload. Four slices at 0.8 and 1.126 GHz give 3.6 Gpixel/s,
against 3.54 Gpixel/s for two 3,840 x 3,840 eyes at 120 Hz.

The values below are used throughout.

==========================  ===========  ===================================
Name                        Value        Meaning
==========================  ===========  ===================================
``STRIPE``                  384          columns in a stripe
``BAND``                    96           columns resolved by one slice
``HALO``                    16           halo columns on each side of a band
``LANE_COLS``               128          lane transfers in a band row
``WINDOW_COLS``             128          history window columns per eye
``WINDOW_ROWS``             16           history window row slots per eye
``FILL_WAIT_MAX``           8            cycles a held fill word may wait
``CMD_QUEUE``               8            slice command queue entries
==========================  ===========  ===================================

The RTL was frozen at commit 0c7f389, the last change that the layout and
sign-off runs of every level called for. One change followed it, for a
reason from the reports: reprojection's synthesized netlist was above its
size bar, and hold repair buffered every path from the store port's read
register into the depth windows. The window entries now capture the
macro's read data themselves, and the window entries and the dilation
summary copies are held inverted in the library's inverting-output flops
(commit 43077de). A second change came from flat timing on the routed top:
the BIST and stall flags of slices 2 and 3 and the depth and motion words of
lanes 2 and 3 crossed more than one register hop (-100.5 and -101.5 ps), so
they take a second register stage, and reprojection's intakes for lanes 2 and
3 hold 12 transfers for the longer credit loop (Design review, finding C5;
commit ad7fbf4). The freeze stands at that commit. A later change to the
RTL needs a reason from a report, a review finding or a failing test.

The requirements estimated the cell counts before the RTL was written. With
``HISTORY_BANKS`` at 8 the design measures about 57,000 synthesized cells a
slice, 62,500 in reprojection (56,960 logic cells, buffers and ties aside)
and 29,000 in the top's own logic. Placed, with scan, hold and repair
buffers, that is about 340,000 cells in all (59,322 a slice at
slice-route-5, 64,606 in reprojection at reproj-route-6, and the top's own
logic), against the estimate of about 125,000. The
colour window and reprojection's row and depth windows hold most of the
difference as registers. Nothing was padded or cut to meet the estimate,
and the size bars (1.5 times each level's plan) hold at every level.

2 Data formats
==============

2.1 Pixel fields
----------------

Colour is R11G11B10 unsigned float. R and G have a 5-bit exponent and a 6-bit
mantissa, B a 5-bit exponent and a 5-bit mantissa. R is in bits 10:0, G in
21:11 and B in 31:22; in each channel the mantissa is in the low bits.
Depth is 16-bit unsigned inverse depth (larger is closer). Motion holds x in
bits 7:0 and y in bits 15:8, each a signed two's complement number with three
fraction bits (-16.0 to +15.875 pixels). Motion points from the current pixel
to its position in the previous frame with the sign reversed, so the history
position is the pixel position minus the motion.

2.2 Lane word
-------------

One lane transfer carries both eyes of one column.

============  =====================================
Bits          Field
============  =====================================
31:0          left-eye colour
47:32         left-eye depth
63:48         left-eye motion
95:64         right-eye colour
111:96        right-eye depth
127:112       right-eye motion
============  =====================================

``laneN_sof`` is high on the first transfer of a frame, and
``laneN_frame[1:0]`` gives the frame number on that transfer (it is ignored on
other transfers). Within a frame a lane sends the stripes in order; each
stripe's rows from 0 to H-1; each row's columns from -16 to 111 relative to the
band start ``bx = 384 s + 96 i``. Columns outside the frame are replicated edge
columns, sent by the renderer.

2.3 Working precision
---------------------

Inside the slice each colour channel is an unsigned 16-bit fixed-point value
with 8 fraction bits (U8.8). Unpacking a channel with exponent e and mantissa m
gives:

- e = 0: 0
- e = 31: 65535
- R, G with 1 <= e <= 30: t = 64 + m; v = t << (e-13) if e >= 13, else
  t >> (13-e); saturated at 65535
- B with 1 <= e <= 30: t = 32 + m; v = t << (e-12) if e >= 12, else
  t >> (12-e); saturated at 65535

Packing v back gives 0 for v = 0. Otherwise p is the position of the leading
one of v (0 to 15), the exponent is p + 7, and the mantissa is the 6 (R, G) or
5 (B) bits below the leading one, truncated, with zeros shifted in where p is
smaller than the mantissa width.

YCoCg is used in a scaled integer form that inverts exactly.

- Y = R + 2G + B (18 bits, unsigned)
- Co = 2(R - B) (19 bits, signed)
- Cg = 2G - R - B (19 bits, signed)
- R = (Y + Co - Cg) >>> 2, G = (Y + Cg) >>> 2, B = (Y - Co - Cg) >>> 2, each
  an arithmetic shift, then clamped to 0..65535

2.4 Gather command
------------------

Reprojection sends one 48-bit command for each eye-pixel. Window columns count
from the band's column -16, so window column ``c`` is band column ``c - 16``.

=======  ============  ====================================================
Bits     Field         Meaning
=======  ============  ====================================================
0        eye           0 left, 1 right
7:1      x             band column 0..95
8        own_valid     own-eye footprint is used
9        cross_valid   cross-eye footprint is used
16:10    own_x0        own footprint's left window column
23:17    cross_x0      cross footprint's left window column
27:24    slot          history row slot of the footprint's top row
30:28    fx            horizontal fraction, eighths
33:31    fy            vertical fraction, eighths
45:34    row           pixel row y within the stripe
46       last_row      y = H - 1
47       frame_start   first command of the frame
=======  ============  ====================================================

The slot is ``(g + dy) mod 16`` (4.1), where dy is the footprint's top row
minus the pixel row; the bottom taps use the next slot. Fields of a footprint
that is not valid are zero, and slot is zero when neither is valid.

2.5 Fill word and result word
-----------------------------

A fill word is 64 bits: two history pixels of one window row, the even window
column in bits 31:0. A result word is one resolved pixel in R11G11B10, in the
slice's command order.

3 Function
==========

3.1 Reprojection
----------------

For each band, each row y of a stripe and each band column x from 0 to 95,
reprojection sends the left eye's command and then the right eye's. For the
eye e being resolved, D(c, r) and M(c, r) are that eye's depth and motion
at band column c and row r, and D'(c, r) is the other eye's depth.

Rows outside the stripe are replaced by the nearest row (row -1 by row 0, row
H by row H-1). Columns -1 and 96 come from the halo.

1. Dilation. Among the nine pixels (x-1..x+1, y-1..y+1), the one with the
   largest depth is chosen; on a tie, the first in the order row y-1 to y+1,
   each row left to right. Its motion (mx, my) is the dilated motion.
2. Own footprint. In eighths of a pixel, hx = 8(x + 16) - mx and hy = -my.
   own_x0 = hx >> 3, fx = hx & 7, dy = hy >> 3 (arithmetic), fy = hy & 7.
3. Own validity. The footprint is valid when history is enabled, own_x0 lies
   in 0..126, dy lies in -6..5, the frame columns ``bx - 16 + own_x0`` and one
   more lie in 0..W-1, and the rows y + dy and y + dy + 1 lie in 0..H-1.
4. Disparity. d = (D(x, y) * disp_scale) >> 16, an integer number of pixels.
5. Cross check. The partner column is xp = x - d for the left eye and x + d
   for the right eye. The check passes when d <= 16, the frame column
   ``bx + xp`` lies in 0..W-1, and ``|D'(xp, y) - D(x, y)| <= depth_tol``.
6. Cross footprint. cross_x0 = own_x0 - d for the left eye and own_x0 + d for
   the right eye, with the same dy, fx and fy. It is valid when the cross check
   passes and cross_x0 meets the own-validity rules of step 3 (a negative
   cross_x0 is outside the window).

3.2 Resolve
-----------

For a command (e, x, y):

1. Taps. For each valid footprint with left column c0 = own_x0 or cross_x0,
   the taps are the history pixels of eye e (own) or the other eye (cross) at
   window columns c0 and c0+1 and stripe rows y+dy and y+dy+1. Their weights
   are w00 = (8-fx)(8-fy), w10 = fx(8-fy), w01 = (8-fx)fy and w11 = fx fy, which
   sum to 64.
2. Filter. Each channel is unpacked (2.3) and filtered as
   (w00 P00 + w10 P10 + w01 P01 + w11 P11 + 32) >> 6.
3. Merge. With both footprints valid the history is (own + cross + 1) >> 1 per
   channel; with one valid it is that footprint; with none the output is the
   current colour, repacked.
4. Neighbourhood. The current colours of eye e at (x-1..x+1, y-1..y+1) are
   unpacked and converted to YCoCg; rows outside the stripe are replaced as in
   3.1. The minimum and maximum of Y, Co and Cg over the nine are taken.
5. Clamp. The history is converted to YCoCg, each component is clamped to its
   minimum and maximum, and the result is converted back to RGB (2.3).
6. Blend. With C the current colour and H the clamped history, each channel is
   (C a + H (256 - a) + 128) >> 8, where a is ``alpha``.
7. Pack. The channels are packed to R11G11B10 (2.3).

The reference model (``model/taa_model.py``) computes this function and is
bit-exact with the RTL. The order in which the RTL reaches a result never
changes its value.

3.3 Frames and configuration
----------------------------

A frame is ``stripes`` stripes of ``height`` rows, so its width W is 384 times
``stripes``. The
history of eye e for frame row y and column X is read at
``hist_base[e] + y * pitch + 4 X`` and the result is written at
``result_base[e] + y * pitch + 4 X``. Bases and pitch are multiples of 64
bytes, and a frame's result images must not overlap its history images.

Frames start together on all lanes. Each lane splitter offers a sof transfer
to the frame gate and holds it. A frame starts when ``enable`` is set, all four
lanes hold a sof with the same frame number, no BIST run is active, and the
previous frame has drained: every result has been written and its AXI write
response received. A lane whose frame number is one or two behind another
lane's (modulo 4) discards its sof and the rest of that frame. Of two lanes
whose frame numbers are two apart, each is two behind the other, so the lane
that holds frame number 0 or 1 discards. At frame start
a committed configuration set, if one is waiting, becomes the active set, and
the four lanes are released in the same cycle. After the last transfer of a
frame (``stripes * height * 128``) a lane expects the next sof.

After a core reset, and whenever a lane offers a transfer that is not the sof
it expects, the lane discards transfers until one with ``laneN_sof`` arrives.

4 Memories
==========

4.1 History window
------------------

Each slice holds, for each eye, a window of 128 columns (band columns -16 to
111) by 16 row slots. Row r of the frame's sequence of stripe rows
(``g = s * height + y``) uses slot ``g mod 16``. A history word holds two
pixels. The eight banks are indexed by {eye, row-slot parity, word-column
parity}.

=========  =====================================================
Item       Mapping
=========  =====================================================
bank       ``{eye, slot[0], wordcol[0]}`` (bank 0 to 7)
address    ``{slot[3:1], wordcol[5:1]}``
wordcol    window column >> 1
=========  =====================================================

A footprint touches at most four banks of its eye, each once, so own-eye and
cross-eye footprints never share a bank. The commands of stripe row g read rows
g-6 to g+6. The fill engine writes row g only after every result of row g-10
has reached the top, and a command of row g issues only after rows up to
``min(g + 6, rows - 1)`` have been filled, where rows = stripes * height.

4.2 Fill order
--------------

The fill engine sends each slice, for each row g in order, 128 words: for each
pair p of beats (0 to 7), the left eye's beats 2p and 2p+1, then the right
eye's. Beat k holds window columns 8k to 8k+7 as four words. A beat that lies
outside the frame is sent as zeros and is never read over AXI.

4.3 Fill writer and issue cycle
-------------------------------

Each bank has a two-word write buffer. A fill word arriving at the slice goes
to its bank's buffer; while that buffer is full the fill input waits. In each
cycle every bank that the issuing command does not read writes its oldest held
word. When any held word has waited ``FILL_WAIT_MAX`` cycles, the command stalls
for one cycle and every bank with a held word writes.

The cycle model of issue and fill (``model/cycle_model.py``) runs one slice on
the footprints of the test cases, with 200 cycles of AXI read latency and one
fill word a cycle. Its sustained rates, over a frame of 16 stripes, are given
below in eye-pixels a cycle.

==========  ====================  ===================
Scene       Two-word buffers      In-order writer
==========  ====================  ===================
workload    0.998                 0.794
distant     0.996                 0.747
==========  ====================  ===================

Before a stripe's first command, rows 0 to 6 must be filled (896 words), so a
single 16-row stripe averages about 0.74 over the whole frame. The rate is
therefore measured in steady state.

4.4 Current colour
------------------

The slice keeps the current colour of columns -1 to 96 (98 of the lane's 128)
in one fakeram_256x128, four pixels a word, in a ring of four row slots per
eye. The lane may lead the resolve by up to two rows.

4.5 Depth and motion
--------------------

Reprojection keeps one fakeram_256x128 for each band and eye: all 128 columns of
a row as 32 words of four pixels (depth in bits 15:0 and motion in 31:16 of each
32-bit pixel), in a ring of eight rows.

4.6 Collars
-----------

Every macro sits behind a collar (``taa_sram_256x64``, ``taa_sram_256x128``)
that holds the one BIST multiplexer on its inputs and compares its read data in
BIST. No BIST cell lies between the read data and the functional capture
flop. The slice's bank select (five to six cells) and reprojection's buffers
(one or two) do, and the BIST cell check counts only BIST cells there. The
macros have no write mask.

5 Clocks, resets and modes
==========================

The engine has two clocks and one reset for each. Every flop other than the
reset synchronizers has a synchronous reset or none.

===========  =======  ============================================================
Port         Domain   Function
===========  =======  ============================================================
``clk``      core     888 ps in func and bist, 5 ns in shift
``pclk``     APB      10 ns, asynchronous to ``clk``; 5 ns in shift
``rst_n``    core     asserted low, at least 16 ``clk`` cycles and one ``pclk`` period plus 4 ``clk`` cycles (5.1); also the AXI reset
``presetn``  APB      asserted low, at least 4 ``pclk`` cycles and 2 ``pclk`` plus 4 ``clk`` cycles (5.1)
===========  =======  ============================================================

A core reset alone returns all core logic to its reset state: frames in
progress are abandoned, the lanes discard transfers until a sof, AXI outputs
go idle, and the active and waiting configuration sets return to zero. In
the APB domain ``enable`` clears, a commit in progress is cancelled, and so
is a BIST start that has not begun its run. A BIST start written while
``STATUS`` shows the core in reset is ignored. An APB reset alone returns the
APB registers to their reset values
except the configuration set, which keeps its contents; the active set in the
core is unchanged, and ``enable`` clears, so no new frame starts. A frame in
progress completes. A commit in progress is either taken with the set as
written before the reset reaches the register file, or cancelled, and the
first access after the reset finds no commit pending. A frame or BIST run
that ends while the APB domain is in reset sets its ``IRQ`` bit once the
reset ends.

No port accepts a transfer while the logic behind it is in reset: ``laneN_ready``,
``axi_rready`` and ``axi_bready`` are low during a core reset and
``apb_pready`` is low during an APB reset. Inside the core the reset reaches
every region on the third edge after its synchronizer. Each lane's pins
and the AXI pins therefore have a reset synchronizer of their own, and
their ready and valid registers are held low on the OR of that
synchronizer and the region's own reset register. They are low from the
first ``clk`` edge of a core reset and stay low until the logic behind them
has left reset, whatever the two synchronizers resolve.

The sign-off modes are ``func`` (``test_mode`` and ``test_scan_en`` at 0, collar
select at 0), ``bist`` (as func, with the collar select at 1 and the clock at
speed) and ``shift`` (``test_mode`` and ``test_scan_en`` at 1, both clocks at
5 ns).

5.1 Reset lengths
-----------------

The top's route registers (6.1), sources and stages alike, and the
synchronizers carry no reset. A reset therefore has to last until every
word, credit, request and acknowledge that could still reach the logic
behind it has either arrived while that logic is in reset or been
cleared. A core region takes its reset on the fourth ``clk`` edge after
``rst_n`` falls and leaves it after the fifth edge after ``rst_n`` rises,
so it stays in reset for two edges more than ``rst_n`` is low. The APB register file is in reset from the first
``pclk`` edge after ``presetn`` falls to the second after it rises.

The paths that set each minimum are listed below, with the time that each
needs at 888 ps and 10 ns. One period of the receiving clock is allowed for
a synchronizer to resolve.

===========  ==========================================  ===================  ==========
Reset        Path that must clear before the release     Needed               Minimum
===========  ==========================================  ===================  ==========
``rst_n``    Slice 3's BIST start, which passes its      region in reset for  16 ``clk``
             route's source register and three stages,   5 edges, so
             four registers without reset between two    ``rst_n`` low for
             that take their reset on the same edge.     3 ``clk``
             Slice 3's results, result credits and
             flags pass three stages, lane 3's depth
             and motion two.
``rst_n``    Commit request, BIST request and            one ``pclk`` period
             ``enable``, cleared on the first ``pclk``   and three ``clk``
             edge of the reset, through the core's       edges before the
             two-flop synchronizers, before the control  region leaves
             region leaves reset.                        reset: 9 ``clk``
``rst_n``    Commit and BIST acknowledges and the        four ``clk`` edges
             status request, low from the fourth         and one ``pclk``
             ``clk`` edge, through the register file's   period before
             two-flop synchronizers, before the          ``rst_n`` rises:
             register file leaves the core reset on the  15 ``clk``
             second ``pclk`` edge after ``rst_n``
             rises.
``presetn``  Pin registers and ``apb_pready``, the       two ``pclk``         4 ``pclk``,
             commit and BIST requests, ``enable`` and    periods and four     or 2 ``pclk``
             the status acknowledge, cleared on the      ``clk`` cycles:      and 4 ``clk``
             first edge. The core answers each cleared   3 ``pclk`` at        if longer
             level on the third ``clk`` edge after it    888 ps, 10 ``pclk``
             arrives, and the answer passes the          with ``clk`` at
             register file's synchronizers before the    20 ns
             reset ends. The status request is the
             longest, since the first read after the
             reset must find the status copied again.
===========  ==========================================  ===================  ==========

The core reset is therefore set by the clock crossings, not by the stages.
It must last one ``pclk`` period and four ``clk`` cycles, 13.6 ns at 888 ps
and 10 ns, which takes 16 whole cycles. A slower ``pclk`` needs a longer
core reset by the same rule. The APB reset must last two ``pclk`` periods
and four ``clk`` cycles, which its minimum of 4 ``pclk`` cycles covers while
the ``clk`` period is at most half the ``pclk`` period. With a slower
``clk`` the APB reset must be longer, 10 ``pclk`` cycles with ``clk`` at
20 ns. Both rules hold over the clock periods that the integration notes
allow (section 2). Both resets may be asserted and released in either
order.

6 Pipeline and latency
======================

The latency budget runs from reprojection's command register to the filtered
history registered at the slice's blend input. The specification allows 11
cycles without conflicts, and the design uses 11 when the command finds the
slice's command queue empty. A command that finds an entry ahead of it waits
one cycle more, and in the reference workload every command does, because
the last commands of a row wait for the colour records of the next.

======  =======  ========================================================
Edge    Level    Event
======  =======  ========================================================
0       reproj   command register
1       top      link stage
2       slice    command input register (queue bypass when empty)
3       slice    issue: bank arbitration, address select and collar mux
4       slice    read data through the bank select into a flop
5-7     slice    unpack, bilinear weights and sums, own and cross together
8       slice    cross-eye merge
9       slice    history to YCoCg
10      slice    clamp in YCoCg
11      slice    history back to RGB, registered at the blend input
======  =======  ========================================================

Links between partitions are credited. A sender holds a credit count that
starts at the receiver's buffer depth after reset, sends one word for each
credit, and gets one credit back for each one-cycle pulse of the credit signal.
Reprojection's depth and motion intake holds 8 transfers for lanes 0 and 1 and
12 for lanes 2 and 3. The words and credits of lanes 0 to 2 pass one top
stage each way and those of lane 3 two. Every partition port is registered
inside the partition.

6.1 Top data movement
---------------------

The fill engine keeps, for each slice, the rows that it may fill (4.1) and
issues two-beat AXI reads for them, taking the slices in turn. It reads the
history whether or not ``history_en`` is set. Each returning
beat goes to a buffer of two beats for its slice and is sent as four fill words
in the order of 4.2. ``axi_rready`` is low while the buffer of the slice that the
next beat belongs to is full, so clumped read data is never lost. The rate is
stated for an AXI read latency of up to 200 cycles.

The result writer packs eight pixels of one slice, eye and row into a write
beat (the pixel of the lowest address in bits 31:0) and writes it with a single
beat burst. It counts the results of each slice to find completed rows, which
release history rows to the fill engine, and counts write responses to find the
end of the frame. A beat whose address or data is refused waits in the pin
registers, and the next one waits in the writer's queue, so a ready input held
low for any number of cycles neither loses nor repeats a write.
The address and every 32 bits of the data form their own load from their
own copies of the write's armed and valid flags, so a ready input passes one
gate and one select before the registers at the pins (Batiste-TAA budgets,
floorplan and clocking, section 1.1).

The partitions' clock trees delay their output registers, and the longest
routes between a slice and the top's own logic run about 830 um. Every
crossing is therefore a register, a wire and a register, with a stage
wherever two top registers would lie more than 250 um apart or a partition
pin more than 200 um from the nearest top register (6.2). The registers on each
path are listed below, with the cycles they add.

=============================  ====================================  ======
Path                           Registers                             Cycles
=============================  ====================================  ======
command, to slice              one stage                             1
command credit, to reproj      one stage                             1
depth and motion, lanes 0-2    one stage                             1
depth and motion, lane 3       two stages                            2
depth-motion credit, to lane   as its words, then at the lane        2 or 3
fill word, slices 0 and 1      none                                  0
fill word, slices 2 and 3      one stage                             1
fill credit, to fill engine    as its words, then at the engine      1 or 2
result, slices 0 and 1         result writer input                   1
result, slice 2                one stage, result writer input        2
result, slice 3                three stages, result writer input     4
result credit, to slice        as its results                        0 to 3
colour credit, to lane         at the lane                           1
stall flag, slices 0 to 2      one stage, at the counter             2
stall flag, slice 3            three stages, at the counter          4
BIST flags                     as the stall flag, at the sequencer   2 or 4
BIST start, to partitions      at the sequencer, stages, at input    3 or 5
frame start and discard        at the gate, one stage, at the lane   3
frame start, to slices         at the gate, one stage                2
=============================  ====================================  ======

The fill engine and the lanes register a returning credit and spend it in
the next cycle. The result writer returns a result credit only once the
pack register that the slice's next result will fill is free, so the
credit count stays correct for any latency of the result path. The lanes
are released by their own start registers, which frame start reaches on
the third edge after ``frame_go``, as it reaches each slice's input
register, the fill engine and the result writer. The configuration copies
are loaded at ``frame_go`` and arrive by the same edge, and the fill engine
and the result writer load theirs on that edge, so no commit is taken in the
three cycles from ``frame_go``. A lane that is told
to discard its sof still offers it for four cycles, which the frame gate
sees two cycles later, so the gate ignores that lane's offer and starts no
frame in the six cycles after the discard.

6.2 Top floorplan
-----------------

The top's die is 813.888 x 304.896 um. The display compositor takes its
northeast quarter, from (406.848, 152.448), and no pin faces it. The four
slices stand in one row 12.096 um above the south edge, with 11.856 um
channels between them and an 11.832 um row channel above them, and
reprojection stands 49.728 um above the row channel, at (24.96, 202.176).
The lanes enter on the south edge below their slices, and AXI, APB, clocks,
resets and test control on the west edge within the northwest quarter. No
channel is wider than 12 um. The top's own logic stands in the 49.728 um
strip between the row channel and reprojection, the 24.96 um west strip,
the 12.096 um south strip and the 12.0 um north strip.

The test pins of slices 2 and 3 and slice 3's result, stall and BIST
pins leave over their slice to the south strip, and the lanes' depth
and motion words run along the south strip, so that no boundary of the
routing carries more than about 80% of its tracks. A hop between two top
registers is at most 250 um of Manhattan distance, and a hop with a
partition's port register at one end at most 200 um. The one exception is
the first hop of slice 3's fill words, at most 300 um, whose credit loop
cannot take a second stage and which needs no hold buffer. APB, on the
10 ns ``pclk``, and the test pins, which are timed only in shift at 5 ns,
take no stage. Every AXI and APB input is registered at its pin and every
output leaves from a register there. The regions, the routing capacity, the stage spacing and every route
with its stages are given in Batiste-TAA budgets, floorplan and clocking,
sections 3 and 5.

7 Test
======

7.1 Memory BIST
---------------

Each partition has its own March C- controller (``taa_mbist``) that tests all its
macros in parallel: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0.
It runs the sequence twice, with a solid and a checkerboard background (bit j of
the word at address a is ``j[0] ^ a[0]``), one operation a cycle, about 5,200
cycles for 256 words. Each collar compares its read data with the expected word
and keeps a sticky fail flag. The top's BIST sequencer starts every partition
from one write of ``CTRL.bist_start`` and reports done and fail for each of the 44
macros in ``BIST_DONE`` and ``BIST_FAIL``.

7.2 Scan
--------

Every flop but the reset synchronizers is scanned. Flops are swapped for scan
flops before placement and stitched inside each level once the clock tree is
built. A level's flops are cut into strips of equal count across its longer
side, one strip to a chain, and each strip is walked by clock leaf and then
by location, so that neighbours in a chain share a leaf and need no hold
buffer. A chain holds one clock domain, and the top gives each domain chains
in proportion to its flops. A flop's scan setup check holds whatever the scan
enable, so the head of a chain is timed from its scan-in port at the functional
clock. The top's ports lie up to 750 um from its strips, so each of its chains
starts at the core flop nearest its port and then runs on to its strip. No
chain ends on a synchronizer's first stage. No chain holds more than 700
flops, and the chain lengths of all levels lie within 10% of each other. The chain counts below follow from the synthesized flop counts.

==============  ======  ======  ==============================================
Level           Flops   Chains  Bits of ``test_scan_in`` and ``test_scan_out``
==============  ======  ======  ==============================================
slice i         8,531   13      13i to 13i+12 (0 to 51 for the four slices)
reprojection    15,088  23      52 to 74
top, own logic  12,489  19      75 to 93
==============  ======  ======  ==============================================

Each partition has scan ports as wide as its chain count, and the top has 94
of each. Clock gates are wrapped ICGx1 cells whose test enable is
``test_scan_en``. In the RTL the outputs of every level's own chains are tied
low, and the flow rewires them. At the top the partitions' scan outputs drive
their bits of ``test_scan_out``.
