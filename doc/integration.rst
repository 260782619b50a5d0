.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

==========================
Batiste-TAA integration
==========================

1 Block
=======

``taa_top`` is the temporal antialiasing resolve engine as one hard block
of 813.888 x 304.896 um in ASAP7. It contains four resolve slices and the
reprojection partition, each a hard partition of its own, and the top's
own logic between them. The northeast quarter of the block's bounding box
belongs to the display compositor (section 7). The engine takes four render
lanes, reads history and writes results over one AXI master, and is
configured over APB. It runs on two asynchronous clocks with one reset
for each.

Nothing below repeats the engine's function. The data formats, frame
handling and registers are given in the Batiste-TAA specification and the
Batiste-TAA interface. Several figures below come from runs on layouts that
are not yet final, and each such figure names its run. The top has no
finished database yet (Batiste-TAA runs, record 8.6), so every figure that
depends on the top's final layout is stated as planned.

2 Clocks
========

The SoC drives two clocks, which are asynchronous to each other in
operation. Every crossing between them is synchronized inside the engine,
so their phases need no relation. In func mode ``clk`` may run at any
period from 888 ps to 24 ns and ``pclk`` at any period from 10 ns to 40 ns,
in any ratio, but the minimum reset lengths of section 3 depend on both
periods. The periods of each mode are listed below.

=======  ==========  ==========  ===============================================
Mode     ``clk``     ``pclk``    Use
=======  ==========  ==========  ===============================================
func     888 ps      10 ns       normal operation
bist     888 ps      10 ns       memory BIST run, ``clk`` at speed (section 6)
shift    5 ns        5 ns        scan shift, both clocks in phase
capture  5 ns        5 ns        scan capture, one clock pulsed at a time
=======  ==========  ==========  ===============================================

The 888 ps period (1.126 GHz) is timed at SS, 0.63 V and 100 C with 5% OCV.
The engine's constraints carry 25 ps of setup uncertainty and 8 ps of hold
uncertainty on both clocks, and the SoC's jitter must stay within them. In
shift and capture both clocks must come from the same tester clock, in
phase (Batiste-TAA scan and BIST, section 4).

Each clock has one tree from its pin. The port budgets of section 10 count
from the mean arrival of the clock at the engine's registers, so the SoC
must balance its own registers at the engine's ports to that arrival. The
insertion delay of the finished top is not yet measured. On the last global
routes the mean ``clk`` arrival was 1,221.7 ps at the slow corner
(top-grt-13, Batiste-TAA runs, record 8.6).

3 Resets
========

Each clock domain has one active-low reset, listed below.

=============  ===========  ========  =====================  ============
Pin            Domain       Asserted  Minimum length         Synchronized
=============  ===========  ========  =====================  ============
``rst_n``      ``clk``      low       16 ``clk`` cycles      inside
``presetn``    ``pclk``     low       4 ``pclk`` cycles      inside
=============  ===========  ========  =====================  ============

A core reset must also last one ``pclk`` period plus 4 ``clk`` cycles, and
an APB reset 2 ``pclk`` periods plus 4 ``clk`` cycles. These are longer than
the minimums of the table with a ``pclk`` slower than 10 ns, and with a
``clk`` period over half the ``pclk`` period, respectively. With ``clk`` at
20 ns and ``pclk`` at 10 ns, for example, the APB reset must last 10
``pclk`` cycles. A shorter reset can leave a handshake between the clocks
in flight, so that the first access finds a commit pending or reads status
from before the reset (Batiste-TAA specification, section 5.1).

Both resets may be asserted and released at any time, independent of their
clock, since each reaches only the engine's reset synchronizers. Their
paths from the pins to the synchronizers are bounded at 888 ps and have no
hold requirement. The clock of a domain must run for the reset to take
effect, because every flop behind the synchronizers has a synchronous reset
or none. ``rst_n`` also resets the AXI master. The SoC must reset the
interconnect port to which the master connects with the same signal, so
that no response of a burst begun before the reset reaches the engine
after it.

A reset of one domain alone has the effects below (Batiste-TAA
specification, section 5).

- A core reset (``rst_n``) returns all core logic to its reset state.
  Frames in progress are abandoned, the lanes discard transfers until a
  sof, the AXI outputs go idle, and the active and waiting configuration
  sets return to zero. In the APB domain ``CTRL.enable`` clears, and a
  commit in progress and a BIST start that has not begun its run are
  cancelled. A BIST start written while ``STATUS`` shows the core in reset
  is ignored.
- An APB reset (``presetn``) returns the APB registers to their reset
  values, except the configuration set, which keeps its contents. The
  active set in the core is unchanged and a frame in progress completes,
  but ``CTRL.enable`` clears, so no new frame starts. A frame or BIST run
  that ends during the reset sets its ``IRQ`` bit once the reset ends.

No port accepts a transfer while the logic behind it is in reset.
``laneN_ready``, ``axi_rready`` and ``axi_bready`` are low, and the AXI
valid outputs are low, from the first ``clk`` edge of a core reset until
the logic behind them has left reset. ``apb_pready`` is low during an APB
reset. ``STATUS`` bit 5 reads 1 while the core is in reset.

4 Test control
==============

The SoC's test controller drives two static test pins. The collar select,
which gives each SRAM macro's inputs to the memory BIST, is not a pin. It is
the running flag of each partition's March controller and is set only by a
BIST run started over APB (section 6). The states of each mode are listed
below (Batiste-TAA scan and BIST, section 2).

=======  ===============  ==================  =================================
Mode     ``test_mode``    ``test_scan_en``    Collar select
=======  ===============  ==================  =================================
func     0                0                   functional port
bist     0                0                   BIST port during the run
shift    1                1                   not used (a scan flop)
capture  1                0                   not used (a scan flop)
=======  ===============  ==================  =================================

``test_scan_en`` drives the scan enable of every scan flop and the test
enable of every clock gate. ``test_mode`` is read by no logic at any
level, and it is held at 1 in shift and capture as the sign-off shift mode
holds it. In func and bist both pins must be held at 0, because the
engine's timing in those modes assumes them constant.

5 Scan
======

5.1 Ports
---------

The scan ports are 94 bits wide each way, ``test_scan_in`` and
``test_scan_out``, one bit for each chain. The partitions' chains reach
the top's ports with no logic between them. The bits are assigned below
(Batiste-TAA specification, section 7.2).

==============  ======  ===========  ===========================================
Level           Chains  Top bits     Chain c on bit
==============  ======  ===========  ===========================================
slice i         13      0 to 51      13i + c
reprojection    23      52 to 74     52 + c
top, own logic  19      75 to 93     75 + c
==============  ======  ===========  ===========================================

5.2 Chain lengths
-----------------

Every chain is clocked by ``clk``. At the top the APB-domain flops ride at
the head of the first chain, behind one lockup latch. Every scan flop
shifts out through its QN pin, so a chain of odd length delivers the
complement of its scan-in value. The lengths below are traced from each
level's database, and each row names its run (Batiste-TAA scan and BIST,
sections 3 and 7).

==============  ==================  =============  ============================
Level           Flops a chain       Scanned flops  Read by
==============  ==================  =============  ============================
slice i         655 (chain 0), 656  8,527          dft-2 on slice-route-7
reprojection    656                 15,088         dft-1 on reproj-route-5
reprojection    678 to 679          not given      own checks, reproj-route-6
top, own logic  657 and 658         12,489         stitching in top-grt-13
==============  ==================  =============  ============================

Reprojection's chain table in the scan notes still comes from
reproj-route-5. Its later layout reproj-route-6 held 23 chains of 678 to
679 flops (Batiste-TAA runs, record 6.13), and the present rebuild
(reproj-route-7) has not finished. The top's figures come from stitching on
a layout that was not routed, and the top's chains, the place of its
lockup latch and its chain lengths will be read from its final database.
With the longest chain at 679 flops (reproj-route-6), one load or unload
takes 679 shift cycles, 3.4 us at 5 ns.

5.3 Test sequence
-----------------

The reset synchronizers are not scanned. Before the first load ``rst_n``
is asserted for at least 16 ``clk`` cycles and ``presetn`` for at least 4
``pclk`` cycles, then both are released with at least two more edges of
each clock. The pins below are then held for the whole test (Batiste-TAA
scan and BIST, section 4).

================  =========  =========  =============================================
Pin               Shift      Capture    Note
================  =========  =========  =============================================
``test_mode``     1          1          read by no logic
``test_scan_en``  1          0          scan enable and clock-gate test enable
``rst_n``         1          1          the core synchronizers are not scanned
``presetn``       1          1          the APB reset comes from its synchronizer
``clk``           pulsed     one pulse  5 ns
``pclk``          pulsed     one pulse  in phase with ``clk`` in shift
================  =========  =========  =============================================

A capture pulses ``clk`` or ``pclk``, never both, since hold between the
two clocks is not timed. The 44 SRAM macros are black boxes to pattern
generation. The other rules for pattern generation are given in
Batiste-TAA scan and BIST, section 5.

6 Memory BIST
=============

6.1 Operation
-------------

Each partition's March C- controller tests all its macros in parallel
through their collars, on a solid and a checkerboard background, 5,120
operations in all. The top's BIST sequencer starts every partition from
one write of ``CTRL.bist_start`` and reports done and fail for each of the
44 macros. ``clk`` runs at speed (888 ps) during a run, and both clocks
must run with the core out of reset. A start waits until the engine is
between frames, no frame starts while the run lasts, and a start written
during a run is ignored.

6.2 Registers
-------------

The registers that a run uses are listed below. Offsets are byte offsets on
the APB port (Batiste-TAA interface, section 3).

================  ======  ======  ===========================================
Register          Offset  Access  Fields
================  ======  ======  ===========================================
``CTRL``          0x004   RW      0 enable, 2 bist_start (write 1)
``STATUS``        0x008   RO      2 BIST active, 3 BIST done, 4 BIST failed,
                                  5 core in reset
``IRQ``           0x00C   RW1C    1 BIST done
``IRQ_MASK``      0x010   RW      1 BIST done (1 enables ``apb_irq``)
``BIST_DONE0``    0x040   RO      done flags of macros 0 to 31
``BIST_DONE1``    0x044   RO      11:0 done flags of macros 32 to 43
``BIST_FAIL0``    0x048   RO      fail flags of macros 0 to 31
``BIST_FAIL1``    0x04C   RO      11:0 fail flags of macros 32 to 43
================  ======  ======  ===========================================

6.3 Sequence
------------

A run is started and read with the accesses below, in this order
(Batiste-TAA scan and BIST, section 6.2).

====  ====================  ======  ====================================================
Step  Register              Access  Value and purpose
====  ====================  ======  ====================================================
1     ``IRQ``               write   0x2, clears an earlier BIST-done interrupt
2     ``IRQ_MASK``          write   0x2, raises ``apb_irq`` at BIST done
3     ``CTRL``              write   0x4, or 0x5 to keep the engine enabled; starts
                                    the run
4     ``apb_irq``           wait    high at the end of the run, or ``STATUS`` polled
                                    until bit 3 is set
5     ``STATUS``            read    bits 4:2 = 010 for a passing run
6     ``BIST_DONE0``,       read    0xFFFF_FFFF and 0x0000_0FFF, every macro done
      ``BIST_DONE1``
7     ``BIST_FAIL0``,       read    0 for a passing run, one bit for each failing
      ``BIST_FAIL1``                macro
8     ``IRQ``               write   0x2, clears the interrupt
====  ====================  ======  ====================================================

Bit 0 of ``CTRL`` is written with every write to ``CTRL``, so a start
written as 0x4 also clears ``enable``. The done flags are kept for each
partition and shown on every macro of it, so they set in groups of nine (a
slice) and eight (reprojection). The fail flags are kept for each macro, a
failing run still runs to its end, and the flags hold until the next start.

Macro numbers count slice i's history banks 0 to 7 as 9i to 9i+7 and its
colour macro as 9i+8. Reprojection's macro for band b and eye e is
36 + 2b + e. The full table of bits and macro instances is in Batiste-TAA
scan and BIST, section 6.6.

6.4 Run length
--------------

A run takes 5,203 ``clk`` cycles in the system testbench on the staged RTL,
from the completion of the ``CTRL`` write to ``apb_irq`` rising
(Batiste-TAA runs, record 8.3). Of these, 5,120 are the March operations
and the rest the request synchronizer, the sequencer, the flag registers and
the return to the ``pclk`` domain. The fault runs on the partitions' earlier
final netlists under the top's RTL took 5,225 cycles (bist-gates-1). The
specification's limit is 30,000 cycles. A partition whose controller never
finishes leaves BIST done low, so the SoC must give a run a time-out (the
testbench allows 40,000 cycles). No BIST run has used the top's netlist.

7 Floorplan and pins
====================

7.1 Compositor keep-out
-----------------------

The northeast quarter of the bounding box, from (406.848, 152.448) to
(813.888, 304.896) in um from the block's origin, belongs to the display
compositor. The engine places no cell there and blocks every routing and
cut layer over it, so no wire or via of the engine enters it, and its power
grid has no strap there. No pin of the engine lies on the quarter's edges
(Batiste-TAA budgets, floorplan and clocking, section 3).

7.2 Pin faces
-------------

Every signal pin lies on the south or the west edge. The faces are listed
below. Coordinates are in um from the block's origin.

============================  ======  =====  ===============================================
Pins                          Edge    Layer  Span
============================  ======  =====  ===============================================
lane 0 (133 pins)             south   M5     x 16.976 to 200.032, under slice 0
lane 1 (133 pins)             south   M5     x 215.888 to 398.944, under slice 1
lane 2 (133 pins)             south   M5     x 414.8 to 597.856, under slice 2
lane 3 (133 pins)             south   M5     x 613.712 to 796.768, under slice 3
AXI, clocks, resets, APB,     west    M4     y 154.448 to 302.896, within the
test control and scan (926)                  northwest quarter
============================  ======  =====  ===============================================

The pins of each lane are spread evenly over its span, 2 um clear of the
slice's edges, from west to east in the order ``laneN_valid``, ``laneN_ready``,
``laneN_data[0]`` to ``[127]``, ``laneN_sof`` and ``laneN_frame[1:0]``.
The west pins are spread at about 0.16 um, listed from south to north:
AXI R, AR, B, W and AW, then ``clk``, ``rst_n``, ``pclk`` and ``presetn``,
then APB, then ``test_mode``, ``test_scan_en``, ``test_scan_in`` and
``test_scan_out``, each bus in bit order. AXI R comes first so that its pin
registers stand beside the fill engine. M5 pins are 0.024 x 0.192 um and
M4 pins 0.192 x 0.024 um.

This order is the one that the top's pin step places. The top's final pin
table is not yet written, since no finished top database exists, and the
positions above will be replaced by that table. The partitions' own pin
tables give where each partition pin lies inside the block.

8 Render lanes
==============

Lane i carries band i of both eyes, one column of both eyes a transfer
(Batiste-TAA specification, sections 2.2 and 3.3). A transfer takes place
on a ``clk`` edge where ``laneN_valid`` and ``laneN_ready`` are both high.
The renderer must keep the rules below.

- Each band row is sent as 128 transfers, band columns -16 to 111 relative
  to the band start ``bx = 384 s + 96 i``. The 16 halo columns on each side
  are sent, and columns outside the frame are sent as replicated edge
  columns.
- Within a frame each lane sends the stripes in order and each stripe's
  rows from 0 to H-1.
- The first transfer of each frame has ``laneN_sof`` high and carries the
  frame number, counting modulo 4, on ``laneN_frame[1:0]``. The frame
  number is ignored on other transfers.
- All four lanes offer the sof of the same frame. A frame starts on all
  lanes together once every lane holds a sof with the same frame number.
  A lane whose frame number is one or two behind another lane's (modulo 4)
  discards its sof and the rest of that frame. Of two lanes two apart, each
  is two behind the other, and the lane that holds frame number 0 or 1
  discards.
- Each lane must be able to offer the next frame's sof while the other
  lanes are held at the sof of the frame before. A core reset that falls
  between two lanes' sofs leaves the lanes that take their sof after it
  held, with ``laneN_ready`` low, until the lane that lost its sof offers
  the next frame, which then makes them discard. A renderer that finishes a
  frame on every lane before it starts the next on any lane would wait
  there indefinitely.
- After the last transfer of a frame (``stripes * height * 128``) a lane
  expects the next sof. After a core reset, and after any transfer that is
  not the sof it expects, a lane discards transfers until a sof arrives.

Lanes that run ahead are held with ``laneN_ready`` low, never dropped. A
lane that reaches the next frame's sof early takes exactly one more
transfer and then waits there, and within a
frame the slice's colour store lets a lane lead the resolve by up to two
rows (Batiste-TAA specification, section 4.4). The lanes need no fixed skew
between them beyond these rules.

9 AXI master
============

The engine's AXI master reads history and writes results (Batiste-TAA
interface, section 1, and specification, section 6.1). The SoC's
interconnect port must serve the transactions below.

===============  ============================================================
Item             Engine's use
===============  ============================================================
IDs              one ID for reads and writes, so read data and write
                 responses return in request order
Reads            INCR bursts of one or two beats of 32 bytes (``arsize``
                 5), 64-byte aligned, never across a 64-byte boundary
Writes           single beats (``awlen`` 0) of 32 bytes, 32-byte aligned,
                 ``wstrb`` all ones, ``wlast`` 1
Outstanding      at most 254 writes waiting for their response
Responses        ``axi_rresp`` and ``axi_bresp`` are not read, and
                 ``axi_rlast`` is not used
Ready            ``axi_rready`` low while the fill buffer of the next beat's
                 slice is full, and low during a core reset
Reset            the interconnect port is reset with ``rst_n``
===============  ============================================================

The resolve rate is stated for an AXI read latency of up to 200 ``clk``
cycles. Clumped read data is never lost, and a ready input held low for any
number of cycles neither loses nor repeats a write. Error responses are not
reported by the engine. Bases and pitch of the history and result images
are multiples of 64 bytes, and the engine never reads outside the frame.

10 Port budgets
===============

Every output of the engine is driven from a flop, and every AXI and APB
input is registered at its pin. The input and output delays that the
engine's constraints allow outside the block are listed below.
Delays count from the mean arrival of the port's clock at the engine's
registers, taken at the register nearest that mean, as the partitions'
budgets do (Batiste-TAA budgets, floorplan and clocking, section 1). The
same delays hold in func, bist and shift.

============================  =======  ============  ============  ==================
Interface                     Clock    Input delay   Output delay  Left inside at
                                       (ps)          (ps)          888 ps (ps)
============================  =======  ============  ============  ==================
Render lanes (``laneN_*``)    clk      0 to 400      0 to 400      463
AXI (``axi_*``)               clk      0 to 450      0 to 450      413
Test (``test_*``)             clk      0 to 445      0 to 445      418
APB (``apb_*``)               pclk     0 to 4,000    0 to 4,000    5,975 at 10 ns
============================  =======  ============  ============  ==================

The SoC must deliver each input no later than the maximum input delay
after the mean clock arrival, and must not change it before that arrival,
since the minimum delay is 0. It must capture each output within the
maximum output delay, and its capturing register must need no hold time
past the mean arrival, since an output may change from then on. The time
left inside is the period less the external delay and the 25 ps setup
uncertainty. Every input is driven as by a BUFx4_ASAP7_75t_R and every
output loads 10 fF.

``rst_n`` and ``presetn`` are not timed against a clock (section 3). In
func and bist the scan ports carry no data, and the scan outputs are not
timed. At the 5 ns shift period the APB budget leaves 975 ps inside. Every
output leaves from a flop, so no APB input reaches an APB output within a
cycle (Plan review findings, finding R10).

The engine's port registers must stand within 44.4 ps of the mean arrival
for these budgets to hold. On the last global routes 898 of 1,636 port
registers stood outside that window at the slow corner (top-grt-13,
Batiste-TAA runs, record 8.6), so the budgets are not yet met by a layout.

11 Power grid
=============

The engine takes its supply from the SoC's bumps on its M9 straps. The
top's grid is listed below. Its M7, M8 and M9 straps were set to these
pitches after the first routed top (Batiste-TAA runs, record 6.4).

=======  ==========  ==========  =============================================
Layer    Width (um)  Pitch (um)  Use
=======  ==========  ==========  =============================================
M9       1.600       6.00        pins for the SoC's bumps, north to south
M8       1.600       6.00        spreads the bumps' current, supply only
M7       0.544       5.40        joins each partition's M6 straps to M8, one
                                 via stack at every crossing
M6       0.288       5.40        the top's own logic
M5       0.120       5.40        the top's own logic
M1, M2   0.018       0.54        rails of the top's rows
=======  ==========  ==========  =============================================

Each rail has one strap per pitch, with the ground strap half a pitch after
the power strap. The engine's grid analysis models each bump as a source on
the M9 straps under a 16 um pad, fed at three points along every strap
that lies wholly under the pad, with each rail's bumps on a square grid of
40 um pitch and ground half a pitch off power in both directions. No bump
over the compositor's quarter feeds the engine. The SoC's bump map must
give at least this feed, or the analysis must be repeated with the SoC's
own bump positions.

Static IR drop is shared between the levels as 2.2% for the top's grid and
0.8% inside each partition (Plan review findings, finding R9). The top's
drop on the present grid is not yet measured, since the IR check needs a
routed top. The last measurement, on top-route-1 with the earlier straps
(M7 at 10.8 um, M8 and M9 at 8.0 um), read 2.66% on VDD and 2.76% on VSS,
worst inside reprojection and slice 2 (Batiste-TAA runs, record 4.3).
Each partition's own drop is held to its 0.8% by its sign-off run, which
both partitions pass on their present layouts (slice-signoff-9 and
reproj-signoff-4, Batiste-TAA runs, record 11.1).
