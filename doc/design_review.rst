.. ===========================================================================
.. design_review.rst : plan review findings and their cover
.. ===========================================================================

=====================
Plan review findings
=====================

1 Findings
==========

The plan was read against the requirements independently of its writing,
working concrete cases through it. Every finding that could be shown
with a failing case is listed below with its severity, the change that
followed and the test or run that covers it. Test names are testbench runs
(``+test=NAME``) unless stated.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Fill writes of a history row hit two banks per eye, which footprint
       reads use about three cycles in four. A distant scene with an in-order
       fill writer resolves 192 commands in 272 cycles a row (rate 0.71).
     - serious
     - Two-word write buffer per bank, both eyes' words interleaved, idle
       banks written every cycle, a command stalls only for a word that has
       waited ``FILL_WAIT_MAX`` cycles (specification 4.3).
     - ``workload`` and ``distant`` at 80% or more; cycle model
   * - R2
     - With one fill slot, row y+8 must arrive within row y; a read latency
       of 150 cycles gives a rate of 0.72, and early reads hold
       ``axi_rready`` low for the other slices.
     - serious
     - Commands read rows y-6 to y+6, three slots fill ahead, reads are
       issued only against released rows, and the rate is stated for 200
       cycles of read latency.
     - ``workload`` at 200 cycles of read latency; ``lanes``
   * - R3
     - Column 95 of band 0 needs column 96 for its 3x3 clamp, which only lane
       1 carries. Two of every 96 columns clamp on a partial neighbourhood.
     - serious
     - Every lane carries halo columns on each side of its band, replicated
       at frame edges by the renderer.
     - ``seams``
   * - R4
     - A core reset alone with AXI reads outstanding fills slice 0 with slice
       2's pixels when the old burst returns, and the renderer's next word is
       taken as row 0.
     - serious
     - ``rst_n`` also resets the AXI interconnect port. Each lane has
       ``laneN_sof``, and after a core reset the splitters discard transfers
       until it arrives.
     - ``reset_core``, ``reset_apb``, ``reset_both``
   * - R5
     - Pixel (2, 1) with motion (-4, -3) reads a footprint inside the window
       but outside the frame, which feeds stale history into later frames.
     - serious
     - A footprint outside the frame is rejected, and the fill engine never
       reads outside the frame.
     - ``edges``
   * - R6
     - Software swaps history and result bases between frames, and a
       frame-start snapshot between the two writes uses one buffer for both.
       An APB reset alone makes the next frame write to address 0.
     - serious
     - Configuration is committed as one set and applied at frame start. An
       enable bit that resets to 0 gates frame start after either reset,
       and the enable reaches the core only once a commit written with it
       or before it has been taken.
     - ``config``, ``reset_apb``, ``taa_top_commit_tb``
   * - R7
     - A slice cannot hold eight banks and the colour macro in 120 x 120 um
       with every pin edge facing logic, and the first outline gave 45%
       utilization.
     - serious
     - Outlines derived from macro edge and placeable area (slice about
       106 x 126 um with four macro columns and two channels).
     - Floorplan check, utilization script
   * - R8
     - A strip 34 to 40 um tall beside reprojection was neither a channel of
       at most 12 um nor placed logic.
     - moderate
     - The region around reprojection is top logic area and stays empty
       where the logic does not need it.
     - Channel-width script
   * - R9
     - The 3 mW per macro was added to the Liberty's own 3 mW, doubling the
       macro power, and the top's IR share was then over budget.
     - moderate
     - Liberty's power counts, and the configuration adds the difference
       only where clock gating lowers it. IR split 2.2% top, 0.8% partitions,
       the top fed at the bump model's points.
     - ``ir`` at every level
   * - R10
     - In shift mode at 5 ns, an APB input reaching an APB output
       combinationally needs 4 + 4 = 8 ns.
     - moderate
     - Every output port is driven from a flop.
     - ``signoff --early`` and timing in every mode

2 Second review
===============

A second reading of the plan worked six more cases. Each held for the plan as
written and was fixed in the specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - At a disparity of 12 px the cross-eye depth check of band columns 0 to
       10 needs depth that one halo column does not bring, and at a stripe
       edge that depth was overwritten long before.
     - serious
     - Lanes carry 16 halo columns on each side (128 transfers a band row).
       Reprojection keeps all 128 columns of a row, and a disparity above 16
       rejects the cross footprint (specification 3.1).
     - ``workload`` (disparities 0 to 20), ``seams``
   * - S2
     - Reprojection's plan turned fakeram_256x128 by 90 degrees against its
       use in the slice. ASAP7 gates have one legal direction.
     - serious
     - Reprojection's eight macros stand side by side with their 84 um edges
       north to south, in four facing pairs with a channel each (about
       194 x 84 um).
     - Floorplan check (macro orientation)
   * - S3
     - A core reset near a frame boundary with lane 3 stalled on its sof
       leaves the lanes one frame apart for ever.
     - serious
     - Each sof carries a two-bit frame number. Frames start only when all
       four lanes offer a sof of the same number, and a lane one or two
       frames behind discards its frame (specification 3.3).
     - ``lanes``
   * - S4
     - A commit waits for a frame that never starts, and the next write holds
       the APB bus for ever.
     - serious
     - The core takes a committed set at once into a waiting set. Writes to
       the set during the short pending time, and commits during a core
       reset, end with ``apb_pslverr``. Enable and BIST start lie outside the
       set.
     - ``config``, ``reset_both``
   * - S5
     - New settings take effect while a stalled slice still resolves the
       previous frame, so its last pixels go to the next frame's buffer.
     - serious
     - Frame start waits until every result of the previous frame has its
       AXI write response, then applies the set everywhere and releases all
       lanes together.
     - ``config``, ``lanes``
   * - S6
     - Clumped read data for one slice overflows its two beat buffers while
       the plan forbids lowering ``axi_rready``.
     - serious
     - ``axi_rready`` is low while the next beat's slice buffer is full.
     - ``lanes`` (clumped read data, one slice active)

3 Changes from the layout runs
==============================

Three changes to the plan's floorplan, clocking and routing came from the layout
runs.
Each is listed with the case that failed, and has not yet been read
independently of the work.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - L1
     - Reprojection came out 388 um wide, the whole width of the northwest
       quarter. With its southeast corner at the notch, the top's own logic
       lay north of it and reached the slice row only over reprojection on
       M7 and through a 10 um strip, and the top's global routing
       overflowed by 141,687 (42,000 of it over reprojection) and did not
       converge.
     - serious
     - Reprojection stands at the north edge, and the top's logic lies
       between it and the row channel. The compositor quarter is unchanged.
     - Top global routing, floorplan check (compositor, channels)
   * - L2
     - The tree builder balances neither the branches below clock gates nor
       partitions' clock pins. At the top the partitions' pins came 450 ps
       early against their own insertion delay, and hold repair stopped at
       its buffer limit with 9,822 end points failing.
     - serious
     - Clock gates and partition pins are tapped from the tree by arrival
       (Budgets, floorplan and clocking, section 4).
     - Tree stage figures of every level, top sign-off timing
   * - L3
     - The global router blocks a block's whole outline on the highest layer
       of its range when the layer above lies outside it. With the top's
       signals on M2 to M7, M7 was closed over every partition, so the
       lanes' depth and motion words, the clock and repair buffers between
       the south strip and the row channel, and reprojection's north pins
       were routed through M3 and M5 inside the partitions, and global
       routing ended at 25,951 overflow.
     - serious
     - Global routing at the top takes M8 into its range with no capacity,
       so M7 crosses the partitions and no guide lies on M8. Detailed
       routing keeps M2 to M7.
     - Top global routing (overflow 1,399 with M7 open)

4 Closure review
================

The top as first routed was read independently against the requirements, the
specification, the partition budgets and the run records. Each case below
failed in those runs (top-grt-3, top-cts-7, top-route-1 and the flat timing
on them), and is fixed at its cause with no requirement eased.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - East of slice 2's pins every net between slices 2 and 3 and the
       northwest quarter runs west in the 11.9 um row channel, which offers
       about 520 horizontal tracks against about 415 slice nets and 134
       depth and motion nets of lanes 2 and 3 (106%). Link-stage cells in
       the channel take M2 tracks as well. Global routing overflowed by
       1,399 at x 398 to 432 um, and most of the 1,516 detailed-routing
       violations lay there.
     - serious
     - Lanes 2 and 3's depth and motion links are held in the channel
       between slices 1 and 2, and no rows stand in the row channel from
       the compositor corner to the east end of slice 2's pins, so link
       stages stay off its through tracks. The partition budgets count
       tracks against nets at every boundary, with no channel over 12 um.
     - Top global routing overflow, tracks table (Partition budgets)
   * - C2
     - The 922 west pins lie on y 148 to 291 um, one every 0.154 um. The
       614 at or above reprojection's south edge escape through a 10 um
       west strip (about 480 vertical tracks) or the 6 um north strip
       (about 265), 128% if all go south. The west strip's routing
       violations and a VDD to VSS short through ``apb_pwdata[3]`` came
       from it.
     - serious
     - The west strip of top logic is 25 um wide, sized from the pin
       count (die 813.9 um wide), with the escape tracks counted in the
       partition budgets.
     - Top global routing overflow, top LVS
   * - C3
     - The top's clock gates are tapped about 350 ps ahead of the register
       mean, while their enables come from ports (AXI R at the mean plus
       450 ps, lane 3 at the mean plus 400 ps). About 30 ps is left for the
       enable logic: -235 ps in flat timing, -215 ps after the tree
       (top-cts-7), -229 ps at lane 3's entry gate.
     - serious
     - The fill engine registers read beats at the pins and writes them
       into their entries a cycle later, and the result writer clocks its
       write registers while a write is armed, with the ready pins
       selecting new or held data, so no gate takes its enable from an
       input pin (commits db846f7, 1d7b803). Gates are split into parts of
       16 registers, so that no gated branch is deep and each part is
       tapped near its registers' arrival (commit 0b7b207).
     - Top slack at the clock-gate enables, flat timing
   * - C4
     - Each level keeps its port registers within 44.4 ps of its own mean
       clock arrival, but the partition budgets set the minimum external
       delay to 0. A sender 44.4 ps early and a receiver 44.4 ps late need
       about 97 ps with the hold time, and a 61 um hop gives about 50 ps
       at the fast corner. Flat hold: -64.4 ps from reprojection to
       ``u_link0``, -49.9 ps from lane 0 to slice 0, -15.2 ps from slice
       0's result queue to its link.
     - serious
     - The partitions' minimum input and output delays are -44.4 ps, so
       each level keeps the hold that the skew limit allows the other.
     - Partition hold in sign-off, flat timing at the fast corner
   * - C5
     - Hops are longer than the 200 um that the budgets assume (about 253 um
       fits 355 ps). Slice 3's ``bist_fail`` travels 366 um (flat -100.5
       ps), and lane 3's depth and motion words travel 603 um through one
       flop (flat -101.5 ps).
     - serious
     - Slices 2 and 3's BIST and stall flags take a second register stage,
       lanes 2 and 3's depth and motion words and credits a link stage,
       and reprojection's intakes for lanes 2 and 3 hold 12 transfers for
       the longer credit loop. The command path is unchanged.
     - ``workload`` 89%, ``distant`` 90%, ``lanes``, flat timing


5 Third reading
===============

The top after its sixth pass and both partitions at commit c2517c4 were
read against the requirements, the specification, the budgets and the run
records 6.7 to 7.6. No flow was run for the reading. Each case below failed
in those runs, and each fix eases no requirement. D2 corrects the fix of C4.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - D1
     - The top's crossings are pipelined for hops of about 200 um, while
       its floorplan places configuration, frame gate, resets, fill engine
       and result writer in the northwest strip, 400 to 650 um from lane 3
       and slice 3. Each pass moved the worst path to the next
       one-register crossing: the reset at -634.6 ps (top-grt-9), lane 3's
       row-limit copy at -514.1 and -303.3 ps, slice 3's fill data at
       -297.8 ps, the frame gate's round trip at -421.5 ps, and lane 3's
       start, 971 ps over four segments of one broadcast net
       (top-place-16).
     - blocks sign-off
     - The crossings are planned again by distance as one architecture
       change, with a reading of its own before the RTL. A hop table gives
       every top signal group with its placed points, distance and
       register stages, spaced by a measured slow-corner hop. No logic
       stands before or after a crossing wire, broadcasts take one
       register a destination, credits cover the longer round trips, and
       the AXI and APB pins pass through register slices. The command
       link keeps its 11-cycle bound.
     - Top placement and global routing with no path over one hop of the
       table, flat timing, bench rates and latency check
   * - D2
     - A partition whose minimum output delay is -44.4 ps already changes
       its data at least 44.4 ps after the mean, and a receiver whose
       minimum input delay is -44.4 ps pads again for data that early, so
       the boundary was padded twice. Reprojection's lane 2 ports carried
       chains of ten buffers (0.49 ns at the slow corner) and missed setup
       by 37.8 ps (reproj-signoff-2). The flow's three-corner sessions took
       a port reference 70 ps from sign-off's at the slow corner (record
       6.15). C4's flat hold misses came from top-route-1's clock, whose
       port registers spread over 208 ps.
     - blocks reprojection's sign-off
     - The partitions' minimum port delays are 0, as at the top's own
       ports, so each level covers its own skew once, and the port hold
       chains shrink with them. The flow's two-corner sessions still take
       one compromise reference register (Budgets, section 1).
     - Reprojection's sign-off slack and clocks, flat hold at the fast
       corner, port hold buffers of each level in the run table
   * - D3
     - The row channel's corner at the compositor is planned at 90% of its
       tracks (458 nets on 509), where every net of slices 2 and 3 turns
       west. Global routing left 134 to 923 overflow there (top-grt-8 to
       top-grt-10).
     - blocks routing
     - Every boundary of the capacity table comes under about 80%, with
       no channel over 12 um, by a taller die whose south strip carries
       lanes 2 and 3 and part of slices 2 and 3's buses west.
     - Top global routing with no overflow, capacity table in the budgets
   * - D4
     - On the global routes 417 of 1,797 port registers lie outside
       44.4 ps of the mean and 17 clock pins exceed 60 ps at the typical
       corner (top-grt-10). Slice 3's pin is 107 ps early with no known
       cause, and hold buffers rose from 11 to 6,399 over four runs. The
       trunk relies on the tree builder skipping special nets (CTS-0116).
     - blocks sign-off
     - The cause of slice 3's early pin is found before the next tree
       run. The distribution is built from where the port registers and
       partition pins stand and judged on the global routes at all three
       corners before hold repair. The special-net reliance is replaced or
       written into the flow as a workaround with its reason.
     - Clock report on the global routes, sign-off clocks check at the top
   * - D5
     - The top's views of reprojection were written from a SPEF in which
       port-chain names stood for both an instance and a net, and over
       1,000 pins lost their parasitics (STA-1652). The slice's views came
       from its earlier layout. The slice's finish report read -4.4 ps
       where sign-off read +8.6 ps, untraced.
     - moderate
     - The top reads views written from the final partition layouts only,
       one corner a session, read back with no warning. The flow-to-sign-off
       difference is traced at each level and given in the run table.
     - Hand-off read-back, a correlation line for each level in the runs

6 Reading of the crossing redesign
==================================

The redesign of the top's crossings and floorplan that answers D1 and D3
(Budgets, sections 3 and 5) was read before its RTL was written, against the
requirements, the specification, the pin tables, the technology LEF and the
run records. The reading recomputed the track capacities, the hop
distances, the credit loops with a cycle model of the lane and intake, and
the top's flop count from an elaboration of its RTL. It ran no flow, bench
or sign-off. The floorplan's arithmetic, track capacities, net counts, the
command bound, the frame and configuration latency and the APB pipeline
held. The faults found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - The specification's 11,337 top flops predate six RTL changes. An
       elaboration of the present RTL gives 12,042 scanned flops, so the
       17 chains already hold about 708 each, and the plan's 530 new
       registers bring them to about 740 against 700.
     - blocks sign-off
     - Flops are counted from the flow's synthesis of the staged RTL and
       the top's chains sized from that count (19 chains give about 662).
     - Top synthesis, scan balance check
   * - E2
     - A lane's pin synchronizer and the core synchronizer release
       independently, so ready can rise at edge 3 while the lane's own
       reset lasts to edge 5, and a start-of-frame taken at edge 4 is
       cleared. AXI ready outputs have the same fault.
     - serious
     - Each pin's ready and valid registers are held low by the pin
       synchronizer and by the region's own reset register together.
     - Bench reset runs, four-state simulation
   * - E3
     - Only stages were boxed, while the hop table measures end registers
       at points inside regions 110 to 150 um wide. Placed at a region's
       edge, slice 3's first fill hop grows from 288 to 475 um, and its
       stage lies 204 to 214 um from the slice's pin against 200.
     - serious
     - Every route's end registers are named and boxed at the table's
       points, and slice 3's fill send register and stage are held in
       narrow boxes.
     - Top placement, hop lengths measured from the placed database
   * - E4
     - The 0.89 ps/um hop rate rests on one path with an assumed intercept.
       The top's own global routes gave about 1.8 ps/um, at which a 300 um
       hop with a hold buffer leaves 6.6 ps instead of about half the
       period.
     - serious
     - Top-to-top hops are held to about 250 um until the rate is measured
       on several hops of a present run.
     - Top global routing and extracted timing
   * - E5
     - The credit round trips are one cycle longer than stated: 11 cycles
       for one stage and 13 for lane 3's two, which then sustains 0.92
       transfers a cycle.
     - moderate
     - The credit arrival register feeds the send decision directly, the
       table is corrected, and the rate runs are repeated on the staged
       RTL.
     - ``workload``, ``distant`` and ``lanes`` runs
   * - E6
     - Partition hops were budgeted with a 60 ps clock allowance while top
       hops take 88.8 ps on the same windows, which fits about 221 um, or
       about 176 um with the recorded partition pin error.
     - moderate
     - Partition hops take the same window and the measured pin error.
     - Flat timing
   * - E7
     - ``rst_n`` must reach lane 3's new pin synchronizer about 912 um from
       its pin within one period, a path the plan did not budget.
     - moderate
     - The reset route to the pin synchronizers gets a budget line and a
       buffered route, checked at global routing. Built after top-grt-20,
       where the unplanned route missed by 4.2 ps: the placement step
       builds two routes of BUFx12f at most 100 um apart from the port
       buffer, one to a tap in each lane's box and one to the core
       synchronizer, held to their points and left alone by repair
       (Budgets, section 5.2). On top-place-22's placement, with the route
       put at its points, lane 3's synchronizer was reached in 634 ps.
     - Top global routing timing
   * - E8
     - The hold spacing rule scaled a hop's whole delay, clock-to-output
       included, so 120 um gives about 65 ps of wire delay instead of 97.
     - minor
     - The rule is derived from the wire delay alone, and short
       cross-group hops take a hold buffer beside the receiver.
     - Top hold at the fast corner
   * - E9
     - Figures in the hop table were off (slice 3's flags 645 um, not 695),
       two stages shared one box, and the APB and test routes were left out
       of the 300 um rule without saying so.
     - minor
     - Figures corrected and the pclk and shift-only exceptions stated.
     - Budgets, section 5

7 Fourth reading
================

The top after its crossing redesign and both partitions at commit a2fa97a
were read against the requirements, the specification, the budgets and the
run records 8.1 to 8.6. No flow was run for the reading. The runs that
answer each finding are those of records 8.7 and 9.1 to 9.12.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - The top's clock was balanced by padding unequal branches. The
       spine's middle node was its root, so its loads arrived about 97 ps
       before the outer nodes' (381.6 against 478.7 ps, slow), and 57
       group pads and 8 to 21 pads a partition pin made up the rest. Pads
       scale with the cells and the trunk's wires do not: partition pins
       +0.4 to +22 ps at slow but down to -84 ps at fast (top-grt-11),
       group medians -75.0 to +92.6 ps about the mean on the global routes
       (top-grt-13), and 898 of 1,636 port registers outside 44.4 ps.
     - blocks sign-off
     - A root beside the clock port, a feed of BUFx16f cells and a
       two-level H-tree whose four ends stand over the slices' clock pins,
       with a non-default rule on the trunk and no pads. Partition pins tap
       the structure at the mean register arrival less their view's
       insertion delay. The top's insertion budget is 800 ps at slow
       (Budgets, section 4.1).
     - Clock report on the global routes, three corners. Not yet passing:
       at the tree stage every port register lay within the window and
       every pin within 17 ps (top-grt-16), but on the global routes 325 of
       1,636 port registers lie outside at slow, partition pins lie -25.1
       to +20.0 ps from their targets and 36 clock pins exceed 60 ps at
       typical (top-grt-20, records 9.9 and 9.12). No pads remain on the
       trunk.
   * - F2
     - The partition pins and groups were set against the registers'
       arrivals on placement parasitics, while the mean on the global
       routes lay 124 ps later, so every partition pin ended 31 to 118 ps
       early (top-grt-13).
     - blocks sign-off
     - Traced net by net (``scripts/clock_parasitics.tcl``): the whole
       shift on that database was +187.5 ps at slow, 111 ps of it on the
       port net and the trunk's first net, which the router took 280 um
       long for spans of 122 to 134 um through the west strip. The root
       now stands beside the port. Setting the targets from routed clock
       nets was not done, because the global router routes no subset of
       nets in the shared stage.
     - Correlation of the mean arrival, tree stage against global routes:
       +187.5 ps before, -16.9 ps after (slow, record 9.9). Per group the
       routes still move -41 to +24 ps, so the 10 ps agreement is not
       reached. Hold buffers fell from 5,129 to 4,752 (top-grt-20).
   * - F3
     - Lane 2's entry-register box, 133 instances in 20 x 9.6 um at the
       foot of the channel between slices 1 and 2, gave 1,750 overflow
       (top-grt-13).
     - blocks routing
     - Only lane 2's depth and motion half of the entries is boxed, clear
       of the channel, and its stages move east. The capacity table has a
       row for the strip at the channel foot (Budgets, section 5).
     - Global routing of the top: 1,750 overflow before, 85 and 456 with
       the boxes alone (top-grt-14p and 15p), 0 with the rebuilt clock
       and thirty routing rounds (top-grt-19 and top-grt-20, record 9.12).
       Detailed routing has not run.
   * - F4
     - The test nets of slices 2 and 3 ran about 560 um along the south
       strip held by ``set_dont_touch``, at 2,452.5 ps of slew on the
       global routes against 320 ps.
     - blocks sign-off (electrical)
     - The floorplan step buffers each strip net at most 100 um apart and
       drives its leg over the slice with a BUFx12f cell.
     - Strip nets at most 157.2 ps on the global routes; two legs over
       slice 3 remain at 328.5 and about 320 ps (top-grt-15p, record 9.2).
       The electrical check on a routed top has not run.
   * - F5
     - The hop stages carry no reset and rely on the ends' reset, but no
       reset, four-state, gate-level or scan-shift run had used the
       staged RTL.
     - blocks sign-off (function)
     - Specification 5.1 gives each reset's minimum length against the
       paths it must clear (16 ``clk`` and 4 ``pclk`` cycles, set by the
       clock crossings; the deepest stage chain needs 3). The bench resets
       each domain alone, together, in every cycle of the commit and BIST
       handshakes and from random states. The top's synthesis kept only 6
       of its 16 reset synchronizer flops, and now keeps all of them.
     - Bench 18 of 18 and the reset runs on netlists (top-rst-1 to
       top-rst-3, record 8.7), four-state check on netlists (top-rst-2).
       Gate-level and scan-shift runs on the top's final netlist have not
       run, since the top is not routed.

8 Fifth reading
===============

The top's clock with its placement and the partitions' rebuild up to commit
a64a3dc were read against the requirements, the specification, the
budgets and the run records 8.7 to 9.13. No flow was run for the reading.
Each finding gives its failing case, a fix that eases no requirement, and
the run that answers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - G1
     - The result writer's ``load`` is formed from ``axi_awready`` and
       ``axi_wready`` and selects the held or new value of about 290
       write registers. After 450 ps of input delay about 390 ps remain
       for the gate, the fan-out, the select and setup. On top-grt-20 the
       path missed by 269.7 ps, with a 122 ps hold buffer on a net that it
       shared with a late-clocked end point, and its group clocked 125 ps
       before the port reference.
     - blocks sign-off
     - Two output slots of address and data stand between the writer's
       queue and the pins, which show the older full slot through a 2:1
       select. A slot is filled from registered state alone, so a ready
       input reaches only the two valid flags, the slot count and the 17
       copies of the shown slot, 21 registers inside the AXI pin boxes,
       and no address or data register. The stages are estimated at 198
       of about 330 ps (Budgets, section 1.1). The load copies that came
       first (top-grt-21 and top-grt-22) left the select at every address
       and data register and missed by 322.7 and 522.6 ps, behind hold
       cells that late-clocked registers on the same nets called for.
     - Bench 18 of 18 on the RTL, workload 87% and distant 89% as
       before, and the top's source checks pass. On the global routes of
       the trial tops (top-grt-23 and top-grt-24, records 12.3 and 12.4,
       on the partitions' earlier views) no AXI or lane input path fails.
       Synthesis had merged the 17 copies of the shown slot until they
       were kept out of state-machine extraction, and the queue's head
       select, which failed by 234.6 ps on top-grt-23, is now a register.
       Not yet measured after detailed routing.
   * - G2
     - Port-register groups are reached through unequal parts of the
       tree. The AXI write group hangs on the feed beside the clock port,
       lane 3's ready register is 156.6 ps early and lanes 2 and 3's
       entries up to 106 ps late (top-grt-20). The leaf trims chase the
       mean of all registers and move it, and the builder's 60 um buffer
       spacing raised the clock pins over 60 ps at typical from 8 to 36.
     - blocks sign-off
     - Not fixed. The clock report now lists the port registers by group
       with their tap, stages, wire and arrivals. On top-grt-20 every
       group already left the trunk at the H-tree's last level, and about
       99 ps of the AW group's 125 ps gap is the capture clock's early
       derate and minimum delays, which G1's structure answers. Drops of
       their own for every group, no builder spacing, leaf drivers split
       by load and trims to the 800 ps budget (top-g2-2) cut the clock
       pins over 60 ps at typical from 36 to 1, but lane 0's drop was
       routed round slice 0 (265 registers 84 to 174 ps late), hold fell
       to -229.6 ps and 12 overflow appeared, so those steps were
       withdrawn (record 9.14). A second run with lane 0's drop clear of
       the slice's edge pins, gates on their own region's tree and pin
       targets offset for the routed trunk (top-g2-3, record 10.3) put
       every partition pin within 20 ps and the port registers outside
       the window at 201, 38 and 21 (slow, typical, fast), but left 26
       overflow in lane 2's strip, 28 more hold buffers and setup at
       -354.5 ps, and was withdrawn too.
     - Clock report on the global routes at three corners, and a table
       per group in Budgets, section 4.1. A step after global routing now
       trims the partitions' clock pins on the routes, and on top-grt-24
       (record 12.4) they stand -4.3 to +9.3 ps from their targets; the
       port registers (64 outside at slow) and the clock pins over 60 ps
       (94 at typical) still fail.
   * - G3
     - A whole build does not fit a session. Reprojection's detailed
       routing took 5 h 51 min beside the top's runs against 2 h 28 min
       alone, and two detailed routings do not fit in the machine's
       memory together. The merged top layout doubles the standard
       cells' shapes.
     - blocks release
     - Every partition and top step writes its wall time and peak memory
       beside its log. The top's detailed routing and ECO stage run at 12
       threads under the partitions' route lock. The top's layout merge
       takes each partition's layout with its standard cells emptied and
       its vias renamed, so the library's cells are streamed once.
     - Wall time and peak memory of every stage are in records 10.1,
       10.2, 10.4, 11.1 and 11.2. The partitions' detailed routings ran
       one at a time. The merged top layout has not yet been streamed.
   * - G4
     - Top-place-22 to top-grt-20 ran the stage scripts by hand with global
       routing's pin access left out, so the best database of the pass
       could not be rebuilt by ``make``.
     - moderate
     - Only databases that ``make`` builds at the top's pinned thread
       count (4, and 12 for detailed routing and the ECO stage) are
       judged. Global routing keeps its pin access step. The top's
       global routing is a stage of its own (``make grt-taa_top``), so
       that it is judged before detailed routing starts.
     - Top-place-23 and top-grt-21 were built by ``make`` at ba47f1c
       (record 10.4), and top-place-24 and top-grt-22 at fde5b86 on the
       partitions' new views (record 11.2). Neither has been detail-routed
       to its end.
