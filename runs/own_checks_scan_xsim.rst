.. ===========================================================================
.. own_checks_scan_xsim.rst : scan shift and four-state simulation checks
.. ===========================================================================

=========================================
Scan shift and four-state simulation
=========================================

1 Scan shift through every chain
================================

``scripts/scan_shift.sh LEVEL`` simulates the gate-level netlist of a level
(``build/LEVEL/final.v``, with the partition netlists for the top) in shift
mode and checks every chain listed in ``build/LEVEL/scan_chains.tsv``.
``test_mode`` and ``test_scan_en`` are held at 1, the reset is asserted for
16 cycles, and a pseudo-random pattern of twice the longest chain plus 192
cycles is shifted into every scan input at once, with ``clk`` and ``pclk``
driven by the same 5 ns clock. The delay and polarity under which each scan
output follows its scan input are measured over at least the last 128
cycles. A chain passes when that delay equals the flop count in the chain
list. A chain whose output follows no delay, a scan input without a chain, a
missing file or a failing compile or run make the script exit non-zero.
Polarity is reported but not judged, because the stitcher may or may not
add inverters.

Cell models are generated from the ``function``, ``ff``, ``latch`` and
clock-gate attributes of the SS Liberty files of the kit by
``scripts/scan_shift/liberty_models.py`` into the work folder, and the macros
use the models in ``tb/models``. By default only the cells behind the scan
outputs are simulated (``scripts/scan_shift/scan_cone.py``). The D pins of
scan flops and the ENA pins of clock gates are not followed and stay
undriven, so a flop whose SE is not at 1 in shift, or a clock gate that
passes the clock only through its functional enable, breaks its chain.
``SCAN_FULL=1`` simulates every cell instead.

2 Four-state check after reset
==============================

``scripts/four_state.sh`` runs ``tb/four_state/taa_top_four_state_tb.sv`` in
Icarus. Every input is held at a known idle value (valids low, AXI readies
high, APB select low, test inputs low) and the registers start at x. Three
phases are run: both resets at power-up, the core reset alone, and the APB
reset alone. Each reset is held for its minimum length (``rst_n`` for 16
``clk`` cycles, ``presetn`` for 4 ``pclk`` cycles). After each reset ends,
the outputs below are sampled at every falling edge of their clock for 64
``clk`` or 8 ``pclk`` cycles and must be 0 or 1.

The checked outputs are listed below. Payload buses count only while their
valid is high, and ``apb_prdata`` is not checked because ``apb_psel`` stays
low.

==============  ==========================================================
Domain          Outputs
==============  ==========================================================
core            ``lane0_ready`` to ``lane3_ready``, ``axi_arvalid``,
                ``axi_rready``, ``axi_awvalid``, ``axi_wvalid``,
                ``axi_bready``
core payload    AR address and control while ``axi_arvalid``, AW address
                and control while ``axi_awvalid``, ``axi_wdata``,
                ``axi_wstrb`` and ``axi_wlast`` while ``axi_wvalid``
APB             ``apb_pready``, ``apb_pslverr``, ``apb_irq``
==============  ==========================================================

The script compiles the RTL first. Icarus 13 rejects the RTL, so the script
falls back to the synthesized top with its partitions
(``1_2_yosys.v`` of each level) and the generated cell models.

Both scripts take their settings from the environment, as listed below.

=====================  ==================================  =====================================
Variable               Meaning                             Default
=====================  ==================================  =====================================
``SCAN_ROOT``          folder holding ``LEVEL/final.v``    ``build``
                       and ``LEVEL/scan_chains.tsv``
``SCAN_WORK``          work folder                         ``build/LEVEL/scan_shift``
``SCAN_SIM``           ``verilator`` or ``icarus``         ``verilator``
``SCAN_FULL``          1 simulates every cell              0
``FOUR_STATE_SOURCE``  ``rtl``, ``netlist`` or ``auto``    ``auto`` (RTL, else the netlist)
``FOUR_STATE_WORK``    work folder                         ``build/four_state``
``FOUR_STATE_TOP``     top netlist                         ``build/taa_top/orfs/results/1_2_yosys.v``
``FOUR_STATE_SLICE``   slice netlist                       as above for ``taa_slice``
``FOUR_STATE_REPROJ``  reprojection netlist                as above for ``taa_reproj``
=====================  ==================================  =====================================

3 Runs
======

The partition and top netlists with scan do not exist yet. The shift check
was therefore run on a generated sample (``scripts/scan_shift/sample_netlist.py``)
and on the synthesized slice with its flops swapped for SDFHx1 and stitched
into eight chains in netlist order. The sample partition has two chains
with flops on ``clk`` and on a clock gate output and one inverter in each
chain. The sample top adds own flops before and after a partition chain and
an APB chain ending in a DLLx1 lockup latch. The stitched slice was also
instantiated seven times under a top wrapper, which gives 56 chains and
59,717 flops, about the scan flop count of the whole engine.

The runs and their results are listed below (Verilator 5.046 with 3 jobs,
Icarus 13.0).

=========================  =============  ===================  =========  =======
Netlist                    Simulator      Chains               Result     Time
=========================  =============  ===================  =========  =======
sample partition           both           2                    PASS       3-12 s
sample top                 both           3                    PASS       3-16 s
stitched slice, full       Verilator      8 (1,066-1,067)      PASS       207 s
stitched slice, full       Icarus         8                    PASS       225 s
stitched slice, cone       Verilator      8                    PASS       72 s
stitched slice, cone       Icarus         8                    PASS       85 s
seven stitched slices      Verilator      56                   PASS       177 s
=========================  =============  ===================  =========  =======

In the cone the stitched slice keeps 8,584 of its 56,863 instances. For the
seven-slice top, Verilator took 121 s to convert and 29 s to build.

The four-state check was run on the synthesized netlists of the three levels
and passed in 111 s. The RTL compile failed on the lines below, all
in code that Verilator and Yosys accept.

======================================  ============================================  =============================================
File and lines                          Construct                                     Smallest rewrite
======================================  ============================================  =============================================
``taa_bilinear.sv`` 46-47,              whole unpacked array in a nonblocking         assign the elements in a ``for`` loop, or
``taa_blend.sv`` 88-91,                 assignment (``top <= top_sum``), rejected     declare the arrays packed
``taa_slice_resolve.sv`` 68-69,         with "type of the variable doesn't match
``taa_neighbourhood.sv`` 87, 116-118    the context type"
``taa_neighbourhood.sv`` 149-150        unpacked array concatenation with a slice     assign ``previous[0] <= column`` and
                                        (``{column, previous[0:2]}``), internal       ``previous[i] <= previous[i-1]`` for each
                                        error                                         element
``taa_reproj_dilate.sv`` 150            struct member of an array element indexed     assign the whole element as a struct
                                        by a loop variable as an lvalue               literal, or keep key and motion in two arrays
                                        (``best_next[column_index].key = ...``)
======================================  ============================================  =============================================

Icarus also warns that the ``always_comb`` blocks in ``taa_top_apb.sv``
(146-164) and ``taa_top_frame.sv`` (55) are sensitive to whole vectors. This
does not change the result.

4 Failures on damaged inputs
============================

Each check was run on damaged copies in the build folder and failed with
exit status 1. Both damaged sample copies fail at partition and top level
with both simulators. In the first copy the SI of the third flop of sample
chain 1 is tied low. In the second the last chain of each level lists one
flop fewer than the netlist holds.

.. code-block:: text

   chain  scan in              scan out              expected      seen  polarity  result
   1      test_scan_in[1]      test_scan_out[1]             4      none  -         FAIL
   1      test_scan_in[1]      test_scan_out[1]             3         4  inverted  FAIL

A missing chain list stops the script with status 2.

For the four-state check, the top netlist was copied and the D input of the
flop that drives ``axi_arvalid`` was connected to its own QN, so that the
flop has no reset and keeps its power-up x. The check failed and also found
the x reaching ``axi_rready`` through the fill engine.

.. code-block:: text

   FAIL 15.1 ns power-up: axi_arvalid unknown
   FAIL 18.6 ns power-up: axi_rready unknown
   FAIL: 376 unknown samples

5 Limits
========

The following items are not covered.

- The real ``final.v`` and ``scan_chains.tsv`` have not been checked
  because they do not exist yet. The netlist reader handles the formats
  written by Yosys and by the sample generator. Formats written by OpenROAD
  are expected to parse but have not been tried.
- The simulation has zero delay. Hold races on the scan path are for static
  timing in shift mode to find. A negative-edge flop inside a chain would
  show up as a shorter measured delay.
- The shift check does not compare the flop names in the chain list with
  the netlist connectivity. It checks only the length of each chain.
- The four-state check uses the synthesized netlist, so x-pessimism of the
  generated gate models could report an x that the RTL would not have. None
  was seen.
- The RTL and its netlists have 92 scan chains at the top (13 for each
  slice, 23 for reprojection and 17 own), while the Batiste-TAA interface
  (1 Top-level ports) gives 48. Both checks take the widths from the
  netlist and the chain list, so they run with either count.
- With Icarus, a shift run of the whole engine is expected to take about
  8 minutes. Verilator is the default.
