.. ===========================================================================
.. dft.rst : scan chain and memory BIST notes
.. ===========================================================================

=============================
Batiste-TAA scan and BIST
=============================

1 Test structures
=================

Batiste-TAA is tested by full scan on every level and by a March C- memory
BIST on all 44 SRAM macros. Every flop except the reset synchronizers is an
ASAP7 scan flop (SDFH), and each level stitches its own chains once its
clock tree is built. The partitions' chains reach the top's scan ports
without further logic (``test_scan_in`` and ``test_scan_out`` bits 0 to 74),
and the top's own chains take bits 75 to 93.

The chain, clock-gate and flag figures below were read from the final
databases of the partitions by run dft-1 (``make dft-tables``, which runs
``scripts/dft_tables.tcl`` and ``scripts/dft_doc_tables.py``). The
slice's come from slice-eco-5, the layout of slice-signoff-10, by run dft-4
(Batiste-TAA runs, record 12.1), and reprojection's from reproj-eco-1, the
layout of reproj-signoff-4, by run dft-3 (record 11.1).
The script traces every chain from its scan-out port back to its scan-in
port on the database, flop by flop, and stops on any difference from the
stitch table. The tables will be written again by the same command from the
final databases. No finished top database exists yet, so the top's chains
are given from the plan of the specification and are not measured.

2 Test modes
============

The modes and the state of the test pins in each are listed below. The
collar select is the March controller's running flag. Capture is not a
sign-off mode, and its timing is discussed after the table.

=======  ========  ========  =============  ================  ===================
Mode     ``clk``   ``pclk``  ``test_mode``  ``test_scan_en``  Collar select
=======  ========  ========  =============  ================  ===================
func     888 ps    10 ns     0              0                 functional port
bist     888 ps    10 ns     0              0                 set by the run
shift    5 ns      5 ns      1              1                 free (scan flop)
capture  5 ns      5 ns      1              0                 free (scan flop)
=======  ========  ========  =============  ================  ===================

``test_scan_en`` drives the scan enable of every scan flop and the test
enable of every clock gate. ``test_mode`` is read by no logic at any level.
The top carries it to every partition's port, where it ends unread, so it
opens no gate and bypasses nothing. It is held at 1 in shift and capture,
as the sign-off shift mode holds it.

The shift mode is signed off at 5 ns (200 MHz) on both clocks. A capture
with ``test_scan_en`` low is a functional cycle, and within one clock its
setup and hold are covered by the func mode at 888 ps. Between ``clk`` and
``pclk`` hold is not timed in any mode, because the two clocks are
asynchronous in operation.

3 Scan chains
=============

3.1 Resolve slice
-----------------

Each slice has 13 chains with 8,527 scan flops, of 655 and 656 flops, all
clocked by ``clk``. They hold no lockup latch, and 1,071 buffers (the scan
ports' buffers and those of hold repair) lie on the scan paths. Chain c of slice i is on top bit 13i + c.
The chains of one slice are listed below.

.. include:: dft/taa_slice_chains.rst

Every scan flop shifts out through its QN pin, so a value loaded at a
scan-in port leaves the chain inverted once for each flop. A chain of odd
length (chain 0 here) delivers the complement at its scan-out port. The
flops of each chain, in shift order, are in the stitch table of the
partition's build (``scan_chains.tsv``), and the full rows of the traced
chains are in ``doc/dft/taa_slice_chains.tsv``.

3.2 Reprojection
----------------

Reprojection has 23 chains of 656 flops, 15,088 scan flops in all, clocked
by ``clk``. They hold no lockup latch, and 3,112 buffers lie on the scan
paths. Chain c is on top bit 52 + c. The chains are listed below.

.. include:: dft/taa_reproj_chains.rst

3.3 Top level
-------------

The top's own logic is planned with 19 chains for its 12,489 scanned flops,
on top bits 75 to 93 (specification, scan section). Each chain starts at the core
flop nearest its scan-in port and then runs on to its strip of the die.
The APB-domain flops ride at the head of the first chain of the ``clk``
domain, behind one lockup latch (DLLx1, named ``*.lockup``). The latch is
clocked by the last ``pclk`` flop's clock and is open while that clock is
low, so the first ``clk`` flop takes the value of the cycle before, whatever
the skew between the two trees. Lengths, ports and the place of the latch
will be read from the top's final database.

4 Shift and capture
===================

Shift runs at 200 MHz (5 ns) on ``clk`` and, at the top, on ``pclk`` as
well. Both clocks must come from the same tester clock, in phase. The
longest chain holds 656 flops, so one load or unload takes 656 shift cycles
(3.28 us).

The reset synchronizers are not scanned, and their outputs reset the logic
behind them. Before the first load, ``rst_n`` is asserted for at least 16
``clk`` cycles and ``presetn`` for at least 4 ``pclk`` cycles, as in
operation, and both are released with at least two more edges of each clock,
so that the three synchronizers of the top (core, APB, and the core reset
seen from ``pclk``) hold their released state. The pins below are then held
for the whole test.

================  =========  =========  =============================================
Pin               Shift      Capture    Note
================  =========  =========  =============================================
``test_mode``     1          1          read by no logic
``test_scan_en``  1          0          scan enable and clock-gate test enable
``rst_n``         1          1          the core synchronizers are not scanned
``presetn``       1          1          the APB reset comes straight from its synchronizer
``clk``           pulsed     one pulse  5 ns
``pclk``          pulsed     one pulse  in phase with ``clk`` in shift
================  =========  =========  =============================================

A partition tested on its own has no reset synchronizer. Its ``rst`` port
is a synchronous input, which the top drives from scanned flops, and is
free for pattern generation.

5 Constraints for pattern generation
====================================

Pattern generation must keep the following.

- ``test_mode``, ``rst_n`` and ``presetn`` stay at 1, and ``test_scan_en``
  is 1 in shift and 0 in capture.
- A capture pulses either ``clk`` or ``pclk``, never both, because hold
  between the two clocks is not timed.
- The 44 macros are black boxes. Their read data is unknown in capture, and
  the flops that capture it are unknown after a capture cycle: in the slice
  the bank select's registers behind the history banks and the colour
  macro, in reprojection the depth-window entries, which capture the read
  data through one or two buffers.
- The macro inputs are observed by no flop, so faults in logic that reaches
  only the macro inputs (the functional side of the collar multiplexers)
  are not detected by scan. The March test exercises the BIST side of the
  multiplexer only.

The clock gates are ICGx1 cells (``taa_clock_gate``). The slice has 45 and
reprojection 205, and every one has its test enable on ``test_scan_en``
(run dft-1). All gated clocks therefore run in shift. In capture each gate
follows its functional enable, which comes from scanned logic.

The partitions contain no synchronizer (no flop of a first stage in
either). At the top the two-flop synchronizers (``taa_sync``) are scanned,
and no chain ends on a first stage (``*.meta``), so a chain never passes a
value through a synchronizer's first flop to its scan-out port. The reset
synchronizers (``taa_reset_sync``) are the only flops with an asynchronous
input and are held as in section 4.

6 Memory BIST
=============

6.1 Operation
-------------

Each partition has a March C- controller (``taa_mbist``) that tests all of
its macros in parallel through their collars, one operation a cycle. The
sequence is up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0. It
runs twice, on a solid background and on a checkerboard in which bit j of
the word at address a is j[0] xor a[0]. The first and last elements take 256
cycles each and the four others 512, so one background takes 2,560 cycles
and a run 5,120. Each collar compares the read data with the expected word
in the cycle after the read and keeps a sticky fail flag, which is cleared
at the start of every run and throughout reset. The partitions register
their done and fail flags (slices 2 and 3 twice, for distance), and the
top's sequencer starts every partition from one pulse and ends the run when
all five done flags are set.

6.2 Starting a run over APB
---------------------------

A run is started and read back with the register accesses below, in this
order. Addresses are byte offsets.

====  ====================  ======  ====================================================
Step  Register              Access  Value and purpose
====  ====================  ======  ====================================================
1     ``IRQ`` (0x00C)       write   0x2, clears an earlier BIST-done interrupt
2     ``IRQ_MASK`` (0x010)  write   0x2, raises ``apb_irq`` at BIST done
3     ``CTRL`` (0x004)      write   0x4 with bit 0 at the wanted enable (0x5 keeps the
                                    engine enabled), starts the run
4     ``apb_irq``           wait    high at the end of the run, or ``STATUS`` polled
                                    until bit 3 is set
5     ``STATUS`` (0x008)    read    see section 6.4
6     ``BIST_DONE0``,       read    done flag of every macro
      ``BIST_DONE1``
7     ``BIST_FAIL0``,       read    fail flag of every macro
      ``BIST_FAIL1``
8     ``IRQ`` (0x00C)       write   0x2, clears the interrupt
====  ====================  ======  ====================================================

Bit 0 of ``CTRL`` is written with every write to ``CTRL``, so a start
written as 0x4 also clears ``enable``. The core must be out of reset and
both clocks must run. A start waits until the engine is between frames, and
no frame starts while the run lasts. A start written during a run is
ignored and completes without error. ``clk`` runs at speed (888 ps) in a run,
which is the bist mode of sign-off.

6.3 Registers and fields
------------------------

The fields that a BIST run uses are listed below. The other registers are
described in the interface document, section 3.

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

The done flags are kept for each partition and shown on every macro of it,
so they set in groups of nine (a slice) and eight (reprojection). The fail
flags are kept for each macro.

6.4 Run length and expected results
-----------------------------------

The system testbench's run ``bist`` measures 5,202 ``clk`` cycles from the
completion of the ``CTRL`` write to ``apb_irq`` rising, against a limit of
30,000. Of these, 5,120 are the March operations, and the rest are taken by
the request synchronizer, the sequencer, the partitions' flag registers and
the return of the status to the ``pclk`` domain. This figure comes from the
RTL (bench-bist-1, section 7). On the staged top RTL the run measures 5,203
cycles and the fault runs 5,237 (bench-bist-2 and bist-gates-2). The fault
runs took 5,225 cycles on the partitions' earlier final netlists under the
earlier top RTL (bist-gates-1).

The values that a passing run reads are listed below.

==============  ===============  ==========================================
Register        Expected         Meaning
==============  ===============  ==========================================
``STATUS``      bits 4:2 = 010   done, not failed, not active (mask 0x1C)
``IRQ``         bit 1 = 1        BIST done raised, before step 8
``BIST_DONE0``  0xFFFF_FFFF      every macro done
``BIST_DONE1``  0x0000_0FFF      every macro done
``BIST_FAIL0``  0x0000_0000      no macro failed
``BIST_FAIL1``  0x0000_0000      no macro failed
==============  ===============  ==========================================

6.5 A failing macro
-------------------

A macro whose read data differs from the expected word in any read of the
run sets its fail bit, and ``STATUS`` bit 4 (BIST failed) is set with it.
The run goes on to its end, the done flags are those of a passing run, and
every macro's fail bit is reported. The flags hold until the next start.
Both fault runs of bench-bist-1 took 5,225 cycles against 5,202 for the
passing run. They start the test at another point of the ``pclk`` phase,
since they load no test case, and the difference (about two ``pclk``
periods) was not traced further. A partition whose controller never finishes
leaves its group of done bits clear, and BIST done is then never raised, so
a run must be given a time-out (the testbench allows 40,000 cycles).

The fault runs of ``make bist-gates`` (``scripts/bist_gates.sh``) also make
two negative runs, each of which must fail the testbench on the BIST report
read over APB: a fault expected on macro 23 with no model corrupted, and
reprojection's band 0 right-eye model corrupted in a run that expects no
fault. Both failed on the ``STATUS`` register as they must in bist-gates-2,
and the script reported a failure when the second was made a passing run
(no model corrupted).

The testbench's run ``bist_fault`` corrupts one macro model at a time. With
slice 2's history bank 5 corrupted only macro 23 fails (``BIST_FAIL0`` =
0x0080_0000), and with reprojection's band 0 right-eye macro only macro 37
fails (``BIST_FAIL1`` = 0x0000_0020).

6.6 Status bit of each macro
----------------------------

The fail bit of every macro is listed below with the partition flag that
feeds it and the macro instance that this flag names in the partition's
final netlist, as traced by run dft-1 from each ``bist_fail`` port back to
one collar's sticky flag. The full instance at the top is the partition
instance followed by the macro instance (``u_slice2/u_history/u_bank5/u_macro``
for macro 23). The numbering from partition flags to register bits follows
the top's BIST sequencer in the RTL, since there is no top netlist to trace
yet.

.. include:: dft/bist_flags.rst

7 Sources
=========

The figures of this document come from the runs below. Every table under
``doc/dft`` names its generator and database in its header.

============  ==========================================  ===================================
Run           Read                                        Figures
============  ==========================================  ===================================
dft-1         partitions' final databases and stitch      chains, buffers, clock gates,
              tables (slice-eco-1, reproj-route-5)        synchronizers, flag of each macro
bench-bist-1  RTL, system testbench runs ``bist``,        run length, expected values,
              ``bist_fault`` and ``bist_fault_reproj``    failing macro
bist-gates-1  partitions' final netlists under the top's  run length and failing macro on
              RTL, both ``bist_fault`` runs               gates
bench-bist-2  staged top RTL, system testbench runs       run length
              ``bist``, ``bist_fault``,
              ``bist_fault_reproj``
bist-gates-2  every level's RTL (``BIST_PARTS=rtl``,      run length, failing macro, both
              ``BIST_TOP=rtl``), both fault runs and the  negative runs failing
              two negative runs
dft-3         final databases of slice-eco-4 and          chains, buffers, clock gates,
              reproj-eco-1                                synchronizers, flag of each macro
bist-gates-4  final netlists of slice-eco-4 and           run length, failing macro, both
              reproj-eco-1 under the top's RTL, both      negative runs failing
              fault runs and the two negative runs
dft-4         final database of slice-eco-5               chains, buffers, clock gates,
                                                          synchronizers, flag of each macro
============  ==========================================  ===================================

The top's chains, its lockup latch and the numbering of the flags at the top
are not measured, and no BIST run has used the top's netlist.
