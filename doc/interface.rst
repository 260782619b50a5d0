.. ===========================================================================
.. interface.rst : ports, links and registers of every level
.. ===========================================================================

==========================
Batiste-TAA interface
==========================

1 Top-level ports
=================

The ports of ``taa_top`` are listed below. N is the lane number 0 to 3. Every
output is driven from a flop.

=============================  =====  ====  ===========================================
Port                           Dir    Bits  Function
=============================  =====  ====  ===========================================
``clk``                        in     1     core clock
``rst_n``                      in     1     core and AXI reset, low
``pclk``                       in     1     APB clock
``presetn``                    in     1     APB reset, low
``laneN_valid``                in     1     lane transfer valid
``laneN_ready``                out    1     lane transfer ready
``laneN_data``                 in     128   lane word (spec 2.2)
``laneN_sof``                  in     1     first transfer of a frame
``laneN_frame``                in     2     frame number, read with sof
``axi_arvalid``                out    1     read address valid
``axi_arready``                in     1     read address ready
``axi_araddr``                 out    32    byte address, 64-byte aligned
``axi_arlen``                  out    8     beats minus one (0 or 1)
``axi_arsize``                 out    3     always 5 (32 bytes)
``axi_arburst``                out    2     always INCR (1)
``axi_rvalid``                 in     1     read data valid
``axi_rready``                 out    1     read data ready
``axi_rdata``                  in     256   read data
``axi_rresp``                  in     2     read response (not used)
``axi_rlast``                  in     1     last beat (not used)
``axi_awvalid``                out    1     write address valid
``axi_awready``                in     1     write address ready
``axi_awaddr``                 out    32    byte address, 32-byte aligned
``axi_awlen``                  out    8     always 0
``axi_awsize``                 out    3     always 5
``axi_awburst``                out    2     always INCR (1)
``axi_wvalid``                 out    1     write data valid
``axi_wready``                 in     1     write data ready
``axi_wdata``                  out    256   eight result pixels
``axi_wstrb``                  out    32    all ones
``axi_wlast``                  out    1     always 1
``axi_bvalid``                 in     1     write response valid
``axi_bready``                 out    1     write response ready
``axi_bresp``                  in     2     write response (not used)
``apb_psel``                   in     1     APB select
``apb_penable``                in     1     APB enable
``apb_pwrite``                 in     1     APB write
``apb_paddr``                  in     12    byte address
``apb_pwdata``                 in     32    write data
``apb_prdata``                 out    32    read data
``apb_pready``                 out    1     ready
``apb_pslverr``                out    1     error
``apb_irq``                    out    1     interrupt, pclk domain, high
``test_mode``                  in     1     scan test mode
``test_scan_en``               in     1     scan shift enable
``test_scan_in``               in     94    scan chain inputs (spec 7.2)
``test_scan_out``              out    94    scan chain outputs (spec 7.2)
=============================  =====  ====  ===========================================

AXI uses one ID, so read data returns in request order. A read burst is one or
two beats and never crosses a 64-byte boundary. Every write is one beat.

Every AXI and APB input is registered at its pin, and every output leaves
from a register there, except ``axi_awaddr`` and ``axi_wdata``, which leave
from one of two output slots through a 2:1 select beside the pins.
``axi_rvalid`` is registered with its beat, and the beat enters the fill
engine a cycle after it is taken. ``axi_rready`` is formed in the fill
engine for both values of that registered valid and chosen beside the pins.
``axi_arready``, ``axi_awready`` and ``axi_wready`` reach only the registers
beside the pins and a registered acceptance flag, and no write address or
data register. A write is copied from the pack registers into a free slot
through the writer's queue of two beats, and the pins show the older full
slot. Read beats and writes can still follow in consecutive cycles, and at
most 254 writes, counted from their copy into a slot, wait for their
response. Every APB access has exactly one wait state, because the input
and response registers stand at the pins. An access that begins before the
register file leaves reset, on the second ``pclk`` edge after ``presetn``
rises, is held with ``apb_pready`` low until then.
Reset synchronizers beside the lane and AXI pins hold ``laneN_ready``,
``axi_rready``, ``axi_bready`` and the AXI valid outputs low from the first
``clk`` edge of a core reset until the logic behind them has left reset.

2 Partition ports
=================

2.1 Resolve slice
-----------------

=========================  =====  ====  ==========================================
Port                       Dir    Bits  Function
=========================  =====  ====  ==========================================
``clk``                    in     1     core clock
``rst``                    in     1     synchronous reset, high
``col_valid``              in     1     colour transfer valid
``col_data``               in     64    left colour 31:0, right colour 63:32
``col_sof``                in     1     first colour transfer of a frame
``col_credit``             out    1     colour buffer entry freed
``cmd_valid``              in     1     gather command valid
``cmd_data``               in     48    gather command (spec 2.4)
``cmd_credit``             out    1     command queue entry freed
``fill_valid``             in     1     fill word valid
``fill_data``              in     64    fill word (spec 2.5)
``fill_credit``            out    1     fill buffer entry freed
``result_valid``           out    1     result word valid
``result_data``            out    32    result pixel
``result_credit``          in     1     result entry freed at the top
``cfg_alpha``              in     8     blend weight of the current colour
``cfg_height``             in     12    rows in a stripe
``cfg_rows``               in     16    stripe rows in the frame (stripes x height)
``frame_start``            in     1     one-cycle pulse at frame start
``stall_fill``             out    1     a command stalled for a fill write this cycle
``bist_start``             in     1     one-cycle start of the March test
``bist_done``              out    1     March test complete (held)
``bist_fail``              out    9     failing macro flags (held)
``test_mode``              in     1     scan test mode
``test_scan_en``           in     1     scan shift enable
``test_scan_in``           in     13    scan chain inputs
``test_scan_out``          out    13    scan chain outputs
=========================  =====  ====  ==========================================

Buffer depths, which set the senders' initial credits, are 8 for colour, 8 for
commands, 4 for fill words, and 16 for results at the top's result writer.

2.2 Reprojection
----------------

=========================  =====  ====  ==========================================
Port                       Dir    Bits  Function
=========================  =====  ====  ==========================================
``clk``                    in     1     core clock
``rst``                    in     1     synchronous reset, high
``dmN_valid``              in     1     depth-motion transfer valid, lane N
``dmN_data``               in     64    lane word bits 63:32 and 127:96
``dmN_sof``                in     1     first transfer of a frame
``dmN_credit``             out    1     buffer entry freed
``cmdN_valid``             out    1     command valid to slice N
``cmdN_data``              out    48    gather command
``cmdN_credit``            in     1     command credit from slice N
``cfg_stripes``            in     4     stripes in the frame, 1 to 10
``cfg_height``             in     12    rows in a stripe, 4 to 3840
``cfg_disp_scale``         in     16    disparity scale
``cfg_depth_tol``          in     16    cross-eye depth tolerance
``cfg_history_en``         in     1     history enable
``bist_start``             in     1     one-cycle start of the March test
``bist_done``              out    1     March test complete (held)
``bist_fail``              out    8     failing macro flags (held)
``test_mode``              in     1     scan test mode
``test_scan_en``           in     1     scan shift enable
``test_scan_in``           in     23    scan chain inputs
``test_scan_out``          out    23    scan chain outputs
=========================  =====  ====  ==========================================

``dmN_data`` holds the left depth in 15:0, left motion in 31:16, right depth in
47:32 and right motion in 63:48. The depth-motion buffer depth is 8.

3 Registers
===========

Registers are 32 bits wide at word addresses, in the ``pclk`` domain, and
``apb_paddr`` bits 1:0 are ignored. Writes to undefined addresses are
ignored and reads return 0; both complete without error. Bits outside a
register's fields read 0 and are ignored on write, and ``CTRL`` bits 1 and 2
read 0.

=======  =================  ======  ==================================================
Offset   Name               Access  Contents
=======  =================  ======  ==================================================
0x000    ``ID``             RO      0x7AA0_0100
0x004    ``CTRL``           RW      0 enable, 1 commit (write 1), 2 bist_start (write 1)
0x008    ``STATUS``         RO      see below
0x00C    ``IRQ``            RW1C    0 frame done, 1 BIST done
0x010    ``IRQ_MASK``       RW      0 frame done, 1 BIST done (1 enables)
0x014    ``FRAMES``         RO      frames completed since the core reset, 16 bits
0x018    ``FILL_STALLS``    RO      fill stall cycles of the last completed frame
0x020    ``GEOMETRY``       set     3:0 stripes, 27:16 height
0x024    ``HIST_BASE_L``    set     left-eye history base
0x028    ``HIST_BASE_R``    set     right-eye history base
0x02C    ``RESULT_BASE_L``  set     left-eye result base
0x030    ``RESULT_BASE_R``  set     right-eye result base
0x034    ``PITCH``          set     15:0 row pitch in bytes
0x038    ``DISPARITY``      set     15:0 disp_scale, 31:16 depth_tol
0x03C    ``RESOLVE``        set     7:0 alpha, 8 history_en
0x040    ``BIST_DONE0``     RO      done flags of macros 0 to 31
0x044    ``BIST_DONE1``     RO      done flags of macros 32 to 43
0x048    ``BIST_FAIL0``     RO      fail flags of macros 0 to 31
0x04C    ``BIST_FAIL1``     RO      fail flags of macros 32 to 43
=======  =================  ======  ==================================================

``STATUS`` holds: 0 commit pending, 1 frame active, 2 BIST active, 3 BIST done,
4 BIST failed, 5 core in reset. ``FILL_STALLS`` counts the stall cycles of all
four slices and is held until the next frame completes.

The register file copies the core's status over a request and acknowledge
loop between the clocks, so ``FRAMES``, ``FILL_STALLS``, ``STATUS`` bits 1
to 4, the BIST flags and the ``IRQ`` bits follow the core with a delay. A
frame shows in ``FRAMES`` and ``IRQ.frame_done`` at most 11 ``clk`` cycles
plus 10 ``pclk`` cycles after the write response (``axi_bvalid`` with
``axi_bready``) of its last result. The end of a BIST run shows in its
flags and ``IRQ.bist_done`` at most 6 ``clk`` cycles plus 10 ``pclk``
cycles after the run ends. ``apb_irq`` follows the ``IRQ`` bit one ``pclk``
cycle later. At 888 ps and 10 ns both bounds come to about 11 ``pclk``
cycles, and 3 to 10 were seen in simulation (Batiste-TAA runs, record
13.3).

Macro numbers count slice i's history banks 0 to 7 as ``9i`` to ``9i+7`` and
its colour macro as ``9i+8``; reprojection's macro for band b and eye e is
``36 + 2b + e``.

The registers marked ``set`` form the configuration set. They are not reset by
``presetn``. Writing 1 to ``CTRL.commit`` sends the set to the core, where it is
held until the next frame start and then becomes the active set. The commit is
pending until the core has taken the set, a few ``pclk`` cycles. A write to a
register of the set, or a second commit, while a commit is pending completes at
once with ``apb_pslverr`` and changes nothing. A commit written while the core is
in reset completes with ``apb_pslverr`` and is not taken. A later commit before
the frame start replaces the waiting set.

``CTRL.enable`` and ``CTRL.bist_start`` lie outside the set and act at once,
except that an enable written while a commit is pending, or in the same write
as the commit, takes effect once the core has taken the set. The first frame
after such a write therefore runs on the committed set. ``enable`` clears on
either reset. The waiting and active sets in the core reset to zero, so after
a core reset a set must be committed before or with the enable. A frame
enabled without one runs with zero bases, 0 stripes and height 0 and reads
near address 0.

A BIST start waits until the engine is between frames, holds frame start while
the test runs, and is ignored while a test runs. When a start and a frame's
sofs both wait for the previous frame to drain, either may go first, and the
test and the frame never overlap.
