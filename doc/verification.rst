.. ===========================================================================
.. verification.rst : system testbench and its runs
.. ===========================================================================

==========================
Batiste-TAA verification
==========================

1 System testbench
==================

The system testbench ``taa_top_tb`` drives one ``taa_top`` at its ports and
never looks inside it. Four lane drivers replay the renderer's transfers, an
AXI4 slave memory model serves history reads and takes result writes, and an
APB master programs the registers. The test cases come from the reference
model as a configuration, four lane streams, the initial memory image, the
expected image and a map of the words to compare. They are kept in
``tests/cases``, one folder per case.

``clk`` runs at the period given by ``+period_ns`` (0.888 ns in every run) and
``pclk`` at 10 ns with its first edge 3.317 ns in, so the two clocks never
keep a fixed phase. The testbench changes every input on the falling edge of
the input's clock and samples on the rising edge.

1.1 Memory model
----------------

The memory model holds the 256-bit word image and answers in request order
with one AXI ID. Its behaviour is set as below.

============================  ===========================================
Item                          Value
============================  ===========================================
Read latency                  200 cycles from the address handshake
                              (``+read_latency``)
Ready gaps                    ``axi_arready``, ``axi_awready`` and
                              ``axi_wready`` low in 12% of cycles at random
                              (``+axi_gap_pct``)
Write response                1 to 25 cycles after the write, with the
                              same 12% gaps before ``axi_bvalid``
Clumped read data             returned beats held until 8 are due or the
                              oldest has waited 64 cycles, then sent back
                              to back against ``axi_rready``
                              (``+clump``, or set by the run)
Holds                         ``axi_arready``, ``axi_awready`` and
                              ``axi_wready`` held low for N cycles against
                              a waiting transfer, and a read's second beat
                              held back N cycles, each channel at most once
                              in 31 to 41 cycles (``+axi_hold=N``, 0 by
                              default)
Reset                         ``rst_n`` drops every request in flight, as
                              the interconnect port does
============================  ===========================================

1.2 Checks in every run
-----------------------

Every run makes the checks below. The first failure prints ``BENCH FAIL``
with its reason and ends the run, and a run that passes ends with
``BENCH PASS``.

- Each result word that the case marks is equal to the reference model's.
- The number of result beats written is exactly two eyes times the rows times
  the frame width over 8 for each frame run.
- Every read is one or two beats at a 64-byte aligned address, and lies in
  the history rows of a frame of the case (specification 3.3).
- Every write is one beat at a 32-byte aligned address in the result rows of
  a frame of the case, with all strobes and ``axi_wlast`` set.
- ``axi_arsize`` and ``axi_awsize`` are 5, and both bursts are INCR, whenever
  the valid is high.
- A request that waits for its ready keeps its valid, address and data.
- From the second ``clk`` edge of a core reset to the fifth edge after it
  ends, ``laneN_ready``, ``axi_rready``, ``axi_bready`` and the three AXI
  request valids are low. From the second ``pclk`` edge of an APB reset to
  the second edge after it ends, ``apb_pready`` is low. The sample at a
  reset's first edge may still show the state before it. The edges after
  the reset are those of the synchronizer's release and, in the core, of
  the region reset route (specification 5.1).
- Every APB access completes within 64 ``pclk`` cycles.
- A watchdog ends the run after 400,000 ``clk`` cycles.

The RTL adds one assertion of its own, which every run checks. The result
writer's copies of ``write_armed``, ``axi_awvalid`` and ``axi_wvalid`` (one
set for the address and one for every 32 data bits) equal the originals in
each cycle after one that resets both, and in each cycle after one in which
they were equal. With the ``write_armed`` copy of one data
group made to follow ``armed_hold`` alone, the workload and distant runs
failed at that group's assertion (2,014 ns).

2 Runs
======

The runs are listed below with what each drives and checks and the rule or
review finding that it covers. Review findings are those of the plan review
findings table. Every run is given ``+period_ns=0.888`` after its own
plusargs.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Run
     - Drives and checks
     - Covers
   * - ``+test=workload``
     - Workload case (two frames, 16 rows), lanes without gaps, read latency
       200. Prints ``resolve_rate_pct`` and ``fill_stall_cycles``, and fails
       below a rate of 80%. The frame-done interrupt is raised and cleared.
     - Rate target (specification 1), R1, R2, S1
   * - ``+test=distant``
     - Distant case, every cross-eye footprint valid, at the same rate bar.
     - R1
   * - ``+test=seams``
     - Seams case (ten stripes of four rows, the widest frame), one-pixel
       lines on both sides of every band and stripe seam, and depth that
       changes with row and stripe. Lanes started apart with 8% gaps. Every
       lane stops for 600 cycles before each stripe but the first, so
       reprojection reads ahead into a row that its lane has not yet
       written.
     - R3, S1, specification 3.3 and 4.5
   * - ``+test=edges``
     - Edges case (two stripes, padded pitch), motion off each frame edge and
       extreme vectors.
     - R5, specification 3.1 step 3
   * - ``+test=config``
     - Commit during a core reset refused. Reset values, undefined addresses.
       A later commit replaces the waiting set. A second commit and a set
       write while a commit is pending get ``apb_pslverr`` and change nothing.
       Commit and enable with the renderer stopped complete. The set of frame
       1 is written and committed during frame 0, and both frames match.
     - R6, S4, S5, interface section 3
   * - ``+test=bist``
     - BIST from one ``CTRL.bist_start`` write, timed to the BIST-done
       interrupt and printed as ``bist_cycles``. All 44 macros done and
       passing, each one printed. A start written during a frame waits for
       the frame, frame start waits for the test, and a start written during
       a test is ignored. Both frames of the small case match afterwards.
     - Specification 7.1, BIST target
   * - ``+test=bist_fault``
     - As ``bist`` with one macro model corrupted by ``+corrupt``. The failing
       macro's number and name are printed, and it must be the only one. It
       runs twice: slice 2's bank 5 (macro 23) and reprojection's band 0
       right-eye macro (macro 37, given by ``+corrupt_macro``).
     - Specification 7.1
   * - ``+test=reset_core``
     - Core reset of 16 cycles during the workload case, with read beats and
       writes outstanding. The lanes offer the small case's first sof through
       the reset, and an APB read follows in the first ``pclk`` cycle.
       Enable, ``FRAMES`` and the pending commit read 0, and both frames of
       the small case then match.
     - R4, specification 5
   * - ``+test=reset_apb``
     - APB reset of 4 cycles in the middle of frame 0, then an APB read in the
       first cycle. The frame completes and matches, enable and ``IRQ_MASK``
       read 0, the set is kept, and no frame starts until enable is written.
       Then an APB reset of 4 cycles in each ``pclk`` cycle of a commit
       handshake, from the cycle after the commit write (12 points). The
       first access after each finds no commit pending, enable and
       ``IRQ_MASK`` read 0, the set is kept, and the next commit completes.
       Frame 1 then runs again from the last commit and matches.
     - R4, R6, specification 5 and 5.1
   * - ``+test=reset_both``
     - Both resets at their minimum lengths from a random start
       (``+verilator+rand+reset+2``, seed 7), with lane and APB accesses in
       the first cycle after. Then a 16-cycle core reset in each ``clk``
       cycle of a commit handshake, from the cycle in which the commit write
       completes to 8 cycles past its end (110 points). The first ``STATUS``
       read that shows the core out of reset finds no commit pending and no
       BIST active, enable and ``FRAMES`` read 0, and the next commit
       completes. After every eighth point and the last, a frame runs and
       matches.
     - R4, S4, specification 5 and 5.1
   * - ``+test=reset_start``
     - Both resets from a random start (seed 3), at their minimum lengths,
       with lane and APB accesses in the first cycle after each. ``CTRL``,
       ``STATUS``, ``IRQ``, ``IRQ_MASK`` and ``FRAMES`` read 0, and both
       frames of the small case match. It runs three times: both at the
       minimum (``reset_start``), the core reset held 8 ``pclk`` cycles past
       the end of the APB reset (``+longer=core``, seed 5,
       ``reset_start_core``), and the APB reset held 8 ``pclk`` cycles past
       the end of the core reset (``+longer=apb``, seed 9,
       ``reset_start_apb``). All three are extra benches of the sign-off.
     - Specification 5 and 5.1
   * - ``+test=reset_bist``
     - A 16-cycle core reset in each ``clk`` cycle of a BIST start
       handshake, from the completion of the ``CTRL.bist_start`` write to 8
       cycles past the length of a commit handshake, which crosses the
       clocks the same way (110 points). The first ``STATUS`` read that shows
       the core out of reset finds BIST neither active, done nor failed, and
       ``BIST_DONE`` and ``BIST_FAIL`` read 0. A BIST run then passes on all
       44 macros. It is an extra bench of the sign-off.
     - Specification 5, 5.1 and 7.1
   * - ``+test=lanes``
     - Lanes started apart. A core reset at the frame boundary with lanes 0 to
       2 past their sof and lane 3 stalled on it, after which lane 3 is one
       frame behind and discards its frame. Lane 2 started a frame behind the
       others. Lane 0 alone through a whole frame with clumped read data,
       then the others.
     - S3, S5, S6, R2, specification 3.3
   * - ``+test=seams +read_latency=400``
     - The seams run with read data 400 cycles late, so that the fill lags
       the slices' issue and a slice that took a wrong row count would issue
       before its history rows are filled. It is an extra bench of the
       sign-off, next to the design's twelve runs.
     - Specification 4.1
   * - ``+test=seams +axi_hold=6``
     - The seams run with every AXI channel held for 6 cycles against a
       waiting transfer (1.1), AR, AW and W by their ready and R between the
       two beats of a read. The run fails unless every channel met a hold.
       It is an extra bench of the sign-off.
     - Specification 6.1, interface 1

3 Unit testbenches
==================

3.1 Slice
---------

The slice testbench ``taa_slice_ports_tb`` drives one ``taa_slice`` at its
ports and never looks inside it. It reaches rules that the system testbench
can't steer through reprojection and the top: the pack at every
leading-one position, the wait of one held fill word, and a command stream
that reprojection never sends. Its senders keep to the slice's link credits
(8 colour, 8 command and 4 fill entries), and it returns a result credit for
every result. The slice's sign-off configuration lists it as an extra bench,
so its runs count in the coverage and mutant checks but not at a release.
``tests/unit/run_slice_c.sh`` builds it into ``build/unit_slice_c`` and runs
all three runs, which simulate in well under a second together.

Every run checks that each result answers an outstanding command and that a
result of stripe row g comes only after the fill words of rows 0 to
min(g + 6, rows - 1) have been sent (specification 4.1). Outputs are judged
only once reset has acted, and ``+watchdog`` (default 60,000 ``clk``
cycles) ends a run that hangs.

The fill wait run times each stall from the fill credit of the one word
that is held. The credit is returned as the word enters its bank's buffer,
and both the credit and ``stall_fill`` are registered, so a word that waits
exactly ``FILL_WAIT_MAX`` cycles raises the stall flag
``FILL_WAIT_MAX`` + 1 cycles after its credit. The check accepts 8 to 10
cycles, and every stall of slice-src-1 came after 9.

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - Run
     - Drives and checks
     - Covers
   * - ``+test=pack``
     - Two stripes of four rows, neither footprint valid, alpha 93. The
       current colours take every exponent code in every channel. Each of
       the 1,536 results equals the current colour unpacked and packed
       again, and the results of R, G and B put their leading one at each of
       the 16 bit positions.
     - Specification 2.3, 3.2 steps 3 and 7
   * - ``+test=fill_wait``
     - One stripe of 12 rows. Every command has both footprints valid at odd
       columns, so it reads all eight banks. Rows 0 to 6 are sent at full
       rate, and from row 7 each word is sent once the last one has been
       written. Every stall flag comes 8 to 10 cycles after the credit of the
       one held word, never with no word held, and each bank shows at least
       two such stalls (76 in all, 6 to 12 a bank, in slice-src-1).
     - Specification 4.3
   * - ``+test=first_row``
     - One stripe of eight rows. The frame's first command is followed at
       once by a row 1 command whose bottom taps lie in row 7, and row 7 is
       held back for 300 cycles after the first result. Reprojection always
       sends a full row between two rows' commands, so the system testbench
       never reaches this order.
     - Specification 4.1

3.2 Commit and enable at the top
--------------------------------

The testbench ``taa_top_commit_tb`` connects the top's reset block,
register file, configuration block and frame gate as ``taa_top`` does and
checks the rule of interface section 3 for a ``CTRL`` write of commit and
enable together. The enable and the commit request reach the configuration
block through transport delays of 0 to 800 ps each, in eleven pairs with
the commit up to 800 ps later or earlier than the enable. Each pair runs at
eight phases of ``pclk`` against ``clk``, 111 ps apart, so every gap of
111 ps or more between the two arrivals holds a ``clk`` edge in at least
one of them.

Each case resets both domains, writes a set of 3 stripes of 100 rows with
distinct bases, pitch, disparity and resolve fields, offers the sof of
frame 0 on all four lanes and writes ``CTRL = 0x3`` once. The active
copies after the first frame start must hold that set. A second set
committed while enabled must reach frame 1 and leave frame 0's copies
alone, and the run must count exactly two frame starts. Twelve further
cases write the enable alone after an acknowledged commit.
``tests/unit/run_top.sh`` builds it into ``build/unit_top`` and runs its
100 cases in well under a second. A synchronizer flop that resolves late
is not modelled; the later arrival stands in for it.

4 Figures
=========

The testbench prints the figures below as ``FIGURE name value`` lines.

=====================  ===================================================
Figure                 Definition
=====================  ===================================================
``resolve_rate_pct``   Resolved eye-pixels per slice per clock in percent,
                       from the write beats (8 pixels each) of the middle
                       half of each frame: 200 times the beats over the
                       ``clk`` cycles between the first and last of them.
                       The lowest frame is printed.
``fill_stall_cycles``  ``FILL_STALLS`` after the last frame
``bist_cycles``        ``clk`` cycles from the completion of the
                       ``CTRL.bist_start`` write to ``apb_irq`` rising
                       with only the BIST-done interrupt enabled
=====================  ===================================================

5 Running
=========

``tests/run_bench.sh`` builds the testbench with Verilator into
``build/bench`` and runs every run, or those named on its command line. It
prints one line per run and a closing count of passed and failed runs. All
runs together must take less than 40 seconds of simulation.
``BENCH_TOP_NETLIST`` names a netlist of the top to build in place of its
RTL, into ``build/bench_gates``, with cell models written from the Liberty
files. ``BENCH_PARTITION_NETLISTS`` adds the partitions' netlists in place
of their RTL.

The plusargs below change a run. Only ``+axi_hold`` adds a check.

========================  ===================================================
Plusarg                   Effect
========================  ===================================================
``+case=NAME``            case folder in place of the run's own
``+cases=DIR``            folder of the cases (default ``tests/cases``)
``+read_latency=N``       AXI read latency in cycles (default 200)
``+axi_gap_pct=N``        ready and response gaps in percent (default 12)
``+axi_hold=N``           holds of N cycles on every AXI channel (1.1), and a
                          check at the end that each channel met one
``+watchdog=N``           ``clk`` cycles before the watchdog fails the run
``+sweep_points=N``       resets in a handshake sweep (default, each cycle of
                          the handshake and 8 ``clk`` or 2 ``pclk`` cycles
                          past it)
``+sweep_frames=N``       in ``reset_both``, a frame after every Nth reset
                          and the last (default 8)
``+core_reset_cycles=N``  ``rst_n`` low for N ``clk`` cycles in place of 16
``+apb_reset_cycles=N``   ``presetn`` low for N ``pclk`` cycles in place of 4
``+longer=core|apb``      in ``reset_start``, the reset held 8 ``pclk`` cycles
                          past the end of the other
``+corrupt_macro=N``      expected failing macro where the instance name in
                          ``+corrupt`` does not give it
========================  ===================================================

6 Resets
========

The reset runs test the rules of specification section 5 at the minimum
lengths of section 5.1, 16 ``clk`` and 4 ``pclk`` cycles. Each reset is
tested alone in mid-traffic (``reset_core``, ``reset_apb``), both together
and in either order from random start states (``reset_both`` and the three
``reset_start`` runs, with seeds 7, 3, 5 and 9), and in each cycle of a
transfer between the clocks. The commit handshake is swept with both resets
(``reset_both``, ``reset_apb``) and the BIST start with the core reset
(``reset_bist``). The first access after every reset comes in its first
cycle. The lanes offer a sof through each core reset, so a transfer taken
while the logic behind a lane is still in reset loses that sof and the
frame never completes. After an APB reset a read is posted for the first
``pclk`` cycle.

6.1 Results
-----------

The reset runs of top-rst-1 (commit c403fbe) are listed below. All 18 runs
of the bench passed, in 21.0 s of simulation against the 40 s allowed
(Verilator 5.046, one thread), where the 14 runs before took 14.5 s. The
sweeps added 0.7 s to ``reset_apb`` and 2.0 s to ``reset_both``.

====================  ===========================================  ======  =========
Run                   Resets                                       Result  Wall time
====================  ===========================================  ======  =========
``reset_core``        1, mid-traffic                               pass    0.8 s
``reset_apb``         1 mid-frame, 12 over a commit handshake      pass    1.4 s
``reset_both``        1 from a random start, 110 over a commit     pass    5.8 s
                      handshake, 15 of them followed by a frame
``reset_start``       both at the minimum, random start            pass    0.6 s
``reset_start_core``  core held past the APB reset, random start   pass    0.5 s
``reset_start_apb``   APB held past the core reset, random start   pass    0.5 s
``reset_bist``        110 over a BIST start handshake              pass    2.1 s
====================  ===========================================  ======  =========

The sweeps take their length from a commit handshake timed in the same run,
from the completion of the commit write to the ``STATUS`` read that shows it
done: 101 ``clk`` cycles in ``reset_both`` and ``reset_bist``, and 9
``pclk`` cycles in ``reset_apb``.

The sign-off command runs ``reset_core``, ``reset_apb`` and ``reset_both``
among the design's runs and the three ``reset_start`` runs and
``reset_bist`` as extra benches, which count in coverage and mutants. At
the same commit its bench check passed, its coverage check reached 1,801
of 1,801 lines and 753 of 754 branches, and its mutants stood at 28 of 30
and 19 of 20 in control logic, as before.

6.2 Shorter resets
------------------

The runs were repeated with shorter resets (``+core_reset_cycles``,
``+apb_reset_cycles``), with the results below. RTL simulation resolves a
synchronizer on the first edge, so the allowance of one ``pclk`` period for
the register file's synchronizers (specification 5.1) cannot show, and a
core reset of 15 cycles, one short of the minimum, passes every run. Every
run passed down to 6 cycles.

==========  ==========  ==================  ===========  =====  ==================
Length      reset_core  reset_both          reset_start  lanes  reset_bist
==========  ==========  ==================  ===========  =====  ==================
15 ``clk``  pass        pass                pass         pass   pass
8 ``clk``   pass        pass                pass         pass   pass
6 ``clk``   pass        pass                pass         pass   pass
5 ``clk``   pass        pass                pass         pass   fails at point 23
4 ``clk``   pass        fails at point 24   pass         pass   fails at point 11
3 ``clk``   pass        pass                pass         pass   fails at point 11
2 ``clk``   fails       fails at point 0    pass         pass   fails at point 11
1 ``clk``   fails       fails at point 0    pass         pass   fails at point 12
==========  ==========  ==================  ===========  =====  ==================

At 5 cycles and below ``reset_bist`` found BIST active once the core had
left reset. The BIST request was cleared in the APB domain only after the
control region had left reset, which then started the BIST run that the
reset had cancelled, the second row of the table in specification 5.1. At
4 cycles the first ``STATUS`` read after the reset found a commit
pending. The request was cleared in the APB domain only after the control
region had left reset, which then took the commit, for the same reason.
At 3 cycles the same sweep passed, since each
point meets the clocks at another phase. At 2 and 1 cycles ``FRAMES`` read
1 after the reset. The control region had left reset while its copy of
``enable`` still held the 1 from before the reset, and the sof that the
lanes offered through the reset started a frame from the reset values of
the configuration (also the second row). A probe in a scratch copy of the
RTL showed ``frame_go`` about 15 cycles after the reset began, with no
enable written.

APB resets of 3, 2 and 1 cycles passed ``reset_apb`` and
``reset_start_core``. The three ``reset_start`` runs also passed with
seeds 11 to 30 at the minimum lengths, 60 further random start states. The need of two ``pclk`` cycles in specification 5.1
includes a period for the synchronizers to resolve, which simulation does
not model.

6.3 Checks seen to fail
-----------------------

Each new check was run on a damaged copy of the RTL outside the repository,
one change at a time, and failed as listed below. The third copy is a
stage that holds a valid word and a credit through a reset, the fault that
the stages' lack of reset would cause if a reset were shorter than its
route.

====  ==============================================  ==================  ==============================================
Copy  Change                                          Run                 Failure
====  ==============================================  ==================  ==============================================
1     lane ready held only by the lane's reset        ``reset_core``      ``lane0_ready high during core reset`` at the
      register, not by its pin synchronizer                               first reset, cycle 1
2     lane ready held only by the pin synchronizer    ``reset_core``,     ``lane0_ready high at clk edge 4 after a core
                                                      ``reset_start``     reset``
3     slice 3's second result stage                   ``reset_core``      402 result words differ from the reference
      (``u_hop_result3_2``) keeps its word and                            model
      credit while the result writer's reset route
      is asserted
4     commit request kept through a core reset in     ``reset_both``      point 12, commit pending once the core left
      the APB domain                                                      reset
5     commit request kept through an APB reset        ``reset_apb``       point 1, commit pending in the first access
                                                                          after the APB reset
6     BIST request kept through a core reset in the   ``reset_bist``      point 11, ``STATUS`` reads 0x4 (BIST active)
      APB domain                                                          once the core left reset
====  ==============================================  ==================  ==============================================

Copy 3 passed ``reset_both``, ``lanes`` and the three ``reset_start`` runs,
whose resets find no result in that stage. Copy 1 passed ``reset_start``.
Its fault shows only where a lane's ready is high as a reset begins.

6.4 Netlists
------------

The four-state check (``scripts/four_state.sh`` with
``FOUR_STATE_SOURCE=netlist``) was run in top-rst-2 on the top's
synthesized netlist of the staged RTL, the slice's final netlist of
slice-route-7 and reprojection's synthesized netlist. The top's synthesis
inputs hash to the stamp of its netlist at commit a2fa97a, and so do
reprojection's, whose RTL has not changed since commit ad7fbf4. Every
control output was known after each reset (PASS, 132 s in Icarus 13). The
RTL itself still does not compile in Icarus, which stops at the unpacked
array parameter of ``taa_reproj.sv`` (line 69).

The reset runs, ``lanes`` and ``workload`` were also run on the top's
synthesized netlist, with the partitions and the common modules from RTL
and cell models from the Liberty files (``BENCH_TOP_NETLIST``). The top
has no final netlist, so this is the only netlist in which its own logic,
its stages and its synchronizers can run as gates. All nine runs passed
(top-rst-2): ``reset_core``,
``reset_apb``, ``reset_both``, the three ``reset_start`` runs with random
start states of the netlist's flops, ``reset_bist``, ``lanes`` and
``workload`` at 87%, in 21.1 s of simulation after a build of about 4
minutes. A copy of the netlist outside the repository, in which the valid
flop of ``u_hop_result3_2`` keeps its value while the result writer's
reset route is asserted, failed ``reset_core`` with 402 result words
different from the reference model, as copy 3 above did in RTL.

In top-rst-3 the same nine runs ran with every level from a netlist: the
top's synthesized netlist, the slice's final netlist of slice-route-7 in
all four slices and reprojection's synthesized netlist
(``BENCH_PARTITION_NETLISTS``). All nine passed, in 303 s of simulation
after a build of about 16 minutes, ``reset_both`` alone taking 123 s.

The scan shift simulation through the top's chains was not run. It needs
the top's final netlist with its chains stitched, and the top has not been
routed on its present floorplan. Reprojection has no final netlist either.

7 Known gaps
============

The gaps below are known and not yet covered by a run.

- No run stalls one slice's result path exactly at a frame boundary while
  the other lanes offer the next sof. The frame gate's drain rule is
  exercised only with skewed lanes and AXI ready gaps.
- A mutant survivor remains in the top's lane row count. The bars are met,
  but it needs a sharper test.
- The slice testbench catches the slice's survivors in the colour pack, the
  fill writer's wait ages and the issue stage's first-row flag, but an extra
  bench does not count at a release. By the system testbench alone the slice
  still stands at 28 of 30 and 17 of 20 in control logic (slice-src-1).
- The slice's last survivor changes nothing at the slice's ports. It is a
  lost reset of one bank's head bit in the fill writer's buffers. Reset
  empties both entries of the buffer, and every rule of the buffer treats
  its two entries alike, so a head bit left at 1 only swaps the roles of
  the two entries, whose contents and wait ages are not reset in either
  case and are never read while the entry is empty. The only change is the
  address and write data at that bank's macro pins in cycles that do not
  write the bank.
- Reprojection's remaining survivors change no result at the top's ports.
  A depth window's head pointer that wraps at 14 in place of 10 holds each
  entry number in one of two codes, and every reader wraps it again. A lost
  reset of the sequencer's frame-start flag or of the threshold state is
  undone by the next sof or the next threshold computation. A threshold
  register that also loads during the division loads again before any
  command uses it. A left depth window that reads ahead only once its lane
  leads by two rows is late but never wrong, because the dilation of the
  next row waits for the same lane row.
- The system testbench runs on each level's final netlist only in the
  sign-off command's gate-level simulation, and the scan shift simulation
  shifts through the chains of the finished partitions. The BIST fault runs
  also run on the finished partitions' netlists under the top's RTL
  (``make bist-gates``), until the top has a netlist of its own. None of
  these runs in continuous integration, because each needs a routed
  database. The reset runs were run on the top's synthesized netlist by
  hand (6.4), and ``BENCH_TOP_NETLIST`` is not part of continuous
  integration either.
- RTL simulation does not model a synchronizer that takes an extra cycle
  to resolve, so the last cycles of each minimum length rest on the count
  of specification 5.1 and not on a run. A core reset of 15 cycles passes
  every run (6.2).
- Only ``reset_core`` resets the core while results are in flight, so it
  alone finds a stage that keeps a word through a reset (6.3, copy 3). The
  sweeps reset an idle engine between frames.
- The BIST start handshake is swept with the core reset only, and no run
  sweeps the status handshake, which runs all the time and so meets every
  reset at some phase of its own.
- ``reset_bist`` reads ``STATUS`` while the register file's status copy can
  still hold its reset value, so a BIST start that survives a short core
  reset and starts a run is not seen. A probe outside the testbench found
  such starts surviving core resets of 6 and 7 cycles with ``pclk`` at
  10 ns, below the 16 of specification 5.1, so the pass down to 6 cycles
  in 6.2 does not show that 6 cycles clear the BIST start (Batiste-TAA
  runs, record 13.3).
- An APB reset that cuts a BIST start clears the register file's count of
  snapshots still due, so for up to one status loop ``STATUS`` can show the
  previous run's done flag while the new run is held. A probe saw this
  with ``clk`` at 16 and 24 ns. No run of the testbench checks it, and the
  RTL is unchanged.
- The APB reset minimum with a slow ``clk`` (specification 5.1) rests on
  runs of a probe bench outside the repository, at ``clk`` periods of
  888 ps, 8, 16, 20 and 24 ns with an 888 ps delay on every crossing. No
  run of the testbench uses a ``clk`` slower than 888 ps.
- Up to the netlists of record 8.7 the top's synthesis merged the core
  reset synchronizer and the pins' own synchronizers of the four lanes and
  of AXI into one pair of flops (``u_lane3.u_pin_sync``), since all six
  sample ``rst_n`` on ``clk``. The top's synthesis now keeps every cell of
  each reset synchronizer, and its netlist holds all 16 synchronizer flops
  of the RTL (record 9.12). Simulation cannot tell the merged and the kept
  netlists apart, so the count of synchronizer flops in the netlist is the
  only check, and it is not automated.
